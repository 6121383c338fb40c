// Output buffer towards the band upconverter.
// Beat w is written into bank w mod 2 of two 256x64 SRAMs in the cycle it
// arrives, so a bank sees at most one write in two cycles. Beats are read
// back in order, and a read that meets a write on its bank waits one cycle.
// Read data lands in a two-entry skid buffer or goes straight to the up_
// registers. Only those registers and the skid pointers follow up_ready, and
// the read decision looks at registered occupancy alone.
module recombiner_output_buffer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  output reg         space_release,
  output reg         up_valid,
  output reg  [63:0] up_data,
  input  wire        up_ready
);

  // Write and read counts
  // Bit 0 is the bank, bits 8:1 the address and bit 9 tells full from empty.
  reg [9:0] write_count;
  reg [9:0] read_count;

  reg       read_arrived;
  reg       read_arrived_bank;
  reg [1:0] skid_count;

  // Read decision
  // Three places follow the SRAMs: the beat in flight from a read, the skid
  // buffer and the up_ registers. A read is made only while one is free.
  wire stored = (write_count != read_count);
  wire conflict = beat_valid & (write_count[0] == read_count[0]);
  wire [1:0] held = {1'b0, read_arrived} + skid_count + {1'b0, up_valid};
  wire room = (held != 2'd3);
  wire read = stored & !conflict & room;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_count <= 10'd0;
      read_count <= 10'd0;
      read_arrived <= 1'b0;
      space_release <= 1'b0;
    end else begin
      if (beat_valid)
        write_count <= write_count + 10'd1;
      if (read)
        read_count <= read_count + 10'd1;
      read_arrived <= read;
      space_release <= read;
    end
  end

  always @(posedge clk) begin
    if (read)
      read_arrived_bank <= read_count[0];
  end

  // Banks
  wire [63:0] bank_read_data [0:1];

  genvar bank;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
      wire bank_write = beat_valid & (write_count[0] == bank);
      wire bank_read = read & (read_count[0] == bank);

      recombiner_sram_256x64 u_bank (
        .clk(clk),
        .enable(bank_write | bank_read),
        .write(bank_write),
        .address(bank_write ? write_count[8:1] : read_count[8:1]),
        .write_data(beat_data),
        .read_data(bank_read_data[bank])
      );
    end
  endgenerate

  wire [63:0] read_beat = bank_read_data[read_arrived_bank];

  // Skid buffer
  // An arriving beat is always written at the write pointer, which is free
  // whenever a read lands. The pointer only advances when the beat cannot go
  // straight to the up_ registers.
  reg [63:0] skid_entry [0:1];
  reg        skid_write_pointer;
  reg        skid_read_pointer;

  wire skid_empty = (skid_count == 2'd0);
  wire up_load = !up_valid | up_ready;
  wire skid_push = read_arrived & !(up_load & skid_empty);
  wire skid_pop = up_load & !skid_empty;

  always @(posedge clk) begin
    if (read_arrived)
      skid_entry[skid_write_pointer] <= read_beat;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push)
        skid_write_pointer <= !skid_write_pointer;
      if (skid_pop)
        skid_read_pointer <= !skid_read_pointer;
      if (skid_push & !skid_pop)
        skid_count <= skid_count + 2'd1;
      else if (!skid_push & skid_pop)
        skid_count <= skid_count - 2'd1;
    end
  end

  // Up registers
  always @(posedge clk) begin
    if (!reset_n)
      up_valid <= 1'b0;
    else if (up_load)
      up_valid <= read_arrived | !skid_empty;
  end

  always @(posedge clk) begin
    if (up_load & (read_arrived | !skid_empty))
      up_data <= skid_empty ? read_beat : skid_entry[skid_read_pointer];
  end

endmodule
