`timescale 1ns/1ps

// Own model of the scan flop for netlist simulation. The kit's SDFHx1 model
// has no clock-to-output delay, so a flop behind a clock gate, whose edge
// comes a few delta cycles late, could take its neighbour's new value. Its
// timing-check nets also made the aligner's shift run about five times
// slower in Icarus. The kit has no LVT models, so this one takes the LVT
// name that the flow places.
primitive scan_flop_state (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
    // clk  d : q : next
       (01) 0 : ? : 0;
       (01) 1 : ? : 1;
       (?0) ? : ? : -;
       (1x) ? : ? : -;
       ?    * : ? : -;
  endtable
endprimitive

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire data = SE ? SI : D;
  wire state;

  scan_flop_state u_state (state, CLK, data);

  // 10 ps clock-to-output keeps the shift free of races in the clock tree
  not #0.01 (QN, state);
endmodule
