// ------------------------------------------------------------------
// at_limit.v  Seven SLVT cells of 25, exactly at the limit
// ------------------------------------------------------------------

module slvt_case (input logic a, output logic y);

  wire [25:0] n;
  assign n[0] = a;

  INVx1_ASAP7_75t_SL u_0 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL u_3 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL u_4 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_SL u_5 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_SL u_6 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L u_7 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_R u_8 (.A(n[8]), .Y(n[9]));
  INVx1_ASAP7_75t_L u_9 (.A(n[9]), .Y(n[10]));
  INVx1_ASAP7_75t_R u_10 (.A(n[10]), .Y(n[11]));
  INVx1_ASAP7_75t_L u_11 (.A(n[11]), .Y(n[12]));
  INVx1_ASAP7_75t_R u_12 (.A(n[12]), .Y(n[13]));
  INVx1_ASAP7_75t_L u_13 (.A(n[13]), .Y(n[14]));
  INVx1_ASAP7_75t_R u_14 (.A(n[14]), .Y(n[15]));
  INVx1_ASAP7_75t_L u_15 (.A(n[15]), .Y(n[16]));
  INVx1_ASAP7_75t_R u_16 (.A(n[16]), .Y(n[17]));
  INVx1_ASAP7_75t_L u_17 (.A(n[17]), .Y(n[18]));
  INVx1_ASAP7_75t_R u_18 (.A(n[18]), .Y(n[19]));
  INVx1_ASAP7_75t_L u_19 (.A(n[19]), .Y(n[20]));
  INVx1_ASAP7_75t_R u_20 (.A(n[20]), .Y(n[21]));
  INVx1_ASAP7_75t_L u_21 (.A(n[21]), .Y(n[22]));
  INVx1_ASAP7_75t_R u_22 (.A(n[22]), .Y(n[23]));
  INVx1_ASAP7_75t_L u_23 (.A(n[23]), .Y(n[24]));
  INVx1_ASAP7_75t_R u_24 (.A(n[24]), .Y(n[25]));

  assign y = n[25];

endmodule
