// Deskew delay line of one band, x[n] = s[n - D] with D from 0 to 511.
// The SRAM keeps the last 512 samples, two to a word. An even sample reads the
// word that holds s[n - D + 1], an odd sample writes itself with its even
// partner from the pair register, so each sample makes exactly one access.
// D = 0 and D = 1 bypass the SRAM, and x[n] is zero while n < D. Every sample
// leaves three cycles after it enters, however the samples are spaced.
module recombiner_deskew_lane (
  input  wire       clk,
  input  wire       segment_active,
  input  wire [8:0] delay,
  input  wire       sample_valid,
  input  wire [9:0] sample_index,
  input  wire [9:0] sample,
  output reg  [9:0] delayed_sample
);

  localparam SOURCE_BYPASS = 2'd0;
  localparam SOURCE_LOW = 2'd1;
  localparam SOURCE_HIGH = 2'd2;
  localparam SOURCE_CARRY = 2'd3;

  // Segment delay
  reg [8:0] lane_delay;

  always @(posedge clk) begin
    if (!segment_active)
      lane_delay <= delay;
  end

  // Pair register
  // Holds the last sample of the band. For an odd sample that is its even
  // partner, and at D = 1 it is x[n] itself.
  reg [9:0] previous_sample;

  always @(posedge clk) begin
    if (sample_valid)
      previous_sample <= sample;
  end

  // History access
  // The word that holds s[n - D + 1] for an even n is word n/2 - floor(D/2),
  // whatever the parity of D. The SRAM stays idle for D = 0 and D = 1.
  wire        sample_odd = sample_index[0];
  wire        from_history = |lane_delay[8:1];
  wire        history_access = sample_valid & from_history;
  wire [7:0]  address = sample_odd ? sample_index[8:1] : sample_index[8:1] - lane_delay[8:1];
  wire [31:0] read_word;

  recombiner_sram_256x32 u_history (
    .clk(clk),
    .enable(history_access),
    .write(sample_odd),
    .address(address),
    .write_data({12'd0, sample, previous_sample}),
    .read_data(read_word)
  );

  // Source of x[n]
  // With D even an even sample takes the low half of its own read and the odd
  // one the high half. With D odd the odd sample takes the low half of its
  // partner's read and the even one the high half of the read before.
  wire before_start = !sample_index[9] & (sample_index[8:0] < lane_delay);
  wire delay_odd = lane_delay[0];

  reg [1:0] source;

  always @(*) begin
    if (before_start | !from_history)
      source = SOURCE_BYPASS;
    else if (!delay_odd)
      source = sample_odd ? SOURCE_HIGH : SOURCE_LOW;
    else
      source = sample_odd ? SOURCE_LOW : SOURCE_CARRY;
  end

  wire [9:0] bypass_sample = before_start ? 10'd0 : delay_odd ? previous_sample : sample;

  // Read stage
  reg       read_pending;
  reg [1:0] source_read;
  reg [9:0] bypass_read;

  always @(posedge clk) begin
    read_pending <= history_access & !sample_odd;
    source_read <= source;
    bypass_read <= bypass_sample;
  end

  // Capture stage
  // Read data is only valid in the cycle after the read. The high half of the
  // previous read moves to carry_sample as the new word comes in.
  reg [19:0] read_pair;
  reg [9:0]  carry_sample;
  reg [1:0]  source_select;
  reg [9:0]  bypass_select;

  always @(posedge clk) begin
    if (read_pending) begin
      read_pair <= read_word[19:0];
      carry_sample <= read_pair[19:10];
    end
    source_select <= source_read;
    bypass_select <= bypass_read;
  end

  // Output register
  always @(posedge clk) begin
    case (source_select)
      SOURCE_LOW:
        delayed_sample <= read_pair[9:0];
      SOURCE_HIGH:
        delayed_sample <= read_pair[19:10];
      SOURCE_CARRY:
        delayed_sample <= carry_sample;
      default:
        delayed_sample <= bypass_select;
    endcase
  end

endmodule
