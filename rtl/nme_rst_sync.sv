// Reset synchronizers for the core and configuration domains.
module nme_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,    // clk domain, synchronous
  output logic core_early_n,  // clk domain, one edge ahead of core_rst_n
  output logic config_rst_n   // cfg_clk domain, synchronous, released on a clk edge
);

  logic core_async_n;
  logic core_stage1_n;
  logic core_stage2_n;
  logic config_async_n;
  logic config_stage1_n;
  logic config_stage2_n;

  // ASYNCHRONOUS ASSERTION
  nme_sync2 u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_async_n)
  );

  nme_sync2 u_config_sync (
    .clk     (clk),
    .clear_n (cfg_rst_n),
    .d       (1'b1),
    .q       (config_async_n)
  );

  // SYNCHRONOUS STAGES
  // Two plain flops keep the asynchronous assertion away from every
  // synchronous reset and handshake output downstream.
  always_ff @(posedge clk) begin
    core_stage1_n <= core_async_n;
    core_stage2_n <= core_stage1_n;
    config_stage1_n <= config_async_n;
    config_stage2_n <= config_stage1_n;
  end

  // TEST BYPASS
  // Fixed cells keep the raw port off the functional reset once test_mode
  // is tied low, which a synthesized mux does not guarantee.
  nme_testmux u_core_bypass (
    .select (test_mode),
    .in0    (core_stage2_n),
    .in1    (rst_n),
    .out    (core_rst_n)
  );

  // Stage one reaches only the candidate output stage's valid bits, so that
  // cand_valid is low on the edge before the logic sees the reset. They
  // sample stage one as stage two does, with a whole cycle to settle.
  nme_testmux u_early_bypass (
    .select (test_mode),
    .in0    (core_stage1_n),
    .in1    (rst_n),
    .out    (core_early_n)
  );

  nme_testmux u_config_bypass (
    .select (test_mode),
    .in0    (config_stage2_n),
    .in1    (cfg_rst_n),
    .out    (config_rst_n)
  );

endmodule
