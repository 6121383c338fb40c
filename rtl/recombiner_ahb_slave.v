// AHB-Lite slave in hclk: the settings registers, the coefficient staging
// word, and the requesting ends of the crossings into the core. A register
// write or a word-completing coefficient write waits until the core
// acknowledges it and answers ERROR if the core was in reset. After hresetn
// the registers are refilled from the core before the first access is answered.
module recombiner_ahb_slave (
  input  wire        hclk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        hsel,
  input  wire [12:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output reg  [31:0] hrdata,
  output wire        hresp,

  output wire        settings_request,
  output reg  [41:0] settings_word,
  output reg         settings_select,
  input  wire        settings_acknowledge,
  input  wire        settings_error,

  output wire        commit_request,
  output reg  [7:0]  commit_word,
  output wire [95:0] commit_taps,
  input  wire        commit_acknowledge,
  input  wire        commit_error,

  output wire        refill_request,
  input  wire        refill_acknowledge,
  input  wire [41:0] refill_word,

  input  wire        fetch_wanted,
  input  wire        core_enable,
  input  wire        load_busy,
  input  wire        core_in_reset,
  input  wire        core_ready
);

  localparam PHASE_IDLE = 3'd0;
  localparam PHASE_SETTINGS = 3'd1;
  localparam PHASE_COMMIT = 3'd2;
  localparam PHASE_RESULT = 3'd3;
  localparam PHASE_ERROR = 3'd4;

  reg         access_valid;
  reg         access_fresh;
  reg         access_write;
  reg         access_legal;
  reg  [12:2] access_address;

  reg  [2:0]  phase;
  reg         result_error;
  reg         refill_started;
  reg         refill_done;
  reg  [41:0] settings_current;
  reg  [2:0]  staging_valid;

  wire fetch_sync;
  wire enable_sync;
  wire load_busy_sync;
  wire core_in_reset_sync;
  wire ready_sync;
  wire settings_busy;
  wire commit_busy;
  wire refill_busy;

  // IDLE and BUSY are both no transfer to this slave
  wire unused_htrans_sequential = htrans[0];

  // Address phase
  // The synchronized reset is still low for the first address phase after
  // hresetn rises, so a transfer taken in reset is kept over the next edge and
  // answered after the refill. Any other transfer is dropped at the first edge
  // of reset, which also clears a power-up state that would hold hreadyout low.
  always @(posedge hclk) begin
    if (!hready && (reset_n || access_fresh)) begin
      access_valid <= access_valid;
    end else begin
      access_valid <= hready & hsel & htrans[1];
    end
    access_fresh <= hready & ~reset_n;
  end

  always @(posedge hclk) begin
    if (hready) begin
      access_write <= hwrite;
      access_address <= haddr[12:2];
      access_legal <= (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    end
  end

  // Decode
  wire       in_window = access_address[12];
  wire [9:0] register_index = access_address[11:2];
  wire [1:0] field_index = access_address[3:2];
  wire [7:0] coef_word = access_address[11:4];

  wire is_ctrl = ~in_window & (register_index == 10'd0);
  wire is_select = ~in_window & (register_index == 10'd1);
  wire is_status = ~in_window & (register_index == 10'd2);
  wire is_delay = ~in_window & (register_index[9:2] == 8'd1);

  wire refused = ~access_legal
               | (~in_window & ~is_ctrl & ~is_select & ~is_status & ~is_delay)
               | (is_status & access_write)
               | (in_window & (~access_write | (field_index == 2'd3)));

  wire register_read = ~access_write & ~refused;
  wire settings_write = access_write & ~refused & ~in_window;
  wire coef_write = access_write & ~refused & in_window;

  wire serve = access_valid & (phase == PHASE_IDLE) & refill_done;

  // Staging word state after this write
  wire [2:0] part_bit = 3'b001 << field_index;
  wire [2:0] merged_valid = ((coef_word == commit_word) ? staging_valid : 3'b000) | part_bit;
  wire       word_complete = merged_valid == 3'b111;

  wire staging_write = serve & coef_write;
  wire commit_start = staging_write & word_complete;
  wire settings_write_start = serve & settings_write & ~settings_busy;

  // A core that lost its settings keeps fetch_wanted high, and we answer it
  // with the registers whenever the settings crossing is free.
  wire answer_start = refill_done & fetch_sync & (phase == PHASE_IDLE)
                    & ~settings_busy & ~settings_write_start;

  // Response
  assign hreadyout = ~access_valid
                   | (phase == PHASE_ERROR)
                   | ((phase == PHASE_RESULT) & ~result_error)
                   | (serve & (register_read | (coef_write & ~word_complete)));

  assign hresp = (phase == PHASE_ERROR)
               | ((phase == PHASE_RESULT) & result_error)
               | (serve & refused);

  always @(posedge hclk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (serve & refused) begin
            phase <= PHASE_ERROR;
          end else if (settings_write_start) begin
            phase <= PHASE_SETTINGS;
          end else if (commit_start) begin
            phase <= PHASE_COMMIT;
          end
        end
        PHASE_SETTINGS: begin
          if (!settings_busy) begin
            phase <= PHASE_RESULT;
          end
        end
        PHASE_COMMIT: begin
          if (!commit_busy) begin
            phase <= PHASE_RESULT;
          end
        end
        PHASE_RESULT: begin
          phase <= result_error ? PHASE_ERROR : PHASE_IDLE;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // The error flag from the core is stable once the acknowledge is seen
  always @(posedge hclk) begin
    if ((phase == PHASE_SETTINGS) & ~settings_busy) begin
      result_error <= settings_error;
    end else if ((phase == PHASE_COMMIT) & ~commit_busy) begin
      result_error <= commit_error;
    end
  end

  // Refill after hresetn
  wire refill_finish = refill_started & ~refill_done & ~refill_busy;

  always @(posedge hclk) begin
    if (!reset_n) begin
      refill_started <= 1'b0;
      refill_done <= 1'b0;
    end else begin
      refill_started <= 1'b1;
      if (refill_finish) begin
        refill_done <= 1'b1;
      end
    end
  end

  recombiner_handshake_request u_refill_request (
    .clk(hclk),
    .reset_n(reset_n),
    .start(~refill_started),
    .acknowledge_toggle(refill_acknowledge),
    .request_toggle(refill_request),
    .busy(refill_busy)
  );

  // Settings registers: {delay3..delay0, selected, set, enable}
  wire settings_apply = (phase == PHASE_RESULT) & ~result_error & settings_write;
  wire register_clock;

  recombiner_clock_gate u_register_gate (
    .clk(hclk),
    .enable(~reset_n | refill_finish | settings_apply),
    .test_enable(scan_en),
    .gated_clk(register_clock)
  );

  always @(posedge register_clock) begin
    if (!reset_n) begin
      settings_current <= 42'd0;
    end else if (refill_finish) begin
      settings_current <= refill_word;
    end else begin
      settings_current <= settings_word;
    end
  end

  // Settings word sent to the core
  wire [41:0] proposed;
  wire        send_clock;

  assign proposed[0] = is_ctrl ? hwdata[0] : settings_current[0];
  assign proposed[4:1] = is_select ? hwdata[3:0] : settings_current[4:1];
  assign proposed[5] = is_select | settings_current[5];

  genvar band;
  generate
    for (band = 0; band < 4; band = band + 1) begin : g_delay
      assign proposed[6+9*band +: 9] = (is_delay & (field_index == band))
                                     ? hwdata[8:0]
                                     : settings_current[6+9*band +: 9];
    end
  endgenerate

  recombiner_clock_gate u_send_gate (
    .clk(hclk),
    .enable(settings_write_start | answer_start),
    .test_enable(scan_en),
    .gated_clk(send_clock)
  );

  always @(posedge send_clock) begin
    settings_word <= answer_start ? settings_current : proposed;
    settings_select <= ~answer_start & is_select;
  end

  recombiner_handshake_request u_settings_request (
    .clk(hclk),
    .reset_n(reset_n),
    .start(settings_write_start | answer_start),
    .acknowledge_toggle(settings_acknowledge),
    .request_toggle(settings_request),
    .busy(settings_busy)
  );

  // Coefficient staging; the staged word is the commit data and stays put
  // until the core acknowledges, because the bus waits on this transfer.
  wire word_clock;

  always @(posedge hclk) begin
    if (!reset_n) begin
      staging_valid <= 3'b000;
    end else if (staging_write) begin
      staging_valid <= word_complete ? 3'b000 : merged_valid;
    end
  end

  recombiner_clock_gate u_word_gate (
    .clk(hclk),
    .enable(staging_write),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always @(posedge word_clock) begin
    commit_word <= coef_word;
  end

  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : g_part
      wire part_clock;
      reg  [31:0] taps;

      recombiner_clock_gate u_part_gate (
        .clk(hclk),
        .enable(staging_write & (field_index == part)),
        .test_enable(scan_en),
        .gated_clk(part_clock)
      );

      always @(posedge part_clock) begin
        taps <= hwdata;
      end

      assign commit_taps[32*part +: 32] = taps;
    end
  endgenerate

  recombiner_handshake_request u_commit_request (
    .clk(hclk),
    .reset_n(reset_n),
    .start(commit_start),
    .acknowledge_toggle(commit_acknowledge),
    .request_toggle(commit_request),
    .busy(commit_busy)
  );

  // Levels from the core
  recombiner_sync u_fetch_sync (
    .clk(hclk),
    .reset_n(reset_n),
    .data_in(fetch_wanted),
    .data_out(fetch_sync)
  );

  recombiner_sync u_enable_sync (
    .clk(hclk),
    .reset_n(reset_n),
    .data_in(core_enable),
    .data_out(enable_sync)
  );

  recombiner_sync u_load_busy_sync (
    .clk(hclk),
    .reset_n(reset_n),
    .data_in(load_busy),
    .data_out(load_busy_sync)
  );

  recombiner_sync u_core_in_reset_sync (
    .clk(hclk),
    .reset_n(reset_n),
    .data_in(core_in_reset),
    .data_out(core_in_reset_sync)
  );

  recombiner_sync u_ready_sync (
    .clk(hclk),
    .reset_n(reset_n),
    .data_in(core_ready),
    .data_out(ready_sync)
  );

  // Read data
  always @(*) begin
    hrdata = 32'd0;
    if (is_ctrl) begin
      hrdata[0] = settings_current[0];
    end
    if (is_select) begin
      hrdata[3:0] = settings_current[4:1];
      hrdata[8] = settings_current[5];
    end
    if (is_status) begin
      hrdata[3:0] = {ready_sync, core_in_reset_sync, load_busy_sync, enable_sync};
    end
    if (is_delay) begin
      case (field_index)
        2'd0: hrdata[8:0] = settings_current[14:6];
        2'd1: hrdata[8:0] = settings_current[23:15];
        2'd2: hrdata[8:0] = settings_current[32:24];
        default: hrdata[8:0] = settings_current[41:33];
      endcase
    end
  end

endmodule
