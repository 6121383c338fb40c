// Tile of the small two-level netlist, with its clock four buffers late

module recombiner_tile (clk, sample_valid, result_valid);
  input clk;
  input sample_valid;
  output result_valid;

  wire [4:1] clock_stage;
  wire [4:1] sample_stage;
  wire held;
  wire inverted;

  // The sample is delayed as much as the clock, so that hold into the tile
  // is the same as with the plain tile
  BUFx2_ASAP7_75t_L u_clock_1 (.A(clk), .Y(clock_stage[1]));
  BUFx2_ASAP7_75t_L u_clock_2 (.A(clock_stage[1]), .Y(clock_stage[2]));
  BUFx2_ASAP7_75t_L u_clock_3 (.A(clock_stage[2]), .Y(clock_stage[3]));
  BUFx2_ASAP7_75t_L u_clock_4 (.A(clock_stage[3]), .Y(clock_stage[4]));
  BUFx2_ASAP7_75t_L u_sample_1 (.A(sample_valid), .Y(sample_stage[1]));
  BUFx2_ASAP7_75t_L u_sample_2 (.A(sample_stage[1]), .Y(sample_stage[2]));
  BUFx2_ASAP7_75t_L u_sample_3 (.A(sample_stage[2]), .Y(sample_stage[3]));
  BUFx2_ASAP7_75t_L u_sample_4 (.A(sample_stage[3]), .Y(sample_stage[4]));

  DFFHQNx1_ASAP7_75t_L u_input (.CLK(clock_stage[4]), .D(sample_stage[4]), .QN(held));
  INVx1_ASAP7_75t_L u_logic (.A(held), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L u_result (.CLK(clock_stage[4]), .D(inverted), .QN(result_valid));
endmodule
