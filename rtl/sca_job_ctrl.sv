// Compute-side job control: configuration copy, job active state and completion.
module sca_job_ctrl
  import sca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // REGISTER PORT
  input  logic              hresetn,            // the register port's reset, at the pin
  input  logic              start_request,      // hclk flop
  input  logic              reset_ack,          // hclk flop
  input  logic [4:0]        config_channels,    // held still while start_request is high
  input  logic [15:0]       config_patches,
  input  logic              config_relu,
  input  logic              config_weight_bank,
  input  logic [TILES*16-1:0] config_scale,
  input  logic [TILES*5-1:0]  config_shift,
  output logic              engine_alive,
  output logic              reset_request,
  output logic              job_active,

  // JOB
  input  logic              patch_sent,         // last result beat of a patch transferred
  output logic              start_now,          // a job starts at the end of this cycle
  output logic              job_begin,          // first cycle of the job
  output logic              job_start,          // feed start, one cycle after job_begin
  output logic [4:0]        job_channels,
  output logic [15:0]       job_patches,
  output logic              job_relu,
  output logic              job_weight_bank,
  output logic [TILES*16-1:0] job_scale,
  output logic [TILES*5-1:0]  job_shift
);

  // REQUEST CROSSING
  logic request_sync;
  logic reset_ack_sync;
  logic hresetn_sync;

  sca_sync #(.WIDTH(3)) u_sync_request (
    .clk      (clk),
    .async_in ({start_request, reset_ack, hresetn}),
    .sync_out ({request_sync, reset_ack_sync, hresetn_sync})
  );

  // RESET HANDSHAKE
  // engine_alive stays low after an internal reset until the register port has
  // acknowledged reset_request, so that it sees every reset, however short. A
  // reset of this domain alone leaves reset_request alone: a request cut in two
  // would give two acknowledges, and the second one could close a later
  // handshake early. While both domains are in reset, as at power-up, the
  // request is cleared, and the acknowledge, which only follows it, drains: so
  // the loop takes a known value in a four-state simulation, where flip-flops
  // without a reset start unknown.
  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_alive <= 1'b0;
    else if (reset_request && reset_ack_sync)
      engine_alive <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_ack_sync || (!rst_n && !hresetn_sync))
      reset_request <= 1'b0;
    else if (!engine_alive && rst_n)
      reset_request <= 1'b1;
  end

  // START
  assign start_now = request_sync && engine_alive && !job_active;

  // CONFIGURATION COPY
  // The register port's snapshot is held still while the request is high, and
  // the copy is taken only in a cycle where the synchronized request is high.
  always_ff @(posedge clk) begin
    if (start_now) begin
      job_channels <= config_channels;
      job_relu <= config_relu;
      job_weight_bank <= config_weight_bank;
      job_scale <= config_scale;
      job_shift <= config_shift;
    end
  end

  // PATCH COUNT AND COMPLETION
  logic [15:0] patches_left;
  logic        job_complete;
  logic        count_load;

  assign job_complete = patches_left == '0;

  assign count_load = start_now || (patch_sent && !job_complete) || !rst_n;

  always_ff @(posedge clk) begin
    if (count_load) begin
      if (!rst_n)
        patches_left <= '0;
      else if (start_now)
        patches_left <= config_patches;
      else
        patches_left <= patches_left - 16'd1;
    end
  end

  always_ff @(posedge clk)
    if (start_now)
      job_patches <= config_patches;

  // The job ends only once the register port has dropped its request, which
  // closes the four-phase handshake.
  always_ff @(posedge clk) begin
    if (!rst_n)
      job_active <= 1'b0;
    else if (start_now)
      job_active <= 1'b1;
    else if (job_complete && !request_sync)
      job_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_begin <= 1'b0;
      job_start <= 1'b0;
    end else begin
      job_begin <= start_now;
      job_start <= job_begin;
    end
  end

endmodule
