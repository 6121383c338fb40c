// Memory read port at the west edge.
// Beats are captured by port registers straight from the pins and queued in a
// 16-entry flip-flop FIFO. Every entry that leaves the FIFO, issued or
// discarded, returns one credit on mem_credit. After a core reset the port
// drops every beat for 32 cycles and then hands out its 16 credits, one a cycle.
module recombiner_memory_port (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        mem_valid,
  input  wire [39:0] mem_samples,
  output wire        mem_credit,
  input  wire        pop,
  output wire        beat_available,
  output wire [39:0] beat_samples
);

  // Port registers
  // No reset and no gating in front of them, because the pins leave 350 ps.
  reg        port_valid;
  reg [39:0] port_samples;

  always @(posedge clk) begin
    port_valid <= mem_valid;
    port_samples <= mem_samples;
  end

  // Start-up window
  // startup_count equals the number of cycles since release, up to 32.
  // Credits leave from cycle 32, and beats are taken from the pins from
  // cycle 32 on, so anything that arrives in cycles 0 to 31 is dropped.
  reg [5:0] startup_count;
  reg       accept_open;

  always @(posedge clk) begin
    if (!reset_n) begin
      startup_count <= 6'd0;
      accept_open <= 1'b0;
    end else begin
      if (!startup_count[5])
        startup_count <= startup_count + 6'd1;
      accept_open <= startup_count[5];
    end
  end

  wire credit_open = startup_count[5] | (&startup_count[4:0]);
  wire accept = port_valid & accept_open;

  // Input FIFO
  // beat_available comes from a register because pop, and with it the
  // credit return, hangs on it within the same cycle.
  reg [39:0] entry [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  fill;
  reg        available;

  wire [4:0] fill_next = fill + {4'd0, accept} - {4'd0, pop};

  always @(posedge clk) begin
    if (accept)
      entry[write_pointer] <= port_samples;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      available <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      fill <= fill_next;
      available <= (fill_next != 5'd0);
    end
  end

  assign beat_available = available;
  assign beat_samples = entry[read_pointer];

  // Credit return
  // credit_owed starts at the full 16 and is paid out once the window opens.
  // A pop is repaid in the same cycle, and no beat can be popped before the
  // window opens.
  reg [4:0] credit_owed;
  reg       credit_pulse;

  wire credit_send = credit_open & (pop | (credit_owed != 5'd0));

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= 5'd16;
      credit_pulse <= 1'b0;
    end else begin
      if (credit_open & !pop & (credit_owed != 5'd0))
        credit_owed <= credit_owed - 5'd1;
      credit_pulse <= credit_send;
    end
  end

  assign mem_credit = credit_pulse;

endmodule
