// Two-clock model of the compute reset handshake, under random resets of both domains.
`timescale 1ps/1ps

// A two-flop synchronizer whose first stage takes either value of an input
// that changed within 40 ps of the edge.
module model_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] previous;
  realtime changed [WIDTH];

  initial for (int i = 0; i < WIDTH; i++) changed[i] = 0;

  always @(d)
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== previous[i]) begin
        changed[i] = $realtime;
        previous[i] = d[i];
      end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++)
      first[i] <= ($realtime - changed[i] < 40 && $urandom_range(1)) ? ~d[i] : d[i];
    q <= first;
  end

endmodule

// COMPUTE SIDE
// ROUNDS (even) selects the handshake of the reset rounds ECO; without it,
// the handshake of the frozen RTL, which clears its request while both
// domains are in reset.
module model_compute (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] from_register,
  output logic       engine_alive,
  output logic       reset_request,
  output logic       job_active,
  output logic       start_now
);

  logic request_sync;
  logic reset_ack_sync;
  logic hresetn_sync;
  int   job_cycles;

  model_sync #(.WIDTH(3)) u_sync (.clk(clk), .d(from_register), .q({request_sync, reset_ack_sync, hresetn_sync}));

`ifdef ROUNDS
  localparam int PAIRS = `ROUNDS / 2;
  logic [1:0] reset_pairs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_alive <= 1'b0;
      reset_request <= 1'b0;
      reset_pairs <= '0;
    end else if (!engine_alive && reset_ack_sync == reset_request) begin
      if (reset_pairs == 2'(PAIRS - 1) && reset_request)
        engine_alive <= 1'b1;
      else begin
        reset_request <= !reset_request;
        if (reset_request)
          reset_pairs <= reset_pairs + 2'd1;
      end
    end
  end
`else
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
`endif

  // A job takes a few cycles and ends once the request has dropped.
  assign start_now = request_sync && engine_alive && !job_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_cycles <= 0;
    end else if (start_now) begin
      job_active <= 1'b1;
      job_cycles <= $urandom_range(2, 20);
    end else if (job_active && job_cycles > 0)
      job_cycles <= job_cycles - 1;
    else if (job_active && !request_sync)
      job_active <= 1'b0;
  end

endmodule

// REGISTER SIDE
module model_register (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       try_start,
  input  logic [2:0] from_compute,
  output logic       start_request,
  output logic       reset_ack,
  output logic       accept,
  output logic       alive_sampled
);

  logic engine_alive_sync;
  logic engine_active_sync;
  logic reset_request_sync;
  logic engine_reset;
  logic busy;

  model_sync #(.WIDTH(3)) u_sync (.clk(hclk), .d(from_compute),
    .q({engine_alive_sync, engine_active_sync, reset_request_sync}));

  assign alive_sampled = u_sync.first[2];
  assign engine_reset = !engine_alive_sync;
  assign accept = try_start && !busy && !engine_reset && hresetn && !start_request;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      busy <= 1'b0;
    else if (accept)
      busy <= 1'b1;
    else if ((busy && engine_reset) || (busy && !start_request && !engine_active_sync))
      busy <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (engine_active_sync || engine_reset)
      start_request <= 1'b0;
    else if (accept)
      start_request <= 1'b1;
    reset_ack <= reset_request_sync;
  end

endmodule
