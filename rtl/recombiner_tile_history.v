// Sample history: four banks of 16 x 10 bits, one write port, PORTS read ports per bank.
// The banks share the write address and each read address, so one 40-bit entry
// holds the four bands of one sample index. Every entry has its own clock
// gate in place of a load multiplexer.
module recombiner_tile_history #(
  parameter PORTS = 4
) (
  input  wire                clk,
  input  wire                scan_en,
  input  wire                write_enable,
  input  wire [3:0]          write_address,
  input  wire [39:0]         write_data,
  input  wire [4*PORTS-1:0]  read_address,
  output wire [40*PORTS-1:0] read_data
);

  // Banks
  wire [40*16-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      localparam [3:0] ADDRESS = e;

      wire entry_clock;
      reg [39:0] samples;

      recombiner_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_enable & (write_address == ADDRESS)),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        samples <= write_data;
      end

      assign entries[40 * e +: 40] = samples;
    end
  endgenerate

  // Read multiplexers
  genvar p;
  generate
    for (p = 0; p < PORTS; p = p + 1) begin : port
      assign read_data[40 * p +: 40] = entries[40 * read_address[4 * p +: 4] +: 40];
    end
  endgenerate

endmodule
