// Simulation model of the 128x64 register-file macro with its layout pins.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // A read and a write of one word on the same edge return the old word
  // inverted, so that any design that relies on either order fails in
  // simulation. Both clocks are taken to be one net.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && waddr_in == raddr_in) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
