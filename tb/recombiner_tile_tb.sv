// Self-checking testbench of the recombiner tile on its own
`timescale 1ns/1ps
`include "recombiner_params.vh"

module recombiner_tile_tb;

  localparam integer MAC_UNITS = `RECOMBINER_MAC_UNITS;
  localparam integer OUTPUT_CYCLES = 32 / MAC_UNITS;
  localparam integer TILE_LATENCY = 7 + OUTPUT_CYCLES;
  localparam integer SAMPLE_SPACING = 16 / MAC_UNITS;
  localparam integer QUEUE_MAX = 32;
  localparam integer RUN_CYCLES = 4000;

  // Resets: power-up, one in mid-traffic and one of the shortest length
  localparam integer POWER_UP_CYCLES = 8;
  localparam integer LONG_RESET_START = 1400;
  localparam integer LONG_RESET_CYCLES = 16;
  localparam integer SHORT_RESET_START = 2700;
  localparam integer SHORT_RESET_CYCLES = 2;

  // Before a reset in mid-run the stream pauses, and a sample of the other
  // parity takes a mark that must not survive the reset
  localparam integer QUIET_CYCLES = 10;

  localparam integer COEF_REST = 0;
  localparam integer COEF_WRITE = 1;
  localparam integer COEF_MARK = 2;
  localparam integer COEF_COPY = 3;

  // Pins

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [39:0] sample_data = 40'd0;
  logic sample_first = 1'b0;
  logic sample_swap = 1'b0;
  logic coef_valid = 1'b0;
  logic [1:0] coef_index = 2'd0;
  logic [95:0] coef_data = 96'd0;
  logic tile_parity = 1'b0;
  wire result_valid;
  wire [15:0] result_data;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'd0;
  wire [1:0] scan_out;

  recombiner_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_first(sample_first),
    .sample_swap(sample_swap),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data),
    .tile_parity(tile_parity),
    .result_valid(result_valid),
    .result_data(result_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock and strap

  real period_ns = 1.0;
  integer strap = 0;

  initial begin
    if (!$value$plusargs("tile_parity=%d", strap))
      strap = 0;
    tile_parity = strap[0];
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Failure

  bit failed = 1'b0;
  integer cycle = 0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL tile_parity=%0d: %s (cycle %0d)", strap, message, cycle);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit chance(input integer percent);
    return ($urandom % 100) < percent;
  endfunction

  // Reset schedule, in pin cycles

  function automatic bit reset_low(input integer c);
    return c < POWER_UP_CYCLES
        || (c >= LONG_RESET_START && c < LONG_RESET_START + LONG_RESET_CYCLES)
        || (c >= SHORT_RESET_START && c < SHORT_RESET_START + SHORT_RESET_CYCLES);
  endfunction

  function automatic bit reset_begins(input integer c);
    return reset_low(c) && (c == 0 || !reset_low(c - 1));
  endfunction

  // The tile takes nothing while rst_n is low and in the first cycle after
  function automatic bit blocked(input integer c);
    return reset_low(c) || (c > 0 && reset_low(c - 1));
  endfunction

  function automatic bit release_cycle(input integer c);
    return c > 0 && !reset_low(c) && reset_low(c - 1);
  endfunction

  // In-flight results may still show in the first two cycles of a reset
  function automatic bit output_free(input integer c);
    return reset_begins(c) || (c > 0 && reset_begins(c - 1));
  endfunction

  function automatic bit quiet(input integer c);
    return (c >= LONG_RESET_START - QUIET_CYCLES && c < LONG_RESET_START)
        || (c >= SHORT_RESET_START - QUIET_CYCLES && c < SHORT_RESET_START);
  endfunction

  function automatic integer next_reset(input integer c);
    return c < LONG_RESET_START ? LONG_RESET_START : SHORT_RESET_START;
  endfunction

  // Tile model, stepped once per pin cycle

  logic [95:0] shadow [0:3];
  logic [95:0] active [0:3];
  bit swap_pending = 1'b0;
  integer sample_index = -1;
  integer history_fill = 0;
  logic [39:0] history [0:7];

  integer expect_due [0:QUEUE_MAX-1];
  logic [15:0] expect_value [0:QUEUE_MAX-1];
  integer expect_index [0:QUEUE_MAX-1];
  bit expect_tie [0:QUEUE_MAX-1];
  integer expect_head = 0;
  integer expect_tail = 0;

  function automatic integer tap_of(input logic [95:0] row, input integer k);
    logic signed [11:0] tap;
    tap = row[12 * k +: 12];
    return integer'(tap);
  endfunction

  function automatic integer sample_of(input logic [39:0] samples, input integer band);
    logic signed [9:0] value;
    value = samples[10 * band +: 10];
    return integer'(value);
  endfunction

  integer saturated_high = 0;
  integer saturated_low = 0;

  function automatic logic [15:0] filter_output();
    longint total;
    total = 0;
    for (integer i = 0; i < 4; i = i + 1)
      for (integer k = 0; k < history_fill; k = k + 1)
        total = total + longint'(tap_of(active[i], k)) * longint'(sample_of(history[k], i));
    total = (total + 64) >>> 7;
    if (total > 32767) begin
      total = 32767;
      saturated_high = saturated_high + 1;
    end
    if (total < -32768) begin
      total = -32768;
      saturated_low = saturated_low + 1;
    end
    return total[15:0];
  endfunction

  // Directed ties, sent as the first segment after power-up. Samples 0 and
  // 1 still see the zero taps of reset, which also shows that the row word
  // offered in the release cycle was not taken. From sample TIE_SET_A the
  // set is a single tap of 2^-5 on band 1, so y = x_1 / 2 and every odd x_1
  // is a tie. From sample TIE_SET_B four taps of -1.0 on band 0 are added,
  // and with x_0 held at -512 or 511 the sum is 2^22 + 64 x_1 or
  // -4,186,112 + 64 x_1, which puts the ties next to both limits. Bands 2
  // and 3 carry random samples under zero taps.
  localparam integer TIE_SAMPLES = 44;
  localparam integer TIE_SET_A = 2;
  localparam integer TIE_SET_B = 24;
  localparam integer TIE_STEPS = TIE_SAMPLES + 2;
  localparam integer TIE_START = POWER_UP_CYCLES + 2;
  localparam integer TIE_END = TIE_START + 2 + TIE_SAMPLES * SAMPLE_SPACING + OUTPUT_CYCLES;

  integer tie_band0 [0:TIE_SAMPLES-1] = '{
    300, -300,
    -512, -512, -512, -512, -512, -512, -512, -512, -512, -512, -512,
    -512, -512, -512, -512, -512, -512, -512, -512, -512, -512, -512,
    -512, -512, -512, -512, -512, -512, -512, -512,
    511, 511, 511, 511, 511, 511, 511, 511, 511, 511, 511, 511};
  integer tie_band1 [0:TIE_SAMPLES-1] = '{
    -200, 200,
    1, 3, -1, -3, 5, 7, -5, -7, 0, 2, -2, 4, -4, 511, -511, -512, 509, -509, 255, -255, 257, -257,
    -3, -1, 1, -5, -2, -4, 3, -7,
    0, 0, 0, -127, -125, -129, -131, -123, -126, -121, -133, 1};
  integer tie_output [0:TIE_SAMPLES-1] = '{
    0, 0,
    1, 2, 0, -1, 3, 4, -2, -3, 0, 1, -1, 2, -2, 256, -255, -256, 255, -254, 128, -127, 129, -128,
    32767, 32767, 32767, 32766, 32767, 32766, 32767, 32765,
    16400, 32, -16336, -32767, -32766, -32768, -32768, -32765, -32767, -32764, -32768, -32703};

  integer tie_step = 0;
  integer tie_wait = 0;
  integer tie_index = -1;
  integer tie_results = 0;

  integer copies = 0;
  integer late_copies = 0;
  integer dropped_marks = 0;

  task automatic model_reset();
    for (integer r = 0; r < 4; r = r + 1) begin
      shadow[r] = 96'd0;
      active[r] = 96'd0;
    end
    if (swap_pending)
      dropped_marks = dropped_marks + 1;
    swap_pending = 1'b0;
    sample_index = -1;
    history_fill = 0;
    expect_head = expect_tail;
  endtask

  // The active registers take the shadow ones before a row word of the same
  // cycle lands, so that word is not part of the copy
  task automatic model_step(input bit valid, input logic [39:0] data, input bit first,
                            input bit swap, input bit row_valid, input integer row,
                            input logic [95:0] row_data);
    bit trigger;
    if (valid) begin
      if (first || sample_index < 0) begin
        if (!first)
          fail("bench sent a sample after reset without sample_first");
        sample_index = 0;
        history_fill = 0;
      end else begin
        sample_index = sample_index + 1;
      end
      for (integer k = 7; k > 0; k = k - 1)
        history[k] = history[k - 1];
      history[0] = data;
      if (history_fill < 8)
        history_fill = history_fill + 1;
      trigger = sample_index % 2 == integer'(tile_parity);
      if (trigger && (swap_pending || swap)) begin
        for (integer r = 0; r < 4; r = r + 1)
          active[r] = shadow[r];
        copies = copies + 1;
        if (!swap)
          late_copies = late_copies + 1;
        swap_pending = 1'b0;
      end else if (swap) begin
        swap_pending = 1'b1;
      end
      if (trigger) begin
        if (expect_tail - expect_head >= QUEUE_MAX)
          fail("bench result queue overflow");
        expect_due[expect_tail % QUEUE_MAX] = cycle + TILE_LATENCY;
        expect_value[expect_tail % QUEUE_MAX] = filter_output();
        expect_index[expect_tail % QUEUE_MAX] = sample_index;
        expect_tie[expect_tail % QUEUE_MAX] = tie_index >= 0;
        if (tie_index >= 0 && expect_value[expect_tail % QUEUE_MAX] !== 16'(tie_output[tie_index]))
          fail($sformatf("bench model gives %h for tie sample %0d, expected %h",
                         expect_value[expect_tail % QUEUE_MAX], tie_index, 16'(tie_output[tie_index])));
        expect_tail = expect_tail + 1;
      end
    end
    if (row_valid)
      shadow[row] = row_data;
  endtask

  // Output checks, for the pin cycle that has just ended

  bit checking = 1'b0;
  bit hold_armed = 1'b0;
  logic [15:0] held_data = 16'd0;
  integer results_checked = 0;

  task automatic check_outputs(input integer observed);
    integer slot;
    if (observed >= 2)
      checking = 1'b1;
    if (!checking)
      return;
    if (result_valid !== 1'b0 && result_valid !== 1'b1)
      fail("result_valid unknown");

    if (hold_armed && result_valid !== 1'b1 && result_data !== held_data)
      fail($sformatf("result_data changed from %h to %h with result_valid low", held_data,
                     result_data));

    if (output_free(observed))
      return;
    slot = expect_head % QUEUE_MAX;
    if (result_valid === 1'b1) begin
      if (expect_head == expect_tail || expect_due[slot] != observed)
        fail("result_valid without a trigger sample TILE_LATENCY cycles before");
      if (result_data !== expect_value[slot])
        fail($sformatf("y[%0d] is %h, expected %h", expect_index[slot], result_data,
                       expect_value[slot]));
      results_checked = results_checked + 1;
      if (expect_tie[slot])
        tie_results = tie_results + 1;
      expect_head = expect_head + 1;
      hold_armed = 1'b1;
      held_data = result_data;
    end else if (expect_head != expect_tail && expect_due[slot] <= observed) begin
      fail($sformatf("no result for sample %0d", expect_index[slot]));
    end
  endtask

  // Stimulus

  bit segment_open = 1'b0;
  integer segment_left = 0;
  integer gap_left = 0;
  integer spacing_left = 0;
  bit full_scale_samples = 1'b0;

  integer coef_state = COEF_REST;
  integer rest_left = 0;
  logic [3:0] row_mask = 4'd0;
  integer set_style = 0;
  integer mark_wait = 0;
  bit mark_again = 1'b0;
  bit write_now = 1'b0;
  integer stray_row = 0;

  function automatic logic [9:0] random_sample();
    if (full_scale_samples)
      return chance(50) ? 10'h200 : 10'h1FF;
    if (chance(5))
      return 10'h200;
    if (chance(5))
      return 10'h1FF;
    return 10'($urandom);
  endfunction

  function automatic logic [39:0] random_samples();
    logic [39:0] samples;
    for (integer b = 0; b < 4; b = b + 1)
      samples[10 * b +: 10] = random_sample();
    return samples;
  endfunction

  // Style 0 random taps, 1 full scale of either sign, 2 all -1.0
  function automatic logic [95:0] random_row(input integer style);
    logic [95:0] row;
    for (integer k = 0; k < 8; k = k + 1) begin
      case (style)
        1: row[12 * k +: 12] = chance(50) ? 12'h800 : 12'h7FF;
        2: row[12 * k +: 12] = 12'h800;
        default: row[12 * k +: 12] = 12'($urandom);
      endcase
    end
    return row;
  endfunction

  function automatic integer next_parity();
    return segment_open ? (sample_index + 1) % 2 : 0;
  endfunction

  function automatic integer pick_row(input logic [3:0] mask);
    integer row;
    row = $urandom % 4;
    while (!mask[row])
      row = (row + 1) % 4;
    return row;
  endfunction

  // One sample of the stream: continues the open segment or starts one
  task automatic take_sample(output bit first);
    first = !segment_open;
    if (!segment_open) begin
      segment_open = 1'b1;
      segment_left = 1 + $urandom % 64;
      full_scale_samples = chance(15);
    end
    segment_left = segment_left - 1;
    if (segment_left == 0) begin
      segment_open = 1'b0;
      gap_left = OUTPUT_CYCLES - 1 + (chance(50) ? 0 : $urandom % 8);
    end
    spacing_left = SAMPLE_SPACING - 1 + (chance(20) ? 1 + $urandom % 3 : 0);
  endtask

  task automatic drive_cycle();
    bit valid;
    bit first;
    bit swap;
    bit row_valid;
    integer row;
    logic [39:0] data;
    logic [95:0] row_data;

    valid = 1'b0;
    tie_index = -1;
    first = chance(50);
    swap = chance(50);
    data = 40'({$urandom, $urandom});
    row_valid = 1'b0;
    row = $urandom % 4;
    row_data = {$urandom, $urandom, $urandom};

    if (reset_begins(cycle))
      hold_armed = 1'b0;
    rst_n <= !reset_low(cycle);

    if (blocked(cycle)) begin
      // Sample and row word offered in reset and in the first cycle after,
      // which the tile must not take
      valid = chance(50) || release_cycle(cycle);
      row_valid = chance(50) || release_cycle(cycle);
      if (release_cycle(cycle)) begin
        first = 1'b1;
        row_data = random_row(1);
        stray_row = row;
      end
      if (reset_begins(cycle))
        model_reset();
      if (release_cycle(cycle)) begin
        segment_open = 1'b0;
        gap_left = 3;
        spacing_left = 0;
        coef_state = COEF_WRITE;
        row_mask = 4'b1111 & ~(4'b0001 << stray_row);
        set_style = 0;
        write_now = 1'b1;
      end
    end else if (cycle < TIE_END) begin
      // Directed ties: each set's row word goes in just before the sample
      // that carries its mark
      if (cycle < TIE_START || tie_step >= TIE_STEPS) begin
        valid = 1'b0;
      end else if (tie_wait > 0) begin
        tie_wait = tie_wait - 1;
      end else if (tie_step == TIE_SET_A || tie_step == TIE_SET_B + 1) begin
        row_valid = 1'b1;
        row = tie_step == TIE_SET_A ? 1 : 0;
        row_data = 96'd0;
        if (tie_step == TIE_SET_A)
          row_data[11:0] = 12'h040;
        else
          row_data[47:0] = {4{12'h800}};
        tie_step = tie_step + 1;
      end else begin
        tie_index = tie_step - (tie_step > TIE_SET_A ? 1 : 0) - (tie_step > TIE_SET_B + 1 ? 1 : 0);
        valid = 1'b1;
        first = tie_index == 0;
        swap = tie_index == 0 || tie_index == TIE_SET_A || tie_index == TIE_SET_B;
        data = random_samples();
        data[9:0] = 10'(tie_band0[tie_index]);
        data[19:10] = 10'(tie_band1[tie_index]);
        tie_wait = SAMPLE_SPACING - 1;
        tie_step = tie_step + 1;
      end
    end else if (cycle >= RUN_CYCLES) begin
      valid = 1'b0;
    end else if (quiet(cycle)) begin
      // At most one trigger, then a marked sample of the other parity
      if (cycle == next_reset(cycle) - 6 && next_parity() == integer'(tile_parity)) begin
        valid = 1'b1;
        swap = 1'b0;
        data = random_samples();
        if (segment_open && segment_left == 1)
          segment_left = 2;
        take_sample(first);
      end else if (cycle == next_reset(cycle) - 2) begin
        valid = 1'b1;
        swap = 1'b1;
        data = random_samples();
        take_sample(first);
      end
    end else begin
      if (spacing_left > 0) begin
        spacing_left = spacing_left - 1;
      end else if (gap_left > 0) begin
        gap_left = gap_left - 1;
      end else begin
        valid = 1'b1;
        data = random_samples();
        take_sample(first);
      end

      // Coefficient sets: rows, then a mark, then no row until the copy
      swap = valid ? 1'b0 : swap;
      case (coef_state)
        COEF_REST: begin
          if (rest_left > 0) begin
            rest_left = rest_left - 1;
          end else begin
            row_mask = 4'($urandom);
            if (row_mask == 4'd0)
              row_mask = 4'b1111;
            set_style = chance(70) ? 0 : (chance(70) ? 1 : 2);
            coef_state = COEF_WRITE;
          end
        end
        COEF_WRITE: begin
          if (write_now || chance(50)) begin
            write_now = 1'b0;
            row_valid = 1'b1;
            row = pick_row(row_mask);
            row_data = random_row(set_style);
            if (chance(90))
              row_mask[row] = 1'b0;
            if (row_mask == 4'd0) begin
              coef_state = COEF_MARK;
              mark_wait = $urandom % 8;
              mark_again = chance(20);
            end
          end
        end
        COEF_MARK: begin
          if (mark_wait > 0) begin
            mark_wait = mark_wait - 1;
          end else if (valid) begin
            swap = 1'b1;
            if (mark_again)
              mark_again = 1'b0;
            else
              coef_state = COEF_COPY;
          end
        end
        default: begin
          if (!swap_pending) begin
            coef_state = COEF_REST;
            rest_left = $urandom % 20;
          end
        end
      endcase
    end

    if (!blocked(cycle))
      model_step(valid, data, first, swap, row_valid, row, row_data);

    sample_valid <= valid;
    sample_data <= data;
    sample_first <= first;
    sample_swap <= swap;
    coef_valid <= row_valid;
    coef_index <= 2'(row);
    coef_data <= row_data;
  endtask

  always @(posedge clk) begin
    if (cycle > RUN_CYCLES + 4 * TILE_LATENCY)
      fail("watchdog: run too long");
    check_outputs(cycle - 1);
    drive_cycle();
    cycle <= cycle + 1;
  end

  initial begin
    for (integer r = 0; r < 4; r = r + 1) begin
      shadow[r] = 96'd0;
      active[r] = 96'd0;
    end
    wait (cycle == RUN_CYCLES + 2 * TILE_LATENCY);
    if (expect_head != expect_tail)
      fail($sformatf("%0d results missing at the end of the run", expect_tail - expect_head));
    if (tie_results != TIE_SAMPLES / 2)
      fail($sformatf("%0d of %0d directed results checked", tie_results, TIE_SAMPLES / 2));
    if (results_checked < 300)
      fail($sformatf("only %0d results checked", results_checked));
    if (late_copies == 0)
      fail("no mark waited for a later trigger sample");
    if (dropped_marks != 2)
      fail($sformatf("%0d of 2 marks left pending at a reset in mid-run", dropped_marks));
    $display("%0d results checked (%0d directed), %0d set copies (%0d at a later trigger), %0d and %0d saturated high and low",
             results_checked, tie_results, copies, late_copies, saturated_high, saturated_low);
    $display("BENCH PASS");
    $finish;
  end

endmodule
