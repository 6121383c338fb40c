// Set loader: copies the 16 words of the selected set into the tiles' shadow
// registers and arms the swap mark. A request that arrives while a load runs
// or while the tiles still read the shadow registers is kept as one pending
// request. After the mark is taken we leave the shadow registers alone until
// the odd tiles have copied them too.
module recombiner_set_loader #(
  parameter BROADCAST_LATENCY = 4
) (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        scan_en,

  input  wire        select_request,
  input  wire [3:0]  selected_set,
  input  wire        core_enable,

  input  wire        issue_fire,
  input  wire        issue_odd,
  input  wire        swap_taken,
  input  wire        broadcast_idle,

  output wire        read_enable,
  output wire [7:0]  read_address,
  input  wire [95:0] read_data,

  output reg         load_valid,
  output wire [1:0]  load_out_band,
  output wire [1:0]  load_in_band,
  output reg  [95:0] load_taps,

  output wire        load_hold,
  output reg         set_loaded,
  output wire        swap_armed,
  output reg         load_busy
);

  function integer bits_for;
    input integer value;
    integer remaining;
    begin
      bits_for = 1;
      remaining = value >> 1;
      while (remaining > 0) begin
        bits_for = bits_for + 1;
        remaining = remaining >> 1;
      end
    end
  endfunction

  // From the issue of the odd tile's sample until its copy of the shadow
  // registers is done, with one cycle to spare
  localparam WAIT_CYCLES = BROADCAST_LATENCY + 1;
  localparam WAIT_BITS = bits_for(WAIT_CYCLES);
  localparam [WAIT_BITS-1:0] WAIT_START = WAIT_CYCLES;

  localparam IDLE = 2'd0;
  localparam LOADING = 2'd1;
  localparam ARMED = 2'd2;
  localparam WAIT = 2'd3;

  reg  [1:0]  state;
  reg         pending;
  reg  [3:0]  load_set;
  reg  [3:0]  read_count;
  reg         reading;
  reg         data_ready;
  reg  [3:0]  load_index;
  reg         wait_running;
  reg  [WAIT_BITS-1:0] wait_count;

  wire loading_done;
  wire wait_done;
  wire start_load;
  wire taps_clock;

  assign loading_done = (state == LOADING) & load_valid & (load_index == 4'd15);

  // Odd tiles copy at the first odd sample after the mark. Without one, the
  // wait ends once enable is low and the broadcast has drained.
  assign wait_done = (state == WAIT) & ~swap_taken
                   & ((wait_running & (wait_count == {WAIT_BITS{1'b0}})) | (~core_enable & broadcast_idle));

  assign start_load = ((state == IDLE) & ~swap_taken & select_request)
                    | ((state == ARMED) & ~swap_taken & select_request)
                    | (loading_done & (pending | select_request))
                    | (wait_done & (pending | select_request));

  // State and pending request
  always @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      pending <= 1'b0;
      set_loaded <= 1'b0;
    end else begin
      pending <= ~start_load & (pending | select_request);
      if (loading_done) begin
        set_loaded <= 1'b1;
      end
      if (start_load) begin
        state <= LOADING;
      end else if (swap_taken) begin
        state <= WAIT;
      end else if (loading_done) begin
        state <= ARMED;
      end else if (wait_done) begin
        state <= IDLE;
      end
    end
  end

  always @(posedge clk) begin
    if (start_load) begin
      load_set <= selected_set;
    end
  end

  // SRAM reads, one word a cycle
  always @(posedge clk) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      read_count <= 4'd0;
      data_ready <= 1'b0;
    end else begin
      data_ready <= reading;
      if (start_load) begin
        reading <= 1'b1;
        read_count <= 4'd0;
      end else if (reading) begin
        reading <= read_count != 4'd15;
        read_count <= read_count + 4'd1;
      end
    end
  end

  assign read_enable = reading;
  assign read_address = {load_set, read_count};

  // Output words
  recombiner_clock_gate u_taps_gate (
    .clk(clk),
    .enable(data_ready),
    .test_enable(scan_en),
    .gated_clk(taps_clock)
  );

  always @(posedge taps_clock) begin
    load_taps <= read_data;
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      load_valid <= 1'b0;
      load_index <= 4'd0;
    end else begin
      load_valid <= data_ready;
      if (start_load) begin
        load_index <= 4'd0;
      end else if (load_valid) begin
        load_index <= load_index + 4'd1;
      end
    end
  end

  assign load_out_band = load_index[3:2];
  assign load_in_band = load_index[1:0];

  // Wait for the odd tiles
  always @(posedge clk) begin
    if (!core_reset_n) begin
      wait_running <= 1'b0;
      wait_count <= {WAIT_BITS{1'b0}};
    end else if (swap_taken) begin
      wait_running <= 1'b0;
    end else if ((state == WAIT) & ~wait_running & issue_fire & issue_odd) begin
      wait_running <= 1'b1;
      wait_count <= WAIT_START;
    end else if (wait_running) begin
      wait_running <= wait_count != {WAIT_BITS{1'b0}};
      wait_count <= wait_count - {{(WAIT_BITS-1){1'b0}}, 1'b1};
    end
  end

  // Sample 0 waits for any requested or running load
  assign load_hold = select_request | pending | (state == LOADING);
  assign swap_armed = state == ARMED;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      load_busy <= 1'b0;
    end else begin
      load_busy <= select_request | pending | (state == LOADING) | (state == ARMED);
    end
  end

endmodule
