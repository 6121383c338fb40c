// Signed 10x12 radix-4 Booth multiplier with a carry-save result.
// We Booth-encode the 10-bit sample because it gives five partial products
// where the 12-bit coefficient would give six. Each row keeps its sign as an
// inverted top bit, which makes every row unsigned. Sum plus carry is then the
// product plus 341 * 2^12, always below 2^22, and the adder tree removes the offset.
module recombiner_tile_multiplier (
  input  wire [9:0]  sample,
  input  wire [11:0] coefficient,
  output wire [21:0] partial_sum,
  output wire [21:0] partial_carry
);

  // Booth digits and partial products
  wire [10:0] sample_padded = {sample, 1'b0};
  wire [12:0] coefficient_single = {coefficient[11], coefficient};
  wire [12:0] coefficient_double = {coefficient, 1'b0};
  wire [64:0] product_rows;
  wire [4:0]  negate;

  genvar k;
  generate
    for (k = 0; k < 5; k = k + 1) begin : digits
      wire bit_low = sample_padded[2 * k];
      wire bit_middle = sample_padded[2 * k + 1];
      wire bit_high = sample_padded[2 * k + 2];
      wire select_single = bit_middle ^ bit_low;
      wire select_double = (bit_high ^ bit_middle) & ~(bit_middle ^ bit_low);
      wire [12:0] magnitude = ({13{select_single}} & coefficient_single) | ({13{select_double}} & coefficient_double);
      wire [12:0] term = magnitude ^ {13{bit_high}};

      assign product_rows[13 * k +: 13] = {~term[12], term[11:0]};
      assign negate[k] = bit_high;
    end
  endgenerate

  // Rows aligned to their weights
  // The +1 of a negated row goes into the gap below the next row.
  wire [21:0] row0 = {9'b0, product_rows[12:0]};
  wire [21:0] row1 = {7'b0, product_rows[25:13], 1'b0, negate[0]};
  wire [21:0] row2 = {5'b0, product_rows[38:26], 1'b0, negate[1], 2'b0};
  wire [21:0] row3 = {3'b0, product_rows[51:39], 1'b0, negate[2], 4'b0};
  wire [21:0] row4 = {1'b0, product_rows[64:52], 1'b0, negate[3], 6'b0};
  wire [21:0] row5 = {13'b0, negate[4], 8'b0};

  // First 3:2 level
  wire [21:0] level1_sum_a = row0 ^ row1 ^ row2;
  wire [20:0] level1_majority_a = (row0[20:0] & row1[20:0]) | (row0[20:0] & row2[20:0]) | (row1[20:0] & row2[20:0]);
  wire [21:0] level1_carry_a = {level1_majority_a, 1'b0};
  wire [21:0] level1_sum_b = row3 ^ row4 ^ row5;
  wire [20:0] level1_majority_b = (row3[20:0] & row4[20:0]) | (row3[20:0] & row5[20:0]) | (row4[20:0] & row5[20:0]);
  wire [21:0] level1_carry_b = {level1_majority_b, 1'b0};

  // Second 3:2 level
  wire [21:0] level2_sum = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
  wire [20:0] level2_majority = (level1_sum_a[20:0] & level1_carry_a[20:0]) | (level1_sum_a[20:0] & level1_sum_b[20:0]) | (level1_carry_a[20:0] & level1_sum_b[20:0]);
  wire [21:0] level2_carry = {level2_majority, 1'b0};

  // Third 3:2 level
  // Every vector is at most the unsigned total, so no carry leaves bit 21.
  wire [20:0] level3_majority = (level2_sum[20:0] & level2_carry[20:0]) | (level2_sum[20:0] & level1_carry_b[20:0]) | (level2_carry[20:0] & level1_carry_b[20:0]);

  assign partial_sum = level2_sum ^ level2_carry ^ level1_carry_b;
  assign partial_carry = {level3_majority, 1'b0};

endmodule
