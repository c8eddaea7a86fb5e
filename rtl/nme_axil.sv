// AXI4-Lite slave and the configuration registers.
module nme_axil
  import nme_pkg::*;
(
  input  logic                                cfg_clk,
  input  logic                                rst_n,
  // AXI4-Lite
  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]               axi_awaddr,   // [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  input  logic [AXI_DATA_W-1:0]               axi_wdata,
  input  logic [AXI_DATA_W/8-1:0]             axi_wstrb,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  output logic [1:0]                          axi_bresp,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]               axi_araddr,   // [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                axi_rvalid,
  input  logic                                axi_rready,
  output logic [AXI_DATA_W-1:0]               axi_rdata,
  output logic [1:0]                          axi_rresp,
  // clk domain status
  input  logic                                status_busy,
  input  logic                                status_clearing,
  input  logic [DROPS_W-1:0]                  status_drops,
  // configuration
  output logic                                ctrl_run,
  output logic [K_W-1:0]                      cfg_k_minus1,
  output logic [COUNT_W-1:0]                  cfg_min_count,
  output logic [CLASSES-1:0]                  cfg_learn_en,
  output logic [CLASSES-1:0]                  cfg_detect_en,
  output logic [PIX_W*GRAY_THRESHOLDS-1:0]    cfg_gray_thr,
  output logic [THR_SQ_W*CLASSES-1:0]         cfg_thr_sq,
  // map and clear requests to the bridge
  output logic                                host_toggle,
  output logic                                host_write,
  output logic                                host_clear,
  output logic [GROUP_W-1:0]                  host_group,
  output logic [LOCAL_TAP_W-1:0]              host_tap,
  output logic [BIN_W-1:0]                    host_bin,
  output logic                                host_half,
  output logic [AXI_DATA_W-1:0]               host_wdata,
  input  logic                                host_ack,
  input  logic                                host_err,
  input  logic [AXI_DATA_W-1:0]               host_rdata
);

  localparam int WORD_W = AXI_ADDR_W - 2;
  localparam logic [LOCAL_TAP_W:0] TAP_LIMIT = (LOCAL_TAP_W+1)'(TAPS_PER_GROUP);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [WORD_W-1:0] WORD_CTRL = WORD_W'(16'h0000 >> 2);
  localparam logic [WORD_W-1:0] WORD_STATUS = WORD_W'(16'h0004 >> 2);
  localparam logic [WORD_W-1:0] WORD_DROPS = WORD_W'(16'h0008 >> 2);
  localparam logic [WORD_W-1:0] WORD_WEIGHT = WORD_W'(16'h0010 >> 2);
  localparam logic [WORD_W-1:0] WORD_MIN_COUNT = WORD_W'(16'h0014 >> 2);
  localparam logic [WORD_W-1:0] WORD_CLASS_EN = WORD_W'(16'h0018 >> 2);
  localparam logic [WORD_W-1:0] WORD_GRAY_THR = WORD_W'(16'h0020 >> 2);
  localparam logic [WORD_W-1:0] WORD_CLASS_THR = WORD_W'(16'h0060 >> 2);

  logic                  aw_held_q;
  logic                  w_held_q;
  logic                  ar_held_q;
  logic [WORD_W-1:0]     write_word_q;
  logic [AXI_DATA_W-1:0] write_data_q;
  logic                  write_strobe_ok_q;
  logic [WORD_W-1:0]     read_word_q;
  logic                  host_wait_q;
  logic                  host_read_q;

  logic [CLASSES-1:0][THR_W-1:0]                 class_thr_q;
  logic [CLASSES-1:0][THR_SQ_W-1:0]              thr_sq_q;
  logic [GRAY_THRESHOLDS-1:0][PIX_W-1:0]         gray_thr_q;

  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;
  logic                  b_done;
  logic                  r_done;
  logic                  idle;
  logic                  do_write;
  logic                  do_read;
  logic                  host_done;

  logic                  write_ctrl;
  logic                  write_config;
  logic                  write_map;
  logic                  write_clear;
  logic                  write_error;
  logic                  write_local;
  logic                  read_map;
  logic                  read_known;
  logic [AXI_DATA_W-1:0] read_value;
  logic                  write_gray;
  logic                  write_class;
  logic                  engine_idle;
  logic                  read_gray;
  logic                  read_class;

  // HANDSHAKES
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_done = axi_bvalid & axi_bready;
  assign r_done = axi_rvalid & axi_rready;

  // One transfer at a time. A complete write goes ahead of a waiting read.
  assign idle = ~host_wait_q & ~axi_bvalid & ~axi_rvalid;
  assign do_write = idle & aw_held_q & w_held_q;
  assign do_read = idle & ar_held_q & ~do_write;
  assign host_done = host_wait_q & (host_ack == host_toggle);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      aw_held_q <= (aw_held_q & ~b_done) | aw_take;
      w_held_q <= (w_held_q & ~b_done) | w_take;
      ar_held_q <= (ar_held_q & ~r_done) | ar_take;
      axi_awready <= ~((aw_held_q & ~b_done) | aw_take);
      axi_wready <= ~((w_held_q & ~b_done) | w_take);
      axi_arready <= ~((ar_held_q & ~r_done) | ar_take);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_word_q <= axi_awaddr[AXI_ADDR_W-1:2];
    end
    if (w_take) begin
      write_data_q <= axi_wdata;
      write_strobe_ok_q <= &axi_wstrb;
    end
    if (ar_take) begin
      read_word_q <= axi_araddr[AXI_ADDR_W-1:2];
    end
  end

  // WRITE DECODE
  // A map word address holds the group in [11:10], the local tap in [9:8],
  // the bin in [7:1] and the half in [0].
  assign write_ctrl = write_word_q == WORD_CTRL;
  assign write_gray = (write_word_q >= WORD_GRAY_THR) & (write_word_q < WORD_GRAY_THR + WORD_W'(GRAY_THRESHOLDS));
  assign write_class = (write_word_q >= WORD_CLASS_THR) & (write_word_q < WORD_CLASS_THR + WORD_W'(CLASSES));
  assign write_config = (write_word_q == WORD_WEIGHT) | (write_word_q == WORD_MIN_COUNT) | (write_word_q == WORD_CLASS_EN) | write_gray | write_class;
  assign write_map = (write_word_q[WORD_W-1 -: 2] == 2'b10) & ({1'b0, write_word_q[9:8]} < TAP_LIMIT);
  assign write_clear = write_ctrl & write_data_q[1];
  assign engine_idle = ~ctrl_run & ~status_busy;
  assign write_error = ~write_strobe_ok_q | ~(write_ctrl | write_config | write_map) | (write_config & ~engine_idle) | (write_clear & (write_data_q[0] | ~engine_idle)) | (write_ctrl & write_data_q[0] & status_clearing);
  assign write_local = do_write & ~write_error & (write_config | (write_ctrl & ~write_clear));

  // READ DECODE
  assign read_gray = (read_word_q >= WORD_GRAY_THR) & (read_word_q < WORD_GRAY_THR + WORD_W'(GRAY_THRESHOLDS));
  assign read_class = (read_word_q >= WORD_CLASS_THR) & (read_word_q < WORD_CLASS_THR + WORD_W'(CLASSES));
  assign read_map = (read_word_q[WORD_W-1 -: 2] == 2'b10) & ({1'b0, read_word_q[9:8]} < TAP_LIMIT);

  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    if (read_word_q == WORD_CTRL) begin
      read_value[0] = ctrl_run;
    end else if (read_word_q == WORD_STATUS) begin
      read_value[1:0] = {status_clearing, status_busy};
    end else if (read_word_q == WORD_DROPS) begin
      read_value[DROPS_W-1:0] = status_drops;
    end else if (read_word_q == WORD_WEIGHT) begin
      read_value[K_W-1:0] = cfg_k_minus1;
    end else if (read_word_q == WORD_MIN_COUNT) begin
      read_value[COUNT_W-1:0] = cfg_min_count;
    end else if (read_word_q == WORD_CLASS_EN) begin
      read_value[2*CLASSES-1:0] = {cfg_detect_en, cfg_learn_en};
    end else if (!read_gray && !read_class) begin
      read_known = 1'b0;
    end
    for (int i = 0; i < GRAY_THRESHOLDS; i++) begin
      if (read_word_q == WORD_GRAY_THR + WORD_W'(i)) begin
        read_value[PIX_W-1:0] = gray_thr_q[i];
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (read_word_q == WORD_CLASS_THR + WORD_W'(c)) begin
        read_value[THR_W-1:0] = class_thr_q[c];
        read_value[AXI_DATA_W-1 -: THR_SQ_W] = thr_sq_q[c];
      end
    end
  end

  // CONFIGURATION REGISTERS
  // T^2 is formed here on the write so that the datapath never multiplies it.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      cfg_k_minus1 <= '0;
      cfg_min_count <= '0;
      cfg_learn_en <= '0;
      cfg_detect_en <= '0;
      gray_thr_q <= '0;
      class_thr_q <= '0;
      thr_sq_q <= '0;
    end else if (write_local) begin
      if (write_word_q == WORD_CTRL) begin
        ctrl_run <= write_data_q[0];
      end
      if (write_word_q == WORD_WEIGHT) begin
        cfg_k_minus1 <= write_data_q[K_W-1:0];
      end
      if (write_word_q == WORD_MIN_COUNT) begin
        cfg_min_count <= write_data_q[COUNT_W-1:0];
      end
      if (write_word_q == WORD_CLASS_EN) begin
        cfg_learn_en <= write_data_q[CLASSES-1:0];
        cfg_detect_en <= write_data_q[2*CLASSES-1:CLASSES];
      end
      for (int i = 0; i < GRAY_THRESHOLDS; i++) begin
        if (write_word_q == WORD_GRAY_THR + WORD_W'(i)) begin
          gray_thr_q[i] <= write_data_q[PIX_W-1:0];
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (write_word_q == WORD_CLASS_THR + WORD_W'(c)) begin
          class_thr_q[c] <= write_data_q[THR_W-1:0];
          thr_sq_q[c] <= write_data_q[THR_W-1:0] * write_data_q[THR_W-1:0];
        end
      end
    end
  end

  assign cfg_gray_thr = gray_thr_q;
  assign cfg_thr_sq = thr_sq_q;

  // MAP AND CLEAR REQUESTS
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      host_toggle <= 1'b0;
      host_wait_q <= 1'b0;
      host_read_q <= 1'b0;
    end else if ((do_write && !write_error && (write_map || write_clear)) || (do_read && read_map)) begin
      host_toggle <= ~host_toggle;
      host_wait_q <= 1'b1;
      host_read_q <= do_read;
    end else if (host_done) begin
      host_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (do_write) begin
      host_write <= 1'b1;
      host_clear <= write_clear;
      host_group <= write_word_q[11:10];
      host_tap <= write_word_q[9:8];
      host_bin <= write_word_q[7:1];
      host_half <= write_word_q[0];
      host_wdata <= write_data_q;
    end else if (do_read) begin
      host_write <= 1'b0;
      host_clear <= 1'b0;
      host_group <= read_word_q[11:10];
      host_tap <= read_word_q[9:8];
      host_bin <= read_word_q[7:1];
      host_half <= read_word_q[0];
    end
  end

  // RESPONSES
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (b_done) begin
        axi_bvalid <= 1'b0;
      end else if ((do_write && (write_error || write_local)) || (host_done && !host_read_q)) begin
        axi_bvalid <= 1'b1;
      end
      if (r_done) begin
        axi_rvalid <= 1'b0;
      end else if ((do_read && !read_map) || (host_done && host_read_q)) begin
        axi_rvalid <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (do_write) begin
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (host_done && !host_read_q) begin
      axi_bresp <= host_err ? RESP_SLVERR : RESP_OKAY;
    end
    if (do_read) begin
      axi_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      axi_rdata <= read_value;
    end else if (host_done && host_read_q) begin
      axi_rresp <= host_err ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= host_err ? '0 : host_rdata;
    end
  end

endmodule
