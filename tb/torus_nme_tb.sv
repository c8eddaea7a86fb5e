module torus_nme_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nme_tb_pkg::*;

  // SIZES
  localparam int TPG = nme_pkg::TAPS_PER_GROUP;
  localparam int TAPS = 4 * TPG;
  localparam int BINS = 128;
  localparam int WORDS = TAPS * BINS;
  localparam int QUEUE_DEPTH = 256;
  localparam longint LATENCY = 15;          // accepting edge to queue write
  localparam longint WRITE_BACK = 11;       // accepting edge to map write-back
  localparam int INERT_CLASS = 7;
  localparam int AXI_GUARD = 400;       // host cycles

  // REGISTER MAP
  localparam logic [15:0] A_CTRL = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_DROPS = 16'h0008;
  localparam logic [15:0] A_WEIGHT = 16'h0010;
  localparam logic [15:0] A_MIN_COUNT = 16'h0014;
  localparam logic [15:0] A_CLASS_EN = 16'h0018;
  localparam logic [15:0] A_GRAY = 16'h0020;
  localparam logic [15:0] A_CLASS_THR = 16'h0060;
  localparam logic [15:0] A_MAP = 16'h8000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] EITHER = 2'b01;   // bench only, never a response

  // GENERATOR STATES AND MODES
  localparam int G_OFF = 0;
  localparam int G_ACC = 1;
  localparam int G_IGN = 2;
  localparam int G_INERT = 3;
  localparam int M_WORK = 0;
  localparam int M_FLAT = 1;
  localparam int M_REPEAT = 2;
  localparam int M_QUIET = 3;
  localparam int M_BURST = 4;
  localparam int M_ALT = 5;
  localparam int M_EXTREME = 6;
  localparam int M_STEADY = 7;
  localparam int M_MARK = 8;
  localparam int M_SMALL = 9;

  // RESET KINDS
  localparam int R_CLK = 1;
  localparam int R_CFG = 2;
  localparam int R_CHIP = 3;

  // PORTS
  logic clk;
  logic rst_n;
  logic cfg_rst_n;
  logic cfg_phase;
  logic pix_valid;
  logic [10*TAPS-1:0] pix_test;
  logic [10*TAPS-1:0] pix_ref;
  logic [3*TAPS-1:0] pix_class;
  logic cand_valid;
  logic [63:0] cand_data;
  logic cand_ready;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  torus_nme dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .pix_valid(pix_valid),
    .pix_test(pix_test),
    .pix_ref(pix_ref),
    .pix_class(pix_class),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  real period_ns;
  int host_phase;
  longint max_cycles;
  longint edge_no;
  int errors;
  int notes;
  bit finished;
  event ev_drive;
  event ev_sample;
  event ev_edge;
  logic [63:0] rng;

  // PIXEL GENERATOR
  int gen_state;
  int gen_mode;
  longint gen_left;
  int gen_after;
  longint sched_edge [2];
  int sched_state [2];
  int drv_tag;
  int g_ref [TAPS];
  int g_class [TAPS];
  int g_period [TAPS];
  int g_level0 [TAPS];
  int g_phase [TAPS];
  int g_sigma;
  int g_difference;                     // s of every tap in M_STEADY
  int g_defect_inv;
  int g_class_lo;
  int g_class_hi;
  int g_ref_lo;
  int g_ref_hi;
  int g_bubble_pct;
  longint g_pos;
  int burst_left;
  int burst_gap;
  bit burst_always;
  logic [TAPS-1:0] burst_mask;
  int ready_mode;                       // 0 high, 1 low, 2 random, 4 high from ready_from
  int ready_low_pct;
  longint ready_from;
  bit ign_real;                         // G_IGN drives the mode's pixels instead of random ones
  bit phase_noise;                      // cfg_phase random, the host clock unchanged
  typedef struct packed {
    logic [10*TAPS-1:0] test;
    logic [10*TAPS-1:0] refp;
    logic [3*TAPS-1:0] cls;
  } script_t;
  script_t script_q [$];

  // CONFIGURATION MODEL
  bit reg_run;
  logic [2:0] reg_weight;
  logic [11:0] reg_min_count;
  logic [15:0] reg_class_en;
  logic [14:0][9:0] reg_gray;
  logic [7:0][7:0] reg_thr;
  int held_k;
  int held_min;
  logic [7:0] held_learn;
  logic [7:0] held_detect;
  logic [14:0][9:0] held_gray;
  int held_thr_sq [8];

  // MAP MODEL
  logic [63:0] map_word [WORDS];
  bit [1:0] map_known [WORDS];
  bit map_dirty [WORDS];
  bit map_unsure [WORDS];
  typedef struct packed {
    int word;
    logic [63:0] value;
  } option_t;
  option_t unsure_q [$];
  typedef struct packed {
    longint edge_acc;
    int word;
    logic [63:0] prior;
    logic [63:0] after;
  } update_t;
  update_t update_log [$];

  // RECORD MODEL
  typedef struct packed {
    longint edge_write;
    logic [63:0] data;
  } record_t;
  record_t pend_q [$];
  record_t exp_q [$];
  logic [47:0] pixel_index;
  int drops_model;
  longint records_made;
  longint records_taken;
  longint acc_ok_from;
  longint acc_ok_until;
  longint last_acc_edge;
  longint last_inert_edge;
  bit inert_seen;
  longint scan_first_edge;
  longint scan_last_edge;
  longint scan_pixels;
  bit track_all;
  longint fig_pixels;
  longint fig_cycles;

  // FULL-RATE WINDOW
  bit window_track;
  logic [TAPS-1:0] window_taps [longint];    // taps that took a pixel, by edge
  real window_edge_ns [longint];
  longint window_from;
  longint window_to;

  // AXI MASTER STATE
  bit host_in_reset;
  bit axi_live;
  bit axi_jitter;
  bit aw_held;
  bit w_held;
  bit ar_held;
  bit b_expected;
  bit r_expected;
  longint b_from;
  longint r_from;
  longint last_hs_edge;
  longint last_resp_edge;
  logic [40:0] prev_axi;
  bit prev_axi_ok;
  bit drive_slot;
  bit wr_go;
  logic [15:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  int wr_delay;
  int wr_sched;
  bit wr_stop;
  bit wr_issued;
  logic [1:0] wr_resp;
  bit wr_done;
  bit rd_go;
  logic [15:0] rd_addr;
  int rd_delay;
  bit rd_issued;
  logic [31:0] rd_data;
  logic [1:0] rd_resp;
  bit rd_done;

  // RESET STATE
  longint clk_fall;
  longint clk_rise;
  longint cfg_fall;
  longint cfg_rise;
  longint clk_fall_late;                // 1 when the rst_n fall is near an edge
  longint timed_edge [2];               // rst_n, cfg_rst_n: change after this edge
  int timed_ps [2];
  logic timed_value [2];
  bit release_seen;
  bit startup_done;
  bit clearing;
  int outcomes [4][3];                  // per reset kind: OKAY, SLVERR, no response

  // BASICS
  function automatic void fail(input string msg);
    errors++;
    if (errors <= 40)
      $display("MISMATCH edge %0d: %s", edge_no, msg);
  endfunction

  // Printed whatever the count, for a test's own verdict.
  function automatic void fail_verdict(input string msg);
    errors++;
    $display("MISMATCH edge %0d: %s", edge_no, msg);
  endfunction

  function automatic void note(input string msg);
    notes++;
    $display("NOTE edge %0d: %s", edge_no, msg);
  endfunction

  function automatic logic [63:0] rnd64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int rnd(input int n);
    logic [63:0] value;
    value = rnd64();
    return int'(value % 64'(n));
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + rnd(hi - lo + 1);
  endfunction

  function automatic int clamp(input int value, input int lo, input int hi);
    if (value < lo)
      return lo;
    if (value > hi)
      return hi;
    return value;
  endfunction

  function automatic bit host_rise(input longint edge_index);
    return ((edge_index + longint'(host_phase)) % 2) == 0;
  endfunction

  function automatic int word_id(input int tap, input int bin);
    return tap * BINS + bin;
  endfunction

  function automatic logic [15:0] map_addr(input int word, input int half);
    int tap;
    int bin;
    tap = word / BINS;
    bin = word % BINS;
    return A_MAP + 16'((tap / TPG) * 16'h1000 + (tap % TPG) * 16'h400 + bin * 8 + half * 4);
  endfunction

  // INITIAL STATE
  function automatic void init_all();
    clk = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_phase = 1'b0;
    pix_valid = 1'b0;
    pix_test = '0;
    pix_ref = '0;
    pix_class = '0;
    cand_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_no = 0;
    errors = 0;
    notes = 0;
    finished = 1'b0;
    gen_state = G_OFF;
    gen_mode = M_WORK;
    gen_left = 0;
    gen_after = G_OFF;
    sched_edge[0] = -1;
    sched_edge[1] = -1;
    sched_state[0] = G_OFF;
    sched_state[1] = G_OFF;
    drv_tag = G_OFF;
    for (int t = 0; t < TAPS; t++) begin
      g_ref[t] = 512;
      g_class[t] = 0;
      g_period[t] = 1;
      g_level0[t] = 0;
      g_phase[t] = 0;
    end
    g_sigma = 8;
    g_difference = 0;
    g_defect_inv = 300;
    g_class_lo = 0;
    g_class_hi = 7;
    g_ref_lo = 200;
    g_ref_hi = 800;
    g_bubble_pct = 0;
    g_pos = 0;
    burst_left = 0;
    burst_gap = 0;
    burst_always = 1'b0;
    burst_mask = '0;
    ready_mode = 0;
    ready_low_pct = 0;
    ready_from = -1;
    ign_real = 1'b0;
    phase_noise = 1'b0;
    reg_defaults();
    held_k = 1;
    held_min = 0;
    held_learn = '0;
    held_detect = '0;
    held_gray = '0;
    for (int c = 0; c < 8; c++)
      held_thr_sq[c] = 0;
    for (int w = 0; w < WORDS; w++) begin
      map_word[w] = '0;
      map_known[w] = 2'b00;
      map_dirty[w] = 1'b0;
      map_unsure[w] = 1'b0;
    end
    unsure_q.delete();
    update_log.delete();
    script_q.delete();
    pend_q.delete();
    exp_q.delete();
    pixel_index = '0;
    drops_model = 0;
    records_made = 0;
    records_taken = 0;
    acc_ok_from = -1;
    acc_ok_until = -1;
    last_acc_edge = -100;
    last_inert_edge = -100;
    inert_seen = 1'b0;
    scan_first_edge = -1;
    scan_last_edge = -1;
    scan_pixels = 0;
    track_all = 1'b0;
    fig_pixels = 0;
    fig_cycles = 0;
    window_track = 1'b0;
    window_taps.delete();
    window_edge_ns.delete();
    window_from = -1;
    window_to = -1;
    host_in_reset = 1'b0;
    axi_live = 1'b0;
    axi_jitter = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    ar_held = 1'b0;
    b_expected = 1'b0;
    r_expected = 1'b0;
    b_from = 0;
    r_from = 0;
    last_hs_edge = 0;
    last_resp_edge = 0;
    prev_axi = '0;
    prev_axi_ok = 1'b0;
    drive_slot = 1'b0;
    wr_go = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_strb = '0;
    wr_delay = 0;
    wr_sched = -1;
    wr_stop = 1'b0;
    wr_issued = 1'b0;
    wr_resp = '0;
    wr_done = 1'b0;
    rd_go = 1'b0;
    rd_addr = '0;
    rd_delay = 0;
    rd_issued = 1'b0;
    rd_data = '0;
    rd_resp = '0;
    rd_done = 1'b0;
    clk_fall = -1;
    clk_rise = -1;
    cfg_fall = -1;
    cfg_rise = -1;
    clk_fall_late = 0;
    for (int port = 0; port < 2; port++) begin
      timed_edge[port] = -1;
      timed_ps[port] = 0;
      timed_value[port] = 1'b1;
    end
    release_seen = 1'b0;
    startup_done = 1'b0;
    clearing = 1'b0;
    for (int kind = 0; kind < 4; kind++)
      for (int i = 0; i < 3; i++)
        outcomes[kind][i] = 0;
  endfunction

  function automatic void reg_defaults();
    reg_run = 1'b0;
    reg_weight = '0;
    reg_min_count = '0;
    reg_class_en = '0;
    reg_gray = '0;
    reg_thr = '0;
  endfunction

  // PIXEL GENERATION
  function automatic int pick_class();
    int weights [8];
    int total;
    int draw;
    weights = '{40, 20, 15, 10, 6, 4, 3, 2};
    total = 0;
    for (int c = g_class_lo; c <= g_class_hi; c++)
      total += weights[c];
    draw = rnd(total);
    for (int c = g_class_lo; c <= g_class_hi; c++) begin
      if (draw < weights[c])
        return c;
      draw -= weights[c];
    end
    return g_class_lo;
  endfunction

  // One draw per statement, so every simulator draws in the same order.
  function automatic int noise(input int sigma);
    int sum;
    sum = rnd_range(-sigma, sigma);
    sum += rnd_range(-sigma, sigma);
    sum += rnd_range(-sigma, sigma);
    return sum;
  endfunction

  function automatic int signed_draw(input int lo, input int hi);
    int magnitude;
    magnitude = rnd_range(lo, hi);
    return (rnd(2) == 0) ? magnitude : -magnitude;
  endfunction

  function automatic void next_burst();
    if (burst_always) begin
      burst_mask = '1;
      return;
    end
    if (burst_left > 0) begin
      burst_left--;
      return;
    end
    if (burst_gap > 0) begin
      burst_gap--;
      burst_mask = '0;
      return;
    end
    burst_left = rnd_range(0, 39);
    burst_gap = rnd(20);
    case (rnd(4))
      0: burst_mask = '1;
      1: begin
        burst_mask = '0;
        for (int i = 0; i < 3; i++)
          burst_mask[rnd(TAPS)] = 1'b1;
      end
      2: burst_mask = TAPS'(rnd64());
      default: begin
        burst_mask = '0;
        burst_mask[rnd(TAPS)] = 1'b1;
      end
    endcase
  endfunction

  function automatic void gen_tap(input int t, output int test_value, output int ref_value, output int cls);
    int s;
    int index;
    s = 0;
    case (gen_mode)
      M_WORK: begin
        if (rnd(40) == 0)
          g_class[t] = pick_class();
        if (g_class[t] < g_class_lo || g_class[t] > g_class_hi)
          g_class[t] = pick_class();
        if (rnd(250) == 0)
          g_ref[t] = rnd_range(g_ref_lo, g_ref_hi);
        else
          g_ref[t] = clamp(g_ref[t] + rnd_range(-8, 8), g_ref_lo, g_ref_hi);
        cls = g_class[t];
        ref_value = g_ref[t];
        s = noise(2 + 2 * cls);
        if (rnd(g_defect_inv) == 0)
          s += signed_draw(60, 400);
      end
      M_FLAT: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        s = noise(g_sigma);
        if (rnd(50) == 0)
          s += signed_draw(100, 400);
      end
      M_REPEAT: begin
        cls = g_class[t];
        if (g_period[t] > 0)
          index = int'(g_pos % longint'(g_period[t]));
        else
          index = rnd(3);
        ref_value = (g_level0[t] + index) * 64 + 32;
        s = noise(g_sigma);
      end
      M_QUIET: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        s = (((g_pos + longint'(g_phase[t])) % 2) == 0) ? 1 : -1;
      end
      M_STEADY: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        s = g_difference;
      end
      M_MARK: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        s = int'(((g_pos + 1) >> t) & 1);
      end
      M_SMALL: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        s = rnd(5);
      end
      M_BURST: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        if (burst_mask[t])
          s = signed_draw(1, 300);
      end
      M_ALT: begin
        cls = g_class[t];
        ref_value = g_ref[t];
        s = ((((g_pos + longint'(t)) % 2) == 0) ? 1 : -1) * rnd_range(200, 400);
      end
      default: begin
        cls = rnd_range(g_class_lo, g_class_hi);
        ref_value = (rnd(4) == 0) ? rnd(1024) : ((rnd(2) == 0) ? 0 : 1023);
        test_value = (rnd(4) == 0) ? rnd(1024) : ((rnd(2) == 0) ? 0 : 1023);
        s = test_value - ref_value;
      end
    endcase
    test_value = clamp(ref_value + s, 0, 1023);
  endfunction

  function automatic void gen_garbage(input bit inert);
    for (int t = 0; t < TAPS; t++) begin
      pix_ref[10*t +: 10] = 10'(rnd(1024));
      pix_test[10*t +: 10] = 10'(rnd(1024));
      pix_class[3*t +: 3] = inert ? 3'(INERT_CLASS) : 3'(rnd(8));
    end
  endfunction

  function automatic void gen_pixels();
    int test_value;
    int ref_value;
    int cls;
    if (gen_mode == M_BURST)
      next_burst();
    for (int t = 0; t < TAPS; t++) begin
      gen_tap(t, test_value, ref_value, cls);
      pix_test[10*t +: 10] = 10'(test_value);
      pix_ref[10*t +: 10] = 10'(ref_value);
      pix_class[3*t +: 3] = 3'(cls);
    end
    g_pos++;
  endfunction

  function automatic void gen_cycle();
    pix_valid = 1'b0;
    drv_tag = G_OFF;
    case (gen_state)
      G_IGN: begin
        if (!ign_real) begin
          gen_garbage(1'b0);
          pix_valid = 1'b1;
          drv_tag = G_IGN;
        end else if (rnd(100) >= g_bubble_pct) begin
          gen_pixels();
          pix_valid = 1'b1;
          drv_tag = G_IGN;
        end
      end
      G_INERT: begin
        gen_garbage(1'b1);
        pix_valid = 1'b1;
        drv_tag = G_INERT;
      end
      G_ACC: begin
        if (gen_left != 0 && script_q.size() > 0) begin
          pix_test = script_q[0].test;
          pix_ref = script_q[0].refp;
          pix_class = script_q[0].cls;
          void'(script_q.pop_front());
          pix_valid = 1'b1;
          drv_tag = G_ACC;
          if (gen_left > 0)
            gen_left--;
          if (gen_left == 0)
            gen_state = gen_after;
        end else if (gen_left != 0) begin
          if (rnd(100) >= g_bubble_pct) begin
            gen_pixels();
            pix_valid = 1'b1;
            drv_tag = G_ACC;
          end
          if (gen_left > 0)
            gen_left--;
          if (gen_left == 0)
            gen_state = gen_after;
        end
      end
      default: ;
    endcase
  endfunction

  // DRIVE POINT
  function automatic void drive_cycle();
    longint upcoming;
    upcoming = edge_no + 1;
    cfg_phase = phase_noise ? rnd(2) == 0 : host_rise(upcoming);
    for (int i = 0; i < 2; i++)
      if (sched_edge[i] >= 0 && upcoming >= sched_edge[i]) begin
        gen_state = sched_state[i];
        sched_edge[i] = -1;
      end
    case (ready_mode)
      0: cand_ready = 1'b1;
      1: cand_ready = 1'b0;
      4: cand_ready = (upcoming >= ready_from);
      default: cand_ready = (rnd(100) >= ready_low_pct);
    endcase
    gen_cycle();
  endfunction

  // SCOREBOARD
  function automatic void accept_pixel(input longint n);
    logic [15:0] mask;
    logic [TAPS-1:0] taken;
    logic [63:0] next_word;
    bit flag;
    int test_value;
    int ref_value;
    int cls;
    int bin;
    int w;
    mask = '0;
    taken = '0;
    for (int t = 0; t < TAPS; t++) begin
      test_value = int'({22'b0, pix_test[10*t +: 10]});
      ref_value = int'({22'b0, pix_ref[10*t +: 10]});
      cls = int'({29'b0, pix_class[3*t +: 3]});
      bin = cls * 16 + gray_level(ref_value, held_gray);
      w = word_id(t, bin);
      if (!held_learn[cls] && !held_detect[cls]) begin
        if (track_all)
          map_dirty[w] = 1'b1;
        continue;
      end
      taken[t] = 1'b1;
      map_dirty[w] = 1'b1;
      if (map_known[w] != 2'b11 || map_unsure[w]) begin
        fail($sformatf("bench sequence: tap %0d bin %0d used while its map word is not known", t, bin));
        continue;
      end
      bin_step(map_word[w], test_value - ref_value, held_k, held_learn[cls], held_detect[cls], held_min,
               held_thr_sq[cls], next_word, flag);
      if (flag)
        mask[t] = 1'b1;
      if (held_learn[cls]) begin
        update_log.push_back('{n, w, map_word[w], next_word});
        map_word[w] = next_word;
      end
    end
    if (mask != 0) begin
      pend_q.push_back('{n + LATENCY, {pixel_index, mask}});
      records_made++;
    end
    if (window_track)
      window_taps[n] = taken;
    pixel_index++;
    scan_pixels++;
    last_acc_edge = n;
    if (scan_first_edge < 0)
      scan_first_edge = n;
    scan_last_edge = n;
    while (update_log.size() > 0 && update_log[0].edge_acc < n - 40)
      void'(update_log.pop_front());
  endfunction

  function automatic void check_candidates(input longint n);
    bit transfer;
    bit relax;
    record_t head;
    transfer = (cand_valid === 1'b1) && cand_ready;
    relax = (clk_fall >= 0) && (n >= clk_fall) && (n <= clk_fall + 3 + clk_fall_late);
    if (clk_fall >= 0 && n >= clk_fall + 2 + clk_fall_late && (clk_rise < 0 || n <= clk_rise + 4) &&
        cand_valid !== 1'b0)
      fail($sformatf("cand_valid is %b after edge %0d (E%0d, counting the last edge before rst_n fell as E0)",
                     cand_valid, n - 1, n - clk_fall));
    else if (startup_done || (clk_fall >= 0 && n > clk_fall + 3)) begin
      if (cand_valid === 1'b1) begin
        if (exp_q.size() == 0)
          fail($sformatf("cand_valid with no record expected, data %h", cand_data));
        else begin
          head = exp_q[0];
          if (head.edge_write > n - 3)
            fail($sformatf("record %h presented before edge %0d (written on %0d)", head.data, head.edge_write + 2,
                           head.edge_write));
          else if (cand_data !== head.data)
            fail($sformatf("cand_data %h, expected %h (index %0d mask %h)", cand_data, head.data,
                           head.data[63:16], head.data[15:0]));
        end
      end else if (cand_valid !== 1'b0)
        fail("cand_valid unknown");
      else if (!relax && exp_q.size() > 0 && exp_q[0].edge_write <= n - 3)
        fail($sformatf("record %h written on edge %0d not presented by edge %0d", exp_q[0].data,
                       exp_q[0].edge_write, n - 1));
    end
    if (transfer && exp_q.size() > 0) begin
      void'(exp_q.pop_front());
      records_taken++;
    end
    while (pend_q.size() > 0 && pend_q[0].edge_write <= n) begin
      if (exp_q.size() < QUEUE_DEPTH)
        exp_q.push_back(pend_q[0]);
      else if (drops_model < 65535)
        drops_model++;
      void'(pend_q.pop_front());
    end
    if (clk_fall >= 0 && n == clk_fall + 3 + clk_fall_late) begin
      exp_q.delete();
      pend_q.delete();
      drops_model = 0;
    end
  endfunction

  function automatic void check_axi(input longint n);
    logic [40:0] now;
    now = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};

    // cfg_clk alignment
    if (startup_done && prev_axi_ok && now !== prev_axi && !host_rise(n - 1))
      fail($sformatf("AXI outputs changed on edge %0d, which is not a rising edge of the host clock", n - 1));
    prev_axi = now;
    prev_axi_ok = 1'b1;

    // forced low in reset
    // A chip reset that moves the cfg_clk phase can delay the first cfg_clk edge by one,
    // so the first reset of a run, from an unknown phase, is given one edge more.
    if (cfg_fall >= 0 && n >= cfg_fall + (startup_done ? 4 : 5) && (cfg_rise < 0 || n <= cfg_rise + 4))
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI handshake outputs %b while the cfg_clk domain is in reset",
                       {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));

    // release
    if (cfg_rise >= 0 && !axi_live) begin
      if (n > cfg_rise && (axi_awready === 1'b1 || axi_arready === 1'b1 || axi_wready === 1'b1))
        release_seen = 1'b1;
      if (n == cfg_rise + 6) begin
        if (!release_seen)
          fail("AXI ready outputs not released by the sixth clk edge after cfg_rst_n rose");
        axi_live = 1'b1;
        if (!startup_done)
          startup_done = 1'b1;
      end
    end

    if (!startup_done)
      return;
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI handshake output unknown");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      fail("axi_bresp unknown");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
      fail("axi_rresp or axi_rdata unknown");
    if (!host_rise(n) || host_in_reset)
      return;
    if (axi_bvalid === 1'b1) begin
      if (!b_expected)
        fail("axi_bvalid with no write outstanding");
      else if (n < b_from)
        fail("write answered in the cfg_clk cycle in which it completed");
    end
    if (axi_rvalid === 1'b1) begin
      if (!r_expected)
        fail("axi_rvalid with no read outstanding");
      else if (n < r_from)
        fail("read answered in the cfg_clk cycle in which it completed");
    end
    if (axi_live) begin
      if (axi_awready !== !aw_held)
        fail($sformatf("axi_awready %b with write address held %b", axi_awready, aw_held));
      if (axi_wready !== !w_held)
        fail($sformatf("axi_wready %b with write data held %b", axi_wready, w_held));
      if (axi_arready !== !ar_held)
        fail($sformatf("axi_arready %b with read held %b", axi_arready, ar_held));
    end
  endfunction

  // SAMPLE POINT
  function automatic void sample_cycle();
    longint n;
    n = edge_no + 1;
    check_axi(n);
    check_candidates(n);
    case (drv_tag)
      G_ACC: begin
        if (n < acc_ok_from || n >= acc_ok_until || acc_ok_from < 0)
          fail($sformatf("bench sequence: pixel for edge %0d is outside the accepted window", n));
        else if (inert_seen)
          fail("bench sequence: accepted pixel after a pixel that may or may not have been taken");
        else
          accept_pixel(n);
      end
      G_INERT: begin
        inert_seen = 1'b1;
        last_inert_edge = n;
      end
      default: ;
    endcase
  endfunction

  // CLOCK
  // verilator lint_off ZERODLY
  task automatic clock_loop();
    #(0.5 * period_ns);
    forever begin
      clk = 1'b1;
      edge_no++;
      ->ev_edge;
      if (window_track)
        window_edge_ns[edge_no] = $realtime;
      #(0.2 * period_ns);
      drive_slot = 1'b1;
      ->ev_drive;
      #(0.05 * period_ns);
      drive_slot = 1'b0;
      drive_cycle();
      #(0.25 * period_ns);
      clk = 1'b0;
      #(0.4 * period_ns);
      sample_cycle();
      ->ev_sample;
      #(0.1 * period_ns);
    end
  endtask
  // verilator lint_on ZERODLY

  task automatic wait_cycles(input int count);
    repeat (count) @(ev_drive);
  endtask

  task automatic wait_edge(input longint edge_index);
    while (edge_no + 1 < edge_index)
      @(ev_drive);
  endtask

  task automatic host_wait_drive();
    do
      @(ev_drive);
    while (!host_rise(edge_no));
  endtask

  task automatic host_wait_sample();
    do
      @(ev_sample);
    while (!host_rise(edge_no + 1));
  endtask

  // AXI MASTER
  function automatic void axi_drop();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    ar_held = 1'b0;
    b_expected = 1'b0;
    r_expected = 1'b0;
  endfunction

  // Called at a host drive point; returns at the drive point after the response.
  task automatic axi_write_core(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [1:0] resp, output bit done);
    int aw_wait;
    int w_wait;
    int b_wait;
    int guard;
    bit aw_done;
    bit w_done;
    logic [1:0] held_resp;
    bit seen;
    aw_wait = axi_jitter ? rnd(3) : 0;
    w_wait = axi_jitter ? rnd(3) : 0;
    b_wait = axi_jitter ? rnd(4) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    done = 1'b0;
    resp = 2'b11;
    guard = 0;
    seen = 1'b0;
    held_resp = 2'b00;
    if (host_in_reset)
      return;
    axi_bready = (b_wait == 0);
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait == 0) begin
        axi_awvalid = 1'b1;
        axi_awaddr = addr;
      end
      if (!w_done && w_wait == 0) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strb;
      end
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      host_wait_sample();
      if (host_in_reset) begin
        axi_drop();
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_done = 1'b1;
        aw_held = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_done = 1'b1;
        w_held = 1'b1;
      end
      if (aw_done && w_done) begin
        last_hs_edge = edge_no + 1;
        b_expected = 1'b1;
        b_from = edge_no + 1 + 4;
      end
      host_wait_drive();
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      guard++;
      if (guard > AXI_GUARD) begin
        fail($sformatf("write to %h not accepted", addr));
        axi_drop();
        return;
      end
    end
    guard = 0;
    forever begin
      host_wait_sample();
      if (host_in_reset) begin
        axi_drop();
        return;
      end
      if (axi_bvalid === 1'b1) begin
        if (seen && axi_bresp !== held_resp)
          fail("axi_bresp changed while axi_bvalid waited for axi_bready");
        seen = 1'b1;
        held_resp = axi_bresp;
        if (axi_bready)
          break;
        if (b_wait > 0)
          b_wait--;
      end
      host_wait_drive();
      if (b_wait == 0)
        axi_bready = 1'b1;
      guard++;
      if (guard > AXI_GUARD) begin
        fail($sformatf("no write response from %h", addr));
        axi_drop();
        return;
      end
    end
    resp = axi_bresp;
    last_resp_edge = edge_no + 1;
    aw_held = 1'b0;
    w_held = 1'b0;
    b_expected = 1'b0;
    done = 1'b1;
    host_wait_drive();
    axi_bready = 1'b1;
  endtask

  task automatic axi_read_core(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit done);
    int ar_wait;
    int r_wait;
    int guard;
    bit seen;
    logic [33:0] held_value;
    ar_wait = axi_jitter ? rnd(3) : 0;
    r_wait = axi_jitter ? rnd(4) : 0;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    guard = 0;
    seen = 1'b0;
    held_value = '0;
    if (host_in_reset)
      return;
    axi_rready = (r_wait == 0);
    forever begin
      if (ar_wait == 0) begin
        axi_arvalid = 1'b1;
        axi_araddr = addr;
      end else
        ar_wait--;
      host_wait_sample();
      if (host_in_reset) begin
        axi_drop();
        return;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_held = 1'b1;
        r_expected = 1'b1;
        r_from = edge_no + 1 + 4;
        last_hs_edge = edge_no + 1;
        host_wait_drive();
        axi_arvalid = 1'b0;
        break;
      end
      host_wait_drive();
      guard++;
      if (guard > AXI_GUARD) begin
        fail($sformatf("read of %h not accepted", addr));
        axi_drop();
        return;
      end
    end
    guard = 0;
    forever begin
      host_wait_sample();
      if (host_in_reset) begin
        axi_drop();
        return;
      end
      if (axi_rvalid === 1'b1) begin
        if (seen && {axi_rresp, axi_rdata} !== held_value)
          fail("read response changed while axi_rvalid waited for axi_rready");
        seen = 1'b1;
        held_value = {axi_rresp, axi_rdata};
        if (axi_rready)
          break;
        if (r_wait > 0)
          r_wait--;
      end
      host_wait_drive();
      if (r_wait == 0)
        axi_rready = 1'b1;
      guard++;
      if (guard > AXI_GUARD) begin
        fail($sformatf("no read response from %h", addr));
        axi_drop();
        return;
      end
    end
    resp = axi_rresp;
    data = axi_rdata;
    last_resp_edge = edge_no + 1;
    ar_held = 1'b0;
    r_expected = 1'b0;
    done = 1'b1;
    if (resp == SLVERR && data !== 32'h0)
      fail($sformatf("read of %h ended with SLVERR and data %h", addr, data));
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("read of %h answered %b", addr, resp));
    host_wait_drive();
    axi_rready = 1'b1;
  endtask

  // Both engines start at once when asked at a host drive point, else at the next one.
  task automatic write_engine();
    forever begin
      wait (wr_go);
      if (wr_delay > 0)
        wait_cycles(wr_delay);
      if (!(drive_slot && host_rise(edge_no)))
        host_wait_drive();
      if (wr_sched >= 0) begin
        sched_edge[0] = edge_no + 2;
        sched_state[0] = wr_sched;
      end
      if (wr_stop && acc_ok_until > edge_no + 2)
        acc_ok_until = edge_no + 2;
      wr_issued = 1'b1;
      axi_write_core(wr_addr, wr_data, wr_strb, wr_resp, wr_done);
      wr_go = 1'b0;
    end
  endtask

  task automatic read_engine();
    forever begin
      wait (rd_go);
      if (rd_delay > 0)
        wait_cycles(rd_delay);
      if (!(drive_slot && host_rise(edge_no)))
        host_wait_drive();
      rd_issued = 1'b1;
      axi_read_core(rd_addr, rd_data, rd_resp, rd_done);
      rd_go = 1'b0;
    end
  endtask

  task automatic post_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int delay, input int sched = -1, input bit stop = 1'b0);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_delay = delay;
    wr_sched = sched;
    wr_stop = stop;
    wr_issued = 1'b0;
    wr_go = 1'b1;
  endtask

  task automatic post_read(input logic [15:0] addr, input int delay);
    rd_addr = addr;
    rd_delay = delay;
    rd_issued = 1'b0;
    rd_go = 1'b1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    post_write(addr, data, strb, 0);
    wait (!wr_go);
    resp = wr_resp;
    done = wr_done;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    post_read(addr, 0);
    wait (!rd_go);
    data = rd_data;
    resp = rd_resp;
    done = rd_done;
  endtask

  // REGISTER MODEL
  function automatic bit addr_is_map(input logic [15:0] addr);
    return addr[15:14] == 2'b10 && int'(addr[11:10]) < TPG;
  endfunction

  function automatic bit addr_is_config(input logic [15:0] addr);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    return a == A_WEIGHT || a == A_MIN_COUNT || a == A_CLASS_EN || (a >= A_GRAY && a <= A_GRAY + 16'd56) ||
           (a >= A_CLASS_THR && a <= A_CLASS_THR + 16'd28);
  endfunction

  function automatic bit addr_is_listed(input logic [15:0] addr);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    return a == A_CTRL || a == A_STATUS || a == A_DROPS || addr_is_config(addr) || addr_is_map(addr);
  endfunction

  function automatic logic [31:0] config_value(input logic [15:0] addr);
    logic [15:0] a;
    int i;
    a = {addr[15:2], 2'b00};
    if (a == A_CTRL)
      return {31'b0, reg_run};
    if (a == A_WEIGHT)
      return {29'b0, reg_weight};
    if (a == A_MIN_COUNT)
      return {20'b0, reg_min_count};
    if (a == A_CLASS_EN)
      return {16'b0, reg_class_en};
    if (a >= A_GRAY && a <= A_GRAY + 16'd56) begin
      i = (int'(a) - int'(A_GRAY)) / 4;
      return {22'b0, reg_gray[i]};
    end
    i = (int'(a) - int'(A_CLASS_THR)) / 4;
    return {16'({8'b0, reg_thr[i]} * {8'b0, reg_thr[i]}), 8'b0, reg_thr[i]};
  endfunction

  function automatic void apply_config_write(input logic [15:0] addr, input logic [31:0] data);
    logic [15:0] a;
    int i;
    a = {addr[15:2], 2'b00};
    if (a == A_CTRL)
      reg_run = data[0];
    else if (a == A_WEIGHT)
      reg_weight = data[2:0];
    else if (a == A_MIN_COUNT)
      reg_min_count = data[11:0];
    else if (a == A_CLASS_EN)
      reg_class_en = data[15:0];
    else if (a >= A_GRAY && a <= A_GRAY + 16'd56) begin
      i = (int'(a) - int'(A_GRAY)) / 4;
      reg_gray[i] = data[9:0];
    end else if (a >= A_CLASS_THR && a <= A_CLASS_THR + 16'd28) begin
      i = (int'(a) - int'(A_CLASS_THR)) / 4;
      reg_thr[i] = data[7:0];
    end
  endfunction

  function automatic void load_held();
    held_k = int'(reg_weight) + 1;
    held_min = int'(reg_min_count);
    held_learn = reg_class_en[7:0];
    held_detect = reg_class_en[15:8];
    held_gray = reg_gray;
    for (int c = 0; c < 8; c++)
      held_thr_sq[c] = int'(reg_thr[c]) * int'(reg_thr[c]);
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, 4'hF, resp, done);
    if (!done)
      fail($sformatf("write of %h to %h got no response", data, addr));
    else if (expected != EITHER && resp !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, expected));
    if (done && resp == OKAY)
      apply_config_write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit done;
    axi_read(addr, data, resp, done);
    if (!done)
      fail($sformatf("read of %h got no response", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    reg_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
    else if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", addr, data, expected));
  endtask

  task automatic check_config_regs();
    reg_expect(A_CTRL, config_value(A_CTRL));
    reg_expect(A_WEIGHT, config_value(A_WEIGHT));
    reg_expect(A_MIN_COUNT, config_value(A_MIN_COUNT));
    reg_expect(A_CLASS_EN, config_value(A_CLASS_EN));
    for (int i = 0; i < 15; i++)
      reg_expect(A_GRAY + 16'(4 * i), config_value(A_GRAY + 16'(4 * i)));
    for (int c = 0; c < 8; c++)
      reg_expect(A_CLASS_THR + 16'(4 * c), config_value(A_CLASS_THR + 16'(4 * c)));
  endtask

  // CONFIGURATION
  task automatic set_gray_standard();
    int order [15];
    int j;
    int swap;
    for (int i = 0; i < 15; i++)
      order[i] = i;
    for (int i = 14; i > 0; i--) begin
      j = rnd(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 15; i++)
      reg_write(A_GRAY + 16'(4 * i), 32'(64 * (order[i] + 1)), OKAY);
  endtask

  task automatic configure(input int k, input int min_count, input logic [7:0] learn, input logic [7:0] detect,
                           input logic [7:0][7:0] thr);
    reg_write(A_WEIGHT, 32'(k - 1), OKAY);
    reg_write(A_MIN_COUNT, 32'(min_count), OKAY);
    reg_write(A_CLASS_EN, {16'b0, detect, learn}, OKAY);
    for (int c = 0; c < 8; c++)
      reg_write(A_CLASS_THR + 16'(4 * c), {24'b0, thr[c]}, OKAY);
  endtask

  function automatic logic [7:0][7:0] same_thr(input logic [7:0] value);
    logic [7:0][7:0] thr;
    for (int c = 0; c < 8; c++)
      thr[c] = value;
    return thr;
  endfunction

  // SCANS
  task automatic start_scan();
    logic [1:0] resp;
    bit done;
    if (reg_run)
      fail("bench sequence: scan started while running");
    post_write(A_CTRL, 32'h1, 4'hF, 0, G_OFF);
    wait (!wr_go);
    resp = wr_resp;
    done = wr_done;
    if (!done || resp !== OKAY) begin
      fail($sformatf("write of RUN answered %b", resp));
      return;
    end
    reg_run = 1'b1;
    load_held();
    pixel_index = '0;
    drops_model = 0;
    inert_seen = 1'b0;
    acc_ok_from = last_resp_edge + 1;
    acc_ok_until = 64'sh7fff_ffff_ffff_ffff;
    scan_first_edge = -1;
    scan_last_edge = -1;
    scan_pixels = 0;
    gen_state = G_OFF;
  endtask

  // Clears RUN while pixels still arrive. Those from the handshake edge on are inert.
  task automatic stop_scan(input bit wait_for_idle);
    logic [1:0] resp;
    bit done;
    gen_left = -1;
    post_write(A_CTRL, 32'h0, 4'hF, 0,
               (gen_state == G_ACC && !held_learn[INERT_CLASS] && !held_detect[INERT_CLASS]) ? G_INERT : G_OFF, 1'b1);
    wait (!wr_go);
    resp = wr_resp;
    done = wr_done;
    if (!done || resp !== OKAY)
      fail($sformatf("write clearing RUN answered %b", resp));
    reg_run = 1'b0;
    gen_state = G_IGN;
    sched_edge[0] = -1;
    if (wait_for_idle)
      wait_idle();
  endtask

  task automatic run_pixels(input int count);
    @(ev_drive);
    gen_left = longint'(count);
    gen_after = G_OFF;
    gen_state = G_ACC;
    while (gen_left != 0)
      @(ev_drive);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic [1:0] resp;
    longint busy_until;
    int guard;
    guard = 0;
    forever begin
      reg_read(A_STATUS, status, resp);
      if (resp !== OKAY)
        fail("read of STATUS not OKAY");
      busy_until = (last_acc_edge > last_inert_edge ? last_acc_edge : last_inert_edge) + LATENCY;
      if (status[0] === 1'b0) begin
        if (last_resp_edge < last_acc_edge + LATENCY)
          fail($sformatf("STATUS.BUSY low on edge %0d while the pixel of edge %0d has not reached the queue",
                         last_resp_edge, last_acc_edge));
        if (reg_run)
          fail("STATUS.BUSY low while running");
        if (status[1] !== 1'b0)
          fail("STATUS.CLEARING high with BUSY low");
        break;
      end
      if (!reg_run && !clearing && last_hs_edge > busy_until + 4)
        fail($sformatf("STATUS.BUSY still high on edge %0d, last pixel reached the queue on %0d", last_hs_edge,
                       busy_until));
      guard++;
      if (guard > 100) begin
        fail("engine never became idle");
        break;
      end
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((exp_q.size() > 0 || pend_q.size() > 0) && guard < 2000) begin
      @(ev_drive);
      guard++;
    end
    if (guard >= 2000)
      fail($sformatf("%0d records never left the queue", exp_q.size() + pend_q.size()));
  endtask

  task automatic clear_maps();
    logic [31:0] status;
    logic [1:0] resp;
    longint start;
    int guard;
    reg_write(A_CTRL, 32'h2, OKAY);
    start = last_hs_edge;
    clearing = 1'b1;
    reg_read(A_STATUS, status, resp);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %b right after CTRL.CLEAR, expected CLEARING and BUSY", status[1:0]));
    guard = 0;
    while (status[1] === 1'b1 && guard < 200) begin
      reg_read(A_STATUS, status, resp);
      guard++;
    end
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %b after the clear", status[1:0]));
    if (last_resp_edge - start < longint'(BINS))
      fail($sformatf("clear of %0d bins ended after %0d cycles", BINS, last_resp_edge - start));
    clearing = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      map_word[w] = '0;
      map_known[w] = 2'b11;
      map_dirty[w] = 1'b0;
      map_unsure[w] = 1'b0;
    end
    unsure_q.delete();
  endtask

  // MAP ACCESS
  task automatic map_write_word(input int w, input logic [63:0] value);
    reg_write(map_addr(w, 0), value[31:0], OKAY);
    reg_write(map_addr(w, 1), value[63:32], OKAY);
    map_word[w] = value;
    map_known[w] = 2'b11;
  endtask

  task automatic map_half_write(input int w, input int half, input logic [31:0] value, input logic [1:0] expected);
    logic [1:0] resp;
    bit done;
    axi_write(map_addr(w, half), value, 4'hF, resp, done);
    if (!done || (expected != EITHER && resp !== expected))
      fail($sformatf("map write %h to word %0d half %0d answered %b, expected %b", value, w, half, resp, expected));
    if (done && resp == OKAY) begin
      if (half == 0)
        map_word[w][31:0] = value;
      else
        map_word[w][63:32] = value;
    end
  endtask

  function automatic bit unsure_allows(input int w, input logic [63:0] value);
    foreach (unsure_q[i])
      if (unsure_q[i].word == w && unsure_q[i].value == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void unsure_settle(input int w, input logic [63:0] value);
    for (int i = unsure_q.size() - 1; i >= 0; i--)
      if (unsure_q[i].word == w)
        unsure_q.delete(i);
    map_unsure[w] = 1'b0;
    map_word[w] = value;
    map_known[w] = 2'b11;
  endfunction

  function automatic void unsure_add(input int w, input logic [63:0] value);
    if (!map_unsure[w]) begin
      map_unsure[w] = 1'b1;
      unsure_q.push_back('{w, map_word[w]});
    end
    unsure_q.push_back('{w, value});
    map_dirty[w] = 1'b1;
  endfunction

  task automatic check_word(input int w);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp_low;
    logic [1:0] resp_high;
    logic [63:0] value;
    reg_read(map_addr(w, 0), low, resp_low);
    reg_read(map_addr(w, 1), high, resp_high);
    if (resp_low !== OKAY || resp_high !== OKAY) begin
      fail($sformatf("map read of tap %0d bin %0d answered %b %b", w / BINS, w % BINS, resp_low, resp_high));
      return;
    end
    value = {high, low};
    if (map_unsure[w]) begin
      if (!unsure_allows(w, value))
        fail($sformatf("tap %0d bin %0d holds %h, none of the outcomes a reset allows", w / BINS, w % BINS, value));
      unsure_settle(w, value);
    end else begin
      if (map_known[w][0] && low !== map_word[w][31:0])
        fail($sformatf("tap %0d bin %0d low half %h, expected %h", w / BINS, w % BINS, low, map_word[w][31:0]));
      if (map_known[w][1] && high !== map_word[w][63:32])
        fail($sformatf("tap %0d bin %0d high half %h, expected %h (mean %0d var %0d count %0d expected)", w / BINS,
                       w % BINS, high, map_word[w][63:32], word_mean(map_word[w]), word_var(map_word[w]),
                       word_count(map_word[w])));
      map_word[w] = value;
      map_known[w] = 2'b11;
    end
    map_dirty[w] = 1'b0;
  endtask

  task automatic check_maps();
    int count;
    count = 0;
    for (int w = 0; w < WORDS; w++)
      if (map_dirty[w] || map_unsure[w]) begin
        check_word(w);
        count++;
      end
    $display("map check: %0d words read at edge %0d", count, edge_no);
  endtask

  // RESETS
  // With drive_port = 0 the test moves the port itself, at a point of the cycle before edge e.
  function automatic void clk_fall_now(input longint e, input bit drive_port = 1'b1);
    if (drive_port)
      rst_n = 1'b0;
    clk_fall = e;
    clk_fall_late = 0;
    clk_rise = -1;
    foreach (update_log[i])
      if (update_log[i].edge_acc + WRITE_BACK >= e - 1) begin
        if (!map_unsure[update_log[i].word]) begin
          map_unsure[update_log[i].word] = 1'b1;
          unsure_q.push_back('{update_log[i].word, update_log[i].prior});
        end
        unsure_q.push_back('{update_log[i].word, update_log[i].after});
        map_dirty[update_log[i].word] = 1'b1;
      end
    update_log.delete();
    pixel_index = '0;
    drops_model = 0;
    last_acc_edge = -100;
    last_inert_edge = -100;
    if (acc_ok_until > e)
      acc_ok_until = e;
  endfunction

  function automatic void cfg_fall_now(input longint e, input bit drive_port = 1'b1);
    if (drive_port)
      cfg_rst_n = 1'b0;
    cfg_fall = e;
    cfg_rise = -1;
    host_in_reset = 1'b1;
    axi_live = 1'b0;
    release_seen = 1'b0;
    axi_drop();
    reg_defaults();
    if (acc_ok_until > e)
      acc_ok_until = e;
  endfunction

  // Pixel source for edge e while resets are applied.
  function automatic int reset_gen_state(input longint e, input int prior, input bit clk_used, input bit cfg_used);
    if (clk_used && e >= clk_fall && e <= clk_fall + 2)
      return G_OFF;
    if (clk_used && e >= clk_fall + 3 && (clk_rise < 0 || e <= clk_rise + 2))
      return G_IGN;
    if (cfg_used && e >= cfg_fall && e <= cfg_fall + 7)
      return (prior == G_ACC && !held_learn[INERT_CLASS] && !held_detect[INERT_CLASS]) ? G_INERT :
             (prior == G_ACC ? G_OFF : prior);
    if (cfg_used && e >= cfg_fall + 8)
      return G_IGN;
    if (clk_used && clk_rise >= 0 && e > clk_rise + 2)
      return reg_run ? G_OFF : G_IGN;
    return prior;
  endfunction

  // Starts count clk cycles from the next drive point, and a start below 0 leaves that reset alone.
  // Returns at the drive point of the last port rise.
  task automatic apply_resets(input int clk_start, input int clk_len, input int cfg_start, input int cfg_len,
                              input bit resume);
    int c;
    int prior;
    bit clk_used;
    bit cfg_used;
    bit clk_done;
    bit cfg_done;
    longint e;
    clk_used = 1'b0;
    cfg_used = 1'b0;
    clk_done = (clk_start < 0);
    cfg_done = (cfg_start < 0);
    prior = gen_state;
    c = 0;
    @(ev_drive);
    forever begin
      e = edge_no + 1;
      if (c == clk_start) begin
        clk_fall_now(e);
        clk_used = 1'b1;
      end
      if (c == cfg_start) begin
        cfg_fall_now(e);
        cfg_used = 1'b1;
      end
      if (clk_start >= 0 && c == clk_start + clk_len) begin
        rst_n = 1'b1;
        clk_rise = e;
        clk_done = 1'b1;
      end
      if (cfg_start >= 0 && c == cfg_start + cfg_len) begin
        cfg_rst_n = 1'b1;
        cfg_rise = e;
        host_in_reset = 1'b0;
        axi_bready = 1'b1;
        axi_rready = 1'b1;
        cfg_done = 1'b1;
      end
      if (clk_used || cfg_used) begin
        gen_state = reset_gen_state(e, prior, clk_used, cfg_used);
        gen_left = -1;
      end
      if (clk_done && cfg_done)
        break;
      @(ev_drive);
      c++;
    end

    // pixels after the release
    if (clk_used) begin
      sched_edge[0] = clk_rise + 3;
      sched_state[0] = reg_run ? G_OFF : G_IGN;
      if (reg_run && resume) begin
        acc_ok_from = clk_rise + 6;
        acc_ok_until = 64'sh7fff_ffff_ffff_ffff;
        sched_edge[1] = clk_rise + 6;
        sched_state[1] = G_ACC;
        inert_seen = 1'b0;
      end
    end else if (cfg_used && cfg_fall + 8 > e) begin
      sched_edge[0] = cfg_fall + 8;
      sched_state[0] = G_IGN;
    end
  endtask

  // TIMED RESET PORTS
  // rst_n (port 0) and cfg_rst_n (port 1) can change at any point of a cycle, given in ps after
  // a clk edge. The test updates the model at the drive point of that cycle.
  function automatic void schedule_port(input int port, input longint edge_index, input int delay_ps,
                                        input logic value);
    timed_edge[port] = edge_index;
    timed_ps[port] = delay_ps;
    timed_value[port] = value;
  endfunction

  task automatic timed_ports();
    int port;
    int waited_ps;
    forever begin
      @(ev_edge);
      waited_ps = 0;
      for (int i = 0; i < 2; i++) begin
        port = (timed_ps[1] < timed_ps[0]) ? 1 - i : i;
        if (timed_edge[port] != edge_no)
          continue;
        // verilator lint_off ZERODLY
        if (timed_ps[port] > waited_ps)
          #(real'(timed_ps[port] - waited_ps) / 1000.0);
        // verilator lint_on ZERODLY
        waited_ps = timed_ps[port];
        if (port == 0)
          rst_n = timed_value[port];
        else
          cfg_rst_n = timed_value[port];
        timed_edge[port] = -1;
      end
    end
  endtask

  function automatic void clk_rise_model(input longint e);
    clk_rise = e;
    inert_seen = 1'b0;
  endfunction

  function automatic void cfg_rise_model(input longint e);
    cfg_rise = e;
    host_in_reset = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
  endfunction

  task automatic chip_reset(input int length);
    apply_resets(0, length, 0, length, 1'b0);
  endtask

  // The master presents the first access before the AXI outputs come back, so it lands in the first cycle.
  task automatic startup();
    wait_cycles(3);
    chip_reset(8);
    gen_state = G_IGN;
    reg_expect(A_CTRL, 32'h0);
    wait_edge(cfg_rise + 8);
    if (!startup_done)
      fail("AXI outputs never released after the first chip reset");
    reg_expect(A_STATUS, 32'h0);
    reg_expect(A_DROPS, 32'h0);
    check_config_regs();
  endtask

  // FULL-RATE WINDOW
  function automatic bit all_taps_took(input longint e);
    return window_taps.exists(e) && window_taps[e] == '1;
  endfunction

  // The window opens LATENCY edges into the longest run of edges on which every tap took a pixel,
  // so that every stage from the port register to the queue holds a pixel of the run.
  function automatic void find_window();
    longint run_first;
    longint best_first;
    longint best_last;
    run_first = -1;
    best_first = 0;
    best_last = -1;
    for (longint e = scan_first_edge; e <= scan_last_edge; e++) begin
      if (!all_taps_took(e))
        run_first = -1;
      else begin
        if (run_first < 0)
          run_first = e;
        if (e - run_first > best_last - best_first) begin
          best_first = run_first;
          best_last = e;
        end
      end
    end
    if (best_last - best_first < LATENCY) begin
      fail($sformatf("full-rate window: no run of pixels on every tap longer than %0d edges", LATENCY));
      return;
    end
    window_from = best_first + LATENCY;
    window_to = best_last;
  endfunction

  function automatic void check_window();
    for (longint e = window_from - LATENCY; e <= window_to; e++)
      if (!all_taps_took(e)) begin
        fail($sformatf("full-rate window %0d to %0d: on edge %0d only taps %h took a pixel", window_from, window_to, e,
                       window_taps.exists(e) ? window_taps[e] : '0));
        return;
      end
    if (!window_edge_ns.exists(window_from) || !window_edge_ns.exists(window_to))
      fail($sformatf("full-rate window %0d to %0d: edge time not recorded", window_from, window_to));
  endfunction

  // TESTS
  task automatic test_workload();
    logic [31:0] status;
    logic [1:0] resp;
    startup();
    clear_maps();
    set_gray_standard();

    // learning scan
    configure(4, 16, 8'hFF, 8'h3F, {8'h4C, 8'h48, 8'h44, 8'h40, 8'h3C, 8'h38, 8'h34, 8'h30});
    gen_mode = M_WORK;
    g_defect_inv = 120;
    g_class_lo = 0;
    g_class_hi = 7;
    g_ref_lo = 280;
    g_ref_hi = 700;
    for (int t = 0; t < TAPS; t++) begin
      g_ref[t] = rnd_range(g_ref_lo, g_ref_hi);
      g_class[t] = pick_class();
    end
    ready_mode = 2;
    ready_low_pct = 5;
    start_scan();
    window_track = 1'b1;
    @(ev_drive);
    gen_left = -1;
    gen_state = G_ACC;
    wait_cycles(1200);
    reg_read(A_STATUS, status, resp);
    if (resp !== OKAY || status[1:0] !== 2'b01)
      fail($sformatf("STATUS %b during a scan", status[1:0]));
    reg_write(A_WEIGHT, 32'h2, SLVERR);
    wait_cycles(1300);
    stop_scan(1'b1);
    window_track = 1'b0;
    find_window();
    if (window_to >= 0)
      check_window();
    fig_cycles += scan_last_edge - scan_first_edge + 1;
    fig_pixels += scan_pixels;
    check_maps();

    // detection scan, classes 6 and 7 detect only
    configure(3, 24, 8'h3F, 8'hFF, {8'h50, 8'h50, 8'h48, 8'h44, 8'h40, 8'h3C, 8'h38, 8'h30});
    start_scan();
    @(ev_drive);
    gen_left = -1;
    gen_state = G_ACC;
    wait_cycles(1500);
    stop_scan(1'b1);
    fig_cycles += scan_last_edge - scan_first_edge + 1;
    fig_pixels += scan_pixels;
    check_maps();
    reg_expect(A_DROPS, 32'(drops_model));
  endtask

  task automatic review_example();
    logic [63:0] first;
    logic [63:0] second;
    bit flag_first;
    bit flag_second;
    nme_tb_pkg::bin_step(make_word(0, 4 * 2048, 5), 10, 1, 1'b1, 1'b1, 0, 4 * 256, first, flag_first);
    nme_tb_pkg::bin_step(first, 12, 1, 1'b1, 1'b1, 0, 4 * 256, second, flag_second);
    if (!flag_first || flag_second || word_var(first) != 52 * 2048)
      fail("bench arithmetic disagrees with the review example");
  endtask

  task automatic test_flat();
    int w;
    startup();
    review_example();
    clear_maps();
    set_gray_standard();

    // review example on every tap
    configure(1, 0, 8'h02, 8'h02, same_thr(8'h20));
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 1;
      g_ref[t] = 64 * (t % 16) + 32;
      w = word_id(t, 16 + t % 16);
      map_write_word(w, make_word(0, 4 * 2048, 5));
    end
    start_scan();
    run_script_pair(10, 12);
    wait_cycles(4);
    stop_scan(1'b1);
    check_maps();

    // flat regions at k = 1, then k = 8
    gen_mode = M_FLAT;
    for (int pass = 0; pass < 2; pass++) begin
      configure(pass == 0 ? 1 : 8, 0, 8'h04, 8'h04, same_thr(8'h18));
      for (int t = 0; t < TAPS; t++) begin
        g_class[t] = 2;
        g_ref[t] = 64 * ((t * 5) % 16) + 20;
      end
      g_sigma = 10;
      g_bubble_pct = 0;
      start_scan();
      run_pixels(500);
      g_bubble_pct = 25;
      run_pixels(200);
      g_bubble_pct = 0;
      stop_scan(1'b1);
      check_maps();
    end

    // detection scan with learning off on the learned bins, learning scan beside it
    configure(2, 0, 8'h08, 8'h0C, same_thr(8'h10));
    for (int t = 0; t < TAPS; t++)
      g_class[t] = (t % 2 == 0) ? 2 : 3;
    start_scan();
    run_pixels(400);
    stop_scan(1'b1);
    check_maps();
  endtask

  // Two pixel cycles of the review example, back to back on every tap.
  task automatic run_script_pair(input int s_first, input int s_second);
    script_t entry;
    for (int step = 0; step < 2; step++) begin
      for (int t = 0; t < TAPS; t++) begin
        entry.test[10*t +: 10] = 10'(g_ref[t] + (step == 0 ? s_first : s_second));
        entry.refp[10*t +: 10] = 10'(g_ref[t]);
        entry.cls[3*t +: 3] = 3'(g_class[t]);
      end
      script_q.push_back(entry);
    end
    run_pixels(2);
  endtask

  task automatic test_repeat();
    int ks [4];
    startup();
    clear_maps();
    set_gray_standard();
    ks = '{1, 2, 5, 8};
    for (int scan = 0; scan < 4; scan++) begin
      configure(ks[scan], 2, 8'h0F, 8'h0F, same_thr(8'h18));
      gen_mode = M_REPEAT;
      g_sigma = 12;
      g_bubble_pct = (scan == 2) ? 20 : 0;
      start_scan();
      for (int phase = 0; phase < 9; phase++) begin
        for (int t = 0; t < TAPS; t++) begin
          g_class[t] = (t + scan) % 4;
          g_period[t] = (phase == 8) ? 0 : ((t + phase) % 8) + 1;
          g_level0[t] = (t + phase + scan) % 8;
        end
        g_pos = 0;
        run_pixels(48);
      end
      g_bubble_pct = 0;
      stop_scan(1'b1);
      check_maps();
    end
  endtask

  task automatic test_quiet();
    longint mean;
    longint variance;
    startup();
    clear_maps();
    set_gray_standard();
    configure(8, 19, 8'h01, 8'h01, same_thr(8'h40));
    gen_mode = M_QUIET;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 0;
      g_ref[t] = 64 * (t % 16) + 30;
      g_phase[t] = t % 2;
    end
    g_pos = 0;
    start_scan();
    run_pixels(1200);
    stop_scan(1'b1);
    if (records_made != 0)
      fail($sformatf("the model flagged %0d pixel cycles of the quiet bin", records_made));
    check_maps();
    for (int t = 0; t < TAPS; t++) begin
      mean = word_mean(map_word[word_id(t, t % 16)]);
      variance = word_var(map_word[word_id(t, t % 16)]);
      if (mean < -1 || mean > (ROUND_NEAREST ? 1 : 0) || variance != (ROUND_NEAREST ? 1937 : 1809))
        fail($sformatf("tap %0d quiet bin settled at mean %0d/256 variance %0d/2048", t, mean, variance));
      if (t == 0)
        $display("quiet bin settled at mean %0d/256, variance %0d/2048", mean, variance);
    end
  endtask

  // Settled means in 1/256, from the reference model's scenario_drift. A model
  // test reads these lines and fails when they differ from the model.
  localparam int DRIFT_PIXELS = 2000;
  localparam longint DRIFT_RISING_BASE = 1;
  localparam longint DRIFT_RISING_ROUNDED = 129;
  localparam longint DRIFT_FALLING_BASE = -256;
  localparam longint DRIFT_FALLING_ROUNDED = -128;

  // A rising mean stops almost one LSB of s short in the base revision, because every d from 1 to
  // 255 truncates to a step of 0 at k = 8. A falling one reaches s. Rounding stops both within half
  // an LSB.
  task automatic test_drift();
    longint rising;
    longint falling;
    longint rising_expected;
    longint falling_expected;
    startup();
    clear_maps();
    set_gray_standard();
    configure(8, 0, 8'h01, 8'h00, same_thr(8'h40));
    gen_mode = M_STEADY;
    start_scan();

    // rising bin, then falling bin
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < TAPS; t++) begin
        g_class[t] = 0;
        g_ref[t] = 64 * ((t + 8 * pass) % 16) + 30;
      end
      g_difference = (pass == 0) ? 1 : -1;
      run_pixels(DRIFT_PIXELS);
    end
    stop_scan(1'b1);
    check_maps();

    // settled means against the revision's figures
    rising_expected = ROUND_NEAREST ? DRIFT_RISING_ROUNDED : DRIFT_RISING_BASE;
    falling_expected = ROUND_NEAREST ? DRIFT_FALLING_ROUNDED : DRIFT_FALLING_BASE;
    for (int t = 0; t < TAPS; t++) begin
      rising = word_mean(map_word[word_id(t, t % 16)]);
      falling = word_mean(map_word[word_id(t, (t + 8) % 16)]);
      $display("drift tap %0d: s = +1 settled at mean %0d/256, s = -1 at %0d/256", t, rising, falling);
      if (rising != rising_expected || falling != falling_expected)
        fail($sformatf("tap %0d drift means %0d/256 and %0d/256, expected %0d/256 and %0d/256 (%s revision)", t,
                       rising, falling, rising_expected, falling_expected, ROUND_NEAREST ? "rounding" : "base"));
    end
  endtask

  task automatic test_burst();
    startup();
    clear_maps();
    set_gray_standard();
    configure(1, 0, 8'h04, 8'h0C, same_thr(8'h00));
    gen_mode = M_BURST;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 3;
      g_ref[t] = 400 + 8 * t;
    end

    // every tap every cycle
    burst_always = 1'b1;
    start_scan();
    run_pixels(300);

    // bursts
    burst_always = 1'b0;
    run_pixels(600);
    ready_mode = 2;
    ready_low_pct = 25;
    run_pixels(600);
    ready_mode = 0;

    // learning class, large alternating differences
    gen_mode = M_ALT;
    for (int t = 0; t < TAPS; t++)
      g_class[t] = 2;
    g_bubble_pct = 10;
    run_pixels(200);
    g_bubble_pct = 0;
    stop_scan(1'b1);
    wait_drained();
    reg_expect(A_DROPS, 32'(drops_model));
    if (drops_model != 0)
      note($sformatf("model dropped %0d records in the burst run", drops_model));
    check_maps();
  endtask

  task automatic test_overflow();
    int saturate;
    if (!$value$plusargs("saturate=%d", saturate))
      saturate = 1;
    startup();
    clear_maps();
    set_gray_standard();
    configure(1, 0, 8'h00, 8'h08, same_thr(8'h00));
    gen_mode = M_BURST;
    burst_always = 1'b1;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 3;
      g_ref[t] = 300 + 16 * t;
    end
    ready_mode = 1;
    start_scan();
    run_pixels(QUEUE_DEPTH + 100);
    ready_mode = 2;
    ready_low_pct = 50;
    run_pixels(200);
    ready_mode = 1;
    run_pixels(50);
    stop_scan(1'b1);
    reg_expect(A_DROPS, 32'(drops_model));
    $display("overflow: %0d records dropped, %0d held", drops_model, exp_q.size());
    ready_mode = 0;
    wait_drained();
    reg_expect(A_DROPS, 32'(drops_model));

    // saturation of DROPS
    if (saturate != 0) begin
      ready_mode = 1;
      start_scan();
      reg_expect(A_DROPS, 32'h0);
      run_pixels(65535 + QUEUE_DEPTH + 20);
      stop_scan(1'b1);
      reg_expect(A_DROPS, 32'hFFFF);
      if (drops_model != 65535)
        fail("bench: DROPS model did not saturate");
      ready_mode = 0;
      wait_drained();
    end

    // RUN rising clears DROPS
    start_scan();
    reg_expect(A_DROPS, 32'h0);
    run_pixels(20);
    stop_scan(1'b1);
    reg_expect(A_DROPS, 32'h0);
    wait_drained();
    check_maps();
  endtask

  // RESET TESTS
  // One map access, met by a reset of the given kind that starts offset clk cycles after the issue.
  task automatic map_reset_case(input int kind, input bit is_write, input int offset, input int length);
    int w;
    int other;
    int half;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    logic [63:0] prior;
    logic [63:0] after;
    longint fall;
    w = rnd(TAPS);
    w = word_id(w, rnd(BINS));
    other = (w + 1 + rnd(WORDS - 1)) % WORDS;
    if (map_unsure[w] || map_unsure[other])
      fail("bench sequence: map reset case on a word that is not known");
    half = rnd(2);
    value = 32'(rnd64());
    prior = map_word[w];
    after = prior;
    if (half == 0)
      after[31:0] = value;
    else
      after[63:32] = value;
    if (is_write) begin
      post_write(map_addr(w, half), value, 4'hF, 0);
      wait (wr_issued);
    end else begin
      post_read(map_addr(w, half), 0);
      wait (rd_issued);
    end
    apply_resets(kind == R_CFG ? -1 : offset, length, kind == R_CLK ? -1 : offset, length, 1'b0);
    if (is_write) begin
      wait (!wr_go);
      resp = wr_resp;
      done = wr_done;
    end else begin
      wait (!rd_go);
      data = rd_data;
      resp = rd_resp;
      done = rd_done;
    end
    fall = (kind == R_CFG) ? cfg_fall : clk_fall;

    // outcome of the access that the reset met
    outcomes[kind][done ? (resp === OKAY ? 0 : 1) : 2]++;
    if (done) begin
      if (resp === OKAY) begin
        if (!is_write && data !== (half == 0 ? prior[31:0] : prior[63:32]))
          fail($sformatf("map read met by a reset returned %h, word holds %h", data, prior));
        if (is_write)
          map_word[w] = after;
      end else if (resp === SLVERR) begin
        if (is_write && prior !== after)
          unsure_add(w, after);
        if (kind == R_CLK && last_resp_edge < fall && last_hs_edge < fall)
          fail("map access ended with SLVERR before the reset");
      end else
        fail($sformatf("map access met by a reset answered %b", resp));
    end else begin
      if (kind == R_CLK)
        fail("map access met by a clk reset got no response");
      if (is_write && prior !== after)
        unsure_add(w, after);
    end

    // an access in the first cfg_clk cycle after the reset ends
    if (kind == R_CLK) begin
      if (edge_no > clk_rise + 3)
        note($sformatf("access after the clk reset started %0d edges after the release", edge_no - clk_rise - 3));
      wait_edge(clk_rise + 3);
    end
    axi_read(map_addr(other, 0), data, resp, done);
    if (!done || resp !== OKAY || data !== map_word[other][31:0])
      fail($sformatf("first map read after a reset of kind %0d: done %b resp %b data %h, expected %h", kind, done, resp,
                     data, map_word[other][31:0]));
    check_word(w);
  endtask

  task automatic traffic_reset(input int kind, input int warmup, input int length);
    logic [31:0] data;
    logic [1:0] resp;
    start_scan();
    @(ev_drive);
    gen_left = -1;
    gen_state = G_ACC;
    ready_mode = 1;
    wait_cycles(warmup);
    if (exp_q.size() == 0)
      note("no record held when the reset starts");
    apply_resets(kind == R_CFG ? -1 : 0, length, kind == R_CLK ? -1 : 0, length, 1'b1);
    ready_mode = 0;

    // traffic resumes on other bins, because the bins of the lost pixels are open
    g_class_lo = 4;
    g_class_hi = 6;

    // first access after the reset
    if (kind == R_CLK) begin
      wait_edge(clk_rise + 3);
      reg_expect(A_DROPS, 32'h0);
      wait_cycles(150);
      stop_scan(1'b1);
    end else begin
      reg_expect(A_CTRL, 32'h0);
      reg_expect(A_WEIGHT, 32'h0);
      check_config_regs();
      wait_idle();
    end
    g_class_lo = 0;
    g_class_hi = 3;
    wait_drained();
    check_maps();
    reg_expect(A_DROPS, kind == R_CFG ? 32'(drops_model) : 32'h0);
  endtask

  task automatic test_resets();
    int length;
    int latency;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    startup();
    clear_maps();
    set_gray_standard();
    gen_mode = M_WORK;
    g_ref_lo = 300;
    g_ref_hi = 600;
    g_class_lo = 0;
    g_class_hi = 3;
    for (int t = 0; t < TAPS; t++) begin
      g_ref[t] = rnd_range(300, 600);
      g_class[t] = rnd(4);
    end

    // each reset in mid-traffic
    for (int kind = R_CLK; kind <= R_CHIP; kind++) begin
      configure(3, 4, 8'h7F, 8'h7F, same_thr(8'h20));
      traffic_reset(kind, 100 + rnd(60), 8);
      if (kind != R_CLK)
        set_gray_standard();
    end

    // map access latency without a reset
    axi_read(map_addr(0, 0), data, resp, done);
    latency = int'(last_resp_edge - last_hs_edge) + 4;
    $display("map read: %0d clk cycles from handshake to response", latency - 4);

    // each reset in every cycle of a map read and a map write
    for (int kind = R_CLK; kind <= R_CHIP; kind++)
      for (int is_write = 0; is_write < 2; is_write++)
        for (int offset = 0; offset <= latency; offset++)
          map_reset_case(kind, is_write[0], offset, 8);

    for (int kind = R_CLK; kind <= R_CHIP; kind++)
      $display("map accesses met by reset kind %0d: %0d OKAY, %0d SLVERR, %0d without response", kind,
               outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);

    // a map access that arrives while the clk domain is in reset
    for (int is_write = 0; is_write < 2; is_write++) begin
      if (is_write != 0)
        post_write(map_addr(word_id(3, 9), 0), 32'h1234_5678, 4'hF, 6);
      else
        post_read(map_addr(word_id(3, 9), 1), 6);
      apply_resets(0, 20, -1, 0, 1'b0);
      if (is_write != 0) begin
        wait (!wr_go);
        resp = wr_resp;
        done = wr_done;
      end else begin
        wait (!rd_go);
        resp = rd_resp;
        done = rd_done;
      end
      if (!done || resp !== SLVERR)
        fail($sformatf("map access in a clk reset answered %b", resp));
      wait_edge(clk_rise + 3);
      check_word(word_id(3, 9));
    end

    // a clk reset stops a clear, which is then repeated
    reg_write(A_CTRL, 32'h2, OKAY);
    clearing = 1'b1;
    apply_resets(0, 8, -1, 0, 1'b0);
    wait_edge(clk_rise + 3);
    reg_expect(A_STATUS, 32'h0);
    clearing = 1'b0;
    for (int i = 0; i < WORDS; i++)
      map_known[i] = 2'b00;
    clear_maps();

    // longer and overlapping resets
    length = 8 + rnd(8);
    apply_resets(0, length + 6, 3, length, 1'b0);
    wait_edge(clk_rise + 3);
    reg_expect(A_STATUS, 32'h0);
    apply_resets(4, length, 0, length + 6, 1'b0);
    reg_expect(A_CTRL, 32'h0);
    set_gray_standard();
    configure(2, 1, 8'h7F, 8'h7F, same_thr(8'h20));
    start_scan();
    run_pixels(100);
    stop_scan(1'b1);
    wait_drained();
    check_maps();
  endtask

  task automatic test_phase();
    int fall_parity;
    int length;
    int kind;
    int j;
    int c;
    startup();
    axi_jitter = 1'b1;
    for (int round = 0; round < 16; round++) begin
      kind = (round % 4 == 3) ? R_CLK : ((round % 4 == 2) ? R_CFG : R_CHIP);
      fall_parity = round % 2;
      length = 8 + ((round / 2) % 2) + 2 * rnd(3);
      @(ev_drive);
      while (int'((edge_no + 1 + longint'(host_phase)) % 2) != fall_parity)
        @(ev_drive);
      if (round % 8 == 5)
        apply_resets(0, length + 3, 2, length, 1'b0);
      else
        apply_resets(kind == R_CFG ? -1 : 0, length, kind == R_CLK ? -1 : 0, length, 1'b0);
      if (kind == R_CLK)
        wait_edge(clk_rise + 3);
      reg_expect(A_CTRL, 32'h0);
      for (int i = 0; i < 6; i++) begin
        j = rnd(15);
        reg_write(A_GRAY + 16'(4 * j), 32'(rnd64()), OKAY);
        c = rnd(8);
        reg_write(A_CLASS_THR + 16'(4 * c), 32'(rnd64()), OKAY);
        reg_expect(A_GRAY + 16'(4 * j), config_value(A_GRAY + 16'(4 * j)));
      end
      check_config_regs();
    end

    // cfg_phase is ignored outside a chip reset, also through a reset of one domain
    phase_noise = 1'b1;
    for (int round = 0; round < 4; round++) begin
      if (round == 1)
        apply_resets(0, 8, -1, 0, 1'b0);
      if (round == 2)
        apply_resets(-1, 0, 0, 8, 1'b0);
      if (round == 1)
        wait_edge(clk_rise + 3);
      for (int i = 0; i < 6; i++) begin
        j = rnd(15);
        reg_write(A_GRAY + 16'(4 * j), 32'(rnd64()), OKAY);
        reg_expect(A_GRAY + 16'(4 * j), config_value(A_GRAY + 16'(4 * j)));
      end
    end
    phase_noise = 1'b0;
    check_config_regs();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] resp_write;
    bit done;
    bit done_write;
    logic [15:0] bad [12];
    int w;
    int half;
    logic [63:0] value;
    startup();
    axi_jitter = 1'b1;

    // read and write every configuration register
    reg_write(A_WEIGHT, 32'hFFFF_FFFF, OKAY);
    reg_write(A_MIN_COUNT, 32'hFFFF_FFFF, OKAY);
    reg_write(A_CLASS_EN, 32'hFFFF_FFFF, OKAY);
    for (int i = 0; i < 15; i++)
      reg_write(A_GRAY + 16'(4 * i), 32'hFFFF_FFFF, OKAY);
    for (int c = 0; c < 8; c++)
      reg_write(A_CLASS_THR + 16'(4 * c), 32'hFFFF_FFFF, OKAY);
    check_config_regs();
    for (int round = 0; round < 3; round++) begin
      reg_write(A_WEIGHT, 32'(rnd64()), OKAY);
      reg_write(A_MIN_COUNT, 32'(rnd64()), OKAY);
      reg_write(A_CLASS_EN, 32'(rnd64()), OKAY);
      for (int i = 0; i < 15; i++)
        reg_write(A_GRAY + 16'(4 * i), 32'(rnd64()), OKAY);
      for (int c = 0; c < 8; c++)
        reg_write(A_CLASS_THR + 16'(4 * c), 32'(rnd64()), OKAY);
      check_config_regs();
    end

    // low address bits are ignored
    reg_write(A_WEIGHT + 16'd3, 32'h5, OKAY);
    reg_expect(A_WEIGHT + 16'd2, 32'h5);
    reg_write(A_GRAY + 16'd1, 32'h155, OKAY);
    reg_expect(A_GRAY + 16'd3, 32'h155);

    // unlisted addresses, read-only registers, strobes
    bad = '{16'h000C, 16'h001C, 16'h005C, 16'h0080, 16'h00FC, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC, 16'hC000,
            16'hE008, 16'hFFFC};
    foreach (bad[i]) begin
      reg_write(bad[i], 32'hFFFF_FFFF, SLVERR);
      reg_read(bad[i], data, resp);
      if (resp !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unlisted address %h answered %b with %h", bad[i], resp, data));
    end
    if (TPG < 4)
      reg_write(A_MAP + 16'h0C00, 32'h1, SLVERR);
    reg_write(A_STATUS, 32'h0, SLVERR);
    reg_write(A_DROPS, 32'h0, SLVERR);
    foreach (bad[i])
      if (i < 4) begin
        axi_write(A_WEIGHT, 32'h0, 4'(1 << i) ^ 4'hF, resp, done);
        if (!done || resp !== SLVERR)
          fail($sformatf("write with strobes %b answered %b", 4'(1 << i) ^ 4'hF, resp));
      end
    axi_write(A_WEIGHT, 32'h0, 4'h0, resp, done);
    if (!done || resp !== SLVERR)
      fail($sformatf("write with no strobes answered %b", resp));
    reg_write(A_CTRL, 32'h3, SLVERR);
    check_config_regs();
    reg_expect(A_STATUS, 32'h0);

    // map words, both halves, partial strobes
    clear_maps();
    set_gray_standard();
    for (int i = 0; i < 24; i++) begin
      w = rnd(TAPS);
      w = word_id(w, (i < 2) ? 127 * i : rnd(BINS));
      value = rnd64();
      map_write_word(w, value);
      check_word(w);
      half = rnd(2);
      map_half_write(w, half, 32'(rnd64()), OKAY);
      check_word(w);
    end
    axi_write(map_addr(w, 0), 32'hDEAD_BEEF, 4'h7, resp, done);
    if (!done || resp !== SLVERR)
      fail($sformatf("map write with strobes 0111 answered %b", resp));
    check_word(w);

    // a write and a read that meet on one edge
    axi_jitter = 1'b0;
    host_wait_drive();
    post_write(A_MIN_COUNT, 32'h0ABC, 4'hF, 0);
    post_read(A_MIN_COUNT, 0);
    wait (!wr_go && !rd_go);
    resp_write = wr_resp;
    done_write = wr_done;
    data = rd_data;
    resp = rd_resp;
    done = rd_done;
    if (resp_write !== OKAY || resp !== OKAY)
      fail("write and read on one edge not OKAY");
    else begin
      reg_min_count = 12'hABC;
      if (data !== 32'h0ABC)
        fail($sformatf("read beside a write of MIN_COUNT returned %h", data));
    end
    w = word_id(5, 77);
    host_wait_drive();
    post_write(map_addr(w, 1), 32'h0123_4567, 4'hF, 0);
    post_read(map_addr(w, 1), 0);
    wait (!wr_go && !rd_go);
    resp_write = wr_resp;
    done_write = wr_done;
    data = rd_data;
    resp = rd_resp;
    done = rd_done;
    map_word[w][63:32] = 32'h0123_4567;
    if (resp_write !== OKAY || resp !== OKAY || data !== 32'h0123_4567)
      fail($sformatf("map read beside a write of the same word returned %h (%b %b)", data, resp_write, resp));

    // accesses refused during a clear
    reg_write(A_CTRL, 32'h2, OKAY);
    clearing = 1'b1;
    reg_read(map_addr(w, 0), data, resp);
    if (resp !== SLVERR)
      fail("map read during a clear not refused");
    reg_write(A_WEIGHT, 32'h1, SLVERR);
    reg_write(A_CTRL, 32'h2, SLVERR);
    map_half_write(w, 0, 32'h1, SLVERR);
    wait_idle();
    clearing = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      map_word[i] = '0;
      map_known[i] = 2'b11;
      map_dirty[i] = 1'b0;
    end
    check_word(w);
    check_word(word_id(TAPS - 1, 127));

    // accesses refused while running
    configure(1, 0, 8'h7F, 8'h7F, same_thr(8'h30));
    axi_jitter = 1'b0;
    start_scan();
    reg_read(map_addr(w, 0), data, resp);
    if (resp !== SLVERR || data !== 32'h0)
      fail("map read while running not refused");
    map_half_write(w, 1, 32'hFFFF_FFFF, SLVERR);
    reg_write(A_WEIGHT, 32'h7, SLVERR);
    reg_write(A_CLASS_THR, 32'h11, SLVERR);
    reg_write(A_GRAY, 32'h11, SLVERR);
    reg_write(A_CTRL, 32'h2, SLVERR);
    reg_write(A_CTRL, 32'h3, SLVERR);
    reg_expect(A_CTRL, 32'h1);

    // index continues when RUN is written again, restarts when it rises
    gen_mode = M_EXTREME;
    g_class_lo = 0;
    g_class_hi = 6;
    run_pixels(30);
    reg_write(A_CTRL, 32'h1, OKAY);
    run_pixels(30);
    stop_scan(1'b1);
    check_config_regs();
    check_maps();

    // pixels 0 and 1023 at k = 1 and k = 8, from extreme map states
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(A_GRAY, 32'h0, OKAY);
      reg_write(A_GRAY + 16'd4, 32'h3FF, OKAY);
      configure(pass == 0 ? 1 : 8, 4094, 8'h7F, 8'h7F, same_thr(pass == 0 ? 8'hFF : 8'h01));
      for (int t = 0; t < TAPS; t++)
        for (int c = 0; c < 7; c++)
          for (int lvl = 1; lvl < 16; lvl += 14) begin
            w = word_id(t, c * 16 + lvl);
            case (rnd(4))
              0: value = make_word(-262144, 0, 4094);
              1: value = make_word(262143, 64'h1_FFFF_FFFF, 4095);
              2: value = make_word(-262144, 64'h1_FFFF_FFFF, 4094);
              default: value = make_word(262143, 0, 4095);
            endcase
            if (pass == 0 || rnd(2) == 0)
              map_write_word(w, value);
          end
      start_scan();
      run_pixels(40);
      stop_scan(1'b1);
      check_maps();
    end
    check_config_regs();
  endtask

  task automatic test_cfg_hold();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint last_certain;
    startup();
    clear_maps();
    set_gray_standard();
    gen_mode = M_WORK;
    g_class_lo = 0;
    g_class_hi = 6;
    g_ref_lo = 300;
    g_ref_hi = 560;
    for (int t = 0; t < TAPS; t++) begin
      g_ref[t] = rnd_range(300, 560);
      g_class[t] = rnd(7);
    end

    // configuration writes while pixels drain
    for (int round = 0; round < 3; round++) begin
      configure(2 + round, 3, 8'h7F, 8'h7F, same_thr(8'h24));
      start_scan();
      @(ev_drive);
      gen_left = -1;
      gen_state = G_ACC;
      wait_cycles(150);
      stop_scan(1'b0);
      last_certain = last_acc_edge;
      case (round)
        0: axi_write(A_WEIGHT, 32'h7, 4'hF, resp, done);
        1: axi_write(A_CLASS_EN, 32'h0, 4'hF, resp, done);
        default: axi_write(A_GRAY, 32'h3FF, 4'hF, resp, done);
      endcase
      if (last_resp_edge <= last_certain + LATENCY - 1) begin
        if (!done || resp !== SLVERR)
          fail($sformatf("configuration write while busy answered %b", resp));
      end else
        fail($sformatf("bench timing: configuration write answered on edge %0d, after the drain (%0d)",
                       last_resp_edge, last_certain + LATENCY));
      wait_idle();
      wait_drained();
      check_maps();
      check_config_regs();
    end

    // a cfg_clk reset during a scan keeps the held configuration
    configure(5, 2, 8'h7F, 8'h7F, same_thr(8'h1C));
    start_scan();
    @(ev_drive);
    gen_left = -1;
    gen_state = G_ACC;
    wait_cycles(120);
    apply_resets(-1, 0, 0, 8, 1'b0);
    check_config_regs();
    wait_idle();
    wait_drained();
    check_maps();

    // the next scan runs with the configuration after the reset
    track_all = 1'b1;
    start_scan();
    run_pixels(60);
    stop_scan(1'b1);
    track_all = 1'b0;
    check_maps();
    reg_expect(A_DROPS, 32'h0);
    set_gray_standard();
    configure(4, 1, 8'h7F, 8'h7F, same_thr(8'h24));
    start_scan();
    run_pixels(120);
    stop_scan(1'b1);
    wait_drained();
    check_maps();
  endtask

  // RESET OF THE CANDIDATE OUTPUT
  // rst_n alone falls at a chosen point of the cycle after edge E0 while 40 records wait with
  // cand_ready low. cand_valid must be 0 after E2, so no record leaves on E3, the edge that clears
  // the queue. A fall within EDGE_MARGIN_PS of an edge may act one edge later.
  localparam int EDGE_MARGIN_PS = 50;
  int output_cases;
  int output_high;
  int output_taken;
  int output_near;                      // falls near an edge that took the extra edge

  task automatic reset_output_case(input int offset_ps, input int ready_at);
    longint e0;
    logic valid_after [5];
    logic ready_on [5];
    logic [63:0] data_after [5];
    int period_ps;
    int deadline;
    string setting;
    period_ps = int'(period_ns * 1000.0);

    // 40 records held
    ready_mode = 1;
    run_pixels(40);
    wait_edge(last_acc_edge + LATENCY + 4);
    if (exp_q.size() != 40 || cand_valid !== 1'b1)
      fail($sformatf("bench sequence: %0d records held and cand_valid %b before the reset", exp_q.size(),
                     cand_valid));

    // rst_n falls offset_ps after E0, and cand_ready rises before E(ready_at) unless ready_at is 0
    e0 = edge_no + 1;
    schedule_port(0, e0, offset_ps, 1'b0);
    if (ready_at > 0) begin
      ready_from = e0 + longint'(ready_at);
      ready_mode = 4;
    end
    @(ev_drive);
    clk_fall_now(e0 + 1, 1'b0);
    clk_fall_late = (offset_ps < EDGE_MARGIN_PS || offset_ps > period_ps - EDGE_MARGIN_PS) ? 1 : 0;
    sched_edge[0] = e0 + 4 + clk_fall_late;
    sched_state[0] = G_IGN;

    // cand_valid after E0 to E4, cand_ready on E1 to E5
    for (int k = 0; k < 5; k++) begin
      @(ev_sample);
      valid_after[k] = cand_valid;
      data_after[k] = cand_data;
      ready_on[k] = cand_ready;
    end
    deadline = 2 + int'(clk_fall_late);
    setting = (ready_at == 0) ? "cand_ready low" : $sformatf("cand_ready high from E%0d", ready_at);
    output_cases++;
    if (clk_fall_late != 0 && valid_after[2] === 1'b1)
      output_near++;
    for (int k = deadline; k < 5; k++)
      if (valid_after[k] !== 1'b0) begin
        fail($sformatf("reset_output: rst_n fell %0d ps after edge %0d (E0), %s: cand_valid %b after E%0d, must be 0 from E%0d",
                       offset_ps, e0, setting, valid_after[k], k, deadline));
        output_high++;
        break;
      end
    for (int k = deadline; k < 4; k++)
      if (valid_after[k] === 1'b1 && ready_on[k] === 1'b1) begin
        fail($sformatf("reset_output: rst_n fell %0d ps after edge %0d (E0), %s: record %h (index %0d) transferred on E%0d, the queue is cleared on E%0d",
                       offset_ps, e0, setting, data_after[k], data_after[k][63:16], k + 1, deadline + 1));
        output_taken++;
      end

    // released 9 to 11 cycles after E0
    wait_edge(e0 + 10 + longint'(rnd(3)));
    rst_n = 1'b1;
    clk_rise_model(edge_no + 1);
    sched_edge[0] = clk_rise + 3;
    sched_state[0] = G_OFF;
    acc_ok_from = clk_rise + 6;
    acc_ok_until = 64'sh7fff_ffff_ffff_ffff;
    ready_mode = 1;
    wait_edge(clk_rise + 6);
  endtask

  task automatic test_reset_output();
    int period_ps;
    int per_mille [10];
    startup();
    axi_jitter = 1'b0;
    phase_noise = 1'b0;
    ign_real = 1'b0;
    clear_maps();
    set_gray_standard();

    // class 3 detects at T = 0 and nothing learns, so every pixel cycle gives a record
    configure(1, 0, 8'h00, 8'h08, same_thr(8'h00));
    gen_mode = M_BURST;
    burst_always = 1'b1;
    g_bubble_pct = 0;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 3;
      g_ref[t] = 300 + 16 * t;
    end
    output_cases = 0;
    output_high = 0;
    output_taken = 0;
    output_near = 0;
    period_ps = int'(period_ns * 1000.0);
    per_mille = '{0, 20, 100, 300, 500, 700, 900, 980, 0, 0};
    per_mille[8] = rnd(1000);
    per_mille[9] = rnd(1000);
    start_scan();
    foreach (per_mille[i])
      for (int ready_at = 0; ready_at < 4; ready_at++)
        reset_output_case(period_ps * per_mille[i] / 1000, ready_at);

    // the scan goes on after the last reset
    ready_mode = 0;
    run_pixels(40);
    stop_scan(1'b1);
    wait_drained();
    reg_expect(A_DROPS, 32'h0);
    $display("reset_output: %0d resets, cand_valid high too late in %0d, a record taken in reset in %0d, the extra edge taken near an edge in %0d",
             output_cases, output_high, output_taken, output_near);
    if (output_high + output_taken > 0)
      fail_verdict($sformatf("reset_output: %0d of %0d rst_n resets left cand_valid 1 past E2 (E3 near an edge), %0d let a record leave on or after the clearing edge",
                             output_high, output_cases, output_taken));
  endtask

  // RESET EDGES OF THE CONFIGURATION
  // rst_n alone falls after edge F, which is not a cfg_clk edge, and rises after R0 = F + 8, so
  // the clk domain runs again from R5 and takes pixels from R6. RUN is cleared on a cfg_clk edge
  // C, either by cfg_rst_n falling after R(after), which acts on the first cfg_clk edge from
  // R(after + 3) on, or by a write of CTRL = 0 issued after the cfg_clk edge R(after), which is
  // executed on R(after + 4). The pixels of R6 to C + 1 are taken, from index 0, and must be
  // learned and judged with the configuration programmed before the resets. Every pixel cycle is
  // valid, of class 0 and with test = ref or ref + 1 by the bits of a counter, so each record's
  // mask tells its pixel. Pixels before the reset use another bin than those after it, because
  // the reset may or may not keep the updates of pixels in flight.
  task automatic cfg_edge_case(input bit by_write, input int after);
    longint f;
    longint r0;
    longint cut;
    longint clear_edge;
    longint first_edge;
    longint made;
    int taken;
    int third_ps;
    string name;
    third_ps = int'(period_ns * 300.0);
    name = by_write ? $sformatf("CTRL = 0 after R%0d", after) : $sformatf("cfg_rst_n after R%0d", after);
    set_gray_standard();
    configure(8, 0, 8'h01, 8'h01, same_thr(8'h10));
    gen_mode = M_MARK;
    ign_real = 1'b1;
    g_bubble_pct = 0;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 0;
      g_ref[t] = 300;
    end
    g_pos = 0;
    ready_mode = 0;
    start_scan();
    @(ev_drive);
    gen_left = -1;
    gen_state = G_ACC;
    wait_cycles(20 + rnd(10));
    while (host_rise(edge_no + 1))
      @(ev_drive);
    f = edge_no + 1;
    r0 = f + 8;
    cut = r0 + longint'(after);
    clear_edge = by_write ? cut + 4 : (host_rise(cut + 3) ? cut + 3 : cut + 4);
    first_edge = r0 + 6;
    taken = (clear_edge + 1 >= first_edge) ? int'(clear_edge + 2 - first_edge) : 0;
    if (by_write && !host_rise(cut))
      fail($sformatf("bench sequence: R%0d is not a cfg_clk edge", after));

    // rst_n falls 300 ps after F
    schedule_port(0, f, third_ps, 1'b0);
    @(ev_drive);
    clk_fall_now(f + 1, 1'b0);
    gen_state = G_INERT;
    sched_edge[0] = f + 3;
    sched_state[0] = G_IGN;
    for (int t = 0; t < TAPS; t++) begin
      g_ref[t] = 100;
      map_dirty[word_id(t, gray_level(100, held_gray))] = 1'b1;
    end

    // rises 300 ps after R0
    wait_edge(r0);
    schedule_port(0, r0, third_ps, 1'b1);
    if (!by_write && after == 0)
      schedule_port(1, r0, third_ps, 1'b0);
    @(ev_drive);
    clk_rise_model(r0 + 1);
    if (taken > 0) begin
      sched_edge[0] = first_edge;
      sched_state[0] = G_ACC;
      gen_left = longint'(taken);
      gen_after = G_IGN;
    end
    made = records_made;

    // RUN cleared on the cfg_clk edge C
    if (by_write) begin
      wait_edge(cut + 1);
      post_write(A_CTRL, 32'h0, 4'hF, 0);
    end else begin
      if (after > 0) begin
        wait_edge(cut);
        schedule_port(1, cut, third_ps, 1'b0);
        @(ev_drive);
      end
      cfg_fall_now(cut + 1, 1'b0);
    end
    acc_ok_from = first_edge;
    acc_ok_until = first_edge + longint'(taken);
    if (!by_write) begin
      wait_edge(cut + 9);
      schedule_port(1, cut + 9, third_ps, 1'b1);
      @(ev_drive);
      cfg_rise_model(cut + 10);
    end
    wait_edge(first_edge + longint'(taken) + 12);
    gen_state = G_OFF;
    if (by_write) begin
      wait (!wr_go);
      if (!wr_done || wr_resp !== OKAY)
        fail($sformatf("write clearing RUN answered %b", wr_resp));
      reg_run = 1'b0;
    end
    if (records_made - made != longint'(taken))
      fail($sformatf("bench sequence: %0d records made for the %0d pixels after the clk reset", records_made - made,
                     taken));

    // the records of those pixels
    wait_edge(first_edge + longint'(taken) + LATENCY + 4);
    if (exp_q.size() + pend_q.size() > 0) begin
      fail_verdict($sformatf("cfg_reset_edge, %s: %0d of the %0d pixels taken on edges %0d to %0d after the clk reset, from index 0, gave no record",
                             name, exp_q.size() + pend_q.size(), taken, first_edge, first_edge + longint'(taken) - 1));
      exp_q.delete();
      pend_q.delete();
    end
    if (!by_write) begin
      wait_edge(cfg_rise + 8);
      reg_expect(A_CTRL, 32'h0);
      check_config_regs();
    end
    wait_idle();
    wait_drained();
    check_maps();
    ign_real = 1'b0;
  endtask

  // A configuration written while the clk domain is held in reset is used from the first pixel
  // after the release, with RUN set in the reset or after it.
  task automatic cfg_in_reset_case(input bit run_in_reset);
    longint made;
    longint e;
    int errors_before;
    errors_before = errors;

    // a scan of class 0 pixels
    configure(8, 0, 8'h01, 8'h01, same_thr(8'h10));
    gen_mode = M_MARK;
    ign_real = 1'b1;
    g_bubble_pct = 0;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 0;
      g_ref[t] = 100;
    end
    start_scan();
    run_pixels(20);
    stop_scan(1'b1);

    // rst_n alone while class 1 is configured
    @(ev_drive);
    e = edge_no + 1;
    clk_fall_now(e);
    gen_state = G_OFF;
    sched_edge[0] = e + 3;
    sched_state[0] = G_IGN;
    for (int t = 0; t < TAPS; t++)
      g_class[t] = 1;
    wait_cycles(4);
    set_gray_standard();
    configure(2, 0, 8'h02, 8'h02, same_thr(8'h18));
    if (run_in_reset)
      start_scan();
    gen_state = G_IGN;
    made = records_made;
    wait_cycles(2);

    // release, then class 1 pixels
    rst_n = 1'b1;
    clk_rise_model(edge_no + 1);
    if (run_in_reset) begin
      acc_ok_from = clk_rise + 5;
      acc_ok_until = 64'sh7fff_ffff_ffff_ffff;
      sched_edge[0] = clk_rise + 5;
      sched_state[0] = G_ACC;
      gen_left = 30;
      gen_after = G_OFF;
      wait_edge(clk_rise + 6);
      while (gen_left != 0)
        @(ev_drive);
    end else begin
      wait_cycles(8);
      gen_state = G_OFF;
      start_scan();
      run_pixels(30);
    end
    stop_scan(1'b1);
    if (records_made == made)
      fail("bench sequence: no record made after the clk reset");
    wait_drained();
    check_maps();
    ign_real = 1'b0;
    if (errors > errors_before)
      fail_verdict($sformatf("cfg_reset_edge, configuration written in a clk reset, RUN written %s: %0d mismatches in the records and map words of the pixels after the release",
                             run_in_reset ? "in the reset" : "after the release", errors - errors_before));
  endtask

  task automatic test_cfg_reset_edge();
    startup();
    axi_jitter = 1'b0;
    phase_noise = 1'b0;
    ready_mode = 0;
    clear_maps();
    set_gray_standard();

    // RUN cleared by cfg_rst_n, then by a write of CTRL
    cfg_edge_case(1'b0, 2);
    for (int after = 0; after < 6; after++)
      cfg_edge_case(1'b0, after);
    cfg_edge_case(1'b1, 1);
    cfg_edge_case(1'b1, 3);

    // a configuration written in a clk reset
    cfg_in_reset_case(1'b1);
    cfg_in_reset_case(1'b0);
  endtask

  // RUN DURING A MAP CLEAR
  // A write that sets RUN while CLEARING is 1 must end with SLVERR and change nothing, so no
  // pixel is taken and every map word is zero once CLEARING falls. Class 0 pixels go to bin 0 of
  // every tap, and bins 1 to 127 of one tap in each group are read back.
  task automatic clear_run_round(input int delay, input int cycles);
    int half;
    int kept;
    int written [$];                    // word * 2 + half
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    longint start;
    int guard;

    // about every second word of bins 1 to 127 of one tap a group made non-zero, a few elsewhere
    for (int t = 0; t < TAPS; t++)
      for (int bin = 1; bin < BINS; bin++)
        if ((t == (t / TPG) * TPG + (t / TPG) % TPG && rnd(2) == 0) || rnd(64) == 0) begin
          half = rnd(2);
          map_half_write(word_id(t, bin), half, 32'(rnd64()) | 32'h1, OKAY);
          written.push_back(2 * word_id(t, bin) + half);
        end

    // CLEAR, then RUN delay cycles after its response
    reg_write(A_CTRL, 32'h2, OKAY);
    start = last_hs_edge;
    clearing = 1'b1;
    post_write(A_CTRL, 32'h1, 4'hF, delay);
    wait (!wr_go);
    if (!wr_done || wr_resp !== SLVERR)
      fail_verdict($sformatf("clear_run: write of RUN %0d cycles after the response to CTRL.CLEAR answered %b, expected SLVERR",
                             delay, wr_resp));
    reg_read(A_STATUS, status, resp);
    if (resp !== OKAY || status[1:0] !== 2'b11)
      fail($sformatf("clear_run: STATUS %b %0d cycles into the clear", status[1:0], last_resp_edge - start));
    reg_expect(A_CTRL, 32'h0);

    // pixels, none of which may be taken
    ign_real = 1'b1;
    g_bubble_pct = 10;
    gen_state = G_IGN;
    wait_cycles(cycles);
    gen_state = G_OFF;
    ign_real = 1'b0;

    // RUN = 0, then STATUS until BUSY and CLEARING are 0
    reg_write(A_CTRL, 32'h0, OKAY);
    guard = 0;
    do begin
      reg_read(A_STATUS, status, resp);
      guard++;
    end while (status[1:0] !== 2'b00 && guard < 200);
    if (status[1:0] !== 2'b00)
      fail($sformatf("clear_run: STATUS %b after the clear", status[1:0]));
    if (last_resp_edge - start < longint'(BINS))
      fail($sformatf("clear_run: CLEARING fell %0d cycles after CTRL.CLEAR", last_resp_edge - start));
    clearing = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      map_word[w] = '0;
      map_known[w] = 2'b11;
      map_dirty[w] = 1'b0;
      map_unsure[w] = 1'b0;
    end
    unsure_q.delete();

    // every half written before the clear, and bin 0 of every tap, reads zero
    kept = 0;
    foreach (written[i]) begin
      reg_read(map_addr(written[i] / 2, written[i] % 2), data, resp);
      if (resp !== OKAY || data !== 32'h0) begin
        fail($sformatf("clear_run: tap %0d bin %0d half %0d reads %h (%b) after CLEARING fell", written[i] / 2 / BINS,
                       (written[i] / 2) % BINS, written[i] % 2, data, resp));
        kept++;
      end
    end
    for (int t = 0; t < TAPS; t++)
      check_word(word_id(t, 0));
    if (kept > 0)
      fail_verdict($sformatf("clear_run: %0d of %0d map halves written before CTRL.CLEAR not zero after CLEARING fell (RUN written %0d cycles after the clear's response)",
                             kept, written.size(), delay));

    // RUN once the clear is done, and a scan on bin 0
    start_scan();
    g_bubble_pct = 10;
    run_pixels(cycles);
    g_bubble_pct = 0;
    stop_scan(1'b1);
    wait_drained();
    check_maps();
  endtask

  task automatic test_clear_run();
    int delay;
    startup();
    axi_jitter = 1'b0;
    phase_noise = 1'b0;
    ready_mode = 0;
    ign_real = 1'b0;
    clear_maps();
    configure(3, 0, 8'h01, 8'h01, same_thr(8'h20));
    for (int i = 0; i < 15; i++)
      reg_write(A_GRAY + 16'(4 * i), 32'd1023, OKAY);
    gen_mode = M_SMALL;
    for (int t = 0; t < TAPS; t++) begin
      g_class[t] = 0;
      g_ref[t] = 100;
    end
    for (int round = 0; round < 4; round++) begin
      delay = (round == 0) ? 0 : ((round == 1) ? 20 : rnd(21));
      clear_run_round(delay, rnd_range(20, 80));
    end
  endtask

  // MAIN
  task automatic finish_run();
    ready_mode = 0;
    wait_drained();
    wait_cycles(4);
    if (exp_q.size() != 0 || pend_q.size() != 0)
      fail("records left undelivered");
    if (fig_cycles > 0) begin
      $display("FIGURE gpixel_per_s %0.3f", real'(fig_pixels) * real'(TAPS) / (real'(fig_cycles) * period_ns));
      $display("FIGURE pixels_per_tap_cycle %0.4f", real'(fig_pixels) / real'(fig_cycles));
    end
    if (window_to >= 0) begin
      $display("FIGURE power_from_ns %0.3f", window_edge_ns[window_from]);
      $display("FIGURE power_to_ns %0.3f", window_edge_ns[window_to]);
    end
    $display("FIGURE cycles %0d", edge_no);
    $display("run %s: %0d records checked, %0d notes", test_name, records_taken, notes);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  endtask

  task automatic watchdog();
    // verilator lint_off ZERODLY
    #(real'(max_cycles) * period_ns);
    // verilator lint_on ZERODLY
    if (!finished) begin
      $display("MISMATCH watchdog: run %s still going after %0d cycles", test_name, max_cycles);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  endtask

  bit ready = 1'b0;

  initial begin
    init_all();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("host_phase=%d", host_phase))
      host_phase = seed % 2;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (rng == 0)
      rng = 1;
    max_cycles = 400000;
    $display("run %s seed %0d period %0.3f ns host phase %0d", test_name, seed, period_ns, host_phase);
    ready = 1'b1;
    clock_loop();
  end

  initial begin
    wait (ready);
    watchdog();
  end

  initial begin
    wait (ready);
    write_engine();
  end

  initial begin
    wait (ready);
    read_engine();
  end

  initial begin
    wait (ready);
    timed_ports();
  end

  initial begin
    wait (ready);
    case (test_name)
      "workload": test_workload();
      "flat": test_flat();
      "repeat": test_repeat();
      // The sign-off bench takes twelve runs at most, so the quiet run also
      // carries the drift of a steady difference, after a chip reset.
      "quiet": begin
        test_quiet();
        test_drift();
      end
      "drift": test_drift();
      "burst": test_burst();
      "overflow": test_overflow();
      "resets": test_resets();
      "phase": test_phase();
      "registers": test_registers();
      "cfg_hold": test_cfg_hold();
      "reset_output": test_reset_output();
      "cfg_reset_edge": test_cfg_reset_edge();
      "clear_run": test_clear_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The sign-off bench takes twelve runs at most, so a run given +reset_output,
    // +cfg_reset_edge or +clear_run also carries that test, after a chip reset.
    if (test_name != "reset_output" && $test$plusargs("reset_output"))
      test_reset_output();
    if (test_name != "cfg_reset_edge" && $test$plusargs("cfg_reset_edge"))
      test_cfg_reset_edge();
    if (test_name != "clear_run" && $test$plusargs("clear_run"))
      test_clear_run();
    finish_run();
  end

endmodule
