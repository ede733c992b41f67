// Takes the top level from unknown state through power-up and one job, and checks that no control output is unknown.
`timescale 1ns/1ps

module reset_xcheck_top_tb;

  localparam realtime RST_N_LOW_NS = 15.0;  // power-up minimum for rst_n
  localparam int HRESETN_LOW_EDGES = 6;     // power-up minimum for hresetn
  localparam int KNOWN_FROM_CYCLE = 3;      // the reset reaches the port registers
  localparam int WATCHDOG_CYCLES = 1500;
  localparam int CHANNELS = 1;
  localparam int PATCHES = 1;
  localparam int RESULT_BEATS = 32 * PATCHES;

  // REGISTER MAP
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CHANNELS = 12'h010;
  localparam logic [11:0] REG_PATCHES = 12'h014;
  localparam logic [11:0] REG_OPTIONS = 12'h018;
  localparam logic [11:0] REG_QUANT = 12'h020;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ENGINE_RESET = 5;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   clk_cycle = 0;
  int   hclk_cycle = 0;

  always #0.469 clk = ~clk;
  always #1.25 hclk = ~hclk;

  always @(posedge clk)
    clk_cycle++;

  always @(posedge hclk)
    hclk_cycle++;

  initial
    #(RST_N_LOW_NS) rst_n = 1'b1;

  // DESIGN
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic         act_phase = 1'b0;
  logic         act_first = 1'b0;
  logic [127:0] act_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic         wgt_first = 1'b0;
  logic         wgt_bank = 1'b0;
  logic [127:0] wgt_data = '0;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         irq;
  logic [35:0]  scan_out;

  sca_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .act_phase    (act_phase),
    .act_first    (act_first),
    .act_data     (act_data),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_first    (wgt_first),
    .wgt_bank     (wgt_bank),
    .wgt_data     (wgt_data),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_last     (res_last),
    .res_data     (res_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'd2),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 7;
  localparam int CLK_OUTPUTS = 4;  // the first four are on clk, the rest on hclk

  logic [OUTPUTS-1:0] control;
  int                 unknown [OUTPUTS];
  realtime            first_unknown [OUTPUTS];

  assign control = {irq, ahb_resp, ahb_readyout, res_last, res_valid, wgt_ready, act_ready};

  function automatic string output_name(int index);
    case (index)
      0: return "act_ready";
      1: return "wgt_ready";
      2: return "res_valid";
      3: return "res_last";
      4: return "ahb_readyout";
      5: return "ahb_resp";
      default: return "irq";
    endcase
  endfunction

  task automatic sample(int first, int last);
    for (int o = first; o <= last; o++) begin
      if (control[o] !== 1'b0 && control[o] !== 1'b1) begin
        if (unknown[o] == 0)
          first_unknown[o] = $realtime;
        unknown[o]++;
      end
    end
  endtask

  // Each output is sampled at the falling edge of its clock, the stream ports
  // from clk cycle 3 and the bus outputs from the first hclk edge with hresetn
  // low.
  always @(negedge clk)
    if (clk_cycle >= KNOWN_FROM_CYCLE)
      sample(0, CLK_OUTPUTS - 1);

  always @(negedge hclk)
    if (hclk_cycle >= 1)
      sample(CLK_OUTPUTS, OUTPUTS - 1);

  // CHECKS
  string step = "power-up";
  int    failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0s: %0s", step, message);
  endfunction

  // REGISTER PORT MASTER
  // Transfers are issued back to back and complete in order. ahb_ready follows
  // ahb_readyout, as with a single slave on the bus.
  localparam int MAX_TRANSFERS = 256;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } transfer_t;

  logic [44:0] pending [$];     // a transfer_t each
  transfer_t   address_phase = '0;
  transfer_t   data_phase = '0;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  int          issued = 0;
  int          completed = 0;
  logic        response [MAX_TRANSFERS];
  logic [31:0] read_data [MAX_TRANSFERS];

  always @(negedge hclk) begin : master
    logic ready;

    // An address phase taken at the last edge is now in its data phase
    if (ahb_ready === 1'b1) begin
      data_valid = address_valid;
      data_phase = address_phase;
      address_valid = 1'b0;
    end
    if (data_valid)
      ahb_wdata = data_phase.wdata;

    // Data phase ends at the next edge
    ready = ahb_readyout;
    if (data_valid && ready === 1'b1) begin
      response[completed] = ahb_resp;
      read_data[completed] = ahb_rdata;
      completed++;
      data_valid = 1'b0;
    end

    hresetn = hclk_cycle >= HRESETN_LOW_EDGES;
    if (hresetn && !address_valid && pending.size() > 0) begin
      address_phase = pending.pop_front();
      address_valid = 1'b1;
    end
    ahb_ready = hresetn ? ready : 1'b1;
    ahb_sel = address_valid;
    ahb_trans = address_valid ? 2'b10 : 2'b00;
    ahb_write = address_phase.write;
    ahb_addr = address_phase.addr;
  end

  function automatic int submit(bit write, logic [11:0] addr, logic [31:0] wdata = '0);
    pending.push_back({write, addr, wdata});
    issued++;
    return issued - 1;
  endfunction

  task automatic expect_response(int ticket, bit error, string what);
    wait (completed > ticket);
    if (response[ticket] !== error)
      fail($sformatf("%0s: response %b, expected %0s", what, response[ticket], error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    expect_response(submit(1'b1, addr, data), 1'b0, $sformatf("write of 0x%03h", addr));
  endtask

  task automatic status_read(output logic [31:0] status);
    int ticket;
    ticket = submit(1'b0, REG_STATUS);
    expect_response(ticket, 1'b0, "STATUS read");
    status = read_data[ticket];
  endtask

  task automatic status_poll(int index, bit value, output logic [31:0] status);
    for (int i = 0; i < 40; i++) begin
      status_read(status);
      if (status[index] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d not %b after 40 reads, STATUS reads %b", index, value, status[5:0]));
  endtask

  // STREAMS
  // Activation beats change only after the cycle with act_phase high, which
  // ends on a pixel-clock edge. res_ready is tied high.
  logic [128:0] act_queue [$];  // first flag and data
  logic [129:0] wgt_queue [$];  // first flag, bank and data
  bit           act_taken = 1'b0;
  bit           wgt_taken = 1'b0;
  int           result_beats = 0;

  always @(negedge clk) begin : streams
    act_phase = !act_phase;
    if (!act_phase) begin
      if (act_taken)
        void'(act_queue.pop_front());
      act_valid = act_queue.size() > 0;
      {act_first, act_data} = act_valid ? act_queue[0] : '0;
    end
    act_taken = act_valid && act_phase && act_ready === 1'b1;

    if (wgt_taken)
      void'(wgt_queue.pop_front());
    wgt_valid = wgt_queue.size() > 0;
    {wgt_first, wgt_bank, wgt_data} = wgt_valid ? wgt_queue[0] : '0;
    wgt_taken = wgt_valid && wgt_ready === 1'b1;

    if (res_valid === 1'b1) begin
      result_beats++;
      if (res_last !== (result_beats % 32 == 0))
        fail($sformatf("result beat %0d: res_last is %b", result_beats, res_last));
    end
  end

  // One kernel group and the halos, in known data with every other activation
  // zero
  task automatic queue_job();
    for (int k = 0; k < 5 * CHANNELS; k++)
      wgt_queue.push_back({k == 0, 1'b0, {16{8'(k + 1)}}});
    for (int p = 0; p < PATCHES; p++)
      for (int k = 0; k < 7 * CHANNELS; k++)
        act_queue.push_back({k == 0, {8{8'(k + p + 3), 8'h00}}});
  endtask

  // REPORT
  task automatic report(bit job_done);
    int outputs_failed;

    outputs_failed = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (unknown[o] != 0) begin
        outputs_failed++;
        $display("FAIL %0s: unknown in %0d samples, first at %.3f ns", output_name(o), unknown[o], first_unknown[o]);
      end else begin
        $display("PASS %0s: known at every sample", output_name(o));
      end
    end

    if (outputs_failed != 0)
      $display("FAIL reset xcheck: %0d of %0d control outputs unknown after reset", outputs_failed, OUTPUTS);
    else if (!job_done)
      $display("FAIL reset xcheck: the job did not complete, stopped in %0s", step);
    else if (failures != 0)
      $display("FAIL reset xcheck: %0d checks of power-up and the job failed", failures);
    else
      $display("PASS reset xcheck: %0d control outputs known from reset on, through power-up and a job of %0d result beats",
               OUTPUTS, RESULT_BEATS);
    $finish;
  endtask

  initial begin
    #(0.938 * WATCHDOG_CYCLES);
    $display("FAIL watchdog: %0s not finished after %0d clk cycles", step, clk_cycle);
    report(1'b0);
  end

  // POWER-UP AND ONE JOB
  initial begin
    int          first_read;
    int          first_start;
    int          first_write;
    int          start;
    int          busy_read;
    logic [31:0] status;

    // First transfers after hresetn
    first_read = submit(1'b0, REG_STATUS);
    first_start = submit(1'b1, REG_CONTROL, 32'd1);
    first_write = submit(1'b1, REG_CHANNELS, CHANNELS);
    expect_response(first_read, 1'b0, "STATUS read in the first cycle after hresetn");
    if (read_data[first_read] !== 32'h0000_0020)
      fail($sformatf("STATUS reads %b in the first cycle after hresetn, expected ENGINE_RESET alone",
                     read_data[first_read][5:0]));
    expect_response(first_start, 1'b1, "START while ENGINE_RESET is set");
    expect_response(first_write, 1'b0, "CHANNELS write behind START");

    step = "compute reset handshake";
    status_poll(ENGINE_RESET, 1'b0, status);
    if (status !== 32'd0)
      fail($sformatf("STATUS reads %b after both resets", status[5:0]));

    step = "weight load";
    queue_job();
    while (wgt_queue.size() != 0)
      @(negedge clk);

    step = "configuration";
    reg_write(REG_PATCHES, PATCHES);
    reg_write(REG_OPTIONS, 32'd0);
    reg_write(REG_QUANT, 32'h0000_0001);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);

    step = "job start";
    start = submit(1'b1, REG_CONTROL, 32'd1);
    busy_read = submit(1'b0, REG_STATUS);
    expect_response(start, 1'b0, "START");
    expect_response(busy_read, 1'b0, "STATUS read behind START");
    if (read_data[busy_read][BUSY] !== 1'b1)
      fail($sformatf("STATUS reads %b right after START, BUSY is not set", read_data[busy_read][5:0]));

    step = "activations and results";
    wait (result_beats >= RESULT_BEATS);

    step = "completion";
    status_poll(BUSY, 1'b0, status);
    if (status[DONE] !== 1'b1)
      fail($sformatf("STATUS reads %b, BUSY cleared without DONE", status[5:0]));
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1)
      fail($sformatf("irq is %b with DONE and its enable set", irq));
    reg_write(REG_STATUS, 32'h0000_0002);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after DONE was cleared", irq));

    repeat (20) @(negedge clk);
    if (result_beats != RESULT_BEATS)
      fail($sformatf("%0d result beats, expected %0d", result_beats, RESULT_BEATS));
    if (act_queue.size() != 0)
      fail($sformatf("%0d activation beats not taken", act_queue.size()));
    report(1'b1);
  end

endmodule
