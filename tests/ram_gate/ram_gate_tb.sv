// Clock gate of the RAM wrapper: edges reach the macro only when it reads or writes.
`timescale 1ns/1ps
module ram_gate_tb;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  int          failures = 0;
  int          macro_edges = 0;
  int          idle_edges = 0;

  nme_ram_128x64 u_dut (
    .clk         (clk),
    .test_enable (test_enable),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     ({64{1'b1}})
  );

  always #0.5 clk = ~clk;

  // EDGE COUNT
  // An edge at the macro while neither enable is high, outside test mode,
  // is the power that the gate exists to save.
  always @(posedge u_dut.u_macro.rclk) begin
    macro_edges++;
    if (!rd_en && !wr_en && !test_enable)
      idle_edges++;
  end

  task automatic fail(input string text);
    failures++;
    $display("ram_gate: FAIL %s", text);
  endtask

  task automatic cycle(input bit read, input int raddr, input bit write, input int waddr, input logic [63:0] data);
    rd_en = read;
    rd_addr = 7'(raddr);
    wr_en = write;
    wr_addr = 7'(waddr);
    wr_data = data;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #0.1;

    // write, then read back
    cycle(0, 0, 1, 5, 64'h0123_4567_89ab_cdef);
    cycle(0, 0, 1, 6, 64'h1111_2222_3333_4444);
    cycle(1, 5, 0, 0, '0);
    if (rd_data !== 64'h0123_4567_89ab_cdef)
      fail($sformatf("read of word 5 gave %h", rd_data));

    // idle cycles with moving inputs change nothing
    for (int step = 0; step < 20; step++)
      cycle(0, step, 0, 5, {2{32'(step * 7919)}});
    if (rd_data !== 64'h0123_4567_89ab_cdef)
      fail($sformatf("read data moved to %h while idle", rd_data));
    cycle(1, 5, 0, 0, '0);
    if (rd_data !== 64'h0123_4567_89ab_cdef)
      fail($sformatf("word 5 became %h after idle cycles", rd_data));

    // a read and a write of one word on one edge reach the model's trap
    cycle(1, 6, 1, 6, 64'hffff_0000_ffff_0000);
    if (rd_data !== ~64'h1111_2222_3333_4444)
      fail($sformatf("same-word read and write gave %h, not the inverted old word", rd_data));

    // test mode opens the gate, and the enables still decide
    test_enable = 1'b1;
    for (int step = 0; step < 8; step++)
      cycle(0, 6, 0, 6, 64'(step));
    test_enable = 1'b0;
    cycle(1, 6, 0, 0, '0);
    if (rd_data !== 64'hffff_0000_ffff_0000)
      fail($sformatf("word 6 became %h after test-mode cycles", rd_data));

    if (idle_edges != 0)
      fail($sformatf("%0d of %0d clock edges reached the macro with both enables low", idle_edges, macro_edges));
    if (macro_edges < 7)
      fail($sformatf("only %0d clock edges reached the macro", macro_edges));
    $display("ram_gate: %0d edges at the macro, %0d of them idle", macro_edges, idle_edges);
    if (failures == 0)
      $display("ram_gate: PASS");
    else
      $display("ram_gate: FAIL");
    $finish;
  end

endmodule
