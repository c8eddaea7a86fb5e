// Hardened partition with the tap pipelines of one group, their maps and the map port.
module tap_group
  import nme_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // PIXELS AND FLAGS
  input  logic                              tap_valid,
  input  logic [DIFF_W*TAPS_PER_GROUP-1:0]  tap_diff,
  input  logic [KEY_W*TAPS_PER_GROUP-1:0]   tap_key,
  output logic [TAPS_PER_GROUP-1:0]         flag_tap,

  // MAP ACCESS
  input  logic                              map_req_valid,
  input  logic                              map_req_write,
  input  logic [LOCAL_TAP_W-1:0]            map_req_tap,
  input  logic [BIN_W-1:0]                  map_req_bin,
  input  logic                              map_req_half,
  input  logic [MAP_W/2-1:0]                map_req_wdata,
  input  logic                              map_req_clear,
  output logic                              map_rsp_valid,
  output logic                              map_rsp_err,
  output logic [MAP_W/2-1:0]                map_rsp_rdata,
  output logic                              map_busy,

  // CONFIGURATION
  input  logic                              cfg_load,
  input  logic [K_W-1:0]                    cfg_k_minus1,
  input  logic [COUNT_W-1:0]                cfg_min_count,
  input  logic [CLASSES-1:0]                cfg_learn_en,
  input  logic [CLASSES-1:0]                cfg_detect_en,
  input  logic [CLASSES*THR_SQ_W-1:0]       cfg_thr_sq,

  // TEST
  input  logic                              test_mode,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [GROUP_SCAN_CHAINS-1:0]      scan_in,      // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [GROUP_SCAN_CHAINS-1:0]      scan_out
);

  logic                              rst_n_q;
  logic [SHIFTS-1:0]                 shift_select;
  logic [SHIFTS-1:0]                 low_mask;
  logic [COUNT_W-1:0]                min_count;
  logic [CLASSES-1:0]                learn_en;
  logic [CLASSES-1:0]                detect_en;
  logic [CLASSES*THR_SQ_W-1:0]       thr_sq;
  logic [TAPS_PER_GROUP-1:0]         pipe_busy;
  logic [TAPS_PER_GROUP-1:0]         pipe_rd_en;
  logic [TAPS_PER_GROUP*BIN_W-1:0]   pipe_rd_addr;
  logic [TAPS_PER_GROUP-1:0]         pipe_wr_en;
  logic [TAPS_PER_GROUP*BIN_W-1:0]   pipe_wr_addr;
  logic [TAPS_PER_GROUP*MAP_W-1:0]   pipe_wr_data;
  logic [TAPS_PER_GROUP-1:0]         ram_rd_en;
  logic [TAPS_PER_GROUP*BIN_W-1:0]   ram_rd_addr;
  logic [TAPS_PER_GROUP*MAP_W-1:0]   ram_rd_data;
  logic [TAPS_PER_GROUP-1:0]         ram_wr_en;
  logic [TAPS_PER_GROUP*BIN_W-1:0]   ram_wr_addr;
  logic [TAPS_PER_GROUP*MAP_W-1:0]   ram_wr_data;
  logic [TAPS_PER_GROUP*MAP_W-1:0]   ram_wr_mask;

  // RESET BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign scan_out = '0;

  // HELD CONFIGURATION
  group_cfg u_cfg (
    .clk           (clk),
    .scan_en       (scan_en),
    .cfg_load      (cfg_load),
    .cfg_k_minus1  (cfg_k_minus1),
    .cfg_min_count (cfg_min_count),
    .cfg_learn_en  (cfg_learn_en),
    .cfg_detect_en (cfg_detect_en),
    .cfg_thr_sq    (cfg_thr_sq),
    .shift_select  (shift_select),
    .low_mask      (low_mask),
    .min_count     (min_count),
    .learn_en      (learn_en),
    .detect_en     (detect_en),
    .thr_sq        (thr_sq)
  );

  // TAP PIPELINES AND MAPS
  for (genvar tap = 0; tap < TAPS_PER_GROUP; tap++) begin : g_tap
    tap_pipe u_pipe (
      .clk       (clk),
      .rst_n     (rst_n_q),
      .scan_en   (scan_en),
      .tap_valid (tap_valid),
      .tap_diff  (tap_diff[tap * DIFF_W +: DIFF_W]),
      .tap_key   (tap_key[tap * KEY_W +: KEY_W]),
      .flag      (flag_tap[tap]),
      .busy      (pipe_busy[tap]),
      .shift_select (shift_select),
      .low_mask  (low_mask),
      .min_count (min_count),
      .learn_en  (learn_en),
      .detect_en (detect_en),
      .thr_sq    (thr_sq),
      .rd_en     (pipe_rd_en[tap]),
      .rd_addr   (pipe_rd_addr[tap * BIN_W +: BIN_W]),
      .rd_data   (ram_rd_data[tap * MAP_W +: MAP_W]),
      .wr_en     (pipe_wr_en[tap]),
      .wr_addr   (pipe_wr_addr[tap * BIN_W +: BIN_W]),
      .wr_data   (pipe_wr_data[tap * MAP_W +: MAP_W])
    );

    nme_ram_128x64 u_map (
      .clk     (clk),
      .test_enable (scan_en),
      .rd_en   (ram_rd_en[tap]),
      .rd_addr (ram_rd_addr[tap * BIN_W +: BIN_W]),
      .rd_data (ram_rd_data[tap * MAP_W +: MAP_W]),
      .wr_en   (ram_wr_en[tap]),
      .wr_addr (ram_wr_addr[tap * BIN_W +: BIN_W]),
      .wr_data (ram_wr_data[tap * MAP_W +: MAP_W]),
      .wr_mask (ram_wr_mask[tap * MAP_W +: MAP_W])
    );
  end

  // MAP PORT
  group_map_port u_map_port (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .map_req_valid (map_req_valid),
    .map_req_write (map_req_write),
    .map_req_tap   (map_req_tap),
    .map_req_bin   (map_req_bin),
    .map_req_half  (map_req_half),
    .map_req_wdata (map_req_wdata),
    .map_req_clear (map_req_clear),
    .map_rsp_valid (map_rsp_valid),
    .map_rsp_err   (map_rsp_err),
    .map_rsp_rdata (map_rsp_rdata),
    .map_busy      (map_busy),
    .pipe_busy     (pipe_busy),
    .pipe_rd_en    (pipe_rd_en),
    .pipe_rd_addr  (pipe_rd_addr),
    .pipe_wr_en    (pipe_wr_en),
    .pipe_wr_addr  (pipe_wr_addr),
    .pipe_wr_data  (pipe_wr_data),
    .ram_rd_en     (ram_rd_en),
    .ram_rd_addr   (ram_rd_addr),
    .ram_rd_data   (ram_rd_data),
    .ram_wr_en     (ram_wr_en),
    .ram_wr_addr   (ram_wr_addr),
    .ram_wr_data   (ram_wr_data),
    .ram_wr_mask   (ram_wr_mask)
  );

endmodule
