// Tile sequencing: sample index, history fill, coefficient swap and tap reads.
// Each valid sample is written into the history. A sample whose index parity
// matches the tile (a trigger) starts 32 / (4 * LANES) read phases, in which
// read port j fetches tap j + LANES * phase. Taps older than the segment are
// not live and read as zero. Flags follow the phases down the pipeline to
// clear the accumulators at the first tap and to mark the last.
module recombiner_tile_control #(
  parameter LANES = 4,
  parameter PHASE_WIDTH = 1
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   sample_valid,
  input  wire                   sample_first,
  input  wire                   sample_swap,
  input  wire                   tile_parity,
  output wire                   write_enable,
  output reg  [3:0]             write_address,
  output wire                   swap,
  output wire [4*LANES-1:0]     read_address,
  output wire [LANES-1:0]       read_live,
  output reg  [PHASE_WIDTH-1:0] phase,
  output reg                    accumulate_enable,
  output reg                    accumulate_clear,
  output reg                    accumulate_done
);

  // Index parity and trigger
  reg  index_odd;
  wire sample_odd = index_odd & ~sample_first;
  wire trigger = sample_valid & (sample_odd == tile_parity);

  always @(posedge clk) begin
    if (!reset_n) begin
      index_odd <= 1'b0;
    end else if (sample_valid) begin
      index_odd <= ~sample_odd;
    end
  end

  // History write pointer
  assign write_enable = sample_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_address <= 4'd0;
    end else if (sample_valid) begin
      write_address <= write_address + 4'd1;
    end
  end

  // Fill count, samples of the segment so far up to eight
  reg  [3:0] fill;
  wire [3:0] fill_next = sample_first ? 4'd1 : (fill[3] ? fill : fill + 4'd1);
  wire [7:0] tap_live;

  always @(posedge clk) begin
    if (!reset_n) begin
      fill <= 4'd0;
    end else if (sample_valid) begin
      fill <= fill_next;
    end
  end

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : tap
      localparam [3:0] DELAY = k;

      assign tap_live[k] = fill_next > DELAY;
    end
  endgenerate

  // Coefficient swap
  // A mark on a sample of the other parity waits for the next trigger.
  reg  swap_pending;
  wire swap_marked = sample_valid & sample_swap;

  assign swap = trigger & (swap_pending | swap_marked);

  always @(posedge clk) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= ~trigger & (swap_pending | swap_marked);
    end
  end

  // Read phases
  localparam [PHASE_WIDTH-1:0] LAST_PHASE = {PHASE_WIDTH{1'b1}};
  localparam [3:0] STRIDE = LANES[3:0];

  reg  read_active;
  reg  [7:0] live;
  wire read_last = phase == LAST_PHASE;
  wire read_step = read_active & ~read_last;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= trigger | read_step;
    end
  end

  always @(posedge clk) begin
    if (trigger) begin
      phase <= {PHASE_WIDTH{1'b0}};
      live <= tap_live;
    end else if (read_step) begin
      phase <= phase + 1'b1;
      live <= live >> LANES;
    end
  end

  assign read_live = live[LANES-1:0];

  // Read addresses, port j starts at tap j of the trigger sample
  genvar j;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : port
      localparam [3:0] OFFSET = j;

      reg [3:0] address;

      always @(posedge clk) begin
        if (trigger) begin
          address <= write_address - OFFSET;
        end else if (read_step) begin
          address <= address - STRIDE;
        end
      end

      assign read_address[4 * j +: 4] = address;
    end
  endgenerate

  // Operand and product stage flags
  reg operand_valid;
  reg operand_first;
  reg operand_last;
  reg product_last;

  always @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      accumulate_enable <= 1'b0;
      accumulate_done <= 1'b0;
    end else begin
      operand_valid <= read_active;
      accumulate_enable <= operand_valid;
      accumulate_done <= accumulate_enable & product_last;
    end
  end

  always @(posedge clk) begin
    operand_first <= ~|phase;
    operand_last <= read_last;
    accumulate_clear <= operand_first;
    product_last <= operand_last;
  end

endmodule
