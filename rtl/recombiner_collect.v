// Merges the even and odd tile of each column into one output beat
module recombiner_collect (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [7:0]   result_valid,
  input  wire [127:0] result_data,
  output reg          beat_valid,
  output reg  [63:0]  beat_data
);

  // The two tiles of a column never deliver in the same cycle, and all four
  // columns deliver index n together, so column 0 stands for the beat.
  always @(posedge clk) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= result_valid[0] | result_valid[4];
  end

  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : gen_column
      always @(posedge clk) begin
        if (result_valid[column])
          beat_data[16*column +: 16] <= result_data[16*column +: 16];
        else if (result_valid[column + 4])
          beat_data[16*column +: 16] <= result_data[16*(column + 4) +: 16];
      end
    end
  endgenerate

endmodule
