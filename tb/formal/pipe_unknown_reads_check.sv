// Proof that no pipeline output, nor an address or write data while enabled, is unknown after a reset.
module pipe_unknown_reads_check (
  input wire clk,
  input wire rst_n,
  input wire tap_valid,
  input wire [10:0] tap_diff,
  input wire [6:0] tap_key,
  input wire [7:0] shift_select,
  input wire [7:0] low_mask,
  input wire [11:0] min_count,
  input wire [7:0] learn_en,
  input wire [7:0] detect_en,
  input wire [127:0] thr_sq,
  input wire [63:0] read_value
);
  wire flag_d, flag_x, busy_d, busy_x, rd_en_d, rd_en_x, wr_en_d, wr_en_x;
  wire [6:0] rd_addr_d, rd_addr_x, wr_addr_d, wr_addr_x;
  wire [63:0] wr_data_d, wr_data_x;
  reg started = 1'b0;

  pipe_unknown_reads u_pipe (
    .clk(clk), .rst_n(rst_n),
    .tap_valid(tap_valid), .tap_diff(tap_diff),
    .tap_key(tap_key), .shift_select(shift_select),
    .low_mask(low_mask), .min_count(min_count),
    .learn_en(learn_en), .detect_en(detect_en),
    .thr_sq(thr_sq), .read_value(read_value),
    .flag_d(flag_d), .flag_x(flag_x), .busy_d(busy_d), .busy_x(busy_x),
    .rd_en_d(rd_en_d), .rd_en_x(rd_en_x), .rd_addr_d(rd_addr_d), .rd_addr_x(rd_addr_x),
    .wr_en_d(wr_en_d), .wr_en_x(wr_en_x), .wr_addr_d(wr_addr_d), .wr_addr_x(wr_addr_x),
    .wr_data_d(wr_data_d), .wr_data_x(wr_data_x));

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (!flag_x);
      assert (!busy_x);
      assert (!rd_en_x);
      assert (!rd_en_d || rd_addr_x == 7'b0);
      assert (!wr_en_x);
      assert (!wr_en_d || (wr_addr_x == 7'b0 && wr_data_x == 64'b0));
    end
  end
endmodule
