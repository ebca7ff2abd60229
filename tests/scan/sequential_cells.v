// Sequential cell models from their Liberty functions, instantiated by name for the netlist under test

`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (input CLK, input D, input SE, input SI, output reg QN); \
    always @(posedge CLK) \
        QN <= #0.05 !(SE ? SI : D); \
endmodule

// The clock gate's latch is open while CLK is low.
`define CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enabled; \
    always @(CLK or ENA or SE) \
        if (!CLK) \
            enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
endmodule

// The lockup latch is open while CLK is low.
`define LOCKUP_LATCH(name) \
module name (input CLK, input D, output reg Q); \
    always @(CLK or D) \
        if (!CLK) \
            Q <= #0.05 D; \
endmodule

// flop without scan, as the late change's factor registers
`define PLAIN_FLOP(name) \
module name (input CLK, input D, output reg QN); \
    always @(posedge CLK) \
        QN <= #0.05 !D; \
endmodule
