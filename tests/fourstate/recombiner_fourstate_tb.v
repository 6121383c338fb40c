// Four-state power-up check of the recombiner: no control output unknown after reset
`timescale 1ns/1ps

module recombiner_fourstate_tb;

  localparam integer RESET_CYCLES = 24;
  localparam integer HRESET_CYCLES = 8;
  localparam integer BEAT_COUNT = 48;
  localparam integer TRANSFER_LIMIT = 200;
  localparam integer DRAIN_LIMIT = 4000;
  localparam integer REPORT_LIMIT = 20;

  localparam [12:0] ADDR_CTRL = 13'h000;
  localparam [12:0] ADDR_SELECT = 13'h004;
  localparam [12:0] ADDR_STATUS = 13'h008;
  localparam [12:0] ADDR_DELAY = 13'h010;
  localparam [12:0] ADDR_COEF = 13'h1000;

  localparam [3:0] SET = 4'd0;

  // Pins
  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         mem_valid = 1'b0;
  reg  [63:0] mem_data = 64'd0;
  wire        mem_credit;
  wire        up_valid;
  wire [63:0] up_data;
  reg         up_ready = 1'b0;
  reg         hsel = 1'b0;
  reg  [12:0] haddr = 13'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd0;
  reg  [31:0] hwdata = 32'd0;
  wire        hready;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  reg         scan_en = 1'b0;
  reg  [8:0]  scan_in = 9'd0;
  wire [8:0]  scan_out;

  // The block is the only slave, so its hreadyout closes the bus
  assign hready = hreadyout;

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
  // hclk is offset so that its edges never meet a clk edge
  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // Cycle counts and failure log
  integer clk_cycle = 0;
  integer hclk_cycle = 0;
  integer failures = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  task fail;
    input [8*72-1:0] message;
    begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT)
        $display("FAIL at %0.3f ns (clk cycle %0d, hclk cycle %0d): %0s",
                 $realtime, clk_cycle, hclk_cycle, message);
    end
  endtask

  // Checks in clk
  // Outputs are sampled at the rising edge, before the edge updates them.
  reg core_checking = 1'b0;
  integer clk_checks = 0;

  always @(posedge clk) begin
    if (core_checking) begin
      clk_checks = clk_checks + 1;
      if (mem_credit !== 1'b0 && mem_credit !== 1'b1)
        fail("mem_credit unknown");
      if (up_valid !== 1'b0 && up_valid !== 1'b1)
        fail("up_valid unknown");
      if (up_valid === 1'b1 && ^up_data === 1'bx)
        fail("up_data unknown while up_valid is high");
    end
  end

  // Checks in hclk
  reg bus_checking = 1'b0;
  reg read_phase = 1'b0;
  integer hclk_checks = 0;
  integer okay_reads = 0;

  always @(posedge hclk) begin
    if (bus_checking) begin
      hclk_checks = hclk_checks + 1;
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
        fail("hreadyout unknown");
      if (hresp !== 1'b0 && hresp !== 1'b1)
        fail("hresp unknown");
      if (read_phase && hreadyout === 1'b1 && hresp === 1'b0) begin
        okay_reads = okay_reads + 1;
        if (^hrdata === 1'bx)
          fail("hrdata unknown at the end of an OKAY read");
      end
    end
    if (hready === 1'b1)
      read_phase <= hsel & htrans[1] & ~hwrite;
  end

  // Memory controller
  // Its credit count clears on rst_n like the real controller's, and it
  // sends only while the stream is open.
  reg     stream_open = 1'b0;
  integer credits = 0;
  integer beats_sent = 0;
  reg     [15:0] pattern = 16'hACE1;

  always @(posedge clk) begin
    pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
  end

  always @(posedge clk) begin : controller
    integer available;
    integer band;
    reg [9:0]  sample;
    reg [63:0] beat;

    if (!rst_n) begin
      credits <= 0;
      mem_valid <= 1'b0;
    end else begin
      available = credits + (mem_credit === 1'b1 ? 1 : 0);
      if (stream_open && available > 0 && beats_sent < BEAT_COUNT && pattern[3]) begin
        for (band = 0; band < 4; band = band + 1) begin
          sample = beats_sent * 37 + band * 101;
          beat[16*band +: 16] = {6'h2A, sample};
        end
        mem_valid <= 1'b1;
        mem_data <= beat;
        beats_sent <= beats_sent + 1;
        available = available - 1;
      end else begin
        mem_valid <= 1'b0;
      end
      credits <= available;
    end
  end

  // Upconverter
  integer beats_out = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      up_ready <= pattern[0] | pattern[5];
      if (up_valid === 1'b1 && up_ready === 1'b1)
        beats_out <= beats_out + 1;
    end
  end

  // Bus master, one transfer at a time
  reg [31:0] bus_data;
  reg        bus_error;

  task transfer;
    input        write;
    input [12:0] address;
    input [31:0] data;
    integer waited;
    begin
      hsel <= 1'b1;
      haddr <= address;
      htrans <= 2'b10;
      hwrite <= write;
      hsize <= 3'b010;
      @(posedge hclk);
      waited = 0;
      while (hready !== 1'b1 && waited < TRANSFER_LIMIT) begin
        @(posedge hclk);
        waited = waited + 1;
      end

      hsel <= 1'b0;
      htrans <= 2'b00;
      hwdata <= write ? data : 32'd0;
      @(posedge hclk);
      while (hready !== 1'b1 && waited < TRANSFER_LIMIT) begin
        @(posedge hclk);
        waited = waited + 1;
      end

      if (waited >= TRANSFER_LIMIT) begin
        fail("transfer never completed");
        finish_run;
      end
      bus_data = hrdata;
      bus_error = hresp;
    end
  endtask

  task write_register;
    input [12:0] address;
    input [31:0] data;
    begin
      transfer(1'b1, address, data);
      if (bus_error !== 1'b0)
        fail("register write not answered OKAY");
    end
  endtask

  task expect_register;
    input [12:0] address;
    input [31:0] expected;
    begin
      transfer(1'b0, address, 32'd0);
      if (bus_error !== 1'b0 || bus_data !== expected) begin
        $display("  read 0x%03h gave %h, expected %h", address, bus_data, expected);
        fail("register readback differs");
      end
    end
  endtask

  task wait_status;
    input integer bit_number;
    input         level;
    integer polls;
    begin
      polls = 0;
      bus_data = 32'd0;
      bus_data[bit_number] = ~level;
      while (bus_data[bit_number] !== level && polls < 64) begin
        transfer(1'b0, ADDR_STATUS, 32'd0);
        polls = polls + 1;
      end
      if (polls >= 64)
        fail("STATUS bit never reached its level");
    end
  endtask

  // Tap k of h[o][i] is small and different for every filter
  function [31:0] coef_part;
    input [7:0] word;
    input [1:0] part;
    reg [95:0] taps;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1)
        taps[12*k +: 12] = word[3:0] * 8 + k + ((word[3:2] == word[1:0] && k == 0) ? 12'h300 : 12'h000);
      coef_part = taps[32*part +: 32];
    end
  endfunction

  task finish_run;
    begin
      $display("Checked %0d clk cycles and %0d hclk cycles, %0d OKAY reads, %0d of %0d beats out",
               clk_checks, hclk_checks, okay_reads, beats_out, BEAT_COUNT);
      if (failures == 0) begin
        $display("FOURSTATE PASS");
        $finish;
      end else begin
        $display("FOURSTATE FAIL (%0d failures)", failures);
        $fatal(1);
      end
    end
  endtask

  // Watchdog
  initial begin
    #50000;
    fail("watchdog expired");
    finish_run;
  end

  // Sequence
  integer word;
  integer part;
  integer waited;

  initial begin
    // Both resets are low from power-up with the clocks running. The checks
    // start at the second edge of each clock, well inside the resets.
    repeat (2) @(posedge hclk);
    bus_checking = 1'b1;
    repeat (2) @(posedge clk);
    core_checking = 1'b1;

    // With rst_n released first the core's settings fetch waits for the
    // refill, and with hresetn first the refill finds the core in reset.
    if ($test$plusargs("hresetn_first")) begin
      repeat (HRESET_CYCLES) @(negedge hclk);
      hresetn = 1'b1;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (HRESET_CYCLES) @(negedge hclk);
      hresetn = 1'b1;
    end

    // Registers straight after reset
    @(posedge hclk);
    expect_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_SELECT, 32'd0);
    expect_register(ADDR_DELAY + 0, 32'd0);
    expect_register(ADDR_DELAY + 12, 32'd0);
    wait_status(3, 1'b1);

    // Settings and one refused access
    write_register(ADDR_DELAY + 0, 32'd0);
    write_register(ADDR_DELAY + 4, 32'd1);
    write_register(ADDR_DELAY + 8, 32'd5);
    write_register(ADDR_DELAY + 12, 32'd2);
    transfer(1'b0, ADDR_COEF, 32'd0);
    if (bus_error !== 1'b1)
      fail("COEF read not answered ERROR");

    // Every word of one set, odd words with their parts in reverse order
    for (word = 0; word < 16; word = word + 1) begin
      for (part = 0; part < 3; part = part + 1) begin
        write_register(ADDR_COEF + 16 * {SET, word[3:0]} + 4 * (word[0] ? 2 - part : part),
                       coef_part({SET, word[3:0]}, word[0] ? 2 - part : part));
      end
    end

    write_register(ADDR_SELECT, {28'd0, SET});
    write_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_CTRL, 32'd1);
    expect_register(ADDR_SELECT, {23'd0, 1'b1, 4'd0, SET});
    expect_register(ADDR_DELAY + 8, 32'd5);
    wait_status(0, 1'b1);

    // Beats through the credit loop with the upconverter stalling
    stream_open = 1'b1;
    waited = 0;
    while (beats_out < BEAT_COUNT && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (beats_out != BEAT_COUNT)
      fail("not every beat came out");

    wait_status(1, 1'b0);
    write_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_CTRL, 32'd0);
    repeat (4) @(posedge hclk);
    finish_run;
  end

endmodule
