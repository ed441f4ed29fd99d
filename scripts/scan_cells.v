// Sequential ASAP7 cells for the scan shift simulation
// The kit's models update a flop in the same time step as its clock edge, so in Verilator a flop on a
// deeper branch of the clock tree took its neighbour's new value. These models use non-blocking
// updates, which Verilator orders after the whole clock tree. An event-driven simulator gets a 10 ps
// output delay as well, because it may evaluate a clock buffer after the data.
`timescale 1ns/1ps
`ifndef SCAN_CELL_DELAY
`define SCAN_CELL_DELAY #0.01
`endif

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= `SCAN_CELL_DELAY ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= `SCAN_CELL_DELAY D;
endmodule

// reset synchronizer flops: RESETN low gives QN = 1, SETN low gives QN = 0
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= `SCAN_CELL_DELAY 1'b1;
    else if (!SETN) QN <= `SCAN_CELL_DELAY 1'b0;
    else QN <= `SCAN_CELL_DELAY ~D;
endmodule

// lockup latches, transparent while the clock is low
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= `SCAN_CELL_DELAY D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= `SCAN_CELL_DELAY D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= `SCAN_CELL_DELAY D;
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (CLK) Q <= `SCAN_CELL_DELAY D;
endmodule

// clock gates: enable latched while the clock is low, SE forces the gate open
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
