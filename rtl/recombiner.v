// Cross-band recombination filter, top level
`include "recombiner_params.vh"

module recombiner (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mem_valid,
  input  wire [63:0] mem_data,
  output wire        mem_credit,
  output wire        up_valid,
  output wire [63:0] up_data,
  input  wire        up_ready,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [12:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire [31:0] hrdata,
  output wire        hresp,
  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  localparam MAC_UNITS = `RECOMBINER_MAC_UNITS;
  localparam ISSUE_INTERVAL = 16 / MAC_UNITS;

  // Cycles from issue to the tile pins, one for each of the issue register,
  // the two deskew stages, the launch register and the column register
  localparam BROADCAST_LATENCY = 5;

  // Core reset
  wire core_reset_n;

  recombiner_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(core_reset_n)
  );

  wire [3:0] column_reset_n;

  recombiner_reset_tree u_reset_tree (
    .clk(clk),
    .reset_n(core_reset_n),
    .column_reset_n(column_reset_n)
  );

  // Control part
  wire         core_enable;
  wire [35:0]  core_delay;
  wire         core_ready;
  wire         load_hold;
  wire         set_loaded;
  wire         swap_armed;
  wire         load_valid;
  wire [1:0]   load_out_band;
  wire [1:0]   load_in_band;
  wire [95:0]  load_taps;
  wire         issue_fire;
  wire         issue_first;
  wire         issue_odd;
  wire         swap_taken;
  wire         broadcast_idle;

  recombiner_control #(
    .BROADCAST_LATENCY(BROADCAST_LATENCY)
  ) u_control (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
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
    .core_enable(core_enable),
    .core_delay(core_delay),
    .core_ready(core_ready),
    .load_hold(load_hold),
    .set_loaded(set_loaded),
    .swap_armed(swap_armed),
    .load_valid(load_valid),
    .load_out_band(load_out_band),
    .load_in_band(load_in_band),
    .load_taps(load_taps),
    .issue_fire(issue_fire),
    .issue_first(issue_first),
    .issue_odd(issue_odd),
    .swap_taken(swap_taken),
    .broadcast_idle(broadcast_idle)
  );

  // Memory port
  wire        pop;
  wire        beat_available;
  wire [39:0] beat_samples;

  recombiner_memory_port u_memory_port (
    .clk(clk),
    .reset_n(core_reset_n),
    .mem_valid(mem_valid),
    .mem_samples({mem_data[57:48], mem_data[41:32], mem_data[25:16], mem_data[9:0]}),
    .mem_credit(mem_credit),
    .pop(pop),
    .beat_available(beat_available),
    .beat_samples(beat_samples)
  );

  // Issue control
  wire        space_release;
  wire        segment_active;
  wire        sample_valid;
  wire        sample_first;
  wire        sample_swap;
  wire [9:0]  sample_index;
  wire [39:0] sample_data;

  recombiner_issue #(
    .ISSUE_INTERVAL(ISSUE_INTERVAL)
  ) u_issue (
    .clk(clk),
    .reset_n(core_reset_n),
    .core_enable(core_enable),
    .core_ready(core_ready),
    .load_hold(load_hold),
    .set_loaded(set_loaded),
    .swap_armed(swap_armed),
    .beat_available(beat_available),
    .beat_samples(beat_samples),
    .pop(pop),
    .space_release(space_release),
    .issue_fire(issue_fire),
    .issue_first(issue_first),
    .issue_odd(issue_odd),
    .swap_taken(swap_taken),
    .segment_active(segment_active),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_swap(sample_swap),
    .sample_index(sample_index),
    .sample_data(sample_data)
  );

  // Deskew lanes
  wire [39:0] launch_samples;

  genvar band;

  generate
    for (band = 0; band < 4; band = band + 1) begin : gen_deskew
      recombiner_deskew_lane u_lane (
        .clk(clk),
        .segment_active(segment_active),
        .delay(core_delay[9*band +: 9]),
        .sample_valid(sample_valid),
        .sample_index(sample_index),
        .sample(sample_data[10*band +: 10]),
        .delayed_sample(launch_samples[10*band +: 10])
      );
    end
  endgenerate

  // Broadcast
  wire [3:0]   column_valid;
  wire [3:0]   column_first;
  wire [3:0]   column_swap;
  wire [159:0] column_samples;
  wire [3:0]   column_coef_valid;
  wire [7:0]   column_coef_index;
  wire [383:0] column_coef_data;

  recombiner_broadcast u_broadcast (
    .clk(clk),
    .reset_n(core_reset_n),
    .issue_fire(issue_fire),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_swap(sample_swap),
    .launch_samples(launch_samples),
    .load_valid(load_valid),
    .load_out_band(load_out_band),
    .load_in_band(load_in_band),
    .load_taps(load_taps),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_swap(column_swap),
    .column_samples(column_samples),
    .column_coef_valid(column_coef_valid),
    .column_coef_index(column_coef_index),
    .column_coef_data(column_coef_data),
    .broadcast_idle(broadcast_idle)
  );

  // Tiles
  // Tile k serves output band k mod 4. The north row takes even outputs and
  // the south row odd ones. Scan chains are stitched after synthesis.
  wire [7:0]   result_valid;
  wire [127:0] result_data;
  wire [15:0]  tile_scan_out;

  recombiner_tile u_tile_0 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .sample_valid(column_valid[0]),
    .sample_data(column_samples[39:0]),
    .sample_first(column_first[0]),
    .sample_swap(column_swap[0]),
    .coef_valid(column_coef_valid[0]),
    .coef_index(column_coef_index[1:0]),
    .coef_data(column_coef_data[95:0]),
    .tile_parity(1'b0),
    .result_valid(result_valid[0]),
    .result_data(result_data[15:0]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[1:0])
  );

  recombiner_tile u_tile_1 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .sample_valid(column_valid[1]),
    .sample_data(column_samples[79:40]),
    .sample_first(column_first[1]),
    .sample_swap(column_swap[1]),
    .coef_valid(column_coef_valid[1]),
    .coef_index(column_coef_index[3:2]),
    .coef_data(column_coef_data[191:96]),
    .tile_parity(1'b0),
    .result_valid(result_valid[1]),
    .result_data(result_data[31:16]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[3:2])
  );

  recombiner_tile u_tile_2 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .sample_valid(column_valid[2]),
    .sample_data(column_samples[119:80]),
    .sample_first(column_first[2]),
    .sample_swap(column_swap[2]),
    .coef_valid(column_coef_valid[2]),
    .coef_index(column_coef_index[5:4]),
    .coef_data(column_coef_data[287:192]),
    .tile_parity(1'b0),
    .result_valid(result_valid[2]),
    .result_data(result_data[47:32]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[5:4])
  );

  recombiner_tile u_tile_3 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .sample_valid(column_valid[3]),
    .sample_data(column_samples[159:120]),
    .sample_first(column_first[3]),
    .sample_swap(column_swap[3]),
    .coef_valid(column_coef_valid[3]),
    .coef_index(column_coef_index[7:6]),
    .coef_data(column_coef_data[383:288]),
    .tile_parity(1'b0),
    .result_valid(result_valid[3]),
    .result_data(result_data[63:48]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[7:6])
  );

  recombiner_tile u_tile_4 (
    .clk(clk),
    .rst_n(column_reset_n[0]),
    .sample_valid(column_valid[0]),
    .sample_data(column_samples[39:0]),
    .sample_first(column_first[0]),
    .sample_swap(column_swap[0]),
    .coef_valid(column_coef_valid[0]),
    .coef_index(column_coef_index[1:0]),
    .coef_data(column_coef_data[95:0]),
    .tile_parity(1'b1),
    .result_valid(result_valid[4]),
    .result_data(result_data[79:64]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[9:8])
  );

  recombiner_tile u_tile_5 (
    .clk(clk),
    .rst_n(column_reset_n[1]),
    .sample_valid(column_valid[1]),
    .sample_data(column_samples[79:40]),
    .sample_first(column_first[1]),
    .sample_swap(column_swap[1]),
    .coef_valid(column_coef_valid[1]),
    .coef_index(column_coef_index[3:2]),
    .coef_data(column_coef_data[191:96]),
    .tile_parity(1'b1),
    .result_valid(result_valid[5]),
    .result_data(result_data[95:80]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[11:10])
  );

  recombiner_tile u_tile_6 (
    .clk(clk),
    .rst_n(column_reset_n[2]),
    .sample_valid(column_valid[2]),
    .sample_data(column_samples[119:80]),
    .sample_first(column_first[2]),
    .sample_swap(column_swap[2]),
    .coef_valid(column_coef_valid[2]),
    .coef_index(column_coef_index[5:4]),
    .coef_data(column_coef_data[287:192]),
    .tile_parity(1'b1),
    .result_valid(result_valid[6]),
    .result_data(result_data[111:96]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[13:12])
  );

  recombiner_tile u_tile_7 (
    .clk(clk),
    .rst_n(column_reset_n[3]),
    .sample_valid(column_valid[3]),
    .sample_data(column_samples[159:120]),
    .sample_first(column_first[3]),
    .sample_swap(column_swap[3]),
    .coef_valid(column_coef_valid[3]),
    .coef_index(column_coef_index[7:6]),
    .coef_data(column_coef_data[383:288]),
    .tile_parity(1'b1),
    .result_valid(result_valid[7]),
    .result_data(result_data[127:112]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[15:14])
  );

  // Result collect
  wire        beat_valid;
  wire [63:0] beat_data;

  recombiner_collect u_collect (
    .clk(clk),
    .reset_n(core_reset_n),
    .result_valid(result_valid),
    .result_data(result_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // Output buffer
  recombiner_output_buffer u_output_buffer (
    .clk(clk),
    .reset_n(core_reset_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .space_release(space_release),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_ready(up_ready)
  );

  assign scan_out = 9'd0;

endmodule
