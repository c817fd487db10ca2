// TX DDR lane with its falling flop on the rising edge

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
  logic mixed;

  // Encode so that the XOR shows first while clk is high and second while
  // it is low. Each flop loads its half XOR the other flop's content, so the
  // lane switches through one XOR input per edge. The flops have QN only,
  // and the XOR of the two QNs equals the XOR of the two Qs.
  //
  // The clear loads 0 into both flops, since the kit's flops have no reset.
  // In the high phase after the first cleared rising edge the lane still
  // shows the falling flop's old content, and it is low from the next
  // falling edge on.
  assign rise_d = ~clear & (first ^ ~fall_qn);
  assign fall_d = ~clear & (second ^ ~rise_qn);

  // Launch flops, SLVT, picked by the lane cell sweep
  DFFHQNx1_ASAP7_75t_SL u_rise (
    .CLK(clk),
    .D(rise_d),
    .QN(rise_qn)
  );

  // Fault: a rising-edge flop in place of the falling-edge one
  DFFHQNx1_ASAP7_75t_SL u_fall (
    .CLK(clk),
    .D(fall_d),
    .QN(fall_qn)
  );

  // Join the halves; the rising flop takes pin B, whose arcs match the
  // falling flop's pin A best
  XOR2x2_ASAP7_75t_SL u_join (
    .A(fall_qn),
    .B(rise_qn),
    .Y(mixed)
  );

  // Isolate the pin load
  BUFx6f_ASAP7_75t_SL u_drive (
    .A(mixed),
    .Y(lane)
  );

endmodule
