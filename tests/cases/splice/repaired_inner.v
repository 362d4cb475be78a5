/* Splice case: a repaired module that instantiates a design module, written for sr-splice-selftest */

(* top =  1  *)
(* src = "rtl/top.sv:1.8" *)
module top(clk, d, q);
  input clk;
  wire clk;
  input [1:0] d;
  wire [1:0] d;
  output [1:0] q;
  wire [1:0] q;
  \lane$top.lane  lane (
    .clk(clk),
    .d(d[0]),
    .q(q[0])
  );
  \other$top.other  other (
    .clk(clk),
    .d(d[1]),
    .q(q[1])
  );
endmodule

(* keep_hierarchy =  1  *)
(* src = "rtl/lane.sv:1.8" *)
module \lane$top.lane (clk, d, q);
  input clk;
  wire clk;
  input d;
  wire d;
  output q;
  wire q;
  wire n;
  \other$top.other  invert (
    .clk(clk),
    .d(d),
    .q(n)
  );
  DFFHQNx1_ASAP7_75t_R flop (
    .CLK(clk),
    .D(n),
    .QN(q)
  );
endmodule

(* keep_hierarchy =  1  *)
(* src = "rtl/other.sv:1.8" *)
module \other$top.other (clk, d, q);
  input clk;
  wire clk;
  input d;
  wire d;
  output q;
  wire q;
  DFFHQNx2_ASAP7_75t_R flop (
    .CLK(clk),
    .D(d),
    .QN(q)
  );
endmodule
