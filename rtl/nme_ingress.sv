// Pixel port register and run control at the west edge.
module nme_ingress
  import nme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ctrl_run,
  input  logic                    pix_valid,
  input  logic [PIX_W*TAPS-1:0]   pix_test,
  input  logic [PIX_W*TAPS-1:0]   pix_ref,
  input  logic [CLASS_W*TAPS-1:0] pix_class,
  output logic                    run_active,
  output logic                    run_rise,
  output logic                    port_valid,
  output logic                    port_restart,
  output logic [PIX_W*TAPS-1:0]   port_test,
  output logic [PIX_W*TAPS-1:0]   port_ref,
  output logic [CLASS_W*TAPS-1:0] port_class
);

  logic run_q;
  logic run_seen_q;

  // RUN IN THE CLK DOMAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      run_seen_q <= 1'b0;
    end else begin
      run_q <= ctrl_run;
      run_seen_q <= run_q;
    end
  end

  assign run_active = run_q;
  assign run_rise = run_q & ~run_seen_q;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_restart <= 1'b0;
    end else begin
      port_valid <= pix_valid & run_q;
      port_restart <= run_rise;
    end
  end

  always_ff @(posedge clk) begin
    port_test <= pix_test;
    port_ref <= pix_ref;
    port_class <= pix_class;
  end

endmodule
