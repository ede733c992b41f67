// Top level of the convolution array: ports, buffers, feed, drain and eight tiles.
module sca_top
  import sca_pkg::*;
(
  // COMPUTE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // ACTIVATIONS
  input  logic         act_valid,
  output logic         act_ready,
  input  logic         act_phase,
  input  logic         act_first,
  input  logic [127:0] act_data,

  // WEIGHTS
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic         wgt_first,
  input  logic         wgt_bank,
  input  logic [127:0] wgt_data,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [127:0] res_data,

  // REGISTER PORT
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  output logic         irq,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int HALF = TILES / 2;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // RESET
  logic rst_port_n;
  localparam int RESET_JOB = 0;
  localparam int RESET_ACT = 1;
  localparam int RESET_WGT = 2;
  localparam int RESET_FEED = 3;
  localparam int RESET_DRAIN = 4;
  localparam int RESET_RESULT = 5;
  localparam int RESET_NORTH = 6;
  localparam int RESET_SOUTH = 7;

  logic [7:0] rst_sync_n;

  sca_reset_sync #(.COPIES(8)) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_port_n (rst_port_n),
    .rst_sync_n (rst_sync_n)
  );

  // REGISTER PORT
  logic              engine_alive;
  logic              reset_request;
  logic              reset_ack;
  logic              job_active;
  logic              start_request;
  logic [4:0]        config_channels;
  logic [15:0]       config_patches;
  logic              config_relu;
  logic              config_weight_bank;
  logic [TILES*16-1:0] config_scale;
  logic [TILES*5-1:0]  config_shift;

  sca_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .irq                (irq),
    .engine_alive       (engine_alive),
    .engine_active      (job_active),
    .reset_request      (reset_request),
    .reset_ack          (reset_ack),
    .start_request      (start_request),
    .config_channels    (config_channels),
    .config_patches     (config_patches),
    .config_relu        (config_relu),
    .config_weight_bank (config_weight_bank),
    .config_scale       (config_scale),
    .config_shift       (config_shift)
  );

  // JOB CONTROL
  logic              patch_sent;
  logic              start_now;
  logic              job_begin;
  logic              job_start;
  logic [4:0]        job_channels;
  logic [15:0]       job_patches;
  logic              job_relu;
  logic              job_weight_bank;
  logic [TILES*16-1:0] job_scale;
  logic [TILES*5-1:0]  job_shift;

  sca_job_ctrl u_job_ctrl (
    .clk                (clk),
    .rst_n              (rst_sync_n[RESET_JOB]),
    .hresetn            (hresetn),
    .start_request      (start_request),
    .reset_ack          (reset_ack),
    .config_channels    (config_channels),
    .config_patches     (config_patches),
    .config_relu        (config_relu),
    .config_weight_bank (config_weight_bank),
    .config_scale       (config_scale),
    .config_shift       (config_shift),
    .engine_alive       (engine_alive),
    .reset_request      (reset_request),
    .job_active         (job_active),
    .patch_sent         (patch_sent),
    .start_now          (start_now),
    .job_begin          (job_begin),
    .job_start          (job_start),
    .job_channels       (job_channels),
    .job_patches        (job_patches),
    .job_relu           (job_relu),
    .job_weight_bank    (job_weight_bank),
    .job_scale          (job_scale),
    .job_shift          (job_shift)
  );

  // ACTIVATION INGEST
  logic [1:0]  act_full;
  logic        act_release;
  logic        act_release_half;
  logic        act_read;
  logic        act_read_half;
  logic [7:0]  act_read_addr;
  logic        act_read_macro;
  logic [63:0] act_read_data;

  sca_act_ingest u_act_ingest (
    .clk              (clk),
    .rst_n            (rst_sync_n[RESET_ACT]),
    .rst_port_n       (rst_port_n),
    .act_valid        (act_valid),
    .act_ready        (act_ready),
    .act_phase        (act_phase),
    .act_first        (act_first),
    .act_data         (act_data),
    .job_begin        (job_begin),
    .job_active       (job_active),
    .job_channels     (job_channels),
    .job_patches      (job_patches),
    .act_full         (act_full),
    .act_release      (act_release),
    .act_release_half (act_release_half),
    .act_read         (act_read),
    .act_read_half    (act_read_half),
    .act_read_addr    (act_read_addr),
    .act_read_macro   (act_read_macro),
    .act_read_data    (act_read_data)
  );

  // WEIGHT INGEST
  logic         wgt_read;
  logic [7:0]   wgt_read_addr;
  logic [127:0] wgt_read_data;

  sca_wgt_ingest u_wgt_ingest (
    .clk             (clk),
    .rst_n           (rst_sync_n[RESET_WGT]),
    .rst_port_n      (rst_port_n),
    .wgt_valid       (wgt_valid),
    .wgt_ready       (wgt_ready),
    .wgt_first       (wgt_first),
    .wgt_bank        (wgt_bank),
    .wgt_data        (wgt_data),
    .start_now       (start_now),
    .job_active      (job_active),
    .job_weight_bank (job_weight_bank),
    .wgt_read        (wgt_read),
    .wgt_read_addr   (wgt_read_addr),
    .wgt_read_data   (wgt_read_data)
  );

  // FEED
  typedef struct packed {
    logic                     valid;
    logic                     fence;
    logic                     parity;
    logic [SLOTS-1:0]         slot_valid;
    logic [8*SLOTS-1:0]       slot_act;
    logic [4*SLOTS-1:0]       slot_row;
    logic [4*SLOTS-1:0]       slot_col;
    logic [SLOTS-1:0]         slot_set;
    logic [2*LANES-1:0]       write_valid;
    logic [4*LANES-1:0]       write_slot;
    logic [4*LANES-1:0]       write_row;
    logic [4*LANES-1:0]       write_col;
  } push_record_t;

  typedef struct packed {
    logic                     valid;
    logic                     set;
    logic [2:0]               pair;
    logic [HALF-1:0][15:0]    data;  // tile o: {byte 8 + o, byte o}
  } weight_load_t;

  typedef struct packed {
    logic                     valid;
    logic [5:0]               pixel;
    logic                     last;
  } drain_read_t;

  push_record_t        push;
  logic                wload_valid;
  logic                wload_set;
  logic [2:0]          wload_pair;
  logic [127:0]        wload_data;
  logic [TILES*LANES-1:0] tile_pop;
  logic [15:0]         patches_sent;

  sca_feed u_feed (
    .clk              (clk),
    .rst_n            (rst_sync_n[RESET_FEED]),
    .job_start        (job_start),
    .job_channels     (job_channels),
    .job_patches      (job_patches),
    .act_full         (act_full),
    .act_release      (act_release),
    .act_release_half (act_release_half),
    .act_read         (act_read),
    .act_read_half    (act_read_half),
    .act_read_addr    (act_read_addr),
    .act_read_macro   (act_read_macro),
    .act_read_data    (act_read_data),
    .wgt_read         (wgt_read),
    .wgt_read_addr    (wgt_read_addr),
    .wgt_read_data    (wgt_read_data),
    .push_valid       (push.valid),
    .push_fence       (push.fence),
    .push_parity      (push.parity),
    .push_slot_valid  (push.slot_valid),
    .push_slot_act    (push.slot_act),
    .push_slot_row    (push.slot_row),
    .push_slot_col    (push.slot_col),
    .push_slot_set    (push.slot_set),
    .push_write_valid (push.write_valid),
    .push_write_slot  (push.write_slot),
    .push_write_row   (push.write_row),
    .push_write_col   (push.write_col),
    .wload_valid      (wload_valid),
    .wload_set        (wload_set),
    .wload_pair       (wload_pair),
    .wload_data       (wload_data),
    .tile_pop         (tile_pop),
    .patches_sent     (patches_sent)
  );

  // DRAIN
  drain_read_t             drain;
  logic                    shadow_ready_all;
  logic [TILES*ACC_WIDTH-1:0] drain_data;
  logic                    ring_space;
  logic                    patch_reserve;
  logic                    result_write;
  logic [63:0]             result_even;
  logic [63:0]             result_odd;

  sca_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_sync_n[RESET_DRAIN]),
    .shadow_ready  (shadow_ready_all),
    .drain_valid   (drain.valid),
    .drain_pixel   (drain.pixel),
    .drain_last    (drain.last),
    .drain_data    (drain_data),
    .job_relu      (job_relu),
    .job_scale     (job_scale),
    .job_shift     (job_shift),
    .ring_space    (ring_space),
    .patch_reserve (patch_reserve),
    .result_write  (result_write),
    .result_even   (result_even),
    .result_odd    (result_odd)
  );

  // RESULT BUFFER
  sca_result_buffer u_result_buffer (
    .clk           (clk),
    .rst_n         (rst_sync_n[RESET_RESULT]),
    .rst_port_n    (rst_port_n),
    .patch_reserve (patch_reserve),
    .ring_space    (ring_space),
    .result_write  (result_write),
    .result_even   (result_even),
    .result_odd    (result_odd),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .patch_sent    (patch_sent)
  );

  // NORTH AND SOUTH COPIES
  // Tiles 0 to 3 take the north copy and tiles 4 to 7 the south copy. Each
  // copy is one register stage, the reset included, so every tile sees the
  // same latency.
  weight_load_t wload_north_next;
  weight_load_t wload_south_next;

  assign wload_north_next.valid = wload_valid;
  assign wload_north_next.set = wload_set;
  assign wload_north_next.pair = wload_pair;
  assign wload_south_next.valid = wload_valid;
  assign wload_south_next.set = wload_set;
  assign wload_south_next.pair = wload_pair;

  for (genvar o = 0; o < HALF; o++) begin : g_wload_bytes
    assign wload_north_next.data[o] = {wload_data[8*(8+o) +: 8], wload_data[8*o +: 8]};
    assign wload_south_next.data[o] = {wload_data[8*(8+HALF+o) +: 8], wload_data[8*(HALF+o) +: 8]};
  end

  push_record_t push_north;
  push_record_t push_south;
  weight_load_t wload_north;
  weight_load_t wload_south;
  drain_read_t  drain_north;
  drain_read_t  drain_south;
  logic         tile_rst_north_n;
  logic         tile_rst_south_n;

  // The keep attribute stops synthesis from merging the two copies, which
  // have the same inputs.
  (* keep *)
  always_ff @(posedge clk) begin
    push_north <= push;
    wload_north <= wload_north_next;
    drain_north <= drain;
    tile_rst_north_n <= rst_sync_n[RESET_NORTH];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    push_south <= push;
    wload_south <= wload_south_next;
    drain_south <= drain;
    tile_rst_south_n <= rst_sync_n[RESET_SOUTH];
  end

  // TILES
  logic [TILES-1:0] shadow_ready;

  for (genvar o = 0; o < TILES; o++) begin : g_tile
    push_record_t tile_push;
    weight_load_t tile_wload;
    drain_read_t  tile_drain;
    logic         tile_rst_n;

    assign tile_push = o < HALF ? push_north : push_south;
    assign tile_wload = o < HALF ? wload_north : wload_south;
    assign tile_drain = o < HALF ? drain_north : drain_south;
    assign tile_rst_n = o < HALF ? tile_rst_north_n : tile_rst_south_n;

    sca_tile u_tile (
      .clk              (clk),
      .rst_n            (tile_rst_n),
      .push_valid       (tile_push.valid),
      .push_fence       (tile_push.fence),
      .push_parity      (tile_push.parity),
      .push_slot_valid  (tile_push.slot_valid),
      .push_slot_act    (tile_push.slot_act),
      .push_slot_row    (tile_push.slot_row),
      .push_slot_col    (tile_push.slot_col),
      .push_slot_set    (tile_push.slot_set),
      .push_write_valid (tile_push.write_valid),
      .push_write_slot  (tile_push.write_slot),
      .push_write_row   (tile_push.write_row),
      .push_write_col   (tile_push.write_col),
      .wload_valid      (tile_wload.valid),
      .wload_set        (tile_wload.set),
      .wload_pair       (tile_wload.pair),
      .wload_data       (tile_wload.data[o % HALF]),
      .drain_valid      (tile_drain.valid),
      .drain_pixel      (tile_drain.pixel),
      .drain_last       (tile_drain.last),
      .drain_data       (drain_data[ACC_WIDTH*o +: ACC_WIDTH]),
      .shadow_ready     (shadow_ready[o]),
      .pop              (tile_pop[LANES*o +: LANES]),
      .scan_en          (scan_en),
      .scan_in          (4'd0),
      .scan_out         ()
    );
  end

  assign shadow_ready_all = &shadow_ready;

endmodule
