module tap_group_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int TPG = nme_pkg::TAPS_PER_GROUP;
  localparam int BINS = 128;
  localparam int HALVES = TPG * BINS * 2;
  localparam int ACCESS_LIMIT = 16;         // request edge to response, reads and writes
  localparam int CLEAR_LIMIT = BINS + 16;
  localparam int RESET_CYCLES = 8;

  // REQUEST KINDS
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int CLEAR = 2;

  // OUTCOMES
  localparam int SERVED = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;
  localparam int CUT = 3;                   // dropped by a reset
  localparam int LOST = 4;                  // no response in time

  // MAP MODEL STATES
  localparam int KNOWN = 0;
  localparam int TWO_WAYS = 1;
  localparam int UNKNOWN = 2;

  // PORTS
  logic clk;
  logic rst_n;
  logic tap_valid;
  logic [11*TPG-1:0] tap_diff;
  logic [7*TPG-1:0] tap_key;
  logic [TPG-1:0] flag_tap;
  logic map_req_valid;
  logic map_req_write;
  logic [1:0] map_req_tap;
  logic [6:0] map_req_bin;
  logic map_req_half;
  logic [31:0] map_req_wdata;
  logic map_req_clear;
  logic map_rsp_valid;
  logic map_rsp_err;
  logic [31:0] map_rsp_rdata;
  logic map_busy;
  logic cfg_load;
  logic [2:0] cfg_k_minus1;
  logic [11:0] cfg_min_count;
  logic [7:0] cfg_learn_en;
  logic [7:0] cfg_detect_en;
  logic [127:0] cfg_thr_sq;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  tap_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .tap_valid(tap_valid),
    .tap_diff(tap_diff),
    .tap_key(tap_key),
    .flag_tap(flag_tap),
    .map_req_valid(map_req_valid),
    .map_req_write(map_req_write),
    .map_req_tap(map_req_tap),
    .map_req_bin(map_req_bin),
    .map_req_half(map_req_half),
    .map_req_wdata(map_req_wdata),
    .map_req_clear(map_req_clear),
    .map_rsp_valid(map_rsp_valid),
    .map_rsp_err(map_rsp_err),
    .map_rsp_rdata(map_rsp_rdata),
    .map_busy(map_busy),
    .cfg_load(cfg_load),
    .cfg_k_minus1(cfg_k_minus1),
    .cfg_min_count(cfg_min_count),
    .cfg_learn_en(cfg_learn_en),
    .cfg_detect_en(cfg_detect_en),
    .cfg_thr_sq(cfg_thr_sq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed;
  real period_ns;
  longint max_cycles;
  longint edge_no;
  int errors;
  bit finished;
  event ev_drive;
  event ev_sample;
  logic [63:0] rng;

  // INPUTS AS TAKEN ON THE LAST EDGE
  bit at_rst_n;
  bit at_request;
  bit at_clear;
  bit at_write;
  logic [31:0] pixel_history;               // bit i: a pixel taken i edges ago

  // MONITOR
  bit judging;
  bit rst_prev;
  bit outstanding;
  longint out_edge;
  int out_kind;
  longint last_rsp_edge;
  int cut_count;
  int lost_count;
  longint flags_from;
  int requests;
  int responses;
  int refusals;
  int cuts;

  // DRIVER
  bit pixels_on;
  int pixel_gap_pct;
  bit req_active;
  int req_expect;

  // MAP MODEL
  logic [31:0] half_value [HALVES];
  logic [31:0] half_other [HALVES];
  int half_state [HALVES];

  // BASICS
  function automatic void fail(input string msg);
    errors++;
    if (errors <= 40)
      $display("MISMATCH edge %0d: %s", edge_no, msg);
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

  function automatic int half_index(input int tap, input int bin, input int half);
    return (tap * BINS + bin) * 2 + half;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      READ: return "read";
      WRITE: return "write";
      default: return "clear";
    endcase
  endfunction

  // INITIAL STATE
  function automatic void init_all();
    clk = 1'b0;
    rst_n = 1'b1;
    tap_valid = 1'b0;
    tap_diff = '0;
    tap_key = '0;
    map_req_valid = 1'b0;
    map_req_write = 1'b0;
    map_req_tap = '0;
    map_req_bin = '0;
    map_req_half = 1'b0;
    map_req_wdata = '0;
    map_req_clear = 1'b0;
    cfg_load = 1'b0;
    cfg_k_minus1 = '0;
    cfg_min_count = '0;
    cfg_learn_en = '0;
    cfg_detect_en = '0;
    cfg_thr_sq = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_no = 0;
    errors = 0;
    finished = 1'b0;
    at_rst_n = 1'b1;
    at_request = 1'b0;
    at_clear = 1'b0;
    at_write = 1'b0;
    pixel_history = '0;
    judging = 1'b0;
    rst_prev = 1'b1;
    outstanding = 1'b0;
    out_edge = -1;
    out_kind = READ;
    last_rsp_edge = -1;
    cut_count = 0;
    lost_count = 0;
    flags_from = -1;
    requests = 0;
    responses = 0;
    refusals = 0;
    cuts = 0;
    pixels_on = 1'b0;
    pixel_gap_pct = 0;
    req_active = 1'b0;
    req_expect = SERVED;
    for (int i = 0; i < HALVES; i++) begin
      half_value[i] = '0;
      half_other[i] = '0;
      half_state[i] = UNKNOWN;
    end
  endfunction

  // MAP MODEL
  function automatic void model_write(input int index, input logic [31:0] value);
    half_value[index] = value;
    half_state[index] = KNOWN;
  endfunction

  // A write or clear cut off by a reset may or may not have reached the word.
  function automatic void model_maybe(input int index, input logic [31:0] value);
    if (half_state[index] == KNOWN && half_value[index] != value) begin
      half_other[index] = value;
      half_state[index] = TWO_WAYS;
    end else if (half_state[index] == TWO_WAYS && half_value[index] != value && half_other[index] != value) begin
      half_state[index] = UNKNOWN;
    end
  endfunction

  function automatic void model_check(input int index, input logic [31:0] value, input string what);
    case (half_state[index])
      KNOWN:
        if (value !== half_value[index])
          fail($sformatf("%s read 0x%08h, expected 0x%08h", what, value, half_value[index]));
      TWO_WAYS:
        if (value !== half_value[index] && value !== half_other[index])
          fail($sformatf("%s read 0x%08h, expected 0x%08h or 0x%08h", what, value, half_value[index], half_other[index]));
      default: ;
    endcase
    if (!$isunknown(value))
      model_write(index, value);
  endfunction

  // CLOCK
  // verilator lint_off ZERODLY
  task automatic clock_loop();
    #(0.5 * period_ns);
    forever begin
      clk = 1'b1;
      edge_no++;
      at_rst_n = rst_n;
      at_request = map_req_valid;
      at_clear = map_req_clear;
      at_write = map_req_write;
      pixel_history = {pixel_history[30:0], tap_valid};
      #(0.2 * period_ns);
      ->ev_drive;
      #(0.05 * period_ns);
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

  // PIXELS
  // Pixels are of every class, with learning and detection off, so they
  // keep the pipelines busy and change no map word. A pixel enters only
  // while no request is under way, or while the one under way is certain
  // to be refused.
  function automatic void drive_cycle();
    bit send;
    send = pixels_on && (!req_active || req_expect == REFUSED) && rnd(100) >= pixel_gap_pct;
    tap_valid = send;
    for (int t = 0; t < TPG; t++) begin
      tap_diff[11*t +: 11] = 11'(rnd64());
      tap_key[7*t +: 7] = 7'(rnd64());
    end
  endfunction

  // MONITOR
  function automatic int response_limit(input int kind);
    return kind == CLEAR ? CLEAR_LIMIT : ACCESS_LIMIT;
  endfunction

  function automatic void sample_cycle();
    bit in_reset;
    in_reset = !rst_prev;
    rst_prev = at_rst_n;
    if (in_reset)
      judging = 1'b1;
    if (!judging)
      return;

    // request taken on this edge
    if (at_request || at_clear) begin
      if (outstanding)
        fail("bench: a second request while one is under way");
      if (at_request && at_clear)
        fail("bench: map_req_valid and map_req_clear together");
      outstanding = 1'b1;
      out_edge = edge_no;
      out_kind = at_clear ? CLEAR : (at_write ? WRITE : READ);
    end

    if ($isunknown({map_rsp_valid, map_busy}))
      fail($sformatf("unknown map_rsp_valid %b or map_busy %b", map_rsp_valid, map_busy));

    // partition in reset
    if (in_reset) begin
      if (outstanding) begin
        outstanding = 1'b0;
        cut_count++;
      end
      if (map_rsp_valid !== 1'b0)
        fail("map_rsp_valid high while the partition is in reset");
      if (map_busy !== 1'b0)
        fail("map_busy high while the partition is in reset");
      last_rsp_edge = edge_no;
      return;
    end

    // busy
    if (outstanding && edge_no > out_edge && map_rsp_valid !== 1'b1) begin
      if (map_busy !== 1'b1)
        fail($sformatf("map_busy low while the %s taken on edge %0d is under way", kind_name(out_kind), out_edge));
    end else if (!outstanding && edge_no > last_rsp_edge) begin
      if (map_busy !== 1'b0)
        fail("map_busy high with no request under way");
    end

    // response
    if (map_rsp_valid === 1'b1) begin
      if (!outstanding || edge_no == out_edge) begin
        fail("map_rsp_valid with no request under way");
      end else begin
        if (out_kind == CLEAR && map_rsp_err === 1'b0 && edge_no - out_edge < BINS)
          fail($sformatf("clear answered %0d cycles after its request, before every bin was written", edge_no - out_edge));
        if ($isunknown(map_rsp_err))
          fail("unknown map_rsp_err in a response");
        outstanding = 1'b0;
        last_rsp_edge = edge_no;
        responses++;
      end
    end else if (outstanding && edge_no - out_edge > response_limit(out_kind)) begin
      fail($sformatf("no response to the %s taken on edge %0d", kind_name(out_kind), out_edge));
      outstanding = 1'b0;
      last_rsp_edge = edge_no;
      lost_count++;
    end

    // flags
    if (flags_from >= 0 && edge_no >= flags_from && flag_tap !== '0)
      fail($sformatf("flag_tap %b with detection off in every class", flag_tap));
  endfunction

  // REQUESTS
  // The outcome that the partition must give a request taken on the next
  // edge: refused when a pixel taken in the last eight edges is still in
  // P0 to P8, served when none was taken in the last thirteen and none
  // follows. Between the two the bench accepts either.
  function automatic int expectation();
    if (|pixel_history[7:0])
      return REFUSED;
    if (pixel_history[12:0] == '0 && !pixels_on)
      return SERVED;
    return EITHER;
  endfunction

  function automatic void idle_request_inputs();
    map_req_valid = 1'b0;
    map_req_clear = 1'b0;
    map_req_write = 1'(rnd(2));
    map_req_tap = 2'(rnd(4));
    map_req_bin = 7'(rnd(BINS));
    map_req_half = 1'(rnd(2));
    map_req_wdata = 32'(rnd64());
  endfunction

  // Starts at a drive point and returns at the drive point on which the
  // response is seen, so the caller may issue the next request on the edge
  // after the response.
  task automatic request(input int kind, input int tap, input int bin, input int half,
                         input logic [31:0] data, output int outcome);
    longint taken;
    int expected;
    int cuts_before;
    int lost_before;
    int index;
    string what;
    bit err;
    logic [31:0] rdata;

    taken = edge_no + 1;
    expected = expectation();
    cuts_before = cut_count;
    lost_before = lost_count;
    index = half_index(tap, bin, half);
    what = $sformatf("%s of tap %0d bin %0d half %0d taken on edge %0d", kind_name(kind), tap, bin, half, taken);
    req_active = 1'b1;
    req_expect = expected;
    requests++;
    map_req_valid = kind != CLEAR;
    map_req_clear = kind == CLEAR;
    map_req_write = kind == WRITE;
    map_req_tap = 2'(tap);
    map_req_bin = 7'(bin);
    map_req_half = 1'(half);
    map_req_wdata = data;
    @(ev_drive);
    idle_request_inputs();

    outcome = LOST;
    err = 1'b0;
    rdata = '0;
    forever begin
      if (map_rsp_valid === 1'b1 && edge_no > taken) begin
        err = map_rsp_err;
        rdata = map_rsp_rdata;
        outcome = err ? REFUSED : SERVED;
        break;
      end
      if (cut_count != cuts_before) begin
        outcome = CUT;
        break;
      end
      if (lost_count != lost_before || edge_no - taken > longint'(response_limit(kind)) + 2)
        break;
      @(ev_drive);
    end

    // outcome against the expectation
    if (outcome == REFUSED && expected == SERVED)
      fail($sformatf("%s refused with no pixel in the pipelines", what));
    if (outcome == SERVED && expected == REFUSED)
      fail($sformatf("%s executed with a pixel in the pipelines", what));
    if (outcome == REFUSED)
      refusals++;
    if (outcome == CUT)
      cuts++;

    // map model
    if (outcome == SERVED) begin
      case (kind)
        READ: begin
          if ($isunknown(rdata))
            fail($sformatf("%s returned unknown data", what));
          model_check(index, rdata, what);
        end
        WRITE: model_write(index, data);
        default:
          for (int i = 0; i < HALVES; i++)
            model_write(i, '0);
      endcase
    end else if (outcome == CUT || outcome == LOST) begin
      case (kind)
        WRITE: model_maybe(index, data);
        CLEAR:
          for (int i = 0; i < HALVES; i++)
            model_maybe(i, '0);
        default: ;
      endcase
    end
    req_active = 1'b0;
  endtask

  task automatic read_half(input int tap, input int bin, input int half);
    int outcome;
    request(READ, tap, bin, half, '0, outcome);
  endtask

  task automatic write_half(input int tap, input int bin, input int half, input logic [31:0] data);
    int outcome;
    request(WRITE, tap, bin, half, data, outcome);
  endtask

  task automatic clear_maps();
    int outcome;
    request(CLEAR, 0, 0, 0, '0, outcome);
  endtask

  // Every half of every word, back to back.
  task automatic read_all();
    for (int tap = 0; tap < TPG; tap++)
      for (int bin = 0; bin < BINS; bin++)
        for (int half = 0; half < 2; half++)
          read_half(tap, bin, half);
  endtask

  task automatic read_some(input int count);
    for (int i = 0; i < count; i++) begin
      wait_cycles(rnd(2));
      read_half(rnd(TPG), rnd(BINS), rnd(2));
    end
  endtask

  // RESET
  // The partition registers rst_n at its boundary, so its logic is in reset
  // from the second edge that takes rst_n low, and runs again from the
  // second edge that takes it high. Returns at the drive point before that
  // edge, so a request issued there is the first that the partition can take.
  task automatic reset_partition(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    @(ev_drive);
  endtask

  task automatic startup();
    wait_cycles(3);
    reset_partition(RESET_CYCLES);
    cfg_load = 1'b1;
    wait_cycles(2);
    cfg_load = 1'b0;
    flags_from = edge_no + 2;
  endtask

  task automatic stop_pixels();
    pixels_on = 1'b0;
    pixel_gap_pct = 0;
  endtask

  task automatic settle();
    stop_pixels();
    wait_cycles(14);
  endtask

  // TESTS
  // Host accesses and clears that meet one map word, back to back and
  // with short gaps, and reads in the first cycle after a clear ends.
  task automatic test_access();
    int tap;
    int bin;
    int kind;
    logic [31:0] value;

    startup();
    clear_maps();
    read_all();

    // one word, both halves
    for (int round = 0; round < 24; round++) begin
      tap = rnd(TPG);
      bin = rnd(BINS);
      value = 32'(rnd64());
      write_half(tap, bin, 0, value);
      read_half(tap, bin, 0);
      read_half(tap, bin, 1);
      write_half(tap, bin, 1, ~value);
      read_half(tap, bin, 0);
      read_half(tap, bin, 1);
      write_half(tap, bin, 0, 32'(rnd64()));
      write_half(tap, bin, 0, 32'(rnd64()));
      read_half(tap, bin, 0);
      read_half(tap, bin, 1);
    end

    // one bin on every tap
    bin = rnd(BINS);
    for (int t = 0; t < TPG; t++)
      write_half(t, bin, t % 2, 32'(rnd64()) ^ 32'(t));
    for (int t = 0; t < TPG; t++) begin
      read_half(t, bin, 0);
      read_half(t, bin, 1);
    end

    // random traffic on a few words
    for (int i = 0; i < 600; i++) begin
      if (rnd(3) == 0)
        wait_cycles(rnd_range(1, 3));
      tap = rnd(2);
      bin = rnd(3);
      if (rnd(2) == 0)
        write_half(tap, bin, rnd(2), 32'(rnd64()));
      else
        read_half(tap, bin, rnd(2));
    end

    // clears back to back with accesses
    for (int round = 0; round < 4; round++) begin
      tap = rnd(TPG);
      bin = rnd(BINS);
      write_half(tap, bin, round % 2, 32'(rnd64()) | 32'h1);
      clear_maps();
      read_half(tap, bin, round % 2);
      write_half(tap, bin, 1 - round % 2, 32'(rnd64()) | 32'h1);
      read_half(tap, bin, 0);
      read_half(tap, bin, 1);
      if (round == 2) begin
        clear_maps();
        clear_maps();
        read_half(tap, bin, 1 - round % 2);
      end
      kind = rnd(2) == 0 ? READ : WRITE;
      if (kind == WRITE)
        write_half(rnd(TPG), BINS - 1, 1, 32'(rnd64()));
      read_half(rnd(TPG), BINS - 1, 1);
      read_half(rnd(TPG), 0, 0);
    end

    // a gap of one to three cycles after a clear
    for (int gap = 1; gap <= 3; gap++) begin
      write_half(gap, gap, 0, 32'hA5A5_0000 | 32'(gap));
      clear_maps();
      wait_cycles(gap);
      read_half(gap, gap, 0);
    end

    read_all();
  endtask

  // Pixels in the pipelines: no response without a request, requests of
  // every kind refused and without effect, then the tail of a stream.
  task automatic test_refuse();
    int tap;
    int bin;
    int outcome;
    logic [31:0] value;

    startup();
    clear_maps();
    for (int i = 0; i < 64; i++)
      write_half(rnd(TPG), rnd(BINS), rnd(2), 32'(rnd64()));

    // a steady stream, no request
    pixels_on = 1'b1;
    wait_cycles(300);

    // requests during the stream
    for (int i = 0; i < 200; i++) begin
      if (rnd(2) == 0)
        wait_cycles(rnd_range(1, 4));
      case (rnd(8))
        0: clear_maps();
        1, 2, 3: write_half(rnd(TPG), rnd(BINS), rnd(2), 32'(rnd64()));
        default: read_half(rnd(TPG), rnd(BINS), rnd(2));
      endcase
    end
    wait_cycles(100);

    // a stream with bubbles, requests only with a pixel inside
    pixel_gap_pct = 60;
    for (int i = 0; i < 300; i++) begin
      @(ev_drive);
      if (expectation() == REFUSED && rnd(3) == 0) begin
        if (rnd(2) == 0)
          write_half(rnd(TPG), rnd(BINS), rnd(2), 32'(rnd64()));
        else
          read_half(rnd(TPG), rnd(BINS), rnd(2));
      end
    end
    settle();
    read_all();

    // the tail of a stream: a request on each edge after the last pixel
    for (int delay = 0; delay <= 16; delay++) begin
      tap = rnd(TPG);
      bin = rnd(BINS);
      pixels_on = 1'b1;
      wait_cycles(rnd_range(12, 20));
      stop_pixels();
      wait_cycles(delay);
      value = 32'(rnd64());
      request(WRITE, tap, bin, delay % 2, value, outcome);
      read_half(tap, bin, delay % 2);
      pixels_on = 1'b1;
      wait_cycles(rnd_range(12, 20));
      stop_pixels();
      wait_cycles(delay);
      request(CLEAR, 0, 0, 0, '0, outcome);
      read_half(tap, bin, delay % 2);
    end

    // pixels right after a response
    for (int i = 0; i < 8; i++) begin
      read_half(rnd(TPG), rnd(BINS), rnd(2));
      pixels_on = 1'b1;
      wait_cycles(rnd_range(1, 30));
      settle();
    end
    read_all();
  endtask

  // Resets in every cycle of a read, a write and a clear, and the first
  // request after each reset.
  task automatic reset_case(input int kind, input int offset);
    int tap;
    int bin;
    int half;
    int outcome;
    logic [31:0] value;

    tap = rnd(TPG);
    bin = rnd(BINS);
    half = rnd(2);
    value = 32'(rnd64());
    fork
      request(kind, tap, bin, half, value, outcome);
      begin
        wait_cycles(offset);
        rst_n = 1'b0;
      end
    join
    // the request's response, if any, came before the reset acted
    while (rst_n)
      @(ev_drive);
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    @(ev_drive);
    case (rnd(3))
      0: read_half(tap, bin, half);
      1: write_half(tap, bin, half, ~value);
      default: read_half(rnd(TPG), rnd(BINS), rnd(2));
    endcase
    read_half(tap, bin, half);
    if (kind == CLEAR) begin
      read_some(24);
      clear_maps();
      read_some(8);
    end
  endtask

  task automatic test_resets();
    startup();
    clear_maps();
    for (int i = 0; i < 32; i++)
      write_half(rnd(TPG), rnd(BINS), rnd(2), 32'(rnd64()));

    for (int offset = 0; offset <= 6; offset++) begin
      reset_case(READ, offset);
      reset_case(WRITE, offset);
    end
    for (int offset = 0; offset <= 4; offset++)
      reset_case(CLEAR, offset);
    for (int offset = 60; offset <= 140; offset += 40)
      reset_case(CLEAR, offset);
    for (int offset = BINS - 2; offset <= BINS + 2; offset++)
      reset_case(CLEAR, offset);

    // a reset while idle, then requests back to back
    wait_cycles(5);
    reset_partition(RESET_CYCLES);
    clear_maps();
    read_some(16);

    // a reset with pixels in the pipelines
    for (int i = 0; i < 4; i++) begin
      pixels_on = 1'b1;
      wait_cycles(rnd_range(4, 40));
      stop_pixels();
      reset_partition(RESET_CYCLES + rnd(4));
      write_half(rnd(TPG), rnd(BINS), rnd(2), 32'(rnd64()));
      read_some(4);
    end
    read_all();
  endtask

  // Requests, clears, pixel streams and resets in random order.
  task automatic test_mixed();
    int outcome;

    startup();
    clear_maps();
    for (int i = 0; i < 1500; i++) begin
      case (rnd(24))
        0: begin
          pixels_on = 1'b1;
          pixel_gap_pct = rnd(3) * 30;
          wait_cycles(rnd_range(1, 60));
          if (rnd(2) == 0)
            stop_pixels();
        end
        1: begin
          stop_pixels();
          wait_cycles(rnd(16));
        end
        2: request(CLEAR, 0, 0, 0, '0, outcome);
        3: if (rnd(4) == 0) begin
          stop_pixels();
          reset_partition(RESET_CYCLES + rnd(3));
        end
        4, 5, 6, 7, 8, 9, 10, 11, 12:
          request(WRITE, rnd(TPG), rnd(4), rnd(2), 32'(rnd64()), outcome);
        default:
          request(READ, rnd(TPG), rnd(4), rnd(2), '0, outcome);
      endcase
      if (rnd(4) == 0)
        wait_cycles(rnd_range(1, 3));
    end
    settle();
    read_all();
  endtask

  // END OF RUN
  task automatic finish_run();
    wait_cycles(20);
    if (outstanding)
      fail("a request left without a response");
    $display("FIGURE cycles %0d", edge_no);
    $display("run %s: %0d requests, %0d responses, %0d refused, %0d cut by a reset",
             test_name, requests, responses, refusals, cuts);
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
      test_name = "access";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (rng == 0)
      rng = 1;
    max_cycles = 200000;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    ready = 1'b1;
    clock_loop();
  end

  initial begin
    wait (ready);
    watchdog();
  end

  initial begin
    wait (ready);
    @(ev_drive);
    case (test_name)
      "access": test_access();
      "refuse": test_refuse();
      "resets": test_resets();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
