// Shadow and active coefficient registers for one matrix row, 4 input bands x 8 taps x 12 bits.
// A row word is written into the shadow registers, and a swap copies all of
// them into the active registers that the multipliers read. Both sets are on
// gated clocks, and the gates stay open in reset so that they clear.
module recombiner_tile_coefficients (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         write_enable,
  input  wire [1:0]   write_row,
  input  wire [95:0]  write_data,
  input  wire         swap,
  output reg  [383:0] active
);

  // Shadow rows
  wire [95:0]  shadow_data = write_data & {96{reset_n}};
  wire [383:0] shadow;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : row
      localparam [1:0] INDEX = r;

      wire row_clock;
      reg [95:0] taps;

      recombiner_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(~reset_n | (write_enable & (write_row == INDEX))),
        .test_enable(scan_en),
        .gated_clk(row_clock)
      );

      always @(posedge row_clock) begin
        taps <= shadow_data;
      end

      assign shadow[96 * r +: 96] = taps;
    end
  endgenerate

  // Active set
  // The active registers clear by copying the shadow, which clears one cycle
  // earlier. This needs a reset of at least two cycles and saves 384 gates.
  wire active_clock;

  recombiner_clock_gate u_active_gate (
    .clk(clk),
    .enable(~reset_n | swap),
    .test_enable(scan_en),
    .gated_clk(active_clock)
  );

  always @(posedge active_clock) begin
    active <= shadow;
  end

endmodule
