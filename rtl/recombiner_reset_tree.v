// Pipelined core reset from the spine to the tile columns
module recombiner_reset_tree (
  input  wire       clk,
  input  wire       reset_n,
  output reg  [3:0] column_reset_n
);

  // These follow reset_n within two cycles and need no reset of their own.
  reg spine_reset_n;

  always @(posedge clk) begin
    spine_reset_n <= reset_n;
  end

  // One register per column, kept apart from synthesis merging so that each
  // sits under its own column.
  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : gen_column
      (* keep *)
      always @(posedge clk) begin
        column_reset_n[column] <= spine_reset_n;
      end
    end
  endgenerate

endmodule
