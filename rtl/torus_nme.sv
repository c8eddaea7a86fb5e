// Top level of the noise-map sensitivity engine.
module torus_nme
  import nme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    cfg_phase,
  // pixel ingress
  input  logic                    pix_valid,
  input  logic [PIX_W*TAPS-1:0]   pix_test,
  input  logic [PIX_W*TAPS-1:0]   pix_ref,
  input  logic [CLASS_W*TAPS-1:0] pix_class,
  // candidates
  output logic                    cand_valid,
  output logic [RECORD_W-1:0]     cand_data,
  input  logic                    cand_ready,
  // AXI4-Lite on cfg_clk
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [AXI_ADDR_W-1:0]   axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [AXI_DATA_W-1:0]   axi_wdata,
  input  logic [AXI_DATA_W/8-1:0] axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [AXI_ADDR_W-1:0]   axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [AXI_DATA_W-1:0]   axi_rdata,
  output logic [1:0]              axi_rresp,
  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,    // top chains stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int GROUP_PIX_W = PIX_W * TAPS_PER_GROUP;
  localparam int GROUP_CLASS_W = CLASS_W * TAPS_PER_GROUP;
  localparam int GROUP_DIFF_W = DIFF_W * TAPS_PER_GROUP;
  localparam int GROUP_KEY_W = KEY_W * TAPS_PER_GROUP;
  localparam int GROUP_SCAN_W = GROUP_SCAN_CHAINS;

  // CLOCKS AND RESETS
  logic cfg_clk;
  logic core_rst_n;
  logic core_early_n;
  logic config_rst_n;

  // PIXEL PATH
  logic                    run_active;
  logic                    run_rise;
  logic                    port_valid;
  logic                    port_restart;
  logic [PIX_W*TAPS-1:0]   port_test;
  logic [PIX_W*TAPS-1:0]   port_ref;
  logic [CLASS_W*TAPS-1:0] port_class;
  logic [GROUPS-1:0]       share_valid;
  logic [PIX_W*TAPS-1:0]   share_test;
  logic [PIX_W*TAPS-1:0]   share_ref;
  logic [CLASS_W*TAPS-1:0] share_class;
  logic                    track_valid;
  logic                    track_restart;
  logic                    spine_active;
  logic [GROUPS-1:0]       tap_valid;
  logic [DIFF_W*TAPS-1:0]  tap_diff;
  logic [KEY_W*TAPS-1:0]   tap_key;
  logic [TAPS-1:0]         flag_tap;
  logic                    rec_valid;
  logic [RECORD_W-1:0]     rec_data;
  logic                    collect_active;
  logic [DROPS_W-1:0]      drops;

  // CONFIGURATION
  logic                             ctrl_run;
  logic [K_W-1:0]                   cfg_k_minus1;
  logic [COUNT_W-1:0]               cfg_min_count;
  logic [CLASSES-1:0]               cfg_learn_en;
  logic [CLASSES-1:0]               cfg_detect_en;
  logic [PIX_W*GRAY_THRESHOLDS-1:0] cfg_gray_thr;
  logic [THR_SQ_W*CLASSES-1:0]      cfg_thr_sq;
  logic                             cfg_load;
  logic                             status_busy;
  logic                             status_clearing;

  // HOST MAP ACCESS
  logic                         host_toggle;
  logic                         host_write;
  logic                         host_clear;
  logic [GROUP_W-1:0]           host_group;
  logic [LOCAL_TAP_W-1:0]       host_tap;
  logic [BIN_W-1:0]             host_bin;
  logic                         host_half;
  logic [AXI_DATA_W-1:0]        host_wdata;
  logic                         host_ack;
  logic                         host_err;
  logic [AXI_DATA_W-1:0]        host_rdata;
  logic [GROUPS-1:0]            map_req_valid;
  logic                         map_req_write;
  logic [LOCAL_TAP_W-1:0]       map_req_tap;
  logic [BIN_W-1:0]             map_req_bin;
  logic                         map_req_half;
  logic [AXI_DATA_W-1:0]        map_req_wdata;
  logic                         map_req_clear;
  logic [GROUPS-1:0]            map_rsp_valid;
  logic [GROUPS-1:0]            map_rsp_err;
  logic [GROUPS*AXI_DATA_W-1:0] map_rsp_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0]            map_busy;     // the bridge follows each request to its response instead
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS AND CONFIGURATION CLOCK
  nme_rst_sync u_rst_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .core_early_n (core_early_n),
    .config_rst_n (config_rst_n)
  );

  nme_clkgen u_clkgen (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .config_rst_n (config_rst_n),
    .cfg_phase    (cfg_phase),
    .test_mode    (test_mode),
    .cfg_clk      (cfg_clk)
  );

  // INGRESS AND SPINE
  nme_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ctrl_run     (ctrl_run),
    .pix_valid    (pix_valid),
    .pix_test     (pix_test),
    .pix_ref      (pix_ref),
    .pix_class    (pix_class),
    .run_active   (run_active),
    .run_rise     (run_rise),
    .port_valid   (port_valid),
    .port_restart (port_restart),
    .port_test    (port_test),
    .port_ref     (port_ref),
    .port_class   (port_class)
  );

  nme_spine u_spine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_valid    (port_valid),
    .port_restart  (port_restart),
    .port_test     (port_test),
    .port_ref      (port_ref),
    .port_class    (port_class),
    .group_valid   (share_valid),
    .group_test    (share_test),
    .group_ref     (share_ref),
    .group_class   (share_class),
    .track_valid   (track_valid),
    .track_restart (track_restart),
    .active        (spine_active)
  );

  // BIN KEYS, ONE PER GROUP

  nme_binkey u_binkey0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_load     (cfg_load),
    .cfg_gray_thr (cfg_gray_thr),
    .share_valid  (share_valid[0]),
    .share_test   (share_test[0*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_ref    (share_ref[0*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_class  (share_class[0*GROUP_CLASS_W +: GROUP_CLASS_W]),
    .tap_valid    (tap_valid[0]),
    .tap_diff     (tap_diff[0*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key      (tap_key[0*GROUP_KEY_W +: GROUP_KEY_W])
  );

  nme_binkey u_binkey1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_load     (cfg_load),
    .cfg_gray_thr (cfg_gray_thr),
    .share_valid  (share_valid[1]),
    .share_test   (share_test[1*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_ref    (share_ref[1*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_class  (share_class[1*GROUP_CLASS_W +: GROUP_CLASS_W]),
    .tap_valid    (tap_valid[1]),
    .tap_diff     (tap_diff[1*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key      (tap_key[1*GROUP_KEY_W +: GROUP_KEY_W])
  );

  nme_binkey u_binkey2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_load     (cfg_load),
    .cfg_gray_thr (cfg_gray_thr),
    .share_valid  (share_valid[2]),
    .share_test   (share_test[2*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_ref    (share_ref[2*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_class  (share_class[2*GROUP_CLASS_W +: GROUP_CLASS_W]),
    .tap_valid    (tap_valid[2]),
    .tap_diff     (tap_diff[2*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key      (tap_key[2*GROUP_KEY_W +: GROUP_KEY_W])
  );

  nme_binkey u_binkey3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_load     (cfg_load),
    .cfg_gray_thr (cfg_gray_thr),
    .share_valid  (share_valid[3]),
    .share_test   (share_test[3*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_ref    (share_ref[3*GROUP_PIX_W +: GROUP_PIX_W]),
    .share_class  (share_class[3*GROUP_CLASS_W +: GROUP_CLASS_W]),
    .tap_valid    (tap_valid[3]),
    .tap_diff     (tap_diff[3*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key      (tap_key[3*GROUP_KEY_W +: GROUP_KEY_W])
  );

  // PARTITIONS

  tap_group u_group0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tap_valid     (tap_valid[0]),
    .tap_diff      (tap_diff[0*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key       (tap_key[0*GROUP_KEY_W +: GROUP_KEY_W]),
    .flag_tap      (flag_tap[0*TAPS_PER_GROUP +: TAPS_PER_GROUP]),
    .map_req_valid (map_req_valid[0]),
    .map_req_write (map_req_write),
    .map_req_tap   (map_req_tap),
    .map_req_bin   (map_req_bin),
    .map_req_half  (map_req_half),
    .map_req_wdata (map_req_wdata),
    .map_req_clear (map_req_clear),
    .map_rsp_valid (map_rsp_valid[0]),
    .map_rsp_err   (map_rsp_err[0]),
    .map_rsp_rdata (map_rsp_rdata[0*AXI_DATA_W +: AXI_DATA_W]),
    .map_busy      (map_busy[0]),
    .cfg_load      (cfg_load),
    .cfg_k_minus1  (cfg_k_minus1),
    .cfg_min_count (cfg_min_count),
    .cfg_learn_en  (cfg_learn_en),
    .cfg_detect_en (cfg_detect_en),
    .cfg_thr_sq    (cfg_thr_sq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*GROUP_SCAN_W +: GROUP_SCAN_W]),
    .scan_out      (scan_out[0*GROUP_SCAN_W +: GROUP_SCAN_W])
  );

  tap_group u_group1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tap_valid     (tap_valid[1]),
    .tap_diff      (tap_diff[1*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key       (tap_key[1*GROUP_KEY_W +: GROUP_KEY_W]),
    .flag_tap      (flag_tap[1*TAPS_PER_GROUP +: TAPS_PER_GROUP]),
    .map_req_valid (map_req_valid[1]),
    .map_req_write (map_req_write),
    .map_req_tap   (map_req_tap),
    .map_req_bin   (map_req_bin),
    .map_req_half  (map_req_half),
    .map_req_wdata (map_req_wdata),
    .map_req_clear (map_req_clear),
    .map_rsp_valid (map_rsp_valid[1]),
    .map_rsp_err   (map_rsp_err[1]),
    .map_rsp_rdata (map_rsp_rdata[1*AXI_DATA_W +: AXI_DATA_W]),
    .map_busy      (map_busy[1]),
    .cfg_load      (cfg_load),
    .cfg_k_minus1  (cfg_k_minus1),
    .cfg_min_count (cfg_min_count),
    .cfg_learn_en  (cfg_learn_en),
    .cfg_detect_en (cfg_detect_en),
    .cfg_thr_sq    (cfg_thr_sq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*GROUP_SCAN_W +: GROUP_SCAN_W]),
    .scan_out      (scan_out[1*GROUP_SCAN_W +: GROUP_SCAN_W])
  );

  tap_group u_group2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tap_valid     (tap_valid[2]),
    .tap_diff      (tap_diff[2*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key       (tap_key[2*GROUP_KEY_W +: GROUP_KEY_W]),
    .flag_tap      (flag_tap[2*TAPS_PER_GROUP +: TAPS_PER_GROUP]),
    .map_req_valid (map_req_valid[2]),
    .map_req_write (map_req_write),
    .map_req_tap   (map_req_tap),
    .map_req_bin   (map_req_bin),
    .map_req_half  (map_req_half),
    .map_req_wdata (map_req_wdata),
    .map_req_clear (map_req_clear),
    .map_rsp_valid (map_rsp_valid[2]),
    .map_rsp_err   (map_rsp_err[2]),
    .map_rsp_rdata (map_rsp_rdata[2*AXI_DATA_W +: AXI_DATA_W]),
    .map_busy      (map_busy[2]),
    .cfg_load      (cfg_load),
    .cfg_k_minus1  (cfg_k_minus1),
    .cfg_min_count (cfg_min_count),
    .cfg_learn_en  (cfg_learn_en),
    .cfg_detect_en (cfg_detect_en),
    .cfg_thr_sq    (cfg_thr_sq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*GROUP_SCAN_W +: GROUP_SCAN_W]),
    .scan_out      (scan_out[2*GROUP_SCAN_W +: GROUP_SCAN_W])
  );

  tap_group u_group3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tap_valid     (tap_valid[3]),
    .tap_diff      (tap_diff[3*GROUP_DIFF_W +: GROUP_DIFF_W]),
    .tap_key       (tap_key[3*GROUP_KEY_W +: GROUP_KEY_W]),
    .flag_tap      (flag_tap[3*TAPS_PER_GROUP +: TAPS_PER_GROUP]),
    .map_req_valid (map_req_valid[3]),
    .map_req_write (map_req_write),
    .map_req_tap   (map_req_tap),
    .map_req_bin   (map_req_bin),
    .map_req_half  (map_req_half),
    .map_req_wdata (map_req_wdata),
    .map_req_clear (map_req_clear),
    .map_rsp_valid (map_rsp_valid[3]),
    .map_rsp_err   (map_rsp_err[3]),
    .map_rsp_rdata (map_rsp_rdata[3*AXI_DATA_W +: AXI_DATA_W]),
    .map_busy      (map_busy[3]),
    .cfg_load      (cfg_load),
    .cfg_k_minus1  (cfg_k_minus1),
    .cfg_min_count (cfg_min_count),
    .cfg_learn_en  (cfg_learn_en),
    .cfg_detect_en (cfg_detect_en),
    .cfg_thr_sq    (cfg_thr_sq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*GROUP_SCAN_W +: GROUP_SCAN_W]),
    .scan_out      (scan_out[3*GROUP_SCAN_W +: GROUP_SCAN_W])
  );

  // COLLECTOR AND QUEUE
  nme_collect u_collect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .track_valid   (track_valid),
    .track_restart (track_restart),
    .flag_in       (flag_tap),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .active        (collect_active)
  );

  nme_cand_queue u_cand_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .early_rst_n (core_early_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .drops_clear (run_rise),
    .cand_ready  (cand_ready),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .drops       (drops)
  );

  // HOST ACCESS
  nme_axil u_axil (
    .cfg_clk         (cfg_clk),
    .rst_n           (config_rst_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .status_busy     (status_busy),
    .status_clearing (status_clearing),
    .status_drops    (drops),
    .ctrl_run        (ctrl_run),
    .cfg_k_minus1    (cfg_k_minus1),
    .cfg_min_count   (cfg_min_count),
    .cfg_learn_en    (cfg_learn_en),
    .cfg_detect_en   (cfg_detect_en),
    .cfg_gray_thr    (cfg_gray_thr),
    .cfg_thr_sq      (cfg_thr_sq),
    .host_toggle     (host_toggle),
    .host_write      (host_write),
    .host_clear      (host_clear),
    .host_group      (host_group),
    .host_tap        (host_tap),
    .host_bin        (host_bin),
    .host_half       (host_half),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_err        (host_err),
    .host_rdata      (host_rdata)
  );

  nme_map_bridge u_map_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .config_rst_n    (config_rst_n),
    .host_toggle     (host_toggle),
    .host_write      (host_write),
    .host_clear      (host_clear),
    .host_group      (host_group),
    .host_tap        (host_tap),
    .host_bin        (host_bin),
    .host_half       (host_half),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_err        (host_err),
    .host_rdata      (host_rdata),
    .ctrl_run        (ctrl_run),
    .run_active      (run_active),
    .port_active     (port_valid),
    .spine_active    (spine_active),
    .collect_active  (collect_active),
    .status_busy     (status_busy),
    .status_clearing (status_clearing),
    .cfg_load        (cfg_load),
    .map_req_valid   (map_req_valid),
    .map_req_write   (map_req_write),
    .map_req_tap     (map_req_tap),
    .map_req_bin     (map_req_bin),
    .map_req_half    (map_req_half),
    .map_req_wdata   (map_req_wdata),
    .map_req_clear   (map_req_clear),
    .map_rsp_valid   (map_rsp_valid),
    .map_rsp_err     (map_rsp_err),
    .map_rsp_rdata   (map_rsp_rdata)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so their ports
  // are tied off here.
  assign scan_out[SCAN_CHAINS-1:GROUPS*GROUP_SCAN_W] = '0;

endmodule
