// Sample and coefficient broadcast from the spine to the tile columns.
// The lanes' output registers form the launch register for the samples, and
// the marks are delayed here to meet them. One register per column then
// drives the even and odd tile of that column, so every tile sees sample n in
// the same cycle. Coefficient words from the set loader take one column
// register on their way to the two tiles of their output band.
module recombiner_broadcast (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         issue_fire,
  input  wire         sample_valid,
  input  wire         sample_first,
  input  wire         sample_swap,
  input  wire [39:0]  launch_samples,
  input  wire         load_valid,
  input  wire [1:0]   load_out_band,
  input  wire [1:0]   load_in_band,
  input  wire [95:0]  load_taps,
  output reg  [3:0]   column_valid,
  output reg  [3:0]   column_first,
  output reg  [3:0]   column_swap,
  output reg  [159:0] column_samples,
  output reg  [3:0]   column_coef_valid,
  output reg  [7:0]   column_coef_index,
  output reg  [383:0] column_coef_data,
  output reg          broadcast_idle
);

  // Marks alongside the deskew lanes
  reg [2:0] read_marks;
  reg [2:0] capture_marks;
  reg [2:0] launch_marks;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_marks <= 3'd0;
      capture_marks <= 3'd0;
      launch_marks <= 3'd0;
    end else begin
      read_marks <= {sample_swap, sample_first, sample_valid};
      capture_marks <= read_marks;
      launch_marks <= capture_marks;
    end
  end

  // Column registers
  // The keep attribute stops synthesis from merging the four identical
  // copies, so that each can be placed under its own column.
  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : gen_column
      (* keep *)
      always @(posedge clk) begin
        if (!reset_n) begin
          column_valid[column] <= 1'b0;
          column_first[column] <= 1'b0;
          column_swap[column] <= 1'b0;
          column_coef_valid[column] <= 1'b0;
        end else begin
          column_valid[column] <= launch_marks[0];
          column_first[column] <= launch_marks[1];
          column_swap[column] <= launch_marks[2];
          column_coef_valid[column] <= load_valid & (load_out_band == column);
        end
      end

      (* keep *)
      always @(posedge clk) begin
        column_samples[40*column +: 40] <= launch_samples;
        column_coef_index[2*column +: 2] <= load_in_band;
        column_coef_data[96*column +: 96] <= load_taps;
      end
    end
  endgenerate

  // Idle flag for the set loader
  // The issue slot is included because the flag is registered, so a sample
  // issued in the previous cycle never reads as idle.
  always @(posedge clk) begin
    if (!reset_n)
      broadcast_idle <= 1'b0;
    else
      broadcast_idle <= !(issue_fire | sample_valid | read_marks[0] | capture_marks[0] | launch_marks[0]);
  end

endmodule
