// Random resets of both domains against the compute reset handshake model.
`timescale 1ps/1ps
module reset_handshake_model_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_pin = 1'b1;
  logic hresetn = 1'b1;
  logic try_start = 1'b0;
  logic [2:0] reset_stages;
  logic rst_n;
  int   clk_period;
  int   hclk_period;
  int   seed;
  int   errors = 0;

  logic engine_alive, reset_request, job_active, start_now;
  logic start_request, reset_ack, accept, alive_sampled;

  always @(posedge clk)
    reset_stages <= {reset_stages[1:0], rst_pin};
  assign rst_n = reset_stages[2];

  model_compute u_compute (.clk(clk), .rst_n(rst_n), .from_register({start_request, reset_ack, hresetn}),
    .engine_alive(engine_alive), .reset_request(reset_request), .job_active(job_active), .start_now(start_now));
  model_register u_register (.hclk(hclk), .hresetn(hresetn), .try_start(try_start),
    .from_compute({engine_alive, job_active, reset_request}), .start_request(start_request), .reset_ack(reset_ack),
    .accept(accept), .alive_sampled(alive_sampled));

  always #(clk_period / 2) clk = ~clk;
  initial begin
    #($urandom_range(0, 3000));
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // RESETS AND THEIR OBSERVATION
  // An episode starts with an internal reset and ends when engine_alive rises.
  // The register port must sample engine_alive low during it, or during an
  // earlier episode that engine_alive never left.
  realtime episode_start [$];
  realtime episode_end [$];
  realtime episode_low [$];
  bit      episode_seen [$];
  realtime alive_fall = 0;
  bit      seen_since_fall = 1'b0;
  logic    rst_n_before = 1'b1;
  realtime accept_time = -1;
  bit      pending = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && rst_n_before) begin
      episode_start.push_back($realtime);
      episode_end.push_back(-1);
      episode_low.push_back(engine_alive ? $realtime : alive_fall);
      episode_seen.push_back(engine_alive ? 1'b0 : seen_since_fall);
    end
    rst_n_before <= rst_n;
    // A take in the first cycle of an internal reset is cleared by it.
    if (start_now && rst_n) begin
      if (pending && episode_start.size() > 0 && episode_start[$] > accept_time) begin
        $display("ERROR %0t: START accepted at %0t taken after the compute reset at %0t", $realtime, accept_time,
          episode_start[$]);
        errors++;
      end
      pending = 1'b0;
    end
  end

  always @(negedge engine_alive) begin
    alive_fall = $realtime;
    seen_since_fall = 1'b0;
  end

  always @(posedge engine_alive)
    for (int k = 0; k < episode_end.size(); k++)
      if (episode_end[k] < 0 && episode_start[k] < $realtime)
        episode_end[k] = $realtime;

  always @(posedge hclk) begin
    #1;
    if (!alive_sampled && !engine_alive && $realtime > alive_fall)
      seen_since_fall = 1'b1;
    if (!alive_sampled)
      for (int k = 0; k < episode_start.size(); k++)
        if (episode_end[k] < 0 && $realtime > episode_low[k])
          episode_seen[k] = 1'b1;
  end

  always @(posedge hclk) begin
    if (accept) begin
      accept_time = $realtime;
      pending = 1'b1;
    end
    try_start <= $urandom_range(3) == 0;
  end

  // STIMULUS
  task automatic compute_pulse;
    @(negedge clk);
    #($urandom_range(0, clk_period / 2));
    rst_pin = 1'b0;
    repeat ($urandom_range(1, 3)) @(negedge clk);
    #($urandom_range(0, clk_period / 2));
    rst_pin = 1'b1;
  endtask

  task automatic register_pulse;
    @(posedge hclk);
    #($urandom_range(1, hclk_period - 1));
    hresetn = 1'b0;
    repeat ($urandom_range(1, 2)) @(posedge hclk);
    #($urandom_range(1, hclk_period - 1));
    hresetn = 1'b1;
  endtask

  initial begin
    int state_seed;
    int kind;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state_seed = seed;
    void'($urandom(state_seed));

    // The flip-flops without a reset start at random.
    u_compute.reset_request = $urandom;
    u_compute.u_sync.first = $urandom;
    u_compute.u_sync.q = $urandom;
    u_register.reset_ack = $urandom;
    u_register.start_request = $urandom;
    u_register.u_sync.first = $urandom;
    u_register.u_sync.q = $urandom;
    clk_period = $urandom_range(200, 6000);
    hclk_period = $urandom_range(200, 6000);

    rst_pin = 1'b0;
    hresetn = 1'b0;
    #(20 * 4000);
    rst_pin = 1'b1;
    #($urandom_range(0, 8000));
    hresetn = 1'b1;
    #(100 * 4000);

    repeat (150) begin
      kind = $urandom_range(4);
      #($urandom_range(0, 30 * hclk_period));
      case (kind)
        0: compute_pulse();
        1: register_pulse();
        // Three compute resets in quick succession, hresetn during the second
        2: begin
          @(negedge clk);
          rst_pin = 1'b0;
          @(negedge clk);
          rst_pin = 1'b1;
          fork
            begin
              repeat (3 + $urandom_range(0, 3)) @(negedge clk);
              #($urandom_range(0, clk_period / 2));
              rst_pin = 1'b0;
              repeat ($urandom_range(1, 3)) @(negedge clk);
              rst_pin = 1'b1;
            end
            begin
              repeat (3) @(negedge clk);
              #($urandom_range(0, 2 * clk_period));
              register_pulse();
            end
            begin
              repeat (14) @(negedge clk);
              #($urandom_range(0, clk_period / 2));
              rst_pin = 1'b0;
              @(negedge clk);
              rst_pin = 1'b1;
            end
          join
        end
        // Bursts of resets of both domains
        default:
          repeat ($urandom_range(2, 6)) begin
            #($urandom_range(0, 6 * (clk_period > hclk_period ? clk_period : hclk_period)));
            fork
              if ($urandom_range(2) != 0) compute_pulse();
              if ($urandom_range(1)) begin
                #($urandom_range(0, 3 * clk_period));
                register_pulse();
              end
            join
          end
      endcase
    end
    #(200 * 4000);

    foreach (episode_start[k]) begin
      if (episode_end[k] < 0) begin
        $display("ERROR: the compute reset at %0t never ended", episode_start[k]);
        errors++;
      end else if (!episode_seen[k]) begin
        $display("ERROR: the compute reset from %0t to %0t was not sampled by the register port", episode_start[k],
          episode_end[k]);
        errors++;
      end
    end
    $display("%s seed %0d: clk %0d ps, hclk %0d ps, %0d compute resets, %0d errors", errors ? "FAIL" : "PASS", seed,
      clk_period, hclk_period, episode_start.size(), errors);
    $finish;
  end

endmodule
