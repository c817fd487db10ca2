// Return buffer and return port

module rvc_ret
  import rvc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,

  // answer commands
  input  logic answer_valid,
  input  logic answer_hit,
  input  logic answer_evict,
  input  logic [4:0] answer_line,
  input  logic [ID_W-1:0] answer_id,
  output logic answer_ready,

  // hit return data
  input  logic pkt_valid,
  input  logic [2:0] pkt_type,
  input  logic [LINE_BITS-1:0] pkt_data,
  input  logic write_valid,
  input  logic [4:0] write_line,

  // eviction buffer reads
  output logic evict_read_valid,
  output logic [4:0] evict_read_line,
  output logic evict_read_beat,
  input  logic evict_read_ready,
  input  logic [BEAT_BITS-1:0] evict_read_data,
  output logic evict_read_done_valid,
  output logic [4:0] evict_read_done_line,

  // slice return port
  output logic ret_valid,
  input  logic ret_ready,
  output logic [ID_W-1:0] ret_id,
  output logic ret_hit,
  output logic [BEAT_BITS-1:0] ret_data,
  output logic ret_last
);

  // Local reset copy, one cycle behind rst_n. Port gates keep rst_n itself.
  logic state_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------
  // Hit return staging, written to the buffer in two beats

  logic stage_clk;
  logic [LINE_BITS-1:0] stage;

  rvc_icg u_stage_gate (
    .clk         (clk),
    .enable      (pkt_valid & link_up & (pkt_type == RX_HIT)),
    .test_enable (1'b0),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= pkt_data;
  end

  logic write_pending;
  logic write_beat;
  logic [4:0] write_line_q;

  // ---------------------------------------------------------------------
  // Output slots: slot 0 is the port register

  logic slot0_valid;
  logic slot1_valid;
  logic [ID_W-1:0] slot1_id;
  logic slot1_hit;
  logic slot1_last;
  logic [BEAT_BITS-1:0] slot1_data;
  logic pop;
  logic [1:0] held;

  assign ret_valid = slot0_valid & rst_n;
  assign pop = ret_valid & ret_ready;

  // Count the slots without this cycle's transfer, so that ret_ready does
  // not reach the probe table. A miss still moves one per cycle because it
  // enters a slot in the cycle it is accepted.
  assign held = 2'(slot0_valid) + 2'(slot1_valid);

  // ---------------------------------------------------------------------
  // Accept: a miss needs one free slot or the spare, a hit from the return
  // buffer needs both slots and an idle buffer, and a hit from the eviction
  // buffer a place in its own queue. The slots stay shut while a line from
  // the eviction buffer waits to go out, so that its two beats get them.
  // The probe table frees a hit's return-buffer line when its answer is
  // accepted, so the second beat must be read in the next cycle, before a
  // later probe can take the line and have it written again.

  // A miss that cannot enter the slots waits in the spare. It keeps the
  // answers moving while the beats of a hit hold the slots, and it fills the
  // slot that a hit from the eviction buffer leaves empty in the cycle its
  // command enters the queue.
  logic spare_valid;
  logic [ID_W-1:0] spare_id;
  logic slots_open;
  logic spare_move;
  logic miss_direct;
  logic miss_spare;

  logic hit_active;
  logic [4:0] hit_line;
  logic [ID_W-1:0] hit_id;
  logic hit_second;
  logic queue_full;
  logic line_full;
  logic line_waiting;
  logic accept_miss;
  logic accept_hit;
  logic accept_evict;

  assign slots_open = ~hit_active & ~line_waiting & (held != 2'd2);

  always_comb begin
    if (answer_hit && answer_evict) begin
      answer_ready = ~queue_full;
    end else if (answer_hit) begin
      answer_ready = ~hit_active & ~line_waiting & (held == 2'd0) & ~write_pending;
    end else begin
      answer_ready = slots_open | ~spare_valid;
    end
  end

  assign accept_miss = answer_valid & answer_ready & ~answer_hit;
  assign accept_hit = answer_valid & answer_ready & answer_hit & ~answer_evict;
  assign accept_evict = answer_valid & answer_ready & answer_hit & answer_evict;

  // Move the spare ahead of a new miss. It stays put in the cycle a hit
  // from the return buffer is accepted, because both slots must then stay
  // free for the hit's beats.
  assign spare_move = spare_valid & slots_open & ~accept_hit;
  assign miss_direct = accept_miss & slots_open & ~spare_valid;
  assign miss_spare = accept_miss & ~miss_direct;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= miss_spare | (spare_valid & ~spare_move);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_spare) begin
      spare_id <= answer_id;
    end
  end

  // ---------------------------------------------------------------------
  // Return buffer: the second beat of a hit, then writes, then first beats

  logic buffer_second;
  logic buffer_write;
  logic buffer_first;
  logic buffer_ce;
  logic [5:0] buffer_addr;
  logic [BEAT_BITS-1:0] buffer_rdata;

  assign buffer_second = hit_active & ~hit_second;
  assign buffer_write = write_pending & ~buffer_second;
  assign buffer_first = accept_hit;
  assign buffer_ce = buffer_second | buffer_write | buffer_first;

  always_comb begin
    if (buffer_second) begin
      buffer_addr = {hit_line, 1'b1};
    end else if (buffer_write) begin
      buffer_addr = {write_line_q, write_beat};
    end else begin
      buffer_addr = {answer_line, 1'b0};
    end
  end

  rvc_sram_line u_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (buffer_write),
    .addr  (buffer_addr),
    .wdata (write_beat ? stage[LINE_BITS-1:BEAT_BITS] : stage[BEAT_BITS-1:0]),
    .rdata (buffer_rdata)
  );

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      write_pending <= 1'b0;
      write_beat <= 1'b0;
    end else if (write_valid) begin
      write_pending <= 1'b1;
      write_beat <= 1'b0;
    end else if (buffer_write) begin
      write_pending <= ~write_beat;
      write_beat <= ~write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_line_q <= write_line;
    end
  end

  // ---------------------------------------------------------------------
  // Hit from the return buffer in progress

  logic arrive_valid;
  logic arrive_beat;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      hit_active <= 1'b0;
      hit_second <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (accept_hit) begin
        hit_active <= 1'b1;
        hit_second <= 1'b0;
      end else if (buffer_second) begin
        hit_second <= 1'b1;
      end else if (arrive_valid && arrive_beat) begin
        hit_active <= 1'b0;
      end
      arrive_valid <= buffer_first | buffer_second;
    end
  end

  always_ff @(posedge clk) begin
    arrive_beat <= buffer_second;
    if (accept_hit) begin
      hit_line <= answer_line;
      hit_id <= answer_id;
    end
  end

  // ---------------------------------------------------------------------
  // Hits from the eviction buffer: a queue of line and id, served in order

  // Keep a place for every line of the eviction buffer. A taken line stays
  // in the buffer until its hit has read it, so lines taken once can never
  // fill the queue, however long the buffer's port keeps them waiting.
  localparam int QUEUE_DEPTH = EVICT_LINES;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  logic [4:0] queue_line [QUEUE_DEPTH];
  logic [ID_W-1:0] queue_id [QUEUE_DEPTH];
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W:0] queue_count;
  logic queue_empty;
  logic queue_single;
  logic queue_pop;
  logic inject;

  assign queue_full = queue_count == (QUEUE_W + 1)'(QUEUE_DEPTH);
  assign queue_empty = queue_count == '0;
  assign queue_single = queue_count == (QUEUE_W + 1)'(1);

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (accept_evict) begin
        queue_write <= queue_write + QUEUE_W'(1);
      end
      if (queue_pop) begin
        queue_read <= queue_read + QUEUE_W'(1);
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(accept_evict) - (QUEUE_W + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_evict) begin
      queue_line[queue_write] <= answer_line;
      queue_id[queue_write] <= answer_id;
    end
  end

  // Read both beats of the oldest line into the line registers. The read
  // request leaves flops, because it reaches the eviction buffer's address
  // select in the other unit.
  logic [1:0] read_sent;
  logic [1:0] read_sent_next;
  logic read_request_next;
  logic evict_grant;

  assign evict_grant = evict_read_valid & evict_read_ready;
  assign queue_pop = inject;

  always_comb begin
    read_sent_next = read_sent;
    if (evict_grant) begin
      read_sent_next[evict_read_beat] = 1'b1;
    end
    if (inject) begin
      read_sent_next = '0;
    end
  end

  // Form the count test and the next head without the pop's adder, because
  // the pop comes from ret_ready
  assign read_request_next = (accept_evict | ~(queue_empty | (queue_single & queue_pop))) & ~read_sent_next[1];

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      read_sent <= '0;
      evict_read_valid <= 1'b0;
    end else begin
      read_sent <= read_sent_next;
      evict_read_valid <= read_request_next;
    end
  end

  // A line accepted into an empty queue is read from the command itself
  logic [4:0] head_line;
  logic [4:0] second_line;
  logic head_bypass;
  logic [4:0] head_line_next;

  assign head_line = queue_line[queue_read];
  assign second_line = queue_line[queue_read + QUEUE_W'(1)];
  assign head_bypass = accept_evict & (queue_pop ? queue_single : queue_empty);

  always_comb begin
    if (head_bypass) begin
      head_line_next = answer_line;
    end else if (queue_pop) begin
      head_line_next = second_line;
    end else begin
      head_line_next = head_line;
    end
  end

  always_ff @(posedge clk) begin
    evict_read_beat <= read_sent_next[0];
    evict_read_line <= head_line_next;
  end

  // The line may be reused once both beats are read
  assign evict_read_done_valid = evict_grant & evict_read_beat;
  assign evict_read_done_line = evict_read_line;

  // Line registers, loaded the cycle after each read
  logic line_arrive;
  logic line_arrive_beat;
  logic line_low_clk;
  logic line_high_clk;
  logic [BEAT_BITS-1:0] line_low;
  logic [BEAT_BITS-1:0] line_high;

  // The high beat goes out as it arrives when the slots are free, and
  // waits in its register otherwise
  assign line_waiting = line_full | (line_arrive & line_arrive_beat);

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      line_arrive <= 1'b0;
      line_full <= 1'b0;
    end else begin
      line_arrive <= evict_grant;
      line_full <= line_waiting & ~inject;
    end
  end

  always_ff @(posedge clk) begin
    line_arrive_beat <= evict_read_beat;
  end

  rvc_icg u_line_low_gate (
    .clk         (clk),
    .enable      (line_arrive & ~line_arrive_beat),
    .test_enable (1'b0),
    .gated_clk   (line_low_clk)
  );

  rvc_icg u_line_high_gate (
    .clk         (clk),
    .enable      (line_arrive & line_arrive_beat & ~inject),
    .test_enable (1'b0),
    .gated_clk   (line_high_clk)
  );

  always_ff @(posedge line_low_clk) begin
    line_low <= evict_read_data;
  end

  always_ff @(posedge line_high_clk) begin
    line_high <= evict_read_data;
  end

  // Both beats enter the slots together once they are empty, so nothing
  // comes between them
  logic [BEAT_BITS-1:0] line_second;

  assign inject = line_waiting & ~hit_active & ~slot1_valid & (~slot0_valid | pop);
  assign line_second = line_full ? line_high : evict_read_data;

  // ---------------------------------------------------------------------
  // Slot updates

  logic in_valid;
  logic [ID_W-1:0] in_id;
  logic in_hit;
  logic in_last;
  logic [BEAT_BITS-1:0] in_data;
  logic slot0_load;
  logic slot0_from_slot1;
  logic slot1_load;

  assign in_valid = miss_direct | spare_move | arrive_valid;
  assign in_hit = arrive_valid;
  assign in_last = ~arrive_valid | arrive_beat;
  assign in_data = arrive_valid ? buffer_rdata : '0;

  always_comb begin
    if (spare_move) begin
      in_id = spare_id;
    end else if (miss_direct) begin
      in_id = answer_id;
    end else begin
      in_id = hit_id;
    end
  end

  assign slot0_from_slot1 = pop & slot1_valid;
  assign slot0_load = inject | slot0_from_slot1 | (in_valid & (~slot0_valid | pop));
  assign slot1_load = inject | (in_valid & slot0_valid & (slot1_valid | ~pop));

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      if (slot0_load) begin
        slot0_valid <= 1'b1;
      end else if (pop) begin
        slot0_valid <= 1'b0;
      end
      if (slot1_load) begin
        slot1_valid <= 1'b1;
      end else if (pop) begin
        slot1_valid <= 1'b0;
      end
    end
  end

  logic slot0_clk;
  logic slot1_clk;

  rvc_icg u_slot0_gate (
    .clk         (clk),
    .enable      (slot0_load),
    .test_enable (1'b0),
    .gated_clk   (slot0_clk)
  );

  rvc_icg u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_load),
    .test_enable (1'b0),
    .gated_clk   (slot1_clk)
  );

  logic [ID_W-1:0] line_id;

  assign line_id = queue_id[queue_read];

  always_ff @(posedge slot0_clk) begin
    if (inject) begin
      ret_id <= line_id;
      ret_data <= line_low;
    end else if (slot0_from_slot1) begin
      ret_id <= slot1_id;
      ret_data <= slot1_data;
    end else begin
      ret_id <= in_id;
      ret_data <= in_data;
    end
  end

  // Reset the port control bits, which sit outside the slot-0 gate
  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      ret_hit <= 1'b0;
      ret_last <= 1'b0;
    end else if (inject) begin
      ret_hit <= 1'b1;
      ret_last <= 1'b0;
    end else if (slot0_load) begin
      ret_hit <= slot0_from_slot1 ? slot1_hit : in_hit;
      ret_last <= slot0_from_slot1 ? slot1_last : in_last;
    end
  end

  always_ff @(posedge slot1_clk) begin
    if (inject) begin
      slot1_id <= line_id;
      slot1_hit <= 1'b1;
      slot1_last <= 1'b1;
      slot1_data <= line_second;
    end else begin
      slot1_id <= in_id;
      slot1_hit <= in_hit;
      slot1_last <= in_last;
      slot1_data <= in_data;
    end
  end

  // ---------------------------------------------------------------------
  // Checks

  always_ff @(posedge clk) begin
    if (state_rst_n && in_valid) begin
      assert (!(slot0_valid && slot1_valid && !pop));
      assert (!((miss_direct || spare_move) && arrive_valid));
      assert (!(miss_direct && spare_move));
      assert (!inject);
    end
    if (state_rst_n && accept_evict) begin
      assert (!queue_full);
    end
    if (state_rst_n && evict_read_valid) begin
      assert (queue_count != '0 && !line_waiting);
    end
  end

endmodule
