// Requesting end of a toggle handshake
module recombiner_handshake_request (
  input  wire clk,
  input  wire reset_n,
  input  wire start,
  input  wire acknowledge_toggle,
  output reg  request_toggle,
  output wire busy
);

  wire acknowledge_sync;

  recombiner_sync u_acknowledge_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The requester must hold its data until busy falls again
  assign busy = request_toggle ^ acknowledge_sync;

endmodule
