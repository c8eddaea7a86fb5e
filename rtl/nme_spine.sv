// Pixel spine from the port register to every group and to the collector.
module nme_spine
  import nme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_valid,
  input  logic                    port_restart,
  input  logic [PIX_W*TAPS-1:0]   port_test,
  input  logic [PIX_W*TAPS-1:0]   port_ref,
  input  logic [CLASS_W*TAPS-1:0] port_class,
  output logic [GROUPS-1:0]       group_valid,
  output logic [PIX_W*TAPS-1:0]   group_test,
  output logic [PIX_W*TAPS-1:0]   group_ref,
  output logic [CLASS_W*TAPS-1:0] group_class,
  output logic                    track_valid,
  output logic                    track_restart,
  output logic                    active
);

  logic [GROUPS-1:0]       valid_q;
  logic [PIX_W*TAPS-1:0]   test_q;
  logic [PIX_W*TAPS-1:0]   ref_q;
  logic [CLASS_W*TAPS-1:0] class_q;
  logic                    track_valid_q;
  logic                    track_restart_q;

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      track_valid_q <= 1'b0;
      track_restart_q <= 1'b0;
    end else begin
      valid_q <= {GROUPS{port_valid}};
      track_valid_q <= port_valid;
      track_restart_q <= port_restart;
    end
  end

  always_ff @(posedge clk) begin
    test_q <= port_test;
    ref_q <= port_ref;
    class_q <= port_class;
  end

  // SECOND STAGE, UNDER THE GROUP PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      track_valid <= 1'b0;
      track_restart <= 1'b0;
    end else begin
      group_valid <= valid_q;
      track_valid <= track_valid_q;
      track_restart <= track_restart_q;
    end
  end

  always_ff @(posedge clk) begin
    group_test <= test_q;
    group_ref <= ref_q;
    group_class <= class_q;
  end

  assign active = track_valid_q | track_valid;

endmodule
