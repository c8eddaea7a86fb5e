// Top whose write response valid has no reset, so it is unknown after a chip reset.
module torus_nme (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,
  input  logic         pix_valid,
  input  logic [159:0] pix_test,
  input  logic [159:0] pix_ref,
  input  logic [47:0]  pix_class,
  output logic         cand_valid,
  output logic [63:0]  cand_data,
  input  logic         cand_ready,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic in_reset;

  assign in_reset = !rst_n || !cfg_rst_n;
  assign cand_data = '0;
  assign axi_bresp = '0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      cand_valid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      cand_valid <= 1'b0;
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      axi_arready <= 1'b1;
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    axi_bvalid <= axi_bvalid && !axi_bready;
  end

endmodule
