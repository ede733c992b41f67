--- a/tb/sca_top_tb.sv
+++ b/tb/sca_top_tb.sv
@@ -179,7 +179,7 @@
   // WATCHDOG
   initial begin
     void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
-    #(period_ns * timeout_cycles);
+    wait (cycle >= timeout_cycles);
     fail($sformatf("watchdog: no progress after %0d clk cycles", timeout_cycles));
     finish_run();
   end
@@ -417,6 +417,7 @@
   bit ahb_error [int];
   bit ahb_abandoned [int];
   logic [31:0] ahb_result [int];
+  realtime ahb_address_ns [int];  // hclk edge that took the address phase
 
   always @(negedge hclk) begin : register_master
     bit ready_out;
@@ -430,6 +431,8 @@
 
     // Address phase of the last cycle moves to its data phase
     if (ready_before) begin
+      if (address_present)
+        ahb_address_ns[int'(address_request.ticket)] = hclk_rise_ns;
       data_present = address_present;
       data_request = address_request;
       data_first = 1'b1;
@@ -2043,7 +2046,8 @@
   // One-edge pulses while a job takes activation beats. Then, with no job, a START whose
   // pulse steps from the seventh clk edge before the end of its data phase to the eighth after
   // it. The compute side takes the START on the second or third edge after, so the internal
-  // reset falls before, in and after the cycle of the take.
+  // reset falls before, in and after the cycle of the take. The reset triples come last,
+  // first with hresetn and then with a START withdrawn by the third reset.
   task automatic test_pulse_start();
     logic [31:0] status;
     int lanes;
@@ -2126,6 +2130,773 @@
     end
 
     run_job(job, 4, 3, 1'b1, 0, 0);
+    test_reset_triple(job + 1);
+    test_withdrawn_start(job + 1 + n_triples);
+  endtask
+
+  // RESET TRIPLES
+  int n_triples = 64;
+  bit triple_watch = 1'b0;
+  realtime activity_ns[$];
+  int activity_cycle[$];
+  logic [2:0] activity_ports[$];  // wgt_ready low, act_ready high, res_valid high
+  realtime internal_from_ns[$];
+  realtime internal_to_ns[$];
+
+  always @(negedge clk)
+    if (triple_watch && (wgt_ready !== 1'b1 || act_ready !== 1'b0 || res_valid !== 1'b0)) begin
+      activity_ns.push_back($realtime);
+      activity_cycle.push_back(cycle);
+      activity_ports.push_back({wgt_ready !== 1'b1, act_ready !== 1'b0, res_valid !== 1'b0});
+    end
+
+  // The ports are low from the first cycle of the internal reset to R + 3
+  task automatic triple_pulse(real edge_ns, int edges);
+    internal_from_ns.push_back(edge_ns + 2.0 * period_ns);
+    internal_to_ns.push_back(edge_ns + real'(edges + 3) * period_ns);
+    pulse_rst_n_at(edge_ns, edges, 0);
+  endtask
+
+  function automatic real next_internal_reset(real after_ns);
+    real first;
+    first = 1.0e12;
+    foreach (internal_from_ns[i])
+      if (internal_from_ns[i] >= after_ns && internal_from_ns[i] < first)
+        first = internal_from_ns[i];
+    return first;
+  endfunction
+
+  // A long reset clears whatever a failed triple left running
+  task automatic triple_recover();
+    logic [31:0] status;
+    step = "recovery after a failed reset triple";
+    act_queue.delete();
+    if (act_valid)
+      act_withdraw = 1'b1;
+    @(negedge clk);
+    pulse_rst_n_at(clk_rise_ns + 2.0 * period_ns, 20, 0);
+    status_poll(ENGINE_RESET, 1'b1, 40, status);
+    status_poll(ENGINE_RESET, 1'b0, 60, status);
+    reg_write(REG_STATUS, 32'h0000_000E);
+    clk_wait(10);
+  endtask
+
+  // Slots on the register port after hresetn, in bus order
+  localparam int SLOT_START = 0;
+  localparam int SLOT_STATUS = 1;
+  localparam int SLOT_WRITE = 2;
+
+  int slot_kind[$];
+  int slot_ticket[$];
+  logic [11:0] slot_addr[$];
+  logic [31:0] slot_data[$];
+
+  function automatic void plan_slot(int kind, logic [11:0] addr = '0, logic [31:0] data = '0);
+    slot_kind.push_back(kind);
+    slot_addr.push_back(addr);
+    slot_data.push_back(data);
+  endfunction
+
+  function automatic void submit_slot(int index, int job);
+    case (slot_kind[index])
+      SLOT_START: slot_ticket.push_back(ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job));
+      SLOT_STATUS: slot_ticket.push_back(ahb_submit(1'b0, REG_STATUS, '0));
+      default: slot_ticket.push_back(ahb_submit(1'b1, slot_addr[index], slot_data[index]));
+    endcase
+  endfunction
+
+  // Three compute resets: rst_n across one clk edge; then an internal reset of one to three
+  // cycles that begins zero to three cycles after the first reset's request can rise, with
+  // hresetn low at the clk edge before it; then rst_n across one edge again, with the internal
+  // reset eleven cycles after that request. From the first hclk cycle after hresetn the port
+  // tries START and reads STATUS by turns, with the configuration written in between.
+  task automatic reset_triple(int iteration, int job);
+    int gap;
+    int width;
+    int hreset_edges;
+    int best;
+    int next;
+    int tail;
+    int tries;
+    int refused;
+    int aborted;
+    int accepted;
+    int withdrawn;
+    int errors_at_start;
+    int kind;
+    int ticket;
+    int limit;
+    real target;
+    real phase;
+    real first_edge_ns;
+    real hreset_clk_ns;
+    real hreset_fall_ns;
+    real release_ns;
+    real third_ns;
+    real sampled_ns;
+    real busy_ns;
+    real final_ns;
+    real end_ns;
+    real candidates[$];
+    real evidence_ns[$];
+    real error_starts[$];
+    real job_from_ns[$];
+    real job_to_ns[$];
+    logic [31:0] status;
+    logic [31:0] last_status;
+    bit have_status;
+    bit busy;
+    bit final_found;
+    bit seen;
+    bit pulses_done;
+    bit start_okay;
+    bit tried[12];
+    bit owner_missing;
+    int quant_written[8];
+    int quant_taken[8];
+    int scale[8];
+    int shift[8];
+    int violations;
+    string ports;
+
+    step = $sformatf("reset triple %0d", iteration);
+    gap = $urandom_range(3, 0);
+    width = $urandom_range(3, 1);
+    hreset_edges = $urandom_range(2, 1);
+    target = (real'(iteration) + real'($urandom_range(999, 0)) / 1000.0) * hclk_period_ns / real'(n_triples);
+    for (int o = 0; o < n_outputs; o++) begin
+      scale[o] = $urandom_range(65535, 1);
+      shift[o] = $urandom_range(22, 14);
+      quant_written[o] = 0;
+    end
+
+    // First reset at the clk edge nearest the chosen hclk phase. hresetn falls after a
+    // falling hclk edge and is low at the clk edge that starts the cycle before the second
+    // internal reset. With hresetn low at one hclk edge no falling edge may fit, and the next
+    // nearest clk edge is taken.
+    hclk_wait(2);
+    @(negedge clk);
+    #(period_ns * 0.1);
+    for (int k = 0; k < 12; k++)
+      tried[k] = 1'b0;
+    for (int attempt = 0; attempt < 12 && candidates.size() == 0; attempt++) begin
+      best = -1;
+      for (int k = 0; k < 12; k++)
+        if (!tried[k] && (best < 0 ||
+            phase_distance(phase_in(clk_rise_ns + real'(8 + k) * period_ns, hclk_rise_ns, hclk_period_ns), target, hclk_period_ns) <
+            phase_distance(phase_in(clk_rise_ns + real'(8 + best) * period_ns, hclk_rise_ns, hclk_period_ns), target, hclk_period_ns)))
+          best = k;
+      tried[best] = 1'b1;
+      first_edge_ns = clk_rise_ns + real'(8 + best) * period_ns;
+      hreset_clk_ns = first_edge_ns + real'(3 + gap) * period_ns;
+      for (int m = 0; m < 16; m++) begin
+        hreset_fall_ns = hclk_rise_ns + hclk_period_ns / 2.0 + real'(m) * hclk_period_ns;
+        if (hreset_fall_ns - 0.3 > $realtime + 0.05 && hreset_fall_ns + 0.1 < hreset_clk_ns - 0.05 &&
+            hreset_fall_ns + 0.1 + real'(hreset_edges) * hclk_period_ns > hreset_clk_ns + 0.05)
+          candidates.push_back(hreset_fall_ns);
+      end
+    end
+    if (candidates.size() == 0) begin
+      fail("bench: no falling hclk edge places hresetn at the planned clk edge");
+      return;
+    end
+    hreset_fall_ns = candidates[$urandom_range(candidates.size() - 1, 0)];
+    release_ns = hreset_fall_ns + real'(hreset_edges) * hclk_period_ns;
+    phase = phase_in(first_edge_ns, hclk_rise_ns, hclk_period_ns);
+    third_ns = first_edge_ns + 15.0 * period_ns;
+
+    internal_from_ns.delete();
+    internal_to_ns.delete();
+    activity_ns.delete();
+    activity_cycle.delete();
+    activity_ports.delete();
+    triple_watch = 1'b1;
+    pulses_done = 1'b0;
+    fork
+      begin
+        #(hreset_fall_ns - 0.3 - $realtime);
+        hreset_left = hreset_edges;
+        #(hreset_clk_ns - $realtime);
+        if (hresetn !== 1'b0)
+          fail("bench: hresetn high at the clk edge before the second internal reset");
+      end
+      begin
+        triple_pulse(first_edge_ns, 1);
+        triple_pulse(first_edge_ns + real'(2 + gap) * period_ns, width);
+        triple_pulse(first_edge_ns + 13.0 * period_ns, 1);
+        pulses_done = 1'b1;
+      end
+    join_none
+
+    // START in the first cycle after hresetn, then CHANNELS and PATCHES, then START and STATUS
+    // by turns with a QUANT write after every pair
+    #(hreset_fall_ns + 0.2 - $realtime);
+    if (hresetn !== 1'b0)
+      fail("bench: hresetn is not low as planned");
+    slot_kind.delete();
+    slot_ticket.delete();
+    slot_addr.delete();
+    slot_data.delete();
+    plan_slot(SLOT_START);
+    plan_slot(SLOT_WRITE, REG_CHANNELS, 32'd1);
+    plan_slot(SLOT_WRITE, REG_PATCHES, 32'd1);
+    plan_slot(SLOT_STATUS);
+    for (int o = 0; o < n_outputs; o++) begin
+      plan_slot(SLOT_START);
+      plan_slot(SLOT_STATUS);
+      plan_slot(SLOT_WRITE, REG_QUANT + 12'(4 * o), {11'd0, 5'(shift[o]), 16'(scale[o])});
+    end
+
+    next = 0;
+    tail = 0;
+    tries = 0;
+    refused = 0;
+    aborted = 0;
+    accepted = 0;
+    withdrawn = 0;
+    errors_at_start = errors;
+    busy = 1'b0;
+    busy_ns = 0.0;
+    final_found = 1'b0;
+    final_ns = 0.0;
+    owner_missing = 1'b0;
+    have_status = 1'b1;
+    last_status = '0;
+    limit = 120;
+    forever begin
+      while (slot_kind.size() < next + 4 && (final_found ? tail + slot_kind.size() - next < 12 : slot_kind.size() < limit)) begin
+        plan_slot(SLOT_START);
+        plan_slot(SLOT_STATUS);
+      end
+      while (slot_ticket.size() < slot_kind.size() && slot_ticket.size() < next + 4)
+        submit_slot(slot_ticket.size(), job);
+      if (next >= slot_kind.size())
+        break;
+
+      ticket = slot_ticket[next];
+      kind = slot_kind[next];
+      ahb_wait(ticket);
+      sampled_ns = ahb_address_ns[ticket];
+      if (next == 0 && (sampled_ns < release_ns || sampled_ns > release_ns + hclk_period_ns))
+        fail("bench: the first START is not in the first hclk cycle after hresetn");
+      if (final_found)
+        tail++;
+
+      case (kind)
+        SLOT_START: begin
+          tries++;
+          if (ahb_error[ticket])
+            error_starts.push_back(sampled_ns);
+        end
+        SLOT_WRITE: begin
+          if (slot_addr[next] < REG_QUANT && ahb_error[ticket])
+            fail($sformatf("write of 0x%03h in the first hclk cycles after hresetn got ERROR", slot_addr[next]));
+          if (slot_addr[next] >= REG_QUANT && !ahb_error[ticket])
+            quant_written[(slot_addr[next] - REG_QUANT) / 4] = int'(slot_data[next]);
+        end
+        default: begin
+          status = ahb_result[ticket];
+          if (status[31:6] != 0)
+            fail($sformatf("STATUS reads 0x%08h with undefined bits set", status));
+          if (status[ENGINE_ACTIVE] && !status[BUSY] && !status[ENGINE_RESET] && !owner_missing) begin
+            owner_missing = 1'b1;
+            fail($sformatf("STATUS 0x%02h at %0.3f ns from the third internal reset: ENGINE_ACTIVE without BUSY, a job runs that no accepted START owns",
+                           status, sampled_ns - third_ns));
+          end
+          if (status[DONE])
+            fail($sformatf("STATUS 0x%02h: DONE before any job was fed", status));
+
+          // ERROR on START between two reads without BUSY or ENGINE_ACTIVE shows ENGINE_RESET
+          foreach (error_starts[i])
+            if (have_status && !last_status[BUSY] && !last_status[ENGINE_ACTIVE] && !status[BUSY] && !status[ENGINE_ACTIVE])
+              evidence_ns.push_back(error_starts[i]);
+          error_starts.delete();
+          if (status[ENGINE_RESET])
+            evidence_ns.push_back(sampled_ns);
+
+          // Job withdrawn or lost with a reset
+          if (busy && !status[BUSY]) begin
+            if (!status[ABORTED])
+              fail($sformatf("STATUS 0x%02h: BUSY cleared without ABORTED", status));
+            evidence_ns.push_back(sampled_ns);
+            withdrawn++;
+            end_ns = next_internal_reset(busy_ns);
+            job_from_ns.push_back(busy_ns);
+            job_to_ns.push_back(end_ns < 1.0e12 ? end_ns : busy_ns);
+            busy = 1'b0;
+            final_found = 1'b0;
+          end
+
+          // Outcome of the START right before, or of the first one
+          start_okay = 1'b0;
+          if (next == 3)
+            start_okay = !ahb_error[slot_ticket[0]];
+          else if (next > 3 && slot_kind[next - 1] == SLOT_START)
+            start_okay = !ahb_error[slot_ticket[next - 1]];
+          if (next == 3 && start_okay) begin
+            refused++;
+            if (status[BUSY] || !status[REFUSED])
+              fail($sformatf("STATUS 0x%02h after START with CHANNELS and PATCHES at 0: expected REFUSED without BUSY", status));
+          end else if (start_okay && status[BUSY]) begin
+            // BUSY cleared and was set again between two reads
+            if (busy) begin
+              if (!status[ABORTED])
+                fail($sformatf("STATUS 0x%02h: BUSY cleared without ABORTED between two reads", status));
+              evidence_ns.push_back(ahb_address_ns[slot_ticket[next - 1]] - hclk_period_ns / 2.0);
+              withdrawn++;
+              end_ns = next_internal_reset(busy_ns);
+              job_from_ns.push_back(busy_ns);
+              job_to_ns.push_back(end_ns < 1.0e12 ? end_ns : busy_ns);
+            end
+            accepted++;
+            busy = 1'b1;
+            busy_ns = sampled_ns;
+            foreach (quant_written[o])
+              quant_taken[o] = quant_written[o];
+            seen = 1'b0;
+            foreach (evidence_ns[i])
+              if (evidence_ns[i] > third_ns)
+                seen = 1'b1;
+            if (ahb_address_ns[slot_ticket[next - 1]] > third_ns && seen) begin
+              final_found = 1'b1;
+              final_ns = sampled_ns;
+              tail = 0;
+            end
+          end else if (start_okay) begin
+            aborted++;
+            if (!status[ABORTED] || !status[ENGINE_RESET])
+              fail($sformatf("STATUS 0x%02h after a START that got OKAY: expected BUSY, or ENGINE_RESET with ABORTED", status));
+          end
+          last_status = status;
+          have_status = 1'b1;
+        end
+      endcase
+      next++;
+    end
+    wait (pulses_done);
+
+    // ENGINE_RESET for every reset
+    if (evidence_ns.size() == 0)
+      fail("ENGINE_RESET not shown after the first two compute resets");
+    seen = 1'b0;
+    foreach (evidence_ns[i])
+      if (evidence_ns[i] > third_ns && (!final_found || evidence_ns[i] < final_ns))
+        seen = 1'b1;
+    if (!seen)
+      fail("ENGINE_RESET not shown in any STATUS read, nor by ERROR on START, after the third internal reset began");
+
+    // A START taken before the third reset is lost with it or withdrawn
+    if (busy && !final_found) begin
+      if (busy_ns < third_ns)
+        fail($sformatf("START accepted %0.3f ns before the third internal reset is still BUSY without ABORTED %0.3f ns after it",
+                       third_ns - busy_ns, sampled_ns - third_ns));
+      else
+        fail($sformatf("START accepted %0.3f ns after the third internal reset began, with ENGINE_RESET not shown in between",
+                       busy_ns - third_ns));
+    end
+    if (!final_found && !busy)
+      fail($sformatf("no START accepted in %0d tries after the third reset", tries));
+    if (busy) begin
+      end_ns = next_internal_reset(busy_ns);
+      job_from_ns.push_back(busy_ns);
+      job_to_ns.push_back(final_found ? 1.0e12 : end_ns);
+    end
+
+    // No port activity outside the resets and the accepted jobs
+    triple_watch = 1'b0;
+    violations = 0;
+    foreach (activity_ns[i]) begin
+      seen = 1'b0;
+      foreach (internal_from_ns[r])
+        if (activity_ns[i] >= internal_from_ns[r] && activity_ns[i] < internal_to_ns[r])
+          seen = 1'b1;
+      foreach (job_from_ns[j])
+        if (activity_ns[i] >= job_from_ns[j] && activity_ns[i] < job_to_ns[j])
+          seen = 1'b1;
+      if (!seen) begin
+        if (violations == 0) begin
+          ports = "";
+          if (activity_ports[i][2])
+            ports = {ports, " wgt_ready low"};
+          if (activity_ports[i][1])
+            ports = {ports, " act_ready high"};
+          if (activity_ports[i][0])
+            ports = {ports, " res_valid high"};
+          fail($sformatf("clk cycle %0d, %0.3f ns from the third internal reset:%s with no accepted job (%0d STARTs accepted, %0d of them withdrawn, %0d aborted at once)",
+                         activity_cycle[i], activity_ns[i] - third_ns, ports, accepted, withdrawn, aborted));
+        end
+        violations++;
+      end
+    end
+
+    $display("reset triple %0d: first edge %0.3f ns after an hclk edge, second reset %0d cycles after the request for %0d cycles, hresetn low at %0d hclk edges; %0d STARTs, %0d refused, %0d aborted, %0d accepted, %0d withdrawn, the last %0.3f ns after the third reset%s",
+             iteration, phase, gap, width, hreset_edges, tries, refused, aborted, accepted, withdrawn,
+             final_found ? final_ns - third_ns : 0.0, violations > 0 ? $sformatf(", %0d cycles of port activity without a job", violations) : "");
+
+    // After a fault the running job is not the one accepted last
+    if (!final_found || errors != errors_at_start) begin
+      triple_recover();
+      return;
+    end
+
+    // The accepted job runs with the configuration taken at its START
+    step = $sformatf("job %0d of reset triple %0d", job, iteration);
+    foreach (quant_scale[o]) begin
+      quant_scale[o] = quant_taken[o] & 32'hFFFF;
+      quant_shift[o] = (quant_taken[o] >> 16) & 31;
+    end
+    prepare_job(job, 1, 1, 1'b0, 0, 0, 1'b1);
+    for (int c = 0; c < 3000 && res_job_done < job; c++)
+      @(negedge clk);
+    if (res_job_done < job) begin
+      fail($sformatf("job %0d accepted after the resets gave %0d result beats in 3000 clk cycles", job, res_beats_taken));
+      triple_recover();
+      return;
+    end
+    finish_job(job);
+  endtask
+
+  task automatic test_reset_triple(int first_job);
+    int errors_before;
+    string failed;
+    failed = "";
+    for (int i = 0; i < n_triples; i++) begin
+      errors_before = errors;
+      reset_triple(i, first_job + i);
+      if (errors != errors_before)
+        failed = {failed, $sformatf(" %0d", i)};
+    end
+    if (failed != "")
+      $display("reset triples that failed:%s", failed);
+  endtask
+
+  // WITHDRAWN STARTS
+  int n_withdrawn = 400;
+
+  // Three compute resets with hresetn high: rst_n across one clk edge, then an internal reset
+  // of three to six cycles that begins zero to two cycles after the first one's R + 3 ends, then
+  // rst_n across one edge twelve to seventeen cycles after that end. The register port tries
+  // START or reads STATUS at random in every free hclk cycle until ENGINE_RESET has cleared.
+  task automatic withdrawn_start_triple(int iteration, int job);
+    int gap;
+    int width;
+    int distance;
+    int best;
+    int next;
+    int ticket;
+    int okay_slot;
+    int quiet;
+    int tries;
+    int aborted;
+    int violations;
+    int errors_at_start;
+    real target;
+    real phase;
+    real first_edge_ns;
+    real third_ns;
+    real sampled_ns;
+    real settle_ns;
+    real limit_ns;
+    real final_ns;
+    real bound_ns;
+    real from_ns;
+    real to_ns;
+    real okay_ns[$];
+    bit okay_aborted[$];
+    real error_ns[$];
+    real evidence_ns[$];
+    real job_from_ns[$];
+    real job_to_ns[$];
+    int kinds[$];
+    int tickets[$];
+    logic [31:0] status;
+    bit idle_before;
+    bit busy_before;
+    bit okay_since_read;
+    bit abort_unread;
+    bit pulses_done;
+    bit stopping;
+    bit final_found;
+    bit running;
+    bit seen;
+    bit owner_missing;
+    string ports;
+    string names[3] = '{"first", "second", "third"};
+
+    step = $sformatf("withdrawn START %0d", iteration);
+    errors_at_start = errors;
+    gap = $urandom_range(2, 0);
+    width = $urandom_range(6, 3);
+    distance = $urandom_range(17, 12);
+    target = (real'(iteration) + real'($urandom_range(999, 0)) / 1000.0) * hclk_period_ns / real'(n_withdrawn);
+
+    status_read(status);
+    if (status[5:0] != 0)
+      fail($sformatf("STATUS 0x%02h before the resets, expected 0", status));
+
+    // First reset at the clk edge nearest the chosen hclk phase
+    @(negedge clk);
+    #(period_ns * 0.1);
+    best = 0;
+    for (int k = 1; k < 12; k++)
+      if (phase_distance(phase_in(clk_rise_ns + real'(8 + k) * period_ns, hclk_rise_ns, hclk_period_ns), target, hclk_period_ns) <
+          phase_distance(phase_in(clk_rise_ns + real'(8 + best) * period_ns, hclk_rise_ns, hclk_period_ns), target, hclk_period_ns))
+        best = k;
+    first_edge_ns = clk_rise_ns + real'(8 + best) * period_ns;
+    phase = phase_in(first_edge_ns, hclk_rise_ns, hclk_period_ns);
+    third_ns = first_edge_ns + real'(6 + distance) * period_ns;
+    settle_ns = third_ns + period_ns + 5.0 * hclk_period_ns;
+    limit_ns = third_ns + 1000.0;
+
+    internal_from_ns.delete();
+    internal_to_ns.delete();
+    activity_ns.delete();
+    activity_cycle.delete();
+    activity_ports.delete();
+    triple_watch = 1'b1;
+    pulses_done = 1'b0;
+    fork
+      begin
+        triple_pulse(first_edge_ns, 1);
+        triple_pulse(first_edge_ns + real'(2 + gap) * period_ns, width);
+        triple_pulse(first_edge_ns + real'(4 + distance) * period_ns, 1);
+        pulses_done = 1'b1;
+      end
+    join_none
+
+    // START or STATUS in every free hclk cycle
+    // A START that gets ERROR shows ENGINE_RESET only where BUSY and ENGINE_ACTIVE are known
+    // to be clear on both sides of it. An accepted START counts as such a side.
+    next = 0;
+    quiet = 0;
+    tries = 0;
+    aborted = 0;
+    final_ns = 0.0;
+    idle_before = 1'b1;
+    busy_before = 1'b0;
+    okay_since_read = 1'b0;
+    abort_unread = 1'b0;
+    okay_slot = -1;
+    stopping = 1'b0;
+    final_found = 1'b0;
+    owner_missing = 1'b0;
+    forever begin
+      while (!stopping && tickets.size() < next + 2) begin
+        kinds.push_back($urandom_range(1, 0) == 0 ? SLOT_START : SLOT_STATUS);
+        if (kinds[$] == SLOT_START)
+          tickets.push_back(ahb_submit(1'b1, REG_CONTROL, 32'd1, 3'd2, 2'b10, 1'b1, job));
+        else
+          tickets.push_back(ahb_submit(1'b0, REG_STATUS, '0));
+      end
+      if (next >= tickets.size())
+        break;
+
+      ticket = tickets[next];
+      ahb_wait(ticket);
+      sampled_ns = ahb_address_ns[ticket];
+
+      if (kinds[next] == SLOT_START) begin
+        tries++;
+        if (ahb_error[ticket]) begin
+          error_ns.push_back(sampled_ns);
+        end else begin
+          if (idle_before)
+            foreach (error_ns[i])
+              evidence_ns.push_back(error_ns[i]);
+          error_ns.delete();
+
+          // BUSY cleared since the last read, which only ENGINE_RESET does before a job is fed
+          if (okay_since_read || busy_before) begin
+            evidence_ns.push_back(sampled_ns - hclk_period_ns);
+            aborted++;
+            abort_unread = 1'b1;
+            if (final_found)
+              fail($sformatf("START accepted while the START accepted %0.3f ns after the third internal reset should be BUSY",
+                             final_ns - third_ns));
+          end
+          busy_before = 1'b0;
+
+          // ENGINE_RESET is set by the third hclk edge after the third reset's first cycle and
+          // clears two edges after the compute side leaves reset at the earliest, so a START
+          // taken up to the fourth edge must be withdrawn
+          foreach (evidence_ns[i])
+            if (evidence_ns[i] >= third_ns + period_ns && evidence_ns[i] < sampled_ns &&
+                sampled_ns > third_ns + period_ns + 4.0 * hclk_period_ns + 0.01)
+              final_found = 1'b1;
+          if (final_found && final_ns == 0.0)
+            final_ns = sampled_ns;
+          okay_ns.push_back(sampled_ns);
+          okay_aborted.push_back(1'b0);
+          okay_since_read = 1'b1;
+          okay_slot = next;
+          idle_before = 1'b0;
+        end
+      end else begin
+        status = ahb_result[ticket];
+        if (status[31:6] != 0)
+          fail($sformatf("STATUS reads 0x%08h with undefined bits set", status));
+        if (status[DONE])
+          fail($sformatf("STATUS 0x%02h: DONE before any job was fed", status));
+        if (status[ENGINE_ACTIVE] && !status[BUSY] && !status[ENGINE_RESET] && !owner_missing) begin
+          owner_missing = 1'b1;
+          fail($sformatf("STATUS 0x%02h at %0.3f ns from the third internal reset: ENGINE_ACTIVE without BUSY, a job runs that no accepted START owns",
+                         status, sampled_ns - third_ns));
+        end
+        if (!okay_since_read && idle_before && !status[BUSY] && !status[ENGINE_ACTIVE])
+          foreach (error_ns[i])
+            evidence_ns.push_back(error_ns[i]);
+        error_ns.delete();
+        if (status[ENGINE_RESET])
+          evidence_ns.push_back(sampled_ns);
+        if (abort_unread && !status[ABORTED])
+          fail($sformatf("STATUS 0x%02h: BUSY cleared without ABORTED before the last START", status));
+        abort_unread = 1'b0;
+
+        // Withdrawn, lost with a reset, or aborted in its data phase
+        if ((okay_since_read || busy_before) && !status[BUSY]) begin
+          if (!status[ABORTED])
+            fail($sformatf("STATUS 0x%02h: BUSY cleared without ABORTED", status));
+          evidence_ns.push_back(sampled_ns);
+          aborted++;
+          if (okay_slot == next - 1)
+            okay_aborted[okay_aborted.size() - 1] = 1'b1;
+          if (final_found)
+            fail($sformatf("STATUS 0x%02h: the START accepted %0.3f ns after the third internal reset lost BUSY",
+                           status, final_ns - third_ns));
+        end
+        busy_before = status[BUSY];
+        idle_before = !status[BUSY] && !status[ENGINE_ACTIVE];
+        okay_since_read = 1'b0;
+        if (sampled_ns > settle_ns && !status[ENGINE_RESET] && quiet == 0)
+          quiet = 1;
+      end
+      next++;
+
+      // Stop behind the first START after ENGINE_RESET clears, with a status read last
+      if (quiet > 0)
+        quiet++;
+      if (!stopping && pulses_done && (final_found || quiet > 24 || sampled_ns > limit_ns)) begin
+        stopping = 1'b1;
+        kinds.push_back(SLOT_STATUS);
+        tickets.push_back(ahb_submit(1'b0, REG_STATUS, '0));
+      end
+    end
+    running = status[BUSY];
+
+    // ENGINE_RESET for every reset, before any START taken once it must show
+    for (int r = 0; r < 3; r++) begin
+      bound_ns = 1.0e12;
+      foreach (okay_ns[i])
+        if (okay_ns[i] > internal_from_ns[r] + period_ns + 4.0 * hclk_period_ns + 0.01 && okay_ns[i] < bound_ns)
+          bound_ns = okay_ns[i];
+      seen = 1'b0;
+      foreach (evidence_ns[i])
+        if (evidence_ns[i] >= internal_from_ns[r] + period_ns && evidence_ns[i] < bound_ns)
+          seen = 1'b1;
+      if (!seen)
+        fail($sformatf("ENGINE_RESET not shown in any STATUS read, nor by ERROR on START, after the %s compute reset", names[r]));
+    end
+
+    if (running && !final_found && okay_ns[$] < third_ns)
+      fail($sformatf("START accepted %0.3f ns before the third internal reset is still BUSY without ABORTED %0.3f ns after it",
+                     third_ns - okay_ns[$], sampled_ns - third_ns));
+    else if (running && !final_found)
+      fail($sformatf("START accepted %0.3f ns after the third internal reset began, before its handshake can have closed, is still BUSY %0.3f ns after it",
+                     okay_ns[$] - third_ns, sampled_ns - third_ns));
+    else if (!final_found && quiet == 0)
+      fail($sformatf("ENGINE_RESET still set %0.3f ns after the third internal reset", sampled_ns - third_ns));
+    else if (!final_found)
+      fail($sformatf("no START accepted in %0d transfers after ENGINE_RESET cleared", quiet - 1));
+
+    // No port activity outside the resets and the accepted jobs
+    // A withdrawn START may have started its job only before the reset that follows it.
+    triple_watch = 1'b0;
+    foreach (okay_ns[i]) begin
+      from_ns = okay_ns[i] + hclk_period_ns;
+      if (running && i == okay_ns.size() - 1)
+        to_ns = 1.0e12;
+      else if (okay_aborted[i])
+        to_ns = from_ns;
+      else
+        to_ns = next_internal_reset(from_ns);
+      if (to_ns >= 1.0e12 && !(running && i == okay_ns.size() - 1))
+        to_ns = from_ns;
+      job_from_ns.push_back(from_ns);
+      job_to_ns.push_back(to_ns);
+    end
+    violations = 0;
+    foreach (activity_ns[i]) begin
+      seen = 1'b0;
+      foreach (internal_from_ns[r])
+        if (activity_ns[i] >= internal_from_ns[r] && activity_ns[i] < internal_to_ns[r])
+          seen = 1'b1;
+      foreach (job_from_ns[j])
+        if (activity_ns[i] >= job_from_ns[j] && activity_ns[i] < job_to_ns[j])
+          seen = 1'b1;
+      if (!seen) begin
+        if (violations == 0) begin
+          ports = "";
+          if (activity_ports[i][2])
+            ports = {ports, " wgt_ready low"};
+          if (activity_ports[i][1])
+            ports = {ports, " act_ready high"};
+          if (activity_ports[i][0])
+            ports = {ports, " res_valid high"};
+          fail($sformatf("clk cycle %0d, %0.3f ns from the third internal reset:%s with no accepted job (%0d STARTs accepted, %0d aborted)",
+                         activity_cycle[i], activity_ns[i] - third_ns, ports, okay_ns.size(), aborted));
+        end
+        violations++;
+      end
+    end
+
+    $display("withdrawn START %0d: first edge %0.3f ns after an hclk edge, second reset %0d cycles after R + 3 for %0d cycles, third %0d cycles after R + 3; %0d STARTs, %0d accepted, %0d aborted, the last %0.3f ns after the third reset%s",
+             iteration, phase, gap, width, distance, tries, okay_ns.size(), aborted, final_found ? final_ns - third_ns : 0.0,
+             violations > 0 ? $sformatf(", %0d cycles of port activity without a job", violations) : "");
+
+    if (!final_found || errors != errors_at_start) begin
+      triple_recover();
+      return;
+    end
+
+    // The job of the last START runs to DONE
+    step = $sformatf("job %0d of withdrawn START %0d", job, iteration);
+    prepare_job(job, 1, 1, 1'b0, 0, 0, 1'b1);
+    for (int c = 0; c < 3000 && res_job_done < job; c++)
+      @(negedge clk);
+    if (res_job_done < job) begin
+      fail($sformatf("job %0d accepted after the resets gave no result in 3000 clk cycles", job));
+      triple_recover();
+      return;
+    end
+    finish_job(job);
+  endtask
+
+  task automatic test_withdrawn_start(int first_job);
+    int errors_before;
+    int count;
+    string failed;
+    step = "configuration for withdrawn STARTs";
+    for (int o = 0; o < n_outputs; o++) begin
+      quant_scale[o] = $urandom_range(65535, 1);
+      quant_shift[o] = $urandom_range(26, 22);
+    end
+    program_job(1, 1, 1'b0, 0);
+
+    // The tries outlast the watchdog's default
+    timeout_cycles += n_withdrawn * 600;
+
+    failed = "";
+    count = 0;
+    for (int i = 0; i < n_withdrawn; i++) begin
+      errors_before = errors;
+      withdrawn_start_triple(i, first_job + i);
+      if (errors != errors_before) begin
+        count++;
+        failed = {failed, $sformatf(" %0d", i)};
+      end
+    end
+    if (failed != "")
+      $display("withdrawn STARTs that failed (%0d of %0d):%s", count, n_withdrawn, failed);
   endtask
 
   // MAIN
