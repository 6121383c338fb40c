// Reset synchronizer: asserts at once, releases on the second clock edge
module recombiner_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_n_out
);

  // The only flops in the design with an asynchronous clear. They are left
  // out of the scan chains because the kit's scan flip-flops have none.
  reg stage_first;
  reg stage_second;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign reset_n_out = stage_second;

endmodule
