// The map port with RAM read data unknown except after a read, and pipeline addresses and data unknown while not enabled.
module port_unknown_reads
  import nme_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           map_req_valid,
  input  logic                           map_req_write,
  input  logic [LOCAL_TAP_W-1:0]         map_req_tap,
  input  logic [BIN_W-1:0]               map_req_bin,
  input  logic                           map_req_half,
  input  logic [MAP_W/2-1:0]             map_req_wdata,
  input  logic                           map_req_clear,
  input  logic [TAPS_PER_GROUP-1:0]      pipe_busy,
  input  logic [TAPS_PER_GROUP-1:0]      pipe_rd_en,
  input  logic [TAPS_PER_GROUP*BIN_W-1:0] pipe_rd_addr_value,
  input  logic [TAPS_PER_GROUP-1:0]      pipe_wr_en,
  input  logic [TAPS_PER_GROUP*BIN_W-1:0] pipe_wr_addr_value,
  input  logic [TAPS_PER_GROUP*MAP_W-1:0] pipe_wr_data_value,
  input  logic [TAPS_PER_GROUP*MAP_W-1:0] read_value,
  output logic                           map_rsp_valid,
  output logic                           map_rsp_err,
  output logic [MAP_W/2-1:0]             map_rsp_rdata,
  output logic                           map_busy,
  output logic [TAPS_PER_GROUP-1:0]      ram_rd_en,
  output logic [TAPS_PER_GROUP*BIN_W-1:0] ram_rd_addr,
  output logic [TAPS_PER_GROUP-1:0]      ram_wr_en,
  output logic [TAPS_PER_GROUP*BIN_W-1:0] ram_wr_addr,
  output logic [TAPS_PER_GROUP*MAP_W-1:0] ram_wr_data,
  output logic [TAPS_PER_GROUP*MAP_W-1:0] ram_wr_mask
);
  logic [TAPS_PER_GROUP-1:0] read_q;
  logic [TAPS_PER_GROUP*BIN_W-1:0] pipe_rd_addr;
  logic [TAPS_PER_GROUP*BIN_W-1:0] pipe_wr_addr;
  logic [TAPS_PER_GROUP*MAP_W-1:0] pipe_wr_data;
  logic [TAPS_PER_GROUP*MAP_W-1:0] ram_rd_data;

  always_ff @(posedge clk)
    read_q <= ram_rd_en;

  always_comb begin
    for (int tap = 0; tap < TAPS_PER_GROUP; tap++) begin
      ram_rd_data[tap * MAP_W +: MAP_W] = read_q[tap] ? read_value[tap * MAP_W +: MAP_W] : {MAP_W{1'bx}};
      pipe_rd_addr[tap * BIN_W +: BIN_W] = pipe_rd_en[tap] ? pipe_rd_addr_value[tap * BIN_W +: BIN_W] : {BIN_W{1'bx}};
      pipe_wr_addr[tap * BIN_W +: BIN_W] = pipe_wr_en[tap] ? pipe_wr_addr_value[tap * BIN_W +: BIN_W] : {BIN_W{1'bx}};
      pipe_wr_data[tap * MAP_W +: MAP_W] = pipe_wr_en[tap] ? pipe_wr_data_value[tap * MAP_W +: MAP_W] : {MAP_W{1'bx}};
    end
  end

  group_map_port u_port (.clk, .rst_n, .scan_en(1'b0), .test_mode(1'b0),
    .map_req_valid, .map_req_write, .map_req_tap, .map_req_bin, .map_req_half, .map_req_wdata, .map_req_clear,
    .map_rsp_valid, .map_rsp_err, .map_rsp_rdata, .map_busy,
    .pipe_busy, .pipe_rd_en, .pipe_rd_addr, .pipe_wr_en, .pipe_wr_addr, .pipe_wr_data,
    .ram_rd_en, .ram_rd_addr, .ram_rd_data, .ram_wr_en, .ram_wr_addr, .ram_wr_data, .ram_wr_mask);
endmodule
