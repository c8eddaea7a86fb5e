package nme_tb_pkg;

  // ARITHMETIC REVISION
  // The rounding revision sets this bit and changes nothing else in the bench.
  localparam bit ROUND_NEAREST = 1'b0;

  // MAP WORD FIELDS
  localparam int COUNT_MAX = 4095;

  function automatic longint word_mean(input logic [63:0] word);
    logic signed [18:0] mean;
    mean = word[18:0];
    return longint'(mean);
  endfunction

  function automatic longint word_var(input logic [63:0] word);
    return longint'({31'b0, word[51:19]});
  endfunction

  function automatic int word_count(input logic [63:0] word);
    return int'({20'b0, word[63:52]});
  endfunction

  function automatic logic [63:0] make_word(input longint mean, input longint variance, input int count);
    logic [63:0] word;
    word[18:0] = mean[18:0];
    word[51:19] = variance[32:0];
    word[63:52] = count[11:0];
    return word;
  endfunction

  // SHIFT BY K
  function automatic longint shift_k(input longint value, input int k);
    longint half;
    half = 64'sd1 <<< (k - 1);
    if (ROUND_NEAREST)
      return (value + half) >>> k;
    return value >>> k;
  endfunction

  // BIN KEY
  function automatic int gray_level(input int ref_pixel, input logic [14:0][9:0] thresholds);
    int level;
    level = 0;
    for (int i = 0; i < 15; i++)
      if (ref_pixel >= int'({22'b0, thresholds[i]}))
        level++;
    return level;
  endfunction

  // UPDATE AND DETECTION
  // One pixel against the state left by the previous update of its bin.
  function automatic void bin_step(input logic [63:0] word, input int s, input int k, input bit learn,
                                   input bit detect, input int min_count, input int thr_sq,
                                   output logic [63:0] word_next, output bit flag);
    longint mean;
    longint variance;
    int count;
    longint d;
    longint q;
    longint dd;
    longint mean_next;
    longint var_next;
    int count_next;

    mean = word_mean(word);
    variance = word_var(word);
    count = word_count(word);
    d = longint'(s) * 256 - mean;
    q = d * d;
    dd = q >>> 5;
    flag = detect && (count >= min_count) && (q * 8 > longint'(thr_sq) * variance);

    word_next = word;
    if (learn) begin
      mean_next = mean + shift_k(d, k);
      var_next = variance + shift_k(dd - variance, k);
      count_next = (count >= COUNT_MAX) ? COUNT_MAX : count + 1;
      word_next = make_word(mean_next, var_next, count_next);
    end
  endfunction

endpackage
