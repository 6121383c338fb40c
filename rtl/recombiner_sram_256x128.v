// Single-port 256x128 SRAM
module recombiner_sram_256x128 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0]  write_data,
  output wire [127:0]  read_data
);

  // read_data is valid only in the cycle after an enabled read. The macro
  // model drives unknowns on any other cycle, so callers register it there.
  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
