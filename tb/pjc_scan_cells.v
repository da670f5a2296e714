`timescale 1ns/1ps

// The kit's scan flops with 10 ps from clock to QN. At zero delay a flop
// behind a deeper clock tree would take the new value of the flop before it,
// so the netlist is simulated with these in their place.

module delayed_SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire value;
  SDFHx1_ASAP7_75t_R u_cell (.QN(value), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = value;
endmodule

module delayed_SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire value;
  SDFHx2_ASAP7_75t_R u_cell (.QN(value), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = value;
endmodule

module delayed_SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire value;
  SDFHx3_ASAP7_75t_R u_cell (.QN(value), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = value;
endmodule

module delayed_SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire value;
  SDFHx4_ASAP7_75t_R u_cell (.QN(value), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = value;
endmodule
