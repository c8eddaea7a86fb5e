// Map and queue RAM, 128 words of 64 bits with one read and one write port.
module nme_ram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic access;
  logic access_clk;

  // CLOCK GATE
  // The macro's clock pins draw their energy on every edge, whether or not
  // it reads or writes. One gate serves both pins, so that they stay one
  // net as the macro's model assumes for a read and a write in one cycle.
  assign access = rd_en | wr_en;

  nme_icg u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (access_clk),
    .wclk      (access_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
