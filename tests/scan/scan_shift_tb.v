// Scan shift test of the tile or, with SCAN_TOP defined, of the top
`timescale 1ns/10ps

// Drives one chain with a pseudo-random stream, records what leaves it, and
// checks the chain length and contents from the two records
module scan_shift_chain #(
  parameter integer INDEX = 0,
  parameter integer DEPTH = 16384,
  parameter integer OVERLAP = 64
) (
  input  wire        clock,
  input  wire        start,
  input  wire [31:0] cycles,
  input  wire [31:0] expected_length,
  input  wire        expected_inverted,
  output reg         scan_in,
  input  wire        scan_out,
  output reg         done,
  output reg         passed,
  output reg  [31:0] measured,
  output reg         measured_inverted,
  output reg  [31:0] errors
);

  reg        in_bits  [0:DEPTH-1];
  reg        out_bits [0:DEPTH-1];
  reg [31:0] lfsr;
  integer    count;
  integer    lag;
  integer    k;
  reg        match_true;
  reg        match_inverted;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    passed = 1'b0;
    count = 0;
    lfsr = 32'h1d872b41 ^ (INDEX * 32'h9e3779b9);
  end

  // Stream
  // scan_in changes and scan_out is sampled on the falling edge, half a
  // period away from the capturing edge. out_bits[k] is the output after
  // rising edge k, so a chain of n stages gives out_bits[k] = in_bits[k-n+1].
  always @(negedge clock) begin
    if (start && !done) begin
      if (count > 0) begin
        out_bits[count - 1] = scan_out;
      end
      if (count < cycles) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        in_bits[count] = lfsr[0];
        scan_in <= lfsr[0];
        count = count + 1;
      end else begin
        analyse;
        done <= 1'b1;
      end
    end
  end

  // Length and contents
  // The measured length is the smallest lag at which the whole recorded
  // output, from the first bit that could have crossed the chain on, repeats
  // the input, either as it is or inverted. Each scan flop outputs QN, so a
  // chain inverts when it holds an odd number of stages.
  task analyse;
    begin
      measured = 0;
      measured_inverted = 1'b0;
      for (lag = 1; lag + OVERLAP <= cycles + 1 && measured == 0; lag = lag + 1) begin
        match_true = 1'b1;
        match_inverted = 1'b1;
        for (k = lag - 1; k < cycles && (match_true || match_inverted); k = k + 1) begin
          if (out_bits[k] !== in_bits[k - lag + 1]) match_true = 1'b0;
          if (out_bits[k] !== ~in_bits[k - lag + 1]) match_inverted = 1'b0;
        end
        if (match_true || match_inverted) begin
          measured = lag;
          measured_inverted = match_inverted;
        end
      end

      errors = 0;
      for (k = expected_length - 1; k < cycles; k = k + 1) begin
        if (out_bits[k] !== (in_bits[k - expected_length + 1] ^ expected_inverted)) errors = errors + 1;
      end
      passed = measured == expected_length && measured_inverted == expected_inverted && errors == 0;
    end
  endtask

endmodule

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam integer CHAINS = 9;
`else
  localparam integer CHAINS = 2;
`endif
  localparam integer DEPTH = 16384;
  localparam integer MARGIN = 256;
  localparam integer RESET_CYCLES = 8;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg scan_en = 1'b1;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] chain_clock;

  // Clocks
  // Both run at 10 ns. hclk is shifted by 3 ns because the two are unrelated.
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 hclk = ~hclk;
  end

  // Design
  // Functional inputs take new random values on every falling clk edge, to
  // show that shifting ignores them.
`ifdef SCAN_TOP
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         mem_valid = 1'b0;
  reg  [63:0] mem_data = 64'd0;
  reg         up_ready = 1'b0;
  reg         hsel = 1'b0;
  reg  [12:0] haddr = 13'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd0;
  reg  [31:0] hwdata = 32'd0;
  reg         hready = 1'b0;
  wire        mem_credit;
  wire        up_valid;
  wire [63:0] up_data;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;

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

  always @(negedge clk) begin
    mem_valid <= $random;
    mem_data <= {$random, $random};
    up_ready <= $random;
    hsel <= $random;
    haddr <= $random;
    htrans <= $random;
    hwrite <= $random;
    hsize <= $random;
    hwdata <= $random;
    hready <= $random;
  end

  task release_resets;
    begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
  endtask

  // Chain 8 holds the hclk flops
  assign chain_clock = {hclk, {8{clk}}};
`else
  reg         rst_n = 1'b0;
  reg         sample_valid = 1'b0;
  reg  [39:0] sample_data = 40'd0;
  reg         sample_first = 1'b0;
  reg         sample_swap = 1'b0;
  reg         coef_valid = 1'b0;
  reg  [1:0]  coef_index = 2'd0;
  reg  [95:0] coef_data = 96'd0;
  reg         tile_parity = 1'b0;
  wire        result_valid;
  wire [15:0] result_data;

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

  always @(negedge clk) begin
    sample_valid <= $random;
    sample_data <= {$random, $random};
    sample_first <= $random;
    sample_swap <= $random;
    coef_valid <= $random;
    coef_index <= $random;
    coef_data <= {$random, $random, $random};
    tile_parity <= $random;
  end

  task release_resets;
    begin
      rst_n = 1'b1;
    end
  endtask

  assign chain_clock = {CHAINS{clk}};
`endif

  // Chains
  reg                  start = 1'b0;
  reg  [31:0]          cycles = 32'd0;
  reg  [32*CHAINS-1:0] expected_length = 0;
  reg  [CHAINS-1:0]    expected_inverted = 0;
  wire [CHAINS-1:0]    done;
  wire [CHAINS-1:0]    passed;
  wire [32*CHAINS-1:0] measured;
  wire [CHAINS-1:0]    measured_inverted;
  wire [32*CHAINS-1:0] errors;

  genvar g;
  generate
    for (g = 0; g < CHAINS; g = g + 1) begin : chain
      scan_shift_chain #(.INDEX(g), .DEPTH(DEPTH)) u_chain (
        .clock(chain_clock[g]),
        .start(start),
        .cycles(cycles),
        .expected_length(expected_length[32*g +: 32]),
        .expected_inverted(expected_inverted[g]),
        .scan_in(scan_in[g]),
        .scan_out(scan_out[g]),
        .done(done[g]),
        .passed(passed[g]),
        .measured(measured[32*g +: 32]),
        .measured_inverted(measured_inverted[g]),
        .errors(errors[32*g +: 32])
      );
    end
  endgenerate

  // Sequence
  // Lengths and polarities come from the database as +length<i>=<n> and
  // +inverted<i>=<0|1>. Every chain shifts for twice the longest length plus
  // the margin, so each one is filled with the stream and then emptied, and
  // at least its length plus the margin in bits leave it.
  reg  [8*32-1:0] key;
  integer         i;
  integer         value;
  integer         longest;
  integer         failures;
  integer         length;

  initial begin
    longest = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      $sformat(key, "length%0d=%%d", i);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", i);
        $finish;
      end
      expected_length[32*i +: 32] = value;
      if (value > longest) longest = value;
      $sformat(key, "inverted%0d=%%d", i);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL: no polarity given for chain %0d", i);
        $finish;
      end
      expected_inverted[i] = value;
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL: %0d cycles exceed the record depth of %0d", cycles, DEPTH);
      $finish;
    end

    // With scan_en high from the start, the resets reach only the reset
    // synchronizers, which are off the chains.
    repeat (RESET_CYCLES) @(negedge clk);
    release_resets;
    repeat (RESET_CYCLES) @(negedge clk);
    #1;
    $display("shifting %0d chains for %0d cycles", CHAINS, cycles);
    start = 1'b1;
    wait (&done);
    #1;

    // Report
    failures = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      length = expected_length[32*i +: 32];
      $display("chain %0d: %0d stages in the database, %0d measured, %0s, %0d bits compared, %0d wrong: %0s",
               i, length, measured[32*i +: 32],
               expected_inverted[i] ? "inverting" : "non-inverting",
               cycles - length + 1, errors[32*i +: 32], passed[i] ? "PASS" : "FAIL");
      if (measured[32*i +: 32] == 0) begin
        $display("chain %0d: the output repeats the input at no lag", i);
      end else if (measured_inverted[i] != expected_inverted[i]) begin
        $display("chain %0d: the output polarity differs from the database", i);
      end
      if (!passed[i]) failures = failures + 1;
    end
    if (failures == 0) $display("SCAN PASS: %0d chains", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
