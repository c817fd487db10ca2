// Eviction intake

module rvc_evict
  import rvc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,

  // slice eviction port
  input  logic evict_valid,
  output logic evict_ready,
  input  logic [LINE_ADDR_W-1:0] evict_addr,
  input  logic [BEAT_BITS-1:0] evict_data,
  input  logic evict_last,
  output logic err_evict_framing,

  // way predictor
  output logic way_request,
  output logic [SET_W-1:0] way_request_set,
  input  logic [WAY_W-1:0] way_answer,

  // probe match, compared in cycle 1 and resolved in cycle 2
  input  logic match_valid,
  input  logic [LINE_ADDR_W-1:0] match_addr,
  output logic match_uncommitted,
  output logic [4:0] match_uncommitted_entry,
  output logic match_committed,
  output logic [4:0] match_committed_entry,
  input  logic take_valid,
  input  logic [4:0] take_entry,

  // buffer reads for local-hit answers
  input  logic read_valid,
  input  logic [4:0] read_line,
  input  logic read_beat,
  output logic read_ready,
  output logic [BEAT_BITS-1:0] read_data,
  input  logic read_done_valid,
  input  logic [4:0] read_done_line,

  // installs
  output logic inst_valid,
  output logic [4:0] inst_entry,
  output logic [WAY_W-1:0] inst_way,
  output logic [LINE_ADDR_W-1:0] inst_addr,
  output logic [LINE_BITS-1:0] inst_data,
  input  logic inst_ready,
  input  logic inst_done_valid,
  input  logic [4:0] inst_done_entry,

  // mirror update at commit
  output logic commit_valid,
  output logic [SET_W-1:0] commit_set,
  output logic [WAY_W-1:0] commit_way,
  output logic [PTAG_W-1:0] commit_ptag,
  input  logic update_full,

  // events and status
  output logic ev_dropped_eviction,
  output logic [7:0] st_evict_lines
);

  localparam int ENTRIES = EVICT_LINES;
  localparam int INDEX_W = 5;
  localparam int HOLD_DEPTH = 3;
  localparam int READ_PATIENCE = 2;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_FILL = 3'd1;
  localparam logic [2:0] ENTRY_PENDING = 3'd2;
  localparam logic [2:0] ENTRY_TAKEN = 3'd3;
  localparam logic [2:0] ENTRY_COMMITTED = 3'd4;

  function automatic logic [ENTRIES-1:0] entry_decode(input logic [INDEX_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = index == INDEX_W'(e);
    end
    return onehot;
  endfunction

  // Local reset copy, one cycle behind rst_n. Port gates keep rst_n itself.
  logic state_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------
  // Entry state

  logic [2:0] state [ENTRIES];
  logic [ENTRIES-1:0] queued;
  logic [ENTRIES-1:0] doomed;
  logic [1:0] readers [ENTRIES];
  logic [WAY_W-1:0] entry_way [ENTRIES];
  logic [LINE_ADDR_W-1:0] entry_addr [ENTRIES];

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_pending;
  logic [ENTRIES-1:0] is_taken;
  logic [ENTRIES-1:0] is_committed;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_free[e] = state[e] == ENTRY_FREE;
      is_pending[e] = state[e] == ENTRY_PENDING;
      is_taken[e] = state[e] == ENTRY_TAKEN;
      is_committed[e] = state[e] == ENTRY_COMMITTED;
    end
  end

  // ---------------------------------------------------------------------
  // Port: beats counted by position

  logic second;
  logic free_valid;
  logic [INDEX_W-1:0] free_entry;
  logic handshake;
  logic allocate;

  assign evict_ready = rst_n & (second | free_valid);
  assign handshake = evict_valid & evict_ready;
  assign allocate = handshake & ~second;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      second <= 1'b0;
      err_evict_framing <= 1'b0;
    end else begin
      if (handshake) begin
        second <= ~second;
      end
      err_evict_framing <= handshake & (evict_last != second);
    end
  end

  // West port register
  logic beat_valid;
  logic beat_second;
  logic [INDEX_W-1:0] beat_entry;
  logic [LINE_ADDR_W-1:0] beat_addr;
  logic [BEAT_BITS-1:0] beat_data;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= handshake;
    end
  end

  // The entry is taken with the first beat and kept for the second
  always_ff @(posedge clk) begin
    beat_second <= second;
    if (allocate) begin
      beat_entry <= free_entry;
    end
  end

  rvc_icg u_beat_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (1'b0),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_addr <= evict_addr;
    beat_data <= evict_data;
  end

  // ---------------------------------------------------------------------
  // Way from the predictor, one cycle after the request

  logic [ENTRIES-1:0] beat_onehot;
  logic way_pending;
  logic [INDEX_W-1:0] way_entry;

  assign beat_onehot = entry_decode(beat_entry);
  assign way_request = beat_valid & ~beat_second;
  assign way_request_set = beat_addr[SET_W-1:0];

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      way_pending <= 1'b0;
    end else begin
      way_pending <= way_request;
    end
  end

  always_ff @(posedge clk) begin
    way_entry <= beat_entry;
    if (way_pending) begin
      entry_way[way_entry] <= way_answer;
    end
  end

  // Line addresses, written with the first beat
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_addr
    logic addr_clk;
    logic [LINE_ADDR_W-1:0] addr_q;

    rvc_icg u_addr_gate (
      .clk         (clk),
      .enable      (way_request & beat_onehot[e]),
      .test_enable (1'b0),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= beat_addr;
    end

    assign entry_addr[e] = addr_q;
  end

  // ---------------------------------------------------------------------
  // Install order

  logic [INDEX_W-1:0] order [ENTRIES];
  logic [INDEX_W-1:0] order_write;
  logic [INDEX_W-1:0] order_read;
  logic [INDEX_W:0] order_count;
  logic push;
  logic pop;
  logic head_valid;
  logic [INDEX_W-1:0] head;
  logic [ENTRIES-1:0] head_onehot;
  logic head_pending;
  logic head_written;
  logic head_taken;
  logic head_doomed;
  logic head_matched;
  logic [ENTRIES-1:0] take_onehot;

  assign push = beat_valid & beat_second;
  assign head_taken = |(head_onehot & is_taken);

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (push) begin
        order_write <= order_write + INDEX_W'(1);
      end
      if (pop) begin
        order_read <= order_read + INDEX_W'(1);
      end
      order_count <= order_count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order[order_write] <= beat_entry;
    end
  end

  // Keep the head in registers, so that its state is read without the
  // queue's read mux in the way
  logic [INDEX_W-1:0] order_second;
  logic head_empty_after_pop;
  logic [INDEX_W-1:0] head_next;

  assign order_second = order[order_read + INDEX_W'(1)];
  assign head_empty_after_pop = order_count == (INDEX_W + 1)'(pop);

  always_comb begin
    if (head_empty_after_pop) begin
      head_next = beat_entry;
    end else if (pop) begin
      head_next = order_second;
    end else begin
      head_next = head;
    end
  end

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      head_valid <= 1'b0;
      head_onehot <= '0;
    end else begin
      head_valid <= ~head_empty_after_pop | push;
      head_onehot <= (~head_empty_after_pop | push) ? entry_decode(head_next) : '0;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  // Register the pending and doomed bits of the next head, so that the
  // install request leaves flops. The head itself is the only entry that
  // a pop changes, so both are formed without the pop.
  logic [ENTRIES-1:0] pending_after;
  logic [ENTRIES-1:0] doomed_after;
  logic [ENTRIES-1:0] unwritten_after;
  logic [HOLD_DEPTH-1:0] hold_valid_next;
  logic [INDEX_W-1:0] hold_entry_next [HOLD_DEPTH];
  logic [ENTRIES-1:0] second_onehot;
  logic head_pending_next;
  logic head_doomed_next;
  logic head_written_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending_after[e] = (is_pending[e] & ~take_onehot[e]) | (push & beat_onehot[e]);
      doomed_after[e] = (push & beat_onehot[e]) ? ~link_up : doomed[e];
      unwritten_after[e] = 1'b0;
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        unwritten_after[e] = unwritten_after[e] | (hold_valid_next[k] & (hold_entry_next[k] == INDEX_W'(e)));
      end
    end
  end

  assign second_onehot = entry_decode(order_second);

  always_comb begin
    if (head_empty_after_pop) begin
      head_pending_next = push;
      head_doomed_next = push & ~link_up;
      head_written_next = ~|(beat_onehot & unwritten_after);
    end else if (pop) begin
      head_pending_next = |(second_onehot & pending_after);
      head_doomed_next = |(second_onehot & doomed_after);
      head_written_next = ~|(second_onehot & unwritten_after);
    end else begin
      head_pending_next = |(head_onehot & pending_after);
      head_doomed_next = |(head_onehot & doomed_after);
      head_written_next = ~|(head_onehot & unwritten_after);
    end
  end

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      head_pending <= 1'b0;
      head_doomed <= 1'b0;
      head_written <= 1'b0;
    end else begin
      head_pending <= head_pending_next;
      head_doomed <= head_doomed_next;
      head_written <= head_written_next;
    end
  end

  // ---------------------------------------------------------------------
  // Install staging: the head line is read ahead of its request

  logic stage_started;
  logic [1:0] stage_have;
  logic [1:0] stage_reading;
  logic stage_start;
  logic stage_need;
  logic stage_beat;
  logic stage_read;
  logic stage_arrive;
  logic stage_arrive_beat;
  logic [LINE_ADDR_W-1:0] stage_addr;
  logic [WAY_W-1:0] stage_way;
  logic [BEAT_BITS-1:0] stage_low;
  logic [BEAT_BITS-1:0] stage_high;
  logic drop;
  logic commit;
  logic [ENTRIES-1:0] match2;
  logic write_now;
  logic [BEAT_BITS-1:0] ram_rdata;
  logic [WAY_W-1:0] head_way;
  logic [LINE_ADDR_W-1:0] head_addr;

  logic stage_first;
  logic stage_started_next;
  logic [1:0] stage_have_next;
  logic [1:0] stage_reading_next;
  logic stage_beat_next;
  logic stage_need_q;

  // Read the first beat in the start cycle. A start cycle never pops.
  assign stage_first = head_pending & head_written & ~head_doomed & link_up & ~stage_started;
  assign stage_start = stage_first & ~pop;
  assign stage_beat = stage_have[0] | stage_reading[0];
  assign stage_need = stage_need_q & link_up;

  // Drop a taken line, or any line while the link is down or accepted
  // while it was down. A dropped pending line stays readable until the
  // probes that matched it have resolved.
  assign drop = head_valid & (head_taken | (head_pending & (head_doomed | ~link_up)));

  assign inst_valid = stage_started & (&stage_have) & head_pending & ~head_doomed & link_up & ~head_matched & ~update_full;
  assign commit = inst_valid & inst_ready;
  assign pop = drop | commit;

  always_comb begin
    logic [ENTRIES-1:0] column;
    for (int b = 0; b < WAY_W; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        column[e] = head_onehot[e] & entry_way[e][b];
      end
      head_way[b] = |column;
    end
    for (int b = 0; b < LINE_ADDR_W; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        column[e] = head_onehot[e] & entry_addr[e][b];
      end
      head_addr[b] = |column;
    end
  end

  always_comb begin
    stage_started_next = stage_started | stage_start;
    stage_have_next = stage_have;
    stage_reading_next = stage_reading;
    if (stage_read) begin
      stage_reading_next[stage_beat] = 1'b1;
    end
    if (stage_arrive) begin
      stage_reading_next[stage_arrive_beat] = 1'b0;
      stage_have_next[stage_arrive_beat] = 1'b1;
    end
    if (pop) begin
      stage_started_next = 1'b0;
      stage_have_next = '0;
      stage_reading_next = '0;
    end
    stage_beat_next = stage_have_next[0] | stage_reading_next[0];
  end

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      stage_started <= 1'b0;
      stage_have <= '0;
      stage_reading <= '0;
      stage_arrive <= 1'b0;
    end else begin
      stage_started <= stage_started_next;
      stage_have <= stage_have_next;
      stage_reading <= stage_reading_next;
      stage_arrive <= stage_read & ~pop;
    end
  end

  // Decide the next staging read a cycle ahead, so that the buffer's address
  // select starts from flops. Only link_up is left to the cycle itself.
  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      stage_need_q <= 1'b0;
    end else begin
      stage_need_q <= (stage_started_next | (head_pending_next & head_written_next & ~head_doomed_next))
                      & ~(stage_have_next[stage_beat_next] | stage_reading_next[stage_beat_next]);
    end
  end

  always_ff @(posedge clk) begin
    stage_arrive_beat <= stage_beat;
  end

  logic stage_info_clk;
  logic stage_low_clk;
  logic stage_high_clk;

  rvc_icg u_stage_info_gate (
    .clk         (clk),
    .enable      (stage_start),
    .test_enable (1'b0),
    .gated_clk   (stage_info_clk)
  );

  always_ff @(posedge stage_info_clk) begin
    stage_addr <= head_addr;
    stage_way <= head_way;
  end

  rvc_icg u_stage_low_gate (
    .clk         (clk),
    .enable      (stage_arrive & ~stage_arrive_beat),
    .test_enable (1'b0),
    .gated_clk   (stage_low_clk)
  );

  rvc_icg u_stage_high_gate (
    .clk         (clk),
    .enable      (stage_arrive & stage_arrive_beat),
    .test_enable (1'b0),
    .gated_clk   (stage_high_clk)
  );

  always_ff @(posedge stage_low_clk) begin
    stage_low <= ram_rdata;
  end

  always_ff @(posedge stage_high_clk) begin
    stage_high <= ram_rdata;
  end

  assign inst_entry = head;
  assign inst_way = stage_way;
  assign inst_addr = stage_addr;
  assign inst_data = {stage_high, stage_low};

  assign commit_valid = commit;
  assign commit_set = stage_addr[SET_W-1:0];
  assign commit_way = stage_way;
  assign commit_ptag = partial_tag(stage_addr);

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      ev_dropped_eviction <= 1'b0;
    end else begin
      ev_dropped_eviction <= drop;
    end
  end

  // ---------------------------------------------------------------------
  // Eviction buffer: staging reads first, then answer reads, then beat writes

  // A beat that loses the port to a read waits in the hold queue and is
  // written ahead of the beat behind it. A staging read may leave at most one
  // beat there. An answer read takes an idle cycle, or after a short wait the
  // cycle of a new beat, and it may fill the queue. With the queue full the
  // oldest held beat must go, because the port register may take a beat in
  // this cycle. The second beat of a line accepted while the link is down is
  // not written, because such a line is dropped and matches no probe.
  logic beat_need;
  logic [1:0] read_wait;
  logic read_patient;
  logic read_steal;
  logic read_clash;
  logic [HOLD_DEPTH-1:0] hold_valid;
  logic hold_second [HOLD_DEPTH];
  logic [INDEX_W-1:0] hold_entry [HOLD_DEPTH];
  logic [BEAT_BITS-1:0] hold_data [HOLD_DEPTH];
  logic hold_force;
  logic stage_allow;
  logic answer_read;
  logic hold_pop;
  logic hold_push;
  logic [1:0] hold_count;
  logic [1:0] hold_place;
  logic [HOLD_DEPTH-1:0] hold_load;
  logic [HOLD_DEPTH-1:0] hold_take_beat;

  assign beat_need = beat_valid & (~beat_second | link_up);
  assign hold_force = beat_need & hold_valid[HOLD_DEPTH-1];
  assign stage_allow = ~hold_valid[1] & ~(hold_valid[0] & beat_need);
  assign stage_read = stage_need & stage_allow;
  assign read_steal = read_patient & beat_need & ~hold_valid[HOLD_DEPTH-1] & ~read_clash;
  assign read_ready = ~stage_read & ((~beat_need & ~hold_valid[0]) | read_steal);
  assign answer_read = read_valid & read_ready;

  // Keep a read behind any held beat of its own line
  always_comb begin
    read_clash = 1'b0;
    for (int k = 0; k < HOLD_DEPTH - 1; k++) begin
      read_clash = read_clash | (hold_valid[k] & (hold_entry[k] == read_line));
    end
  end

  // Let an answer read wait two cycles for an idle cycle before it takes a
  // new beat's, so that its held beats do not hold off the next staging read
  // while the buffer is full
  always_ff @(posedge clk) begin
    if (!state_rst_n || !read_valid || answer_read) begin
      read_wait <= '0;
    end else if (!read_patient) begin
      read_wait <= read_wait + 2'd1;
    end
  end

  assign read_patient = read_wait == 2'(READ_PATIENCE);

  assign write_now = ~stage_read & ~answer_read & (hold_valid[0] | beat_need);
  assign hold_pop = write_now & hold_valid[0];
  assign hold_push = beat_need & (hold_valid[0] | stage_read | answer_read);

  // Shift the queue down on a write, and add a beat behind the last one
  assign hold_count = 2'(hold_valid[0]) + 2'(hold_valid[1]) + 2'(hold_valid[2]);
  assign hold_place = hold_count - 2'(hold_pop);

  always_comb begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      hold_take_beat[k] = hold_push & (hold_place == 2'(k));
      hold_load[k] = hold_take_beat[k];
      if (k < HOLD_DEPTH - 1) begin
        hold_load[k] = hold_take_beat[k] | (hold_pop & hold_valid[k + 1]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      hold_valid_next[k] = 2'(k) < hold_place + 2'(hold_push);
      hold_entry_next[k] = hold_entry[k];
      if (hold_take_beat[k]) begin
        hold_entry_next[k] = beat_entry;
      end else if (hold_load[k] && k < HOLD_DEPTH - 1) begin
        hold_entry_next[k] = hold_entry[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // Each place takes a new beat or the one above it, the last only a new beat
  logic hold_second_in [HOLD_DEPTH];
  logic [BEAT_BITS-1:0] hold_data_in [HOLD_DEPTH];

  always_comb begin
    for (int k = 0; k < HOLD_DEPTH - 1; k++) begin
      hold_second_in[k] = hold_take_beat[k] ? beat_second : hold_second[k + 1];
      hold_data_in[k] = hold_take_beat[k] ? beat_data : hold_data[k + 1];
    end
    hold_second_in[HOLD_DEPTH - 1] = beat_second;
    hold_data_in[HOLD_DEPTH - 1] = beat_data;
  end

  for (genvar k = 0; k < HOLD_DEPTH; k++) begin : g_hold
    logic hold_clk;
    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (hold_load[k]) begin
        hold_second[k] <= hold_second_in[k];
        hold_entry[k] <= hold_entry_next[k];
      end
    end

    rvc_icg u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[k]),
      .test_enable (1'b0),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      data_q <= hold_data_in[k];
    end

    assign hold_data[k] = data_q;
  end

  logic ram_ce;
  logic [5:0] ram_addr;
  logic [BEAT_BITS-1:0] ram_wdata;

  assign ram_ce = answer_read | stage_read | hold_valid[0] | beat_need;
  assign ram_wdata = hold_valid[0] ? hold_data[0] : beat_data;

  always_comb begin
    if (answer_read) begin
      ram_addr = {read_line, read_beat};
    end else if (stage_read) begin
      ram_addr = {head, stage_beat};
    end else if (hold_valid[0]) begin
      ram_addr = {hold_entry[0], hold_second[0]};
    end else begin
      ram_addr = {beat_entry, beat_second};
    end
  end

  rvc_sram_line u_buffer (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_now),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign read_data = ram_rdata;

  // ---------------------------------------------------------------------
  // Cycle 1 match against pending and committed lines

  logic [ENTRIES-1:0] match1;
  logic [ENTRIES-1:0] uncommitted2;
  logic [ENTRIES-1:0] committed2;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match1[e] = match_valid & ((is_pending[e] & ~doomed[e]) | is_committed[e]) & (entry_addr[e] == match_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      match2 <= '0;
    end else begin
      match2 <= match1;
    end
  end

  // Register the head's match against the current head. A new head has
  // not started staging in its first cycle, so its request waits anyway.
  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      head_matched <= 1'b0;
    end else begin
      head_matched <= |(head_onehot & match1);
    end
  end

  // Cycle 2: the state now decides, so a commit at the end of cycle 1 counts
  assign uncommitted2 = match2 & (is_pending | is_taken);
  assign committed2 = match2 & is_committed;

  rvc_pick #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_uncommitted_pick (
    .request (uncommitted2),
    .grant   (),
    .index   (match_uncommitted_entry),
    .any     (match_uncommitted)
  );

  rvc_pick #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_committed_pick (
    .request (committed2),
    .grant   (),
    .index   (match_committed_entry),
    .any     (match_committed)
  );

  // ---------------------------------------------------------------------
  // Entry updates

  logic [ENTRIES-1:0] done_onehot;
  logic [ENTRIES-1:0] read_done_onehot;
  logic [2:0] state_next [ENTRIES];
  logic [1:0] readers_next [ENTRIES];
  logic [ENTRIES-1:0] queued_next;
  logic [ENTRIES-1:0] doomed_next;

  assign take_onehot = take_valid ? entry_decode(take_entry) : '0;
  assign done_onehot = inst_done_valid ? entry_decode(inst_done_entry) : '0;
  assign read_done_onehot = read_done_valid ? entry_decode(read_done_line) : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = state[e];
      readers_next[e] = readers[e] + 2'(take_onehot[e]) - 2'(read_done_onehot[e]);
      queued_next[e] = queued[e];
      doomed_next[e] = doomed[e];

      case (state[e])
        ENTRY_FREE: begin
          if (way_request && beat_onehot[e]) begin
            state_next[e] = ENTRY_FILL;
          end
        end
        ENTRY_FILL: begin
          if (push && beat_onehot[e]) begin
            state_next[e] = ENTRY_PENDING;
            queued_next[e] = 1'b1;
            doomed_next[e] = ~link_up;
          end
        end
        ENTRY_PENDING: begin
          if (take_onehot[e] || (drop && head_onehot[e])) begin
            state_next[e] = ENTRY_TAKEN;
          end else if (commit && head_onehot[e]) begin
            state_next[e] = ENTRY_COMMITTED;
          end
        end
        ENTRY_TAKEN: begin
          if (readers[e] == '0 && !queued[e] && !match2[e]) begin
            state_next[e] = ENTRY_FREE;
          end
        end
        ENTRY_COMMITTED: begin
          if (done_onehot[e]) begin
            state_next[e] = ENTRY_FREE;
          end
        end
        default: begin
          state_next[e] = ENTRY_FREE;
        end
      endcase

      if (pop && head_onehot[e]) begin
        queued_next[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      queued <= '0;
      doomed <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= ENTRY_FREE;
        readers[e] <= '0;
      end
    end else begin
      queued <= queued_next;
      doomed <= doomed_next;
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= state_next[e];
        readers[e] <= readers_next[e];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Preselect the next free line

  logic [ENTRIES-1:0] free_request;
  logic [INDEX_W-1:0] free_index;
  logic free_any;

  // The entry of a first beat turns to fill one cycle late, and no first
  // beat can follow in that cycle, so keep it out here
  assign free_request = is_free & (way_request ? ~beat_onehot : '1);

  rvc_pick #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_free_pick (
    .request (free_request),
    .grant   (),
    .index   (free_index),
    .any     (free_any)
  );

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_any;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= free_index;
  end

  // ---------------------------------------------------------------------
  // Lines in the buffer

  logic [INDEX_W:0] used_count;

  rvc_count #(
    .WIDTH   (ENTRIES),
    .COUNT_W (INDEX_W + 1)
  ) u_used_count (
    .bits  (~is_free),
    .count (used_count)
  );

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      st_evict_lines <= '0;
    end else begin
      st_evict_lines <= 8'(used_count);
    end
  end

  // ---------------------------------------------------------------------
  // Checks

  always_ff @(posedge clk) begin
    if (state_rst_n && way_request) begin
      assert ((beat_onehot & is_free) != '0);
    end
    if (state_rst_n && take_valid) begin
      assert ((take_onehot & (is_pending | is_taken)) != '0);
    end
    if (state_rst_n && inst_done_valid) begin
      assert ((done_onehot & is_committed) != '0);
    end
    if (state_rst_n) begin
      assert (head_pending == |(head_onehot & is_pending));
      assert (head_doomed == |(head_onehot & doomed));
    end
    if (state_rst_n && stage_started) begin
      assert (head_matched == |(head_onehot & match2));
    end
    if (state_rst_n && stage_first) begin
      assert (!pop);
    end
    if (state_rst_n) begin
      assert (stage_need == (link_up & (stage_started | stage_first) & ~(stage_have[stage_beat] | stage_reading[stage_beat])));
    end
    if (state_rst_n && stage_read) begin
      assert (!(beat_need && beat_entry == head));
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        assert (!(hold_valid[k] && hold_entry[k] == head));
      end
    end
    if (state_rst_n && answer_read) begin
      assert (!(beat_need && beat_entry == read_line));
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        assert (!(hold_valid[k] && hold_entry[k] == read_line));
      end
    end
    if (state_rst_n && stage_started && (&stage_have) && head_pending && !head_doomed && link_up && !head_matched && inst_ready) begin
      assert (!update_full);
    end
  end

endmodule
