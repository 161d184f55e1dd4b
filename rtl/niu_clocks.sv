// Clock divider, test clock selection and reset synchronizers of the block.
module niu_clocks (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic div_rst_n,
  input  logic rst_core_n,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_ring_n,
  input  logic test_mode,

  output logic clk_a,
  output logic clk_b,
  output logic ring_clk,      // clk_ring, or clk_core in test mode

  output logic core_rst_n,    // clk_core
  output logic a_rst_n,       // clk_a
  output logic b_rst_n,       // clk_b
  output logic ring_rst_n,    // ring_clk

  output logic a_run_core,    // port A and everything behind it out of reset
  output logic b_run_core,
  output logic a_edge_core,   // this core cycle ends on a clk_a rising edge
  output logic b_edge_core
);

  logic       div_run;
  logic       div_count;
  logic [2:0] run_history;  // div_run in the last three cycles
  logic [1:0] phase;
  logic       a_rst_core_n;
  logic       b_rst_core_n;

  // DIVIDER
  // After the divider reset falls, the dividers run on until the phase is
  // back at zero. The last clk_b edge then comes with the ports in reset, so
  // that no port side keeps its ready through the clock stop. A divider
  // reset that ends early clears the phase at once.
  always_ff @(posedge clk_core) begin
    div_run     <= div_rst_n;
    run_history <= {run_history[1:0], div_run};
  end

  assign div_count = div_run || ((run_history != 3'd0) && (phase != 2'd0) && !div_rst_n);

  always_ff @(posedge clk_core) begin
    if (!div_count) begin
      phase       <= 2'd0;
      b_edge_core <= 1'b0;
    end else begin
      phase       <= phase + 2'd1;
      b_edge_core <= (phase == 2'd2);
    end
  end

  assign a_edge_core = phase[0];

  niu_clock_gate u_gate_a (
    .clk         (clk_core),
    .enable      (a_edge_core),
    .test_enable (test_mode),
    .gated_clk   (clk_a)
  );

  niu_clock_gate u_gate_b (
    .clk         (clk_core),
    .enable      (b_edge_core),
    .test_enable (test_mode),
    .gated_clk   (clk_b)
  );

  // RING CLOCK
  niu_clock_mux u_ring_mux (
    .clk0   (clk_ring),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (ring_clk)
  );

  // RESET SYNCHRONIZERS
  niu_reset_sync u_sync_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  niu_reset_sync u_sync_a (
    .clk         (clk_a),
    .rst_n_async (rst_a_n),
    .test_mode   (test_mode),
    .rst_n       (a_rst_n)
  );

  niu_reset_sync u_sync_b (
    .clk         (clk_b),
    .rst_n_async (rst_b_n),
    .test_mode   (test_mode),
    .rst_n       (b_rst_n)
  );

  niu_reset_sync u_sync_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_n)
  );

  niu_reset_sync u_sync_a_core (
    .clk         (clk_core),
    .rst_n_async (rst_a_n),
    .test_mode   (test_mode),
    .rst_n       (a_rst_core_n)
  );

  niu_reset_sync u_sync_b_core (
    .clk         (clk_core),
    .rst_n_async (rst_b_n),
    .test_mode   (test_mode),
    .rst_n       (b_rst_core_n)
  );

  // PORT RUN STATE
  // A port only leaves reset at one of its own clock edges, so the port side
  // sees at least one edge with the run flag low after its clock restarts.
  // The divider pin clears the flag a cycle before its register stops the
  // clocks.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !a_rst_core_n || !div_rst_n || !div_run) begin
      a_run_core <= 1'b0;
    end else if (a_edge_core) begin
      a_run_core <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !b_rst_core_n || !div_rst_n || !div_run) begin
      b_run_core <= 1'b0;
    end else if (b_edge_core) begin
      b_run_core <= 1'b1;
    end
  end

endmodule
