// Accumulator sum in two register stages, then round half up, saturate and register the result.
// Every product reaches the tree with an offset of 341 * 2^12 from the
// multiplier, so the sum of the 32 products is unsigned. The rounding stage
// removes 32 offsets and adds the rounding half in one constant.
module recombiner_tile_adder_tree #(
  parameter UNITS = 16,
  parameter LANES = 4,
  parameter ACCUMULATOR_WIDTH = 23
) (
  input  wire                               clk,
  input  wire                               reset_n,
  input  wire [UNITS*ACCUMULATOR_WIDTH-1:0] accumulators,
  input  wire                               accumulate_done,
  output reg                                result_valid,
  output reg  [15:0]                        result_data
);

  // First stage, one sum per input band
  localparam EXTEND = 25 - ACCUMULATOR_WIDTH;

  wire [99:0] band_sums;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : band
      reg [24:0] lane_total;
      reg [24:0] band_sum;
      integer    lane;

      always @(*) begin
        lane_total = 25'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          lane_total = lane_total + {{EXTEND{1'b0}}, accumulators[ACCUMULATOR_WIDTH * (LANES * i + lane) +: ACCUMULATOR_WIDTH]};
        end
      end

      always @(posedge clk) begin
        band_sum <= lane_total;
      end

      assign band_sums[25 * i +: 25] = band_sum;
    end
  endgenerate

  // Second stage
  // Bits below 6 of the total cannot change the rounded result, so they are
  // not stored.
  wire [26:0] band_total = {2'b0, band_sums[24:0]} + {2'b0, band_sums[49:25]} + {2'b0, band_sums[74:50]} + {2'b0, band_sums[99:75]};
  reg  [20:0] total;

  always @(posedge clk) begin
    total <= band_total[26:6];
  end

  // Round and saturate
  // The rounding half carries bit 6 of the total into bit 7. The 32 product
  // offsets, 32 x 341 x 2^12, are 349184 in units of 2^7.
  localparam [19:0] OFFSET_SCALED = 20'd349184;

  wire [19:0] scaled = total[20:1] + {19'b0, total[0]} - OFFSET_SCALED;
  wire        above = ~scaled[19] & (|scaled[18:15]);
  wire        below = scaled[19] & ~(&scaled[18:15]);
  wire [15:0] saturated = above ? 16'h7fff : (below ? 16'h8000 : scaled[15:0]);

  // Stage flags and result registers
  reg band_valid;
  reg total_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      band_valid <= 1'b0;
      total_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      band_valid <= accumulate_done;
      total_valid <= band_valid;
      result_valid <= total_valid;
    end
  end

  always @(posedge clk) begin
    if (total_valid) begin
      result_data <= saturated;
    end
  end

endmodule
