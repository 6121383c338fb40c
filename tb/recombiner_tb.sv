// Self-checking top-level testbench of the recombiner
`timescale 1ns/1ps
`include "recombiner_params.vh"

module recombiner_tb;

  localparam integer MAC_UNITS = `RECOMBINER_MAC_UNITS;
  localparam integer CREDITS = 16;
  localparam integer LATENCY_MAX = 12;
  localparam integer SEGMENT_MAX = 4096;
  localparam integer SCENARIO_MAX = 8192;
  localparam integer SEQUENCE_MAX = 64;
  localparam integer EVENT_MAX = 8;
  localparam integer NEVER = 1 << 30;

  // up_valid and mem_credit are low from the third cycle of a core reset
  localparam integer RESET_SETTLE = 3;
  // First credit after a core reset no earlier than this cycle
  localparam integer CREDIT_HOLDOFF = 32;
  localparam integer CREDIT_DEADLINE = 120;

  localparam [12:0] ADDR_CTRL = 13'h000;
  localparam [12:0] ADDR_SELECT = 13'h004;
  localparam [12:0] ADDR_STATUS = 13'h008;
  localparam [12:0] ADDR_DELAY = 13'h010;
  localparam [12:0] ADDR_COEF = 13'h1000;

  localparam integer RESP_OKAY = 0;
  localparam integer RESP_ERROR = 1;
  localparam integer RESP_ANY = 2;
  localparam integer RESP_ABORTED = 3;

  localparam integer STATUS_ENABLE_ACTIVE = 0;
  localparam integer STATUS_LOAD_BUSY = 1;
  localparam integer STATUS_CORE_RESET = 2;
  localparam integer STATUS_READY = 3;

  // Pins

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic mem_valid = 1'b0;
  logic [63:0] mem_data = 64'd0;
  wire mem_credit;
  wire up_valid;
  wire [63:0] up_data;
  logic up_ready = 1'b0;
  logic hsel = 1'b0;
  logic [12:0] haddr = 13'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd0;
  logic [31:0] hwdata = 32'd0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  recombiner dut (
    .clk(clk),
    .rst_n(rst_n),
    .mem_valid(mem_valid),
    .mem_data(mem_data),
    .mem_credit(mem_credit),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_ready(up_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk at 250 MHz, phased so that no edge meets a clk edge at 1.0 ns
  initial begin
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // Failure and watchdog

  string test_name = "";
  integer cycle = 0;
  integer cycle_limit = 30000;

  bit failed = 1'b0;

  // $finish ends the run only at the end of the time step, so later
  // failures in the same step are not reported
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t ps)", test_name, message, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit chance(input integer percent);
    return ($urandom % 100) < percent;
  endfunction

  // Reference vectors

  logic [95:0] coef_image [0:255];
  logic [63:0] scenario [0:SCENARIO_MAX-1];

  // Bench copy of the coefficient store, the staging word and the hclk registers

  logic [95:0] coef_word [0:255];
  bit coef_known [0:255];
  bit reg_enable = 1'b0;
  bit reg_selected = 1'b0;
  logic [3:0] reg_set = 4'd0;
  logic [8:0] reg_delay [0:3];
  logic [7:0] staged_word = 8'd0;
  logic [31:0] staged_part [0:2];
  bit [2:0] staged_valid = 3'b000;

  function automatic integer selected_set();
    return reg_selected ? integer'(reg_set) : -1;
  endfunction

  // Filter model

  logic [39:0] seg_sample [0:SEGMENT_MAX-1];
  integer seg_delay [0:3];

  // A set is taken into the tiles when it loads, so the model works from
  // copies of the words as they stood then. Slot EVENT_MAX holds the set in
  // use, the others the sets of pending switches.
  logic [95:0] snapshot [0:16*EVENT_MAX+15];

  function automatic integer tap_of(input integer slot, input integer out_band,
                                    input integer in_band, input integer k);
    logic [95:0] word;
    logic signed [11:0] tap;
    word = snapshot[(slot << 4) | (out_band << 2) | in_band];
    tap = word[12 * k +: 12];
    return integer'(tap);
  endfunction

  function automatic integer sample_of(input integer index, input integer band);
    logic signed [9:0] value;
    value = seg_sample[index][10 * band +: 10];
    return integer'(value);
  endfunction

  // Loop bounds in variables keep Verilator from unrolling the filter
  integer bands = 4;
  integer taps = 8;

  // Round half up, then saturate
  function automatic logic [15:0] output_word(input longint total);
    longint value;
    value = (total + 64) >>> 7;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  // Slot -1 stands for zero coefficients
  function automatic logic [63:0] expected_beat(input integer slot, input integer n);
    logic [63:0] beat;
    longint total;
    integer m;
    beat = 64'd0;
    for (integer o = 0; o < bands; o = o + 1) begin
      total = 0;
      if (slot >= 0) begin
        for (integer i = 0; i < bands; i = i + 1) begin
          for (integer k = 0; k < taps; k = k + 1) begin
            m = n - k - seg_delay[i];
            if (m >= 0)
              total = total + longint'(tap_of(slot, o, i, k)) * longint'(sample_of(m, i));
          end
        end
      end
      beat[16 * o +: 16] = output_word(total);
    end
    return beat;
  endfunction

  function automatic logic [39:0] samples_of_beat(input logic [63:0] beat);
    logic [39:0] samples;
    for (integer b = 0; b < 4; b = b + 1)
      samples[10 * b +: 10] = beat[16 * b +: 10];
    return samples;
  endfunction

  function automatic logic [63:0] random_beat();
    return {$urandom, $urandom};
  endfunction

  // Segments and scoreboard

  bit seg_active = 1'b0;
  bit seg_open = 1'b0;
  integer seg_count = 0;
  integer seg_out = 0;
  integer seg_set = -1;
  integer seg_file_base = -1;
  integer seg_switches = 0;

  // Pending set switches. Each names the new set and the range of output
  // indices that may take the mark. An optional switch may never happen.
  integer event_set [0:EVENT_MAX-1];
  integer event_low [0:EVENT_MAX-1];
  integer event_high [0:EVENT_MAX-1];
  bit event_optional [0:EVENT_MAX-1];
  integer event_head = 0;
  integer event_tail = 0;
  integer event_last_old = -1;

  integer accepted_total = 0;
  integer checked_total = 0;

  function automatic integer max_of(input integer a, input integer b);
    return a > b ? a : b;
  endfunction

  task automatic check_set_known(input integer set_number);
    for (integer w = 0; w < 16; w = w + 1)
      if (!coef_known[(set_number << 4) | w])
        fail($sformatf("bench used set %0d before writing it", set_number));
  endtask

  task automatic take_snapshot(input integer set_number, input integer slot);
    check_set_known(set_number);
    for (integer w = 0; w < 16; w = w + 1)
      snapshot[(slot << 4) | w] = coef_word[(set_number << 4) | w];
  endtask

  // The set in use from the next output on, loaded now
  task automatic use_set(input integer set_number);
    seg_set = set_number;
    if (set_number >= 0)
      take_snapshot(set_number, EVENT_MAX);
  endtask

  function automatic integer current_slot();
    return seg_set >= 0 ? EVENT_MAX : -1;
  endfunction

  task automatic open_segment(input integer file_base);
    seg_active = 1'b1;
    seg_open = 1'b1;
    seg_count = 0;
    seg_out = 0;
    use_set(selected_set());
    seg_file_base = file_base;
    seg_switches = 0;
    event_head = 0;
    event_tail = 0;
    event_last_old = -1;
    for (integer b = 0; b < 4; b = b + 1)
      seg_delay[b] = integer'(reg_delay[b]);
  endtask

  task automatic expect_switch(input integer new_set, input integer low, input integer high,
                               input bit optional);
    integer slot;
    if (event_tail - event_head >= EVENT_MAX)
      fail("too many pending set switches in the bench");
    slot = event_tail % EVENT_MAX;
    take_snapshot(new_set, slot);
    event_set[slot] = new_set;
    event_low[slot] = low;
    event_high[slot] = high;
    event_optional[slot] = optional;
    event_tail = event_tail + 1;
  endtask

  // Caps the newest pending switch once the bench knows it has happened
  task automatic bound_switch(input integer high);
    if (event_head != event_tail)
      event_high[(event_tail - 1) % EVENT_MAX] = high;
  endtask

  task automatic resolve_switch(input integer n);
    integer slot;
    integer low;
    integer m;
    slot = event_head % EVENT_MAX;
    low = max_of(event_last_old + 1, event_low[slot]);
    m = low + (low % 2);
    if (m > n || m > event_high[slot])
      fail($sformatf("set %0d seen at output %0d, but no even switch index fits from %0d to %0d",
                     event_set[slot], n, low, event_high[slot]));
    seg_set = event_set[slot];
    for (integer w = 0; w < 16; w = w + 1)
      snapshot[(EVENT_MAX << 4) | w] = snapshot[(slot << 4) | w];
    seg_switches = seg_switches + 1;
    event_head = event_head + 1;
    event_last_old = n;
  endtask

  task automatic scoreboard_take(input logic [63:0] beat);
    integer n;
    integer slot;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] after_value;
    bit old_match;
    bit new_match;
    bit settled;
    n = seg_out;
    if (!seg_active)
      fail($sformatf("output beat %h outside any segment", beat));
    if (n >= seg_count)
      fail($sformatf("output beat %0d with only %0d samples sent", n, seg_count));
    old_value = expected_beat(current_slot(), n);
    if (seg_file_base >= 0 && scenario[seg_file_base + n] !== old_value)
      fail($sformatf("bench model %h disagrees with the reference vectors %h at output %0d",
                     old_value, scenario[seg_file_base + n], n));
    settled = 1'b0;
    while (!settled) begin
      settled = 1'b1;
      if (event_head == event_tail) begin
        if (beat !== old_value)
          fail($sformatf("output %0d is %h, expected %h (set %0d)", n, beat, old_value, seg_set));
      end else begin
        slot = event_head % EVENT_MAX;
        new_value = expected_beat(slot, n);
        old_match = beat === old_value;
        new_match = beat === new_value;
        if (n < event_low[slot]) begin
          if (!old_match)
            fail($sformatf("output %0d is %h, expected %h from set %0d before the switch",
                           n, beat, old_value, seg_set));
        end else if (old_match && !new_match) begin
          if (n >= event_high[slot])
            fail($sformatf("output %0d still uses set %0d, the switch to set %0d was due by %0d",
                           n, seg_set, event_set[slot], event_high[slot]));
          event_last_old = n;
        end else if (new_match && !old_match) begin
          resolve_switch(n);
        end else if (!old_match && !new_match) begin
          after_value = 64'd0;
          if (event_optional[slot] && event_tail - event_head > 1)
            after_value = expected_beat((event_head + 1) % EVENT_MAX, n);
          if (event_optional[slot] && event_tail - event_head > 1 && beat === after_value) begin
            event_head = event_head + 1;
            settled = 1'b0;
          end else begin
            fail($sformatf("output %0d is %h, matches neither set %0d (%h) nor set %0d (%h)",
                           n, beat, seg_set, old_value, event_set[slot], new_value));
          end
        end else if (n >= event_high[slot]) begin
          resolve_switch(n);
        end
      end
    end
    seg_out = seg_out + 1;
    accepted_total = accepted_total + 1;
    checked_total = checked_total + 1;
  endtask

  // Core reset sequencer, memory controller and upconverter sink, all on clk

  // Reset timeline in cycles from the request. The controller's own reset can
  // lead or trail the port's rst_n.
  bit reset_request = 1'b0;
  bit reset_busy = 1'b1;
  integer reset_timer = 0;
  integer port_reset_start = 0;
  integer port_reset_end = 40;
  integer ctrl_reset_start = 0;
  integer ctrl_reset_end = 40;
  bit mc_reset_n = 1'b0;
  bit port_low_next = 1'b1;
  integer reset_burst = 0;
  integer burst_start = 0;
  bit ctrl_reset_ahead = 1'b0;
  integer port_generation = 0;
  integer reset_low_cycles = 0;
  integer release_cycles = 0;
  bit release_watch = 1'b0;
  integer release_credits = 0;
  integer release_sent = 0;
  bit checking = 1'b0;

  integer mc_credits = 0;
  integer mc_credit_count = 0;
  integer mc_latency = 10;
  integer mc_send_left = 0;
  integer mc_hold = 0;
  integer mc_gap_percent = 0;
  integer mc_bubble_percent = 0;
  integer mc_even_pause_percent = 0;
  integer mc_sent = 0;
  integer mc_scenario_next = -1;
  bit pipe_valid [0:LATENCY_MAX-1];
  logic [63:0] pipe_data [0:LATENCY_MAX-1];
  integer pipe_stamp [0:LATENCY_MAX-1];

  // Sink modes: 0 ready, 1 random, 2 alternate, 3 held low, 4 random bursts
  integer up_mode = 0;
  integer up_percent = 100;
  integer up_burst_left = 0;
  bit up_burst_level = 1'b1;
  bit up_wait_seen = 1'b0;
  logic [63:0] up_wait_data = 64'd0;
  bit up_was_reset = 1'b1;
  bit up_full_check = 1'b0;

  initial begin
    for (integer i = 0; i < LATENCY_MAX; i = i + 1) begin
      pipe_valid[i] = 1'b0;
      pipe_data[i] = 64'd0;
      pipe_stamp[i] = -1;
    end
    for (integer w = 0; w < 256; w = w + 1) begin
      coef_word[w] = 96'd0;
      coef_known[w] = 1'b0;
    end
    for (integer b = 0; b < 4; b = b + 1) begin
      reg_delay[b] = 9'd0;
      seg_delay[b] = 0;
    end
    for (integer p = 0; p < 3; p = p + 1)
      staged_part[p] = 32'd0;
    for (integer e = 0; e < EVENT_MAX; e = e + 1) begin
      event_set[e] = -1;
      event_low[e] = 0;
      event_high[e] = NEVER;
      event_optional[e] = 1'b0;
    end
  end

  // A core reset starts a new segment, enabled if CTRL says so
  task automatic open_after_reset();
    seg_active = 1'b0;
    seg_open = 1'b0;
    if (reg_enable)
      open_segment(-1);
    release_watch = 1'b1;
    release_credits = 0;
    release_sent = mc_sent;
  endtask

  task automatic reset_step();
    bit port_low;
    bit ctrl_low;
    if (reset_request) begin
      reset_request = 1'b0;
      reset_busy = 1'b1;
      reset_timer = 0;
      burst_start = ctrl_reset_start > reset_burst ? ctrl_reset_start - reset_burst : 0;
      ctrl_reset_ahead = 1'b1;
    end
    if (reset_busy) begin
      if (reset_timer == burst_start) begin
        mc_send_left = mc_send_left + reset_burst;
        reset_burst = 0;
      end
      port_low = reset_timer >= port_reset_start && reset_timer < port_reset_end;
      port_low_next = port_low;
      ctrl_low = reset_timer >= ctrl_reset_start && reset_timer < ctrl_reset_end;
      if (ctrl_low)
        ctrl_reset_ahead = 1'b0;
      if (port_low && rst_n)
        port_generation = port_generation + 1;
      if (!port_low && !rst_n)
        open_after_reset();
      rst_n <= !port_low;
      mc_reset_n = !ctrl_low;
      reset_timer = reset_timer + 1;
      if (reset_timer > port_reset_end && reset_timer > ctrl_reset_end)
        reset_busy = 1'b0;
    end
  endtask

  task automatic pin_monitor_step();
    if (!rst_n) begin
      reset_low_cycles = reset_low_cycles + 1;
      release_cycles = 0;
    end else begin
      reset_low_cycles = 0;
      if (release_cycles < NEVER)
        release_cycles = release_cycles + 1;
    end
    if (!checking && reset_low_cycles >= RESET_SETTLE)
      checking = 1'b1;
    if (!checking)
      return;

    if (mem_credit !== 1'b0 && mem_credit !== 1'b1)
      fail("mem_credit unknown");
    if (up_valid !== 1'b0 && up_valid !== 1'b1)
      fail("up_valid unknown");
    if (reset_low_cycles >= RESET_SETTLE) begin
      if (up_valid !== 1'b0)
        fail("up_valid high in the third cycle of a core reset or later");
      if (mem_credit !== 1'b0)
        fail("mem_credit high in the third cycle of a core reset or later");
    end

    // Credits after a core reset, none before cycle 32 and then 16 in a row
    if (rst_n && release_watch) begin
      if (mem_credit && release_cycles < CREDIT_HOLDOFF)
        fail($sformatf("credit returned in cycle %0d after the core reset", release_cycles));
      if (release_credits > 0 && release_credits < CREDITS && !mem_credit && mc_sent == release_sent)
        fail($sformatf("credit train broken after %0d of %0d pulses", release_credits, CREDITS));
      if (mem_credit)
        release_credits = release_credits + 1;
      if (release_credits >= CREDITS)
        release_watch = 1'b0;
      else if (release_cycles >= CREDIT_DEADLINE)
        fail($sformatf("only %0d credits returned %0d cycles after the core reset", release_credits,
                       CREDIT_DEADLINE));
    end
  endtask

  task automatic controller_step();
    integer slot;
    integer index;
    logic [63:0] beat;

    if (!mc_reset_n) begin
      mc_credits = 0;
    end else if (checking && mem_credit === 1'b1) begin
      mc_credits = mc_credits + 1;
      mc_credit_count = mc_credit_count + 1;
      if (mc_credits > CREDITS)
        fail("more credits returned than beats sent");
    end

    if (mc_hold > 0) begin
      mc_hold = mc_hold - 1;
    end else if (mc_reset_n && mc_credits > 0 && mc_send_left > 0) begin
      mc_credits = mc_credits - 1;
      mc_send_left = mc_send_left - 1;
      if (mc_scenario_next >= 0) begin
        beat = scenario[mc_scenario_next];
        mc_scenario_next = mc_scenario_next + 1;
      end else begin
        beat = random_beat();
      end
      slot = mc_latency - 1;
      if (pipe_valid[slot])
        fail("bench controller latency changed with reads in flight");
      pipe_valid[slot] = 1'b1;
      pipe_data[slot] = beat;
      pipe_stamp[slot] = port_low_next || ctrl_reset_ahead ? -1 : port_generation;
      index = mc_sent;
      mc_sent = mc_sent + 1;
      if (chance(mc_gap_percent))
        mc_hold = 1 + $urandom % 4;
      else if (chance(mc_bubble_percent))
        mc_hold = 1;
      else if (index % 2 == 0 && chance(mc_even_pause_percent))
        mc_hold = 1 + $urandom % 6;
    end

    // Beats read before the port's last reset, or with credits that the
    // controller held from before it, are never samples
    mem_valid <= pipe_valid[0];
    mem_data <= pipe_valid[0] ? pipe_data[0] : random_beat();
    if (pipe_valid[0] && pipe_stamp[0] == port_generation && seg_open) begin
      if (seg_count >= SEGMENT_MAX)
        fail("segment longer than the bench holds");
      seg_sample[seg_count] = samples_of_beat(pipe_data[0]);
      seg_count = seg_count + 1;
    end
    for (integer i = 0; i < LATENCY_MAX - 1; i = i + 1) begin
      pipe_valid[i] = pipe_valid[i + 1];
      pipe_data[i] = pipe_data[i + 1];
      pipe_stamp[i] = pipe_stamp[i + 1];
    end
    pipe_valid[LATENCY_MAX - 1] = 1'b0;
  endtask

  task automatic sink_step();
    bit ready_next;
    // Beats offered while rst_n is low are abandoned, not transferred
    if (checking && rst_n && !up_was_reset) begin
      if (up_wait_seen) begin
        if (up_valid !== 1'b1)
          fail("up_valid fell before up_ready took the beat");
        else if (up_data !== up_wait_data)
          fail("up_data changed while waiting for up_ready");
      end
      if (up_full_check && up_valid !== 1'b1)
        fail("up_valid low while the output buffers hold beats");
      if (up_valid === 1'b1 && up_ready === 1'b1)
        scoreboard_take(up_data);
    end
    up_was_reset = !rst_n;
    up_wait_seen = up_valid === 1'b1 && up_ready !== 1'b1;
    up_wait_data = up_data;

    case (up_mode)
      0: ready_next = 1'b1;
      1: ready_next = chance(up_percent);
      2: ready_next = !up_ready;
      3: ready_next = 1'b0;
      default: begin
        if (up_burst_left == 0) begin
          up_burst_level = !up_burst_level;
          up_burst_left = 1 + $urandom % (up_burst_level ? 12 : 30);
        end
        up_burst_left = up_burst_left - 1;
        ready_next = up_burst_level;
      end
    endcase
    up_ready <= ready_next;
  endtask

  // scan_in changes every cycle, and scan_en low must keep it out of the
  // flip-flops of a stitched netlist
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit)
      fail("watchdog: run too long");
    reset_step();
    pin_monitor_step();
    sink_step();
    controller_step();
    scan_in <= 9'($urandom);
  end

  // AHB-Lite bus, which slave owns the data phase and the bus ready

  bit dphase_dut = 1'b0;
  bit dphase_other = 1'b0;
  bit other_ready = 1'b1;
  bit error_first = 1'b0;
  bit ahb_checking = 1'b0;
  integer hreset_low_edges = 0;
  integer other_wait_percent = 0;

  assign hready = dphase_other ? other_ready : (dphase_dut ? hreadyout : 1'b1);

  always @(posedge hclk) begin
    if (ahb_checking) begin
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
        fail("hreadyout unknown");
      if (hresp !== 1'b0 && hresp !== 1'b1)
        fail("hresp unknown");
    end
    if (!hresetn) begin
      hreset_low_edges <= hreset_low_edges + 1;
      if (ahb_checking && hreset_low_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("slave not ready with OKAY during hresetn");
      dphase_dut <= 1'b0;
      dphase_other <= 1'b0;
      other_ready <= 1'b1;
      error_first <= 1'b0;
    end else begin
      hreset_low_edges <= 0;
      if (ahb_checking && dphase_dut) begin
        if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail("ERROR response without its second cycle");
        if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response without its first cycle");
      end
      if (ahb_checking && !dphase_dut && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("slave not ready with OKAY outside its own data phase");
      error_first <= dphase_dut && hresp === 1'b1 && hreadyout === 1'b0;
      if (hready) begin
        dphase_dut <= hsel && htrans[1];
        dphase_other <= !hsel && htrans[1];
        other_ready <= !chance(other_wait_percent);
      end else if (dphase_other) begin
        other_ready <= !chance(other_wait_percent);
      end
    end
  end

  // Earliest edge at which the master can see the first answer after
  // hresetn. Every step of the refill is taken at its shortest, so the slave
  // may answer later but never sooner.
  realtime refill_ready_ns = 0.0;

  initial begin : refill_timing
    forever begin
      @(posedge hresetn);

      // Slave reset held at two edges, refill request at the third
      repeat (3) @(posedge hclk);

      // Request synchronizer in clk
      repeat (2) @(posedge clk);

      // Answered in the second cycle after it arrives
      repeat (3) @(posedge clk);

      // Acknowledge synchronizer in hclk
      repeat (2) @(posedge hclk);

      // Registers refilled, then the answer read from them
      repeat (2) @(posedge hclk);
      refill_ready_ns = $realtime;
    end
  end

  // AHB-Lite master. Callers fill a sequence of transfers and hand it to one
  // master process, which runs it with pipelined address and data phases,
  // checks each response and brings the bench copies up to date.

  logic [12:0] seq_addr [0:SEQUENCE_MAX-1];
  bit seq_write [0:SEQUENCE_MAX-1];
  logic [2:0] seq_size [0:SEQUENCE_MAX-1];
  logic [1:0] seq_trans [0:SEQUENCE_MAX-1];
  logic [31:0] seq_wdata [0:SEQUENCE_MAX-1];
  integer seq_gap [0:SEQUENCE_MAX-1];
  bit seq_other [0:SEQUENCE_MAX-1];
  integer seq_expected [0:SEQUENCE_MAX-1];
  bit seq_compare [0:SEQUENCE_MAX-1];
  bit seq_refill [0:SEQUENCE_MAX-1];
  integer seq_resp [0:SEQUENCE_MAX-1];
  integer seq_waits [0:SEQUENCE_MAX-1];
  logic [31:0] seq_rdata [0:SEQUENCE_MAX-1];
  realtime seq_answer_ns [0:SEQUENCE_MAX-1];
  integer seq_count = 0;
  integer seq_default = RESP_OKAY;
  bit seq_request = 1'b0;
  integer idle_select_percent = 0;
  integer idle_busy_percent = 0;
  bit refill_pending = 1'b0;

  task automatic seq_clear();
    seq_count = 0;
    seq_default = RESP_OKAY;
  endtask

  task automatic seq_add_full(input logic [12:0] addr, input bit write, input logic [31:0] data,
                              input integer gap, input logic [2:0] size, input logic [1:0] trans,
                              input bit other, input bit compare);
    if (seq_count >= SEQUENCE_MAX)
      fail("AHB sequence too long for the bench");
    seq_addr[seq_count] = addr;
    seq_write[seq_count] = write;
    seq_size[seq_count] = size;
    seq_trans[seq_count] = trans;
    seq_wdata[seq_count] = data;
    seq_gap[seq_count] = gap;
    seq_other[seq_count] = other;
    seq_expected[seq_count] = seq_default;
    seq_compare[seq_count] = compare;
    seq_refill[seq_count] = 1'b0;
    seq_resp[seq_count] = RESP_ABORTED;
    seq_waits[seq_count] = 0;
    seq_rdata[seq_count] = 32'd0;
    seq_answer_ns[seq_count] = 0.0;
    seq_count = seq_count + 1;
  endtask

  task automatic seq_add(input logic [12:0] addr, input bit write, input logic [31:0] data,
                         input integer gap);
    seq_add_full(addr, write, data, gap, 3'd2, 2'b10, 1'b0, 1'b0);
  endtask

  // A register read whose data is compared with the bench copy
  task automatic seq_add_check(input logic [12:0] addr, input integer gap);
    seq_add_full(addr, 1'b0, 32'd0, gap, 3'd2, 2'b10, 1'b0, 1'b1);
  endtask

  // The master takes the sequence at the next hclk edge and drives its
  // first address phase there
  task automatic seq_run();
    seq_request = 1'b1;
    wait (!seq_request);
  endtask

  function automatic string resp_name(input integer resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "no response";
      default: return "OKAY or ERROR";
    endcase
  endfunction

  function automatic logic [31:0] register_value(input logic [12:0] addr);
    case (addr)
      ADDR_CTRL: return {31'd0, reg_enable};
      ADDR_SELECT: return {23'd0, reg_selected, 4'd0, reg_set};
      ADDR_DELAY, ADDR_DELAY + 4, ADDR_DELAY + 8, ADDR_DELAY + 12:
        return {23'd0, reg_delay[addr[3:2]]};
      default: return 32'd0;
    endcase
  endfunction

  task automatic seq_finish(input integer index);
    logic [12:0] addr;
    logic [31:0] data;
    integer word;
    integer part;
    bit completes;
    if (seq_other[index])
      return;
    addr = seq_addr[index];
    data = seq_wdata[index];
    if (seq_expected[index] != RESP_ANY && seq_resp[index] != seq_expected[index])
      fail($sformatf("%s of %h answered %s, expected %s", seq_write[index] ? "write" : "read", addr,
                     resp_name(seq_resp[index]), resp_name(seq_expected[index])));
    if (seq_resp[index] == RESP_ABORTED)
      return;
    if (!seq_write[index]) begin
      if (seq_resp[index] == RESP_OKAY && seq_waits[index] != 0 && !seq_refill[index])
        fail($sformatf("register read of %h took %0d wait states", addr, seq_waits[index]));
      if (seq_compare[index] && seq_rdata[index] !== register_value(addr))
        fail($sformatf("register %h reads %h, expected %h", addr, seq_rdata[index],
                       register_value(addr)));
      return;
    end
    if (seq_size[index] != 3'd2 || addr[1:0] != 2'b00)
      return;
    if (addr >= ADDR_COEF) begin
      word = integer'(addr[11:4]);
      part = integer'(addr[3:2]);
      if (part == 3)
        return;
      if (staged_word != word[7:0]) begin
        staged_valid = 3'b000;
        staged_word = word[7:0];
      end
      staged_part[part] = data;
      staged_valid[part] = 1'b1;
      completes = staged_valid == 3'b111;
      if (!completes && seq_resp[index] != RESP_OKAY)
        fail($sformatf("staging write of %h answered ERROR", addr));
      if (!completes && seq_waits[index] != 0 && !seq_refill[index])
        fail($sformatf("staging write of %h took %0d wait states", addr, seq_waits[index]));
      if (completes) begin
        if (seq_resp[index] == RESP_OKAY) begin
          coef_word[word] = {staged_part[2], staged_part[1], staged_part[0]};
          coef_known[word] = 1'b1;
        end
        staged_valid = 3'b000;
      end
      return;
    end
    if (seq_resp[index] != RESP_OKAY)
      return;
    case (addr)
      ADDR_CTRL: reg_enable = data[0];
      ADDR_SELECT: begin
        reg_set = data[3:0];
        reg_selected = 1'b1;
      end
      ADDR_DELAY, ADDR_DELAY + 4, ADDR_DELAY + 8, ADDR_DELAY + 12:
        reg_delay[addr[3:2]] = data[8:0];
      default: ;
    endcase
  endtask

  // The master runs on hclk edges like the slave, so that it sees hready,
  // hresp and hrdata as the slave drove them in the cycle before the edge.
  // hresetn abandons whatever is left of a sequence.
  bit seq_active = 1'b0;
  integer seq_next = 0;
  integer seq_data = -1;
  integer seq_gap_left = 0;

  task automatic drive_address_phase();
    if (seq_next < seq_count && seq_gap_left == 0) begin
      hsel <= !seq_other[seq_next];
      haddr <= seq_addr[seq_next];
      htrans <= seq_trans[seq_next];
      hwrite <= seq_write[seq_next];
      hsize <= seq_size[seq_next];
    end else begin
      hsel <= chance(idle_select_percent);
      haddr <= 13'($urandom);
      htrans <= chance(idle_busy_percent) ? 2'b01 : 2'b00;
      hwrite <= 1'($urandom);
      hsize <= 3'd2;
    end
  endtask

  task automatic end_sequence();
    hsel <= 1'b0;
    htrans <= 2'b00;
    seq_active = 1'b0;
    for (integer i = 0; i < seq_count; i = i + 1)
      seq_finish(i);
    seq_request = 1'b0;
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (seq_active)
        end_sequence();
      hsel <= 1'b0;
      htrans <= 2'b00;
    end else if (seq_active) begin
      if (hready) begin
        if (seq_data >= 0) begin
          seq_resp[seq_data] = hresp ? RESP_ERROR : RESP_OKAY;
          seq_rdata[seq_data] = hrdata;
          seq_answer_ns[seq_data] = $realtime;
        end
        if (seq_next < seq_count && seq_gap_left == 0) begin
          seq_data = seq_next;
          seq_refill[seq_next] = refill_pending;
          if (!seq_other[seq_next])
            refill_pending = 1'b0;
          hwdata <= seq_wdata[seq_next];
          seq_next = seq_next + 1;
          seq_gap_left = seq_next < seq_count ? seq_gap[seq_next] : 0;
        end else begin
          seq_data = -1;
          hwdata <= $urandom;
          if (seq_gap_left > 0)
            seq_gap_left = seq_gap_left - 1;
        end
        if (seq_next >= seq_count && seq_data < 0)
          end_sequence();
        else
          drive_address_phase();
      end else if (seq_data >= 0) begin
        seq_waits[seq_data] = seq_waits[seq_data] + 1;
      end
    end else if (seq_request) begin
      seq_active = 1'b1;
      seq_next = 0;
      seq_data = -1;
      seq_gap_left = seq_count > 0 ? seq_gap[0] : 0;
      drive_address_phase();
    end
  end

  task automatic ahb_write_body(input logic [12:0] addr, input logic [31:0] data, input integer expected);
    seq_clear();
    seq_default = expected;
    seq_add(addr, 1'b1, data, 0);
    seq_run();
  endtask

  task automatic ahb_read_body(input logic [12:0] addr, output logic [31:0] data);
    seq_clear();
    seq_add(addr, 1'b0, 32'd0, 0);
    seq_run();
    data = seq_rdata[0];
  endtask

  task automatic check_register_body(input logic [12:0] addr);
    seq_clear();
    seq_add_check(addr, 0);
    seq_run();
  endtask

  // All readable settings registers, back to back
  task automatic check_all_registers_body();
    seq_clear();
    seq_add_check(ADDR_CTRL, 0);
    seq_add_check(ADDR_SELECT, 0);
    for (integer b = 0; b < 4; b = b + 1)
      seq_add_check(ADDR_DELAY + 13'(4 * b), $urandom % 2);
    seq_run();
  endtask

  task automatic read_status_body(output logic [31:0] status);
    ahb_read_body(ADDR_STATUS, status);
    if (status[31:4] !== 28'd0)
      fail($sformatf("STATUS reserved bits set: %h", status));
  endtask

  task automatic wait_status_body(input integer bit_index, input bit level, input integer tries);
    logic [31:0] status;
    integer count;
    count = 0;
    read_status_body(status);
    while (status[bit_index] !== level) begin
      count = count + 1;
      if (count > tries)
        fail($sformatf("STATUS bit %0d did not reach %0d, STATUS reads %h", bit_index, level, status));
      read_status_body(status);
    end
  endtask

  // Register writes

  task automatic write_delays_body(input integer d0, input integer d1, input integer d2, input integer d3);
    seq_clear();
    seq_add(ADDR_DELAY, 1'b1, d0 | ($urandom & 32'hFFFF_FE00), 0);
    seq_add(ADDR_DELAY + 4, 1'b1, d1, 0);
    seq_add(ADDR_DELAY + 8, 1'b1, d2, $urandom % 2);
    seq_add(ADDR_DELAY + 12, 1'b1, d3 | ($urandom & 32'hFFFF_FE00), 0);
    seq_run();
  endtask

  function automatic logic [12:0] coef_address(input integer word, input integer part);
    return ADDR_COEF + 13'(16 * word + 4 * part);
  endfunction

  // Writes the 16 words of a set from the reference vectors. Order chooses
  // the order of the three parts of each word, and from 3 on adds waits.
  task automatic write_set_body(input integer set_number, input integer order);
    integer word;
    integer part;
    integer first;
    for (integer half = 0; half < 2; half = half + 1) begin
      seq_clear();
      for (integer w = 0; w < 8; w = w + 1) begin
        word = (set_number << 4) | (half * 8 + w);
        first = (order + w) % 3;
        for (integer p = 0; p < 3; p = p + 1) begin
          part = ((order + w) % 2 == 0) ? (first + p) % 3 : (first + 3 - p) % 3;
          seq_add(coef_address(word, part), 1'b1, coef_image[word][32 * part +: 32],
                  order >= 3 ? $urandom % 3 : 0);
        end
      end
      seq_run();
    end
    for (integer w = 0; w < 16; w = w + 1)
      if (coef_word[(set_number << 4) | w] !== coef_image[(set_number << 4) | w])
        fail("bench staging model lost a coefficient word");
  endtask

  task automatic select_set_body(input integer set_number);
    ahb_write_body(ADDR_SELECT, set_number | ($urandom & 32'hFFFF_FEF0), RESP_OKAY);
  endtask

  // Clock helpers

  task automatic wait_clk(input integer count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input integer count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit pipe_busy();
    for (integer i = 0; i < LATENCY_MAX; i = i + 1)
      if (pipe_valid[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_credits_body(input integer limit);
    integer waited;
    waited = 0;
    while (mc_credits != CREDITS) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("controller holds %0d of %0d credits", mc_credits, CREDITS));
    end
  endtask

  // Segment control as the controller and software do it

  task automatic send(input integer count);
    mc_send_left = mc_send_left + count;
  endtask

  task automatic enable_segment_body(input integer file_base);
    if (mc_send_left != 0)
      fail("bench started a segment with beats still to send");
    wait_credits_body(400);
    ahb_write_body(ADDR_CTRL, 32'd1 | ($urandom & 32'hFFFF_FFFE), RESP_OKAY);
    wait_status_body(STATUS_ENABLE_ACTIVE, 1'b1, 20);
    open_segment(file_base);
  endtask

  task automatic wait_sent_body(input integer limit);
    integer waited;
    waited = 0;
    while (mc_send_left > 0 || pipe_busy()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("controller still has %0d beats to send", mc_send_left));
    end
  endtask

  task automatic wait_outputs_body(input integer count, input integer limit);
    integer waited;
    waited = 0;
    while (seg_out < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("only %0d of %0d output beats after %0d cycles", seg_out, count, limit));
    end
  endtask

  // Every sent beat has its output and every credit is back
  task automatic wait_all_outputs_body(input integer limit);
    wait_sent_body(limit);
    wait_outputs_body(seg_count, limit);
    wait_credits_body(200);
  endtask

  // Output stream idle for a while with up_ready high
  task automatic wait_quiet_body(input integer quiet, input integer limit);
    integer waited;
    integer idle;
    integer saved_mode;
    saved_mode = up_mode;
    up_mode = 0;
    waited = 0;
    idle = 0;
    while (idle < quiet) begin
      @(posedge clk);
      idle = up_valid === 1'b1 ? 0 : idle + 1;
      waited = waited + 1;
      if (waited > limit)
        fail("output stream did not go idle");
    end
    up_mode = saved_mode;
  endtask

  task automatic disable_stream_body();
    ahb_write_body(ADDR_CTRL, $urandom & 32'hFFFF_FFFE, RESP_OKAY);
    seg_open = 1'b0;
  endtask

  // Ends a segment whose beats all give outputs
  task automatic finish_segment_body();
    wait_all_outputs_body(8000);
    disable_stream_body();
    wait_status_body(STATUS_ENABLE_ACTIVE, 1'b0, 20);
    wait_quiet_body(40, 400);
    if (seg_out != seg_count)
      fail($sformatf("segment ended with %0d outputs for %0d samples", seg_out, seg_count));
    seg_active = 1'b0;
  endtask

  // Clears enable with traffic running. Beats that reach the port after the
  // write is acknowledged are not samples, and any output for them fails.
  task automatic abort_segment_body();
    disable_stream_body();
    mc_send_left = 0;
    wait_quiet_body(60, 3000);
    wait_credits_body(200);
    seg_active = 1'b0;
  endtask

  function automatic real full_rate();
    return 100.0 * MAC_UNITS / 16.0;
  endfunction

  task automatic check_rate(input integer window, input string what);
    integer start_count;
    real percent;
    start_count = accepted_total;
    wait_clk(window);
    percent = 100.0 * (accepted_total - start_count) / window;
    if (percent < full_rate() - 1.0)
      fail($sformatf("%s: %0.1f%% of cycles carry a beat, expected %0.1f%%", what, percent,
                     full_rate()));
  endtask

  // Core reset. Lead and lag place the controller's reset before the port's
  // assertion and after its release, and negative values move it the other
  // way.
  // The controller reads a burst of beats that ends as its own reset starts,
  // or from the cycle the sequence starts if the burst is longer.
  task automatic core_reset_body(input integer length, input integer lead, input integer lag,
                                 input integer burst);
    integer origin;
    origin = lead > 0 ? lead : 0;
    port_reset_start = origin;
    port_reset_end = origin + length;
    ctrl_reset_start = origin - lead;
    ctrl_reset_end = origin + length + lag;
    reset_burst = burst;
    reset_request = 1'b1;
    wait (!reset_request);
    wait (!reset_busy);
  endtask

  task automatic start_core_reset(input integer length);
    port_reset_start = 0;
    port_reset_end = length;
    ctrl_reset_start = 0;
    ctrl_reset_end = length;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  // AHB reset held for the given number of hclk edges. Both changes of
  // hresetn are made between edges. The task returns between the first and
  // second edges after the release, so that a sequence started at once has
  // its first address phase taken at the third, the first edge at which the
  // slave is out of reset.
  task automatic ahb_reset(input integer length);
    @(negedge clk);
    hresetn = 1'b0;
    staged_valid = 3'b000;
    wait_hclk(length);
    @(negedge hclk);
    hresetn = 1'b1;
    refill_pending = 1'b1;
    @(negedge hclk);
  endtask

  // Both resets from time zero, hresetn released first
  task automatic power_up_body();
    wait_hclk(6);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_checking = 1'b1;
    wait (!reset_busy);
    wait_credits_body(CREDIT_DEADLINE + 20);
    wait_clk(4);
  endtask

  // Holds up_ready low until issue stops behind the full output buffer and
  // returns the number of samples issued meanwhile
  task automatic fill_output_buffer_body(output integer issued);
    integer credits_before;
    up_mode = 3;
    credits_before = mc_credit_count;
    send(800);
    wait_clk(MAC_UNITS == 16 ? 700 : 1300);
    issued = mc_credit_count - credits_before;
    if (issued < 512 || issued > 520)
      fail($sformatf("%0d samples issued with up_ready held low, expected 512 to 520", issued));
    if (mc_credits != 0)
      fail("credits still returned with the output buffer full");
  endtask

  // SET_SELECT writes back to back, leaving out a negative set
  task automatic select_sets_body(input integer first_set, input integer second_set,
                                  input integer third_set);
    seq_clear();
    seq_add(ADDR_SELECT, 1'b1, first_set, 0);
    seq_add(ADDR_SELECT, 1'b1, second_set, 0);
    if (third_set >= 0)
      seq_add(ADDR_SELECT, 1'b1, third_set, 0);
    seq_run();
  endtask

  // Of two requests with the input idle only the second applies, from the
  // next even sample. Spacing 0 puts the second in the first one's load.
  task automatic switch_idle_body(input integer first_set, input integer second_set, input integer spacing);
    integer mark;
    mark = seg_count + seg_count % 2;
    if (spacing == 0) begin
      select_sets_body(first_set, second_set, -1);
    end else begin
      select_set_body(first_set);
      wait_clk(spacing);
      select_set_body(second_set);
    end
    wait_clk(120);
    expect_switch(second_set, mark, mark, 1'b0);
  endtask

  task automatic wait_load_done_body();
    wait_status_body(STATUS_LOAD_BUSY, 1'b0, 60);
    bound_switch(seg_count);
  endtask

  // Coefficient words in every part order, with waits, rewritten parts,
  // transfers to another slave and register accesses in between
  task automatic write_set_mixed_body(input integer set_number);
    integer word;
    integer part;
    for (integer w = 0; w < 16; w = w + 1) begin
      word = (set_number << 4) | w;
      seq_clear();
      for (integer p = 0; p < 3; p = p + 1) begin
        case (w % 6)
          0: part = p;
          1: part = 2 - p;
          2: part = p == 0 ? 1 : (p == 1 ? 0 : 2);
          3: part = p == 0 ? 2 : (p == 1 ? 0 : 1);
          4: part = p == 0 ? 0 : (p == 1 ? 2 : 1);
          default: part = p == 0 ? 1 : (p == 1 ? 2 : 0);
        endcase
        if (w % 4 == 1 && p == 0)
          seq_add(coef_address(word, part), 1'b1, $urandom, 0);
        seq_add(coef_address(word, part), 1'b1, coef_image[word][32 * part +: 32], $urandom % 4);
        if (w % 3 == 2 && p == 1) begin
          seq_add_check(ADDR_CTRL, 0);
          seq_add(ADDR_DELAY + 13'(4 * (w % 4)), 1'b1, $urandom % 512, 1);
        end
        if (w % 5 == 4 && p == 0)
          seq_add_full(13'($urandom), 1'b1, $urandom, 0, 3'd2, 2'b10, 1'b1, 1'b0);
      end
      seq_run();
    end
    check_set_known(set_number);
  endtask

  // Write of the given register racing a core reset that starts a few hclk
  // cycles into it
  task automatic write_during_reset_body(input logic [12:0] addr, input logic [31:0] data,
                                         input integer delay);
    fork
      ahb_write_body(addr, data, RESP_ANY);
      begin
        wait_hclk(delay);
        start_core_reset(40);
      end
    join
    wait (!reset_busy);
  endtask

  // The scenario vectors hold the segment count, then for each segment a
  // header, its input beats and its expected output beats
  task automatic run_scenario_body(input integer latency);
    integer segments;
    integer position;
    integer length;
    logic [63:0] header;
    segments = integer'(scenario[0]);
    position = 1;
    mc_latency = latency;
    for (integer s = 0; s < segments; s = s + 1) begin
      header = scenario[position];
      length = integer'(header[63:48]);
      write_delays_body(integer'(header[8:0]), integer'(header[17:9]), integer'(header[26:18]),
                        integer'(header[35:27]));
      if (header[47:40] != 8'hFF)
        select_set_body(integer'(header[47:40]));
      up_mode = s % 3 == 0 ? 0 : (s % 3 == 1 ? 1 : 4);
      up_percent = 80;
      enable_segment_body(position + 1 + length);
      mc_scenario_next = position + 1;
      send(length);
      // Delays written in mid-segment wait for the next segment
      if (s == 1)
        write_delays_body(9, 8, 7, 6);
      finish_segment_body();
      mc_scenario_next = -1;
      position = position + 1 + 2 * length;
    end
  endtask

  // Commands. Verilator inlines a task at every call, so the runs below hand
  // each step to one command process instead of calling the bodies directly.

  localparam integer CMD_AHB_WRITE = 1;
  localparam integer CMD_AHB_READ = 2;
  localparam integer CMD_CHECK_REGISTER = 3;
  localparam integer CMD_CHECK_ALL = 4;
  localparam integer CMD_READ_STATUS = 5;
  localparam integer CMD_WAIT_STATUS = 6;
  localparam integer CMD_WRITE_DELAYS = 7;
  localparam integer CMD_WRITE_SET = 8;
  localparam integer CMD_SELECT_SET = 9;
  localparam integer CMD_WAIT_CREDITS = 10;
  localparam integer CMD_ENABLE = 11;
  localparam integer CMD_WAIT_SENT = 12;
  localparam integer CMD_WAIT_OUTPUTS = 13;
  localparam integer CMD_WAIT_ALL = 14;
  localparam integer CMD_WAIT_QUIET = 15;
  localparam integer CMD_DISABLE = 16;
  localparam integer CMD_FINISH = 17;
  localparam integer CMD_ABORT = 18;
  localparam integer CMD_CORE_RESET = 19;
  localparam integer CMD_POWER_UP = 20;
  localparam integer CMD_FILL_BUFFER = 21;
  localparam integer CMD_SELECT_SETS = 22;
  localparam integer CMD_SWITCH_IDLE = 23;
  localparam integer CMD_LOAD_DONE = 24;
  localparam integer CMD_WRITE_SET_MIXED = 25;
  localparam integer CMD_WRITE_DURING_RESET = 26;
  localparam integer CMD_SCENARIO = 27;

  integer cmd_code = 0;
  integer cmd_arg [0:3];
  logic [31:0] cmd_data = 32'd0;
  logic [31:0] cmd_result = 32'd0;
  bit cmd_busy = 1'b0;

  task automatic command(input integer code, input integer a, input integer b, input integer c,
                         input integer d, input logic [31:0] data);
    cmd_code = code;
    cmd_arg[0] = a;
    cmd_arg[1] = b;
    cmd_arg[2] = c;
    cmd_arg[3] = d;
    cmd_data = data;
    cmd_busy = 1'b1;
    wait (!cmd_busy);
  endtask

  initial begin : commands
    logic [31:0] result;
    integer count;
    forever begin
      wait (cmd_busy);
      result = 32'd0;
      case (cmd_code)
        CMD_AHB_WRITE: ahb_write_body(13'(cmd_arg[0]), cmd_data, cmd_arg[1]);
        CMD_AHB_READ: ahb_read_body(13'(cmd_arg[0]), result);
        CMD_CHECK_REGISTER: check_register_body(13'(cmd_arg[0]));
        CMD_CHECK_ALL: check_all_registers_body();
        CMD_READ_STATUS: read_status_body(result);
        CMD_WAIT_STATUS: wait_status_body(cmd_arg[0], cmd_arg[1] != 0, cmd_arg[2]);
        CMD_WRITE_DELAYS: write_delays_body(cmd_arg[0], cmd_arg[1], cmd_arg[2], cmd_arg[3]);
        CMD_WRITE_SET: write_set_body(cmd_arg[0], cmd_arg[1]);
        CMD_SELECT_SET: select_set_body(cmd_arg[0]);
        CMD_WAIT_CREDITS: wait_credits_body(cmd_arg[0]);
        CMD_ENABLE: enable_segment_body(cmd_arg[0]);
        CMD_WAIT_SENT: wait_sent_body(cmd_arg[0]);
        CMD_WAIT_OUTPUTS: wait_outputs_body(cmd_arg[0], cmd_arg[1]);
        CMD_WAIT_ALL: wait_all_outputs_body(cmd_arg[0]);
        CMD_WAIT_QUIET: wait_quiet_body(cmd_arg[0], cmd_arg[1]);
        CMD_DISABLE: disable_stream_body();
        CMD_FINISH: finish_segment_body();
        CMD_ABORT: abort_segment_body();
        CMD_CORE_RESET: core_reset_body(cmd_arg[0], cmd_arg[1], cmd_arg[2], cmd_arg[3]);
        CMD_POWER_UP: power_up_body();
        CMD_FILL_BUFFER: begin
          fill_output_buffer_body(count);
          result = 32'(count);
        end
        CMD_SELECT_SETS: select_sets_body(cmd_arg[0], cmd_arg[1], cmd_arg[2]);
        CMD_SWITCH_IDLE: switch_idle_body(cmd_arg[0], cmd_arg[1], cmd_arg[2]);
        CMD_LOAD_DONE: wait_load_done_body();
        CMD_WRITE_SET_MIXED: write_set_mixed_body(cmd_arg[0]);
        CMD_WRITE_DURING_RESET: write_during_reset_body(13'(cmd_arg[0]), cmd_data, cmd_arg[1]);
        CMD_SCENARIO: run_scenario_body(cmd_arg[0]);
        default: fail("bench command unknown");
      endcase
      cmd_result = result;
      cmd_busy = 1'b0;
    end
  end

  task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data, input integer expected);
    command(CMD_AHB_WRITE, integer'(addr), expected, 0, 0, data);
  endtask

  task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data);
    command(CMD_AHB_READ, integer'(addr), 0, 0, 0, 32'd0);
    data = cmd_result;
  endtask

  task automatic check_register(input logic [12:0] addr);
    command(CMD_CHECK_REGISTER, integer'(addr), 0, 0, 0, 32'd0);
  endtask

  task automatic check_all_registers();
    command(CMD_CHECK_ALL, 0, 0, 0, 0, 32'd0);
  endtask

  task automatic read_status(output logic [31:0] status);
    command(CMD_READ_STATUS, 0, 0, 0, 0, 32'd0);
    status = cmd_result;
  endtask

  task automatic wait_status(input integer bit_index, input bit level, input integer tries);
    command(CMD_WAIT_STATUS, bit_index, integer'(level), tries, 0, 32'd0);
  endtask

  task automatic write_delays(input integer d0, input integer d1, input integer d2, input integer d3);
    command(CMD_WRITE_DELAYS, d0, d1, d2, d3, 32'd0);
  endtask

  task automatic write_set(input integer set_number, input integer order);
    command(CMD_WRITE_SET, set_number, order, 0, 0, 32'd0);
  endtask

  task automatic select_set(input integer set_number);
    command(CMD_SELECT_SET, set_number, 0, 0, 0, 32'd0);
  endtask

  task automatic wait_credits(input integer limit);
    command(CMD_WAIT_CREDITS, limit, 0, 0, 0, 32'd0);
  endtask

  task automatic enable_segment(input integer file_base);
    command(CMD_ENABLE, file_base, 0, 0, 0, 32'd0);
  endtask

  task automatic wait_sent(input integer limit);
    command(CMD_WAIT_SENT, limit, 0, 0, 0, 32'd0);
  endtask

  task automatic wait_outputs(input integer count, input integer limit);
    command(CMD_WAIT_OUTPUTS, count, limit, 0, 0, 32'd0);
  endtask

  task automatic wait_all_outputs(input integer limit);
    command(CMD_WAIT_ALL, limit, 0, 0, 0, 32'd0);
  endtask

  task automatic wait_quiet(input integer quiet, input integer limit);
    command(CMD_WAIT_QUIET, quiet, limit, 0, 0, 32'd0);
  endtask

  task automatic disable_stream();
    command(CMD_DISABLE, 0, 0, 0, 0, 32'd0);
  endtask

  task automatic finish_segment();
    command(CMD_FINISH, 0, 0, 0, 0, 32'd0);
  endtask

  task automatic abort_segment();
    command(CMD_ABORT, 0, 0, 0, 0, 32'd0);
  endtask

  task automatic core_reset(input integer length, input integer lead, input integer lag,
                            input integer burst);
    command(CMD_CORE_RESET, length, lead, lag, burst, 32'd0);
  endtask

  task automatic power_up();
    command(CMD_POWER_UP, 0, 0, 0, 0, 32'd0);
  endtask

  task automatic fill_output_buffer(output integer issued);
    command(CMD_FILL_BUFFER, 0, 0, 0, 0, 32'd0);
    issued = integer'(cmd_result);
  endtask

  task automatic select_sets(input integer first_set, input integer second_set,
                             input integer third_set);
    command(CMD_SELECT_SETS, first_set, second_set, third_set, 0, 32'd0);
  endtask

  task automatic switch_idle(input integer first_set, input integer second_set, input integer spacing);
    command(CMD_SWITCH_IDLE, first_set, second_set, spacing, 0, 32'd0);
  endtask

  task automatic wait_load_done();
    command(CMD_LOAD_DONE, 0, 0, 0, 0, 32'd0);
  endtask

  task automatic write_set_mixed(input integer set_number);
    command(CMD_WRITE_SET_MIXED, set_number, 0, 0, 0, 32'd0);
  endtask

  task automatic write_during_reset(input logic [12:0] addr, input logic [31:0] data,
                                    input integer delay);
    command(CMD_WRITE_DURING_RESET, integer'(addr), delay, 0, 0, data);
  endtask

  task automatic run_scenario(input integer latency);
    command(CMD_SCENARIO, latency, 0, 0, 0, 32'd0);
  endtask

  // Runs

  task automatic run_workload();
    integer total;
    integer start_count;
    integer start_cycle;
    real percent;
    total = MAC_UNITS == 16 ? 2600 : 1600;
    power_up();
    write_set(0, 0);
    select_set(0);
    write_delays(3, 1, 4, 1);
    mc_latency = 10;
    up_mode = 0;
    enable_segment(-1);
    send(total);
    wait_outputs(200, 2000);
    start_count = accepted_total;
    start_cycle = cycle;
    $display("FIGURE window_start_ns %0d", integer'($time));
    wait_outputs(total - 200, 8000);
    percent = 100.0 * (accepted_total - start_count) / (cycle - start_cycle);
    $display("FIGURE window_end_ns %0d", integer'($time));
    $display("FIGURE throughput_pct %0.1f", percent);
    $display("FIGURE mac_units %0d", MAC_UNITS);
    if (percent < full_rate() - 1.0)
      fail($sformatf("throughput %0.1f%%, expected %0.1f%%", percent, full_rate()));
    finish_segment();
  endtask

  task automatic run_powerup();
    logic [31:0] status;
    power_up();
    check_all_registers();
    read_status(status);
    if (status[3:0] !== 4'b1000)
      fail($sformatf("STATUS after power-up reads %h, expected READY alone", status));
    write_delays(2, 0, 1, 3);
    up_mode = 1;
    up_percent = 70;
    mc_latency = 4;
    enable_segment(-1);
    send(300);
    wait_all_outputs(4000);
    read_status(status);
    if (status[3:0] !== 4'b1001)
      fail($sformatf("STATUS with no set selected reads %h, expected ENABLE_ACTIVE and READY", status));
    finish_segment();

    // No set has been loaded since the reset, so sample 0 carries no mark and
    // leaves the loader idle. A request made before sample 1 loads at once and
    // its set applies from sample 2.
    write_set(3, 1);
    enable_segment(-1);
    send(1);
    wait_all_outputs(400);
    select_set(3);
    wait_clk(120);
    expect_switch(3, 2, 2, 1'b0);
    send(60);
    wait_all_outputs(1000);
    read_status(status);
    if (status[STATUS_LOAD_BUSY] !== 1'b0)
      fail("LOAD_BUSY still set after the mark was taken");
    finish_segment();
  endtask

  task automatic run_stalls();
    integer issued;
    power_up();
    write_set(1, 1);
    select_set(1);
    write_delays(1, 0, 5, 2);
    enable_segment(-1);

    // Random up_ready and gaps at three read latencies
    up_mode = 1;
    up_percent = 55;
    mc_gap_percent = 20;
    mc_latency = 1;
    send(300);
    wait_sent(3000);
    mc_latency = 6;
    up_mode = 4;
    send(300);
    wait_sent(3000);
    mc_latency = 12;
    up_mode = 1;
    up_percent = 85;
    mc_gap_percent = 5;
    send(300);
    wait_sent(3000);

    // A backlog is built with up_ready low, and then with up_ready
    // alternating every ready cycle must take a beat
    mc_gap_percent = 0;
    up_mode = 3;
    send(500);
    wait_clk(150);
    up_mode = 2;
    wait_clk(10);
    up_full_check = 1'b1;
    wait_clk(150);
    up_full_check = 1'b0;
    wait_all_outputs(3000);

    fill_output_buffer(issued);
    up_mode = 1;
    up_percent = 90;
    wait_all_outputs(4000);
    finish_segment();
  endtask

  task automatic run_bubbles();
    power_up();
    write_set(2, 2);
    select_set(2);
    write_delays(0, 2, 1, 0);
    mc_latency = 3;
    mc_bubble_percent = 30;
    up_mode = 1;
    up_percent = 75;
    enable_segment(-1);
    send(1200);
    wait_sent(6000);
    up_mode = 4;
    mc_bubble_percent = 50;
    send(800);
    wait_all_outputs(6000);
    finish_segment();
  endtask

  task automatic run_deskew();
    $readmemh("tests/cases/deskew.hex", scenario);
    power_up();
    write_set(1, 0);
    write_set(2, 4);
    mc_even_pause_percent = 40;
    run_scenario(2);
  endtask

  // Sums at and beside half-way points, in units of 2^-11, with the output
  // that each must give
  localparam integer TIE_CASES = 15;
  longint tie_total [0:TIE_CASES-1] = '{64, 192, 320, -64, -192, -320, 65, -65,
                                        4194112, 4194240, 4194368,
                                        -4194112, -4194240, -4194368, -4194496};
  integer tie_output [0:TIE_CASES-1] = '{1, 2, 3, 0, -1, -2, 1, -1,
                                         32767, 32767, 32767,
                                         -32766, -32767, -32768, -32768};

  // The first segment of the vectors holds directed ties, around zero and at
  // both saturation limits
  task automatic run_saturation();
    logic [15:0] expected;
    for (integer t = 0; t < TIE_CASES; t = t + 1) begin
      expected = 16'(tie_output[t]);
      if (output_word(tie_total[t]) !== expected)
        fail($sformatf("bench rounds %0d to %h, expected %h", tie_total[t],
                       output_word(tie_total[t]), expected));
    end
    $readmemh("tests/cases/saturation.hex", scenario);
    power_up();
    write_set(9, 0);
    write_set(11, 1);
    write_set(12, 2);
    write_set(13, 3);
    write_set(14, 4);
    run_scenario(7);
  endtask

  task automatic run_switch();
    logic [31:0] status;
    integer mark;
    power_up();
    for (integer s = 0; s < 6; s = s + 1)
      write_set(s, s);
    select_set(0);
    write_delays(1, 2, 0, 3);
    up_mode = 1;
    up_percent = 90;
    mc_latency = 5;
    enable_segment(-1);
    send(3000);
    wait_outputs(60, 2000);

    // Switch in mid-stream, bounded by LOAD_BUSY falling
    expect_switch(1, seg_out, NEVER, 1'b0);
    select_set(1);
    wait_load_done();
    wait_outputs(seg_count, 2000);

    // Two requests back to back in mid-stream. The first applies only if its
    // mark was taken before the second arrived.
    expect_switch(2, seg_out, NEVER, 1'b1);
    expect_switch(3, seg_out, NEVER, 1'b0);
    select_sets(2, 3, -1);
    wait_load_done();
    mc_send_left = 0;
    wait_all_outputs(4000);
    if (seg_switches < 2)
      fail("mid-stream switches not all seen");

    // Input idle, resuming once at an odd and once at an even index
    if (seg_count % 2 == 0)
      send(1);
    wait_all_outputs(400);
    switch_idle(4, 5, 150);
    send(41);
    wait_all_outputs(1000);
    switch_idle(0, 1, 0);
    send(40);
    wait_all_outputs(1000);
    read_status(status);
    if (status[STATUS_LOAD_BUSY] !== 1'b0)
      fail("LOAD_BUSY still set after the mark was taken");

    // Three requests back to back with the input idle, the newest wins
    mark = seg_count + seg_count % 2;
    select_sets(2, 3, 4);
    wait_clk(150);
    expect_switch(4, mark, mark, 1'b0);
    send(40);
    wait_all_outputs(1000);

    // A request while the loader waits for sample m+1 stays pending until
    // m+1 has been issued, and its set follows from a later even sample
    if (seg_count % 2 == 1)
      send(1);
    wait_all_outputs(400);
    select_set(5);
    wait_clk(120);
    mark = seg_count;
    expect_switch(5, mark, mark, 1'b0);
    send(1);
    wait_all_outputs(400);
    expect_switch(0, mark + 2, NEVER, 1'b0);
    select_set(0);
    wait_clk(60);
    read_status(status);
    if (status[STATUS_LOAD_BUSY] !== 1'b1)
      fail("LOAD_BUSY clear with a request pending");
    send(100);
    wait_load_done();
    wait_all_outputs(2000);

    // A request while a mark waits, with samples arriving during the new load
    for (integer k = 0; k < 2; k = k + 1) begin
      select_set(2 + 2 * k);
      wait_clk(120);
      read_status(status);
      if (status[STATUS_LOAD_BUSY] !== 1'b1)
        fail("LOAD_BUSY clear while a mark waits");
      expect_switch(2 + 2 * k, seg_count, NEVER, 1'b1);
      expect_switch(3 + 2 * k, seg_count, NEVER, 1'b0);
      mc_latency = k == 0 ? 12 : 1;
      fork
        select_set(3 + 2 * k);
        begin
          wait_hclk(1 + k);
          send(200);
        end
      join
      wait_load_done();
      wait_all_outputs(3000);
    end
    finish_segment();
  endtask

  task automatic run_segments();
    integer issued;
    logic [31:0] status;
    power_up();
    write_set(6, 0);
    write_set(7, 3);
    write_set(5, 1);

    // Two selects and enable back to back, so that sample 0 waits for the
    // load of the second set
    select_sets(5, 6, -1);
    write_delays(0, 3, 1, 2);
    up_mode = 1;
    up_percent = 80;
    mc_latency = 6;
    enable_segment(-1);
    send(77);
    finish_segment();

    // The next segment starts from empty history and deskew
    write_delays(4, 4, 0, 1);
    mc_latency = 9;
    enable_segment(-1);
    send(100);
    finish_segment();

    // Enable cleared at full rate with reads in flight
    mc_latency = 12;
    up_mode = 0;
    enable_segment(-1);
    send(2000);
    wait_outputs(150, 2000);
    abort_segment();
    if (seg_out >= seg_count)
      fail("enable cleared but no beat was discarded");

    // Beats sent while enable is low are discarded with their credits
    send(40);
    wait_sent(400);
    wait_credits(200);
    wait_quiet(40, 200);

    // Enable cleared with the FIFO full behind a full output buffer
    enable_segment(-1);
    fill_output_buffer(issued);
    disable_stream();
    mc_send_left = 0;
    wait_credits(300);
    wait_quiet(60, 4000);
    if (seg_out != issued)
      fail($sformatf("%0d outputs for %0d issued samples", seg_out, issued));
    seg_active = 1'b0;

    // An odd-length segment whose last sample takes the mark
    select_set(6);
    up_mode = 1;
    mc_latency = 4;
    enable_segment(-1);
    send(40);
    wait_all_outputs(1000);
    select_set(7);
    wait_clk(120);
    expect_switch(7, 40, 40, 1'b0);
    send(1);
    wait_all_outputs(400);
    if (seg_switches != 1)
      fail("mark not taken by the last sample");

    // A request now waits for sample 41, which never comes. The segment's
    // end releases the loader, and the next segment starts with the new set.
    select_set(5);
    finish_segment();
    enable_segment(-1);
    send(60);
    finish_segment();

    // The last sample of a segment takes the mark of set 6 with no request
    // behind it. Only the even tiles have copied the set when the segment
    // ends, and the next segment must use it from sample 0 on.
    enable_segment(-1);
    send(20);
    wait_all_outputs(1000);
    select_set(6);
    wait_clk(120);
    expect_switch(6, 20, 20, 1'b0);
    send(1);
    wait_all_outputs(400);
    finish_segment();
    enable_segment(-1);
    send(60);
    finish_segment();

    // With a set loaded since the reset, sample 0 carries the mark and the
    // loader waits for sample 1, so a request made before it is held. After
    // sample 1 the load of 16 words takes at least 16 cycles, in which at most
    // 16 samples are issued, so the new set can apply from sample 18 at the
    // earliest.
    enable_segment(-1);
    send(1);
    wait_all_outputs(400);
    select_set(7);
    wait_clk(120);
    read_status(status);
    if (status[STATUS_LOAD_BUSY] !== 1'b1)
      fail("LOAD_BUSY clear with a request waiting for sample 1");
    expect_switch(7, 18, NEVER, 1'b0);
    mc_latency = 1;
    up_mode = 0;
    send(100);
    wait_load_done();
    wait_all_outputs(2000);
    if (seg_switches != 1)
      fail("set 7 not applied after sample 1");
    finish_segment();
  endtask

  task automatic run_ahb();
    logic [31:0] status;
    integer word;
    power_up();
    idle_select_percent = 30;
    idle_busy_percent = 20;
    other_wait_percent = 40;

    // Reset values, then every register with its reserved bits written as
    // ones, SEQ transfers among them
    check_all_registers();
    read_status(status);
    if (status[3:0] !== 4'b1000)
      fail($sformatf("STATUS after power-up reads %h", status));
    seq_clear();
    seq_add(ADDR_CTRL, 1'b1, 32'hFFFF_FFFE, 0);
    seq_add_check(ADDR_CTRL, 0);
    for (integer b = 0; b < 4; b = b + 1) begin
      seq_add(ADDR_DELAY + 13'(4 * b), 1'b1, 32'hFFFF_FFFF, b % 2);
      seq_add_check(ADDR_DELAY + 13'(4 * b), 0);
    end
    seq_add_full(ADDR_DELAY + 8, 1'b1, 32'h0000_0155, 0, 3'd2, 2'b11, 1'b0, 1'b0);
    seq_add_full(ADDR_DELAY + 8, 1'b0, 32'd0, 0, 3'd2, 2'b11, 1'b0, 1'b1);
    seq_add_check(ADDR_SELECT, 0);
    seq_run();
    read_status(status);
    if (status[STATUS_ENABLE_ACTIVE] !== 1'b0)
      fail("ENABLE_ACTIVE set by a write of reserved bits");

    // Error responses, none of which changes a register or the staging
    seq_clear();
    seq_default = RESP_ERROR;
    seq_add(ADDR_COEF, 1'b0, 32'd0, 0);
    seq_add(ADDR_COEF + 13'h0FFC, 1'b0, 32'd0, 0);
    seq_add(ADDR_STATUS, 1'b1, 32'hF, 0);
    seq_add(ADDR_COEF + 12, 1'b1, 32'hFFFF_FFFF, 1);
    seq_add(coef_address(200, 3), 1'b1, 32'h1234_5678, 0);
    seq_add(13'h00C, 1'b0, 32'd0, 0);
    seq_add(13'h00C, 1'b1, 32'd1, 0);
    seq_add(13'h020, 1'b1, 32'd1, 0);
    seq_add(13'h0FC, 1'b0, 32'd0, 2);
    seq_add(13'h800, 1'b1, 32'd1, 0);
    seq_add(13'hFFC, 1'b0, 32'd0, 0);
    seq_add(ADDR_CTRL + 1, 1'b1, 32'd1, 0);
    seq_add(ADDR_DELAY + 2, 1'b0, 32'd0, 0);
    seq_add(ADDR_SELECT + 3, 1'b1, 32'd3, 0);
    seq_add(ADDR_COEF + 2, 1'b1, 32'd3, 0);
    seq_add_full(ADDR_CTRL, 1'b1, 32'd1, 0, 3'd0, 2'b10, 1'b0, 1'b0);
    seq_add_full(ADDR_SELECT, 1'b1, 32'd1, 1, 3'd1, 2'b10, 1'b0, 1'b0);
    seq_add_full(ADDR_DELAY, 1'b0, 32'd0, 0, 3'd0, 2'b10, 1'b0, 1'b0);
    seq_add_full(ADDR_STATUS, 1'b0, 32'd0, 0, 3'd3, 2'b10, 1'b0, 1'b0);
    seq_add_full(ADDR_COEF + 16, 1'b1, 32'd7, 0, 3'd1, 2'b11, 1'b0, 1'b0);
    seq_run();
    check_all_registers();

    // Coefficients in every part order, then a set written plainly
    write_set_mixed(15);
    write_set(3, 5);

    // A word dropped for another commits nothing
    word = (3 << 4) | 5;
    seq_clear();
    seq_add(coef_address(word, 0), 1'b1, $urandom, 0);
    seq_add(coef_address(word + 1, 0), 1'b1, $urandom, 1);
    seq_add(coef_address(word, 1), 1'b1, $urandom, 0);
    seq_add(coef_address(word, 2), 1'b1, $urandom, 0);
    seq_add(coef_address(7, 0), 1'b1, coef_image[7][31:0], 0);
    seq_run();
    if (coef_word[word] !== coef_image[word])
      fail("bench staging model committed a dropped word");

    // Outputs that show every tap of every filter
    $readmemh("tests/cases/ahb.hex", scenario);
    select_set(15);
    read_status(status);
    if (status[STATUS_LOAD_BUSY] !== 1'b1)
      fail("LOAD_BUSY clear with a set selected and no sample issued");
    run_scenario(3);
    read_status(status);
    if (status[3:0] !== 4'b1000)
      fail($sformatf("STATUS after the segments reads %h", status));

    // A commit that waits behind a set load changes a word of set 15, and
    // the next load of the set uses it
    word = (15 << 4) | 6;
    seq_clear();
    seq_add(ADDR_SELECT, 1'b1, 15, 0);
    seq_add(coef_address(word, 0), 1'b1, coef_image[word - 16][31:0], 0);
    seq_add(coef_address(word, 1), 1'b1, coef_image[word - 16][63:32], 0);
    seq_add(coef_address(word, 2), 1'b1, coef_image[word - 16][95:64], 0);
    seq_run();
    if (coef_word[word] !== coef_image[word - 16])
      fail("bench staging model missed a commit");
    select_set(15);
    write_delays(1, 1, 2, 3);
    enable_segment(-1);
    send(150);
    finish_segment();
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    integer word;
    integer refused;
    power_up();
    write_set(6, 2);
    write_set(7, 0);
    select_set(6);
    write_delays(5, 3, 8, 2);
    mc_latency = 1;
    up_mode = 1;
    up_percent = 80;
    enable_segment(-1);
    send(20000);
    wait_outputs(200, 2000);

    // Mid-traffic, controller and port together. At read latency 1 the first
    // beats arrive while the set is still loading. Full rate afterwards.
    core_reset(20, 0, 0, 0);
    wait_outputs(100, 2000);
    mc_latency = 12;
    up_mode = 0;
    wait_clk(60);
    check_rate(300, "after a core reset");
    check_all_registers();

    // Controller reset 8 cycles after the port's. It holds all its credits
    // and reads 8 beats as the port's reset starts, and the last of them
    // arrive after rst_n rises and must be discarded.
    mc_send_left = 0;
    wait_credits(200);
    up_mode = 1;
    core_reset(16, -8, 8, 8);
    send(20000);
    wait_outputs(200, 2000);

    // Controller released 8 cycles before the port
    core_reset(24, 0, -8, 0);
    wait_outputs(200, 2000);
    up_mode = 0;
    wait_clk(60);
    check_rate(300, "after a skewed core reset");

    // The controller enters its own reset 6 cycles after the port's release
    // and leaves it 8 cycles after, as late as the integration rules allow.
    // Until then it reads with the credits it held, and the last beats arrive
    // some 18 cycles after the release, when the settings fetch has set
    // enable again. The port must drop them, since they come before its
    // first credit.
    mc_send_left = 0;
    wait_credits(200);
    core_reset(16, -22, 8, 8);
    send(20000);
    wait_outputs(200, 2000);

    // STATUS and writes while the core is in reset
    start_core_reset(160);
    wait_hclk(3);
    read_status(status);
    if (status[STATUS_CORE_RESET] !== 1'b1 || status[STATUS_READY] !== 1'b0)
      fail($sformatf("STATUS during a core reset reads %h", status));
    ahb_write(ADDR_CTRL, 32'd0, RESP_ERROR);
    ahb_write(ADDR_DELAY + 4, 32'd77, RESP_ERROR);
    ahb_write(ADDR_SELECT, 32'd7, RESP_ERROR);
    check_all_registers();

    // Staging writes do not need the core. Two parts of a word of set 6 go
    // in during the reset and the third commits it afterwards, with taps
    // taken from set 8 that the next load of set 6 must show.
    word = (6 << 4) | 3;
    seq_clear();
    seq_add(coef_address(word, 0), 1'b1, coef_image[word + 32][31:0], 0);
    seq_add(coef_address(word, 2), 1'b1, coef_image[word + 32][95:64], 0);
    seq_run();
    wait (!reset_busy);
    wait_status(STATUS_READY, 1'b1, 40);
    if (!seg_active)
      fail("segment not restarted after the core reset");

    // The reload after the reset may read the word before or after a commit
    // made as the reset ends, and either order is allowed. The commit waits
    // until sample 0 has taken the reloaded set, so the segment keeps the old
    // word.
    wait_status(STATUS_LOAD_BUSY, 1'b0, 60);
    ahb_write(coef_address(word, 1), coef_image[word + 32][63:32], RESP_OKAY);
    if (coef_word[word] !== coef_image[word + 32])
      fail("bench staging model missed a commit");
    wait_outputs(100, 2000);

    // A core reset while a set loads. The fetch after it loads the selected
    // set again for sample 0.
    select_set(7);
    core_reset(20, 0, 0, 0);
    wait_outputs(100, 2000);
    select_set(6);
    core_reset(20, 0, 0, 0);
    wait_outputs(100, 2000);

    // Reset during a delay write and during a commit, twice each so that
    // each handshake meets it at both toggle levels
    for (integer k = 0; k < 2; k = k + 1) begin
      write_during_reset(ADDR_DELAY + 13'(4 * (k + 1)), 32'd20 + k, 1 + k);
      check_all_registers();
      wait_outputs(50, 2000);
      word = (7 << 4) | (5 + k);
      seq_clear();
      seq_add(coef_address(word, 2), 1'b1, coef_image[word][95:64], 0);
      seq_add(coef_address(word, 0), 1'b1, coef_image[word][31:0], 0);
      seq_run();
      write_during_reset(coef_address(word, 1), coef_image[word][63:32], 1 + k);
      wait_outputs(50, 2000);
    end
    write_set(7, 1);

    // A SET_SELECT write in the first hclk cycle after rst_n rises, with
    // beats arriving at read latency 1. If the write is taken it waits for
    // the settings fetch and wins, and sample 0 waits for the second load.
    mc_send_left = 0;
    wait_all_outputs(3000);
    mc_latency = 1;
    send(20000);
    start_core_reset(20);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    ahb_write(ADDR_SELECT, 32'd7, RESP_ANY);
    if (reg_set == 4'd7) begin
      if (seg_out != 0)
        fail("outputs before the SET_SELECT write after the reset was answered");
      use_set(7);
    end
    wait_outputs(300, 2000);
    check_all_registers();

    // A delay write and a STATUS read in the first cycle after rst_n rises
    mc_send_left = 0;
    wait_all_outputs(3000);
    disable_stream();
    wait_quiet(40, 400);
    seg_active = 1'b0;
    start_core_reset(20);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    ahb_write(ADDR_DELAY + 12, 32'd9, RESP_ANY);
    check_all_registers();
    start_core_reset(20);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    read_status(status);
    wait_status(STATUS_READY, 1'b1, 40);
    wait_credits(CREDIT_DEADLINE);
    check_all_registers();
    mc_latency = 12;

    // Full rate with the reloaded set
    enable_segment(-1);
    send(600);
    wait_outputs(200, 2000);
    check_rate(300, "after the last core reset");
    finish_segment();

    // Commits racing the end of a core reset. The reset moves by one clk
    // cycle from trial to trial against a commit at a fixed hclk edge, and
    // the first trials release it before the commit, the last ones after.
    // ERROR must leave the word of set 5 as it was and OKAY must write it,
    // which the next load of the set shows.
    write_set(5, 2);
    refused = 0;
    for (integer k = 0; k < 16; k = k + 1) begin
      word = (5 << 4) | k;
      seq_clear();
      seq_add(coef_address(word, 0), 1'b1, coef_image[word - 48][31:0], 0);
      seq_add(coef_address(word, 2), 1'b1, coef_image[word - 48][95:64], 0);
      seq_run();
      wait_hclk(1);
      fork
        begin
          wait_clk(k);
          start_core_reset(20);
        end
        begin
          wait_hclk(4);
          ahb_write(coef_address(word, 1), coef_image[word - 48][63:32], RESP_ANY);
        end
      join
      if (coef_word[word] !== coef_image[word - 48])
        refused = refused + 1;
      wait (!reset_busy);
      wait_status(STATUS_READY, 1'b1, 40);
    end
    if (refused == 0 || refused == 16)
      fail($sformatf("%0d of 16 commits refused, the trials missed the end of the reset", refused));
    wait_credits(CREDIT_DEADLINE);
    select_set(5);
    enable_segment(-1);
    send(200);
    finish_segment();
  endtask

  task automatic run_ahb_reset();
    logic [31:0] data;
    integer word;
    power_up();
    write_set(5, 1);
    write_set(4, 2);
    select_set(5);
    write_delays(7, 0, 3, 12);
    mc_latency = 8;
    up_mode = 0;
    enable_segment(-1);
    send(20000);
    wait_outputs(100, 2000);

    // With hresetn alone the stream runs on at full rate, and a read in the
    // first cycle the slave can take waits for the refill
    fork
      check_rate(400, "during an AHB reset");
      begin
        wait_clk(50);
        ahb_reset(6);
        check_register(ADDR_CTRL);
      end
    join
    check_all_registers();

    // A master that leaves reset with the slave drives its first address
    // phase at the first hclk edge after hresetn rises. The slave takes it
    // while its own reset is still held and answers it after the refill.
    fork
      ahb_reset(5);
      begin
        wait (hresetn === 1'b0);
        check_all_registers();
      end
    join
    check_all_registers();

    // After hresetn during a delay write the register shows what the core
    // took, and the next segment uses it
    fork
      ahb_write(ADDR_DELAY + 4, 32'd6, RESP_ANY);
      begin
        wait_hclk(2);
        ahb_reset(3);
      end
    join
    ahb_read(ADDR_DELAY + 4, data);
    if (data !== 32'd0 && data !== 32'd6)
      fail($sformatf("DELAY1 reads %h after an abandoned write", data));
    reg_delay[1] = data[8:0];
    check_all_registers();

    // The staging word is empty after hresetn, so a lone part commits nothing
    word = (5 << 4) | 9;
    seq_clear();
    seq_add(coef_address(word, 0), 1'b1, coef_image[word][31:0], 0);
    seq_add(coef_address(word, 1), 1'b1, coef_image[word][63:32], 0);
    seq_run();
    ahb_reset(4);
    seq_clear();
    seq_add(coef_address(word, 2), 1'b1, ~coef_image[word][95:64], 0);
    seq_run();
    write_set(4, 3);

    // A new segment with the refilled settings, switching to set 4 and back
    // to a reloaded set 5
    mc_send_left = 0;
    finish_segment();
    enable_segment(-1);
    send(600);
    wait_outputs(100, 2000);
    expect_switch(4, seg_out, NEVER, 1'b0);
    select_set(4);
    wait_load_done();
    wait_outputs(seg_count, 2000);
    expect_switch(5, seg_out, NEVER, 1'b0);
    select_set(5);
    wait_load_done();
    finish_segment();

    // hresetn released while the core is in reset, both sides start from
    // zero settings
    start_core_reset(200);
    wait_clk(10);
    ahb_reset(4);
    reg_enable = 1'b0;
    reg_selected = 1'b0;
    reg_set = 4'd0;
    for (integer b = 0; b < 4; b = b + 1)
      reg_delay[b] = 9'd0;
    check_all_registers();
    wait (!reset_busy);
    wait_status(STATUS_READY, 1'b1, 40);
    check_all_registers();

    // rst_n released while hresetn is low, the fetch waits for the refill
    @(negedge clk);
    hresetn = 1'b0;
    start_core_reset(30);
    wait (!reset_busy);
    wait_clk(60);
    @(negedge hclk);
    hresetn = 1'b1;
    refill_pending = 1'b1;
    @(negedge hclk);
    wait_status(STATUS_READY, 1'b1, 40);
    check_all_registers();
    wait_credits(CREDIT_DEADLINE);

    // Back in service
    write_set(5, 0);
    write_delays(2, 5, 1, 0);
    select_set(4);
    enable_segment(-1);
    send(300);
    finish_segment();
  endtask

  task automatic run_reset_edges();
    integer length;
    integer trials;
    integer word;
    integer refused;
    integer first_refused;
    integer last_refused;
    string outcome;
    power_up();
    write_set(5, 2);

    // Commits against a core reset of each length, which moves one clk cycle
    // from trial to trial while the commit stays at a fixed hclk edge. The
    // core answers ERROR from the second clk edge after rst_n falls to the
    // second edge after its own reset is released, length + 2 cycles. A
    // commit that arrives in the cycle before that window is written from the
    // commit buffer in the window's first cycle and is refused as well, so
    // exactly length + 3 neighbouring trials must answer ERROR. No set has
    // been selected yet, so no load holds the coefficient store.
    for (integer pass = 0; pass < 2; pass = pass + 1) begin
      length = pass == 0 ? 16 : 21;
      trials = length + 24;
      refused = 0;
      first_refused = -1;
      last_refused = -1;
      outcome = "";
      for (integer k = 0; k < trials; k = k + 1) begin
        word = (5 << 4) | (k % 16);
        seq_clear();
        seq_add(coef_address(word, 0), 1'b1, $urandom, 0);
        seq_add(coef_address(word, 2), 1'b1, $urandom, 0);
        seq_run();
        wait_hclk(1);
        fork
          begin
            wait_clk(k);
            start_core_reset(length);
          end
          begin
            wait_hclk(1 + length / 4);
            ahb_write(coef_address(word, 1), $urandom, RESP_ANY);
          end
        join
        if (seq_resp[0] == RESP_ERROR) begin
          refused = refused + 1;
          if (first_refused < 0)
            first_refused = k;
          last_refused = k;
          outcome = {outcome, "E"};
        end else begin
          outcome = {outcome, "."};
        end
        wait (!reset_busy);
        wait_status(STATUS_READY, 1'b1, 40);
        wait_credits(CREDIT_DEADLINE);
      end
      $display("commits against a %0d-cycle core reset: %s", length, outcome);
      if (first_refused <= 0 || last_refused >= trials - 1)
        fail($sformatf("commit trials did not span the ERROR window of a %0d-cycle reset", length));
      if (last_refused - first_refused + 1 != refused)
        fail($sformatf("commit refusals not contiguous around a %0d-cycle reset", length));
      if (refused != length + 3)
        fail($sformatf("%0d commits refused around a %0d-cycle core reset, expected %0d", refused,
                       length, length + 3));
    end

    // The next load of the set shows that every OKAY wrote its word and
    // every ERROR left it alone
    select_set(5);
    write_delays(0, 1, 2, 3);
    mc_latency = 5;
    up_mode = 0;
    enable_segment(-1);
    send(200);
    finish_segment();

    // hresetn alone in mid-traffic, with a read and then a staging write in
    // the first hclk cycle after the release. Neither can be answered before
    // the refill allows.
    enable_segment(-1);
    send(20000);
    wait_outputs(100, 2000);
    for (integer k = 0; k < 2; k = k + 1) begin
      fork
        ahb_reset(3 + k);
        begin
          wait (hresetn === 1'b0);
          if (k == 0)
            check_register(ADDR_CTRL);
          else
            ahb_write(coef_address(200, 1), $urandom, RESP_OKAY);
        end
      join
      wait_hclk(2);
      if (seq_answer_ns[0] < refill_ready_ns)
        fail($sformatf("first transfer after hresetn answered at %0.2f ns, before the refill can end at %0.2f ns",
                       seq_answer_ns[0], refill_ready_ns));
      if (seq_waits[0] == 0)
        fail("first transfer after hresetn answered without waiting for the refill");
      check_all_registers();
    end
    mc_send_left = 0;
    finish_segment();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh("tests/cases/coef_sets.hex", coef_image);
    if (MAC_UNITS != 16)
      cycle_limit = 2 * cycle_limit;
    if (test_name == "workload")
      run_workload();
    else if (test_name == "powerup")
      run_powerup();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "bubbles")
      run_bubbles();
    else if (test_name == "switch")
      run_switch();
    else if (test_name == "deskew")
      run_deskew();
    else if (test_name == "segments")
      run_segments();
    else if (test_name == "saturation")
      run_saturation();
    else if (test_name == "ahb")
      run_ahb();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "ahb_reset")
      run_ahb_reset();
    else if (test_name == "reset_edges")
      run_reset_edges();
    else
      fail("unknown run");
    wait_clk(20);
    $display("%0d output beats checked in %0d cycles", checked_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
