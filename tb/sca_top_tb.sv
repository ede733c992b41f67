module sca_top_tb;
  import sca_pkg::*;

  localparam int OUTPUTS = 8;
  localparam int MAX_JOB_PATCHES = 24;

  // REGISTER MAP
  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CHANNELS = 12'h010;
  localparam logic [11:0] REG_PATCHES = 12'h014;
  localparam logic [11:0] REG_OPTIONS = 12'h018;
  localparam logic [11:0] REG_QUANT = 12'h020;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int REFUSED = 2;
  localparam int ABORTED = 3;
  localparam int ENGINE_ACTIVE = 4;
  localparam int ENGINE_RESET = 5;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic act_phase = 1'b0;
  logic act_first = 1'b0;
  logic [127:0] act_data = '0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic wgt_first = 1'b0;
  logic wgt_bank = 1'b0;
  logic [127:0] wgt_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_last;
  logic [127:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1'b1;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  sca_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_phase(act_phase),
    .act_first(act_first),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_first(wgt_first),
    .wgt_bank(wgt_bank),
    .wgt_data(wgt_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  real period_ns = 0.938;
  string test_name = "workload";
  int seed = 0;
  int timeout_cycles = 60000;
  bit trace_bus = 1'b0;
  string step = "start";
  int errors = 0;
  int cycle = 0;

  // Loop bounds are variables, so that Verilator keeps these loops rolled instead of
  // copying them into every call site
  int n_outputs = OUTPUTS;
  int n_pixels = 64;
  int n_taps = 9;
  int n_bytes = 16;
  int n_positions = 100;
  int n_act_beats = ACT_BEATS_PER_CHANNEL;
  int n_wgt_beats = WGT_BEATS_PER_CHANNEL;
  int n_result_beats = RESULT_BEATS_PER_PATCH;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("CHECK FAILED [%s] clk cycle %0d, %0t ps: %s", step, cycle, $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk is asynchronous to clk, so it starts at an unrelated phase
  real hclk_period_ns = 2.5;

  initial begin
    #0.713;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Last rising edges, to place events at a chosen phase of the other clock
  realtime clk_rise_ns = 0.0;
  realtime hclk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  function automatic real phase_in(real time_ns, real edge_ns, real period);
    real phase;
    phase = time_ns - edge_ns;
    while (phase >= period)
      phase -= period;
    while (phase < 0.0)
      phase += period;
    return phase;
  endfunction

  function automatic real phase_distance(real phase, real target, real period);
    real distance;
    distance = phase_in(phase, target, period);
    return distance > period / 2.0 ? period - distance : distance;
  endfunction

  // WATCHDOG
  initial begin
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    #(period_ns * timeout_cycles);
    fail($sformatf("watchdog: no progress after %0d clk cycles", timeout_cycles));
    finish_run();
  end

  // RESET WINDOW
  // The compute domain is in reset at every clk edge from the fourth after rst_n falls
  // to the third after it rises, so no handshake may complete in a cycle that ends on one
  // of those edges. A cycle is numbered by the edge that starts it.
  int reset_fall_cycle = 0;
  int reset_rise_cycle = -1;
  int reset_next_job = 0;     // job whose beats the sources send after the reset
  int check_from_cycle = 3;

  function automatic bit in_compute_reset(int c);
    return c >= reset_fall_cycle + 3 && (reset_rise_cycle < reset_fall_cycle || c <= reset_rise_cycle + 2);
  endfunction

  // ACTIVATION SOURCE
  typedef struct packed {
    logic [15:0] job;
    logic first;
    logic [127:0] data;
  } act_beat_t;

  act_beat_t act_queue[$];
  act_beat_t act_offered = '0;
  int act_gap_percent = 0;
  int act_job_open = 0;
  int act_beats_taken = 0;
  bit act_taken = 1'b0;
  bit act_withdraw = 1'b0;

  // WEIGHT SOURCE
  typedef struct packed {
    logic [15:0] hold_job;
    logic first;
    logic bank;
    logic [127:0] data;
  } wgt_beat_t;

  wgt_beat_t wgt_queue[$];
  wgt_beat_t wgt_offered = '0;
  int wgt_gap_percent = 0;
  int wgt_beats_taken = 0;
  int wgt_held_taken = 0;
  bit wgt_taken = 1'b0;
  bit wgt_withdraw = 1'b0;

  // RESULT SINK
  typedef struct packed {
    logic [15:0] job;
    logic [15:0] patch;
    logic [4:0] beat;
    logic last_of_job;
    logic [127:0] data;
  } res_beat_t;

  res_beat_t res_expected[$];
  int res_ready_percent = 100;
  int res_stall_until = 0;
  int res_beats_taken = 0;
  int res_job_done = 0;
  bit res_offered = 1'b0;
  bit res_taken = 1'b0;
  logic [127:0] res_data_held = '0;
  logic res_last_held = 1'b0;

  // THROUGHPUT WINDOW
  int window_job = -1;
  int window_patches = 0;
  int window_open = -1;
  int window_close = -1;

  function automatic string byte_diff(logic [127:0] expected, logic [127:0] got);
    string text = "";
    for (int j = 0; j < n_bytes; j++)
      if (expected[8*j +: 8] !== got[8*j +: 8])
        text = {text, $sformatf(" ch%0d/px%0d exp %0d got %0d", j % 8, j / 8,
                                $signed(expected[8*j +: 8]), $signed(got[8*j +: 8]))};
    return text;
  endfunction

  always @(negedge clk) begin : compute_side
    bit pixel_edge;
    bit ready_a;
    bit ready_w;
    bit valid_r;
    logic [127:0] data_r;
    logic last_r;
    res_beat_t expected;

    ready_a = act_ready;
    ready_w = wgt_ready;
    valid_r = res_valid;
    data_r = res_data;
    last_r = res_last;

    // Ready and valid outputs stay low through the internal reset
    if (cycle >= check_from_cycle && in_compute_reset(cycle)) begin
      if (ready_a)
        fail("act_ready high during the compute reset");
      if (ready_w)
        fail("wgt_ready high during the compute reset");
      if (valid_r)
        fail("res_valid high during the compute reset");
    end
    // The ports serve the running job up to the third clk edge after rst_n falls, so the
    // sources give up only in the first cycle of the internal reset.
    if (cycle == reset_fall_cycle + 3) begin
      res_expected.delete();
      if (reset_next_job > 0)
        drop_sources_at_reset(reset_next_job);
      reset_next_job = 0;
    end

    // Activations change only on pixel-clock edges
    pixel_edge = act_phase;
    act_phase = ~act_phase;
    if (pixel_edge && act_withdraw) begin
      act_valid = 1'b0;
      act_withdraw = 1'b0;
    end
    if (pixel_edge && !(act_valid && !act_taken)) begin
      if (act_queue.size() > 0 && $urandom_range(99, 0) >= act_gap_percent) begin
        act_offered = act_queue.pop_front();
        act_valid = 1'b1;
        act_first = act_offered.first;
        act_data = act_offered.data;
      end else begin
        act_valid = 1'b0;
        act_first = 1'($urandom);
        act_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    act_taken = act_valid && ready_a && act_phase;
    if (act_taken && cycle >= check_from_cycle) begin
      act_beats_taken++;
      if (int'(act_offered.job) > act_job_open)
        fail($sformatf("activation beat of job %0d taken while no job takes patches (last started %0d)",
                       act_offered.job, act_job_open));
    end

    // Weights
    if (wgt_withdraw) begin
      wgt_valid = 1'b0;
      wgt_withdraw = 1'b0;
    end
    if (!(wgt_valid && !wgt_taken)) begin
      if (wgt_queue.size() > 0 && $urandom_range(99, 0) >= wgt_gap_percent) begin
        wgt_offered = wgt_queue.pop_front();
        wgt_valid = 1'b1;
        wgt_first = wgt_offered.first;
        wgt_bank = wgt_offered.bank;
        wgt_data = wgt_offered.data;
      end else begin
        wgt_valid = 1'b0;
        wgt_first = 1'($urandom);
        wgt_bank = 1'($urandom);
        wgt_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    wgt_taken = wgt_valid && ready_w;
    if (wgt_taken && cycle >= check_from_cycle) begin
      wgt_beats_taken++;
      if (wgt_offered.hold_job != 0 && res_job_done < int'(wgt_offered.hold_job)) begin
        wgt_held_taken++;
        if (wgt_held_taken > 1)
          fail($sformatf("weight beat %0d for the bank of running job %0d taken before the job completed",
                         wgt_held_taken, wgt_offered.hold_job));
      end
    end

    // Results
    if (cycle >= check_from_cycle && res_offered && !res_taken && valid_r)
      if (data_r !== res_data_held || last_r !== res_last_held)
        fail("res_data or res_last changed while a beat waited for res_ready");
    if (cycle < res_stall_until)
      res_ready = 1'b0;
    else
      res_ready = $urandom_range(99, 0) < res_ready_percent;
    res_taken = valid_r && res_ready;
    res_offered = valid_r;
    res_data_held = data_r;
    res_last_held = last_r;
    if (valid_r && cycle >= check_from_cycle && res_expected.size() == 0) begin
      fail("result beat offered with no result expected");
      res_taken = 1'b0;
    end
    if (res_taken && cycle >= check_from_cycle) begin
      expected = res_expected.pop_front();
      res_beats_taken++;
      if (data_r !== expected.data)
        fail($sformatf("job %0d patch %0d beat %0d: result differs:%s", expected.job, expected.patch,
                       expected.beat, byte_diff(expected.data, data_r)));
      if (last_r !== (expected.beat == 5'd31))
        fail($sformatf("job %0d patch %0d beat %0d: res_last is %b", expected.job, expected.patch,
                       expected.beat, last_r));
      if (expected.last_of_job)
        res_job_done = int'(expected.job);
      if (int'(expected.job) == window_job && expected.beat == 0) begin
        if (int'(expected.patch) == 2)
          window_open = cycle;
        if (int'(expected.patch) == window_patches - 2)
          window_close = cycle;
      end
    end
  end

  // REGISTER PORT MASTER
  typedef struct packed {
    logic [31:0] ticket;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [15:0] start_job;
    logic [7:0] reset_cycles;
  } ahb_request_t;

  ahb_request_t ahb_pending[$];
  ahb_request_t address_request = '0;
  ahb_request_t data_request = '0;
  bit address_present = 1'b0;
  bit data_present = 1'b0;
  bit data_first = 1'b0;
  bit ready_before = 1'b1;
  int ahb_tickets = 0;
  int hreset_left = 5;        // with hresetn low from the start, six hclk edges at power-up
  int hcycle = 0;
  logic [31:0] rdata_held = '0;
  bit ahb_done [int];
  int ahb_answers = 0;
  bit ahb_error [int];
  bit ahb_abandoned [int];
  logic [31:0] ahb_result [int];

  always @(negedge hclk) begin : register_master
    bit ready_out;
    bit response;
    logic [31:0] read_data;
    bit in_reset;
    bit real_transfer;

    hcycle++;
    in_reset = !hresetn;

    // Address phase of the last cycle moves to its data phase
    if (ready_before) begin
      data_present = address_present;
      data_request = address_request;
      data_first = 1'b1;
      address_present = 1'b0;
    end

    // The response is sampled after the write data has settled, since AHB lets a slave's
    // HREADYOUT and HRESP depend on HWDATA in the data phase
    if (data_present && data_request.write)
      ahb_wdata = data_request.wdata;
    else
      ahb_wdata = $urandom;
    #0.1;
    ready_out = ahb_readyout;
    response = ahb_resp;
    read_data = ahb_rdata;

    if (in_reset && hcycle > 2) begin
      if (!ready_out || response)
        fail("register port not ready with OKAY while hresetn is low");
      if (irq)
        fail("irq high while hresetn is low");
    end

    // HRDATA outside read data phases
    // It is 0 from the first hclk edge with hresetn low, and otherwise holds the data of the
    // last read that got OKAY. A read cut off by hresetn counts as one.
    if (in_reset) begin
      if (read_data !== 32'd0)
        fail($sformatf("ahb_rdata 0x%08h while hresetn is low", read_data));
      rdata_held = '0;
    end else if (data_present && !data_request.write && data_request.sel && data_request.trans[1]
                 && (data_request.reset_cycles != 0 || (ready_out && !response))) begin
      rdata_held = read_data;
    end else if (read_data !== rdata_held) begin
      fail($sformatf("ahb_rdata 0x%08h outside a read data phase, the last read gave 0x%08h", read_data, rdata_held));
      rdata_held = read_data;
    end

    if (data_present && data_request.reset_cycles != 0) begin
      hreset_left = int'(data_request.reset_cycles);
      ahb_abandoned[int'(data_request.ticket)] = 1'b1;
      ahb_error[int'(data_request.ticket)] = 1'b0;
      ahb_result[int'(data_request.ticket)] = '0;
      ahb_done[int'(data_request.ticket)] = 1'b1;
      ahb_answers++;
      data_present = 1'b0;
    end else if (data_present) begin
      real_transfer = data_request.sel && data_request.trans[1];
      if (data_first) begin
        if (!real_transfer && !(ready_out && !response))
          fail($sformatf("no zero-wait OKAY for an idle or unselected cycle at 0x%03h", data_request.addr));
        if (real_transfer && !ready_out && !response)
          fail($sformatf("wait state on a transfer at 0x%03h", data_request.addr));
        if (real_transfer && ready_out && response)
          fail($sformatf("one-cycle ERROR response at 0x%03h", data_request.addr));
      end else if (!(ready_out && response)) begin
        fail($sformatf("second cycle of the ERROR response at 0x%03h is not ready with ERROR", data_request.addr));
      end
      if (ready_out) begin
        ahb_error[int'(data_request.ticket)] = response;
        ahb_result[int'(data_request.ticket)] = read_data;
        ahb_abandoned[int'(data_request.ticket)] = 1'b0;
        ahb_done[int'(data_request.ticket)] = 1'b1;
        ahb_answers++;
        if (data_request.start_job != 0 && !response)
          act_job_open = int'(data_request.start_job);
        data_present = 1'b0;
      end
      data_first = 1'b0;
    end else if (!in_reset && hcycle > 2 && (!ready_out || response)) begin
      fail("register port not ready with OKAY with no transfer in its data phase");
    end

    if (hreset_left > 0) begin
      hreset_left--;
      hresetn = 1'b0;
      address_present = 1'b0;
      ahb_ready = 1'b1;
    end else begin
      hresetn = 1'b1;
      if (!address_present && ahb_pending.size() > 0) begin
        address_request = ahb_pending.pop_front();
        address_present = 1'b1;
      end
      ahb_ready = ready_out;
    end

    if (address_present) begin
      ahb_sel = address_request.sel;
      ahb_trans = address_request.trans;
      ahb_write = address_request.write;
      ahb_size = address_request.size;
      ahb_addr = address_request.addr;
    end else begin
      ahb_sel = 1'($urandom);
      ahb_trans = 2'b00;
      ahb_write = 1'($urandom);
      ahb_size = 3'($urandom);
      ahb_addr = 12'($urandom);
    end
    ready_before = ahb_ready;
    if (trace_bus)
      $display("hclk %0d: hresetn %b sel %b trans %b write %b addr %03h wdata %08h ready %b | readyout %b resp %b rdata %08h | data %0d address %0d",
               hcycle, hresetn, ahb_sel, ahb_trans, ahb_write, ahb_addr, ahb_wdata, ahb_ready, ready_out, response,
               read_data, data_present ? int'(data_request.ticket) : -1, address_present ? int'(address_request.ticket) : -1);
  end

  function automatic int ahb_submit(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                    logic [1:0] trans = 2'b10, bit sel = 1'b1, int start_job = 0,
                                    int reset_cycles = 0);
    ahb_request_t request;
    request.ticket = ahb_tickets;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.wdata = wdata;
    request.start_job = 16'(start_job);
    request.reset_cycles = 8'(reset_cycles);
    ahb_pending.push_back(request);
    ahb_tickets++;
    return ahb_tickets - 1;
  endfunction

  // The simulator evaluates a wait condition for every call site in each scheduler pass, so
  // the task waits on the count of answers rather than on the lookup
  task automatic ahb_wait(int ticket);
    while (!ahb_done.exists(ticket))
      @(ahb_answers);
  endtask

  task automatic ahb_check(int ticket, bit expect_error, string what);
    ahb_wait(ticket);
    if (ahb_abandoned[ticket])
      return;
    if (ahb_error[ticket] != expect_error)
      fail($sformatf("%s: response %s, expected %s", what, ahb_error[ticket] ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    int ticket;
    ticket = ahb_submit(1'b1, addr, data);
    ahb_check(ticket, expect_error, $sformatf("write 0x%08h to 0x%03h", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    int ticket;
    ticket = ahb_submit(1'b0, addr, '0);
    ahb_check(ticket, expect_error, $sformatf("read of 0x%03h", addr));
    data = ahb_result[ticket];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[31:6] != 0)
      fail($sformatf("STATUS reads 0x%08h with undefined bits set", status));
  endtask

  // The registered irq may take the new value one cycle after the write's data phase, and
  // must have it in the cycle after that.
  task automatic irq_expect(bit expected, string what);
    @(negedge hclk);
    @(negedge hclk);
    if (irq !== expected)
      fail($sformatf("irq is %b after %s, expected %b", irq, what, expected));
  endtask

  task automatic clk_wait(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic hclk_wait(int n);
    repeat (n) @(negedge hclk);
  endtask

  task automatic status_poll(int bit_index, bit value, int limit, output logic [31:0] status);
    for (int i = 0; i < limit; i++) begin
      status_read(status);
      if (status[bit_index] == value)
        return;
      hclk_wait(1);
    end
    fail($sformatf("STATUS bit %0d did not become %b (reads 0x%02h)", bit_index, value, status));
  endtask

  // MODEL
  byte weights [2][MAX_CHANNELS][OUTPUTS][9];
  int bank_channels [2] = '{0, 0};
  byte halo [MAX_JOB_PATCHES][MAX_CHANNELS][100];
  int accumulators [MAX_JOB_PATCHES][OUTPUTS][64];
  int quant_scale [OUTPUTS];
  int quant_shift [OUTPUTS];
  int job_products [MAX_JOB_PATCHES];
  int ties = 0;
  int saturated = 0;
  int clipped = 0;

  function automatic int requantize(int acc, int scale, int shift, bit relu);
    longint product;
    longint q;
    longint remainder;
    longint half;
    product = longint'(acc) * longint'(scale);
    if (shift == 0) begin
      q = product;
    end else begin
      q = product >>> shift;
      remainder = product - (q <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder == half)
        ties++;
      if (remainder > half || (remainder == half && q[0]))
        q = q + 1;
    end
    if (q > 127 || q < -128)
      saturated++;
    if (q > 127)
      q = 127;
    if (q < -128)
      q = -128;
    if (relu && q < 0) begin
      clipped++;
      q = 0;
    end
    return int'(q);
  endfunction

  function automatic int taps_of(int h);
    return (h == 0 || h == 9) ? 1 : (h == 1 || h == 8) ? 2 : 3;
  endfunction

  function automatic byte random_value(int limit);
    int value;
    value = $urandom_range(2 * limit, 0) - limit;
    if (value == 0)
      value = limit;
    if (value > 127)
      value = 127;
    return byte'(value);
  endfunction

  // Weight classes: 0 full range, 1 small, 2 all -128, 3 all 127, 4 full range with zeros
  task automatic queue_weights(int bank, int channels, int class_mask, int extra_beats = 0, int hold_job = 0);
    wgt_beat_t beat;
    int weight_class;
    for (int o = 0; o < n_outputs; o++) begin
      weight_class = (class_mask >> (4 * o)) & 15;
      for (int c = 0; c < channels; c++)
        for (int t = 0; t < n_taps; t++)
          case (weight_class)
            1: weights[bank][c][o][t] = byte'($urandom_range(6, 0) - 3);
            2: weights[bank][c][o][t] = -128;
            3: weights[bank][c][o][t] = 127;
            4: weights[bank][c][o][t] = ($urandom_range(3, 0) == 0) ? 8'sd0 : random_value(128);
            default: weights[bank][c][o][t] = random_value(128);
          endcase
    end
    bank_channels[bank] = channels;
    for (int c = 0; c < channels; c++)
      for (int k = 0; k < n_wgt_beats; k++) begin
        beat.hold_job = 16'(hold_job);
        beat.first = (c == 0 && k == 0);
        beat.bank = (c == 0 && k == 0) ? 1'(bank) : 1'($urandom);
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        for (int o = 0; o < n_outputs; o++) begin
          beat.data[8*o +: 8] = weights[bank][c][o][2*k];
          if (k < 4)
            beat.data[8*(8+o) +: 8] = weights[bank][c][o][2*k+1];
        end
        wgt_queue.push_back(beat);
      end
    // Beats past the 140th of a group are dropped by the port
    for (int i = 0; i < extra_beats; i++) begin
      beat.hold_job = 16'(hold_job);
      beat.first = 1'b0;
      beat.bank = 1'($urandom);
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      wgt_queue.push_back(beat);
    end
  endtask

  task automatic queue_garbage_weights(int count);
    wgt_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.hold_job = 0;
      beat.first = 1'b0;
      beat.bank = 1'($urandom);
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      wgt_queue.push_back(beat);
    end
  endtask

  task automatic wait_weights_taken();
    step = "weight load";
    wait (wgt_queue.size() == 0 && !(wgt_valid && !wgt_taken));
    clk_wait(8);
  endtask

  function automatic act_beat_t act_beat_of(int job, int patch, int c, int k);
    act_beat_t beat;
    int position;
    beat.job = 16'(job);
    beat.first = (c == 0 && k == 0);
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    for (int j = 0; j < n_bytes; j++) begin
      position = 16 * k + j;
      if (position < n_positions)
        beat.data[8*j +: 8] = halo[patch][c][position];
    end
    return beat;
  endfunction

  // Activation modes: 0 half zero at random, 1 a random density for every channel (all-zero and
  // dense channels included), 2 as 1 with the first patch at -128 everywhere, 3 as 1 with small values
  task automatic make_halos(int patches, int channels, int mode);
    int density;
    int limit;
    for (int p = 0; p < patches; p++)
      for (int c = 0; c < channels; c++) begin
        case ($urandom_range(5, 0))
          0: density = 0;
          1: density = 100;
          2: density = 3;
          default: density = $urandom_range(99, 1);
        endcase
        if (mode == 0)
          density = 50;
        limit = (mode == 3) ? 3 : 128;
        for (int position = 0; position < n_positions; position++)
          if (mode == 2 && p == 0)
            halo[p][c][position] = -128;
          else
            halo[p][c][position] = ($urandom_range(99, 0) < density) ? random_value(limit) : 8'sd0;
      end
    for (int p = 0; p < patches; p++)
      shape_halo(p, channels, limit);
  endtask

  // PATCH SHAPES
  // Set before prepare_job for the patches that need them, and cleared by it
  localparam int SHAPE_ZERO = 1;     // every activation zero
  localparam int SHAPE_TAIL = 2;     // the last activations of the halo zero
  localparam int SHAPE_CORNERS = 3;  // only the halo corners, so banks 0, 3, 12 and 15 alone get products
  localparam int SHAPE_LATTICE = 4;  // only hy and hx in 0, 4, 8, so seven banks get no product

  int patch_shape [MAX_JOB_PATCHES];

  task automatic shape_halo(int p, int channels, int limit);
    int hy;
    int hx;
    int keep;
    for (int c = 0; c < channels; c++)
      for (int position = 0; position < n_positions; position++) begin
        hy = position / 10;
        hx = position % 10;
        case (patch_shape[p])
          SHAPE_ZERO: halo[p][c][position] = 8'sd0;
          SHAPE_TAIL: begin
            keep = channels > 2 ? channels - 2 : 1;
            if (c >= keep || (c == keep - 1 && position >= 50))
              halo[p][c][position] = 8'sd0;
          end
          SHAPE_CORNERS:
            halo[p][c][position] = ((hy == 0 || hy == 9) && (hx == 0 || hx == 9)) ? random_value(limit) : 8'sd0;
          SHAPE_LATTICE:
            halo[p][c][position] = (hy % 4 == 0 && hx % 4 == 0) ? random_value(limit) : 8'sd0;
          default: ;
        endcase
      end
  endtask

  // Scale and shift: a fitted pair on channels 0, 5 and 6, ties at shifts 1 and 2 on channels 1
  // and 2, no shift on 3, the extremes on 4, anything on 7.
  task automatic choose_quant(int patches);
    int largest;
    longint reach;
    for (int o = 0; o < n_outputs; o++) begin
      largest = 1;
      for (int p = 0; p < patches; p++)
        for (int pixel = 0; pixel < n_pixels; pixel++)
          if (accumulators[p][o][pixel] > largest || -accumulators[p][o][pixel] > largest)
            largest = accumulators[p][o][pixel] < 0 ? -accumulators[p][o][pixel] : accumulators[p][o][pixel];
      case (o)
        1: begin quant_scale[o] = 1; quant_shift[o] = 1; end
        2: begin quant_scale[o] = 3; quant_shift[o] = 2; end
        3: begin quant_scale[o] = 1; quant_shift[o] = 0; end
        4: begin quant_scale[o] = 65535; quant_shift[o] = 31; end
        7: begin quant_scale[o] = $urandom_range(65535, 0); quant_shift[o] = $urandom_range(31, 0); end
        default: begin
          quant_scale[o] = $urandom_range(65535, 1) | (o == 5 ? 1 : 0);
          reach = longint'(largest) * quant_scale[o];
          quant_shift[o] = 0;
          while (quant_shift[o] < 31 && (reach >>> quant_shift[o]) > 180)
            quant_shift[o]++;
        end
      endcase
    end
  endtask

  // Generates a job's patches, queues their activation beats and expected result beats, and
  // counts the products with a nonzero activation for the throughput window.
  task automatic prepare_job(int job, int channels, int patches, bit relu, int bank, int mode,
                             bit keep_quant = 1'b0);
    int acc;
    int value;
    res_beat_t beat;
    if (bank_channels[bank] < channels)
      fail($sformatf("bench: job %0d needs %0d channels in bank %0d", job, channels, bank));
    make_halos(patches, channels, mode);
    for (int p = 0; p < patches; p++) begin
      job_products[p] = 0;
      for (int c = 0; c < channels; c++)
        for (int position = 0; position < n_positions; position++)
          if (halo[p][c][position] != 0)
            job_products[p] += OUTPUTS * taps_of(position / 10) * taps_of(position % 10);
      for (int o = 0; o < n_outputs; o++)
        for (int pixel = 0; pixel < n_pixels; pixel++) begin
          acc = 0;
          for (int c = 0; c < channels; c++)
            for (int t = 0; t < n_taps; t++)
              acc += int'(halo[p][c][(pixel / 8 + t / 3) * 10 + pixel % 8 + t % 3]) *
                     int'(weights[bank][c][o][t]);
          accumulators[p][o][pixel] = acc;
        end
    end
    if (!keep_quant)
      choose_quant(patches);
    ties = 0;
    saturated = 0;
    clipped = 0;
    for (int p = 0; p < patches; p++) begin
      for (int c = 0; c < channels; c++)
        for (int k = 0; k < n_act_beats; k++)
          act_queue.push_back(act_beat_of(job, p, c, k));
      for (int k = 0; k < n_result_beats; k++) begin
        beat.job = 16'(job);
        beat.patch = 16'(p);
        beat.beat = 5'(k);
        beat.last_of_job = (p == patches - 1 && k == RESULT_BEATS_PER_PATCH - 1);
        for (int j = 0; j < n_bytes; j++) begin
          value = requantize(accumulators[p][j % 8][2 * k + j / 8], quant_scale[j % 8], quant_shift[j % 8], relu);
          beat.data[8*j +: 8] = 8'(value);
        end
        res_expected.push_back(beat);
      end
    end
    $display("job %0d: %0d channels, %0d patches, relu %0d, weight bank %0d: %0d rounding ties, %0d saturated, %0d cut by relu",
             job, channels, patches, relu, bank, ties, saturated, clipped);
    for (int p = 0; p < patches; p++) begin
      if (patch_shape[p] != 0)
        $display("job %0d patch %0d: shape %0d, %0d accumulations", job, p, patch_shape[p], job_products[p]);
      patch_shape[p] = 0;
    end
  endtask

  // Queues a halo that a later act_first interrupts after the given number of beats.
  task automatic queue_partial_patch(int job, int channels, int beats);
    make_halos(1, channels, 1);
    for (int i = 0; i < beats; i++)
      act_queue.push_back(act_beat_of(job, 0, i / ACT_BEATS_PER_CHANNEL, i % ACT_BEATS_PER_CHANNEL));
  endtask

  task automatic program_job(int channels, int patches, bit relu, int bank);
    reg_write(REG_CHANNELS, channels);
    reg_write(REG_PATCHES, patches);
    reg_write(REG_OPTIONS, {30'd0, 1'(bank), relu});
    for (int o = 0; o < n_outputs; o++)
      reg_write(REG_QUANT + 12'(4 * o), {11'd0, 5'(quant_shift[o]), 16'(quant_scale[o])});
  endtask

  // START with a status read in the very next data phase
  task automatic start_job(int job);
    int start;
    int status;
    logic [31:0] value;
    step = $sformatf("start of job %0d", job);
    start = ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job);
    status = ahb_submit(1'b0, REG_STATUS, '0);
    ahb_check(start, 1'b0, "START");
    ahb_check(status, 1'b0, "status read after START");
    value = ahb_result[status];
    if (!value[BUSY])
      fail($sformatf("STATUS 0x%02h in the data phase after START: BUSY is not set", value));
    if (value[DONE])
      fail($sformatf("STATUS 0x%02h right after START: DONE still set", value));
  endtask

  task automatic wait_results(int job);
    step = $sformatf("results of job %0d", job);
    wait (res_job_done >= job);
  endtask

  // Waits for the job's last result, then for BUSY to fall with DONE
  task automatic finish_job(int job, bit report_done = 1'b1);
    logic [31:0] status;
    status_read(status);
    if (report_done && res_job_done < job && (!status[BUSY] || status[DONE]))
      fail($sformatf("STATUS 0x%02h while job %0d runs", status, job));
    wait_results(job);
    step = $sformatf("completion of job %0d", job);
    if (report_done) begin
      status_poll(BUSY, 1'b0, 60, status);
      if (!status[DONE])
        fail($sformatf("STATUS 0x%02h: BUSY cleared without DONE", status));
    end
    status_poll(ENGINE_ACTIVE, 1'b0, 60, status);
    if (!report_done) begin
      hclk_wait(20);
      status_read(status);
      if (status[DONE] || status[BUSY])
        fail($sformatf("STATUS 0x%02h: completion reported for a job started before hresetn", status));
    end
    reg_write(REG_STATUS, 32'h0000_000E);
    status_read(status);
    if (status[3:1] != 0)
      fail($sformatf("STATUS 0x%02h after clearing the sticky bits", status));
  endtask

  task automatic run_job(int job, int channels, int patches, bit relu, int bank, int mode);
    prepare_job(job, channels, patches, relu, bank, mode);
    program_job(channels, patches, relu, bank);
    start_job(job);
    finish_job(job);
  endtask

  // Both resets at their power-up minimum of six hclk periods. Transfers wait for the first
  // hclk edge after hresetn, and a weight beat and an activation beat of a job not yet started
  // are offered in the first clk cycle out of the internal reset.
  task automatic bring_up();
    logic [31:0] status;
    int first_read;
    int first_start;
    int first_write;
    int second_read;
    step = "bring-up";
    first_read = ahb_submit(1'b0, REG_STATUS, '0);
    first_start = ahb_submit(1'b1, REG_CONTROL, 32'd1);
    first_write = ahb_submit(1'b1, REG_IRQ_ENABLE, 32'h0000_000E);
    second_read = ahb_submit(1'b0, REG_IRQ_ENABLE, '0);
    void'(ahb_submit(1'b1, REG_IRQ_ENABLE, 32'd0));

    // Queued once the port registers hold their reset value
    clk_wait(4);
    queue_garbage_weights(2);
    act_queue.push_back(act_beat_of(1, 0, 0, 1));

    #(6.0 * hclk_period_ns - $realtime);
    release_rst_n();
    $display("power-up: hresetn low for six hclk edges, rst_n low until %0.3f ns", $realtime);
    wait (cycle == reset_rise_cycle + 3);
    @(negedge clk);
    #(period_ns * 0.1);
    if (!act_valid || !act_phase || !wgt_valid || wgt_first)
      fail("bench: no transfer offered in the first cycle after the power-up reset");

    ahb_check(first_read, 1'b0, "status read in the first cycle after hresetn");
    if (ahb_result[first_read] !== 32'h0000_0020)
      fail($sformatf("STATUS 0x%02h in the first cycle after hresetn, expected ENGINE_RESET alone",
                     ahb_result[first_read]));
    ahb_check(first_start, 1'b1, "START while ENGINE_RESET is set after power-up");
    ahb_check(first_write, 1'b0, "write in the second cycle after hresetn");
    ahb_check(second_read, 1'b0, "read in the third cycle after hresetn");
    if (ahb_result[second_read] !== 32'h0000_000E)
      fail($sformatf("IRQ_ENABLE reads 0x%08h after writing 0x0000000E", ahb_result[second_read]));

    status_poll(ENGINE_RESET, 1'b0, 40, status);
    if (status != 0)
      fail($sformatf("STATUS 0x%02h after both resets", status));
    act_withdraw = 1'b1;
    clk_wait(4);
  endtask

  task automatic check_info(output int lanes);
    logic [31:0] info;
    reg_read(REG_INFO, info);
    lanes = int'(info[7:0]);
    if (info[7:0] != 8'(LANES) || info[15:8] != 8'd28 || info[23:16] != 8'd8 || info[31:24] != 0)
      fail($sformatf("INFO reads 0x%08h", info));
  endtask

  task automatic expect_idle_ports(int cycles);
    int taken_before;
    taken_before = act_beats_taken;
    clk_wait(cycles);
    if (act_beats_taken != taken_before)
      fail("activation beats taken with no job");
  endtask

  task automatic final_checks();
    step = "end";
    clk_wait(200);
    if (res_expected.size() != 0)
      fail($sformatf("%0d expected result beats never came", res_expected.size()));
    if (wgt_queue.size() != 0)
      fail($sformatf("%0d weight beats never taken", wgt_queue.size()));
    if (act_queue.size() != 0)
      fail($sformatf("%0d activation beats never taken", act_queue.size()));
  endtask

  // TESTS
  task automatic test_workload();
    int lanes;
    int products;
    int length;
    real rate;
    check_info(lanes);
    queue_weights(0, 16, 0);
    wait_weights_taken();
    window_job = 1;
    window_patches = 20;
    prepare_job(1, 16, 20, 1'b0, 0, 0);
    products = 0;
    for (int p = 3; p <= window_patches - 2; p++)
      products += job_products[p];
    program_job(16, 20, 1'b0, 0);
    start_job(1);
    finish_job(1);
    length = window_close - window_open;
    if (window_open < 0 || length <= 0) begin
      fail("throughput window not seen");
      length = 1;
    end
    rate = real'(products) / real'(length);
    $display("throughput window: clk cycles %0d to %0d (%0d cycles), patches 3 to %0d (%0d patches), %0d accumulations",
             window_open, window_close, length, window_patches - 2, window_patches - 4, products);
    $display("FIGURE accumulations_per_cycle %0.2f", rate);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // Patches with no activation at all, with an empty end of halo, and with banks that get
  // no product; job 4 ends on two empty patches
  task automatic test_layers();
    int lanes;
    check_info(lanes);
    queue_weights(0, 3, 32'h1111_1111);
    wait_weights_taken();
    patch_shape[1] = SHAPE_ZERO;
    patch_shape[3] = SHAPE_TAIL;
    prepare_job(1, 3, 4, 1'b0, 0, 3);
    program_job(3, 4, 1'b0, 0);
    start_job(1);
    queue_weights(1, 8, 32'h4010_2301);
    finish_job(1);
    wait_weights_taken();
    patch_shape[0] = SHAPE_CORNERS;
    patch_shape[2] = SHAPE_LATTICE;
    run_job(2, 8, 4, 1'b1, 1, 1);
    queue_weights(0, 28, 32'h0010_4032, 25);
    wait_weights_taken();
    patch_shape[2] = SHAPE_TAIL;
    run_job(3, 28, 3, 1'b0, 0, 2);
    patch_shape[1] = SHAPE_ZERO;
    patch_shape[2] = SHAPE_ZERO;
    run_job(4, 8, 3, 1'b0, 1, 3);
  endtask

  task automatic test_backpressure();
    int lanes;
    check_info(lanes);
    wgt_gap_percent = 40;
    act_gap_percent = 30;
    queue_weights(1, 8, 32'h0000_0000);
    wait_weights_taken();
    prepare_job(1, 8, 12, 1'b1, 1, 1);
    program_job(8, 12, 1'b1, 1);
    res_stall_until = cycle + 3000;
    start_job(1);
    step = "results after the long stall";
    wait (res_beats_taken >= 40);
    res_ready_percent = 55;
    wait (res_beats_taken >= 160);
    res_stall_until = cycle + 1200;
    res_ready_percent = 80;
    finish_job(1);
    res_ready_percent = 100;
  endtask

  // The activation source finishes the halo it was sending and drops the rest, and the
  // weight source gives up the group it was sending
  task automatic drop_sources_at_reset(int next_job);
    act_beat_t leftover[$];
    foreach (act_queue[i]) begin
      if (act_queue[i].first)
        break;
      leftover.push_back(act_queue[i]);
    end
    act_queue.delete();
    foreach (leftover[i]) begin
      leftover[i].job = 16'(next_job);
      act_queue.push_back(leftover[i]);
    end
    repeat (3)
      act_queue.push_back(act_beat_of(next_job, 0, 0, 1));
    if (act_offered.first)
      act_withdraw = 1'b1;
    wgt_queue.delete();
    wgt_withdraw = 1'b1;
    wgt_gap_percent = 0;
    bank_channels[1] = 0;
    queue_garbage_weights(6);
  endtask

  // rst_n rises so that the first cycle out of the internal reset is an activation-phase cycle
  task automatic release_rst_n();
    @(negedge clk);
    #(period_ns * 0.3);
    if (act_phase) begin
      @(negedge clk);
      #(period_ns * 0.3);
    end
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  task automatic check_first_cycle_after_rst_n(int idle_cycles = 100);
    step = "first cycles after rst_n";
    wait (cycle == reset_rise_cycle + 3);
    @(negedge clk);
    #(period_ns * 0.1);
    if (!act_valid || !act_phase || !wgt_valid || wgt_first)
      fail("bench: no transfer attempted in the first cycle after the reset");
    expect_idle_ports(idle_cycles);
  endtask

  // rst_n low across exactly the given number of rising clk edges in mid-job. The first
  // cycle out of the internal reset is an activation-phase cycle, and the first clk edge that
  // samples rst_n low falls in the given quarter of the hclk period after an hclk edge, because
  // the register domain sees the compute domain's state only on hclk edges.
  task automatic short_reset(int job, int edges, int quarter);
    logic [31:0] status;
    int reads[$];
    int seen;
    int beats_before;
    int best;
    real edge_ns;
    real target;
    real phase;
    beats_before = res_beats_taken;
    step = "traffic before rst_n";
    wait (res_beats_taken >= beats_before + 44);
    wgt_gap_percent = 50;
    queue_weights(1, 8, 32'h0000_0000);
    clk_wait(30);

    // Back-to-back status reads, one an hclk cycle, across the pulse and its crossing
    for (int i = 0; i < 40; i++)
      reads.push_back(ahb_submit(1'b0, REG_STATUS, '0));
    hclk_wait(2);
    @(negedge clk);
    #(period_ns * 0.37);
    if (act_phase != (edges % 2 == 1)) begin
      @(negedge clk);
      #(period_ns * 0.37);
    end
    target = (real'(quarter) + 0.5) * hclk_period_ns / 4.0;
    edge_ns = clk_rise_ns + period_ns;
    best = 0;
    for (int k = 1; k < 8; k++)
      if (phase_distance(phase_in(edge_ns + 2 * k * period_ns, hclk_rise_ns, hclk_period_ns), target, hclk_period_ns) <
          phase_distance(phase_in(edge_ns + 2 * best * period_ns, hclk_rise_ns, hclk_period_ns), target, hclk_period_ns))
        best = k;
    if (best > 0) begin
      repeat (2 * best) @(negedge clk);
      #(period_ns * 0.37);
    end
    phase = phase_in(clk_rise_ns + period_ns, hclk_rise_ns, hclk_period_ns);

    step = $sformatf("rst_n low across %0d clk edges", edges);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_next_job = job + 1;
    repeat (edges)
      @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    $display("rst_n low across %0d clk edges, clk cycles %0d to %0d, first edge %0.3f ns after an hclk edge, with %0d result beats taken",
             edges, reset_fall_cycle, reset_rise_cycle, phase, res_beats_taken);
    check_first_cycle_after_rst_n();

    step = $sformatf("register port after rst_n across %0d clk edges", edges);
    seen = 0;
    foreach (reads[i]) begin
      ahb_check(reads[i], 1'b0, "status read around the rst_n pulse");
      if (ahb_result[reads[i]][ENGINE_RESET])
        seen++;
    end
    if (seen == 0)
      fail("ENGINE_RESET never read as set in 40 status reads around the rst_n pulse");
    status_poll(ENGINE_RESET, 1'b0, 40, status);
    if (status[BUSY] || !status[ABORTED] || status[DONE])
      fail($sformatf("STATUS 0x%02h after the rst_n pulse: expected ABORTED without BUSY or DONE", status));
    hclk_wait(2);
    if (irq !== 1'b1)
      fail("irq low after the rst_n pulse with ABORTED enabled");
    reg_expect(REG_CHANNELS, 32'd8, "CHANNELS through the rst_n pulse");
    reg_write(REG_STATUS, 32'h0000_000E);
    irq_expect(1'b0, "clearing the sticky bits");

    // Weights reloaded for the next job
    queue_weights(0, 8, 32'h0104_0000);
    wait_weights_taken();
  endtask

  task automatic test_compute_reset();
    logic [31:0] status;
    int lanes;
    int job;
    int start_of_reset;
    check_info(lanes);
    reg_write(REG_IRQ_ENABLE, 32'h0000_000A);
    queue_weights(0, 8, 32'h0000_0000);
    wait_weights_taken();

    // The second seed uses the shortest pulses, across one clk edge and then across two, each
    // at four hclk phases. A new job follows every pulse, and the one after the last pulse of
    // each width runs to its end.
    if (seed == 2) begin
      job = 1;
      for (int i = 0; i < 8; i++) begin
        prepare_job(job, 8, 4, 1'b0, 0, 1);
        program_job(8, 4, 1'b0, 0);
        start_job(job);
        short_reset(job, 1 + i / 4, i % 4);
        job++;
        if (i % 4 == 3) begin
          run_job(job, 8, 3, 1'b1, 0, 1);
          job++;
        end
      end
      return;
    end

    prepare_job(1, 8, 6, 1'b0, 0, 1);
    program_job(8, 6, 1'b0, 0);
    start_job(1);

    // Reset in mid-job, with a kernel group half-way into the other bank
    step = "traffic before rst_n";
    wait (res_beats_taken >= 44);
    wgt_gap_percent = 50;
    queue_weights(1, 8, 32'h0000_0000);
    clk_wait(30);
    @(negedge clk);
    #(period_ns * 0.37);
    step = "rst_n low";
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    start_of_reset = cycle;
    $display("rst_n falls in clk cycle %0d with %0d result beats and %0d activation beats taken",
             cycle, res_beats_taken, act_beats_taken);
    reset_next_job = 2;

    status_poll(ENGINE_RESET, 1'b1, 40, status);
    if (status[BUSY] || !status[ABORTED] || status[DONE])
      fail($sformatf("STATUS 0x%02h in the compute reset: expected ABORTED without BUSY or DONE", status));
    hclk_wait(2);
    if (irq !== 1'b1)
      fail("irq low with ABORTED set and enabled");
    reg_write(REG_CONTROL, 32'd1, 1'b1);
    reg_read(REG_STATUS, status);
    if (status[BUSY] || status[REFUSED] || !status[ENGINE_RESET])
      fail($sformatf("STATUS 0x%02h after START in the compute reset", status));
    reg_expect(REG_CHANNELS, 32'd8, "CHANNELS through the compute reset");
    wait (cycle >= start_of_reset + 20);

    release_rst_n();
    $display("rst_n rises in clk cycle %0d; the first cycle out of reset is %0d", cycle, cycle + 3);
    check_first_cycle_after_rst_n();

    status_poll(ENGINE_RESET, 1'b0, 40, status);
    if (!status[ABORTED] || status[BUSY])
      fail($sformatf("STATUS 0x%02h after the compute reset", status));
    reg_write(REG_STATUS, 32'h0000_0008);
    irq_expect(1'b0, "clearing ABORTED");

    // Resets that meet a START
    reset_in_start_data_phase();
    job = 2;
    reset_in_start_handshake(job);

    // Fresh job on reloaded weights
    queue_weights(0, 8, 32'h0104_0000);
    wait_weights_taken();
    prepare_job(job, 8, 4, 1'b1, 0, 1);
    program_job(8, 4, 1'b1, 0);
    start_job(job);
    finish_job(job);
  endtask

  // rst_n is placed so that the register port first takes the compute side as in reset on the
  // hclk edge between START's address and data phases. It is low across a single clk edge, the
  // shortest reset, whose acknowledge leaves the register port on the edge that ends START's
  // data phase, where a request raised by START would leave too.
  task automatic reset_in_start_data_phase();
    int start;
    int read;
    real rise_ns;
    real edge_ns;
    step = "ENGINE_RESET rising in the data phase of START";
    @(negedge hclk);
    #0.2;
    rise_ns = hclk_rise_ns;
    edge_ns = clk_rise_ns;
    while (edge_ns < rise_ns + 2.0 * hclk_period_ns + 0.3)
      edge_ns += period_ns;
    if (edge_ns > rise_ns + 3.0 * hclk_period_ns - 0.3)
      fail("bench: no clk edge inside the planned hclk cycle");
    #(edge_ns - 3.4 * period_ns - $realtime);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_next_job = act_job_open + 1;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;

    // Submitted after the next falling hclk edge, START has its address phase sampled on the
    // hclk edge after the one that first samples the internal reset
    #(rise_ns + 2.5 * hclk_period_ns + 0.2 - $realtime);
    start = ahb_submit(1'b1, REG_CONTROL, 32'd1);
    read = ahb_submit(1'b0, REG_STATUS, '0);
    ahb_check(start, 1'b0, "START with ENGINE_RESET rising in its data phase");
    if ($realtime < rise_ns + 4.0 * hclk_period_ns || $realtime > rise_ns + 5.0 * hclk_period_ns)
      fail("bench: the data phase of START is not in the planned hclk cycle");
    ahb_check(read, 1'b0, "status read in the data phase of START");
    if (ahb_result[read] !== 32'h0000_0028)
      fail($sformatf("STATUS 0x%02h in the data phase of START with ENGINE_RESET rising, expected ENGINE_RESET and ABORTED alone",
                     ahb_result[read]));
    $display("rst_n low across one clk edge in clk cycle %0d, the internal reset %0.3f ns before the hclk edge that ends START's address phase",
             reset_fall_cycle, rise_ns + 3.0 * hclk_period_ns - edge_ns);
  endtask

  // A second rst_n while START crosses to the compute side. First the START that follows the
  // first status read with ENGINE_RESET clear, with rst_n right behind its response, then
  // STARTs at a fixed place with rst_n from four clk cycles before the end of their data phase
  // to eight after it, across one or two clk edges. Every job is withdrawn, or lost with its
  // first beats, and leaves ABORTED without BUSY, DONE or ENGINE_ACTIVE.
  task automatic reset_in_start_handshake(inout int job);
    logic [31:0] status;
    int start;
    int read;
    bit started;
    int tries;
    int offsets[9] = '{-4, -3, -2, -1, 0, 1, 2, 4, 8};
    real start_end_ns;

    step = "first START after ENGINE_RESET clears";
    started = 1'b0;
    tries = 0;
    for (; tries < 40 && !started; tries++) begin
      read = ahb_submit(1'b0, REG_STATUS, '0);
      start = ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job);
      ahb_wait(start);
      status = ahb_result[read];
      started = !ahb_error[start];
      if (status[BUSY] || status[DONE] || !status[ABORTED] || status[ENGINE_ACTIVE])
        fail($sformatf("STATUS 0x%02h after START met ENGINE_RESET in its data phase: expected ABORTED without BUSY, DONE or ENGINE_ACTIVE",
                       status));
      if (!status[ENGINE_RESET] && !started)
        fail("START refused right after a status read with ENGINE_RESET clear");
    end
    if (!started) begin
      fail("START refused for 40 tries after the compute reset");
      return;
    end
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_next_job = job + 1;
    repeat (2)
      @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    $display("job %0d: START taken after %0d refused, rst_n across two clk edges from clk cycle %0d, right after its response",
             job, tries - 1, reset_fall_cycle);
    status_poll(ENGINE_RESET, 1'b1, 40, status);
    job++;

    foreach (offsets[i]) begin
      step = $sformatf("rst_n %0d clk cycles from the end of START's data phase", offsets[i]);
      status_poll(ENGINE_RESET, 1'b0, 60, status);
      if (status[BUSY] || status[DONE] || !status[ABORTED] || status[ENGINE_ACTIVE])
        fail($sformatf("STATUS 0x%02h after rst_n in the start handshake: expected ABORTED without BUSY, DONE or ENGINE_ACTIVE",
                       status));
      reg_write(REG_STATUS, 32'h0000_0008);

      // Submitted just after a falling hclk edge with the bus idle, START's data phase ends on
      // the third rising hclk edge from the last one
      @(negedge hclk);
      #0.2;
      start_end_ns = hclk_rise_ns + 3.0 * hclk_period_ns;
      start = ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job);
      read = ahb_submit(1'b0, REG_STATUS, '0);
      #(start_end_ns + real'(offsets[i]) * period_ns - $realtime);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      reset_fall_cycle = cycle;
      reset_next_job = job + 1;
      $display("job %0d: rst_n falls %0.3f ns from the end of START's data phase, across %0d clk edges",
               job, $realtime - start_end_ns, 1 + i % 2);
      repeat (1 + i % 2)
        @(posedge clk);
      #(period_ns * 0.2);
      rst_n = 1'b1;
      reset_rise_cycle = cycle;
      ahb_check(start, 1'b0, "START just before rst_n");
      ahb_check(read, 1'b0, "status read in the data phase of START");
      if (!ahb_result[read][BUSY] || ahb_result[read][ENGINE_RESET])
        fail($sformatf("STATUS 0x%02h in the data phase of START before rst_n", ahb_result[read]));
      status_poll(ENGINE_RESET, 1'b1, 40, status);
      job++;
    end

    step = "after rst_n in the start handshake";
    status_poll(ENGINE_RESET, 1'b0, 60, status);
    if (status[BUSY] || status[DONE] || !status[ABORTED] || status[ENGINE_ACTIVE])
      fail($sformatf("STATUS 0x%02h after rst_n in the start handshake: expected ABORTED without BUSY, DONE or ENGINE_ACTIVE",
                     status));
    reg_write(REG_STATUS, 32'h0000_0008);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    int lanes;
    int write_ticket;
    int tickets[$];
    check_info(lanes);
    queue_weights(1, 16, 32'h0000_0000);
    wait_weights_taken();
    reg_write(REG_IRQ_ENABLE, 32'h0000_000E);
    prepare_job(1, 16, 6, 1'b1, 1, 1);
    program_job(16, 6, 1'b1, 1);
    start_job(1);
    step = "traffic before hresetn";
    wait (res_beats_taken >= 48);

    // hresetn in the data phase of a write, then a write and reads from the first edge after
    step = "hresetn";
    write_ticket = ahb_submit(1'b1, REG_IRQ_ENABLE, 32'h0000_0002, 3'd2, 2'b10, 1'b1, 0, 5);
    tickets.push_back(ahb_submit(1'b1, REG_IRQ_ENABLE, 32'h0000_0004));
    tickets.push_back(ahb_submit(1'b0, REG_IRQ_ENABLE, '0));
    tickets.push_back(ahb_submit(1'b0, REG_CHANNELS, '0));
    tickets.push_back(ahb_submit(1'b0, REG_PATCHES, '0));
    tickets.push_back(ahb_submit(1'b0, REG_OPTIONS, '0));
    for (int o = 0; o < n_outputs; o++)
      tickets.push_back(ahb_submit(1'b0, REG_QUANT + 12'(4 * o), '0));
    tickets.push_back(ahb_submit(1'b0, REG_STATUS, '0));
    ahb_wait(write_ticket);
    if (!ahb_abandoned[write_ticket])
      fail("bench: hresetn did not fall in the data phase");
    foreach (tickets[i])
      ahb_check(tickets[i], 1'b0, "transfer after hresetn");
    if (ahb_result[tickets[1]] !== 32'h0000_0004)
      fail($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads 0x%08h", ahb_result[tickets[1]]));
    for (int i = 2; i < tickets.size() - 1; i++)
      if (ahb_result[tickets[i]] !== 32'd0)
        fail($sformatf("configuration register %0d reads 0x%08h after hresetn", i - 2, ahb_result[tickets[i]]));
    status = ahb_result[tickets[tickets.size() - 1]];
    if (status[BUSY] || status[DONE] || status[REFUSED] || status[ABORTED] || !status[ENGINE_ACTIVE])
      fail($sformatf("STATUS 0x%02h after hresetn in mid-job: expected ENGINE_ACTIVE alone", status));

    // START is refused with ERROR while the old job runs
    reg_write(REG_CHANNELS, 32'd8);
    reg_write(REG_PATCHES, 32'd1);
    reg_write(REG_CONTROL, 32'd1, 1'b1);
    reg_write(REG_CONTROL, 32'd0, 1'b1);
    reg_read(REG_STATUS, status);
    if (status[BUSY] || status[REFUSED])
      fail($sformatf("STATUS 0x%02h after START during the old job", status));
    finish_job(1, 1'b0);
    if (irq !== 1'b0)
      fail("irq high after a job that hresetn cut off from the register port");

    // Normal service afterwards
    prepare_job(2, 16, 2, 1'b0, 1, 1);
    program_job(16, 2, 1'b0, 1);
    start_job(2);
    wait_results(2);
    status_poll(BUSY, 1'b0, 60, status);
    if (!status[DONE])
      fail($sformatf("STATUS 0x%02h after job 2", status));
    if (irq !== 1'b0)
      fail("irq high with DONE not enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    irq_expect(1'b1, "enabling DONE");
    reg_write(REG_STATUS, 32'h0000_0002);
    irq_expect(1'b0, "clearing DONE");
  endtask

  // hresetn low at the given number of hclk edges after the edge that ends the data phase of
  // START, which is placed in the given third of the clk period before a clk edge. The job goes
  // on with the configuration written before START.
  task automatic hresetn_after_start(int job, int gap, int reset_cycles, int third);
    logic [31:0] status;
    int start;
    int cut;
    int control;
    int tickets[$];
    real start_end_ns;
    real clk_gap;
    bit placed;
    int deadline;
    prepare_job(job, 8, 2, 1'(job), 0, 1);
    program_job(8, 2, 1'(job), 0);
    step = $sformatf("hresetn %0d hclk cycles after START", gap + 1);

    // Submitted just after a falling hclk edge with the bus idle, START has its address phase
    // in the next hclk cycle and its data phase in the one after
    placed = 1'b0;
    for (int tries = 0; tries < 40 && !placed; tries++) begin
      @(negedge hclk);
      #0.2;
      start_end_ns = hclk_rise_ns + 3.0 * hclk_period_ns;
      clk_gap = phase_in(clk_rise_ns, start_end_ns, period_ns);
      placed = clk_gap >= real'(third) * period_ns / 3.0 && clk_gap < real'(third + 1) * period_ns / 3.0;
    end
    if (!placed)
      fail("bench: START not placed in the planned third of the clk period");
    start = ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job);
    for (int i = 0; i < gap; i++)
      void'(ahb_submit(1'b0, REG_STATUS, '0, 3'd2, 2'b00));
    cut = ahb_submit(1'b0, REG_STATUS, '0, 3'd2, 2'b10, 1'b1, 0, reset_cycles);
    ahb_wait(start);
    if ($realtime <= start_end_ns - hclk_period_ns || $realtime >= start_end_ns)
      fail("bench: the data phase of START is not in the planned hclk cycle");
    $display("job %0d: START's data phase ends %0.3f ns before a clk edge, hresetn low %0d hclk cycles later for %0d cycles",
             job, clk_gap, gap + 1, reset_cycles);

    // From the first cycle after hresetn
    tickets.push_back(ahb_submit(1'b0, REG_CHANNELS, '0));
    tickets.push_back(ahb_submit(1'b0, REG_PATCHES, '0));
    tickets.push_back(ahb_submit(1'b0, REG_OPTIONS, '0));
    tickets.push_back(ahb_submit(1'b0, REG_IRQ_ENABLE, '0));
    for (int o = 0; o < n_outputs; o++)
      tickets.push_back(ahb_submit(1'b0, REG_QUANT + 12'(4 * o), '0));
    tickets.push_back(ahb_submit(1'b0, REG_STATUS, '0));
    control = ahb_submit(1'b1, REG_CONTROL, 32'd1);
    ahb_check(start, 1'b0, "START");
    ahb_wait(cut);
    if (!ahb_abandoned[cut])
      fail("bench: hresetn did not fall in the data phase");
    foreach (tickets[i])
      ahb_check(tickets[i], 1'b0, "read after hresetn");
    for (int i = 0; i < tickets.size() - 1; i++)
      if (ahb_result[tickets[i]] !== 32'd0)
        fail($sformatf("register read %0d after hresetn gives 0x%08h", i, ahb_result[tickets[i]]));
    status = ahb_result[tickets[tickets.size() - 1]];
    if (status[3:0] != 0 || status[ENGINE_RESET])
      fail($sformatf("STATUS 0x%02h after hresetn", status));
    ahb_check(control, 1'b1, "START while the job from before hresetn runs");

    // CONTROL is refused for as long as the old job has results to give
    step = $sformatf("job %0d after hresetn", job);
    deadline = cycle + 4000;
    while (res_job_done < job) begin
      control = ahb_submit(1'b1, REG_CONTROL, 32'd0);
      ahb_check(control, 1'b1, "CONTROL write while the job from before hresetn runs");
      hclk_wait(10);
      if (cycle > deadline) begin
        fail($sformatf("job %0d from before hresetn has not completed in 4000 clk cycles", job));
        finish_run();
      end
    end
    finish_job(job, 1'b0);
    if (irq !== 1'b0)
      fail("irq high after a job that hresetn cut off from the register port");
  endtask

  task automatic test_fabric_reset_at_start();
    logic [31:0] status;
    int lanes;
    check_info(lanes);
    queue_weights(0, 8, 32'h0000_0000);
    wait_weights_taken();
    reg_write(REG_IRQ_ENABLE, 32'h0000_000E);
    hresetn_after_start(1, 0, 5, 0);
    hresetn_after_start(2, 0, 1, 1);
    hresetn_after_start(3, 0, 2, 2);
    hresetn_after_start(4, 1, 1, 2);
    hresetn_after_start(5, 2, 2, 2);

    // Normal service afterwards
    step = "job after the resets";
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    prepare_job(6, 8, 2, 1'b1, 0, 1);
    program_job(8, 2, 1'b1, 0);
    start_job(6);
    wait_results(6);
    status_poll(BUSY, 1'b0, 60, status);
    if (!status[DONE])
      fail($sformatf("STATUS 0x%02h after job 6", status));
    irq_expect(1'b1, "DONE of job 6");
    reg_write(REG_STATUS, 32'h0000_0002);
    irq_expect(1'b0, "clearing DONE");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    int lanes;
    int first;
    int second;
    int third;
    int fourth;
    check_info(lanes);

    // Reset values and field masks
    step = "reset values";
    reg_expect(REG_CONTROL, 32'd0, "CONTROL");
    reg_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
    reg_expect(REG_CHANNELS, 32'd0, "CHANNELS reset");
    reg_expect(REG_PATCHES, 32'd0, "PATCHES reset");
    reg_expect(REG_OPTIONS, 32'd0, "OPTIONS reset");
    for (int o = 0; o < n_outputs; o++)
      reg_expect(REG_QUANT + 12'(4 * o), 32'd0, "QUANT reset");
    step = "field masks";
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000E, "IRQ_ENABLE fields");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    reg_write(REG_CHANNELS, 32'hFFFF_FFFF);
    reg_expect(REG_CHANNELS, 32'h0000_003F, "CHANNELS fields");
    reg_write(REG_PATCHES, 32'hFFFF_FFFF);
    reg_expect(REG_PATCHES, 32'h0000_FFFF, "PATCHES fields");
    reg_write(REG_OPTIONS, 32'hFFFF_FFFF);
    reg_expect(REG_OPTIONS, 32'h0000_0003, "OPTIONS fields");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'd0, "CONTROL without START");
    for (int o = 0; o < n_outputs; o++) begin
      value = $urandom;
      first = ahb_submit(1'b1, REG_QUANT + 12'(4 * o), value);
      second = ahb_submit(1'b0, REG_QUANT + 12'(4 * o), '0);
      ahb_check(first, 1'b0, "QUANT write");
      ahb_check(second, 1'b0, "QUANT read after write");
      if (ahb_result[second] !== (value & 32'h001F_FFFF))
        fail($sformatf("QUANT[%0d] read in the next data phase gives 0x%08h after writing 0x%08h",
                       o, ahb_result[second], value));
    end

    // Error responses, each without effect
    step = "error responses";
    reg_write(REG_CHANNELS, 32'd5);
    reg_write(REG_INFO, 32'h0000_0010, 1'b1);
    check_info(lanes);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        first = ahb_submit(1'b1, REG_CHANNELS, 32'd9, 3'(size));
        second = ahb_submit(1'b0, REG_CHANNELS, '0, 3'(size));
        ahb_check(first, 1'b1, $sformatf("write of size %0d", size));
        ahb_check(second, 1'b1, $sformatf("read of size %0d", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(REG_CHANNELS + 12'(offset), 32'd9, 1'b1);
      reg_read(REG_CHANNELS + 12'(offset), value, 1'b1);
    end
    begin
      logic [11:0] unmapped[6] = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
        reg_read(unmapped[i], value, 1'b1);
      end
    end
    reg_expect(REG_CHANNELS, 32'd5, "CHANNELS after refused writes");

    // Idle, busy and unselected cycles take nothing
    first = ahb_submit(1'b1, REG_CHANNELS, 32'd7, 3'd2, 2'b00);
    second = ahb_submit(1'b1, REG_CHANNELS, 32'd7, 3'd2, 2'b01);
    ahb_check(first, 1'b0, "IDLE");
    ahb_check(second, 1'b0, "BUSY");
    first = ahb_submit(1'b1, REG_CHANNELS, 32'd7, 3'd2, 2'b10, 1'b0);
    ahb_check(first, 1'b0, "unselected");
    reg_expect(REG_CHANNELS, 32'd5, "CHANNELS after idle cycles");

    // Refused jobs, with the next job's activations already offered
    step = "refused jobs";
    queue_weights(0, 3, 32'h0000_0000);
    wait_weights_taken();
    prepare_job(1, 3, 6, 1'b1, 0, 1);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    begin
      int bad_channels[4] = '{29, 0, 63, 28};
      int bad_patches[4] = '{1, 3, 2, 0};
      foreach (bad_channels[i]) begin
        reg_write(REG_CHANNELS, bad_channels[i]);
        reg_write(REG_PATCHES, bad_patches[i]);
        first = ahb_submit(1'b1, REG_CONTROL, 32'd1);
        second = ahb_submit(1'b0, REG_STATUS, '0);
        ahb_check(first, 1'b0, "refused START");
        ahb_check(second, 1'b0, "status after refused START");
        status = ahb_result[second];
        if (status[5:0] != 6'b000100)
          fail($sformatf("STATUS 0x%02h after START with %0d channels and %0d patches", status,
                         bad_channels[i], bad_patches[i]));
        if (irq !== 1'b0)
          fail("irq high with REFUSED not enabled");
        if (i == 0) begin
          reg_write(REG_STATUS, 32'h0000_0002);
          reg_expect(REG_STATUS, 32'h0000_0004, "REFUSED after writing 1 to DONE");
          reg_write(REG_IRQ_ENABLE, 32'h0000_0004);
          irq_expect(1'b1, "enabling REFUSED");
          reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
          irq_expect(1'b0, "disabling REFUSED");
        end
        reg_write(REG_STATUS, 32'h0000_0004);
        reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after clearing REFUSED");
      end
    end
    expect_idle_ports(60);
    reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after the refused jobs");

    // A job, with writes during it
    step = "job with register traffic";
    program_job(3, 6, 1'b1, 0);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    start_job(1);
    reg_write(REG_QUANT, 32'h0010_0001, 1'b1);
    reg_write(REG_CHANNELS, 32'd4, 1'b1);
    reg_write(REG_PATCHES, 32'd9, 1'b1);
    reg_write(REG_OPTIONS, 32'd0, 1'b1);
    reg_write(REG_CONTROL, 32'd1, 1'b1);
    reg_write(REG_CONTROL, 32'd0, 1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h0000_000E);
    reg_write(REG_STATUS, 32'h0000_000F);
    reg_expect(REG_CHANNELS, 32'd3, "CHANNELS written during the job");
    reg_expect(REG_PATCHES, 32'd6, "PATCHES written during the job");
    reg_expect(REG_OPTIONS, 32'd1, "OPTIONS written during the job");
    reg_expect(REG_QUANT, {11'd0, 5'(quant_shift[0]), 16'(quant_scale[0])}, "QUANT written during the job");
    status_poll(ENGINE_ACTIVE, 1'b1, 40, status);
    if (!status[BUSY])
      fail($sformatf("STATUS 0x%02h during the job", status));
    wait_results(1);
    status_poll(BUSY, 1'b0, 60, status);
    if (!status[DONE])
      fail($sformatf("STATUS 0x%02h after the job", status));
    hclk_wait(2);
    if (irq !== 1'b1)
      fail("irq low with DONE set and enabled");
    reg_write(REG_STATUS, 32'h0000_0000);
    status_read(status);
    if (status[3:0] != 4'b0010)
      fail($sformatf("STATUS 0x%02h after writing 0 to it with DONE set", status));
    reg_write(REG_STATUS, 32'h0000_0002);
    irq_expect(1'b0, "clearing DONE");
    status_poll(ENGINE_ACTIVE, 1'b0, 60, status);

    // Back-to-back: an ERROR, then a write and a read that must go through
    first = ahb_submit(1'b1, REG_INFO, 32'd1);
    second = ahb_submit(1'b1, REG_PATCHES, 32'd2);
    ahb_check(first, 1'b1, "INFO write before a write");
    ahb_check(second, 1'b0, "write after an ERROR");
    reg_expect(REG_PATCHES, 32'd2, "PATCHES written after an ERROR");

    // Writes of the read-only ENGINE_RESET beside START
    step = "writes to ENGINE_RESET around START";
    prepare_job(2, 3, 2, 1'b0, 0, 3);
    program_job(3, 2, 1'b0, 0);
    first = ahb_submit(1'b1, REG_STATUS, 32'h0000_0020);
    second = ahb_submit(1'b1, REG_CONTROL, 32'h0000_0021, 3'd2, 2'b10, 1'b1, 2);
    third = ahb_submit(1'b1, REG_STATUS, 32'h0000_0020);
    fourth = ahb_submit(1'b0, REG_STATUS, '0);
    ahb_check(first, 1'b0, "STATUS write of ENGINE_RESET before START");
    ahb_check(second, 1'b0, "START with bit 5 set");
    ahb_check(third, 1'b0, "STATUS write of ENGINE_RESET in the data phase of START");
    ahb_check(fourth, 1'b0, "status read after START");
    status = ahb_result[fourth];
    if (!status[BUSY] || status[DONE] || status[ABORTED] || status[ENGINE_RESET])
      fail($sformatf("STATUS 0x%02h after START among writes of ENGINE_RESET", status));
    finish_job(2);
  endtask

  task automatic test_restart();
    int lanes;
    check_info(lanes);
    queue_weights(0, 16, 32'h0000_0000);
    wait_weights_taken();

    // Job 1: interrupted halos before its first patch and between patches
    queue_partial_patch(1, 16, 40);
    begin
      act_beat_t tail[$];
      int cut;
      cut = act_queue.size() + 3 * 7 * 16;
      prepare_job(1, 16, 5, 1'b0, 0, 1);
      for (int i = cut; i < act_queue.size(); i++)
        tail.push_back(act_queue[i]);
      while (act_queue.size() > cut)
        void'(act_queue.pop_back());
      queue_partial_patch(1, 16, 7 * 16 - 1);
      foreach (tail[i])
        act_queue.push_back(tail[i]);
    end
    program_job(16, 5, 1'b0, 0);
    start_job(1);

    // A group for the other bank goes in during the job, one for the job's bank waits
    step = "kernel group for the idle bank";
    queue_weights(1, 16, 32'h0000_0000);
    wait_weights_taken();
    if (res_job_done >= 1)
      fail("kernel group for the idle bank not taken while job 1 ran");
    step = "kernel group for the running bank";
    queue_weights(0, 16, 32'h2000_0001, 0, 1);
    finish_job(1);
    wait_weights_taken();
    $display("weight beats for the running job's bank taken before it completed: %0d", wgt_held_taken);
    run_job(2, 16, 2, 1'b1, 1, 1);
    run_job(3, 16, 2, 1'b0, 0, 1);
  endtask

  // SHORT RESET PULSES
  int pulse_reads[$];
  int job_first_beat = 0;
  real start_answer_ns = 0.0;

  // rst_n falls 200 ps before the given clk edge and rises 200 ps after the last edge of the
  // pulse, so it is low across exactly the given number of edges
  task automatic pulse_rst_n_at(real edge_ns, int edges, int next_job);
    #(edge_ns - 0.2 - $realtime);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_next_job = next_job;
    repeat (edges)
      @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  // The pulse starts at the next clk edge, or at the one after, so that R + 3 is an
  // activation-phase cycle
  task automatic pulse_rst_n(int edges, int next_job);
    real edge_ns;
    @(negedge clk);
    #(period_ns * 0.1);
    edge_ns = clk_rise_ns + period_ns;
    if (act_phase != (edges % 2 == 1))
      edge_ns += period_ns;
    pulse_rst_n_at(edge_ns, edges, next_job);
  endtask

  // Back-to-back status reads, one an hclk cycle, over the pulse and its handshake
  task automatic queue_pulse_reads(int count);
    pulse_reads.delete();
    for (int i = 0; i < count; i++)
      pulse_reads.push_back(ahb_submit(1'b0, REG_STATUS, '0));
  endtask

  // Every ready and valid output is still low in R + 3. From R + 4, with no job, wgt_ready
  // is high in every cycle and act_ready and res_valid stay low. With offered set, both
  // sources must have a beat waiting in R + 3.
  task automatic check_ports_after_pulse(int idle_cycles, bit offered = 1'b1);
    int taken_before;
    int weight_low;
    int first_weight_low;
    int results;
    int first_result;
    int activations;
    step = "ports after the rst_n pulse";
    wait (cycle >= reset_rise_cycle + 3);
    if (cycle != reset_rise_cycle + 3)
      fail("bench: the port checks began after R + 3");
    @(negedge clk);
    #(period_ns * 0.1);
    if (offered && (!act_valid || !act_phase || !wgt_valid || wgt_first))
      fail("bench: no transfer attempted in the first cycle after the reset");
    if (act_ready !== 1'b0 || wgt_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("R + 3 (clk cycle %0d): act_ready %b, wgt_ready %b, res_valid %b, expected all low",
                     cycle, act_ready, wgt_ready, res_valid));

    taken_before = act_beats_taken;
    weight_low = 0;
    first_weight_low = 0;
    results = 0;
    first_result = 0;
    activations = 0;
    for (int r = 4; r < idle_cycles + 4; r++) begin
      @(negedge clk);
      #(period_ns * 0.1);
      if (wgt_ready !== 1'b1) begin
        if (weight_low == 0)
          first_weight_low = r;
        weight_low++;
      end
      if (res_valid !== 1'b0) begin
        if (results == 0)
          first_result = r;
        results++;
      end
      if (act_ready !== 1'b0)
        activations++;
    end
    if (weight_low > 0)
      fail($sformatf("wgt_ready low without a job in %0d of the %0d cycles from R + 4, first in R + %0d",
                     weight_low, idle_cycles, first_weight_low));
    if (results > 0)
      fail($sformatf("res_valid high without a job in %0d of the %0d cycles from R + 4, first in R + %0d",
                     results, idle_cycles, first_result));
    if (activations > 0 || act_beats_taken != taken_before)
      fail($sformatf("act_ready high without a job in %0d of the %0d cycles from R + 4", activations, idle_cycles));
  endtask

  // The lost job ends with ABORTED and without BUSY. A job whose last result beat went out
  // before the internal reset may have reported DONE instead.
  task automatic check_status_after_pulse(int job);
    logic [31:0] status;
    int seen;
    step = "register port after the rst_n pulse";
    seen = 0;
    foreach (pulse_reads[i]) begin
      ahb_check(pulse_reads[i], 1'b0, "status read around the rst_n pulse");
      if (ahb_result[pulse_reads[i]][ENGINE_RESET])
        seen++;
    end
    if (seen == 0)
      fail($sformatf("ENGINE_RESET never read as set in %0d status reads from the rst_n pulse", pulse_reads.size()));
    pulse_reads.delete();

    status_poll(ENGINE_RESET, 1'b0, 60, status);
    if (status[BUSY] || status[ENGINE_ACTIVE])
      fail($sformatf("STATUS 0x%02h after the rst_n pulse: BUSY or ENGINE_ACTIVE still set", status));
    else if (res_job_done >= job && !status[DONE] && !status[ABORTED])
      fail($sformatf("STATUS 0x%02h after the rst_n pulse: job %0d gave its last result but reports neither DONE nor ABORTED",
                     status, job));
    else if (res_job_done < job && (!status[ABORTED] || status[DONE]))
      fail($sformatf("STATUS 0x%02h after the rst_n pulse: expected ABORTED without DONE for lost job %0d", status, job));
    reg_write(REG_STATUS, 32'h0000_000E);
  endtask

  // Pulse, then no result offered before a new job, then a fully checked job
  task automatic pulse_in_results(int job, int edges, string phase);
    int beats;
    beats = res_beats_taken;
    queue_pulse_reads(24);
    pulse_rst_n(edges, job + 1);
    $display("job %0d: rst_n low across %0d clk edges in clk cycles %0d to %0d, %s, %0d result beats out",
             job, edges, reset_fall_cycle, reset_rise_cycle, phase, beats - job_first_beat);
    check_ports_after_pulse(100);
    res_stall_until = 0;
    res_ready_percent = 100;
    check_status_after_pulse(job);
    run_job(job + 1, 4, 2, 1'(job % 4 == 1), 0, 0);
  endtask

  task automatic start_pulse_job(int job, int patches);
    prepare_job(job, 4, patches, 1'b0, 0, 0);
    program_job(4, patches, 1'b0, 0);
    job_first_beat = res_beats_taken;
    start_job(job);
  endtask

  // Results of a three-patch job taken as offered, with the pulse stepped over its 96 beats,
  // across one and two edges by turns. Then thirteen-patch jobs with res_ready low until the
  // activation port stops. The ring holds eight patches, so the shadows, the accumulators and
  // both activation buffer halves are full by then. The pulse falls in that stall, or after it
  // while results leave at half rate and the drain waits for room in the ring.
  task automatic test_pulse_results();
    int lanes;
    int job;
    int taken;
    int ring_edges[6] = '{1, 2, 1, 2, 1, 2};
    int ring_beats[6] = '{0, 0, 4, 19, 37, 66};
    bit stalled;
    check_info(lanes);
    queue_weights(0, 4, 32'h0000_0000);
    wait_weights_taken();
    job = 1;

    for (int i = 0; i < 24; i++) begin
      start_pulse_job(job, 3);
      step = $sformatf("results of job %0d before rst_n", job);
      wait (res_valid === 1'b1 && res_beats_taken >= job_first_beat + 4 * i);
      pulse_in_results(job, 1 + i % 2, "results taken as offered");
      job += 2;
    end

    foreach (ring_beats[i]) begin
      res_stall_until = cycle + 1000000;
      start_pulse_job(job, 13);
      step = $sformatf("job %0d stalled on the result port", job);
      stalled = 1'b0;
      for (int w = 0; w < 40 && !stalled; w++) begin
        taken = act_beats_taken;
        clk_wait(100);
        stalled = act_beats_taken == taken && act_queue.size() > 0;
      end
      if (!stalled)
        fail("bench: the activation port kept taking beats with res_ready low");
      if (ring_beats[i] > 0) begin
        res_stall_until = 0;
        res_ready_percent = 50;
        wait (res_beats_taken >= job_first_beat + ring_beats[i]);
        pulse_in_results(job, ring_edges[i], "results taken at half rate after the ring filled");
      end else begin
        pulse_in_results(job, ring_edges[i], "result ring and shadows full");
      end
      job += 2;
    end
  endtask

  // One-edge pulses while a job takes activation beats. Then, with no job, a START whose
  // pulse steps from the seventh clk edge before the end of its data phase to the eighth after
  // it. The compute side takes the START on the second or third edge after, so the internal
  // reset falls before, in and after the cycle of the take.
  task automatic test_pulse_start();
    logic [31:0] status;
    int lanes;
    int job;
    int base;
    int start;
    int read;
    int offset;
    int activation_beats[4] = '{1, 9, 30, 75};
    real data_end_ns;
    real edge_ns;
    check_info(lanes);
    queue_weights(0, 4, 32'h0000_0000);
    wait_weights_taken();
    job = 1;

    foreach (activation_beats[i]) begin
      prepare_job(job, 4, 6, 1'b0, 0, 0);
      program_job(4, 6, 1'b0, 0);
      base = act_beats_taken;
      start_job(job);
      step = $sformatf("activations of job %0d before rst_n", job);
      wait (act_beats_taken >= base + activation_beats[i]);
      queue_pulse_reads(24);
      pulse_rst_n(1, job + 1);
      $display("job %0d: rst_n low across one clk edge in clk cycles %0d to %0d, %0d activation beats taken",
               job, reset_fall_cycle, reset_rise_cycle, act_beats_taken - base);
      check_ports_after_pulse(100);
      check_status_after_pulse(job);
      job++;
    end

    program_job(4, 1, 1'b0, 0);
    for (int i = 0; i < 30; i++) begin
      offset = i % 15 - 6;
      prepare_job(job, 4, 1, 1'b0, 0, 0, 1'b1);
      step = $sformatf("START of job %0d with rst_n at edge %0d from its data phase", job, offset);

      // An idle cycle ahead of START leaves room for the earliest pulse
      @(negedge hclk);
      #0.2;
      data_end_ns = hclk_rise_ns + 4.0 * hclk_period_ns;
      void'(ahb_submit(1'b0, REG_STATUS, '0, 3'd2, 2'b00));
      start = ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job);
      read = ahb_submit(1'b0, REG_STATUS, '0);
      queue_pulse_reads(24);
      start_answer_ns = 0.0;
      fork
        begin
          ahb_wait(start);
          start_answer_ns = $realtime;
        end
      join_none

      edge_ns = clk_rise_ns;
      while (edge_ns <= data_end_ns)
        edge_ns += period_ns;
      pulse_rst_n_at(edge_ns + real'(offset - 1) * period_ns, 1, job + 1);
      $display("job %0d: rst_n low across one clk edge in clk cycles %0d to %0d, %0.3f ns from the end of START's data phase",
               job, reset_fall_cycle, reset_rise_cycle, edge_ns + real'(offset - 1) * period_ns - data_end_ns);
      check_ports_after_pulse(40, 1'b0);

      step = $sformatf("register port after the pulse around the START of job %0d", job);
      ahb_check(start, 1'b0, "START around the rst_n pulse");
      ahb_check(read, 1'b0, "status read in the data phase of START");
      status = ahb_result[read];
      if (status[BUSY] ? status[ENGINE_RESET] : !(status[ENGINE_RESET] && status[ABORTED]))
        fail($sformatf("STATUS 0x%02h in the data phase of START: expected BUSY, or ENGINE_RESET with ABORTED", status));
      if (start_answer_ns <= data_end_ns - hclk_period_ns || start_answer_ns >= data_end_ns)
        fail("bench: the data phase of START is not in the planned hclk cycle");
      check_status_after_pulse(job);

      // The withdrawn or lost job never starts once the handshake has closed
      step = $sformatf("after the pulse around the START of job %0d", job);
      expect_idle_ports(40);
      status_read(status);
      if (status[3:0] != 0 || status[ENGINE_ACTIVE])
        fail($sformatf("STATUS 0x%02h after the pulse around START: expected no job", status));
      job++;
    end

    run_job(job, 4, 3, 1'b1, 0, 0);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace_bus = $test$plusargs("trace_bus");
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "layers": test_layers();
      "backpressure": test_backpressure();
      "compute_reset": test_compute_reset();
      "fabric_reset": if (seed == 2) test_fabric_reset_at_start(); else test_fabric_reset();
      "registers": test_registers();
      "restart": test_restart();
      "pulse_results": test_pulse_results();
      "pulse_start": test_pulse_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    $display("clk cycles %0d, activation beats %0d, weight beats %0d, result beats %0d",
             cycle, act_beats_taken, wgt_beats_taken, res_beats_taken);
    finish_run();
  end

endmodule
