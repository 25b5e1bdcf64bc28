// Scan flop models for long shift runs
`timescale 1ns/1ps

// The kit's SDFH function, QN = !(SE ? SI : D) at the rising edge, in one
// primitive. The kit's model takes six times as long per clock edge, too
// long for 5,000 shift cycles of the cluster. An unknown clock edge or
// select gives an unknown QN, as in the kit's model. The 10 ps output
// delay keeps data behind clocks that pass zero-delay buffers and gates.
primitive scan_flop (qn, clk, d, se, si);
  output qn;
  reg qn;
  input clk, d, se, si;
  table
  // clk   d se si : qn : qn+
     r     ? 1  0  : ?  : 1;
     r     ? 1  1  : ?  : 0;
     r     0 0  ?  : ?  : 1;
     r     1 0  ?  : ?  : 0;
     r     0 x  0  : ?  : 1;
     r     1 x  1  : ?  : 0;
     (?0)  ? ?  ?  : ?  : -;
     (1x)  ? ?  ?  : ?  : -;
     ?     * ?  ?  : ?  : -;
     ?     ? *  ?  : ?  : -;
     ?     ? ?  *  : ?  : -;
  endtable
endprimitive

`define SCAN_FLOP(cell) \
module cell (output QN, input D, input SE, input SI, input CLK); \
  scan_flop #(0.01) u_flop (QN, CLK, D, SE, SI); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef SCAN_FLOP
