// Weight port and the two weight banks.
module sca_wgt_ingest
  import sca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,   // the reset one clk edge ahead, for the port register

  // WEIGHT PORT
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic         wgt_first,
  input  logic         wgt_bank,
  input  logic [127:0] wgt_data,

  // JOB
  input  logic         start_now,
  input  logic         job_active,
  input  logic         job_weight_bank,

  // FEED
  input  logic         wgt_read,
  input  logic [7:0]   wgt_read_addr,
  output logic [127:0] wgt_read_data
);

  // PORT REGISTERS
  logic         beat_valid;
  logic         beat_first;
  logic         beat_bank;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         ready_flop;

  always_ff @(posedge clk) begin
    beat_valid <= rst_n && wgt_valid;
    beat_first <= wgt_first;
    beat_bank <= wgt_bank;
    beat_ready <= wgt_ready;
  end

  always_ff @(posedge clk)
    beat_data <= wgt_data;

  assign wgt_ready = ready_flop;

  // BEAT PLACEMENT
  // Beat 5c + k of a kernel group goes to address 8c + k. Beats before the
  // first wgt_first after reset, and beats after the 140th, are dropped.
  logic       taken;
  logic       group_open;
  logic       group_bank;
  logic [4:0] channel;
  logic [2:0] beat;
  logic       write;
  logic       write_bank;
  logic [4:0] write_channel;
  logic [2:0] write_beat;
  logic       channel_end;
  logic       group_end;

  assign taken = beat_valid && beat_ready;
  assign write = taken && (beat_first || group_open);
  assign write_bank = beat_first ? beat_bank : group_bank;
  assign write_channel = beat_first ? 5'd0 : channel;
  assign write_beat = beat_first ? 3'd0 : beat;
  assign channel_end = write_beat == 3'(WGT_BEATS_PER_CHANNEL - 1);
  assign group_end = channel_end && write_channel == 5'(MAX_CHANNELS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      group_open <= 1'b0;
    else if (write)
      group_open <= !group_end;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      group_bank <= write_bank;
      channel <= channel_end ? write_channel + 5'd1 : write_channel;
      beat <= channel_end ? 3'd0 : write_beat + 3'd1;
    end
  end

  // READY
  // While a job runs, the bank of the next beat is unknown until the beat has
  // been seen, since it may start a group. Ready then rises only for a beat
  // that has waited a cycle with ready low and is not aimed at the job's bank.
  // Without a job every beat is taken, except in the cycle that starts one.
  // The job's state is copied beside the port, a cycle late: from the job
  // registers the path to ready missed by 84 ps after placement. Ready stays
  // low in the cycle after a start as well, while the copies are stale. The
  // copies that hold ready low are cleared by the internal reset, whose first
  // cycle may still show a job or its start, so that ready rises in R + 4
  // after a reset of any length.
  logic held_beat;
  logic held_bank_free;
  logic job_active_copy;
  logic job_bank_copy;
  logic start_seen;

  always_ff @(posedge clk) begin
    job_active_copy <= rst_n && job_active;
    job_bank_copy <= job_weight_bank;
    start_seen <= rst_n && start_now;
  end

  assign held_beat = beat_valid && !beat_ready && !wgt_ready;
  assign held_bank_free = beat_first ? beat_bank != job_bank_copy : !group_open || group_bank != job_bank_copy;

  always_ff @(posedge clk)
    ready_flop <= rst_port_n && rst_n && !start_now && !start_seen &&
                  (!job_active_copy || (held_beat && held_bank_free));

  // WEIGHT BANKS
  // The bank that a read went to travels with it, so that the read data is
  // selected beside the banks and not by the job's configuration register,
  // which sits elsewhere on the die. A read's data comes three cycles later.
  logic [1:0][127:0] bank_read_data;
  logic [2:0]        read_bank;

  always_ff @(posedge clk)
    read_bank <= {read_bank[1:0], job_weight_bank};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write && write_bank == 1'(b);
    assign bank_read = wgt_read && job_weight_bank == 1'(b);

    sca_sram_256x128 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_write ? {write_channel, write_beat} : wgt_read_addr),
      .write_data (beat_data),
      .read_data  (bank_read_data[b])
    );
  end

  // The selected data passes a register beside the banks before it crosses
  // the die: the select and the crossing in one cycle missed 938 ps by
  // 109.3 ps after placement.
  always_ff @(posedge clk)
    wgt_read_data <= bank_read_data[read_bank[2]];

endmodule
