// Host map access and map clear for one group, sharing the RAM ports with the pipelines.
module group_map_port
  import nme_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,          // synchronous, from the boundary register
  input  logic                           scan_en,
  input  logic                           test_mode,

  // HOST REQUEST AND RESPONSE
  input  logic                           map_req_valid,
  input  logic                           map_req_write,
  input  logic [LOCAL_TAP_W-1:0]         map_req_tap,
  input  logic [BIN_W-1:0]               map_req_bin,
  input  logic                           map_req_half,
  input  logic [MAP_W/2-1:0]             map_req_wdata,
  input  logic                           map_req_clear,
  output logic                           map_rsp_valid,
  output logic                           map_rsp_err,
  output logic [MAP_W/2-1:0]             map_rsp_rdata,
  output logic                           map_busy,

  // PIPELINE PORTS
  input  logic [TAPS_PER_GROUP-1:0]       pipe_busy,
  input  logic [TAPS_PER_GROUP-1:0]       pipe_rd_en,
  input  logic [TAPS_PER_GROUP*BIN_W-1:0] pipe_rd_addr,
  input  logic [TAPS_PER_GROUP-1:0]       pipe_wr_en,
  input  logic [TAPS_PER_GROUP*BIN_W-1:0] pipe_wr_addr,
  input  logic [TAPS_PER_GROUP*MAP_W-1:0] pipe_wr_data,

  // RAM PORTS
  output logic [TAPS_PER_GROUP-1:0]       ram_rd_en,
  output logic [TAPS_PER_GROUP*BIN_W-1:0] ram_rd_addr,
  input  logic [TAPS_PER_GROUP*MAP_W-1:0] ram_rd_data,
  output logic [TAPS_PER_GROUP-1:0]       ram_wr_en,
  output logic [TAPS_PER_GROUP*BIN_W-1:0] ram_wr_addr,
  output logic [TAPS_PER_GROUP*MAP_W-1:0] ram_wr_data,
  output logic [TAPS_PER_GROUP*MAP_W-1:0] ram_wr_mask
);

  localparam int HALF_W = MAP_W / 2;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CLEAR
  } state_t;

  logic                     request_clk;
  logic                     request_valid_q;
  logic                     request_clear_q;
  logic                     request_write_q;
  logic [LOCAL_TAP_W-1:0]   request_tap_q;
  logic [BIN_W-1:0]         request_bin_q;
  logic                     request_half_q;
  logic [HALF_W-1:0]        request_wdata_q;

  state_t                   state;
  state_t                   state_next;
  logic [BIN_W-1:0]         clear_bin;
  logic                     refused;
  logic                     host_read;
  logic                     host_write;
  logic                     clear_start;
  logic                     clear_last;
  logic [TAPS_PER_GROUP-1:0] tap_select;
  logic [TAPS_PER_GROUP-1:0] map_rd_en;
  logic [TAPS_PER_GROUP-1:0] map_wr_en;
  logic [BIN_W-1:0]         map_wr_addr;
  logic [MAP_W-1:0]         map_wr_data;
  logic [MAP_W-1:0]         map_wr_mask;
  logic [MAP_W-1:0]         read_word;

  // BOUNDARY REGISTERS
  nme_icg u_request_gate (
    .clk         (clk),
    .enable      (map_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= map_req_write;
    request_tap_q <= map_req_tap;
    request_bin_q <= map_req_bin;
    request_half_q <= map_req_half;
    request_wdata_q <= map_req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_clear_q <= 1'b0;
    end else begin
      request_valid_q <= map_req_valid;
      request_clear_q <= map_req_clear;
    end
  end

  // REQUEST DECODE
  assign refused = |pipe_busy;
  assign clear_start = request_clear_q & ~refused;
  assign host_write = request_valid_q & ~request_clear_q & request_write_q & ~refused;
  assign host_read = request_valid_q & ~request_clear_q & ~request_write_q & ~refused;
  assign clear_last = state == CLEAR && clear_bin == BIN_W'(BINS - 1);

  always_comb begin
    for (int tap = 0; tap < TAPS_PER_GROUP; tap++) begin
      tap_select[tap] = request_tap_q == LOCAL_TAP_W'(tap);
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (clear_start) begin
          state_next = CLEAR;
        end else if (host_read) begin
          state_next = READ;
        end
      end
      READ: begin
        state_next = IDLE;
      end
      CLEAR: begin
        if (clear_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_bin <= '0;
      map_busy <= 1'b0;
      map_rsp_valid <= 1'b0;
      map_rsp_err <= 1'b0;
      map_rsp_rdata <= '0;
    end else begin
      state <= state_next;
      map_busy <= map_req_valid | map_req_clear | (state_next != IDLE);
      map_rsp_valid <= ((request_valid_q | request_clear_q) & refused) | host_write | state == READ | clear_last;
      map_rsp_err <= (request_valid_q | request_clear_q) & refused;
      if (state == CLEAR) begin
        clear_bin <= clear_bin + 1'b1;
      end
      if (state == READ) begin
        map_rsp_rdata <= request_half_q ? read_word[MAP_W-1:HALF_W] : read_word[HALF_W-1:0];
      end
    end
  end

  // HOST SIDE OF THE RAM PORTS
  always_comb begin
    read_word = '0;
    for (int tap = 0; tap < TAPS_PER_GROUP; tap++) begin
      read_word = read_word | (ram_rd_data[tap * MAP_W +: MAP_W] & {MAP_W{tap_select[tap]}});
    end
  end

  assign map_rd_en = tap_select & {TAPS_PER_GROUP{host_read}};
  assign map_wr_en = (tap_select & {TAPS_PER_GROUP{host_write}}) | {TAPS_PER_GROUP{state == CLEAR}};
  assign map_wr_addr = state == CLEAR ? clear_bin : request_bin_q;
  assign map_wr_data = state == CLEAR ? '0 : {request_wdata_q, request_wdata_q};
  assign map_wr_mask = state == CLEAR ? '1 : {{HALF_W{request_half_q}}, {HALF_W{~request_half_q}}};

  // PORT SHARING
  // The pipelines win both ports. RAM enables are held off in test mode so
  // that scan shifting leaves the maps as they were.
  always_comb begin
    for (int tap = 0; tap < TAPS_PER_GROUP; tap++) begin
      ram_rd_en[tap] = (pipe_rd_en[tap] | map_rd_en[tap]) & ~test_mode;
      ram_wr_en[tap] = (pipe_wr_en[tap] | map_wr_en[tap]) & ~test_mode;
      if (pipe_rd_en[tap]) begin
        ram_rd_addr[tap * BIN_W +: BIN_W] = pipe_rd_addr[tap * BIN_W +: BIN_W];
      end else begin
        ram_rd_addr[tap * BIN_W +: BIN_W] = request_bin_q;
      end
      if (pipe_wr_en[tap]) begin
        ram_wr_addr[tap * BIN_W +: BIN_W] = pipe_wr_addr[tap * BIN_W +: BIN_W];
        ram_wr_data[tap * MAP_W +: MAP_W] = pipe_wr_data[tap * MAP_W +: MAP_W];
        ram_wr_mask[tap * MAP_W +: MAP_W] = '1;
      end else begin
        ram_wr_addr[tap * BIN_W +: BIN_W] = map_wr_addr;
        ram_wr_data[tap * MAP_W +: MAP_W] = map_wr_data;
        ram_wr_mask[tap * MAP_W +: MAP_W] = map_wr_mask;
      end
    end
  end

endmodule
