// Paignton-RVC LLC slice model

module rvc_slice_model (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [41:0]  evict_addr,
  output logic [255:0] evict_data,
  output logic         evict_last,
  output logic         probe_valid,
  input  logic         probe_ready,
  output logic [41:0]  probe_addr,
  output logic [7:0]   probe_id,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [7:0]   ret_id,
  input  logic         ret_hit,
  input  logic [255:0] ret_data,
  input  logic         ret_last
);
  import rvc_tb_pkg::*;

  // knobs set by the tests
  bit hold = 0;
  int ret_ready_pct = 100;
  bit random_traffic = 0;
  int evict_pct = 30;
  int probe_pct = 40;
  int dup_pct = 0;
  bit break_contract = 0;

  stream_e stream = STREAM_OFF;
  line_t stride_next;
  bit evict_stream = 0;
  int stream_pct = 100;
  int stream_sets[$];
  logic [15:0] stream_tags = 16'hFFFE;
  line_t alias_sources[$];

  // request queues
  line_t evict_q[$];
  line_t probe_q[$];
  line_t pool[$];
  line_t owned_q[$];
  logic [1:0] framing_next = 2'b00;

  // port state
  bit evict_active = 0;
  int evict_beat = 0;
  line_t evict_line;
  line_t evict_junk;
  logic [1:0] evict_framing = 2'b00;
  bit probe_active = 0;
  line_t probe_line;
  logic [7:0] probe_tag_id;
  int id_next = 0;

  // answer state
  bit second_due = 0;
  int second_serial = 0;
  bit ret_waiting = 0;
  logic [7:0] held_id;
  logic held_hit;
  logic [255:0] held_data;
  logic held_last;

  // eviction buffer bound for the first-beat ready rule
  bit stall_check = 0;
  int stall_disturb = 0;
  int stall_accepted = 0;
  int stall_done = 0;
  int stall_drops = 0;
  int done_seen = 0;
  longint done_newest = -1;

  function automatic void arm_stall_check();
    while (done_seen < install_done_edges.size()) done_seen++;
    stall_check = 1;
    stall_disturb = disturb_count;
    stall_accepted = counts.lines_accepted;
    stall_done = done_seen;
    stall_drops = drop_accept_edges.size();
  endfunction

  // A dropped line may keep its place until the installs in front of it have left,
  // so it counts as free only once a later line's install is through.
  function automatic int lines_held();
    int freed;
    while (done_seen < install_done_edges.size() && install_done_edges[done_seen] <= cyc - 4) begin
      if (install_done_accepts[done_seen] > done_newest) done_newest = install_done_accepts[done_seen];
      done_seen++;
    end
    freed = 0;
    for (int i = stall_drops; i < drop_accept_edges.size(); i++)
      if (drop_accept_edges[i] < done_newest) freed++;
    return (counts.lines_accepted - stall_accepted) - (done_seen - stall_done) - freed;
  endfunction

  // answer latencies, kept while log_answers is set
  bit log_answers = 0;
  line_t logged_lines[$];
  bit logged_hits[$];
  longint logged_handshakes[$];
  int logged_latencies[$];

  // reset tracking
  int reset_cycles = 0;
  int active_cycles = 0;
  bit in_reset = 0;

  // lost probe slots
  bit measure_slots = 0;
  int slot_cycles = 0;
  int lost_slots = 0;
  int stall_cycles = 0;
  longint last_probe_accept = -1;
  longint last_evict_accept = -1;

  function automatic void req_evict(line_t a);
    evict_q.push_back(a);
  endfunction

  function automatic void req_probe(line_t a);
    touch_line(a);
    probe_q.push_back(a);
  endfunction

  function automatic void add_pool(line_t a);
    pool.push_back(a);
  endfunction

  function automatic void clear_pool();
    pool.delete();
  endfunction

  function automatic void add_owned(line_t a);
    owned_q.push_back(a);
  endfunction

  function automatic void req_evict_first(line_t a);
    evict_q.push_front(a);
  endfunction

  function automatic void req_probe_first(line_t a);
    touch_line(a);
    probe_q.push_front(a);
  endfunction

  function automatic bit quiet();
    return !evict_active && !probe_active && evict_q.size() == 0 && probe_q.size() == 0 &&
           outstanding.size() == 0 && !second_due;
  endfunction

  function automatic int alloc_id();
    for (int i = 0; i < 256; i++) begin
      int id;
      id = (id_next + i) % 256;
      if (id_serial[id] == -1) begin
        id_next = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  // a probe address that the mirror is known not to hold
  function automatic bit filter_miss_safe(line_t a);
    int s;
    logic [3:0] pt;
    s = set_of(a);
    if (set_unknown_pending[s] > 0) return 0;
    if (lines.exists(a) && (lines[a].state != ST_MEM || lines[a].outstanding > 0)) return 0;
    pt = partial_tag(a);
    for (int w = 0; w < WAYS; w++) begin
      int key;
      key = slot_key(s, w);
      if (!mirror_hist.exists(key)) continue;
      for (int i = 0; i < mirror_hist[key].size(); i++) begin
        if (mirror_hist[key][i].resolved && !mirror_hist[key][i].written) continue;
        if (mirror_hist[key][i].ptag == pt) return 0;
      end
    end
    return 1;
  endfunction

  function automatic line_t stream_address();
    line_t a;
    for (int tries = 0; tries < 64; tries++) begin
      if (stream == STREAM_RANDOM) a = random_line(rnd_below(SETS));
      else if (stream == STREAM_ALIAS) begin
        rng_state = xorshift(rng_state);
        a = alias_from_seed(alias_sources[rnd_below(alias_sources.size())], rng_state);
        if (!lines.exists(a)) return a;
        continue;
      end else if (stream == STREAM_SETS) begin
        a = random_line(stream_sets[rnd_below(stream_sets.size())]);
        if (!stream_tags[partial_tag(a)]) continue;
      end else begin
        a = stride_next;
        stride_next = stride_next + 42'd4;
      end
      if (filter_miss_safe(a)) return a;
    end
    return a;
  endfunction

  function automatic void pick_random_requests();
    if (!evict_active && evict_q.size() == 0 && pool.size() > 0 && chance(evict_pct)) begin
      for (int tries = 0; tries < 6; tries++) begin
        line_t a;
        a = pool[rnd_below(pool.size())];
        if (lines[a].state == ST_SLICE && lines[a].outstanding == 0 && !(probe_active && probe_line == a)) begin
          evict_q.push_back(a);
          break;
        end
      end
    end
    if (!probe_active && probe_q.size() == 0 && pool.size() > 0 && chance(probe_pct)) begin
      for (int tries = 0; tries < 6; tries++) begin
        line_t a;
        a = pool[rnd_below(pool.size())];
        if ((lines[a].state == ST_MEM || lines[a].state == ST_BLOCK) &&
            (lines[a].outstanding == 0 || chance(dup_pct))) begin
          probe_q.push_back(a);
          break;
        end
      end
    end
  endfunction

  // drive the inputs a fifth of a cycle after the edge
  function automatic void drive_step();
    if (in_reset && reset_cycles >= 4 && hold) withdraw_offers();
    if (!hold && random_traffic) pick_random_requests();
    while (!hold && evict_stream && !evict_active && evict_q.size() == 0 && owned_q.size() > 0) begin
      line_t a;
      a = owned_q.pop_front();
      if (lines[a].state == ST_SLICE && lines[a].outstanding == 0 && !(probe_active && probe_line == a)) evict_q.push_back(a);
    end
    if (!hold && stream != STREAM_OFF && !probe_active && probe_q.size() == 0 && (stream_pct >= 100 || chance(stream_pct))) begin
      line_t a;
      a = stream_address();
      if (!lines.exists(a) || lines[a].state != ST_SLICE) begin
        touch_line(a);
        probe_q.push_back(a);
      end
    end

    if (!evict_active && !hold && evict_q.size() > 0) begin
      line_t a;
      a = evict_q[0];
      if (lines[a].state != ST_SLICE || lines[a].outstanding != 0 || (probe_active && probe_line == a))
        fail($sformatf("bench: eviction of line %h that the slice does not own", a));
      void'(evict_q.pop_front());
      evict_line = a;
      evict_junk = {rnd(), rnd()};
      evict_active = 1;
      evict_beat = 0;
      evict_framing = framing_next;
      framing_next = 2'b00;
      lines[a].state = ST_EVICTING;
    end

    while (probe_q.size() > 0 && lines[probe_q[0]].state == ST_SLICE) void'(probe_q.pop_front());
    if (!probe_active && !hold && probe_q.size() > 0) begin
      line_t a;
      int id;
      a = probe_q[0];
      id = alloc_id();
      if (id >= 0 && (lines[a].state != ST_EVICTING || break_contract)) begin
        void'(probe_q.pop_front());
        probe_line = a;
        probe_tag_id = id[7:0];
        probe_active = 1;
        id_serial[id] = -2;
      end
    end

    evict_valid = evict_active;
    // the address is read on the first beat only, so the second carries another
    evict_addr = !evict_active ? '0 : (evict_beat == 0) ? evict_line : evict_junk;
    evict_last = evict_active ? ((evict_beat == 1) ^ evict_framing[evict_beat]) : 1'b0;
    evict_data = evict_active ? lines[evict_line].data[256*evict_beat+:256] : '0;
    probe_valid = probe_active;
    probe_addr = probe_active ? probe_line : '0;
    probe_id = probe_active ? probe_tag_id : '0;
    ret_ready = chance(ret_ready_pct);
  endfunction

  function automatic void accept_probe(longint at_edge);
    probe_rec_t p;
    line_t a;
    a = probe_line;
    touch_line(a);
    if (lines[a].state == ST_EVICTING)
      fail($sformatf("slice contract: probe of line %h taken while the line is on evict_ and not yet accepted", a));
    p.addr = a;
    p.id = probe_tag_id;
    p.handshake_edge = at_edge;
    p.follower = lines[a].outstanding > 0;
    p.strict = strict_followers;
    p.lost_ok = 0;
    p.disturb_at = disturb_count;
    p.data = lines[a].data;
    p.serial = ++probe_serial;
    // A duplicate probe still on the port when the first answer gave the slice its line
    // counts as a follower, and may get that line again or a miss.
    if (lines[a].state == ST_SLICE) begin
      p.outcome = EXP_EITHER;
      p.follower = 1;
    end else if (link_sure_down) p.outcome = EXP_MISS;
    else if (lines[a].state == ST_MEM) p.outcome = EXP_MISS;
    else if (lines[a].dropped) p.outcome = EXP_MISS;
    else if (!link_known_up || drop_pending || lines[a].uncertain || lines[a].overwritten) p.outcome = EXP_EITHER;
    else p.outcome = EXP_HIT;
    outstanding[p.serial] = p;
    id_serial[p.id] = p.serial;
    lines[a].outstanding++;
    lines[a].last_probe_edge = at_edge;
    counts.probes++;
    last_probe_accept = at_edge;
  endfunction

  function automatic void accept_line(longint at_edge);
    line_t a;
    a = evict_line;
    ref_line_accepted(a, at_edge);
    counts.lines_accepted++;
    last_evict_accept = at_edge;
  endfunction

  function automatic void finish_answer(int serial, bit hit);
    probe_rec_t p;
    line_t a;
    p = outstanding[serial];
    a = p.addr;
    outstanding.delete(serial);
    id_serial[p.id] = -1;
    lines[a].outstanding--;
    last_hit[a] = hit;
    if (hit) hit_count[a] = hit_count.exists(a) ? hit_count[a] + 1 : 1;
    if (hit) begin
      counts.hit_answers++;
      if (lines[a].state == ST_BLOCK && !lines[a].installed) begin
        counts.local_drops++;
        drop_accept_edges.push_back(lines[a].accept_edge);
        resolve_mirror(a, 0, 0);
      end
      if (lines[a].state != ST_SLICE) lines[a].state = ST_SLICE;
    end else begin
      counts.miss_answers++;
      if (p.follower) counts.follower_misses++;
      if (lines[a].state == ST_BLOCK || lines[a].state == ST_MEM) begin
        if (lines[a].state == ST_BLOCK && !lines[a].installed) resolve_mirror(a, 0, 0);
        lines[a].state = ST_SLICE;
        if (lines[a].outstanding == 0) begin
          lines[a].data = random_line_data();
          lines[a].version++;
        end
      end
    end
    if (lines[a].state == ST_SLICE && lines[a].outstanding == 0 && (evict_stream || stream != STREAM_OFF))
      owned_q.push_back(a);
  endfunction

  function automatic bit miss_allowed(probe_rec_t p);
    if (p.outcome != EXP_HIT) return 1;
    if (p.lost_ok) return 1;
    if (p.disturb_at != disturb_count) return 1;
    if (p.follower && !p.strict) return 1;
    if (lines[p.addr].overwritten) return 1;
    return 0;
  endfunction

  // name the line whose half a wrong beat carries, if the bench knows one
  function automatic string half_owner(bit second, line_t own);
    foreach (lines[a]) begin
      if (a != own && lines[a].data[256*second+:256] === ret_data)
        return $sformatf(", and match bytes %0d to %0d of line %h", 32 * second, 32 * second + 31, a);
    end
    return "";
  endfunction

  function automatic void take_answer_beat();
    if (second_due) begin
      probe_rec_t p;
      p = outstanding[second_serial];
      if (ret_id !== p.id || ret_hit !== 1'b1 || ret_last !== 1'b1)
        fail($sformatf("second beat of the hit for id %0d came as id %0d hit %b last %b", p.id, ret_id, ret_hit, ret_last));
      if (ret_data !== p.data[511:256])
        fail($sformatf("hit for line %h with id %0d: bytes 32 to 63 differ from the latest eviction%s", p.addr, p.id,
                       half_owner(1, p.addr)));
      second_due = 0;
      finish_answer(second_serial, 1);
      return;
    end
    if (id_serial[ret_id] < 0 || !outstanding.exists(id_serial[ret_id]))
      fail($sformatf("answer with id %0d, which no outstanding probe carries", ret_id));
    begin
      probe_rec_t p;
      int serial;
      serial = id_serial[ret_id];
      p = outstanding[serial];
      if (log_answers) begin
        logged_lines.push_back(p.addr);
        logged_hits.push_back(ret_hit);
        logged_handshakes.push_back(p.handshake_edge);
        logged_latencies.push_back(int'(cyc - p.handshake_edge));
      end
      if (ret_hit) begin
        if (ret_last) fail($sformatf("hit for id %0d in one beat", ret_id));
        if (p.outcome == EXP_MISS) fail($sformatf("hit for line %h, which the block cannot hold", p.addr));
        if (ret_data !== p.data[255:0])
          fail($sformatf("hit for line %h with id %0d: bytes 0 to 31 differ from the latest eviction%s", p.addr, ret_id,
                         half_owner(0, p.addr)));
        second_due = 1;
        second_serial = serial;
      end else begin
        if (ret_last !== 1'b1) fail($sformatf("miss for id %0d without ret_last", ret_id));
        if (ret_data !== '0) fail($sformatf("miss for id %0d with nonzero ret_data", ret_id));
        if (!miss_allowed(p)) fail($sformatf("miss for line %h, which is in the block and must hit", p.addr));
        finish_answer(serial, 0);
      end
    end
  endfunction

  // sample outputs late in the cycle, ahead of the next edge
  function automatic void sample_step();
    longint at_edge;
    bit core_up;
    at_edge = cyc + 1;
    core_up = !in_reset && active_cycles > 8;

    if (in_reset && reset_cycles >= 3) begin
      if (evict_ready) fail("evict_ready high in core reset");
      if (probe_ready) fail("probe_ready high in core reset");
      if (ret_valid) fail("ret_valid high in core reset");
    end

    if (ret_waiting && core_up) begin
      if (!ret_valid || ret_id !== held_id || ret_hit !== held_hit || ret_data !== held_data || ret_last !== held_last)
        fail("ret_ answer changed or withdrawn before ret_ready");
    end
    ret_waiting = 0;

    if (measure_slots && probe_valid && ret_ready) begin
      slot_cycles++;
      if (!probe_ready) lost_slots++;
    end
    if (probe_valid && !probe_ready) stall_cycles++;

    if (probe_valid && probe_ready) begin
      accept_probe(at_edge);
      probe_active = 0;
    end

    if (evict_valid && evict_ready) begin
      if (evict_beat == 0) evict_beat = 1;
      else begin
        accept_line(at_edge);
        evict_active = 0;
        evict_beat = 0;
      end
    end else if (evict_valid && evict_beat == 1 && core_up) begin
      fail("evict_ready low for a second beat");
    end else if (evict_valid && core_up && stall_check && stall_disturb == disturb_count) begin
      int held;
      held = lines_held();
      if (held < EVICT_LINES - 2)
        fail($sformatf("evict_ready low for a first beat with at most %0d lines in the eviction buffer", held));
    end

    // An answer for no outstanding probe in the first cycles of a reset comes from state that the reset has
    // not yet cleared, as at power-up, so it is not judged.
    if (ret_valid && ret_ready && !(in_reset && !second_due && id_serial[ret_id] < 0)) take_answer_beat();
    else if (ret_valid) begin
      ret_waiting = 1;
      held_id = ret_id;
      held_hit = ret_hit;
      held_data = ret_data;
      held_last = ret_last;
    end
  endfunction

  // offers may be dropped in reset, and a line restarts from its first beat
  function automatic void withdraw_offers();
    if (evict_active) begin
      lines[evict_line].state = ST_SLICE;
      evict_q.push_front(evict_line);
      evict_active = 0;
      evict_beat = 0;
    end
    if (probe_active) begin
      id_serial[probe_tag_id] = -1;
      probe_q.push_front(probe_line);
      probe_active = 0;
    end
  endfunction

  // answers may still come while the reset reaches the logic, none after it
  function automatic void core_reset_asserted();
    foreach (outstanding[k]) outstanding[k].lost_ok = 1;
  endfunction

  function automatic void core_reset_released();
    int serials[$];
    foreach (outstanding[k]) serials.push_back(k);
    foreach (serials[i]) begin
      probe_rec_t p;
      p = outstanding[serials[i]];
      outstanding.delete(serials[i]);
      id_serial[p.id] = -1;
      lines[p.addr].outstanding--;
    end
    second_due = 0;
    ret_waiting = 0;
  endfunction

  initial begin
    for (int i = 0; i < 256; i++) id_serial[i] = -1;
    evict_valid = 0;
    evict_addr = '0;
    evict_data = '0;
    evict_last = 0;
    probe_valid = 0;
    probe_addr = '0;
    probe_id = '0;
    ret_ready = 0;
  end

  always begin
    @(posedge clk_core);
    if (rst_core_n) begin
      if (in_reset) core_reset_released();
      in_reset = 0;
      reset_cycles = 0;
      active_cycles++;
    end else begin
      if (!in_reset) core_reset_asserted();
      in_reset = 1;
      reset_cycles++;
      active_cycles = 0;
    end
    #(0.2 * period_ns);
    if (!finished) drive_step();
    #(0.6 * period_ns);
    if (!finished) sample_step();
  end

endmodule
