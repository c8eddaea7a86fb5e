// Flag return, pixel index and candidate record register.
module nme_collect
  import nme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                track_valid,
  input  logic                track_restart,
  input  logic [TAPS-1:0]     flag_in,
  output logic                rec_valid,
  output logic [RECORD_W-1:0] rec_data,
  output logic                active
);

  // The pixel cycle bits leave the spine at edge 2 and must meet the
  // returned flags at edge 13: binkey, eight partition stages, two returns.
  localparam int DELAY = 11;
  localparam int MASK_W = RECORD_W - INDEX_W;

  logic [DELAY-1:0]   valid_q;
  logic [DELAY-1:0]   restart_q;
  logic [TAPS-1:0]    flag_near_q;
  logic [TAPS-1:0]    flag_far_q;
  logic               pixel_valid_q;
  logic [INDEX_W-1:0] index_q;
  logic [INDEX_W-1:0] index_base;
  logic [INDEX_W-1:0] index_step;
  logic               cycle_valid;
  logic               cycle_restart;

  // PIXEL CYCLE DELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      restart_q <= '0;
    end else begin
      valid_q <= {valid_q[DELAY-2:0], track_valid};
      restart_q <= {restart_q[DELAY-2:0], track_restart};
    end
  end

  assign cycle_valid = valid_q[DELAY-1];
  assign cycle_restart = restart_q[DELAY-1];

  // FLAG RETURN
  always_ff @(posedge clk) begin
    flag_near_q <= flag_in;
    flag_far_q <= flag_near_q;
  end

  // PIXEL INDEX
  // The increment runs beside the restart select, not after it, to keep
  // the 48-bit carry off the restart bit's path.
  assign index_base = cycle_restart ? '0 : index_q;
  assign index_step = index_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (cycle_restart) begin
      index_q <= INDEX_W'(cycle_valid);
    end else if (cycle_valid) begin
      index_q <= index_step;
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      pixel_valid_q <= cycle_valid;
      rec_valid <= cycle_valid & |flag_far_q;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= {index_base, MASK_W'(flag_far_q)};
  end

  assign active = |valid_q | pixel_valid_q;

endmodule
