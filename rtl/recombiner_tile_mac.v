// Multiply-accumulate unit: operand registers, Booth product in carry-save form, accumulator.
// The unit takes one tap per cycle for TAPS cycles. The sample operand is zero
// for taps older than the segment, and the accumulator restarts at the first
// tap. Products and accumulator are unsigned with a fixed offset per product.
module recombiner_tile_mac #(
  parameter TAPS = 2,
  parameter PHASE_WIDTH = 1,
  parameter ACCUMULATOR_WIDTH = 23
) (
  input  wire                         clk,
  input  wire                         scan_en,
  input  wire [9:0]                   sample,
  input  wire                         sample_live,
  input  wire [12*TAPS-1:0]           coefficients,
  input  wire [PHASE_WIDTH-1:0]       phase,
  input  wire                         accumulate_enable,
  input  wire                         accumulate_clear,
  output reg  [ACCUMULATOR_WIDTH-1:0] accumulator
);

  // Operand registers
  reg [9:0]  sample_operand;
  reg [11:0] coefficient_operand;

  always @(posedge clk) begin
    sample_operand <= sample & {10{sample_live}};
    coefficient_operand <= coefficients[12 * phase +: 12];
  end

  // Product in carry-save form
  wire [21:0] partial_sum;
  wire [21:0] partial_carry;
  reg  [21:0] product_sum;
  reg  [21:0] product_carry;

  recombiner_tile_multiplier u_multiplier (
    .sample(sample_operand),
    .coefficient(coefficient_operand),
    .partial_sum(partial_sum),
    .partial_carry(partial_carry)
  );

  always @(posedge clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
  end

  // Accumulate: one 3:2 row and one adder
  localparam EXTEND = ACCUMULATOR_WIDTH - 22;

  wire accumulator_clock;
  wire [ACCUMULATOR_WIDTH-1:0] addend = accumulator & {ACCUMULATOR_WIDTH{~accumulate_clear}};
  wire [ACCUMULATOR_WIDTH-1:0] sum_extended = {{EXTEND{1'b0}}, product_sum};
  wire [ACCUMULATOR_WIDTH-1:0] carry_extended = {{EXTEND{1'b0}}, product_carry};
  wire [ACCUMULATOR_WIDTH-1:0] row_sum = addend ^ sum_extended ^ carry_extended;
  wire [ACCUMULATOR_WIDTH-2:0] row_majority = (addend[ACCUMULATOR_WIDTH-2:0] & sum_extended[ACCUMULATOR_WIDTH-2:0]) | (addend[ACCUMULATOR_WIDTH-2:0] & carry_extended[ACCUMULATOR_WIDTH-2:0]) | (sum_extended[ACCUMULATOR_WIDTH-2:0] & carry_extended[ACCUMULATOR_WIDTH-2:0]);
  wire [ACCUMULATOR_WIDTH-1:0] row_carry = {row_majority, 1'b0};

  recombiner_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .test_enable(scan_en),
    .gated_clk(accumulator_clock)
  );

  always @(posedge accumulator_clock) begin
    accumulator <= row_sum + row_carry;
  end

endmodule
