// A synthesized netlist far too small for the outline of check_floorplan_bad.def
module rnc_partition (input a, output y);
  wire n1;
  sg13g2_buf_1 u_first (.A(a), .X(n1));
  sg13g2_buf_1 u_second (.A(n1), .X(y));
endmodule
