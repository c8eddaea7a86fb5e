// Configuration clock at half the core rate, phased by the host during a chip reset.
module nme_clkgen (
  input  logic clk,
  input  logic core_rst_n,
  input  logic config_rst_n,
  input  logic cfg_phase,
  input  logic test_mode,
  output logic cfg_clk
);

  logic phase_in_q;
  logic phase_q;
  logic chip_reset;
  logic gated_clk;

  // PHASE REGISTER
  assign chip_reset = ~core_rst_n & ~config_rst_n;

  always_ff @(posedge clk) begin
    phase_in_q <= cfg_phase;
  end

  // The registered cfg_phase lags the port by one cycle and the port
  // alternates, so loading it lines the phase up with the host's clock.
  always_ff @(posedge clk) begin
    if (chip_reset) begin
      phase_q <= phase_in_q;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // GATE AND TEST MUX
  // The gate's test enable stays low because shift mode takes clk through the mux.
  nme_icg u_phase_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  nme_clkmux u_test_mux (
    .select  (test_mode),
    .clk0    (gated_clk),
    .clk1    (clk),
    .clk_out (cfg_clk)
  );

endmodule
