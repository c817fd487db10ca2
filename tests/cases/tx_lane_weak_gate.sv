// TX DDR lane with undersized LVT lane cells

module rvc_tx_lane (
  input  logic clk,
  input  logic clear,
  input  logic first,
  input  logic second,
  output logic lane
);

  logic rise_d;
  logic rise_qn;
  logic fall_d;
  logic fall_qn;

  // Encode so that the XNOR shows first while clk is high and second while
  // it is low. Each flop loads its half XOR the other flop's content, so the
  // lane switches through one XNOR input per edge. The flops have QN only,
  // and the XNOR of the two QNs equals the XNOR of the two Qs.
  //
  // The clear loads 1 into the rising flop and 0 into the falling flop,
  // since the kit's flops have no reset. In the high phase after the first
  // cleared rising edge the lane still shows the falling flop's old content,
  // and it is low from the next falling edge on.
  assign rise_d = clear | (first ^ fall_qn);
  assign fall_d = ~clear & (second ^ rise_qn);

  // Launch flops, LVT
  DFFHQNx1_ASAP7_75t_L u_rise (
    .CLK(clk),
    .D(rise_d),
    .QN(rise_qn)
  );

  DFFLQNx1_ASAP7_75t_L u_fall (
    .CLK(clk),
    .D(fall_d),
    .QN(fall_qn)
  );

  // Join the halves, with the rising flop on pin A, and drive the pin through
  // a pin buffer. Fault: every lane cell is LVT, the gate an XNOR2xp5 and the
  // buffer a BUFx2, in place of the SLVT flops, XNOR2x2 and BUFx6f.
  logic joined;

  XNOR2xp5_ASAP7_75t_L u_join (
    .A(rise_qn),
    .B(fall_qn),
    .Y(joined)
  );

  BUFx2_ASAP7_75t_L u_pin (
    .A(joined),
    .Y(lane)
  );

endmodule
