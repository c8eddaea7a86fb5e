// Host map requests from the configuration domain to the groups, and engine status.
module nme_map_bridge
  import nme_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,         // clk domain
  input  logic                         config_rst_n,  // cfg_clk domain, sampled on clk
  // requests from the AXI slave
  input  logic                         host_toggle,
  input  logic                         host_write,
  input  logic                         host_clear,
  input  logic [GROUP_W-1:0]           host_group,
  input  logic [LOCAL_TAP_W-1:0]       host_tap,
  input  logic [BIN_W-1:0]             host_bin,
  input  logic                         host_half,
  input  logic [AXI_DATA_W-1:0]        host_wdata,
  output logic                         host_ack,
  output logic                         host_err,
  output logic [AXI_DATA_W-1:0]        host_rdata,
  // engine state
  input  logic                         ctrl_run,
  input  logic                         run_active,
  input  logic                         port_active,
  input  logic                         spine_active,
  input  logic                         collect_active,
  output logic                         status_busy,
  output logic                         status_clearing,
  output logic                         cfg_load,
  // group map ports
  output logic [GROUPS-1:0]            map_req_valid,
  output logic                         map_req_write,
  output logic [LOCAL_TAP_W-1:0]       map_req_tap,
  output logic [BIN_W-1:0]             map_req_bin,
  output logic                         map_req_half,
  output logic [AXI_DATA_W-1:0]        map_req_wdata,
  output logic                         map_req_clear,
  input  logic [GROUPS-1:0]            map_rsp_valid,
  input  logic [GROUPS-1:0]            map_rsp_err,
  input  logic [GROUPS*AXI_DATA_W-1:0] map_rsp_rdata
);

  logic               seen_q;
  logic               wait_q;
  logic [GROUP_W-1:0] wait_group_q;
  logic [GROUPS-1:0]  clear_pending_q;
  logic               busy_q;
  logic               cfg_load_q;

  logic               pending;
  logic               serve;
  logic               refuse;
  logic               start_access;
  logic               start_clear;
  logic               cut_off;
  logic               group_done;
  logic               busy_next;

  // REQUEST DECISION
  // A request is a toggle of host_toggle. Access is refused at once while
  // the clk domain is in reset, the engine is running or busy, or a clear
  // is under way. RUN is taken straight from its register so that an
  // access in the cycle after a clk reset cannot slip in ahead of it.
  assign pending = host_toggle ^ seen_q;
  assign serve = pending & ~wait_q & config_rst_n;
  assign refuse = serve & (~rst_n | ctrl_run | busy_q);
  assign start_access = serve & ~refuse & ~host_clear;
  assign start_clear = serve & ~refuse & host_clear;
  assign cut_off = ~rst_n & wait_q & config_rst_n;
  assign group_done = rst_n & wait_q & map_rsp_valid[wait_group_q];

  // RETURN PATH
  // A configuration reset clears both toggles. An access that it cuts off
  // is still waited for at the group, and its answer then copies the
  // cleared seen_q into host_ack, which completes nothing.
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      seen_q <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      if (serve) begin
        seen_q <= host_toggle;
      end
      if (refuse || start_clear) begin
        host_ack <= host_toggle;
      end else if (cut_off || group_done) begin
        host_ack <= seen_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refuse || cut_off) begin
      host_err <= 1'b1;
      host_rdata <= '0;
    end else if (start_clear) begin
      host_err <= 1'b0;
      host_rdata <= '0;
    end else if (group_done) begin
      host_err <= map_rsp_err[wait_group_q];
      host_rdata <= map_rsp_rdata[wait_group_q*AXI_DATA_W +: AXI_DATA_W];
    end
  end

  // ACCESS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 1'b0;
    end else if (start_access) begin
      wait_q <= 1'b1;
    end else if (group_done) begin
      wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      wait_group_q <= host_group;
    end
  end

  // GROUP REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_valid <= '0;
      map_req_clear <= 1'b0;
    end else begin
      map_req_valid <= start_access ? (GROUPS'(1) << host_group) : '0;
      map_req_clear <= start_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      map_req_write <= host_write;
      map_req_tap <= host_tap;
      map_req_bin <= host_bin;
      map_req_half <= host_half;
      map_req_wdata <= host_wdata;
    end
  end

  // CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= '0;
    end else if (start_clear) begin
      clear_pending_q <= '1;
    end else begin
      clear_pending_q <= clear_pending_q & ~map_rsp_valid;
    end
  end

  assign status_clearing = |clear_pending_q;

  // BUSY AND CONFIGURATION LOAD
  assign busy_next = run_active | port_active | spine_active | collect_active | status_clearing;

  // The load on an edge is decided on the edge before, so it also looks at
  // ctrl_run, which the run copy takes on that edge. The copy loads while
  // the domain is in reset, since no pixel is then in flight, so a
  // configuration written in reset is held before RUN can start a scan.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      cfg_load_q <= 1'b1;
    end else begin
      busy_q <= busy_next;
      cfg_load_q <= ~(busy_next | ctrl_run);
    end
  end

  assign status_busy = busy_q;
  assign cfg_load = cfg_load_q;

endmodule
