// Four-state models of the kit's flops and clock gates for netlist simulation.
`timescale 1ns/1ps

// OUTPUT DELAY
// Outputs change 20 ps after the clock edge. A netlist simulated without
// delays would otherwise let a flop behind more clock buffers take the data
// that a flop on fewer buffers has just loaded.
module asap7_flop_model (
  output reg qn,
  input      next_qn,
  input      clk
);

  reg last_clk;

  // A change to or from X that may be a rising edge leaves the flop unknown
  // unless the new value equals the old one.
  always @(clk) begin
    if (last_clk === 1'b0 && clk === 1'b1) begin
      qn <= #0.02 next_qn;
    end else if ((last_clk === 1'b0 && clk === 1'bx) || (last_clk === 1'bx && clk === 1'b1)) begin
      qn <= #0.02 ((qn === next_qn) ? qn : 1'bx);
    end
    last_clk = clk;
  end

endmodule

module asap7_async_flop_model (
  output reg qn,
  input      d,
  input      resetn,
  input      setn,
  input      clk
);

  reg last_clk;

  always @(clk or resetn or setn) begin
    if (setn === 1'b0) begin
      qn <= #0.02 1'b0;
    end else if (resetn === 1'b0) begin
      qn <= #0.02 1'b1;
    end else if (setn !== 1'b1 || resetn !== 1'b1) begin
      qn <= #0.02 ((qn === (setn === 1'b1)) ? qn : 1'bx);
    end else if (last_clk === 1'b0 && clk === 1'b1) begin
      qn <= #0.02 ~d;
    end else if ((last_clk === 1'b0 && clk === 1'bx) || (last_clk === 1'bx && clk === 1'b1)) begin
      qn <= #0.02 ((qn === ~d) ? qn : 1'bx);
    end
    last_clk = clk;
  end

endmodule

// The enable latch is open while the clock is low.
module asap7_clock_gate_model (
  output gclk,
  input  ena,
  input  se,
  input  clk
);

  reg enable_q;

  always @(clk or ena or se) begin
    if (clk === 1'b0) begin
      enable_q <= ena | se;
    end else if (clk !== 1'b1 && enable_q !== (ena | se)) begin
      enable_q <= 1'bx;
    end
  end

  assign gclk = clk & enable_q;

endmodule

// SCAN FLOPS
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~(SE ? SI : D)), .clk(CLK));
endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~(SE ? SI : D)), .clk(CLK));
endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~(SE ? SI : D)), .clk(CLK));
endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~(SE ? SI : D)), .clk(CLK));
endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~D), .clk(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~D), .clk(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop_model u_model (.qn(QN), .next_qn(~D), .clk(CLK));
endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  asap7_async_flop_model u_model (.qn(QN), .d(D), .resetn(RESETN), .setn(SETN), .clk(CLK));
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx3_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx4DC_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule

module ICGx8DC_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  asap7_clock_gate_model u_model (.gclk(GCLK), .ena(ENA), .se(SE), .clk(CLK));
endmodule
