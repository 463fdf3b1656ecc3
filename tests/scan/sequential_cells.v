// Sequential kit cells for netlist simulation

`timescale 1ns / 1ps

// Give every flop and latch output 50 ps of delay, so that a flop behind a deeper
// branch of a zero-delay clock tree still samples the value from before the edge.
`define OUTPUT_DELAY 0.05

// Scan flop, rising edge, inverted output
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  reg state; \
  always @(posedge CLK) state <= SE ? SI : D; \
  assign #`OUTPUT_DELAY QN = ~state; \
endmodule

// Plain flop, rising edge, inverted output
`define PLAIN_FLOP(name) \
module name (QN, D, CLK); \
  output QN; \
  input D, CLK; \
  reg state; \
  always @(posedge CLK) state <= D; \
  assign #`OUTPUT_DELAY QN = ~state; \
endmodule

// Flop with asynchronous set and reset, both active low, reset first
`define RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output QN; \
  input D, RESETN, SETN, CLK; \
  reg state; \
  always @(posedge CLK) \
    if (RESETN === 1'b1 && SETN === 1'b1) state <= D; \
    else if (RESETN === 1'b0) state <= 1'b0; \
    else if (SETN === 1'b0) state <= 1'b1; \
    else state <= 1'bx; \
  always @(RESETN or SETN) \
    if (RESETN === 1'b0) state <= 1'b0; \
    else if (SETN === 1'b0) state <= 1'b1; \
    else if (RESETN !== 1'b1 || SETN !== 1'b1) state <= 1'bx; \
  assign #`OUTPUT_DELAY QN = ~state; \
endmodule

// Latch, open while the clock is low
`define LOW_LATCH(name) \
module name (Q, D, CLK); \
  output Q; \
  input D, CLK; \
  reg state; \
  always @(D or CLK) \
    if (CLK === 1'b0) state <= D; \
    else if (CLK !== 1'b1) state <= 1'bx; \
  assign #`OUTPUT_DELAY Q = state; \
endmodule

// Latch, open while the clock is high
`define HIGH_LATCH(name) \
module name (Q, D, CLK); \
  output Q; \
  input D, CLK; \
  reg state; \
  always @(D or CLK) \
    if (CLK === 1'b1) state <= D; \
    else if (CLK !== 1'b0) state <= 1'bx; \
  assign #`OUTPUT_DELAY Q = state; \
endmodule

// Clock gate: enable or test enable latched while the clock is low
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(ENA or SE or CLK) \
    if (CLK === 1'b0) enable <= ENA | SE; \
    else if (CLK !== 1'b1) enable <= 1'bx; \
  assign GCLK = CLK & enable; \
endmodule

// Declare each cell in every threshold
`define ALL_THRESHOLDS(kind, cell) \
`kind(cell``_ASAP7_75t_R) \
`kind(cell``_ASAP7_75t_L) \
`kind(cell``_ASAP7_75t_SL)

`ALL_THRESHOLDS(SCAN_FLOP, SDFHx1)
`ALL_THRESHOLDS(SCAN_FLOP, SDFHx2)
`ALL_THRESHOLDS(SCAN_FLOP, SDFHx3)
`ALL_THRESHOLDS(SCAN_FLOP, SDFHx4)
`ALL_THRESHOLDS(PLAIN_FLOP, DFFHQNx1)
`ALL_THRESHOLDS(PLAIN_FLOP, DFFHQNx2)
`ALL_THRESHOLDS(PLAIN_FLOP, DFFHQNx3)
`ALL_THRESHOLDS(RESET_FLOP, DFFASRHQNx1)
`ALL_THRESHOLDS(LOW_LATCH, DLLx1)
`ALL_THRESHOLDS(LOW_LATCH, DLLx2)
`ALL_THRESHOLDS(LOW_LATCH, DLLx3)
`ALL_THRESHOLDS(HIGH_LATCH, DHLx1)
`ALL_THRESHOLDS(HIGH_LATCH, DHLx2)
`ALL_THRESHOLDS(HIGH_LATCH, DHLx3)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx1)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx2)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx2p67DC)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx3)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx4)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx4DC)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx5)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx5p33DC)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx6p67DC)
`ALL_THRESHOLDS(CLOCK_GATE, ICGx8DC)

// Physical cells without function
`define EMPTY_CELL(name) \
module name; \
endmodule

`ALL_THRESHOLDS(EMPTY_CELL, TAPCELL)
`ALL_THRESHOLDS(EMPTY_CELL, TAPCELL_WITH_FILLER)
`ALL_THRESHOLDS(EMPTY_CELL, FILLER)
`ALL_THRESHOLDS(EMPTY_CELL, FILLERxp5)
`ALL_THRESHOLDS(EMPTY_CELL, DECAPx1)
`ALL_THRESHOLDS(EMPTY_CELL, DECAPx2)
`ALL_THRESHOLDS(EMPTY_CELL, DECAPx4)
`ALL_THRESHOLDS(EMPTY_CELL, DECAPx6)
`ALL_THRESHOLDS(EMPTY_CELL, DECAPx10)
