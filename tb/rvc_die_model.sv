// Paignton-RVC stacked-die model

module rvc_die_model (
  input  logic        clk_core,
  input  logic        core_active,
  input  logic [31:0] tx0_data,
  input  logic [1:0]  tx0_ctl,
  input  logic        tx_fclk0,
  input  logic [31:0] tx1_data,
  input  logic [1:0]  tx1_ctl,
  input  logic        tx_fclk1,
  output logic [31:0] rx0_data,
  output logic [1:0]  rx0_ctl,
  output logic        rx_fclk0,
  output logic [31:0] rx1_data,
  output logic [1:0]  rx1_ctl,
  output logic        rx_fclk1
);
  import rvc_tb_pkg::*;

  // knobs set by the tests
  int latency = 8;
  int latency_jitter = 0;
  int interleave_pct = 30;
  bit rx_quiet = 0;
  bit rx_started = 0;
  real rx_phase[2] = '{0.31, 0.77};
  real rx_scale[2] = '{0.997, 1.003};

  // Move a group's rising edge once to this fraction of a core cycle after
  // the clk_core edge, and keep it there at the core frequency. Whole cycles
  // in the value delay that group's lanes by as many of its own cycles.
  real rx_lock_phase[2] = '{-1.0, -1.0};
  int rx_lag[2] = '{0, 0};

  // armed error injections
  bit inject_tx_flip = 0;
  bit inject_rx_crc = 0;
  bit inject_seq_skip = 0;
  bit inject_ctl_mismatch = 0;
  bit corrupt_train_ack = 0;
  int train_ack_flip_bit = 70;
  int lose_train_ack_half = -1;
  int train_ack_delay = 0;
  longint train_ack_due = -1;
  int stale_type = -1;
  int stale_tag = 0;
  logic [1:0] stale_count = 2'b00;
  longint rx_half_edge = -1;
  int flood_count = 0;
  int flood_group = 0;
  int lose_rx_half = -1;
  bit lose_tx_probe = 0;
  longint lost_edge = -1;
  int lost_tag = -1;

  // Send the stale answer this many cycles after the train flit, not at once.
  int stale_delay = 0;
  longint stale_due = -1;

  // Answers of abandoned probes, one flit every abandoned_period cycles from
  // abandoned_next on, until the next train flit
  bit abandoned_stream = 0;
  int abandoned_tag = 0;
  int abandoned_period = 1;
  longint abandoned_next = 0;

  // lose one group's half of the next train flit
  bit lose_tx_train = 0;

  // Send no new RX flit while set. Unlike rx_quiet, the flits already on
  // their way still go out on both groups.
  bit rx_hold = 0;

  // Answer every train flit in order, each train_ack_delay cycles after it
  // unless a test moves its due edge. An acknowledgment of an earlier train
  // flit keeps the count 0 that it had on its own link.
  bit train_ack_each = 0;
  int train_serial = 0;

  typedef struct {
    longint due;
    int serial;
  } ack_due_t;

  ack_due_t train_ack_queue[$];

  // state of the stacked die
  typedef struct {
    bit valid;
    line_t addr;
    line_data_t data;
  } way_t;

  way_t array[int];

  typedef struct {
    bit is_install;
    int tag;
    int serial;
    line_t addr;
    logic [15:0] mask;
    int way;
    line_data_t data;
    longint due;
  } service_t;

  service_t service_q[$];
  longint last_due = 0;

  typedef struct {
    bit valid;
    line_t addr;
    logic [15:0] mask;
    bit served;
    bit cancelled;
    bit hit;
    bit answered;
    longint answer_edge;
    longint arrive_edge;
    longint handshake_edge;
    int serial;
  } tag_rec_t;

  tag_rec_t tags[128];
  int serial_next = 1;
  bit serial_cancelled[int];

  // probe and cancel flits seen for each line
  int probes_of[line_t];
  int cancels_of[line_t];

  typedef struct {
    int first;
    int second;
    line_t addr;
  } overlap_t;

  overlap_t overlaps[$];
  bit die_down = 0;

  // TX decoder
  int active_cycles = 0;
  logic [1:0] tx_last_seq = 2'b00;
  bit tx_seq_reset = 1;
  bit install_open = 0;
  int install_count = 0;
  payload_t install_payload[5];
  longint install_first_edge = 0;

  // RX packets waiting to be sent
  typedef struct {
    payload_t p;
    int tag;
    bit is_train_ack;
  } single_t;

  typedef struct {
    payload_t p[5];
    int tag;
  } hit_t;

  single_t single_q[$];
  hit_t hit_q[$];
  int hit_next = -1;

  typedef struct {
    flit_t f;
    bit start;
    logic [1:0] seq;
    bit ctl_flip;
    int lost_group;
  } rx_slot_t;

  rx_slot_t rx_out[$];
  int rx_ptr[2] = '{0, 0};
  int rx_credit[2] = '{0, 0};
  logic [1:0] rx_seq = 2'b00;
  logic [1:0] rx_idle_seq[2] = '{2'b11, 2'b11};

  // lane samples
  logic [31:0] first_half0, first_half1, second_half0, second_half1;
  logic [1:0] first_ctl0, first_ctl1, second_ctl0, second_ctl1;
  logic first_clock0, first_clock1, second_clock0, second_clock1;

  function automatic void clear_state();
    array.delete();
    service_q.delete();
    for (int t = 0; t < 128; t++) tags[t] = '{default: 0};
    overlaps.delete();
    install_open = 0;
    install_count = 0;
    single_q.delete();
    hit_q.delete();
    hit_next = -1;
    last_due = 0;
  endfunction

  // drop unsent RX flits, keeping flits that one group has already sent
  function automatic void rx_flush();
    int keep;
    keep = (rx_ptr[0] > rx_ptr[1]) ? rx_ptr[0] : rx_ptr[1];
    while (rx_out.size() > keep) void'(rx_out.pop_back());
  endfunction

  function automatic int pending_probes();
    int n;
    n = 0;
    for (int t = 0; t < 128; t++)
      if (tags[t].valid && !tags[t].served && !tags[t].cancelled) n++;
    return n;
  endfunction

  function automatic payload_t single_payload(logic [2:0] kind, int tag);
    payload_t p;
    p = '0;
    p[111:109] = kind;
    if (tag >= 0) p[108:102] = tag[6:0];
    return p;
  endfunction

  function automatic void queue_single(logic [2:0] kind, int tag);
    single_t s;
    s.p = single_payload(kind, tag);
    s.tag = tag;
    s.is_train_ack = (kind == RX_TRAIN_ACK);
    single_q.push_back(s);
  endfunction

  function automatic void queue_hit(int tag, line_data_t data);
    hit_t h;
    logic [559:0] packet;
    packet = '0;
    packet[559:557] = RX_HIT;
    packet[556:550] = tag[6:0];
    packet[511:0] = data;
    for (int i = 0; i < 5; i++) h.p[i] = packet[559-112*i-:112];
    h.tag = tag;
    hit_q.push_back(h);
  endfunction

  // bench-side injections, called by the tests
  function automatic void send_raw(payload_t p, bit start, bit good_crc);
    rx_slot_t s;
    s.f = make_flit(p);
    if (!good_crc) s.f[3] = ~s.f[3];
    s.start = start;
    s.seq = rx_seq;
    s.ctl_flip = 0;
    s.lost_group = -1;
    rx_seq = rx_seq + 2'd1;
    rx_out.push_back(s);
  endfunction

  function automatic void push_single(payload_t p);
    single_t s;
    s.p = p;
    s.tag = -1;
    s.is_train_ack = 0;
    single_q.push_back(s);
  endfunction

  function automatic void set_quiet(bit quiet);
    rx_quiet = quiet;
    if (quiet) begin
      rx_flush();
      single_q.delete();
      hit_q.delete();
      hit_next = -1;
    end
  endfunction

  function automatic int backlog();
    int lag;
    lag = (rx_ptr[0] < rx_ptr[1]) ? rx_ptr[0] : rx_ptr[1];
    return rx_out.size() - lag;
  endfunction

  // put one RX flit on the way out
  function automatic void emit(payload_t p, bit start, int tag, bit is_train_ack);
    rx_slot_t s;
    s.f = make_flit(p);
    s.start = start;
    s.ctl_flip = 0;
    s.lost_group = -1;
    if (inject_seq_skip) begin
      inject_seq_skip = 0;
      rx_seq = rx_seq + 2'd1;
      ref_disturb("RX sequence count skipped");
    end
    if (inject_rx_crc) begin
      inject_rx_crc = 0;
      s.f[3] = ~s.f[3];
      ref_disturb("RX flit CRC error");
    end
    if (is_train_ack && corrupt_train_ack) begin
      corrupt_train_ack = 0;
      s.f[train_ack_flip_bit] = ~s.f[train_ack_flip_bit];
      ref_disturb($sformatf("train acknowledgment with bit %0d flipped", train_ack_flip_bit));
    end
    if (is_train_ack && lose_train_ack_half >= 0) begin
      s.lost_group = lose_train_ack_half;
      lose_train_ack_half = -1;
      ref_disturb($sformatf("RX valid cleared on group %0d of the train acknowledgment", s.lost_group));
    end
    if (inject_ctl_mismatch) begin
      inject_ctl_mismatch = 0;
      s.ctl_flip = 1;
      ref_disturb("RX groups disagree in their control bits");
    end

    // clear the valid of one group on the next single-flit answer
    if (lose_rx_half >= 0 && start && !is_train_ack && p[111:109] != RX_HIT) begin
      s.lost_group = lose_rx_half;
      lose_rx_half = -1;
      lost_edge = cyc;
      lost_tag = tag;
      ref_disturb($sformatf("RX valid cleared on group %0d of a single-flit answer", s.lost_group));
    end
    s.seq = rx_seq;
    rx_seq = rx_seq + 2'd1;
    rx_out.push_back(s);
    if (verbose) info($sformatf("RX flit %h start %b sequence %0d", s.f, s.start, s.seq));
    if (tag >= 0) begin
      tags[tag].answered = 1;
      tags[tag].answer_edge = cyc;
    end
    if (is_train_ack) ref_train_ack_sent();
  endfunction

  function automatic void emit_single();
    single_t s;
    s = single_q.pop_front();
    emit(s.p, 1'b1, s.tag, s.is_train_ack);
  endfunction

  function automatic void emit_hit_flit();
    int tag;
    tag = -1;
    if (hit_next == 4) tag = hit_q[0].tag;
    emit(hit_q[0].p[hit_next], hit_next == 0, tag, 1'b0);
    hit_next++;
    if (hit_next == 5) begin
      void'(hit_q.pop_front());
      hit_next = -1;
    end
  endfunction

  // choose the next RX flit, single-flit packets may stand between hit flits
  function automatic void rx_produce();
    if (rx_quiet || rx_hold) return;
    if (backlog() > 2) return;
    if (hit_next >= 0) begin
      if (single_q.size() > 0 && chance(interleave_pct)) emit_single();
      else emit_hit_flit();
    end else if (single_q.size() > 0 && (hit_q.size() == 0 || chance(50))) begin
      emit_single();
    end else if (hit_q.size() > 0) begin
      hit_next = 0;
      emit_hit_flit();
    end else if (abandoned_stream && cyc >= abandoned_next) begin
      emit(single_payload(RX_MISS, abandoned_tag), 1'b1, -1, 1'b0);
      abandoned_tag = (abandoned_tag + 1) % probe_depth;
      abandoned_next = cyc + abandoned_period;
    end
  endfunction

  // TX packets
  function automatic void die_train(flit_t f);
    if (f[109:0] != '0) fail("train flit with nonzero payload bits");
    info("stacked die: train flit");
    clear_state();
    serial_cancelled.delete();
    rx_flush();

    abandoned_stream = 0;

    // an answer of the earlier link, sent just before the train flit arrived
    if (stale_type >= 0 && stale_delay == 0) send_stale();
    else if (stale_type >= 0) stale_due = cyc + stale_delay;
    rx_seq = 2'b00;
    die_down = 0;
    ref_train();
    train_serial++;
    if (train_ack_each) begin
      ack_due_t a;
      a.due = cyc + train_ack_delay;
      a.serial = train_serial;
      train_ack_queue.push_back(a);
    end else if (train_ack_delay > 0) begin
      train_ack_due = cyc + train_ack_delay;
    end else begin
      queue_single(RX_TRAIN_ACK, -1);
    end
  endfunction

  function automatic void send_stale();
    rx_slot_t s;
    s.f = make_flit(single_payload(stale_type[2:0], stale_tag));
    s.start = 1'b1;
    s.seq = stale_count;
    s.ctl_flip = 0;
    s.lost_group = -1;
    rx_out.push_back(s);
    info($sformatf("stacked die: stale answer of type %0d with sequence count %0d before the acknowledgment", stale_type, stale_count));
    stale_type = -1;
  endfunction

  // move the due edge of a waiting acknowledgment, oldest first
  function automatic void set_train_ack_due(int index, longint due);
    if (index >= train_ack_queue.size()) fail($sformatf("bench: no train acknowledgment %0d waits in the stacked die", index));
    train_ack_queue[index].due = due;
  endfunction

  // send the acknowledgments that are due, in the order of their train flits
  function automatic void send_due_train_acks();
    while (train_ack_queue.size() > 0 && train_ack_queue[0].due <= cyc) begin
      ack_due_t a;
      a = train_ack_queue.pop_front();
      if (a.serial == train_serial) begin
        info($sformatf("stacked die: acknowledgment of train flit %0d", a.serial));
        queue_single(RX_TRAIN_ACK, -1);
      end else begin
        rx_slot_t s;
        s.f = make_flit(single_payload(RX_TRAIN_ACK, -1));
        s.start = 1'b1;
        s.seq = 2'b00;
        s.ctl_flip = 0;
        s.lost_group = -1;
        rx_out.push_back(s);
        info($sformatf("stacked die: acknowledgment of train flit %0d, after train flit %0d", a.serial, train_serial));
      end
    end
  endfunction

  function automatic void die_probe(flit_t f);
    int tag;
    line_t a;
    logic [15:0] mask;
    longint first_handshake;
    longint last_handshake;
    service_t e;
    tag = int'(f[109:103]);
    a = f[102:61];
    mask = f[60:45];
    if (f[44:0] != '0) fail($sformatf("probe flit for line %h with nonzero bits below the way mask", a));
    if (tag >= probe_depth) fail($sformatf("probe flit with tag %0d, beyond the probe table", tag));
    if (!lines.exists(a)) fail($sformatf("probe flit for line %h that the slice never probed", a));
    if (lines[a].outstanding == 0 && cyc - lines[a].last_probe_edge > 16)
      fail($sformatf("probe flit for line %h with no request outstanding", a));
    if (tags[tag].valid && !tags[tag].served && !tags[tag].cancelled)
      fail($sformatf("probe tag %0d reused while its probe waits in the stacked die", tag));
    if (tags[tag].valid && !tags[tag].answered)
      fail($sformatf("probe tag %0d reused before its answer was sent", tag));
    if (tags[tag].valid && cyc <= tags[tag].answer_edge + 2)
      fail($sformatf("probe tag %0d reused before its answer could arrive", tag));
    last_handshake = lines[a].last_probe_edge;
    first_handshake = last_handshake;
    foreach (outstanding[k]) begin
      if (outstanding[k].addr == a && outstanding[k].handshake_edge < first_handshake) first_handshake = outstanding[k].handshake_edge;
    end
    check_probe_mask(a, mask, first_handshake, last_handshake);
    for (int t = 0; t < 128; t++) begin
      // Probes that matched the committed install of their line all follow it on the link.
      if (install_edge_of.exists(a) && install_edge_of[a] <= tags[t].arrive_edge &&
          tags[t].arrive_edge - install_edge_of[a] <= 24)
        continue;
      if (tags[t].valid && !tags[t].served && !tags[t].cancelled && tags[t].addr == a) begin
        overlap_t o;
        o.first = tags[t].serial;
        o.second = serial_next;
        o.addr = a;
        overlaps.push_back(o);
      end
    end
    tags[tag] = '{default: 0};
    tags[tag].valid = 1;
    tags[tag].addr = a;
    tags[tag].mask = mask;
    tags[tag].arrive_edge = cyc;
    tags[tag].handshake_edge = last_handshake;
    tags[tag].serial = serial_next;
    serial_next++;
    if (pending_probes() > RETURN_LINES)
      fail($sformatf("%0d probes wait in the stacked die, more than the %0d return-buffer lines", pending_probes(), RETURN_LINES));
    e = '{default: 0};
    e.is_install = 0;
    e.tag = tag;
    e.serial = tags[tag].serial;
    e.addr = a;
    e.mask = mask;
    e.due = next_due();
    service_q.push_back(e);
    counts.tx_probes++;
    probes_of[a] = probes_of.exists(a) ? probes_of[a] + 1 : 1;
    probe_flit_edge_of[a] = cyc;
    if (measure_latency) begin
      int lat;
      lat = int'(cyc - last_handshake);
      probe_latency_samples++;
      if (lat > probe_latency_max) probe_latency_max = lat;
      info($sformatf("probe flit for line %h, %0d cycles after its request", a, lat));
    end
  endfunction

  function automatic longint next_due();
    longint d;
    d = cyc + latency;
    if (latency_jitter > 0) d = d + rnd_below(latency_jitter + 1);
    if (d < last_due) d = last_due;
    last_due = d;
    return d;
  endfunction

  function automatic void die_cancel(flit_t f);
    int tag;
    tag = int'(f[109:103]);
    if (f[102:0] != '0) fail("cancel flit with nonzero bits below the tag");
    if (!tags[tag].valid) fail($sformatf("cancel for tag %0d with no probe since training", tag));
    if (tags[tag].cancelled) fail($sformatf("second cancel for the probe with tag %0d", tag));
    tags[tag].cancelled = 1;
    serial_cancelled[tags[tag].serial] = 1;
    counts.tx_cancels++;
    cancels_of[tags[tag].addr] = cancels_of.exists(tags[tag].addr) ? cancels_of[tags[tag].addr] + 1 : 1;
    if (!tags[tag].served) begin
      queue_single(RX_CANCEL_ACK, tag);
      counts.cancel_acks++;
    end else begin
      counts.returns_cancelled++;
      if (tags[tag].hit) counts.hit_returns_cancelled++;
    end
    if (measure_cancel) begin
      int lat;
      lat = int'(cyc - tags[tag].handshake_edge);
      cancel_latency_samples++;
      if (lat > cancel_latency_max) cancel_latency_max = lat;
      info($sformatf("cancel flit for line %h, %0d cycles after the request that hit locally", tags[tag].addr, lat));
    end
  endfunction

  function automatic void install_first(flit_t f);
    if (install_open) fail("install started while another install is open");
    install_open = 1;
    install_count = 1;
    install_payload[0] = f[111:0];
    install_first_edge = cyc;
    ref_install_seen(f[105:64], int'(f[109:106]));
  endfunction

  function automatic void install_next(flit_t f);
    logic [559:0] packet;
    line_t a;
    service_t e;
    if (!install_open) fail("TX continuation flit with no install open");
    install_payload[install_count] = f[111:0];
    install_count++;
    if (install_count < 5) return;
    install_open = 0;
    for (int i = 0; i < 5; i++) packet[559-112*i-:112] = install_payload[i];
    a = packet[553:512];
    if (packet[559:558] != TX_INSTALL) fail("install header with a wrong type");
    if (packet[511:0] != lines[a].data) fail($sformatf("install of line %h carries data other than its eviction", a));
    if (probe_flit_edge_of.exists(a) && probe_flit_edge_of[a] > lines[a].accept_edge)
      fail($sformatf("probe for line %h reached the stacked die before the install of that line", a));
    install_edge_of[a] = cyc;
    install_done_edges.push_back(cyc);
    install_done_accepts.push_back(lines[a].accept_edge);
    e = '{default: 0};
    e.is_install = 1;
    e.addr = a;
    e.way = int'(packet[557:554]);
    e.data = packet[511:0];
    e.due = next_due();
    service_q.push_back(e);
    counts.tx_installs++;
  endfunction

  function automatic void serve_install(service_t e);
    int s;
    int key;
    s = set_of(e.addr);
    for (int w = 0; w < WAYS; w++) begin
      key = slot_key(s, w);
      if (array.exists(key) && array[key].valid && array[key].addr == e.addr)
        fail($sformatf("install of line %h, which the stacked die already holds in way %0d", e.addr, w));
    end
    key = slot_key(s, e.way);
    if (array.exists(key) && array[key].valid) begin
      line_t victim;
      victim = array[key].addr;
      if (lines.exists(victim) && lines[victim].state == ST_BLOCK && lines[victim].installed) begin
        lines[victim].state = ST_MEM;
        lines[victim].overwritten = 1;
      end
    end
    array[key].valid = 1;
    array[key].addr = e.addr;
    array[key].data = e.data;
  endfunction

  function automatic void serve_probe(service_t e);
    int s;
    int found;
    if (!tags[e.tag].valid || tags[e.tag].serial != e.serial) return;
    if (tags[e.tag].cancelled) return;
    tags[e.tag].served = 1;
    s = set_of(e.addr);
    found = -1;
    for (int w = 0; w < WAYS; w++) begin
      int key;
      key = slot_key(s, w);
      if (array.exists(key) && array[key].valid && array[key].addr == e.addr) begin
        if (found >= 0) fail($sformatf("line %h in two ways of the stacked die", e.addr));
        found = w;
      end
    end
    if (found >= 0 && !e.mask[found]) begin
      if (!lines[e.addr].overwritten)
        fail($sformatf("probe for line %h leaves out way %0d, which holds the line", e.addr, found));
      found = -1;
    end
    lines[e.addr].served_edge = cyc;
    if (found >= 0) begin
      int key;
      key = slot_key(s, found);
      array[key].valid = 0;
      tags[e.tag].hit = 1;
      queue_hit(e.tag, array[key].data);
      counts.hit_returns++;
    end else begin
      queue_single(RX_MISS, e.tag);
      counts.miss_returns++;
    end
  endfunction

  function automatic void serve_due();
    while (service_q.size() > 0 && service_q[0].due <= cyc) begin
      service_t e;
      e = service_q.pop_front();
      if (e.is_install) serve_install(e);
      else serve_probe(e);
    end
  endfunction

  // same-line probes that met in the die: one of each pair must be cancelled
  function automatic void final_check();
    foreach (overlaps[i]) begin
      if (!serial_cancelled.exists(overlaps[i].first) && !serial_cancelled.exists(overlaps[i].second))
        fail($sformatf("two live probes for line %h reached the stacked die and neither was cancelled", overlaps[i].addr));
    end
  endfunction

  // probe flits for a line that no cancel followed
  function automatic int uncancelled_of(line_t a);
    return (probes_of.exists(a) ? probes_of[a] : 0) - (cancels_of.exists(a) ? cancels_of[a] : 0);
  endfunction

  function automatic bit idle();
    return service_q.size() == 0 && single_q.size() == 0 && hit_q.size() == 0 && hit_next < 0 && backlog() == 0;
  endfunction

  // one TX cycle, both halves sampled
  function automatic void tx_cycle();
    flit_t f;
    bit valid;
    bit start;
    logic [1:0] seq;
    if (!core_active) begin
      tx_seq_reset = 1;
      install_open = 0;
      active_cycles = 0;
      return;
    end
    // the forwarded clocks start once the release has passed the reset synchronizer
    if (active_cycles < 8) active_cycles++;
    else if (first_clock0 !== 1'b1 || second_clock0 !== 1'b0 || first_clock1 !== 1'b1 || second_clock1 !== 1'b0)
      fail($sformatf("forwarded TX clocks not high in the first half and low in the second (%b%b %b%b)", first_clock0, second_clock0, first_clock1, second_clock1));
    if (first_ctl0 !== first_ctl1 || second_ctl0 !== second_ctl1)
      fail($sformatf("TX control lanes differ between the groups (%b/%b, %b/%b)", first_ctl0, first_ctl1, second_ctl0, second_ctl1));
    valid = first_ctl0[0];
    start = first_ctl0[1];
    seq = second_ctl0;
    f = {second_half1, first_half1, second_half0, first_half0};
    if (!valid) begin
      if (start) fail("TX packet start without flit valid");
      if (f != '0) fail("TX data lanes not zero in a cycle without a flit");
      if (seq !== tx_last_seq) begin
        tx_seq_reset = 1;
        tx_last_seq = seq;
      end
      return;
    end
    if (inject_tx_flip) begin
      inject_tx_flip = 0;
      f[77] = ~f[77];
      if (crc16(f[111:0]) == f[127:112]) fail("bench: a flipped TX bit kept its CRC");
      info("stacked die: TX flit failed its CRC check, error report sent");
      ref_disturb("TX flit CRC error");
      die_down = 1;
      service_q.delete();
      single_q.delete();
      if (hit_next < 0) hit_q.delete();
      else while (hit_q.size() > 1) void'(hit_q.pop_back());
      push_single(single_payload(RX_ERROR, 0));
      tx_last_seq = seq;
      return;
    end
    if (verbose) info($sformatf("TX flit %h start %b sequence %0d", f, start, seq));
    if (crc16(f[111:0]) != f[127:112]) fail($sformatf("TX flit fails its CRC: %h", f));
    if (start && f[111:110] == TX_TRAIN) begin
      if (seq != 2'b00) fail($sformatf("train flit with sequence count %0d", seq));
      tx_seq_reset = 0;
    end else begin
      if (tx_seq_reset) fail("TX flit other than train after the sequence count was reset");
      if (seq != tx_last_seq + 2'd1) fail($sformatf("TX sequence count %0d after %0d", seq, tx_last_seq));
    end
    tx_last_seq = seq;
    if (die_down && !(start && f[111:110] == TX_TRAIN)) return;

    // One group's half of a probe flit is lost, so the die holds the other half and
    // takes no flit until the next train flit.
    if (lose_tx_probe && start && f[111:110] == TX_PROBE) begin
      lose_tx_probe = 0;
      lost_edge = cyc;
      lost_tag = int'(f[109:103]);
      info($sformatf("stacked die: one half of the probe flit with tag %0d lost", lost_tag));
      ref_disturb("half of a TX probe flit lost");
      die_down = 1;
      probe_flit_edge_of[f[102:61]] = cyc;
      return;
    end
    // The die holds half of the train flit, so it sends no answer and takes no
    // flit until the next train flit. The block has started its training all the same.
    if (lose_tx_train && start && f[111:110] == TX_TRAIN) begin
      lose_tx_train = 0;
      info("stacked die: one half of the train flit lost");
      ref_disturb("half of a TX train flit lost");
      ref_train();
      die_down = 1;
      return;
    end
    if (start) begin
      case (f[111:110])
        TX_TRAIN: die_train(f);
        TX_PROBE: die_probe(f);
        TX_CANCEL: die_cancel(f);
        TX_INSTALL: install_first(f);
      endcase
    end else begin
      install_next(f);
    end
  endfunction

  // core-clock side of the die
  initial begin
    for (int t = 0; t < 128; t++) tags[t] = '{default: 0};
  end

  always begin
    @(posedge clk_core);
    #(0.25 * period_ns);
    first_half0 = tx0_data;
    first_ctl0 = tx0_ctl;
    first_half1 = tx1_data;
    first_ctl1 = tx1_ctl;
    first_clock0 = tx_fclk0;
    first_clock1 = tx_fclk1;
    #(0.5 * period_ns);
    second_half0 = tx0_data;
    second_ctl0 = tx0_ctl;
    second_half1 = tx1_data;
    second_ctl1 = tx1_ctl;
    second_clock0 = tx_fclk0;
    second_clock1 = tx_fclk1;
    if (!finished) begin
      tx_cycle();
      if (stale_due >= 0 && cyc >= stale_due) begin
        stale_due = -1;
        send_stale();
      end
      send_due_train_acks();
      if (train_ack_due >= 0 && cyc >= train_ack_due) begin
        train_ack_due = -1;
        queue_single(RX_TRAIN_ACK, -1);
      end
      serve_due();
      rx_produce();
      for (int g = 0; g < 2; g++) if (rx_credit[g] < 2) rx_credit[g]++;
    end
  end

  // RX lane groups, each on its own forwarded clock, data centred on both edges
  typedef struct {
    logic [31:0] d0;
    logic [31:0] d1;
    logic [1:0] c0;
    logic [1:0] c1;
  } lanes_t;

  task automatic rx_group(input int g);
    real quarter;
    logic [31:0] d0;
    logic [31:0] d1;
    logic [1:0] c0;
    logic [1:0] c1;
    lanes_t delayed[$];
    lanes_t word;
    logic [1:0] last_c1;
    last_c1 = rx_idle_seq[g];
    quarter = period_ns * rx_scale[g] / 4.0;
    #(rx_phase[g] * period_ns);
    forever begin
      d0 = '0;
      d1 = '0;
      c0 = 2'b00;
      c1 = rx_idle_seq[g];
      if (g == flood_group && flood_count > 0) begin
        flood_count--;
        d0 = rnd();
        d1 = rnd();
        c0 = 2'b11;
        rx_idle_seq[g] = rx_idle_seq[g] + 2'd1;
        c1 = rx_idle_seq[g];
      end else if (!rx_quiet && flood_count == 0 && rx_ptr[g] < rx_out.size() && rx_ptr[g] <= rx_ptr[1-g] && rx_credit[g] > 0) begin
        rx_slot_t s;
        s = rx_out[rx_ptr[g]];
        rx_ptr[g]++;
        rx_credit[g]--;
        rx_half_edge = cyc;
        d0 = s.f[64*g+:32];
        d1 = s.f[64*g+32+:32];
        c0 = {s.start, 1'b1};
        c1 = s.seq;
        if (g == s.lost_group) begin
          d0 = '0;
          d1 = '0;
          c0 = 2'b00;
        end
        if (g == 1 && s.ctl_flip) c1 = c1 ^ 2'b01;
        rx_idle_seq[g] = c1;
        while (rx_ptr[0] > 0 && rx_ptr[1] > 0) begin
          void'(rx_out.pop_front());
          rx_ptr[0]--;
          rx_ptr[1]--;
        end
      end

      // delay the lanes by the group's lag, idle cycles first
      if (rx_lag[g] > 0 || delayed.size() > 0) begin
        while (delayed.size() < rx_lag[g]) delayed.push_back('{32'h0, 32'h0, 2'b00, last_c1});
        while (delayed.size() > rx_lag[g] && delayed[0].c0 == 2'b00) void'(delayed.pop_front());
        delayed.push_back('{d0, d1, c0, c1});
        word = delayed.pop_front();
        d0 = word.d0;
        d1 = word.d1;
        c0 = word.c0;
        c1 = word.c1;
      end
      last_c1 = c1;
      if (g == 0) begin
        rx0_data = d0;
        rx0_ctl = c0;
      end else begin
        rx1_data = d0;
        rx1_ctl = c0;
      end
      #(quarter);
      if (g == 0) rx_fclk0 = 1'b1;
      else rx_fclk1 = 1'b1;
      #(quarter);
      if (g == 0) begin
        rx0_data = d1;
        rx0_ctl = c1;
      end else begin
        rx1_data = d1;
        rx1_ctl = c1;
      end
      #(quarter);
      if (g == 0) rx_fclk0 = 1'b0;
      else rx_fclk1 = 1'b0;
      #(quarter);
      if (rx_lock_phase[g] >= 0.0) begin
        real shift;
        rx_lag[g] = int'($floor(rx_lock_phase[g]));
        shift = rx_lock_phase[g] - rx_lag[g] - 0.25;
        if (shift < 0.0) shift = shift + 1.0;
        rx_lock_phase[g] = -1.0;
        rx_scale[g] = 1.0;
        quarter = period_ns / 4.0;
        @(posedge clk_core);
        #(shift * period_ns);
      end
    end
  endtask

  initial begin
    rx0_data = '0;
    rx0_ctl = '0;
    rx_fclk0 = 1'b0;
    rx1_data = '0;
    rx1_ctl = '0;
    rx_fclk1 = 1'b0;
    wait (rx_started);
    fork
      rx_group(0);
      rx_group(1);
    join_none
  end

endmodule
