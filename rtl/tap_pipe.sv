// Map update and detection pipeline of one tap.
module tap_pipe
  import nme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,        // synchronous, from the boundary register
  input  logic                          scan_en,

  // PIXELS AND FLAG
  input  logic                          tap_valid,
  input  logic [DIFF_W-1:0]             tap_diff,
  input  logic [KEY_W-1:0]              tap_key,
  output logic                          flag,
  output logic                          busy,         // a valid pixel in P0 to P9

  // HELD CONFIGURATION
  input  logic [SHIFTS-1:0]             shift_select, // one-hot, bit k - 1
  input  logic [SHIFTS-1:0]             low_mask,     // the k bits that the shift drops
  input  logic [COUNT_W-1:0]            min_count,
  input  logic [CLASSES-1:0]            learn_en,
  input  logic [CLASSES-1:0]            detect_en,
  input  logic [CLASSES*THR_SQ_W-1:0]   thr_sq,

  // MAP
  output logic                          rd_en,
  output logic [BIN_W-1:0]              rd_addr,
  input  logic [MAP_W-1:0]              rd_data,
  output logic                          wr_en,
  output logic [BIN_W-1:0]              wr_addr,
  output logic [MAP_W-1:0]              wr_data
);

  localparam int MEAN_FRAC = 8;
  localparam int D_W = MEAN_W + 1;
  localparam int DISTANCE_W = D_W - 1;
  localparam int SQUARE_W = 2 * DISTANCE_W;
  localparam int SQUARE_KEPT_W = SQUARE_W - 1;
  localparam int SQUARE_TO_VAR = 5;
  localparam int PRODUCT_W = VAR_W + THR_SQ_W;
  localparam int PRODUCT_LEVELS = 6;
  localparam int CARRY_LOW = 7;
  localparam int SUM_LOW = 3;
  localparam int MARGIN_W = PRODUCT_W - SUM_LOW + 1;

  // CONTROL
  logic [9:0]                 valid_stage;
  logic [8:2]                 update_stage;     // valid and written back
  logic [6:2]                 detect_stage;
  logic                       learn_p1;
  logic                       detect_p1;
  logic                       window;
  logic                       datapath_clk;
  logic                       exceed;

  // PIPELINE REGISTERS
  logic [DIFF_W-1:0]          diff_p0;
  logic [KEY_W-1:0]           key_p0;
  logic [DIFF_W-1:0]          diff_stage [1:3];
  logic [KEY_W-1:0]           key_stage [1:8];
  logic [MAP_W-1:0]           map_word_p2;
  logic [MEAN_W-1:0]          mean_stage [4:8];
  logic [COUNT_W-1:0]         count_stage [4:8];
  logic [VAR_W-1:0]           variance_stage [6:10];

  // FORWARDING
  logic [6:1]                 match;
  logic [6:2]                 nearest;          // one-hot, the smallest gap from 2 to 6
  logic                       from_map;
  logic [MEAN_W-1:0]          mean_pick;
  logic [COUNT_W-1:0]         count_pick;
  logic [5:3]                 gap1_stage;       // the pixel one cycle ahead is the source
  logic [6:2]                 nearest_p3;
  logic [6:2]                 nearest_p4;
  logic                       from_map_p3;
  logic                       from_map_p4;
  logic [VAR_W-1:0]           variance_map_p3;
  logic [VAR_W-1:0]           variance_map_p4;
  logic [VAR_W-1:0]           variance_pick;

  // MEAN AND COUNT
  logic [MEAN_W-1:0]          mean_pre_p3;
  logic [COUNT_W-1:0]         count_pre_p3;
  logic [MEAN_W-1:0]          sample_aligned;
  logic [D_W-1:0]             sample_scaled;
  logic [MEAN_W-1:0]          mean_from_loop;
  logic [MEAN_W-1:0]          mean_from_pre;
  logic [DISTANCE_W-1:0]      distance_from_loop;
  logic [DISTANCE_W-1:0]      distance_from_pre;
  logic [DISTANCE_W-1:0]      distance_p4;
  logic                       count_ok_p4;
  logic                       count_ok_p5;
  logic                       count_ok_p6;

  // SQUARE AND VARIANCE
  logic [SQUARE_W-1:0]        square_diagonal;
  logic [SQUARE_W-1:0]        square;
  logic [SQUARE_KEPT_W-1:0]   square_p5;
  logic [SQUARE_KEPT_W-1:0]   square_p6;
  logic [VAR_W-1:0]           variance_pre_p5;
  logic [VAR_W-1:0]           square_scaled;
  logic [VAR_W-1:0]           square_shifted;
  logic [SHIFTS-1:0]          square_low;
  logic [VAR_W-1:0]           variance_from_loop;
  logic [VAR_W-1:0]           variance_from_pre;

  // DETECT PRODUCT
  logic [THR_SQ_W-1:0]        thr_sq_p5;
  logic [VAR_W-1:0]           variance_old;
  logic [PRODUCT_W-2:SUM_LOW] product_sum;
  logic [PRODUCT_W-1:CARRY_LOW] product_carry;
  logic [PRODUCT_W-2:SUM_LOW] product_sum_p6;
  logic [PRODUCT_W-1:CARRY_LOW] product_carry_p6;
  logic [MARGIN_W-1:0]        margin;

  // SHIFTS BY K
  function automatic logic [MEAN_W-1:0] shift_mean(input logic [MEAN_W-1:0] value, input logic [SHIFTS-1:0] select);
    logic [MEAN_W-1:0] result;
    result = '0;
    for (int step = 0; step < SHIFTS; step++) begin
      result = result | (MEAN_W'($signed(value) >>> (step + 1)) & {MEAN_W{select[step]}});
    end
    return result;
  endfunction

  function automatic logic [VAR_W-1:0] shift_variance(input logic [VAR_W-1:0] value, input logic [SHIFTS-1:0] select);
    logic [VAR_W-1:0] result;
    result = '0;
    for (int step = 0; step < SHIFTS; step++) begin
      result = result | ((value >> (step + 1)) & {VAR_W{select[step]}});
    end
    return result;
  endfunction

  // UPDATE STEPS
  // V + ((x - V) >>> k) is summed as V + (x >>> k) + ~(V >>> k) plus the carry
  // that the k dropped bits of x - V give into bit k. Each loop is then one
  // multi-operand sum, with no subtract ahead of the shift.
  function automatic logic [MEAN_W-1:0] mean_next(
    input logic [MEAN_W-1:0] mean,
    input logic [MEAN_W-1:0] aligned,
    input logic [SHIFTS-1:0] select,
    input logic [SHIFTS-1:0] mask
  );
    logic [SHIFTS:0] low;
    logic            carry;
    low = {1'b0, ~mean[SHIFTS-1:0] & mask} + 1'b1;
    carry = |(low & ~{1'b0, mask});
    return mean + ~shift_mean(mean, select) + aligned + MEAN_W'(carry);
  endfunction

  function automatic logic [VAR_W-1:0] variance_next(
    input logic [VAR_W-1:0]  variance,
    input logic [VAR_W-1:0]  shifted,
    input logic [SHIFTS-1:0] shifted_low,
    input logic [SHIFTS-1:0] select,
    input logic [SHIFTS-1:0] mask
  );
    logic [SHIFTS+1:0] low;
    logic [1:0]        carry;
    low = {2'b0, shifted_low} + {2'b0, ~variance[SHIFTS-1:0] & mask} + 1'b1;
    carry = '0;
    for (int step = 0; step < SHIFTS; step++) begin
      carry = carry | (low[step + 1 +: 2] & {2{select[step]}});
    end
    return variance + shifted + ~shift_variance(variance, select) + VAR_W'(carry);
  endfunction

  function automatic logic [DISTANCE_W-1:0] distance(input logic [D_W-1:0] sample, input logic [MEAN_W-1:0] mean);
    logic signed [D_W-1:0] sample_value;
    logic signed [D_W-1:0] mean_value;
    sample_value = $signed(sample);
    mean_value = D_W'($signed(mean));
    return sample_value >= mean_value ? DISTANCE_W'(sample_value - mean_value) : DISTANCE_W'(mean_value - sample_value);
  endfunction

  function automatic logic [COUNT_W-1:0] count_next(input logic [COUNT_W-1:0] count);
    return &count ? count : count + 1'b1;
  endfunction

  // Bit 1 of a square is always zero and is not stored.
  function automatic logic [SQUARE_W-1:0] square_value(input logic [SQUARE_KEPT_W-1:0] kept);
    return {kept[SQUARE_KEPT_W-1:1], 1'b0, kept[0]};
  endfunction

  // VALID, UPDATE AND DETECT BITS
  assign learn_p1 = valid_stage[1] & learn_en[key_stage[1][KEY_W-1 -: CLASS_W]];
  assign detect_p1 = valid_stage[1] & detect_en[key_stage[1][KEY_W-1 -: CLASS_W]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      update_stage <= '0;
      detect_stage <= '0;
      flag <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[8:0], tap_valid};
      update_stage <= {update_stage[7:2], learn_p1};
      detect_stage <= {detect_stage[5:2], detect_p1};
      flag <= detect_stage[6] & count_ok_p6 & exceed;
    end
  end

  // CLOCK GATE
  assign window = |valid_stage;
  assign busy = window;

  nme_icg u_datapath_gate (
    .clk         (clk),
    .enable      (window),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // P0 INPUT REGISTER AND MAP READ
  always_ff @(posedge clk) begin
    diff_p0 <= tap_diff;
    key_p0 <= tap_key;
  end

  assign rd_en = valid_stage[0];
  assign rd_addr = key_p0;

  // P1 TO P2
  always_ff @(posedge datapath_clk) begin
    diff_stage[1] <= diff_p0;
    key_stage[1] <= key_p0;
    diff_stage[2] <= diff_stage[1];
    key_stage[2] <= key_stage[1];
    map_word_p2 <= rd_data;
  end

  // P2 FORWARD COMPARES
  always_comb begin
    for (int gap = 1; gap <= 6; gap++) begin
      match[gap] = update_stage[2 + gap] & (key_stage[2 + gap] == key_stage[2]);
    end
  end

  assign nearest[2] = match[2];
  assign nearest[3] = match[3] & ~match[2];
  assign nearest[4] = match[4] & ~|match[3:2];
  assign nearest[5] = match[5] & ~|match[4:2];
  assign nearest[6] = match[6] & ~|match[5:2];
  assign from_map = ~|match[6:2];

  // P2 PREMUX OF MEAN AND COUNT
  always_comb begin
    mean_pick = map_word_p2[MEAN_W-1:0] & {MEAN_W{from_map}};
    count_pick = map_word_p2[MAP_W-1 -: COUNT_W] & {COUNT_W{from_map}};
    for (int gap = 2; gap <= 6; gap++) begin
      mean_pick = mean_pick | (mean_stage[2 + gap] & {MEAN_W{nearest[gap]}});
      count_pick = count_pick | (count_stage[2 + gap] & {COUNT_W{nearest[gap]}});
    end
  end

  always_ff @(posedge datapath_clk) begin
    diff_stage[3] <= diff_stage[2];
    key_stage[3] <= key_stage[2];
    mean_pre_p3 <= mean_pick;
    count_pre_p3 <= count_pick;
    gap1_stage[3] <= match[1];
    nearest_p3 <= nearest;
    from_map_p3 <= from_map;
    variance_map_p3 <= map_word_p2[MEAN_W +: VAR_W];
  end

  // P3 MEAN LOOP AND COUNT
  // Both forward candidates are computed in full and chosen at the end, so the
  // gap-1 select stays off the loop path.
  assign sample_scaled = D_W'($signed({diff_stage[3], {MEAN_FRAC{1'b0}}}));
  assign sample_aligned = shift_mean(sample_scaled[MEAN_W-1:0], shift_select);
  assign mean_from_loop = mean_next(mean_stage[4], sample_aligned, shift_select, low_mask);
  assign mean_from_pre = mean_next(mean_pre_p3, sample_aligned, shift_select, low_mask);
  assign distance_from_loop = distance(sample_scaled, mean_stage[4]);
  assign distance_from_pre = distance(sample_scaled, mean_pre_p3);

  always_ff @(posedge datapath_clk) begin
    key_stage[4] <= key_stage[3];
    gap1_stage[4] <= gap1_stage[3];
    nearest_p4 <= nearest_p3;
    from_map_p4 <= from_map_p3;
    variance_map_p4 <= variance_map_p3;
    if (gap1_stage[3]) begin
      mean_stage[4] <= mean_from_loop;
      distance_p4 <= distance_from_loop;
      count_stage[4] <= count_next(count_stage[4]);
      count_ok_p4 <= count_stage[4] >= min_count;
    end else begin
      mean_stage[4] <= mean_from_pre;
      distance_p4 <= distance_from_pre;
      count_stage[4] <= count_next(count_pre_p3);
      count_ok_p4 <= count_pre_p3 >= min_count;
    end
  end

  // P4 SQUARE
  // The cross products of the magnitude are folded, so the square adds up
  // about half the rows of a full product.
  always_comb begin
    square_diagonal = '0;
    for (int index = 0; index < DISTANCE_W; index++) begin
      square_diagonal[2 * index] = distance_p4[index];
    end
    square = square_diagonal;
    for (int index = 0; index < DISTANCE_W - 1; index++) begin
      square = square + ((SQUARE_W'(distance_p4 >> (index + 1)) & {SQUARE_W{distance_p4[index]}}) << (2 * index + 2));
    end
  end

  // P4 VARIANCE PREMUX
  always_comb begin
    variance_pick = variance_map_p4 & {VAR_W{from_map_p4}};
    for (int gap = 2; gap <= 6; gap++) begin
      variance_pick = variance_pick | (variance_stage[4 + gap] & {VAR_W{nearest_p4[gap]}});
    end
  end

  always_ff @(posedge datapath_clk) begin
    key_stage[5] <= key_stage[4];
    mean_stage[5] <= mean_stage[4];
    count_stage[5] <= count_stage[4];
    gap1_stage[5] <= gap1_stage[4];
    count_ok_p5 <= count_ok_p4;
    square_p5 <= {square[SQUARE_W-1:2], square[0]};
    variance_pre_p5 <= variance_pick;
    thr_sq_p5 <= thr_sq[key_stage[4][KEY_W-1 -: CLASS_W] * THR_SQ_W +: THR_SQ_W];
  end

  // P5 VARIANCE LOOP
  assign square_scaled = square_p5[SQUARE_KEPT_W-1:SQUARE_TO_VAR-1];
  assign square_shifted = shift_variance(square_scaled, shift_select);
  assign square_low = square_scaled[SHIFTS-1:0] & low_mask;
  assign variance_from_loop = variance_next(variance_stage[6], square_shifted, square_low, shift_select, low_mask);
  assign variance_from_pre = variance_next(variance_pre_p5, square_shifted, square_low, shift_select, low_mask);
  assign variance_old = gap1_stage[5] ? variance_stage[6] : variance_pre_p5;

  // P5 DETECT PRODUCT IN CARRY-SAVE FORM
  function automatic int product_rows(input int level);
    int rows;
    rows = THR_SQ_W;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  always_comb begin
    logic [PRODUCT_W-1:0] rows [THR_SQ_W];
    logic [PRODUCT_W-1:0] reduced [THR_SQ_W];
    for (int index = 0; index < THR_SQ_W; index++) begin
      rows[index] = thr_sq_p5[index] ? PRODUCT_W'(variance_old) << index : '0;
    end
    for (int level = 0; level < PRODUCT_LEVELS; level++) begin
      reduced = rows;
      for (int adder = 0; adder < product_rows(level) / 3; adder++) begin
        reduced[2 * adder] = rows[3 * adder] ^ rows[3 * adder + 1] ^ rows[3 * adder + 2];
        reduced[2 * adder + 1] = ((rows[3 * adder] & rows[3 * adder + 1]) | (rows[3 * adder] & rows[3 * adder + 2]) | (rows[3 * adder + 1] & rows[3 * adder + 2])) << 1;
      end
      for (int row = 3 * (product_rows(level) / 3); row < product_rows(level); row++) begin
        reduced[row - product_rows(level) / 3] = rows[row];
      end
      rows = reduced;
    end
    product_sum = rows[0][PRODUCT_W-2:SUM_LOW];
    product_carry = rows[1][PRODUCT_W-1:CARRY_LOW];
  end

  // The tree leaves the top bit of the sum row and the low seven bits of the
  // carry row at zero, so they are not stored. The low three bits of the sum
  // row are dropped too, as the compare below needs the product over 8 only.
  always_ff @(posedge datapath_clk) begin
    key_stage[6] <= key_stage[5];
    mean_stage[6] <= mean_stage[5];
    count_stage[6] <= count_stage[5];
    count_ok_p6 <= count_ok_p5;
    square_p6 <= square_p5;
    product_sum_p6 <= product_sum;
    product_carry_p6 <= product_carry;
    if (gap1_stage[5]) begin
      variance_stage[6] <= variance_from_loop;
    end else begin
      variance_stage[6] <= variance_from_pre;
    end
  end

  // P6 WRITE-BACK AND DETECT COMPARE
  assign wr_en = update_stage[6];
  assign wr_addr = key_stage[6];
  assign wr_data = {count_stage[6], variance_stage[6], mean_stage[6]};

  // q * 8 > T2 * V is tested as q > (T2 * V) / 8. The quotient is exact,
  // because the carry row holds no bits below bit 3 to carry into it.
  assign margin = MARGIN_W'(square_value(square_p6)) - MARGIN_W'(product_sum_p6) - MARGIN_W'({product_carry_p6, {(CARRY_LOW - SUM_LOW){1'b0}}}) - 1'b1;
  assign exceed = ~margin[MARGIN_W-1];

  // P7 TO P10 HISTORY OF WRITE-BACKS
  always_ff @(posedge datapath_clk) begin
    key_stage[7] <= key_stage[6];
    key_stage[8] <= key_stage[7];
    mean_stage[7] <= mean_stage[6];
    mean_stage[8] <= mean_stage[7];
    count_stage[7] <= count_stage[6];
    count_stage[8] <= count_stage[7];
    variance_stage[7] <= variance_stage[6];
    variance_stage[8] <= variance_stage[7];
    variance_stage[9] <= variance_stage[8];
    variance_stage[10] <= variance_stage[9];
  end

endmodule
