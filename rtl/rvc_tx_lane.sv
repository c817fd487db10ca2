// TX DDR lane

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

  // Launch flops, SLVT
  DFFHQNx1_ASAP7_75t_SL u_rise (
    .CLK(clk),
    .D(rise_d),
    .QN(rise_qn)
  );

  DFFLQNx1_ASAP7_75t_SL u_fall (
    .CLK(clk),
    .D(fall_d),
    .QN(fall_qn)
  );

  // Join the halves, with the rising flop on pin A, and drive the pin through
  // a buffer. The port-buffer rule wants a buffer at every port that
  // switches; BUFx6f has the kit's smallest load sensitivity among the
  // buffers swept by scripts/lane_sweep.py and about 1 ps between its rise
  // and fall arcs at SS. It is in the clock lane too, so its delay is common
  // to every lane of a group and only its spread and OCV count. The falling
  // flop takes pin B, whose arcs spread less into the buffer, because the
  // falling edge set the worst lanes of run 9.
  logic joined;

  XNOR2x2_ASAP7_75t_SL u_join (
    .A(rise_qn),
    .B(fall_qn),
    .Y(joined)
  );

  BUFx6f_ASAP7_75t_SL u_pin (
    .A(joined),
    .Y(lane)
  );

endmodule
