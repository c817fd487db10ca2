// TX slot arbiter and lanes

module rvc_tx
  import rvc_pkg::*;
#(
  parameter int PROBE_DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic train_send,

  input  logic probe_valid,
  input  logic [ENTRY_TAG_W-1:0] probe_tag,
  input  logic [FLIT_BITS-1:0] probe_flit,
  input  logic probe_hold,
  input  logic [4:0] probe_hold_entry,

  input  logic hit_valid,
  input  logic [ENTRY_TAG_W-1:0] hit_tag,
  output logic hit_resp_valid,
  output logic [ENTRY_TAG_W-1:0] hit_resp_tag,
  output logic hit_resp_withdrawn,

  input  logic inst_valid,
  input  logic [4:0] inst_entry,
  input  logic [WAY_W-1:0] inst_way,
  input  logic [LINE_ADDR_W-1:0] inst_addr,
  input  logic [LINE_BITS-1:0] inst_data,
  output logic inst_ready,
  output logic inst_done_valid,
  output logic [4:0] inst_done_entry,

  output logic ev_cancel_sent,
  output logic ev_install_sent,
  output logic ev_install_dropped,

  output logic [LANES-1:0] tx0_data,
  output logic [1:0] tx0_ctl,
  output logic tx_fclk0,
  output logic [LANES-1:0] tx1_data,
  output logic [1:0] tx1_ctl,
  output logic tx_fclk1
);

  // Every unsent probe holds a return-buffer line, so the probe head and
  // the slots together never need more room than there are lines.
  localparam int SLOTS = RETURN_LINES;

  // probe flit fields kept per probe: line address and way mask
  localparam int BODY_LSB = 45;
  localparam int BODY_W = LINE_ADDR_W + WAYS;

  localparam int INSTALL_BITS = 5 * PAYLOAD_BITS;
  localparam logic [2:0] LAST_FLIT = 3'd4;

  // mark the slots above the lowest request
  function automatic logic [SLOTS-1:0] above_lowest(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] above;
    for (int i = 0; i < SLOTS; i++) begin
      above[i] = |(request & ((SLOTS'(1) << i) - SLOTS'(1)));
    end
    return above;
  endfunction

  // one-hot of the lowest request
  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] request);
    return request & ~above_lowest(request);
  endfunction

  // Arbiter state

  logic train_pending;
  logic cancel_head_valid;
  logic [ENTRY_TAG_W-1:0] cancel_head_tag;
  logic [CRC_W-1:0] cancel_head_crc;
  logic probe_head_valid;
  logic [ENTRY_TAG_W-1:0] probe_head_tag;
  logic [BODY_W-1:0] probe_head_body;
  logic [CRC_W-1:0] probe_head_crc;
  logic inst_buffer_valid;
  logic [4:0] inst_buffer_entry;
  logic [2:0] inst_buffer_flit;
  logic [INSTALL_BITS-1:0] inst_buffer;

  // Grant

  logic grant_train;
  logic grant_cancel;
  logic grant_probe;
  logic grant_install;
  logic inst_last;
  logic inst_finish;
  logic inst_take;
  logic inst_send;

  // Each source offers its next flit from a register, so the grant only
  // selects. Train goes first, then cancel, probe and install flit.
  assign grant_train = train_pending;
  assign grant_cancel = ~train_pending & link_up & cancel_head_valid;
  assign grant_probe = ~train_pending & link_up & ~cancel_head_valid & probe_head_valid;
  assign inst_send = ~train_pending & ~cancel_head_valid & ~probe_head_valid & inst_buffer_valid;
  assign grant_install = inst_send & link_up;

  // An install ends with its last flit, or at once while the link is down,
  // which discards it. The next one is taken in the same cycle so that a
  // saturated link sends a line every five cycles.
  assign inst_last = inst_buffer_flit == LAST_FLIT;
  assign inst_finish = inst_buffer_valid & (~link_up | (grant_install & inst_last));
  assign inst_ready = ~inst_buffer_valid | inst_finish;
  assign inst_take = inst_valid & inst_ready;

  // Probe slots

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_held;
  logic [ENTRY_TAG_W-1:0] slot_tag [SLOTS];
  logic [BODY_W-1:0] slot_body [SLOTS];
  logic [CRC_W-1:0] slot_crc [SLOTS];
  logic [SLOTS-1:0] slot_pick;
  logic [SLOTS-1:0] slot_eligible;
  logic slot_any;
  logic pick_live;
  logic pick_refresh;
  logic [SLOTS-1:0] pick_above;
  logic [SLOTS-1:0] pick_upper;
  logic [SLOTS-1:0] pick_lower;
  logic [SLOTS-1:0] pick_next;
  logic [SLOTS-1:0] pick_above_next;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_free_next;
  logic queue_clear;
  logic probe_write;
  logic probe_held;
  logic head_free;
  logic head_from_slot;
  logic head_from_input;
  logic slot_write;

  // The slot that moves to the head next is picked a cycle ahead, round
  // robin after the last one picked, so the move is only a read. A picked
  // slot that was withdrawn, or freed and taken by a held probe, is not
  // live and is picked again.
  assign slot_eligible = slot_valid & ~slot_held;
  assign slot_any = |slot_eligible;
  assign pick_live = |(slot_pick & slot_eligible);
  assign pick_refresh = head_from_slot | ~pick_live;

  // The mask of slots above the pick is registered with it, and both come
  // from the same prefix, to keep the round robin shallow.
  assign pick_upper = slot_eligible & pick_above;
  assign pick_lower = slot_eligible & ~slot_pick;

  always_comb begin
    if (|pick_upper) begin
      pick_next = lowest_slot(pick_upper);
      pick_above_next = above_lowest(pick_upper);
    end else begin
      pick_next = lowest_slot(pick_lower);
      pick_above_next = above_lowest(pick_lower);
    end
  end

  // The slot for the next probe is chosen a cycle ahead from registered
  // state, so the slot data loads on probe_valid alone. A probe in this
  // cycle fills the current slot even when it goes to the head, so the
  // next one skips it. Slots freed in this cycle are seen a cycle later.
  // That leaves room, because a probe moved to the head or sent keeps its
  // return-buffer line, and a withdrawn probe's line is not reused that soon.
  always_comb begin
    if (probe_valid) begin
      slot_free_next = lowest_slot(~slot_valid & ~slot_free);
    end else begin
      slot_free_next = lowest_slot(~slot_valid);
    end
  end

  // hold a probe behind the install of its entry while that install is
  // buffered and its last flit not yet granted
  assign probe_write = probe_valid & link_up;
  assign probe_held = probe_hold & (
    (inst_buffer_valid & ~inst_finish & (inst_buffer_entry == probe_hold_entry)) |
    (inst_take & (inst_entry == probe_hold_entry)));

  // Refill the head from the slots, which hold older probes, and take a new
  // probe straight to the head when no slot is eligible.
  assign head_free = ~probe_head_valid | grant_probe;
  assign head_from_slot = head_free & pick_live;
  assign head_from_input = head_free & ~slot_any & probe_write & ~probe_held;
  assign slot_write = probe_write & ~head_from_input;

  // Local hits

  logic [SLOTS-1:0] slot_match;
  logic head_match;
  logic hit_queued;
  logic hit_withdraw;
  logic cancel_new;

  // find the probe of the hit among the unsent ones
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_match[i] = hit_valid & slot_valid[i] & (slot_tag[i] == hit_tag);
    end
  end

  assign head_match = hit_valid & probe_head_valid & (probe_head_tag == hit_tag);

  // Withdraw an unsent probe. One granted in this cycle is already sent, so
  // it gets a cancel instead. While the link is down every hit is
  // withdrawn, since nothing was kept to cancel.
  assign hit_queued = (|slot_match) | (head_match & ~grant_probe);
  assign hit_withdraw = hit_queued | ~link_up;
  assign cancel_new = hit_valid & link_up & ~hit_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_resp_valid <= 1'b0;
    end else begin
      hit_resp_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_resp_tag <= hit_tag;
    hit_resp_withdrawn <= hit_withdraw;
  end

  // Probe queue update

  // link_up leaves a flop in rvc_link, so the clear is one gate deep
  assign queue_clear = ~rst_n | ~link_up;

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      slot_valid <= '0;
      slot_held <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(head_from_slot ? slot_pick : '0) & ~slot_match) | (slot_write ? slot_free : '0);
      slot_held <= (inst_finish ? '0 : slot_held) | (slot_write && probe_held ? slot_free : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pick <= '0;
      pick_above <= '0;
    end else if (pick_refresh) begin
      slot_pick <= pick_next;
      pick_above <= pick_above_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= SLOTS'(1);
    end else begin
      slot_free <= slot_free_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (probe_valid && slot_free[i]) begin
        slot_tag[i] <= probe_tag;
        slot_body[i] <= probe_flit[BODY_LSB +: BODY_W];
        slot_crc[i] <= probe_flit[FLIT_BITS-1 -: CRC_W];
      end
    end
  end

  // A slot withdrawn as it moves to the head leaves the head empty for a
  // cycle
  always_ff @(posedge clk) begin
    if (queue_clear) begin
      probe_head_valid <= 1'b0;
    end else if (head_free) begin
      probe_head_valid <= head_from_slot ? ~(|(slot_pick & slot_match)) : head_from_input;
    end else if (head_match) begin
      probe_head_valid <= 1'b0;
    end
  end

  logic [ENTRY_TAG_W-1:0] pick_tag;
  logic [BODY_W-1:0] pick_body;
  logic [CRC_W-1:0] pick_crc;

  // read the picked slot
  always_comb begin
    pick_tag = '0;
    pick_body = '0;
    pick_crc = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_tag = pick_tag | (slot_pick[i] ? slot_tag[i] : '0);
      pick_body = pick_body | (slot_pick[i] ? slot_body[i] : '0);
      pick_crc = pick_crc | (slot_pick[i] ? slot_crc[i] : '0);
    end
  end

  // Load a free head from the pick or the input. The valid bit above
  // decides whether the load counts.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (pick_live) begin
        probe_head_tag <= pick_tag;
        probe_head_body <= pick_body;
        probe_head_crc <= pick_crc;
      end else begin
        probe_head_tag <= probe_tag;
        probe_head_body <= probe_flit[BODY_LSB +: BODY_W];
        probe_head_crc <= probe_flit[FLIT_BITS-1 -: CRC_W];
      end
    end
  end

  // Cancel queue

  logic [PROBE_DEPTH-1:0] cancel_pending;
  logic cancel_head_free;
  logic pending_any;
  logic [PROBE_DEPTH-1:0] pending_first;
  logic [ENTRY_TAG_W-1:0] pending_tag;
  logic [ENTRY_TAG_W-1:0] head_tag_next;
  logic [PROBE_DEPTH-1:0] pending_clear;
  logic [PROBE_DEPTH-1:0] pending_set;

  // At most one cancel per probe entry can wait, so one bit per entry
  // holds them all
  assign cancel_head_free = ~cancel_head_valid | grant_cancel;
  assign pending_any = |cancel_pending;

  // take the lowest pending tag, one-hot and encoded
  always_comb begin
    for (int i = 0; i < PROBE_DEPTH; i++) begin
      pending_first[i] = cancel_pending[i] & ~(|(cancel_pending & ((PROBE_DEPTH'(1) << i) - PROBE_DEPTH'(1))));
    end
  end

  always_comb begin
    pending_tag = '0;
    for (int i = 0; i < PROBE_DEPTH; i++) begin
      pending_tag = pending_tag | (pending_first[i] ? ENTRY_TAG_W'(i) : '0);
    end
  end

  // a new cancel goes straight to the head when nothing waits
  assign head_tag_next = pending_any ? pending_tag : hit_tag;

  always_comb begin
    for (int i = 0; i < PROBE_DEPTH; i++) begin
      pending_clear[i] = cancel_head_free & pending_first[i];
      pending_set[i] = cancel_new & (hit_tag == ENTRY_TAG_W'(i)) & ~(cancel_head_free & ~pending_any);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_clear) begin
      cancel_pending <= '0;
      cancel_head_valid <= 1'b0;
    end else begin
      cancel_pending <= (cancel_pending & ~pending_clear) | pending_set;
      if (cancel_head_free) begin
        cancel_head_valid <= pending_any | cancel_new;
      end
    end
  end

  logic [PAYLOAD_BITS-1:0] cancel_payload;
  logic [CRC_W-1:0] cancel_crc;

  assign cancel_payload = {TX_CANCEL, head_tag_next, 103'b0};

  rvc_crc16 u_cancel_crc (
    .payload(cancel_payload),
    .crc(cancel_crc)
  );

  always_ff @(posedge clk) begin
    if (cancel_head_free) begin
      cancel_head_tag <= head_tag_next;
      cancel_head_crc <= cancel_crc;
    end
  end

  // Install buffer

  logic [PAYLOAD_BITS-1:0] inst_head;
  logic [CRC_W-1:0] inst_crc;

  // the CRC of the flit at the head of the buffer
  assign inst_head = inst_buffer[INSTALL_BITS-1 -: PAYLOAD_BITS];

  rvc_crc16 u_install_crc (
    .payload(inst_head),
    .crc(inst_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_buffer_valid <= 1'b0;
      inst_buffer_flit <= '0;
    end else if (inst_take) begin
      inst_buffer_valid <= 1'b1;
      inst_buffer_flit <= '0;
    end else if (inst_finish) begin
      inst_buffer_valid <= 1'b0;
    end else if (grant_install) begin
      inst_buffer_flit <= inst_buffer_flit + 3'd1;
    end
  end

  // Load and shift the packet string on enables without link_up, which
  // would otherwise fan out to every data flop. While the link is down the
  // valid bit discards the buffer, so its data does not matter then.
  logic inst_load;

  assign inst_load = inst_valid & (~inst_buffer_valid | (inst_send & inst_last));

  // load the 560-bit packet string, then shift one payload out per flit
  always_ff @(posedge clk) begin
    if (inst_load) begin
      inst_buffer <= {TX_INSTALL, inst_way, inst_addr, inst_data};
    end else if (inst_send) begin
      inst_buffer[INSTALL_BITS-1:PAYLOAD_BITS] <= inst_buffer[INSTALL_BITS-PAYLOAD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (inst_take) begin
      inst_buffer_entry <= inst_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_done_valid <= 1'b0;
      ev_install_sent <= 1'b0;
      ev_install_dropped <= 1'b0;
      ev_cancel_sent <= 1'b0;
    end else begin
      inst_done_valid <= inst_finish;
      ev_install_sent <= grant_install & inst_last;
      ev_install_dropped <= inst_buffer_valid & ~link_up;
      ev_cancel_sent <= grant_cancel;
    end
  end

  always_ff @(posedge clk) begin
    inst_done_entry <= inst_buffer_entry;
  end

  // Train request and sequence count

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_pending <= 1'b0;
    end else if (train_send) begin
      train_pending <= 1'b1;
    end else if (grant_train) begin
      train_pending <= 1'b0;
    end
  end

  logic [1:0] sequence_last;
  logic sequence_restart;
  logic flit_valid;
  logic flit_start;
  logic [1:0] flit_sequence;
  logic [1:0] shown_sequence;

  assign flit_valid = grant_train | grant_cancel | grant_probe | grant_install;
  assign flit_start = grant_train | grant_cancel | grant_probe | (grant_install & (inst_buffer_flit == 3'd0));
  assign flit_sequence = sequence_restart ? 2'd0 : sequence_last + 2'd1;
  assign shown_sequence = flit_valid ? flit_sequence : sequence_last;

  // the count restarts at 0 with the train flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_last <= '0;
      sequence_restart <= 1'b1;
    end else begin
      if (flit_valid) begin
        sequence_last <= flit_sequence;
      end
      if (train_send) begin
        sequence_restart <= 1'b1;
      end else if (flit_valid) begin
        sequence_restart <= 1'b0;
      end
    end
  end

  // Flit

  logic [PAYLOAD_BITS-1:0] flit_payload;
  logic [CRC_W-1:0] flit_crc;
  logic [FLIT_BITS-1:0] flit;

  // A train flit is all zeros, CRC included, so it adds no term
  assign flit_payload =
    (grant_cancel ? {TX_CANCEL, cancel_head_tag, 103'b0} : '0) |
    (grant_probe ? {TX_PROBE, probe_head_tag, probe_head_body, 45'b0} : '0) |
    (grant_install ? inst_head : '0);
  assign flit_crc =
    (grant_cancel ? cancel_head_crc : '0) |
    (grant_probe ? probe_head_crc : '0) |
    (grant_install ? inst_crc : '0);
  assign flit = {flit_crc, flit_payload};

  // Lanes

  // The second half goes out half a cycle after the first, one cycle after
  // the grant, so it waits here.
  logic [FLIT_BITS/2-1:0] second_half;
  logic [1:0] second_sequence;

  always_ff @(posedge clk) begin
    second_half <= {flit[127:96], flit[63:32]};
    second_sequence <= shown_sequence;
  end

  // Register the clear beside the lanes, because it must reach the
  // falling-edge flops within half a cycle.
  logic lane_clear;

  always_ff @(posedge clk) begin
    lane_clear <= ~rst_n;
  end

  logic [1:0][LANES-1:0] group_data;
  logic [1:0][1:0] group_ctl;
  logic [1:0] group_clock;

  for (genvar g = 0; g < 2; g++) begin : gen_group
    for (genvar i = 0; i < LANES; i++) begin : gen_data
      rvc_tx_lane u_lane (
        .clk(clk),
        .clear(lane_clear),
        .first(flit[64 * g + i]),
        .second(second_half[32 * g + i]),
        .lane(group_data[g][i])
      );
    end

    rvc_tx_lane u_valid (
      .clk(clk),
      .clear(lane_clear),
      .first(flit_valid),
      .second(second_sequence[0]),
      .lane(group_ctl[g][0])
    );

    rvc_tx_lane u_start (
      .clk(clk),
      .clear(lane_clear),
      .first(flit_start),
      .second(second_sequence[1]),
      .lane(group_ctl[g][1])
    );

    // forwarded clock: a lane that sends 1 then 0, held low in reset
    rvc_tx_lane u_clock (
      .clk(clk),
      .clear(lane_clear),
      .first(1'b1),
      .second(1'b0),
      .lane(group_clock[g])
    );
  end

  assign tx0_data = group_data[0];
  assign tx0_ctl = group_ctl[0];
  assign tx_fclk0 = group_clock[0];
  assign tx1_data = group_data[1];
  assign tx1_ctl = group_ctl[1];
  assign tx_fclk1 = group_clock[1];

  // Checks

  always_ff @(posedge clk) begin
    if (rst_n && slot_write) begin
      assert (|(slot_free & ~slot_valid));
    end
    if (rst_n && probe_write) begin
      assert (probe_flit[PAYLOAD_BITS-1 -: 2] == TX_PROBE);
      assert (probe_flit[109:103] == probe_tag);
      assert (probe_flit[BODY_LSB-1:0] == '0);
    end
    if (rst_n && hit_valid) begin
      assert (int'(hit_tag) < PROBE_DEPTH);
    end
  end

endmodule
