// Answering end of a toggle handshake
module recombiner_handshake_answer (
  input  wire clk,
  input  wire reset_n,
  input  wire request_toggle,
  input  wire acknowledge,
  output reg  acknowledge_toggle,
  output wire request_open
);

  wire request_sync;

  recombiner_sync u_request_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (acknowledge) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // The data that came with the request is stable while it is open
  assign request_open = request_sync ^ acknowledge_toggle;

endmodule
