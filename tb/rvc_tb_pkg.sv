// Paignton-RVC testbench reference model

package rvc_tb_pkg;

  typedef logic [41:0] line_t;
  typedef logic [511:0] line_data_t;
  typedef logic [111:0] payload_t;
  typedef logic [127:0] flit_t;

  // sizes seen at the ports, the probe table depth is read from PARAM
  localparam int RETURN_LINES = 32;
  localparam int EVICT_LINES = 32;
  localparam int SETS = 2048;
  localparam int WAYS = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int TRAIN_HOLD_CYCLES = 2048;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAM = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR = 12'h010;
  localparam logic [11:0] REG_IRQ_EN = 12'h014;
  localparam logic [11:0] REG_PROBES = 12'h020;
  localparam logic [11:0] REG_LOCAL_HITS = 12'h024;
  localparam logic [11:0] REG_LINK_HITS = 12'h028;
  localparam logic [11:0] REG_MISSES = 12'h02C;
  localparam logic [11:0] REG_CANCELS = 12'h030;
  localparam logic [11:0] REG_INSTALLS = 12'h034;
  localparam logic [11:0] REG_DROPPED_RETURNS = 12'h038;
  localparam logic [11:0] REG_DROPPED_EVICTIONS = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h5256_4301;
  localparam logic [31:0] PARAM_BUFFERS = {8'd0, 8'd32, 8'd32, 8'd0};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ERR bits
  localparam int ERR_RX_CRC = 0;
  localparam int ERR_TX_CRC = 1;
  localparam int ERR_ALIGN = 2;
  localparam int ERR_OVERFLOW = 3;
  localparam int ERR_RX_RESET = 4;
  localparam int ERR_PROTOCOL = 5;
  localparam int ERR_EVICT_FRAMING = 6;

  // packet types
  localparam logic [1:0] TX_TRAIN = 2'b00;
  localparam logic [1:0] TX_PROBE = 2'b01;
  localparam logic [1:0] TX_CANCEL = 2'b10;
  localparam logic [1:0] TX_INSTALL = 2'b11;
  localparam logic [2:0] RX_HIT = 3'b001;
  localparam logic [2:0] RX_MISS = 3'b010;
  localparam logic [2:0] RX_CANCEL_ACK = 3'b011;
  localparam logic [2:0] RX_ERROR = 3'b100;
  localparam logic [2:0] RX_TRAIN_ACK = 3'b101;

  // run state
  real period_ns = 1.0;
  int probe_depth = 0;
  logic [31:0] param_value = '0;
  longint cyc = 0;
  bit finished = 0;
  bit verbose = 0;
  string test_name = "";

  function automatic void fail(string why);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (cycle %0d, time %0t)", why, cyc, $time);
      $finish;
    end
  endfunction

  function automatic void info(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  // xorshift random numbers, independent of the simulator's generator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  // Pure functions are kept out of line, because Verilator expands a routine that touches
  // package state at every place it is called.
  function automatic longint unsigned xorshift(longint unsigned x);
    /* verilator no_inline_task */
    longint unsigned y;
    y = x;
    y ^= y << 13;
    y ^= y >> 7;
    y ^= y << 17;
    return y;
  endfunction

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (rng_state == 0) rng_state = 1;
    for (int i = 0; i < 8; i++) rng_state = xorshift(rng_state);
  endfunction

  function automatic int unsigned rnd();
    rng_state = xorshift(rng_state);
    return rng_state[47:16];
  endfunction

  function automatic int unsigned rnd_below(int unsigned n);
    rng_state = xorshift(rng_state);
    return (n == 0) ? 0 : rng_state[47:16] % n;
  endfunction

  function automatic bit chance(int pct);
    rng_state = xorshift(rng_state);
    return (rng_state[47:16] % 100) < pct;
  endfunction

  // CRC-16, generator 0x1021, start 0, bit 111 first
  function automatic logic [15:0] crc16(payload_t p);
    /* verilator no_inline_task */
    logic [15:0] r;
    logic top;
    r = 16'h0;
    for (int i = 111; i >= 0; i--) begin
      top = r[15] ^ p[i];
      r = {r[14:0], 1'b0};
      if (top) r = r ^ 16'h1021;
    end
    return r;
  endfunction

  function automatic flit_t make_flit(payload_t p);
    return {crc16(p), p};
  endfunction

  // partial tag, the fold that the block's mirror uses
  function automatic logic [3:0] partial_tag(line_t a);
    /* verilator no_inline_task */
    logic [31:0] tag;
    logic [3:0] fold;
    tag = {1'b0, a[41:11]};
    fold = 4'h0;
    for (int i = 0; i < 8; i++) fold = fold ^ tag[4*i+:4];
    return (fold == 4'h0) ? 4'hF : fold;
  endfunction

  function automatic int set_of(line_t a);
    return int'(a[10:0]);
  endfunction

  // mirror bank of a set, the XOR of its bit pairs [1:0] to [9:8] and bit 10
  function automatic int bank_of(int set);
    return (set & 3) ^ ((set >> 2) & 3) ^ ((set >> 4) & 3) ^ ((set >> 6) & 3) ^ ((set >> 8) & 3) ^ ((set >> 10) & 1);
  endfunction

  function automatic line_data_t data_from_seed(longint unsigned seed);
    /* verilator no_inline_task */
    line_data_t d;
    longint unsigned x;
    x = seed | 64'h1;
    for (int i = 0; i < 16; i++) begin
      x = xorshift(x);
      d[32*i+:32] = x[47:16];
    end
    return d;
  endfunction

  function automatic line_data_t random_line_data();
    rng_state = xorshift(rng_state);
    return data_from_seed(rng_state);
  endfunction

  function automatic line_t line_from_seed(int set, longint unsigned seed);
    /* verilator no_inline_task */
    line_t a;
    longint unsigned x;
    x = xorshift(seed | 64'h1);
    a[10:0] = set[10:0];
    a[41:11] = x[50:20];
    return a;
  endfunction

  function automatic line_t random_line(int set);
    rng_state = xorshift(rng_state);
    return line_from_seed(set, rng_state);
  endfunction

  // a line in the same set with the same partial tag
  function automatic line_t alias_from_seed(line_t a, longint unsigned seed);
    /* verilator no_inline_task */
    line_t b;
    longint unsigned x;
    x = seed | 64'h1;
    for (int i = 0; i < 4000; i++) begin
      x = xorshift(x);
      b = line_from_seed(int'(a[10:0]), x);
      if (partial_tag(b) == partial_tag(a) && b != a) return b;
    end
    return a;
  endfunction

  // answers expected for a probe
  typedef enum int {EXP_MISS, EXP_HIT, EXP_EITHER} expect_e;

  typedef struct {
    line_t addr;
    logic [7:0] id;
    longint handshake_edge;
    expect_e outcome;
    bit follower;
    bit strict;
    bit lost_ok;
    int disturb_at;
    line_data_t data;
    int serial;
  } probe_rec_t;

  probe_rec_t outstanding[int];
  int id_serial[256];
  int probe_serial = 0;
  bit strict_followers = 0;

  // bench counts, compared with the block's counters
  typedef struct {
    int probes;
    int hit_answers;
    int miss_answers;
    int follower_misses;
    int lines_accepted;
    int tx_installs;
    int tx_cancels;
    int tx_probes;
    int hit_returns;
    int miss_returns;
    int cancel_acks;
    int returns_cancelled;
    int hit_returns_cancelled;
    int local_drops;
    int install_starts;
  } counts_t;

  counts_t counts;
  counts_t counts_base;

  function automatic void counts_clear_all();
    counts = '{default: 0};
    counts_base = '{default: 0};
  endfunction

  function automatic void counts_snapshot();
    counts_base = counts;
  endfunction

  // latency figures
  bit measure_latency = 0;
  bit measure_cancel = 0;
  int probe_latency_max = -1;
  int cancel_latency_max = -1;
  int probe_latency_samples = 0;
  int cancel_latency_samples = 0;

  longint last_install_accept = -1;
  longint install_done_edges[$];
  longint install_done_accepts[$];
  longint drop_accept_edges[$];

  // link flit log for directed order checks
  longint install_edge_of[line_t];
  longint install_first_edge_of[line_t];
  longint probe_flit_edge_of[line_t];
  longint install_start_edges[$];

  // last answer of each line
  bit last_hit[line_t];
  int hit_count[line_t];

  typedef enum int {STREAM_OFF, STREAM_RANDOM, STREAM_STRIDE, STREAM_SETS, STREAM_ALIAS} stream_e;

  // line reference
  typedef enum int {ST_MEM, ST_SLICE, ST_EVICTING, ST_BLOCK} line_state_e;

  typedef struct {
    line_state_e state;
    line_data_t data;
    int version;
    longint accept_edge;
    int ordinal;
    bit dropped;
    bit uncertain;
    bit overwritten;
    bit installed;
    bit mirror_pending;
    bit unknown_pending;
    int way;
    int outstanding;
    longint last_probe_edge;
    longint served_edge;
  } line_rec_t;

  line_rec_t lines[line_t];

  function automatic void touch_line(line_t a);
    line_rec_t r;
    if (lines.exists(a)) return;
    r.state = ST_MEM;
    r.data = random_line_data();
    r.version = 0;
    r.accept_edge = -1;
    r.ordinal = -1;
    r.dropped = 0;
    r.uncertain = 0;
    r.overwritten = 0;
    r.installed = 0;
    r.mirror_pending = 0;
    r.unknown_pending = 0;
    r.way = -1;
    r.outstanding = 0;
    r.last_probe_edge = -1000;
    r.served_edge = -1000;
    lines[a] = r;
  endfunction

  // give the slice a line it owns, as if read from memory
  function automatic void own_line(line_t a);
    touch_line(a);
    if (lines[a].state != ST_MEM) fail($sformatf("bench: own_line on a line in state %0d", lines[a].state));
    lines[a].state = ST_SLICE;
    lines[a].data = random_line_data();
    lines[a].version++;
  endfunction

  // link state as the bench knows it
  bit link_known_up = 0;
  bit link_sure_down = 1;
  int disturb_count = 0;
  longint disturb_edge = -100000;
  bit drop_pending = 0;
  int train_count = 0;
  longint train_edge = -1;
  longint train_ack_edge = -1;

  // predictor and mirror model
  int set_count[SETS];
  int pred_base[SETS];
  bit pred_known[SETS];
  bit pred_ambiguous[SETS];
  int set_unknown_pending[SETS];
  line_t slot_owner[int];

  typedef struct {
    line_t addr;
    logic [3:0] ptag;
    longint accept_edge;
    longint resolve_edge;
    bit resolved;
    bit written;
  } mirror_update_t;

  mirror_update_t mirror_hist[int][$];

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  function automatic int slot_key(int set, int way);
    return set * WAYS + way;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < SETS; s++) begin
      set_count[s] = 0;
      pred_base[s] = 0;
      pred_known[s] = 1;
      pred_ambiguous[s] = 0;
      set_unknown_pending[s] = 0;
    end
    mirror_hist.delete();
    slot_owner.delete();
  endfunction

  // bench-caused link disturbance: link errors, LINK_EN low, resets
  function automatic void ref_disturb(string why);
    disturb_count++;
    disturb_edge = cyc;
    link_known_up = 0;
    drop_pending = 1;
    info($sformatf("link disturbance: %s", why));
  endfunction

  function automatic void resolve_mirror(line_t a, bit written, int way);
    int key;
    int s;
    s = set_of(a);
    if (lines[a].mirror_pending) begin
      key = slot_key(s, lines[a].way);
      if (mirror_hist.exists(key)) begin
        for (int i = 0; i < mirror_hist[key].size(); i++) begin
          if (mirror_hist[key][i].addr == a && !mirror_hist[key][i].resolved) begin
            mirror_hist[key][i].resolved = 1;
            mirror_hist[key][i].resolve_edge = cyc;
            mirror_hist[key][i].written = written;
          end
        end
      end
      lines[a].mirror_pending = 0;
    end else if (lines[a].unknown_pending) begin
      if (set_unknown_pending[s] > 0) set_unknown_pending[s]--;
      lines[a].unknown_pending = 0;
      if (written) begin
        mirror_update_t u;
        u.addr = a;
        u.ptag = partial_tag(a);
        u.accept_edge = lines[a].accept_edge;
        u.resolve_edge = cyc;
        u.resolved = 1;
        u.written = 1;
        mirror_hist[slot_key(s, way)].push_back(u);
      end
    end
  endfunction

  // mark every line still in the block as dropped, when the link went down after it was taken
  function automatic void drop_lines_before(longint at_edge);
    foreach (lines[a]) begin
      if (lines[a].state == ST_BLOCK && lines[a].accept_edge < at_edge && !lines[a].dropped) begin
        lines[a].dropped = 1;
        if (!lines[a].installed) resolve_mirror(a, 0, 0);
      end
    end
  endfunction

  // called every cycle
  function automatic void ref_tick();
    if (drop_pending && cyc >= disturb_edge + 20) begin
      drop_pending = 0;
      link_sure_down = 1;
      drop_lines_before(cyc + 1);
    end
  endfunction

  // the stacked die received a train flit
  function automatic void ref_train();
    train_count++;
    train_edge = cyc;
    link_known_up = 0;
    link_sure_down = 1;
    drop_lines_before(cyc + 1);
    last_install_accept = -1;
    mirror_hist.delete();
    slot_owner.delete();
    for (int s = 0; s < SETS; s++) begin
      set_unknown_pending[s] = 0;
      pred_known[s] = 0;
    end
    foreach (lines[a]) begin
      lines[a].mirror_pending = 0;
      lines[a].unknown_pending = 0;
    end
  endfunction

  function automatic void ref_train_ack_sent();
    train_ack_edge = cyc;
    link_sure_down = 0;
  endfunction

  // the bench read STATUS.link_up after training
  function automatic void ref_link_up();
    if (link_known_up) return;
    link_known_up = 1;
    link_sure_down = 0;
    for (int s = 0; s < SETS; s++) begin
      pred_known[s] = !pred_ambiguous[s];
      pred_ambiguous[s] = 0;
      pred_base[s] = set_count[s];
    end
    info("link known up");
  endfunction

  function automatic int predicted_way(int set, int ordinal);
    if (!pred_known[set]) return -1;
    return (ordinal - pred_base[set]) & (WAYS - 1);
  endfunction

  // a line's second eviction beat was taken
  function automatic void ref_line_accepted(line_t a, longint at_edge);
    int s;
    int way;
    s = set_of(a);
    lines[a].state = ST_BLOCK;
    lines[a].accept_edge = at_edge;
    lines[a].ordinal = set_count[s];
    set_count[s]++;
    lines[a].installed = 0;
    lines[a].overwritten = 0;
    lines[a].mirror_pending = 0;
    lines[a].unknown_pending = 0;
    lines[a].way = -1;
    lines[a].dropped = link_sure_down;
    lines[a].uncertain = !link_known_up && !link_sure_down;
    if (lines[a].dropped) begin
      if (!link_known_up) pred_ambiguous[s] = 1;
      return;
    end
    if (!link_known_up) pred_ambiguous[s] = 1;
    way = link_known_up ? predicted_way(s, lines[a].ordinal) : -1;
    if (way >= 0) begin
      mirror_update_t u;
      u.addr = a;
      u.ptag = partial_tag(a);
      u.accept_edge = at_edge;
      u.resolve_edge = NEVER;
      u.resolved = 0;
      u.written = 0;
      mirror_hist[slot_key(s, way)].push_back(u);
      lines[a].mirror_pending = 1;
      lines[a].way = way;
      if (slot_owner.exists(slot_key(s, way))) begin
        line_t old;
        old = slot_owner[slot_key(s, way)];
        if (old != a && lines.exists(old) && lines[old].state == ST_BLOCK) lines[old].overwritten = 1;
      end
      slot_owner[slot_key(s, way)] = a;
    end else begin
      set_unknown_pending[s]++;
      lines[a].unknown_pending = 1;
      foreach (lines[b]) begin
        if (set_of(b) == s && b != a && lines[b].state == ST_BLOCK) lines[b].overwritten = 1;
      end
    end
  endfunction

  // mirror exactness at a probe's lookup, judged where the bench knows the mirror
  function automatic void check_probe_mask(line_t a, logic [15:0] mask, longint first_handshake, longint last_handshake);
    int s;
    logic [3:0] pt;
    s = set_of(a);
    if (set_unknown_pending[s] > 0) return;
    pt = partial_tag(a);
    for (int w = 0; w < WAYS; w++) begin
      int key;
      logic [3:0] definite;
      bit must;
      bit ambiguous;
      key = slot_key(s, w);
      definite = 4'h0;
      ambiguous = 0;
      if (mirror_hist.exists(key)) begin
        mirror_update_t h[$];
        h = mirror_hist[key];
        foreach (h[i]) begin
          if (h[i].resolved && h[i].written && h[i].resolve_edge <= first_handshake) definite = h[i].ptag;
        end
        must = (definite == pt);
        foreach (h[i]) begin
          if (h[i].resolved && !h[i].written) continue;
          if (h[i].accept_edge > last_handshake + 3) continue;
          if (h[i].resolved && h[i].resolve_edge <= first_handshake) continue;
          if ((h[i].ptag == pt) != must) ambiguous = 1;
        end
      end
      must = (definite == pt);
      if (!ambiguous && mask[w] != must)
        fail($sformatf("probe flit for line %h has way %0d %s its mask, the mirror %s its partial tag %h there",
                       a, w, mask[w] ? "in" : "missing from", must ? "holds" : "does not hold", pt));
    end
  endfunction

  // the stacked die received the first flit of an install
  function automatic void ref_install_seen(line_t a, int way);
    int s;
    int want_way;
    s = set_of(a);
    if (!lines.exists(a)) fail($sformatf("install of line %h that the slice never evicted", a));
    if (lines[a].state != ST_BLOCK)
      fail($sformatf("install of line %h that is not in the block (state %0d)", a, lines[a].state));
    if (lines[a].dropped) fail($sformatf("install of line %h that the block had to drop", a));
    if (lines[a].installed) fail($sformatf("second install of line %h", a));
    if (lines[a].accept_edge < last_install_accept)
      fail($sformatf("install of line %h overtook an install of a line accepted after it", a));
    last_install_accept = lines[a].accept_edge;
    want_way = pred_known[s] ? predicted_way(s, lines[a].ordinal) : -1;
    if (lines[a].mirror_pending) want_way = lines[a].way;
    if (want_way >= 0 && want_way != way)
      fail($sformatf("install of line %h to way %0d, the round-robin predictor gives way %0d", a, way, want_way));
    if (!pred_known[s] && !lines[a].uncertain) begin
      pred_base[s] = lines[a].ordinal - way;
      pred_known[s] = 1;
    end
    if (lines[a].unknown_pending) begin
      if (slot_owner.exists(slot_key(s, way))) begin
        line_t old;
        old = slot_owner[slot_key(s, way)];
        if (old != a && lines.exists(old) && lines[old].state == ST_BLOCK) lines[old].overwritten = 1;
      end
      slot_owner[slot_key(s, way)] = a;
    end
    lines[a].installed = 1;
    lines[a].way = way;
    counts.install_starts++;
    install_first_edge_of[a] = cyc;
    install_start_edges.push_back(cyc);
    resolve_mirror(a, 1, way);
    prune_mirror(slot_key(s, way));
  endfunction

  function automatic void prune_mirror(int key);
    int keep;
    if (!mirror_hist.exists(key)) return;
    if (mirror_hist[key].size() < 8) return;
    keep = -1;
    for (int i = 0; i < mirror_hist[key].size(); i++) begin
      if (mirror_hist[key][i].resolved && mirror_hist[key][i].written && mirror_hist[key][i].resolve_edge < cyc - 400)
        keep = i;
    end
    for (int i = 0; i < keep; i++) void'(mirror_hist[key].pop_front());
    while (mirror_hist[key].size() > 0 && mirror_hist[key][0].resolved && !mirror_hist[key][0].written &&
           mirror_hist[key][0].resolve_edge < cyc - 400)
      void'(mirror_hist[key].pop_front());
  endfunction

endpackage
