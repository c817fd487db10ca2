// Link state machine and error collection

module rvc_link
  import rvc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_en,
  input  logic err_link_pending,
  input  logic [1:0] rx_reset_core,

  input  logic err_crc,
  input  logic err_align,
  input  logic err_overflow,
  input  logic err_protocol_rx,
  input  logic err_protocol_core,
  input  logic err_evict_framing,
  input  logic err_timeout,
  input  logic pkt_valid,
  input  logic [2:0] pkt_type,

  input  logic mirror_clear_busy,

  output logic link_up,
  output logic link_training,
  output logic train_send,
  output logic mirror_clear_start,
  output logic entries_flush,
  output logic [ERR_BITS-1:0] err_event
);

  // Cycles that training waits after an error event. The event reaches
  // ERR through the clk_cfg stretch, and err_link_pending comes back a
  // few cycles later, so it must not be read as clear before then.
  localparam int ERROR_HOLD_CYCLES = 8;

  // The stacked die answers a train flit within 1,024 cycles. A train flit
  // without its answer after twice that time was lost, and its answer can no
  // longer arrive.
  localparam int TRAIN_ANSWER_CYCLES = 2048;

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_TRAIN,
    LINK_UP
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic [1:0] rx_reset_seen;
  logic [ERR_BITS-1:0] event_now;
  logic link_error;
  logic [$clog2(ERROR_HOLD_CYCLES+1)-1:0] hold_count;
  logic stay_down;
  logic clear_started;
  logic clear_done;
  logic ack_seen;
  logic train_start;
  logic train_sent;
  logic train_owed;
  logic [$clog2(TRAIN_ANSWER_CYCLES):0] train_age;
  logic train_expired;
  logic train_timeout;

  // Collect events

  // An RX reset counts when it is asserted. The previous value starts at 1
  // so that resets asserted together with the core reset are not reported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_reset_seen <= 2'b11;
    end else begin
      rx_reset_seen <= rx_reset_core;
    end
  end

  // RX flits are ignored while the link is down, so an overflow then is no
  // link error
  always_comb begin
    event_now = '0;
    event_now[ERR_RX_CRC] = err_crc;
    event_now[ERR_TX_CRC] = pkt_valid & (pkt_type == RX_ERROR);
    event_now[ERR_ALIGN] = err_align;
    event_now[ERR_OVERFLOW] = err_overflow & (link_up | link_training);
    event_now[ERR_RX_RESET] = |(rx_reset_core & ~rx_reset_seen);
    event_now[ERR_PROTOCOL] = err_protocol_rx | err_protocol_core;
    event_now[ERR_EVICT_FRAMING] = err_evict_framing;
    event_now[ERR_TIMEOUT] = err_timeout | train_timeout;
  end

  assign link_error = |(event_now & ERR_LINK_MASK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event <= '0;
    end else begin
      err_event <= event_now;
    end
  end

  // Hold off training after an error

  // Start held after a core reset too. The RX FIFOs fill while the core is
  // in reset, and a train acknowledgment that came back before the read side
  // has caught up would be dropped by one group only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= ERROR_HOLD_CYCLES[$bits(hold_count)-1:0];
    end else if (link_error) begin
      hold_count <= ERROR_HOLD_CYCLES[$bits(hold_count)-1:0];
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign stay_down = ~link_en | err_link_pending | link_error | (|rx_reset_core);

  // Link state

  // The clear has ended once busy has been seen high and then low, whatever
  // the latency from mirror_clear_start to busy.
  assign clear_done = clear_started & ~mirror_clear_busy;

  always_comb begin
    state_next = state;
    case (state)
      LINK_DOWN: begin
        if (!stay_down && hold_count == '0) begin
          state_next = LINK_TRAIN;
        end
      end
      LINK_TRAIN: begin
        if (stay_down) begin
          state_next = LINK_DOWN;
        end else if (clear_done && ack_seen) begin
          state_next = LINK_UP;
        end
      end
      default: begin
        if (stay_down) begin
          state_next = LINK_DOWN;
        end
      end
    endcase
  end

  // Decode the outputs from the next state, so link_up and link_training
  // leave flops. link_up fans out to most of the link and core logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      link_up <= 1'b0;
      link_training <= 1'b0;
    end else begin
      state <= state_next;
      link_up <= state_next == LINK_UP;
      link_training <= state_next == LINK_TRAIN;
    end
  end

  // The clear and the acknowledge are only read in training, so they are
  // held clear elsewhere.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_start <= 1'b0;
      clear_started <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      train_start <= (state == LINK_DOWN) && (state_next == LINK_TRAIN);
      if (state != LINK_TRAIN) begin
        clear_started <= 1'b0;
        ack_seen <= 1'b0;
      end else begin
        if (mirror_clear_busy) begin
          clear_started <= 1'b1;
        end
        if (pkt_valid && pkt_type == RX_TRAIN_ACK) begin
          ack_seen <= 1'b1;
        end
      end
    end
  end

  // one pulse starts the clear and frees the entries
  assign mirror_clear_start = train_start;
  assign entries_flush = train_start;

  // Train flit

  // Train flits carry nothing that tells them apart, so a train flit goes out
  // only once no earlier one can still be answered: its answer has arrived,
  // or TRAIN_ANSWER_CYCLES have passed since it was sent. After a core reset
  // an earlier train flit may be owed, so the first one waits as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_age <= '0;
    end else if (train_send) begin
      train_age <= '0;
    end else if (!train_expired) begin
      train_age <= train_age + 1'b1;
    end
  end

  assign train_expired = train_age == ($bits(train_age))'(TRAIN_ANSWER_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_owed <= 1'b1;
    end else if (train_send) begin
      train_owed <= 1'b1;
    end else if (train_expired || (state == LINK_TRAIN && pkt_valid && (pkt_type == RX_TRAIN_ACK || pkt_type == RX_ERROR))) begin
      train_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_send <= 1'b0;
      train_sent <= 1'b0;
    end else begin
      train_send <= (state_next == LINK_TRAIN) & ~train_sent & ~train_send & ~train_owed;
      train_sent <= (state_next == LINK_TRAIN) & (train_sent | train_send);
    end
  end

  // a train flit left without its answer is lost
  assign train_timeout = (state == LINK_TRAIN) & train_sent & ~ack_seen & train_expired;

endmodule
