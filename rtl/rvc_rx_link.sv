// RX group alignment, CRC check and packet assembly

module rvc_rx_link
  import rvc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic link_training,
  input  logic train_send,
  input  logic words_dropped,

  input  logic [1:0] word_valid,
  input  logic [2*LANES-1:0] word_data0,
  input  logic [2*LANES-1:0] word_data1,
  input  logic [3:0] word_ctl0,
  input  logic [3:0] word_ctl1,
  output logic [1:0] word_pop,

  output logic pkt_valid,
  output logic [2:0] pkt_type,
  output logic [ENTRY_TAG_W-1:0] pkt_tag,
  output logic [LINE_BITS-1:0] pkt_data,

  output logic err_crc,
  output logic err_align,
  output logic err_protocol
);

  localparam logic [1:0] LAST_CONTINUATION = 2'd3;

  // Cycles that a word of one group may wait for the other group's half. The
  // groups arrive within a few cycles of each other, so a longer wait means
  // that the other half was lost.
  localparam int UNPAIRED_CYCLES = 16;

  // Pop

  // While the link is not up, each group is drained at once. The last word
  // of each group is kept in its half of the stage 1 flit and checked once
  // both groups have stayed empty for UNPAIRED_CYCLES. The stacked die sends
  // nothing after its answer to the train flit, so that answer is the flit
  // checked, and stale answers of the earlier link before it are never
  // paired with it.
  always_comb begin
    if (link_up) begin
      word_pop = {2{&word_valid}};
    end else begin
      word_pop = word_valid;
    end
  end

  // Lone half flit

  logic [4:0] unpaired_count;
  logic unpaired_error;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !(^word_valid)) begin
      unpaired_count <= '0;
    end else if (unpaired_count != 5'(UNPAIRED_CYCLES)) begin
      unpaired_count <= unpaired_count + 5'd1;
    end
  end

  assign unpaired_error = link_up & (^word_valid) & (unpaired_count == 5'(UNPAIRED_CYCLES - 1));

  // Last words while the link is not up

  logic half_taken;
  logic [4:0] empty_count;
  logic [3:0] pop_balance;
  logic [CRC_W-1:0] flit_crc;
  logic settled;
  logic resync;
  logic halves_paired;
  logic train_out;

  // Stage 1, flit popped

  logic flit_valid;
  logic [FLIT_BITS-1:0] flit;
  logic [3:0] flit_ctl0;
  logic [3:0] flit_ctl1;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= &word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop[0]) begin
      flit[63:0] <= word_data0;
    end
    if (word_pop[1]) begin
      flit[127:64] <= word_data1;
    end
  end

  // Mark both halves empty after a check, so that a group that delivers
  // nothing before the next check shows as a lost half, and after dropped
  // words, so that only halves taken since then can pair.
  always_ff @(posedge clk) begin
    if (!rst_n || settled || (words_dropped && !link_up)) begin
      flit_ctl0 <= '0;
      flit_ctl1 <= '0;
    end else begin
      if (word_pop[0]) begin
        flit_ctl0 <= word_ctl0;
      end
      if (word_pop[1]) begin
        flit_ctl1 <= word_ctl1;
      end
    end
  end

  // Check after 16 cycles without a word. The check cycle itself has no
  // word, so no half popped in it escapes the check or the next count.
  always_ff @(posedge clk) begin
    if (!rst_n || link_up || (|word_valid)) begin
      empty_count <= '0;
    end else if (empty_count != 5'(UNPAIRED_CYCLES)) begin
      empty_count <= empty_count + 5'd1;
    end
  end

  assign settled = half_taken & (empty_count == 5'(UNPAIRED_CYCLES)) & ~(|word_valid);

  // Only a check with a half taken since the train flit was sent is judged
  always_ff @(posedge clk) begin
    if (!rst_n || link_up || settled) begin
      half_taken <= 1'b0;
    end else if (train_send) begin
      half_taken <= |word_pop;
    end else if (|word_pop) begin
      half_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_training) begin
      train_out <= 1'b0;
    end else if (train_send) begin
      train_out <= 1'b1;
    end
  end

  // Restart the half count once both groups stand at the same flit again.
  // A reset, an overflow or the read side's drain after a core reset drops
  // the halves of one group, and the partners of those halves can still
  // cross the other group's FIFO after the drop has ended. The last halves
  // taken since the drop stand at one flit when their control bits agree
  // and their CRC holds, or once both groups have been empty for
  // UNPAIRED_CYCLES.
  assign halves_paired = flit_ctl0[0] & (flit_ctl0 == flit_ctl1) & (flit_crc == flit[FLIT_BITS-1 -: CRC_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync <= 1'b0;
    end else if (words_dropped) begin
      resync <= 1'b1;
    end else if (settled || halves_paired) begin
      resync <= 1'b0;
    end
  end

  // Count the halves popped from each group since the last check. A
  // difference means a half was lost, even when a later word of the same
  // group hides it.
  always_ff @(posedge clk) begin
    if (!rst_n || link_up || settled || (resync && !halves_paired)) begin
      pop_balance <= '0;
    end else if (word_pop == 2'b01) begin
      pop_balance <= pop_balance + 4'd1;
    end else if (word_pop == 2'b10) begin
      pop_balance <= pop_balance - 4'd1;
    end
  end

  // Stage 2, checked

  logic [1:0] sequence_expected;
  logic checked_valid;
  logic checked_train;
  logic [PAYLOAD_BITS-1:0] checked_payload;
  logic checked_start;
  logic checked_align_error;
  logic checked_crc_error;
  logic groups_agree;


  // halves popped in different numbers never form a flit
  assign groups_agree = (flit_ctl0 == flit_ctl1) & (pop_balance == '0);

  rvc_crc16 u_check_crc (
    .payload(flit[PAYLOAD_BITS-1:0]),
    .crc(flit_crc)
  );

  // the sequence restarts from the count of the last flit of training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_expected <= '0;
    end else if (settled) begin
      sequence_expected <= flit_ctl0[3:2] + 2'd1;
    end else if (flit_valid) begin
      sequence_expected <= flit_ctl0[3:2] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= flit_valid;
    end
  end

  // A check before the halves pair again sees halves that a reset or an
  // overflow cut apart, so it is not judged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_train <= 1'b0;
    end else begin
      checked_train <= settled & train_out & ~resync;
    end
  end

  // A CRC against misaligned halves means nothing, so only the alignment
  // error is reported then
  always_ff @(posedge clk) begin
    if (flit_valid || settled) begin
      checked_payload <= flit[PAYLOAD_BITS-1:0];
      checked_start <= flit_ctl0[1];
      checked_align_error <= ~groups_agree | (flit_valid & (flit_ctl0[3:2] != sequence_expected));
      checked_crc_error <= groups_agree & (flit_crc != flit[FLIT_BITS-1 -: CRC_W]);
    end
  end

  // Stage 3, packets

  logic [2:0] checked_type;
  logic [ENTRY_TAG_W-1:0] checked_tag;
  logic halted;
  logic hit_open;
  logic [1:0] hit_continuations;
  logic [ENTRY_TAG_W-1:0] hit_tag;
  logic accept;
  logic single;
  logic hit_start;
  logic continuation;
  logic hit_end;
  logic protocol_error;
  logic train_answer;

  assign checked_type = checked_payload[PAYLOAD_BITS-1 -: 3];
  assign checked_tag = checked_payload[108:102];

  // classify a flit that passed its checks
  assign accept = checked_valid & ~halted & ~checked_align_error & ~checked_crc_error;
  assign single = accept & checked_start & (checked_type == RX_MISS || checked_type == RX_CANCEL_ACK || checked_type == RX_ERROR);
  assign hit_start = accept & checked_start & (checked_type == RX_HIT) & ~hit_open;
  assign continuation = accept & ~checked_start & hit_open;
  assign hit_end = continuation & (hit_continuations == LAST_CONTINUATION);
  assign protocol_error = accept & ~single & ~hit_start & ~continuation;

  // Only a train acknowledgment or an error report is passed on in training.
  // Any other packet there is a stale answer of the earlier link.
  assign train_answer = checked_train & ~checked_align_error & ~checked_crc_error & checked_start & (checked_type == RX_TRAIN_ACK || checked_type == RX_ERROR);

  // After the first error nothing more is passed on until the link has gone
  // down, which that error causes.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      halted <= 1'b0;
      hit_open <= 1'b0;
      hit_continuations <= '0;
    end else begin
      if (checked_valid && (checked_align_error || checked_crc_error || protocol_error)) begin
        halted <= 1'b1;
      end
      if (hit_start) begin
        hit_open <= 1'b1;
        hit_continuations <= '0;
      end else if (hit_end) begin
        hit_open <= 1'b0;
      end else if (continuation) begin
        hit_continuations <= hit_continuations + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_start) begin
      hit_tag <= checked_tag;
    end
  end

  // The five payloads form the 560-bit packet string. Shifting each in at
  // the bottom leaves the low 512 bits, the line, once the fifth is in.
  always_ff @(posedge clk) begin
    if (hit_start || continuation) begin
      pkt_data <= {pkt_data[LINE_BITS-PAYLOAD_BITS-1:0], checked_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      err_crc <= 1'b0;
      err_align <= 1'b0;
      err_protocol <= 1'b0;
    end else begin
      pkt_valid <= train_answer | single | hit_end;
      err_crc <= ((checked_valid & ~halted) | checked_train) & checked_crc_error;
      err_align <= (((checked_valid & ~halted) | checked_train) & checked_align_error) | unpaired_error;
      err_protocol <= protocol_error;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_end) begin
      pkt_type <= RX_HIT;
    end else begin
      pkt_type <= checked_type;
    end
    pkt_tag <= hit_end ? hit_tag : checked_tag;
  end

endmodule
