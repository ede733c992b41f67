// Drain of the tiles' shadows through eight requantizers into result words.
module sca_drain
  import sca_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // TILES
  input  logic                       shadow_ready,   // AND of the eight tiles
  output logic                       drain_valid,
  output logic [5:0]                 drain_pixel,
  output logic                       drain_last,
  input  logic [TILES*ACC_WIDTH-1:0] drain_data,

  // JOB
  input  logic                       job_relu,
  input  logic [TILES*16-1:0]        job_scale,
  input  logic [TILES*5-1:0]         job_shift,

  // RESULT BUFFER
  input  logic                       ring_space,     // 32 beats free
  output logic                       patch_reserve,
  output logic                       result_write,
  output logic [63:0]                result_even,
  output logic [63:0]                result_odd
);

  // A read leaves here in cycle d, passes the top's copy register, and its
  // data is at the tile pins in d + 3. The input register and the three
  // requantizer stages put the result in d + 7, and a pair is written to the
  // result buffer from d + 8.
  localparam int TAG_STAGES = 7;

  // SHADOW READY
  // After drain_last the tiles' shadow_ready may stay high for three more
  // cycles at their pins, and one more here, so a new patch waits four cycles.
  // The tiles' reset passes two more registers than this unit's (the north or
  // south copy and the tile's pin register), so after a reset of one or two
  // cycles shadow_ready may still show a full shadow from before it: the
  // internal reset loads the same wait of four cycles.
  logic       shadow_full;
  logic [2:0] holdoff;
  logic       start;

  always_ff @(posedge clk)
    shadow_full <= rst_n && shadow_ready;

  assign start = !drain_valid && holdoff == 3'd0 && shadow_full && ring_space;
  assign patch_reserve = start;

  logic holdoff_load;

  assign holdoff_load = (drain_valid && drain_last) || holdoff != 3'd0 || !rst_n;

  always_ff @(posedge clk) begin
    if (holdoff_load) begin
      if (!rst_n || (drain_valid && drain_last))
        holdoff <= 3'd4;
      else
        holdoff <= holdoff - 3'd1;
    end
  end

  // SHADOW READS
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else if (start)
      drain_valid <= 1'b1;
    else if (drain_last)
      drain_valid <= 1'b0;
  end

  logic pixel_load;

  assign pixel_load = start || drain_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      if (!rst_n || start) begin
        drain_pixel <= '0;
        drain_last <= 1'b0;
      end else begin
        drain_pixel <= drain_pixel + 6'd1;
        drain_last <= drain_pixel == 6'd62;
      end
    end
  end

  // RESULT TAGS
  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[TAG_STAGES-2:0], drain_valid};
  end

  always_ff @(posedge clk)
    tag_odd <= {tag_odd[TAG_STAGES-2:0], drain_pixel[0]};

  // REQUANTIZER TAGS
  // Each requantizer has its own copy of the tags that load its input
  // register and its three stages: tag_local[o][k] equals tag_valid[k]. So
  // each requantizer's registers get clock gates of their own, beside it.
  // With one copy, synthesis gave the eight requantizers one gate for each
  // stage, whose registers spanned both bands of the die (up to 1,072
  // registers over 770 um behind one gate). The keep attribute stops
  // synthesis from merging the copies. Each copy has a process of its own,
  // because Icarus rejects a part-select after a loop index.
  logic [TILES-1:0][5:2] tag_local;

  for (genvar o = 0; o < TILES; o++) begin : g_tag
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        tag_local[o] <= '0;
      else
        tag_local[o] <= {tag_local[o][4:2], tag_valid[1]};
    end
  end

  // REQUANTIZERS
  logic [TILES-1:0][ACC_WIDTH-1:0] accumulator;
  logic [63:0]                     result;

  for (genvar o = 0; o < TILES; o++) begin : g_requant
    always_ff @(posedge clk)
      if (tag_local[o][2])
        accumulator[o] <= drain_data[ACC_WIDTH*o +: ACC_WIDTH];

    sca_requant u_requant (
      .clk         (clk),
      .advance     (tag_local[o][5:3]),
      .accumulator (accumulator[o]),
      .scale       (job_scale[16*o +: 16]),
      .shift       (job_shift[5*o +: 5]),
      .relu        (job_relu),
      .result      (result[8*o +: 8])
    );
  end

  // PIXEL PAIRS
  // A pair leaves through a register of its own, which the placer puts at the
  // result macros: the requantizers sit by the tiles' drain ports, and the
  // wire across the die cost the last requantizer stage 190 ps.
  logic [63:0] result_held;

  always_ff @(posedge clk)
    if (tag_valid[6] && !tag_odd[6])
      result_held <= result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_write <= 1'b0;
    else
      result_write <= tag_valid[6] && tag_odd[6];
  end

  always_ff @(posedge clk)
    if (tag_valid[6] && tag_odd[6]) begin
      result_even <= result_held;
      result_odd <= result;
    end

endmodule
