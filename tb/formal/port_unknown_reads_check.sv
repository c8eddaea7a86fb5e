// Proof that no map port output, nor a RAM address or write while enabled, is unknown after a reset.
module port_unknown_reads_check (
  input wire clk,
  input wire rst_n,
  input wire map_req_valid,
  input wire map_req_write,
  input wire [1:0] map_req_tap,
  input wire [6:0] map_req_bin,
  input wire map_req_half,
  input wire [31:0] map_req_wdata,
  input wire map_req_clear,
  input wire [3:0] pipe_busy,
  input wire [3:0] pipe_rd_en,
  input wire [27:0] pipe_rd_addr_value,
  input wire [3:0] pipe_wr_en,
  input wire [27:0] pipe_wr_addr_value,
  input wire [255:0] pipe_wr_data_value,
  input wire [255:0] read_value
);
  wire map_rsp_valid_d, map_rsp_valid_x, map_rsp_err_d, map_rsp_err_x, map_busy_d, map_busy_x;
  wire [31:0] map_rsp_rdata_d, map_rsp_rdata_x;
  wire [3:0] ram_rd_en_d, ram_rd_en_x, ram_wr_en_d, ram_wr_en_x;
  wire [27:0] ram_rd_addr_d, ram_rd_addr_x, ram_wr_addr_d, ram_wr_addr_x;
  wire [255:0] ram_wr_data_d, ram_wr_data_x, ram_wr_mask_d, ram_wr_mask_x;
  reg started = 1'b0;
  reg outstanding = 1'b0;
  integer tap;

  port_unknown_reads u_port (.clk(clk), .rst_n(rst_n), .map_req_valid(map_req_valid), .map_req_write(map_req_write),
    .map_req_tap(map_req_tap), .map_req_bin(map_req_bin), .map_req_half(map_req_half), .map_req_wdata(map_req_wdata),
    .map_req_clear(map_req_clear), .pipe_busy(pipe_busy), .pipe_rd_en(pipe_rd_en), .pipe_rd_addr_value(pipe_rd_addr_value),
    .pipe_wr_en(pipe_wr_en), .pipe_wr_addr_value(pipe_wr_addr_value), .pipe_wr_data_value(pipe_wr_data_value),
    .read_value(read_value),
    .map_rsp_valid_d(map_rsp_valid_d), .map_rsp_valid_x(map_rsp_valid_x), .map_rsp_err_d(map_rsp_err_d), .map_rsp_err_x(map_rsp_err_x),
    .map_rsp_rdata_d(map_rsp_rdata_d), .map_rsp_rdata_x(map_rsp_rdata_x), .map_busy_d(map_busy_d), .map_busy_x(map_busy_x),
    .ram_rd_en_d(ram_rd_en_d), .ram_rd_en_x(ram_rd_en_x), .ram_rd_addr_d(ram_rd_addr_d), .ram_rd_addr_x(ram_rd_addr_x),
    .ram_wr_en_d(ram_wr_en_d), .ram_wr_en_x(ram_wr_en_x), .ram_wr_addr_d(ram_wr_addr_d), .ram_wr_addr_x(ram_wr_addr_x),
    .ram_wr_data_d(ram_wr_data_d), .ram_wr_data_x(ram_wr_data_x), .ram_wr_mask_d(ram_wr_mask_d), .ram_wr_mask_x(ram_wr_mask_x));

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n)
      outstanding <= 1'b0;
    else if (map_req_valid || map_req_clear)
      outstanding <= 1'b1;
    else if (map_rsp_valid_d)
      outstanding <= 1'b0;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
    // the top's side of the port: one request at a time, a clear alone
    assume (!(map_req_valid && map_req_clear));
    if (outstanding && !map_rsp_valid_d)
      assume (!map_req_valid && !map_req_clear);
    if (started) begin
      assert (!map_rsp_valid_x);
      assert (!map_rsp_err_x);
      assert (map_rsp_rdata_x == 32'b0);
      assert (!map_busy_x);
      assert (ram_rd_en_x == 4'b0);
      assert (ram_wr_en_x == 4'b0);
      for (tap = 0; tap < 4; tap = tap + 1) begin
        assert (!ram_rd_en_d[tap] || ram_rd_addr_x[7*tap +: 7] == 7'b0);
        assert (!ram_wr_en_d[tap] || (ram_wr_addr_x[7*tap +: 7] == 7'b0 && ram_wr_data_x[64*tap +: 64] == 64'b0
                                      && ram_wr_mask_x[64*tap +: 64] == 64'b0));
      end
    end
  end
endmodule
