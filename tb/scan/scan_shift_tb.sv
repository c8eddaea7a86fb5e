// Shifts a pattern through every scan chain of a stitched netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;        // shift clock, 100 MHz
  localparam int EXTRA = 96;                // pattern bits compared behind each chain

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // The clock starts unknown like everything else, so the first rising
  // edge is seen as one by every flop model.
  initial begin
    clk = 1'bx;
    #(PERIOD / 10);
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // PATTERN
  // Each chain gets its own sequence, so crossed chains fail too. The first
  // bits are 0011, and a 16-bit LFSR seeded per chain follows.
  task automatic fill_pattern(int chain, int length, ref logic bits []);
    logic [15:0] state;
    state = 16'hACE1 ^ (16'(chain) * 16'h9E37);
    for (int index = 0; index < length; index++) begin
      if (index < 4) begin
        bits[index] = index >= 2;
      end else begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        bits[index] = state[0];
      end
    end
  endtask

  // SHIFT
  // scan_in changes on the falling edge and scan_out is read just before
  // the next one, so bit k leaves after the edge that ends cycle k + L - 1.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int known_early [CHAINS];
  logic expected_bits [CHAINS][];
  int cycles;

  initial begin
    cycles = LONGEST + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_bits[chain] = new[cycles];
      fill_pattern(chain, cycles, expected_bits[chain]);
      compared[chain] = 0;
      mismatches[chain] = 0;
      known_early[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check(cycle - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = expected_bits[chain][cycle];
      end
    end
    @(negedge clk);
    check(cycles - 1);

    report();
    $finish;
  end

  task automatic check(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic expected;
      source = cycle - (LENGTH[chain] - 1);
      if (source < 0) begin
        if (!$isunknown(scan_out[chain])) begin
          known_early[chain]++;
        end
      end else if (source < cycles) begin
        expected = expected_bits[chain][source] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan chain %0d: bit %0d read %b after edge %0d, expected %b", chain, source,
                     scan_out[chain], cycle, expected);
          end
        end
      end
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches, %0d known early", chain,
               LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting", compared[chain],
               mismatches[chain], known_early[chain]);
      if (mismatches[chain] != 0 || known_early[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
  endtask

  // WATCHDOG
  initial begin
    #(PERIOD * (LONGEST + EXTRA + 20));
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
