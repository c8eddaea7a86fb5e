// Four-state check that no handshake output is unknown after a chip reset.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0;
  localparam realtime PORT_SKEW = 0.25;     // reset ports change away from clock edges
  localparam int RESET_CYCLES = 8;          // minimum assertion of rst_n and cfg_rst_n
  // From an unknown start the phase register is loaded on the third edge,
  // so the first cfg_clk edge that is certain to happen is the fifth. The
  // outputs must read 0 from there until the release.
  localparam int FORCED_LOW_EDGE = 5;
  localparam int WATCH_CYCLES = 40;         // cycles watched after the release
  localparam int OUTPUTS = 6;

  logic clk;
  logic rst_n;
  logic cfg_rst_n;
  logic cfg_phase;
  logic phase_start;

  wire cand_valid;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;

  // The host is idle and held in reset with the block, and the candidate
  // sink is always ready.
  torus_nme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_phase   (cfg_phase),
    .pix_valid   (1'b0),
    .pix_test    ('0),
    .pix_ref     ('0),
    .pix_class   ('0),
    .cand_valid  (cand_valid),
    .cand_data   (),
    .cand_ready  (1'b1),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // The clock starts unknown like everything else, so the first rising
  // edge is seen as one by every flop model.
  initial begin
    clk = 1'bx;
    #(PERIOD / 10);
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // HOST PHASE
  // cfg_phase is high in each clk cycle that ends on a rising edge of the
  // host's 500 MHz clock, so it alternates from the first edge on.
  initial begin
    if (!$value$plusargs("phase=%d", phase_start)) begin
      phase_start = 1'b0;
    end
    cfg_phase = phase_start;
  end

  always @(posedge clk) begin
    cfg_phase <= ~cfg_phase;
  end

  // CHIP RESET
  // Both ports start unknown with every register, fall together and rise
  // together after exactly the minimum length.
  initial begin
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    #(PORT_SKEW);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // CHECKS
  // Outputs are read on the falling edge after each rising edge.
  int unknown_reads;
  int high_in_reset;
  int wrong_idle;
  int edge_count;

  function automatic logic [OUTPUTS-1:0] handshakes();
    return {cand_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  endfunction

  function automatic string names(logic [OUTPUTS-1:0] mask);
    string list;
    string all_names [OUTPUTS] = '{"axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready", "cand_valid"};
    list = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (mask[index]) begin
        list = {list, list == "" ? "" : " ", all_names[index]};
      end
    end
    return list;
  endfunction

  initial begin
    logic [OUTPUTS-1:0] values;
    logic [OUTPUTS-1:0] unknown;
    unknown_reads = 0;
    high_in_reset = 0;
    wrong_idle = 0;
    edge_count = 0;

    repeat (RESET_CYCLES + WATCH_CYCLES) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      values = handshakes();
      unknown = '0;
      for (int index = 0; index < OUTPUTS; index++) begin
        unknown[index] = $isunknown(values[index]);
      end
      if (edge_count >= FORCED_LOW_EDGE && edge_count <= RESET_CYCLES) begin
        if (values !== '0) begin
          high_in_reset++;
          $display("reset_x: after edge %0d in reset, not 0: %s", edge_count, names(values | unknown));
        end
      end else if (edge_count > RESET_CYCLES && unknown != '0) begin
        unknown_reads++;
        $display("reset_x: after edge %0d, unknown: %s", edge_count, names(unknown));
      end
    end

    // Idle after the release: ready to accept, nothing to deliver.
    values = handshakes();
    if (values !== 6'b011010) begin
      wrong_idle++;
      $display("reset_x: idle values %b, expected 011010 (cand_valid awready wready bvalid arready rvalid)", values);
    end

    $display("reset_x: phase %0d, %0d edges, %0d unknown reads, %0d reads not 0 in reset, %0d wrong idle",
             phase_start, edge_count, unknown_reads, high_in_reset, wrong_idle);
    if (unknown_reads != 0 || high_in_reset != 0 || wrong_idle != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_CYCLES + WATCH_CYCLES + 10) * PERIOD);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
