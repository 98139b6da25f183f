// ============================================================================
// scan_flops.v                   plain flops mapped to SDFH scan flops
// ============================================================================

module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule
