// Recombiner tile: one output band of the 4x4 matrix of 8-tap filters, for one output parity.
// Every valid sample is written into the history, and each sample of the
// tile's parity starts 32 / MAC_UNITS read phases that feed the
// multiply-accumulate units. The accumulators are summed in two stages, then
// rounded and saturated, TILE_LATENCY cycles after the sample reached the pins.
`include "recombiner_params.vh"

module recombiner_tile #(
  parameter MAC_UNITS = `RECOMBINER_MAC_UNITS
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sample_valid,
  input  wire [39:0] sample_data,
  input  wire        sample_first,
  input  wire        sample_swap,
  input  wire        coef_valid,
  input  wire [1:0]  coef_index,
  input  wire [95:0] coef_data,
  input  wire        tile_parity,
  output wire        result_valid,
  output wire [15:0] result_data,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  localparam LANES = MAC_UNITS / 4;
  localparam TAPS = 32 / MAC_UNITS;
  localparam PHASE_WIDTH = (TAPS > 2) ? 2 : 1;
  localparam ACCUMULATOR_WIDTH = 22 + PHASE_WIDTH;
  localparam TILE_LATENCY = 7 + TAPS;

  // Pin registers
  reg        reset_n;
  reg        sample_valid_q;
  reg [39:0] sample_data_q;
  reg        sample_first_q;
  reg        sample_swap_q;
  reg        coef_valid_q;
  reg [1:0]  coef_index_q;
  reg [95:0] coef_data_q;
  reg        tile_parity_q;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
      coef_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      coef_valid_q <= coef_valid;
    end
  end

  always @(posedge clk) begin
    sample_data_q <= sample_data;
    sample_first_q <= sample_first;
    sample_swap_q <= sample_swap;
    coef_index_q <= coef_index;
    coef_data_q <= coef_data;
    tile_parity_q <= tile_parity;
  end

  // Sequencing
  wire                   write_enable;
  wire [3:0]             write_address;
  wire                   swap;
  wire [4*LANES-1:0]     read_address;
  wire [LANES-1:0]       read_live;
  wire [PHASE_WIDTH-1:0] phase;
  wire                   accumulate_enable;
  wire                   accumulate_clear;
  wire                   accumulate_done;

  recombiner_tile_control #(
    .LANES(LANES),
    .PHASE_WIDTH(PHASE_WIDTH)
  ) u_control (
    .clk(clk),
    .reset_n(reset_n),
    .sample_valid(sample_valid_q),
    .sample_first(sample_first_q),
    .sample_swap(sample_swap_q),
    .tile_parity(tile_parity_q),
    .write_enable(write_enable),
    .write_address(write_address),
    .swap(swap),
    .read_address(read_address),
    .read_live(read_live),
    .phase(phase),
    .accumulate_enable(accumulate_enable),
    .accumulate_clear(accumulate_clear),
    .accumulate_done(accumulate_done)
  );

  // History
  wire [40*LANES-1:0] read_data;

  recombiner_tile_history #(
    .PORTS(LANES)
  ) u_history (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(sample_data_q),
    .read_address(read_address),
    .read_data(read_data)
  );

  // Coefficients
  wire [383:0] active;

  recombiner_tile_coefficients u_coefficients (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_enable(coef_valid_q),
    .write_row(coef_index_q),
    .write_data(coef_data_q),
    .swap(swap),
    .active(active)
  );

  // Multiply-accumulate units
  // Unit (i, j) takes band i from read port j, taps j, j + LANES and so on.
  wire [MAC_UNITS*ACCUMULATOR_WIDTH-1:0] accumulators;

  genvar i;
  genvar j;
  genvar q;
  generate
    for (i = 0; i < 4; i = i + 1) begin : band
      for (j = 0; j < LANES; j = j + 1) begin : lane
        wire [12*TAPS-1:0] coefficients;

        for (q = 0; q < TAPS; q = q + 1) begin : tap
          assign coefficients[12 * q +: 12] = active[96 * i + 12 * (j + LANES * q) +: 12];
        end

        recombiner_tile_mac #(
          .TAPS(TAPS),
          .PHASE_WIDTH(PHASE_WIDTH),
          .ACCUMULATOR_WIDTH(ACCUMULATOR_WIDTH)
        ) u_mac (
          .clk(clk),
          .scan_en(scan_en),
          .sample(read_data[40 * j + 10 * i +: 10]),
          .sample_live(read_live[j]),
          .coefficients(coefficients),
          .phase(phase),
          .accumulate_enable(accumulate_enable),
          .accumulate_clear(accumulate_clear),
          .accumulator(accumulators[ACCUMULATOR_WIDTH * (LANES * i + j) +: ACCUMULATOR_WIDTH])
        );
      end
    end
  endgenerate

  // Adder tree and result
  recombiner_tile_adder_tree #(
    .UNITS(MAC_UNITS),
    .LANES(LANES),
    .ACCUMULATOR_WIDTH(ACCUMULATOR_WIDTH)
  ) u_adder_tree (
    .clk(clk),
    .reset_n(reset_n),
    .accumulators(accumulators),
    .accumulate_done(accumulate_done),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 2'b00;

endmodule
