// Issue control.
// One beat leaves the FIFO per issue slot when the segment is running, the
// settings are in, the output buffers have room for it and sample 0 is not held
// for a set load. While enable is low every queued beat is popped and dropped.
// The issued beat, its segment index and its first and swap marks are
// registered here and feed the deskew lanes and the broadcast.
module recombiner_issue #(
  parameter ISSUE_INTERVAL = 1
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        core_enable,
  input  wire        core_ready,
  input  wire        load_hold,
  input  wire        set_loaded,
  input  wire        swap_armed,
  input  wire        beat_available,
  input  wire [39:0] beat_samples,
  output wire        pop,
  input  wire        space_release,
  output wire        issue_fire,
  output wire        issue_first,
  output wire        issue_odd,
  output wire        swap_taken,
  output reg         segment_active,
  output reg         sample_valid,
  output reg         sample_first,
  output reg         sample_swap,
  output reg  [9:0]  sample_index,
  output reg  [39:0] sample_data
);

  // Segment state
  // The index and the first mark are held cleared while the segment is
  // stopped, so enable rising always starts again from sample 0.
  reg [8:0] next_index;
  reg       index_wrapped;
  reg       first_pending;

  always @(posedge clk) begin
    if (!reset_n)
      segment_active <= 1'b0;
    else
      segment_active <= core_enable;
  end

  // Output space
  // One place is reserved per issued beat and freed when the beat is read
  // out of the output SRAMs. Bit 9 set means all 512 places are taken.
  reg [9:0] space_used;

  always @(posedge clk) begin
    if (!reset_n)
      space_used <= 10'd0;
    else if (issue_fire & !space_release)
      space_used <= space_used + 10'd1;
    else if (!issue_fire & space_release)
      space_used <= space_used - 10'd1;
  end

  // Issue rate
  // At 8 units a tile needs two cycles per sample, so a slot follows
  // every issue.
  reg issued_last;

  always @(posedge clk) begin
    if (!reset_n)
      issued_last <= 1'b0;
    else
      issued_last <= issue_fire;
  end

  wire rate_open = (ISSUE_INTERVAL == 1) | !issued_last;

  // Issue and discard
  wire start_held = first_pending & load_hold;
  wire running = core_enable & segment_active & core_ready;

  assign issue_fire = beat_available & running & !space_used[9] & rate_open & !start_held;
  assign pop = issue_fire | (beat_available & !core_enable);

  wire swap_mark = !next_index[0] & (swap_armed | (first_pending & set_loaded));

  assign issue_first = issue_fire & first_pending;
  assign issue_odd = issue_fire & next_index[0];
  assign swap_taken = issue_fire & swap_mark;

  always @(posedge clk) begin
    if (!reset_n || !segment_active) begin
      next_index <= 9'd0;
      index_wrapped <= 1'b0;
      first_pending <= 1'b1;
    end else if (issue_fire) begin
      next_index <= next_index + 9'd1;
      if (&next_index)
        index_wrapped <= 1'b1;
      first_pending <= 1'b0;
    end
  end

  // Issue registers
  always @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_swap <= 1'b0;
    end else begin
      sample_valid <= issue_fire;
      sample_first <= issue_first;
      sample_swap <= swap_taken;
    end
  end

  always @(posedge clk) begin
    if (issue_fire) begin
      sample_index <= {index_wrapped, next_index};
      sample_data <= beat_samples;
    end
  end

endmodule
