// Paignton-RVC top-level testbench

module rvc_tb;
  import rvc_tb_pkg::*;

  // clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_rx0_n = 1'b0;
  logic rst_rx1_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic core_active = 1'b0;

  // slice ports
  logic         evict_valid;
  logic         evict_ready;
  logic [41:0]  evict_addr;
  logic [255:0] evict_data;
  logic         evict_last;
  logic         probe_valid;
  logic         probe_ready;
  logic [41:0]  probe_addr;
  logic [7:0]   probe_id;
  logic         ret_valid;
  logic         ret_ready;
  logic [7:0]   ret_id;
  logic         ret_hit;
  logic [255:0] ret_data;
  logic         ret_last;

  // register port
  logic        clk_cfg_out;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  // link lanes
  logic [31:0] rx0_data;
  logic [1:0]  rx0_ctl;
  logic        rx_fclk0;
  logic [31:0] rx1_data;
  logic [1:0]  rx1_ctl;
  logic        rx_fclk1;
  logic [31:0] tx0_data;
  logic [1:0]  tx0_ctl;
  logic        tx_fclk0;
  logic [31:0] tx1_data;
  logic [1:0]  tx1_ctl;
  logic        tx_fclk1;

  rvc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_rx0_n   (rst_rx0_n),
    .rst_rx1_n   (rst_rx1_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_addr  (evict_addr),
    .evict_data  (evict_data),
    .evict_last  (evict_last),
    .probe_valid (probe_valid),
    .probe_ready (probe_ready),
    .probe_addr  (probe_addr),
    .probe_id    (probe_id),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_id      (ret_id),
    .ret_hit     (ret_hit),
    .ret_data    (ret_data),
    .ret_last    (ret_last),
    .clk_cfg_out (clk_cfg_out),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_irq     (cfg_irq),
    .rx0_data    (rx0_data),
    .rx0_ctl     (rx0_ctl),
    .rx_fclk0    (rx_fclk0),
    .rx1_data    (rx1_data),
    .rx1_ctl     (rx1_ctl),
    .rx_fclk1    (rx_fclk1),
    .tx0_data    (tx0_data),
    .tx0_ctl     (tx0_ctl),
    .tx_fclk0    (tx_fclk0),
    .tx1_data    (tx1_data),
    .tx1_ctl     (tx1_ctl),
    .tx_fclk1    (tx_fclk1)
  );

  rvc_die_model u_die (
    .clk_core    (tb_clk),
    .core_active (core_active),
    .tx0_data    (tx0_data),
    .tx0_ctl     (tx0_ctl),
    .tx_fclk0    (tx_fclk0),
    .tx1_data    (tx1_data),
    .tx1_ctl     (tx1_ctl),
    .tx_fclk1    (tx_fclk1),
    .rx0_data    (rx0_data),
    .rx0_ctl     (rx0_ctl),
    .rx_fclk0    (rx_fclk0),
    .rx1_data    (rx1_data),
    .rx1_ctl     (rx1_ctl),
    .rx_fclk1    (rx_fclk1)
  );

  rvc_slice_model u_slice (
    .clk_core    (tb_clk),
    .rst_core_n  (rst_core_n),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_addr  (evict_addr),
    .evict_data  (evict_data),
    .evict_last  (evict_last),
    .probe_valid (probe_valid),
    .probe_ready (probe_ready),
    .probe_addr  (probe_addr),
    .probe_id    (probe_id),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_id      (ret_id),
    .ret_hit     (ret_hit),
    .ret_data    (ret_data),
    .ret_last    (ret_last)
  );

  rvc_axi_master u_axi (
    .clk_cfg_out (clk_cfg_out),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp)
  );

  // core clock
  bit clock_on = 0;

  logic tb_clk = 1'b0;

  always begin
    wait (clock_on);
    #(period_ns / 2.0);
    clk_core = ~clk_core;
    tb_clk = ~tb_clk;
  end

  // cycle count and time of the last core edge
  real core_edge_time = 0.0;
  int core_reset_cycles = 0;
  int core_up_cycles = 0;

  always @(posedge tb_clk) begin
    cyc++;
    core_edge_time = $realtime;
    if (rst_core_n) begin
      core_reset_cycles = 0;
      core_up_cycles++;
    end else begin
      core_reset_cycles++;
      core_up_cycles = 0;
    end
    ref_tick();
  end

  // clk_cfg_out switches only at a clk_core rising edge
  always @(clk_cfg_out) begin
    if (!finished && $realtime > 1.0 && ($realtime - core_edge_time) > 0.001 * period_ns)
      fail("clk_cfg_out switched away from a clk_core rising edge");
  end

  // divided clock, sampled mid-cycle
  logic cfg_level_last = 1'b0;

  always begin
    @(posedge tb_clk);
    #(0.5 * period_ns);
    if (!finished) begin
      if (rst_core_n && core_up_cycles > 12 && clk_cfg_out === cfg_level_last)
        fail("clk_cfg_out is not clk_core divided by two");
      if (!rst_core_n && core_reset_cycles >= 3 && clk_cfg_out !== 1'b0)
        fail("clk_cfg_out not held low in core reset");
      cfg_level_last = clk_cfg_out;
    end
  end

  // cfg_ ready, valid and interrupt as the fabric sees them at each clk_cfg_out edge of a watched register reset
  bit cfg_reset_watch = 0;
  int cfg_reset_edges = 0;
  logic [5:0] cfg_before_edge = '0;

  always begin
    @(posedge tb_clk);
    #(0.5 * period_ns);
    cfg_before_edge = {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq};
  end

  always @(posedge clk_cfg_out) begin
    if (cfg_reset_watch && !finished) begin
      cfg_reset_edges++;
      if (cfg_before_edge !== 6'b0)
        fail($sformatf("clk_cfg_out edge %0d of the register reset sees awready, wready, bvalid, arready, rvalid, irq = %b",
                       cfg_reset_edges, cfg_before_edge));
    end
  end

  // port trace for comparing two builds, off in the listed runs
  bit trace_ports = 0;

  always begin
    @(posedge tb_clk);
    #(0.25 * period_ns);
    if (trace_ports && !finished)
      $display("PORTS %0d a %b%b%h%b%h %b%b%h%b%h", cyc, tx_fclk0, tx_fclk1, tx0_ctl, tx1_ctl, {tx1_data, tx0_data},
               evict_ready, probe_ready, ret_id, ret_hit, ret_data);
    #(0.5 * period_ns);
    if (trace_ports && !finished)
      $display("PORTS %0d b %b%b%h%b%h %b%b%b%b %b%b%b%b%h%h%h %b%b", cyc, tx_fclk0, tx_fclk1, tx0_ctl, tx1_ctl, {tx1_data, tx0_data},
               ret_valid, ret_last, evict_ready, probe_ready, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_bresp,
               cfg_rdata, cfg_rresp, cfg_rvalid, cfg_irq);
  end

  // register access
  task automatic cycles(input int n);
    repeat (n) @(posedge tb_clk);
  endtask

  // one process makes every register access, so that the AXI tasks are expanded once
  bit axi_write_request = 0;
  logic [11:0] axi_addr = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strb = '0;
  int axi_offset = 0;
  logic [31:0] axi_read_data = '0;
  logic [1:0] axi_resp = '0;
  int axi_requests = 0;
  int axi_served = 0;

  initial begin
    forever begin
      wait (axi_requests != axi_served);
      if (axi_write_request) u_axi.write(axi_addr, axi_data, axi_strb, axi_resp, axi_offset);
      else u_axi.read(axi_addr, axi_read_data, axi_resp);
      axi_served++;
    end
  end

  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int offset, output logic [31:0] read_data, output logic [1:0] resp);
    axi_write_request = write;
    axi_addr = addr;
    axi_data = data;
    axi_strb = strb;
    axi_offset = offset;
    axi_requests++;
    wait (axi_served == axi_requests);
    read_data = axi_read_data;
    resp = axi_resp;
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_access(0, addr, 32'h0, 4'h0, 0, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h answered %b, not OKAY", addr, resp));
  endtask

  task automatic rd_check(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] d;
    rd(addr, d);
    if (d !== value) fail($sformatf("%s: read %h at %h, expected %h", what, d, addr, value));
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    logic [31:0] unused;
    axi_access(1, addr, data, strb, 0, unused, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of %h answered %b, not OKAY", addr, resp));
  endtask

  task automatic rd_slverr(input logic [11:0] addr);
    logic [31:0] d;
    logic [1:0] resp;
    axi_access(0, addr, 32'h0, 4'h0, 0, d, resp);
    if (resp !== RESP_SLVERR || d !== 32'h0)
      fail($sformatf("read of unlisted %h answered %b with %h, expected SLVERR and zero", addr, resp, d));
  endtask

  task automatic wr_slverr(input logic [11:0] addr);
    logic [1:0] resp;
    logic [31:0] unused;
    axi_access(1, addr, 32'hFFFF_FFFF, 4'hF, 0, unused, resp);
    if (resp !== RESP_SLVERR) fail($sformatf("write of unlisted %h answered %b, expected SLVERR", addr, resp));
  endtask

  // the probe table depth is a build parameter between 48 and 96
  task automatic read_param();
    rd(REG_PARAM, param_value);
    probe_depth = int'(param_value[7:0]);
    if ((param_value & 32'hFFFF_FF00) !== PARAM_BUFFERS || probe_depth < 48 || probe_depth > 96)
      fail($sformatf("PARAM reads %h, expected 32 buffer lines each and a probe table of 48 to 96", param_value));
    info($sformatf("probe table depth %0d", probe_depth));
  endtask

  task automatic read_status(output logic [31:0] st);
    rd(REG_STATUS, st);
    if (st[31:24] !== 8'h0 || st[7:3] !== 5'h0) fail($sformatf("STATUS reserved bits set: %h", st));
    if (st[15:8] > probe_depth) fail($sformatf("STATUS shows %0d live probe entries", st[15:8]));
    if (st[23:16] > EVICT_LINES) fail($sformatf("STATUS shows %0d lines in the eviction buffer", st[23:16]));
  endtask

  task automatic check_irq(input logic [6:0] err, input logic [6:0] enable);
    cycles(4);
    if (cfg_irq !== |(err & enable))
      fail($sformatf("cfg_irq is %b with ERR %h and IRQ_EN %h", cfg_irq, err, enable));
  endtask

  // counters against the bench's own counts
  task automatic check_counters(input bit exact_evictions, input string when);
    logic [31:0] d;
    int link_hits;
    int local_low;
    int local_high;
    int want[8];
    counts_t c;
    c = counts;
    info($sformatf("checking counters %s", when));
    link_hits = (c.hit_returns - c.hit_returns_cancelled) - (counts_base.hit_returns - counts_base.hit_returns_cancelled);
    local_low = (c.hit_answers - counts_base.hit_answers) - link_hits;
    local_high = local_low + (c.follower_misses - counts_base.follower_misses);
    want[0] = c.probes - counts_base.probes;
    want[1] = local_low;
    want[2] = link_hits;
    want[3] = c.miss_answers - counts_base.miss_answers;
    want[4] = c.tx_cancels - counts_base.tx_cancels;
    want[5] = c.tx_installs - counts_base.tx_installs;
    want[6] = c.returns_cancelled - counts_base.returns_cancelled;
    want[7] = (c.lines_accepted - counts_base.lines_accepted) - (c.tx_installs - counts_base.tx_installs);
    for (int i = 0; i < 8; i++) begin
      if (i == 7 && !exact_evictions) continue;
      rd(REG_PROBES + 12'(4 * i), d);
      if (i == 1 ? (int'(d) < local_low || int'(d) > local_high) : (int'(d) != want[i]))
        fail($sformatf("counter at %h %s: read %0d, the bench counted %0d (to %0d)", REG_PROBES + 12'(4 * i), when, d,
                       want[i], i == 1 ? local_high : want[i]));
    end
  endtask

  // clear every counter by a write, at a quiet moment
  task automatic clear_counters();
    for (int a = REG_PROBES; a <= REG_DROPPED_EVICTIONS; a += 4) wr(a[11:0], 32'hA5A5_5A5A);
    counts_snapshot();
    for (int a = REG_PROBES; a <= REG_DROPPED_EVICTIONS; a += 4) rd_check(a[11:0], 32'h0, "counter after a clearing write");
  endtask

  // quiet: every probe answered, the die idle, the block's buffers empty
  task automatic wait_quiet(input int timeout, input string what);
    logic [31:0] st;
    int waited;
    waited = 0;
    while (!(u_slice.quiet() && u_die.idle())) begin
      @(posedge tb_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s: %0d probes still unanswered after %0d cycles", what, outstanding.size(), timeout));
    end
    // With the link down the block may keep its entries until the next training.
    if (!link_known_up) return;
    for (int polls = 0; polls < 60; polls++) begin
      read_status(st);
      if (st[15:8] == 0 && st[23:16] == 0 && u_slice.quiet() && u_die.idle()) begin
        if (link_known_up) u_slice.arm_stall_check();
        return;
      end
      cycles(8);
    end
    fail($sformatf("%s: STATUS %h still shows live probe entries or evictions", what, st));
  endtask

  // link bring-up after a LINK_EN write or an ERR clear
  task automatic wait_link_up(input longint request_edge, input bit probe_during_clear);
    logic [31:0] st;
    line_t a;
    longint accepted;
    if (probe_during_clear) begin
      a = random_line(rnd_below(SETS));
      u_slice.req_probe(a);
      accepted = u_slice.last_probe_accept;
    end
    read_status(st);
    if (st[0] !== 1'b0 || st[1] !== 1'b1 || st[2] !== 1'b1)
      fail($sformatf("STATUS %h early in training, expected training and mirror clear", st));
    // the train flit can wait TRAIN_HOLD_CYCLES for an earlier one, and the die answers within 1,024 cycles
    forever begin
      read_status(st);
      if (st[0]) break;
      if (cyc > request_edge + TRAIN_HOLD_CYCLES + 1024 + 200)
        fail($sformatf("link not up %0d cycles after training began, STATUS %h", cyc - request_edge, st));
    end
    if (st[1] || st[2]) fail($sformatf("STATUS %h shows training with the link up", st));
    if (probe_during_clear) begin
      while (u_slice.last_probe_accept == accepted) @(posedge tb_clk);
      if (u_slice.last_probe_accept < request_edge + CLEAR_CYCLES - 6)
        fail($sformatf("probe taken %0d cycles after training began, inside the mirror clear",
                       u_slice.last_probe_accept - request_edge));
      if (u_slice.last_probe_accept > request_edge + CLEAR_CYCLES + 48)
        fail($sformatf("probe refused for %0d cycles after training began", u_slice.last_probe_accept - request_edge));
    end
    ref_link_up();
  endtask

  // Traffic is held over the write, so that the first probe taken after it shows the clear.
  task automatic enable_link();
    bit held;
    held = u_slice.hold;
    u_slice.hold = 1;
    wr(REG_CTRL, 32'h1);
    cycles(4);
    u_slice.hold = held;
    wait_link_up(u_axi.last_write_edge, 1);
  endtask

  // reset values, decode and write rules of the registers
  task automatic check_register_rules(input bit idle);
    logic [31:0] st;
    rd_check(REG_ID, ID_VALUE, "ID");
    read_param();
    rd_check(REG_CTRL, 32'h0, "CTRL after reset");
    rd_check(REG_ERR, 32'h0, "ERR after reset");
    rd_check(REG_IRQ_EN, 32'h0, "IRQ_EN after reset");
    read_status(st);
    if (st[1:0] !== 2'b00 || (idle && (st[15:8] !== 8'h0 || st[23:16] !== 8'h0))) fail($sformatf("STATUS %h after reset", st));
    rd_slverr(12'h018);
    rd_slverr(12'h01C);
    rd_slverr(12'h040);
    rd_slverr(12'h7FC);
    rd_slverr(12'hFFC);
    wr_slverr(12'h018);
    wr_slverr(12'h100);

    // addresses that are not word aligned are not listed, even inside a register
    rd_slverr(12'h00B);
    wr_slverr(12'h009);
    wr(REG_ID, 32'h0);
    rd_check(REG_ID, ID_VALUE, "ID after a write");
    wr(REG_PARAM, 32'hFFFF_FFFF);
    rd_check(REG_PARAM, param_value, "PARAM after a write");
    wr(REG_STATUS, 32'hFFFF_FFFF);
    rd_check(REG_CTRL, 32'h0, "CTRL after a STATUS write");
    wr(REG_IRQ_EN, 32'hFFFF_FFFF);
    rd_check(REG_IRQ_EN, 32'hFF, "IRQ_EN after writing ones");
    wr(REG_IRQ_EN, 32'h0, 4'b1110);
    rd_check(REG_IRQ_EN, 32'hFF, "IRQ_EN after a write without byte 0");
    wr(REG_IRQ_EN, 32'h2A, 4'b0001);
    rd_check(REG_IRQ_EN, 32'h2A, "IRQ_EN after a byte-0 write");
    u_axi.response_delay = 2;
    wr(REG_IRQ_EN, 32'h0);
    rd_check(REG_IRQ_EN, 32'h0, "IRQ_EN after a write with a late response");
    u_axi.response_delay = 0;
    wr(REG_CTRL, 32'h1, 4'b0000);
    rd_check(REG_CTRL, 32'h0, "CTRL after a write with no byte enabled");
    begin
      logic [1:0] resp;
      logic [31:0] unused;
      axi_access(1, REG_CTRL, 32'hFFFF_FFFE, 4'hF, 2, unused, resp);
      if (resp !== RESP_OKAY) fail("CTRL write with the address first not OKAY");
    end
    rd_check(REG_CTRL, 32'h0, "CTRL after writing zero to LINK_EN");
    begin
      logic [1:0] resp;
      logic [31:0] unused;
      axi_access(1, REG_IRQ_EN, 32'h55, 4'hF, -2, unused, resp);
      if (resp !== RESP_OKAY) fail("IRQ_EN write with the data first not OKAY");
    end
    rd_check(REG_IRQ_EN, 32'h55, "IRQ_EN after a write with the data first");

    // a read beside a write, one of each at a time
    begin
      logic [31:0] d;
      logic [1:0] read_resp;
      logic [1:0] write_resp;
      fork
        u_axi.write(REG_IRQ_EN, 32'h0A, 4'hF, write_resp);
        u_axi.read(REG_ID, d, read_resp);
      join
      if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || d !== ID_VALUE)
        fail($sformatf("read beside a write gave %h, responses %b and %b", d, read_resp, write_resp));
    end
    rd_check(REG_IRQ_EN, 32'h0A, "IRQ_EN after a write beside a read");
    wr(REG_IRQ_EN, 32'h0);
  endtask

  // ERR write-one-to-clear and the interrupt, with an eviction framing error while the link is down
  task automatic check_err_rules();
    line_t a;
    logic [6:0] enable;
    a = random_line(rnd_below(SETS));
    own_line(a);
    u_slice.framing_next = 2'b11;
    u_slice.req_evict(a);
    wait_accepted(a);
    cycles(8);
    rd_check(REG_ERR, 32'h40, "ERR after an eviction framing error");
    check_irq(7'h40, 7'h00);
    enable = 7'h40;
    wr(REG_IRQ_EN, {25'h0, enable});
    check_irq(7'h40, enable);
    wr(REG_ERR, 32'h40, 4'b0000);
    rd_check(REG_ERR, 32'h40, "ERR after a clear with no byte enabled");
    wr(REG_ERR, 32'hFFFF_FFBF);
    rd_check(REG_ERR, 32'h40, "ERR after writing zero to its set bit");
    wr(REG_ERR, 32'h40);
    rd_check(REG_ERR, 32'h0, "ERR after clearing its bit");
    check_irq(7'h00, enable);
    wr(REG_IRQ_EN, 32'h0);
  endtask

  // resets, clocks and training
  task automatic start_clocks();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clock_on = 1;
    u_die.rx_started = 1;
  endtask

  task automatic release_resets();
    cycles(12);
    #(0.37 * period_ns);
    rst_rx0_n = 1'b1;
    #(0.21 * period_ns);
    rst_rx1_n = 1'b1;
    cycles(2);
    #(0.43 * period_ns);
    rst_cfg_n = 1'b1;
    #(0.31 * period_ns);
    rst_core_n = 1'b1;
    cycles(1);
    core_active = 1'b1;
    cycles(15);
    u_axi.monitor_on = 1;
  endtask

  // bring the block up with the register checks, link-down traffic and training
  task automatic bring_up(input bit full_register_checks);
    line_t a;
    line_t b;
    info($sformatf("test %s, clk_core period %0.3f ns", test_name, period_ns));
    model_reset();
    counts_clear_all();
    release_resets();
    if (full_register_checks) check_register_rules(1);
    else begin
      rd_check(REG_ID, ID_VALUE, "ID");
      read_param();
      rd_check(REG_CTRL, 32'h0, "CTRL after reset");
      rd_check(REG_ERR, 32'h0, "ERR after reset");
    end
    a = random_line(rnd_below(SETS));
    b = random_line(rnd_below(SETS));
    own_line(a);
    u_slice.req_evict(a);
    u_slice.req_probe(b);
    u_slice.req_probe(random_line(rnd_below(SETS)));
    settle(2000, "traffic with the link down");
    u_slice.req_probe(a);
    settle(2000, "traffic with the link down");
    if (full_register_checks) check_err_rules();
    cycles(300 - int'(cyc % 64));
    if (counts.tx_probes != 0 || counts.tx_installs != 0 || train_count != 0)
      fail("flits on the TX lanes before the link was enabled");
    check_counters(1, "before training");
    enable_link();
    info("link up");
    wait_quiet(2000, "after training");
  endtask

  // lines placed in the stacked die by evictions
  task automatic wait_installed(input line_t ls[$], input int timeout);
    int waited;
    waited = 0;
    forever begin
      bit all;
      all = u_die.idle() && u_slice.quiet();
      foreach (ls[i]) if (!lines[ls[i]].installed) all = 0;
      if (all) break;
      @(posedge tb_clk);
      waited++;
      if (waited > timeout) fail("evicted lines were not installed in time");
    end
    cycles(4);
  endtask

  task automatic install_fresh(input int n, output line_t ls[$]);
    ls.delete();
    for (int i = 0; i < n; i++) begin
      line_t a;
      a = random_line(rnd_below(SETS));
      while (lines.exists(a)) a = random_line(rnd_below(SETS));
      own_line(a);
      u_slice.req_evict(a);
      ls.push_back(a);
    end
    wait_installed(ls, 40 * n + 200);
  endtask

  // a fresh line that shares set and partial tag with another
  function automatic line_t alias_of(line_t a);
    line_t b;
    b = a;
    for (int i = 0; i < 8 && (b == a || lines.exists(b)); i++) begin
      rng_state = xorshift(rng_state);
      b = alias_from_seed(a, rng_state);
    end
    if (b == a || lines.exists(b)) fail("bench: no alias line found");
    return b;
  endfunction

  task automatic probe_now(input line_t a);
    u_slice.req_probe(a);
  endtask

  task automatic settle(input int timeout, input string what);
    int waited;
    waited = 0;
    while (!(u_slice.quiet() && u_die.idle())) begin
      @(posedge tb_clk);
      waited++;
      if (waited > timeout) fail($sformatf("%s: not settled after %0d cycles", what, timeout));
    end
  endtask

  function automatic void expect_hit(line_t a, string what);
    if (lines[a].state != ST_SLICE || !last_hit.exists(a) || !last_hit[a])
      fail($sformatf("%s: line %h was not answered hit", what, a));
  endfunction

  // pool of lines for random traffic
  task automatic make_pool(input int n_lines, input int n_sets, input int owned_pct);
    int set_list[$];
    for (int i = 0; i < n_sets; i++) set_list.push_back(rnd_below(SETS));
    for (int i = 0; i < n_lines; i++) begin
      line_t a;
      a = random_line(set_list[i % n_sets]);
      while (lines.exists(a)) a = random_line(set_list[i % n_sets]);
      touch_line(a);
      if (chance(owned_pct)) own_line(a);
      u_slice.pool.push_back(a);
    end
  endtask

  task automatic run_random(input int n_cycles);
    u_slice.random_traffic = 1;
    cycles(n_cycles);
    u_slice.random_traffic = 0;
  endtask

  task automatic finish_test(input int timeout);
    u_slice.random_traffic = 0;
    u_slice.stream = STREAM_OFF;
    u_slice.evict_stream = 0;
    u_slice.ret_ready_pct = 100;
    wait_quiet(timeout, "end of test");
    cycles(40);
    u_die.final_check();
    info($sformatf("%0d probes: %0d hits, %0d misses; %0d link probes, %0d cancels, %0d cancel acknowledgments, %0d returns dropped; %0d lines: %0d installs, %0d taken back from the eviction buffer",
                   counts.probes, counts.hit_answers, counts.miss_answers, counts.tx_probes, counts.tx_cancels, counts.cancel_acks,
                   counts.returns_cancelled, counts.lines_accepted, counts.tx_installs, counts.local_drops));
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    finished = 1;
    $finish;
  endtask

  // link error recovery: clear ERR, train again
  task automatic read_err(output logic [31:0] err, input int timeout, input string what = "a link error");
    int polls;
    polls = 0;
    forever begin
      rd(REG_ERR, err);
      if (err != 0) return;
      polls++;
      if (polls * 6 > timeout) fail($sformatf("no ERR bit set after %s", what));
    end
  endtask

  task automatic recover_link(input logic [31:0] err);
    u_slice.hold = 1;
    wait_quiet(3000, "after a link error");
    wr(REG_ERR, err);
    cycles(4);
    u_slice.hold = 0;
    wait_link_up(u_axi.last_write_edge, 1);
    rd_check(REG_ERR, 32'h0, "ERR after the link trained again");
  endtask

  // directed case steps
  task automatic next_cycle();
    @(posedge tb_clk);
    #(0.05 * period_ns);
  endtask

  task automatic wait_until_edge(input longint at_edge);
    while (cyc < at_edge) next_cycle();
  endtask

  task automatic wait_probe_flit(input line_t a, input longint after, output longint at_edge);
    int waited;
    waited = 0;
    while (!probe_flit_edge_of.exists(a) || probe_flit_edge_of[a] <= after) begin
      next_cycle();
      waited++;
      if (waited > 400) fail($sformatf("no probe flit for line %h", a));
    end
    at_edge = probe_flit_edge_of[a];
  endtask

  task automatic wait_accepted(input line_t a);
    int waited;
    waited = 0;
    while (lines[a].state != ST_BLOCK) begin
      next_cycle();
      waited++;
      if (waited > 2000) fail($sformatf("eviction of line %h not accepted", a));
    end
  endtask

  function automatic line_t fresh_owned();
    line_t a;
    a = random_line(rnd_below(SETS));
    while (lines.exists(a)) a = random_line(rnd_below(SETS));
    own_line(a);
    return a;
  endfunction

  // a fresh line in a given set whose partial tag is not in avoid
  function automatic line_t fresh_in_set(input int set, input logic [15:0] avoid);
    line_t a;
    a = random_line(set);
    while (lines.exists(a) || avoid[partial_tag(a)]) a = random_line(set);
    own_line(a);
    return a;
  endfunction

  // a fresh line that the mirror is known to filter
  function automatic line_t fresh_filtered();
    line_t a;
    a = random_line(rnd_below(SETS));
    while (lines.exists(a) || !u_slice.filter_miss_safe(a)) a = random_line(rnd_below(SETS));
    return a;
  endfunction

  function automatic line_t fresh_alias(line_t a);
    line_t b;
    b = alias_of(a);
    touch_line(b);
    return b;
  endfunction

  // new data for a line the slice owns, as if it were written
  function automatic void rewrite(line_t a);
    if (lines[a].state != ST_SLICE) fail($sformatf("bench: rewrite of line %h that the slice does not own", a));
    lines[a].data = random_line_data();
    lines[a].version++;
  endfunction

  function automatic int hits_of(line_t a);
    return hit_count.exists(a) ? hit_count[a] : 0;
  endfunction

  // sustained workload with the throughput figures
  task automatic test_workload();
    line_t ls[$];
    int first_index;
    int n;
    int lost[2];
    int updates[2];
    int figure;
    u_die.latency = 12;
    u_die.interleave_pct = 30;

    info("phase: evictions at full rate, no probes");
    first_index = install_start_edges.size();
    install_fresh(200, ls);
    n = install_start_edges.size() - first_index;
    if (n != 200) fail($sformatf("%0d installs seen for 200 evictions", n));
    $display("FIGURE install_cycles_per_line %0.2f",
             real'(install_start_edges[install_start_edges.size() - 1] + 5 - install_start_edges[first_index]) / real'(n));

    for (int phase = 0; phase < 2; phase++) begin
      longint start;
      info(phase == 0 ? "phase: random miss stream with evictions at full rate" :
                        "phase: 256-byte stride miss stream with evictions at full rate");
      for (int i = 0; i < 60; i++) u_slice.add_owned(fresh_owned());
      u_slice.ret_ready_pct = 100;
      u_slice.evict_stream = 1;
      if (phase == 0) begin
        u_slice.stream = STREAM_RANDOM;
      end else begin
        u_slice.stride_next = random_line(rnd_below(SETS) & 32'h7FC);
        u_slice.stream = STREAM_STRIDE;
      end
      cycles(80);
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      start = cyc;
      cycles(600);
      u_slice.measure_slots = 0;
      lost[phase] = u_slice.lost_slots;
      cycles(4);
      updates[phase] = 0;
      foreach (install_start_edges[i])
        if (install_start_edges[i] >= start + 3 && install_start_edges[i] < start + 603) updates[phase]++;
      if (u_slice.slot_cycles < 590) fail($sformatf("probe stream offered in only %0d of 600 cycles", u_slice.slot_cycles));
      if (updates[phase] < 60) fail($sformatf("only %0d installs during the probe stream", updates[phase]));
      info($sformatf("%0d cycles without a probe taken, %0d mirror updates", lost[phase], updates[phase]));
      u_slice.stream = STREAM_OFF;
      u_slice.evict_stream = 0;
      wait_quiet(4000, "after the probe stream");
    end
    figure = 0;
    for (int phase = 0; phase < 2; phase++) if (lost[phase] > updates[phase]) figure += lost[phase] - updates[phase];
    $display("FIGURE probe_lost_slots %0d", figure);
    if (figure > 0) fail($sformatf("probe_ready low in %0d cycles beyond the mirror updates, with no other stated reason", figure));

    info("phase: mixed traffic");
    make_pool(256, 64, 50);
    u_slice.evict_pct = 35;
    u_slice.probe_pct = 45;
    u_slice.dup_pct = 5;
    u_slice.ret_ready_pct = 80;
    u_die.latency = 6;
    u_die.latency_jitter = 20;
    run_random(3000);
    wait_quiet(6000, "after mixed traffic");
    check_counters(1, "after the workload");
  endtask

  // uncontended probe and cancel latencies
  task automatic test_latency();
    line_t ls[$];
    line_t a;
    longint at_edge;
    u_die.latency = 30;
    install_fresh(16, ls);
    measure_latency = 1;

    info("probes for lines in the stacked die");
    for (int i = 0; i < 4; i++) begin
      probe_now(ls[i]);
      settle(400, "probe latency");
      expect_hit(ls[i], "probe latency");
    end

    info("probes that the mirror passes and the die misses");
    for (int i = 4; i < 6; i++) begin
      probe_now(fresh_alias(ls[i]));
      settle(400, "probe latency");
    end

    info("probes for lines with a committed install in the eviction buffer");
    for (int offset = 1; offset <= 3; offset++) begin
      a = fresh_owned();
      u_slice.req_evict(a);
      while (!install_first_edge_of.exists(a)) next_cycle();
      wait_until_edge(install_first_edge_of[a] + offset - 1);
      probe_now(a);
      settle(400, "rule-4 probe latency");
      expect_hit(a, "rule-4 probe latency");
    end

    info("cancels for probes that match a live probe");
    measure_cancel = 1;
    for (int i = 6; i < 10; i++) begin
      probe_now(ls[i]);
      wait_probe_flit(ls[i], -1, at_edge);
      cycles(2);
      probe_now(ls[i]);
      settle(400, "cancel latency");
      expect_hit(ls[i], "cancel latency");
    end

    info("cancels for probes that match an uncommitted eviction");
    measure_latency = 0;
    for (int offset = 1; offset <= 3; offset++) begin
      a = ls[offset - 1];
      rewrite(a);
      u_slice.req_evict(a);
      wait_accepted(a);
      repeat (offset - 1) next_cycle();
      probe_now(a);
      settle(400, "local hit on an eviction");
      expect_hit(a, "local hit on an eviction");
    end
    measure_cancel = 0;

    if (probe_latency_samples == 0) fail("no probe flit was measured");
    $display("FIGURE probe_flit_latency %0d", probe_latency_max);
    if (cancel_latency_samples == 0) fail("no uncontended cancel was sent, cancel_flit_latency not measured");
    $display("FIGURE cancel_flit_latency %0d", cancel_latency_max);
    wait_quiet(2000, "after the latency cases");
    check_counters(1, "after the latency cases");
  endtask

  // local hits in each cycle around a grant
  task automatic test_race_grant();
    line_t ls[$];
    line_t a;
    longint at_edge;
    for (int round = 0; round < 3; round++) begin
      u_die.latency = (round == 0) ? 0 : (round == 1) ? 3 : 40;
      info($sformatf("stacked die answers after %0d cycles", u_die.latency));
      install_fresh(24, ls);

      for (int k = 0; k <= 4; k++) begin
        a = ls[k];
        probe_now(a);
        wait_probe_flit(a, -1, at_edge);
        for (int j = 0; j < k; j++) probe_now(fresh_alias(ls[12 + j]));
        probe_now(a);
        for (int j = 0; j < 3; j++) probe_now(fresh_alias(ls[18 + j]));
        settle(800, "local hit on a live probe");
        expect_hit(a, "local hit on a live probe");
      end

      for (int k = 0; k <= 4; k++) begin
        line_t ahead[$];
        a = ls[5 + k];
        probe_now(a);
        settle(800, "line taken from the stacked die");
        expect_hit(a, "line taken from the stacked die");
        rewrite(a);
        for (int j = 0; j < 3; j++) begin
          ahead.push_back(fresh_owned());
          u_slice.req_evict(ahead[j]);
        end
        u_slice.req_evict(a);
        wait_accepted(a);
        for (int j = 0; j < k; j++) probe_now(fresh_alias(ls[12 + j]));
        probe_now(a);
        for (int j = 0; j < 3; j++) probe_now(fresh_alias(ls[18 + j]));
        settle(800, "local hit on an eviction");
        expect_hit(a, "local hit on an eviction");
      end

      for (int d = 1; d <= 6; d++) begin
        a = ls[10 + d];
        probe_now(a);
        settle(800, "line taken from the stacked die");
        rewrite(a);
        u_slice.req_evict(a);
        wait_accepted(a);
        repeat (d - 1) next_cycle();
        probe_now(a);
        for (int j = 0; j < 2; j++) probe_now(fresh_alias(ls[20 + j % 4]));
        settle(800, "probe around the commit of its line");
        expect_hit(a, "probe around the commit of its line");
      end
      wait_quiet(2000, "after a round of grant races");
    end
    check_counters(1, "after the grant races");
  endtask

  // an answer arriving in each cycle after a probe matched its entry
  task automatic test_race_free();
    line_t ls[$];
    line_t a;
    longint at_edge;
    u_die.latency = 6;
    install_fresh(120, ls);

    // The second probe waits on the first exactly when its own link probe is withdrawn or
    // cancelled, and then it gets the first one's hit. Fillers just ahead of it move it
    // through the low probe entries.
    for (int fill = 0; fill < 6; fill++) begin
      info($sformatf("answer racing a matching probe, %0d fillers ahead of it", fill));
      for (int j = 0; j <= 16; j++) begin
        int hits_before;
        int flits_before;
        int flits;
        a = ls[17 * fill + j];
        hits_before = hits_of(a);
        flits_before = u_die.uncancelled_of(a);
        probe_now(a);
        wait_probe_flit(a, -1, at_edge);
        wait_until_edge(at_edge + 4 + j - fill);
        for (int k = 0; k < fill; k++) probe_now(fresh_alias(ls[102 + (j + k) % 18]));
        probe_now(a);
        for (int k = 0; k < 4; k++) probe_now(fresh_alias(ls[102 + (j + k + 9) % 18]));
        settle(600, "answer racing a matching probe");
        flits = u_die.uncancelled_of(a) - flits_before;
        if (hits_of(a) - hits_before != ((flits == 1) ? 2 : 1))
          fail($sformatf("two probes for line %h in the stacked die got %0d hits, with %0d link probes left uncancelled",
                         a, hits_of(a) - hits_before, flits));
      end
    end

    for (int j = 1; j <= 4; j++) begin
      int hits_before;
      a = ls[j];
      rewrite(a);
      for (int k = 0; k < 3; k++) u_slice.req_evict(fresh_owned());
      u_slice.req_evict(a);
      wait_accepted(a);
      hits_before = hits_of(a);
      probe_now(a);
      repeat (j) next_cycle();
      probe_now(a);
      for (int k = 0; k < 3; k++) u_slice.req_evict(fresh_owned());
      settle(800, "local hits racing an eviction entry's release");
      if (hits_of(a) == hits_before) fail($sformatf("line %h in the eviction buffer got no hit", a));
    end
    wait_quiet(2000, "after the release races");
    check_counters(1, "after the release races");
  endtask

  // probes for one line in consecutive cycles
  task automatic test_same_line();
    line_t ls[$];
    line_t a;
    u_die.latency = 40;
    install_fresh(20, ls);
    strict_followers = 1;

    for (int gap = 1; gap <= 3; gap++) begin
      int hits_before;
      a = ls[gap];
      hits_before = hits_of(a);
      probe_now(a);
      while (lines[a].outstanding == 0) next_cycle();
      repeat (gap - 1) next_cycle();
      probe_now(a);
      settle(600, "same-line probes");
      if (hits_of(a) != hits_before + 2) fail($sformatf("same-line probes %0d cycles apart: %0d hits, expected 2", gap, hits_of(a) - hits_before));
    end

    begin
      int hits_before;
      a = ls[4];
      hits_before = hits_of(a);
      for (int i = 0; i < 3; i++) probe_now(a);
      settle(600, "three same-line probes");
      if (hits_of(a) != hits_before + 3) fail("three same-line probes did not all hit");
    end

    begin
      int hits_before;
      a = ls[5];
      probe_now(a);
      settle(600, "line taken from the stacked die");
      rewrite(a);
      for (int k = 0; k < 3; k++) u_slice.req_evict(fresh_owned());
      u_slice.req_evict(a);
      wait_accepted(a);
      hits_before = hits_of(a);
      strict_followers = 0;
      probe_now(a);
      probe_now(a);
      settle(600, "same-line probes on an eviction");
      strict_followers = 1;
      // a committed install takes both probes to the link: a hit, then a miss
      if (hits_of(a) != hits_before + 2 && !(hits_of(a) == hits_before + 1 && lines[a].installed))
        fail("same-line probes on a pending eviction did not both hit");
    end

    begin
      line_t b;
      b = fresh_alias(ls[6]);
      probe_now(b);
      probe_now(b);
      settle(600, "same-line probes that miss");
    end

    u_die.latency = 3;
    for (int i = 7; i < 10; i++) begin
      int hits_before;
      a = ls[i];
      hits_before = hits_of(a);
      probe_now(a);
      probe_now(a);
      settle(600, "same-line probes, fast die");
      if (hits_of(a) != hits_before + 2) fail("same-line probes with a fast die did not both hit");
    end

    // Entries are taken lowest first, and misses held behind a stalled return port keep
    // nearly all of the ones below, so the pair moves up through the table.
    info("same-line probes in every probe entry");
    u_die.latency = 30;
    install_fresh(46, ls);
    for (int entry = 0; entry < 44; entry++) begin
      int hits_before;
      int waited;
      a = ls[entry];
      hits_before = hits_of(a);
      u_slice.ret_ready_pct = 0;
      for (int k = 0; k < entry; k++) probe_now(fresh_filtered());
      probe_now(a);
      probe_now(a);
      waited = 0;
      while (lines[a].outstanding < 2) begin
        next_cycle();
        waited++;
        if (waited > 200) fail($sformatf("same-line probes behind %0d held misses not taken", entry));
      end
      u_slice.ret_ready_pct = 100;
      settle(800, "same-line probes in a high entry");
      if (hits_of(a) != hits_before + 2)
        fail($sformatf("same-line probes behind %0d held misses: %0d hits, expected 2", entry, hits_of(a) - hits_before));
    end
    strict_followers = 0;
    wait_quiet(2000, "after the same-line cases");
    check_counters(1, "after the same-line cases");
  endtask

  // a probe behind other probes must not pass the committed install of its line
  task automatic test_install_order();
    line_t ls[$];
    int committed;
    u_die.latency = 4;
    install_fresh(40, ls);
    committed = 0;
    for (int trial = 0; trial < 8; trial++) begin
      line_t a;
      a = fresh_owned();
      for (int i = 0; i < 24; i++) probe_now(fresh_alias(ls[rnd_below(40)]));
      cycles(12);
      u_slice.req_evict(a);
      for (int i = 0; i < 12; i++) probe_now(fresh_alias(ls[rnd_below(40)]));
      wait_accepted(a);
      repeat (trial) next_cycle();
      u_slice.req_probe_first(a);
      for (int i = 0; i < 24; i++) probe_now(fresh_alias(ls[rnd_below(40)]));
      settle(2000, "probe behind a committed install");
      expect_hit(a, "probe behind a committed install");
      if (install_edge_of.exists(a) && probe_flit_edge_of.exists(a) && probe_flit_edge_of[a] > lines[a].accept_edge) begin
        if (probe_flit_edge_of[a] <= install_edge_of[a])
          fail($sformatf("probe for line %h reached the stacked die before its install", a));
        committed++;
      end
    end
    info($sformatf("%0d of 8 probes followed a committed install on the link", committed));
    if (committed == 0) fail("no probe met a committed install, the case was not exercised");
    wait_quiet(2000, "after the install order cases");

    // A stream of link probes starves the installs, so the lines ahead keep the lower
    // eviction entries and the line under test takes the next one. The stream then slows
    // the line's own install, and its probe is sent while the install is half sent.
    info("probes behind a half-sent install, in every eviction entry");
    u_slice.alias_sources = ls;
    for (int entry = 0; entry < EVICT_LINES - 1; entry++) begin
      line_t ahead[$];
      line_t a;
      int waited;
      u_slice.stream_pct = 100;
      u_slice.stream = STREAM_ALIAS;
      cycles(8);
      for (int k = 0; k < entry; k++) begin
        ahead.push_back(fresh_owned());
        u_slice.req_evict(ahead[k]);
      end
      a = fresh_owned();
      u_slice.req_evict(a);
      wait_accepted(a);
      u_slice.stream = STREAM_OFF;
      waited = 0;
      while (entry > 0 && !install_first_edge_of.exists(ahead[entry - 1])) begin
        next_cycle();
        waited++;
        if (waited > 400) fail($sformatf("installs ahead of eviction entry %0d not sent", entry));
      end
      u_slice.stream_pct = 70;
      u_slice.stream = STREAM_ALIAS;
      waited = 0;
      while (!install_first_edge_of.exists(a)) begin
        next_cycle();
        waited++;
        if (waited > 400) fail($sformatf("install of line %h not started", a));
      end
      u_slice.req_probe_first(a);
      cycles(12);
      u_slice.stream = STREAM_OFF;
      settle(2000, "probe behind a half-sent install");
      expect_hit(a, "probe behind a half-sent install");
      if (!install_edge_of.exists(a) || !probe_flit_edge_of.exists(a) || probe_flit_edge_of[a] <= install_edge_of[a])
        fail($sformatf("probe for line %h was not sent behind its install", a));
    end
    u_slice.stream_pct = 100;
    wait_quiet(2000, "after the install order cases");
    check_counters(1, "after the install order cases");
  endtask

  // probe table, return buffer and eviction buffer full, return port stalled
  task automatic test_full_tables();
    line_t ls[$];
    logic [31:0] st;
    int stalls;
    int seen_full;
    u_die.latency = 200;
    install_fresh(60, ls);

    info("more link probes than return-buffer lines");
    stalls = u_slice.stall_cycles;
    for (int i = 0; i < 48; i++) probe_now(ls[i]);
    for (int i = 0; i < 16; i++) begin
      probe_now(ls[i]);
      probe_now(ls[i]);
    end
    cycles(120);
    read_status(st);
    info($sformatf("STATUS %h with the tables loaded", st));
    if (st[15:8] != outstanding.size())
      fail($sformatf("STATUS shows %0d live probe entries, %0d probes are taken and unanswered", st[15:8], outstanding.size()));
    settle(3000, "full probe table");
    if (u_slice.stall_cycles == stalls) fail("probe_ready never fell with the return buffer full");

    info("eviction buffer full");
    u_die.latency = 8;
    for (int i = 0; i < 90; i++) u_slice.req_evict(fresh_owned());
    seen_full = 0;
    for (int i = 0; i < 10; i++) begin
      read_status(st);
      if (st[23:16] >= EVICT_LINES - 2) seen_full++;
    end
    if (seen_full == 0) fail("STATUS never showed a full eviction buffer");
    settle(3000, "full eviction buffer");

    info("return port stalled");
    make_pool(128, 32, 40);
    u_slice.ret_ready_pct = 0;
    stalls = u_slice.stall_cycles;
    u_slice.random_traffic = 1;
    u_slice.probe_pct = 90;
    u_slice.evict_pct = 30;
    cycles(300);
    if (u_slice.stall_cycles == stalls) fail("probe_ready never fell with the return port stalled");
    read_status(st);
    info($sformatf("STATUS %h with the return port stalled", st));
    u_slice.random_traffic = 0;
    u_slice.ret_ready_pct = 30;
    settle(4000, "after the return port stall");
    u_slice.ret_ready_pct = 100;
    wait_quiet(2000, "after the full tables");
    mirror_buffer_full();
    check_counters(1, "after the full tables");
  endtask

  // Mirror updates meet a probe stream that reads their bank in every cycle. The stream
  // reads the row of two of them, and each of the four updates may take one probe slot.
  task automatic mirror_buffer_full();
    int row_set;
    int late_set;
    int other_set;
    logic [15:0] used_tags;
    line_t bank_lines[$];
    line_t other;
    line_t wrap[$];
    u_die.latency = 8;
    row_set = rnd_below(SETS);
    late_set = rnd_below(SETS);
    while (bank_of(late_set) != bank_of(row_set) || (late_set >> 3) == (row_set >> 3)) late_set = rnd_below(SETS);
    other_set = rnd_below(SETS);
    while (bank_of(other_set) == bank_of(row_set)) other_set = rnd_below(SETS);

    // two lines for the row of the stream, and a third in another row of its bank
    used_tags = 16'h0001;
    for (int i = 0; i < 3; i++) begin
      bank_lines.push_back(fresh_in_set((i == 0) ? row_set : (i == 1) ? (row_set ^ 5) : late_set, used_tags));
      used_tags[partial_tag(bank_lines[i])] = 1'b1;
    end
    other = fresh_in_set(other_set, 16'h0001);

    info($sformatf("mirror write buffer full, probes on sets %0d and %0d in bank %0d", row_set, row_set ^ 5, bank_of(row_set)));
    u_slice.stream_sets.delete();
    u_slice.stream_sets.push_back(row_set);
    u_slice.stream_sets.push_back(row_set ^ 5);
    u_slice.stream_tags = ~used_tags;
    u_slice.ret_ready_pct = 100;
    u_slice.stream = STREAM_SETS;
    cycles(30);
    u_slice.lost_slots = 0;
    u_slice.slot_cycles = 0;
    u_slice.measure_slots = 1;
    u_slice.req_evict(bank_lines[0]);
    u_slice.req_evict(other);
    u_slice.req_evict(bank_lines[1]);
    u_slice.req_evict(bank_lines[2]);
    cycles(150);
    u_slice.measure_slots = 0;
    info($sformatf("%0d of %0d probe cycles refused", u_slice.lost_slots, u_slice.slot_cycles));
    if (u_slice.slot_cycles < 140) fail($sformatf("probe stream offered in only %0d of 150 cycles", u_slice.slot_cycles));
    if (u_slice.lost_slots > 4)
      fail($sformatf("probe_ready low in %0d cycles for 4 mirror updates", u_slice.lost_slots));
    u_slice.stream = STREAM_OFF;
    u_slice.stream_sets.delete();
    u_slice.stream_tags = 16'hFFFE;
    wait_quiet(2000, "after the row stream");
    foreach (bank_lines[i]) probe_now(bank_lines[i]);
    settle(600, "lines installed behind the row stream");
    foreach (bank_lines[i]) expect_hit(bank_lines[i], "line installed behind the row stream");

    // Sixteen more lines bring the round-robin pointer back to the way of the line in the
    // other bank, which the last one replaces.
    info($sformatf("set %0d filled past its ways", other_set));
    for (int i = 0; i < WAYS; i++) begin
      wrap.push_back(fresh_in_set(other_set, 16'h0001 | (16'h1 << partial_tag(other))));
      u_slice.req_evict(wrap[i]);
    end
    wait_installed(wrap, 1200);
    probe_now(wrap[WAYS - 1]);
    probe_now(other);
    settle(600, "set filled past its ways");
    expect_hit(wrap[WAYS - 1], "line that replaced a way");
    wait_quiet(2000, "after the mirror write buffer cases");
  endtask

  // Probes in every cycle on the sets of a 4 KB stride, beside installs on another 4 KB
  // stride whose set bits [5:0] fold to the same bank. Evictions come at full rate, then
  // at the link rate.
  task automatic test_bank_stride();
    int probe_base;
    int evict_base;
    int installs[2];
    int refused;
    longint start;
    line_t paced[$];
    u_die.latency = 12;
    probe_base = rnd_below(64);
    evict_base = rnd_below(64);
    while (evict_base == probe_base || bank_of(evict_base) != bank_of(probe_base)) evict_base = rnd_below(64);
    u_slice.stream_sets.delete();
    for (int k = 0; k < SETS / 64; k++) u_slice.stream_sets.push_back(probe_base + 64 * k);
    info($sformatf("probes on sets %0d + 64k, evictions on sets %0d + 64k", probe_base, evict_base));

    for (int phase = 0; phase < 2; phase++) begin
      info(phase == 0 ? "phase: evictions at full rate" : "phase: one eviction every 5 cycles");
      for (int i = 0; i < 200; i++) begin
        line_t a;
        a = fresh_in_set(evict_base + 64 * rnd_below(SETS / 64), 16'h0001);
        if (phase == 0) u_slice.add_owned(a);
        else paced.push_back(a);
      end
      u_slice.ret_ready_pct = 100;
      u_slice.evict_stream = (phase == 0);
      u_slice.stream = STREAM_SETS;
      cycles(80);
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      refused = 0;
      start = cyc;
      for (int i = 0; i < 600; i++) begin
        if (phase == 1 && i % 5 == 0) u_slice.req_evict(paced.pop_front());
        next_cycle();
        #(0.6 * period_ns);
        if (evict_valid && !evict_ready) refused++;
      end
      u_slice.measure_slots = 0;
      cycles(4);
      installs[phase] = 0;
      foreach (install_start_edges[i])
        if (install_start_edges[i] >= start + 3 && install_start_edges[i] < start + 603) installs[phase]++;
      info($sformatf("%0d installs in 600 cycles, %0d of %0d probe cycles refused, evict_ready low in %0d offered cycles",
                     installs[phase], u_slice.lost_slots, u_slice.slot_cycles, refused));
      $display("FIGURE bank_stride_installs_%0d %0d", phase, installs[phase]);
      $display("FIGURE bank_stride_refused_probes_%0d %0d", phase, u_slice.lost_slots);
      if (u_slice.slot_cycles < 590) fail($sformatf("probe stream offered in only %0d of 600 cycles", u_slice.slot_cycles));
      if (installs[phase] < 118) fail($sformatf("%0d installs in 600 cycles, below one every five cycles", installs[phase]));
      if (u_slice.lost_slots > installs[phase])
        fail($sformatf("probe_ready low in %0d cycles for %0d mirror updates", u_slice.lost_slots, installs[phase]));
      if (phase == 1 && refused > 0) fail($sformatf("evict_ready low in %0d cycles with evictions at the link rate", refused));
      u_slice.stream = STREAM_OFF;
      u_slice.evict_stream = 0;
      u_slice.owned_q.delete();
      wait_quiet(4000, "after the stride stream");
    end
    u_slice.stream_sets.delete();
    row_read_by_probe(probe_base);
    check_counters(1, "after the stride streams");
  endtask

  // One mirror update meets probes that read its bank in every cycle. A probe of its
  // row follows the eviction a cycle later in each trial, and two more probes of the
  // bank follow it before the bank goes idle. An update that got its row from that probe
  // then takes no probe slot, so a slot after it must belong to a forced read and its
  // write, which come as a pair.
  task automatic row_read_by_probe(input int set);
    int bank;
    int row_set;
    int busy_sets[$];
    int idle_sets[$];
    line_t evicted;
    line_t row_line;
    line_t queue[$];
    longint row_edge;
    longint slots[$];
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;
    bank = bank_of(set);
    row_set = set ^ 5;
    for (int s = 0; s < SETS; s++) begin
      if (bank_of(s) == bank && (s >> 3) != (set >> 3)) busy_sets.push_back(s);
      else if (bank_of(s) != bank) idle_sets.push_back(s);
    end
    info($sformatf("row of set %0d read by a probe behind its update, bank %0d busy", set, bank));

    for (int trial = 0; trial < 14; trial++) begin
      evicted = fresh_in_set(set, 16'h0001);
      row_line = fresh_filtered_in(row_set);
      queue.delete();
      for (int i = 0; i < trial + 3; i++) queue.push_back(fresh_filtered_in(busy_sets[rnd_below(busy_sets.size())]));
      queue.push_back(row_line);
      for (int i = 0; i < 2; i++) queue.push_back(fresh_filtered_in(busy_sets[rnd_below(busy_sets.size())]));
      for (int i = 0; i < 14; i++) queue.push_back(fresh_filtered_in(idle_sets[rnd_below(idle_sets.size())]));

      // send the eviction and the probes together
      foreach (queue[i]) u_slice.req_probe(queue[i]);
      u_slice.req_evict(evicted);
      row_edge = -1;
      slots.delete();
      for (int i = 0; i < 3 * queue.size(); i++) begin
        next_cycle();
        #(0.6 * period_ns);
        if (probe_valid && !probe_ready) slots.push_back(cyc);
        if (probe_valid && probe_ready && probe_addr == row_line) row_edge = cyc;
      end
      if (row_edge < 0) fail("probe of the update's row not taken");

      // judge the slots against the row read
      if (slots.size() > 2)
        fail($sformatf("trial %0d: one mirror update took %0d probe slots", trial, slots.size()));
      foreach (slots[i]) begin
        bit paired;
        if (verbose) info($sformatf("trial %0d: probe slot %0d cycles after the row probe", trial, slots[i] - row_edge));
        paired = (i > 0 && slots[i] - slots[i - 1] <= 3) || (i + 1 < slots.size() && slots[i + 1] - slots[i] <= 3);
        if (slots[i] > row_edge && !paired)
          fail($sformatf("trial %0d: lone probe slot %0d cycles after a probe read the update's row, with its bank idle 3 cycles after that read",
                         trial, slots[i] - row_edge));
      end
      wait_quiet(2000, "after a row read by a probe");
    end
  endtask

  // a line of one set that the mirror is known to filter
  function automatic line_t fresh_filtered_in(input int set);
    line_t a;
    a = random_line(set);
    while (lines.exists(a) || !u_slice.filter_miss_safe(a)) a = random_line(set);
    return a;
  endfunction

  // Pick a mirror bank, one set in each of 32 of its rows for the updates, and every other set of
  // the bank for the probe stream.
  task automatic pick_update_rows(output int bank, output int update_sets[$]);
    int rows[$];
    bank = rnd_below(4);
    update_sets.delete();
    while (update_sets.size() < 32) begin
      int s;
      s = rnd_below(SETS);
      if (bank_of(s) != bank) continue;
      if ((s >> 3) inside {rows}) continue;
      rows.push_back(s >> 3);
      update_sets.push_back(s);
    end
    u_slice.stream_sets.delete();
    for (int s = 0; s < SETS; s++)
      if (bank_of(s) == bank && !((s >> 3) inside {rows})) u_slice.stream_sets.push_back(s);
  endtask

  // Probes read one mirror bank in every cycle, but never the rows of the updates, so the
  // bank has no idle cycle and no probe brings an update its row. Each update must then
  // take one probe cycle for its row read and one for its write, also when up to eight
  // installs follow each other at the link rate and both buffer entries are in use.
  task automatic test_busy_bank();
    int bank;
    int update_sets[$];
    int window;
    line_t group[$];
    line_t evicted[$];
    int sizes[$] = '{1, 2, 4, 8};
    int next_set;
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;
    next_set = 0;

    pick_update_rows(bank, update_sets);
    info($sformatf("probes on %0d sets of bank %0d, updates in %0d other rows", u_slice.stream_sets.size(), bank, update_sets.size()));

    u_slice.stream = STREAM_SETS;
    cycles(40);
    foreach (sizes[g]) begin
      group.delete();
      for (int i = 0; i < sizes[g]; i++) begin
        group.push_back(fresh_in_set(update_sets[next_set], 16'h0001));
        next_set = (next_set + 1) % update_sets.size();
      end
      window = 60 + 30 * sizes[g];
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      foreach (group[i]) u_slice.req_evict(group[i]);
      cycles(window);
      u_slice.measure_slots = 0;
      info($sformatf("%0d mirror updates: %0d of %0d probe cycles refused", sizes[g], u_slice.lost_slots, u_slice.slot_cycles));
      if (u_slice.slot_cycles < window)
        fail($sformatf("probe stream offered in only %0d of %0d cycles", u_slice.slot_cycles, window));
      if (u_slice.lost_slots != 2 * sizes[g])
        fail($sformatf("probe_ready low in %0d cycles for %0d mirror updates that need a row read and a write each",
                       u_slice.lost_slots, sizes[g]));
      foreach (group[i]) evicted.push_back(group[i]);
    end

    // Four evictions follow each other, and probes read the rows of the first two updates,
    // 5 cycles apart, from a later cycle in each trial. An update that gets its row from
    // such a probe before its read is forced takes one probe cycle, and otherwise two.
    info("probes of update rows, one cycle later in each trial");
    for (int trial = 0; trial < 20; trial++) begin
      line_t row_lines[$];
      group.delete();
      row_lines.delete();
      for (int i = 0; i < 4; i++) begin
        group.push_back(fresh_in_set(update_sets[next_set], 16'h0001));
        next_set = (next_set + 1) % update_sets.size();
      end
      for (int i = 0; i < 2; i++) row_lines.push_back(fresh_filtered_in(set_of(group[i]) ^ 5));
      window = 100;
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      foreach (group[i]) u_slice.req_evict(group[i]);
      cycles(trial);
      u_slice.req_probe(row_lines[0]);
      cycles(5);
      u_slice.req_probe(row_lines[1]);
      cycles(window - trial - 5);
      u_slice.measure_slots = 0;
      if (verbose) info($sformatf("trial %0d: %0d of %0d probe cycles refused", trial, u_slice.lost_slots, u_slice.slot_cycles));
      if (u_slice.slot_cycles < window)
        fail($sformatf("trial %0d: probe stream offered in only %0d of %0d cycles", trial, u_slice.slot_cycles, window));
      if (u_slice.lost_slots < 6 || u_slice.lost_slots > 8)
        fail($sformatf("trial %0d: probe_ready low in %0d cycles for 4 mirror updates, two of whose rows a probe read",
                       trial, u_slice.lost_slots));
      foreach (group[i]) evicted.push_back(group[i]);
    end

    u_slice.stream = STREAM_OFF;
    u_slice.stream_sets.delete();
    wait_quiet(2000, "after the busy bank stream");

    // every update must have reached the mirror
    foreach (evicted[i]) probe_now(evicted[i]);
    settle(2000, "lines installed beside the busy bank stream");
    foreach (evicted[i]) expect_hit(evicted[i], "line installed beside the busy bank stream");
    check_counters(1, "after the busy bank stream");
  endtask

  // The stream of busy_bank, judged against the specification's one probe cycle per mirror
  // update. Every figure is printed before the run judges them.
  task automatic test_busy_bank_one_slot();
    int bank;
    int update_sets[$];
    int sizes[$] = '{1, 2, 4, 8};
    int refused[$];
    int window;
    int first;
    int next_set;
    int updates;
    int total;
    bit over;
    string summary;
    line_t group[$];
    line_t evicted[$];
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;
    next_set = 0;

    pick_update_rows(bank, update_sets);
    info($sformatf("probes on %0d sets of bank %0d, updates in %0d other rows", u_slice.stream_sets.size(), bank, update_sets.size()));

    // groups of evictions into the busy bank
    u_slice.stream = STREAM_SETS;
    cycles(40);
    updates = 0;
    total = 0;
    foreach (sizes[g]) begin
      group.delete();
      for (int i = 0; i < sizes[g]; i++) begin
        group.push_back(fresh_in_set(update_sets[next_set], 16'h0001));
        next_set = (next_set + 1) % update_sets.size();
      end
      window = 60 + 30 * sizes[g];
      first = install_start_edges.size();
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      foreach (group[i]) u_slice.req_evict(group[i]);
      cycles(window);
      u_slice.measure_slots = 0;
      info($sformatf("%0d mirror updates: %0d of %0d probe cycles refused", sizes[g], u_slice.lost_slots, u_slice.slot_cycles));
      if (u_slice.slot_cycles < window)
        fail($sformatf("probe stream offered in only %0d of %0d cycles", u_slice.slot_cycles, window));
      if (install_start_edges.size() - first != sizes[g])
        fail($sformatf("%0d of %0d lines installed in %0d cycles", install_start_edges.size() - first, sizes[g], window));
      refused.push_back(u_slice.lost_slots);
      updates += sizes[g];
      total += u_slice.lost_slots;
      foreach (group[i]) evicted.push_back(group[i]);
    end
    foreach (sizes[g]) $display("FIGURE busy_bank_one_slot_refused_probes_%0d %0d", sizes[g], refused[g]);
    $display("FIGURE busy_bank_one_slot_updates %0d", updates);
    $display("FIGURE busy_bank_one_slot_refused_probes %0d", total);

    u_slice.stream = STREAM_OFF;
    u_slice.stream_sets.delete();
    wait_quiet(2000, "after the busy bank stream");

    // every update must have reached the mirror
    foreach (evicted[i]) probe_now(evicted[i]);
    settle(2000, "lines installed beside the busy bank stream");
    foreach (evicted[i]) expect_hit(evicted[i], "line installed beside the busy bank stream");
    check_counters(1, "after the busy bank stream");

    // judge every group against one refused probe cycle per update
    over = 0;
    summary = "";
    foreach (sizes[g]) begin
      if (g > 0) summary = {summary, ", "};
      summary = {summary, $sformatf("%0d for %0d", refused[g], sizes[g])};
      if (refused[g] > sizes[g]) over = 1;
    end
    if (over)
      fail($sformatf("probe_ready low in %0d cycles for %0d mirror updates (%s), above one probe cycle per mirror update",
                     total, updates, summary));
  endtask

  // Evictions at full rate into rows of one mirror bank, while probes read the other rows of
  // that bank in every cycle. In 600 cycles at least 120 lines must be installed, one every
  // five cycles. In five more trials a single probe reads the row of the update that has just
  // committed, one cycle later in each trial, and the 600 cycles after it must keep that rate.
  // In the last, a probe reads the row of every third update as its install starts.
  task automatic test_full_rate_bank();
    int bank;
    int update_sets[$];
    int installs[7];
    string summary;
    bit slow;
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;

    pick_update_rows(bank, update_sets);
    info($sformatf("probes on %0d sets of bank %0d, evictions into %0d other rows", u_slice.stream_sets.size(), bank, update_sets.size()));

    for (int trial = 0; trial < 7; trial++) begin
      line_t ls[$];
      int first;
      int offered;
      int refused;
      int link_probes;
      int seen;
      int row_probes;
      longint start;

      // The slice queues each line that a probe missed behind these 200, which last the trial.
      if (trial == 0) info("trial: no probe on the update rows");
      else if (trial < 6) info($sformatf("trial: one probe on the row of an update, at its install start plus %0d", trial - 1));
      else info("trial: a probe on the row of every third update, at its install start");
      u_slice.owned_q.delete();
      for (int i = 0; i < 200; i++) begin
        ls.push_back(fresh_in_set(update_sets[i % update_sets.size()], 16'h0001));
        u_slice.add_owned(ls[i]);
      end
      first = install_start_edges.size();
      u_slice.evict_stream = 1;
      u_slice.stream = STREAM_SETS;
      cycles(80);

      // probe the row of the line whose install has just started
      if (trial > 0 && trial < 6) begin
        int n;
        n = install_start_edges.size();
        while (install_start_edges.size() == n) next_cycle();
        n = install_start_edges.size() - first;
        cycles(trial - 1);
        u_slice.req_probe(fresh_filtered_in(set_of(ls[n - 1]) ^ 5));
      end

      // measure 600 cycles
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      offered = 0;
      refused = 0;
      link_probes = counts.tx_probes;
      start = cyc;
      seen = install_start_edges.size();
      row_probes = 0;
      for (int i = 0; i < 600; i++) begin
        next_cycle();

        // in the last trial, probe the row of every third line whose install starts
        while (install_start_edges.size() > seen) begin
          seen++;
          if (trial == 6 && (seen - first) % 3 == 0 && i < 580) begin
            u_slice.req_probe(fresh_filtered_in(set_of(ls[seen - first - 1]) ^ 5));
            row_probes++;
          end
        end
        #(0.6 * period_ns);
        if (evict_valid) offered++;
        if (evict_valid && !evict_ready) refused++;
      end
      u_slice.measure_slots = 0;
      link_probes = counts.tx_probes - link_probes;
      cycles(4);
      installs[trial] = 0;
      foreach (install_start_edges[i])
        if (install_start_edges[i] >= start + 3 && install_start_edges[i] < start + 603) installs[trial]++;
      info($sformatf("%0d installs in 600 cycles, %0d of %0d probe cycles refused, evict_ready low in %0d of %0d offered cycles",
                     installs[trial], u_slice.lost_slots, u_slice.slot_cycles, refused, offered));
      if (trial == 0) $display("FIGURE full_rate_bank_installs %0d", installs[trial]);
      else if (trial < 6) $display("FIGURE full_rate_bank_row_probe_installs_%0d %0d", trial - 1, installs[trial]);
      else begin
        info($sformatf("%0d row probes, one every third install", row_probes));
        $display("FIGURE full_rate_bank_periodic_row_probe_installs %0d", installs[trial]);
      end
      if (u_slice.slot_cycles < 590) fail($sformatf("probe stream offered in only %0d of 600 cycles", u_slice.slot_cycles));
      if (offered < 590) fail($sformatf("evictions offered in only %0d of 600 cycles", offered));
      if (link_probes > 0) fail($sformatf("%0d probes passed the mirror and took link flits", link_probes));
      u_slice.stream = STREAM_OFF;
      u_slice.evict_stream = 0;
      u_slice.owned_q.delete();
      wait_quiet(4000, "after the full-rate bank stream");
    end
    u_slice.stream_sets.delete();
    check_counters(1, "after the full-rate bank streams");

    // judge all trials together, so that every figure is printed
    slow = 0;
    summary = $sformatf("%0d with no row probe, and", installs[0]);
    for (int trial = 1; trial < 6; trial++) summary = {summary, $sformatf(" %0d", installs[trial])};
    summary = {summary, $sformatf(" with a row probe 0 to 4 cycles after an install start, and %0d with one at every third", installs[6])};
    foreach (installs[trial]) if (installs[trial] < 120) slow = 1;
    if (slow) fail($sformatf("installs in 600 cycles below one every five cycles (120): %s", summary));
  endtask

  // lines waiting in the eviction buffer, oldest first
  function automatic void waiting_lines(output line_t queue[$]);
    queue.delete();
    foreach (lines[a]) begin
      int place;
      if (lines[a].state != ST_BLOCK || lines[a].installed || lines[a].dropped || lines[a].outstanding > 0) continue;
      place = queue.size();
      while (place > 0 && lines[queue[place - 1]].accept_edge > lines[a].accept_edge) place--;
      queue.insert(place, a);
    end
  endfunction

  // The stream of full_rate_bank, with a take every seventh install. At that install's start
  // the third line waiting behind it is picked, and a probe of it 0 to 7 cycles later hits
  // it in the eviction buffer and takes it back. Lines wait for the link throughout, so one
  // install every five cycles gives 120 in 600 cycles. A taken line is counted as an
  // install, because a take of the line being staged may waste that slot, so installs plus
  // taken lines must reach 120.
  task automatic test_full_rate_take();
    int bank;
    int update_sets[$];
    int installs[8];
    int takes[8];
    string summary;
    bit slow;
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;

    pick_update_rows(bank, update_sets);
    info($sformatf("probes on %0d sets of bank %0d, evictions into %0d other rows", u_slice.stream_sets.size(), bank, update_sets.size()));

    for (int offset = 0; offset < 8; offset++) begin
      line_t due_lines[$];
      longint due_edges[$];
      longint take_edges[$];
      int first;
      int seen;
      int offered;
      int refused;
      int drops;
      int listed;
      longint start;
      string gaps;
      info($sformatf("trial: a take of a waiting line %0d cycles after every seventh install start", offset));
      u_slice.owned_q.delete();
      for (int i = 0; i < 200; i++) u_slice.add_owned(fresh_in_set(update_sets[i % update_sets.size()], 16'h0001));
      u_slice.evict_stream = 1;
      u_slice.stream = STREAM_SETS;
      cycles(80);

      // measure 600 cycles
      u_slice.lost_slots = 0;
      u_slice.slot_cycles = 0;
      u_slice.measure_slots = 1;
      offered = 0;
      refused = 0;
      drops = counts.local_drops;
      start = cyc;
      first = install_start_edges.size();
      seen = first;
      for (int i = 0; i < 600; i++) begin
        next_cycle();

        // pick a line at every seventh install start
        while (install_start_edges.size() > seen) begin
          line_t queue[$];
          seen++;
          waiting_lines(queue);
          if ((seen - first) % 7 == 3 && queue.size() >= 3) begin
            due_lines.push_back(queue[2]);
            due_edges.push_back(cyc + offset);
          end
        end

        // take each picked line when due
        while (due_edges.size() > 0 && due_edges[0] <= cyc) begin
          u_slice.req_probe_first(due_lines.pop_front());
          take_edges.push_back(due_edges.pop_front());
        end
        #(0.55 * period_ns);
        if (evict_valid) offered++;
        if (evict_valid && !evict_ready) refused++;
      end
      u_slice.measure_slots = 0;
      cycles(4);
      installs[offset] = 0;
      foreach (install_start_edges[i])
        if (install_start_edges[i] >= start + 3 && install_start_edges[i] < start + 603) installs[offset]++;
      takes[offset] = take_edges.size();

      // list the install gaps from the first take on
      gaps = "";
      listed = 0;
      for (int i = first + 1; i < install_start_edges.size() && take_edges.size() > 0 && listed < 6; i++) begin
        if (install_start_edges[i] < take_edges[0]) continue;
        gaps = {gaps, $sformatf(" %0d", install_start_edges[i] - install_start_edges[i - 1])};
        listed++;
      end
      info($sformatf("%0d installs and %0d takes in 600 cycles, %0d of %0d probe cycles refused, evict_ready low in %0d of %0d offered cycles",
                     installs[offset], takes[offset], u_slice.lost_slots, u_slice.slot_cycles, refused, offered));
      info($sformatf("install gaps from the first take on:%s", gaps));
      $display("FIGURE full_rate_take_installs_%0d %0d", offset, installs[offset]);
      $display("FIGURE full_rate_take_takes_%0d %0d", offset, takes[offset]);
      if (u_slice.slot_cycles < 590) fail($sformatf("probe stream offered in only %0d of 600 cycles", u_slice.slot_cycles));
      if (offered < 590) fail($sformatf("evictions offered in only %0d of 600 cycles", offered));
      u_slice.stream = STREAM_OFF;
      u_slice.evict_stream = 0;
      u_slice.owned_q.delete();
      wait_quiet(4000, "after the full-rate take stream");

      // every take must have found its line in the eviction buffer
      drops = counts.local_drops - drops;
      if (drops != takes[offset])
        fail($sformatf("%0d of %0d takes answered from the eviction buffer", drops, takes[offset]));
    end
    u_slice.stream_sets.delete();
    check_counters(1, "after the full-rate take streams");

    // judge all offsets together, so that every figure is printed
    slow = 0;
    summary = "";
    foreach (installs[offset]) begin
      if (offset > 0) summary = {summary, ", "};
      summary = {summary, $sformatf("%0d and %0d taken at offset %0d", installs[offset], takes[offset], offset)};
      if (installs[offset] + takes[offset] < 120) slow = 1;
    end
    if (slow)
      fail($sformatf("installs and taken lines in 600 cycles below one every five cycles (120), with a take every seventh install: %s",
                     summary));
  endtask

  // Evictions into an empty eviction buffer at one line every 2, 3 and 4 cycles, and at
  // the link rate for reference, with no probes. From the first accepted line on, the
  // link always has an install waiting, so the first install must start as soon as a lone
  // line's does and the rest must follow one every five cycles: 60 in 300 cycles.
  task automatic test_burst_install();
    int paces[$] = '{2, 3, 4, 5};
    int installs[$];
    int lone;
    string summary;
    bit slow;
    line_t alone[$];
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;

    // time a lone line from its acceptance to its first install flit
    alone.push_back(fresh_owned());
    u_slice.req_evict(alone[0]);
    wait_installed(alone, 400);
    lone = int'(install_first_edge_of[alone[0]] - lines[alone[0]].accept_edge);
    info($sformatf("lone line installed %0d cycles after its acceptance", lone));
    $display("FIGURE burst_install_lone_latency %0d", lone);
    wait_quiet(2000, "after the lone line");

    foreach (paces[p]) begin
      line_t ls[$];
      longint from;
      int count;
      int late;
      int gap;
      int longest;
      info($sformatf("phase: one eviction every %0d cycles into an empty eviction buffer", paces[p]));
      for (int i = 0; i < (320 + lone) / paces[p]; i++) ls.push_back(fresh_owned());

      // offer the lines at the pace, and count from the first install that is due
      from = -1;
      for (int i = 0; i < 320 + lone; i++) begin
        if (i % paces[p] == 0 && i / paces[p] < ls.size()) u_slice.req_evict(ls[i / paces[p]]);
        next_cycle();
        if (from < 0 && lines[ls[0]].state == ST_BLOCK) from = lines[ls[0]].accept_edge + lone;
      end
      cycles(4);
      if (from < 0) fail("first line of the burst not accepted");
      count = 0;
      late = 0;
      longest = 0;

      // count the installs of the window and their gaps, the first one from its due cycle
      foreach (install_start_edges[i]) begin
        if (install_start_edges[i] < from || install_start_edges[i] >= from + 300) continue;
        gap = (count == 0) ? int'(install_start_edges[i] - from) + 5 : int'(install_start_edges[i] - install_start_edges[i - 1]);
        if (gap > 5) late++;
        if (gap > longest) longest = gap;
        count++;
      end
      installs.push_back(count);
      info($sformatf("%0d installs in the 300 cycles from cycle %0d, %0d gaps above five cycles, the longest %0d",
                     count, from, late, longest));
      $display("FIGURE burst_install_installs_%0d %0d", paces[p], count);
      wait_quiet(6000, "after the burst");
    end
    check_counters(1, "after the bursts");

    // judge all paces together, so that every figure is printed
    slow = 0;
    summary = "";
    foreach (paces[p]) begin
      if (p > 0) summary = {summary, ", "};
      summary = {summary, $sformatf("%0d at one line every %0d cycles", installs[p], paces[p])};
      if (installs[p] < 60) slow = 1;
    end
    if (slow) fail($sformatf("installs in 300 cycles from the first one due below one every five cycles (60): %s", summary));
  endtask

  // LINK_EN cleared while evictions come at full rate, at each phase of the install period,
  // so that each drop meets an install that is committed and not yet wholly sent. Every
  // accepted line must be counted once, in INSTALLS or in DROPPED_EVICTIONS.
  task automatic test_link_drop_count();
    logic [31:0] installs;
    logic [31:0] dropped;
    int accepted;
    int missing;
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;
    for (int i = 0; i < 3000; i++) u_slice.add_owned(fresh_owned());
    u_slice.evict_stream = 1;
    cycles(120);

    // Drop the link 0 to 9 cycles after an install start. The write reaches the core on a
    // clk_cfg edge, so ten offsets are needed to meet each of the five install phases.
    for (int drop = 0; drop < 10; drop++) begin
      int n;
      n = install_start_edges.size();
      while (install_start_edges.size() == n) next_cycle();
      cycles(drop);
      ref_disturb($sformatf("LINK_EN cleared %0d cycles after an install start", drop));
      wr(REG_CTRL, 32'h0);
      cycles(40);
      enable_link();
      cycles(150);
    end
    u_slice.evict_stream = 0;
    u_slice.owned_q.delete();
    wait_quiet(4000, "after the link drops");

    // every other counter against the bench, then the eviction counts
    check_counters(0, "after the link drops");
    rd(REG_INSTALLS, installs);
    rd(REG_DROPPED_EVICTIONS, dropped);
    accepted = counts.lines_accepted - counts_base.lines_accepted;
    missing = accepted - int'(installs) - int'(dropped);
    info($sformatf("%0d lines accepted, INSTALLS %0d, DROPPED_EVICTIONS %0d", accepted, installs, dropped));
    $display("FIGURE link_drop_count_drops 10");
    $display("FIGURE link_drop_count_accepted %0d", accepted);
    $display("FIGURE link_drop_count_installs %0d", installs);
    $display("FIGURE link_drop_count_dropped_evictions %0d", dropped);
    $display("FIGURE link_drop_count_unaccounted %0d", missing);
    if (missing != 0)
      fail($sformatf("%0d accepted lines counted in neither INSTALLS nor DROPPED_EVICTIONS after 10 link drops (%0d accepted, %0d and %0d)",
                     missing, accepted, installs, dropped));
  endtask

  // answer latencies logged by the slice model for the given lines, -1 for a line not hit
  function automatic void logged_hit_latencies(input line_t targets[$], output int latencies[$]);
    latencies.delete();
    foreach (targets[t]) begin
      latencies.push_back(-1);
      foreach (u_slice.logged_lines[i])
        if (u_slice.logged_lines[i] == targets[t] && u_slice.logged_hits[i]) latencies[t] = u_slice.logged_latencies[i];
    end
  endfunction

  function automatic void clear_logged_answers();
    u_slice.logged_lines.delete();
    u_slice.logged_hits.delete();
    u_slice.logged_handshakes.delete();
    u_slice.logged_latencies.delete();
  endfunction

  // Hits from the eviction buffer while evictions come at full rate into an empty buffer.
  // First, with the link up, the fourth accepted line is probed and misses follow in every
  // cycle. Then four waiting lines are probed in a row and LINK_EN is cleared behind them.
  // Each hit must come within its bound, and no miss may wait for a hit's buffer reads.
  task automatic test_evict_hit_burst();
    line_t alone[$];
    line_t takes[$];
    int latencies[$];
    int alone_latency;
    int hit_latency;
    int worst_miss;
    int misses;
    int late;
    string summary;
    int hit_bound;
    int queued_bound;
    int miss_bound;

    // The lone hit takes 9 cycles. Each of its two reads may wait 3 cycles for a staging
    // read, held beats or a free cycle, the hit one more for the return slots, and each hit
    // ahead of it in the queue adds 5. A miss takes 7 cycles, and a miss behind a hit waits
    // for its two beats and the backlog that they leave with a probe in every cycle.
    hit_bound = 16;
    queued_bound = 5;
    miss_bound = 14;
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;

    // time a lone hit from the eviction buffer
    alone.push_back(fresh_owned());
    u_slice.log_answers = 1;
    u_slice.req_evict(alone[0]);
    wait_accepted(alone[0]);
    u_slice.req_probe_first(alone[0]);
    settle(400, "lone hit from the eviction buffer");
    expect_hit(alone[0], "lone hit from the eviction buffer");
    logged_hit_latencies(alone, latencies);
    alone_latency = latencies[0];
    clear_logged_answers();
    info($sformatf("lone hit %0d cycles after its probe", alone_latency));
    $display("FIGURE evict_hit_burst_alone %0d", alone_latency);
    wait_quiet(2000, "after the lone hit");

    info("phase: evictions at full rate into an empty eviction buffer, probe of the fourth line");
    u_slice.owned_q.delete();
    for (int i = 0; i < 60; i++) u_slice.add_owned(fresh_owned());
    takes.delete();
    takes.push_back(u_slice.owned_q[3]);
    u_slice.evict_stream = 1;
    wait_accepted(takes[0]);
    u_slice.req_probe_first(takes[0]);
    u_slice.stream = STREAM_RANDOM;
    cycles(40);
    u_slice.stream = STREAM_OFF;
    cycles(120);
    u_slice.evict_stream = 0;
    u_slice.owned_q.delete();
    wait_quiet(4000, "after the eviction burst");

    // the hit, then every miss answered around it
    logged_hit_latencies(takes, latencies);
    hit_latency = latencies[0];
    worst_miss = 0;
    misses = 0;
    foreach (u_slice.logged_lines[i]) begin
      if (u_slice.logged_hits[i]) continue;
      misses++;
      if (u_slice.logged_latencies[i] > worst_miss) worst_miss = u_slice.logged_latencies[i];
    end
    clear_logged_answers();
    info($sformatf("hit %0d cycles after its probe, %0d misses behind it, the slowest %0d cycles", hit_latency, misses, worst_miss));
    $display("FIGURE evict_hit_burst_latency %0d", hit_latency);
    $display("FIGURE evict_hit_burst_worst_miss %0d", worst_miss);
    check_counters(1, "after the eviction burst");
    if (hit_latency < 0) fail($sformatf("line %h was not answered hit from the eviction buffer", takes[0]));
    if (misses < 20) fail($sformatf("only %0d misses answered behind the hit", misses));

    info("phase: four waiting lines probed in a row, then LINK_EN cleared, evictions at full rate");
    for (int i = 0; i < 400; i++) u_slice.add_owned(fresh_owned());
    takes.delete();
    for (int i = 3; i < 7; i++) takes.push_back(u_slice.owned_q[i]);
    u_slice.evict_stream = 1;
    wait_accepted(takes[3]);
    for (int i = 3; i >= 0; i--) u_slice.req_probe_first(takes[i]);
    ref_disturb("LINK_EN cleared behind four hits from the eviction buffer");
    wr(REG_CTRL, 32'h0);
    cycles(300);
    u_slice.evict_stream = 0;
    u_slice.owned_q.delete();
    wait_quiet(4000, "after the link drop");
    logged_hit_latencies(takes, latencies);
    clear_logged_answers();
    u_slice.log_answers = 0;
    enable_link();
    wait_quiet(4000, "after training again");

    // judge both phases together, so that every figure is printed
    summary = "";
    late = 0;
    foreach (latencies[i]) begin
      summary = {summary, $sformatf(" %0d", latencies[i])};
      $display("FIGURE evict_hit_burst_link_drop_%0d %0d", i, latencies[i]);
      if (latencies[i] < 0 || latencies[i] > hit_bound + queued_bound * i) late++;
    end
    info($sformatf("hits behind the link drop after%s cycles", summary));
    if (alone_latency != 9 || hit_latency > hit_bound || worst_miss > miss_bound || late > 0)
      fail($sformatf("hits from the eviction buffer under full-rate evictions: lone %0d (9), with the link up %0d (at most %0d) with misses behind it up to %0d (at most %0d), four in a row with LINK_EN cleared%s (at most %0d plus %0d for each hit ahead)",
                     alone_latency, hit_latency, hit_bound, worst_miss, miss_bound, summary, hit_bound, queued_bound));
  endtask

  // Measure 1,200 cycles of the probe and eviction stream, taking back the newest line
  // waiting in the eviction buffer every period cycles from offset, then stop the stream.
  // Gives the mirror updates, the takes and the hits answered from the buffer.
  task automatic measure_take_stream(input int period, input int offset, output int updates, output int takes,
                                     output int drops, ref line_t taken[$]);
    longint start;
    u_slice.lost_slots = 0;
    u_slice.slot_cycles = 0;
    u_slice.measure_slots = 1;
    drops = counts.local_drops;
    takes = 0;
    start = cyc;
    for (int i = 0; i < 1200; i++) begin
      next_cycle();
      if (i % period == offset) begin
        line_t queue[$];
        waiting_lines(queue);
        if (queue.size() >= 3) begin
          u_slice.req_probe_first(queue[queue.size() - 1]);
          taken.push_back(queue[queue.size() - 1]);
          takes++;
        end
      end
    end
    u_slice.measure_slots = 0;
    cycles(4);
    updates = 0;
    foreach (install_start_edges[i])
      if (install_start_edges[i] >= start + 3 && install_start_edges[i] < start + 1203) updates++;
    u_slice.stream = STREAM_OFF;
    u_slice.evict_stream = 0;
    u_slice.owned_q.delete();
    wait_quiet(4000, "after the take stream");
    drops = counts.local_drops - drops;
  endtask

  // A probe in every cycle on random lines beside evictions at full rate, and every 40
  // cycles a probe of the newest line waiting in the eviction buffer, which it takes back.
  // Over 1,200 cycles probe_ready may be low in one cycle per mirror update and one per hit.
  task automatic test_evict_hit_stream();
    int updates;
    int takes;
    int drops;
    int allowance;
    line_t taken[$];
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;
    for (int i = 0; i < 400; i++) u_slice.add_owned(fresh_owned());
    u_slice.evict_stream = 1;
    u_slice.stream = STREAM_RANDOM;
    cycles(80);

    info("phase: probes in every cycle, evictions at full rate, a take every 40 cycles");
    measure_take_stream(40, 20, updates, takes, drops, taken);
    allowance = updates + drops;
    info($sformatf("%0d of %0d probe cycles refused, %0d mirror updates, %0d takes of which %0d answered from the eviction buffer",
                   u_slice.lost_slots, u_slice.slot_cycles, updates, takes, drops));
    $display("FIGURE evict_hit_stream_refused %0d", u_slice.lost_slots);
    $display("FIGURE evict_hit_stream_allowance %0d", allowance);
    check_counters(1, "after the take stream");
    if (u_slice.slot_cycles < 1180) fail($sformatf("probe stream offered in only %0d of 1200 cycles", u_slice.slot_cycles));
    if (takes < 25 || drops != takes) fail($sformatf("%0d of %0d takes answered from the eviction buffer", drops, takes));
    if (u_slice.lost_slots > allowance)
      fail($sformatf("probe_ready low in %0d of %0d cycles beside takes from the eviction buffer, above one per mirror update and one per hit (%0d and %0d)",
                     u_slice.lost_slots, u_slice.slot_cycles, updates, drops));
  endtask

  // The stream of evict_hit_stream at higher take rates: every 6 and every 7 cycles a
  // probe of the newest waiting line takes it back. In each 1,200-cycle phase probe_ready
  // may be low in one cycle per mirror update and one per hit from the eviction buffer.
  task automatic test_evict_hit_rate();
    int periods[$] = '{6, 7};
    int refused[$];
    int allowed[$];
    int slowest[$];
    int answered[$];
    int taken_count[$];
    string summary;
    bit bad;
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;

    foreach (periods[p]) begin
      int updates;
      int takes;
      int drops;
      int worst;
      line_t taken[$];
      int latencies[$];
      info($sformatf("phase: probes in every cycle, evictions at full rate, a take every %0d cycles", periods[p]));
      for (int i = 0; i < 800; i++) u_slice.add_owned(fresh_owned());
      u_slice.evict_stream = 1;
      u_slice.stream = STREAM_RANDOM;
      cycles(80);

      // measure 1,200 cycles
      u_slice.log_answers = 1;
      measure_take_stream(periods[p], 0, updates, takes, drops, taken);
      u_slice.log_answers = 0;

      // slowest hit of the phase
      logged_hit_latencies(taken, latencies);
      clear_logged_answers();
      worst = 0;
      foreach (latencies[i]) if (latencies[i] > worst) worst = latencies[i];
      info($sformatf("take every %0d cycles: %0d of %0d probe cycles refused, %0d mirror updates, %0d takes of which %0d answered from the eviction buffer, slowest hit %0d cycles",
                     periods[p], u_slice.lost_slots, u_slice.slot_cycles, updates, takes, drops, worst));
      $display("FIGURE evict_hit_rate_refused_%0d %0d", periods[p], u_slice.lost_slots);
      $display("FIGURE evict_hit_rate_allowance_%0d %0d", periods[p], updates + drops);
      $display("FIGURE evict_hit_rate_slowest_%0d %0d", periods[p], worst);
      if (u_slice.slot_cycles < 1180) fail($sformatf("probe stream offered in only %0d of 1200 cycles", u_slice.slot_cycles));
      if (drops < 1000 / periods[p]) fail($sformatf("only %0d of %0d takes answered from the eviction buffer", drops, takes));
      refused.push_back(u_slice.lost_slots);
      answered.push_back(drops);
      taken_count.push_back(takes);
      allowed.push_back(updates + drops);
      slowest.push_back(worst);
    end
    check_counters(1, "after the take streams");

    // judge all periods together, so that every figure is printed
    bad = 0;
    summary = "";
    foreach (periods[p]) begin
      if (p > 0) summary = {summary, ", "};
      summary = {summary, $sformatf("%0d refused against %0d allowed at a take every %0d cycles (%0d of %0d takes hit, the slowest after %0d cycles)",
                                    refused[p], allowed[p], periods[p], answered[p], taken_count[p], slowest[p])};
      if (refused[p] > allowed[p]) bad = 1;
    end
    if (bad)
      fail($sformatf("probe_ready low above one cycle per mirror update and one per hit from the eviction buffer at a high take rate: %s",
                     summary));
  endtask

  // The stream of evict_hit_rate with a take every 6 cycles, run for 1,600 cycles and
  // measured from cycle 400 to 1,599, when the probe table has long been full. In that
  // stretch probe_ready may be low in one cycle per mirror update and one per hit answered
  // from the eviction buffer.
  task automatic test_evict_hit_window();
    int updates;
    int takes;
    int drops;
    int worst;
    longint start;
    line_t taken[$];
    int latencies[$];
    u_die.latency = 12;
    u_slice.ret_ready_pct = 100;
    for (int i = 0; i < 1100; i++) u_slice.add_owned(fresh_owned());
    u_slice.evict_stream = 1;
    u_slice.stream = STREAM_RANDOM;
    cycles(80);

    info("phase: probes in every cycle, evictions at full rate, a take every 6 cycles for 1,600 cycles");
    takes = 0;
    drops = 0;
    start = 0;
    u_slice.log_answers = 1;
    for (int i = 0; i < 1600; i++) begin
      // open the measured stretch at cycle 400
      if (i == 400) begin
        u_slice.lost_slots = 0;
        u_slice.slot_cycles = 0;
        u_slice.measure_slots = 1;
        drops = counts.local_drops;
        start = cyc;
        info("measuring from cycle 400 of the stream");
      end
      next_cycle();
      if (i % 6 == 0) begin
        line_t queue[$];
        waiting_lines(queue);
        if (queue.size() >= 3) begin
          u_slice.req_probe_first(queue[queue.size() - 1]);
          taken.push_back(queue[queue.size() - 1]);
          takes++;
        end
      end
    end
    u_slice.measure_slots = 0;
    drops = counts.local_drops - drops;
    cycles(4);
    updates = 0;
    foreach (install_start_edges[i])
      if (install_start_edges[i] >= start + 3 && install_start_edges[i] < start + 1203) updates++;

    // stop the stream and drain
    u_slice.stream = STREAM_OFF;
    u_slice.evict_stream = 0;
    u_slice.owned_q.delete();
    wait_quiet(4000, "after the take stream");
    u_slice.log_answers = 0;
    logged_hit_latencies(taken, latencies);
    clear_logged_answers();
    worst = 0;
    foreach (latencies[i]) if (latencies[i] > worst) worst = latencies[i];
    info($sformatf("cycles 400 to 1599: %0d of %0d probe cycles refused, %0d mirror updates, %0d hits answered from the eviction buffer; %0d takes in all, slowest hit %0d cycles",
                   u_slice.lost_slots, u_slice.slot_cycles, updates, drops, takes, worst));
    $display("FIGURE evict_hit_window_refused %0d", u_slice.lost_slots);
    $display("FIGURE evict_hit_window_allowance %0d", updates + drops);
    $display("FIGURE evict_hit_window_slowest %0d", worst);
    check_counters(1, "after the take stream");
    if (u_slice.slot_cycles < 1180) fail($sformatf("probe stream offered in only %0d of 1200 cycles", u_slice.slot_cycles));
    if (drops < 120) fail($sformatf("only %0d hits answered from the eviction buffer in cycles 400 to 1599", drops));
    if (u_slice.lost_slots > updates + drops)
      fail($sformatf("probe_ready low in %0d cycles from cycle 400 to 1599 of a take every 6 cycles, above one per mirror update and one per hit from the eviction buffer (%0d and %0d)",
                     u_slice.lost_slots, updates, drops));
  endtask

  // A hit from the return buffer beside a miss that waits in a return slot, with ret_ready
  // held low while later link probes take return-buffer lines and their hits arrive. Then
  // mixed traffic under random return-port stalls, some of them hundreds of cycles long. The
  // slice model checks both beats of every hit against its line.
  task automatic test_ret_stall_hit();
    line_t ls[$];
    line_t filtered;
    counts_t start;
    int taken;
    int case_hits;
    int case_link_hits;
    int mixed_hits;
    int mixed_link_hits;
    int mixed_misses;
    int stalls;
    int long_stalls;
    int longest;
    u_die.latency = 8;
    u_die.latency_jitter = 0;
    u_slice.ret_ready_pct = 100;

    info("phase: 40 lines installed, a filtered miss and 33 link hits behind ret_ready held low");
    install_fresh(40, ls);
    start = counts;
    u_slice.ret_ready_pct = 0;
    filtered = fresh_filtered();
    probe_now(filtered);
    while (counts.probes == start.probes) next_cycle();
    cycles(40);

    // offer the probes one a cycle, as the port takes them
    for (int i = 0; i < 33; i++) probe_now(ls[i]);
    cycles(40);
    info("holding ret_ready low for 600 more cycles");
    cycles(600);
    taken = counts.probes - start.probes - 1;
    info($sformatf("%0d of the 33 probes of installed lines taken with ret_ready low", taken));
    u_slice.ret_ready_pct = 100;
    wait_quiet(3000, "after the return port stall");

    // check the answers of the case
    if (u_die.probes_of.exists(filtered))
      fail($sformatf("probe of line %h went on the link, although the mirror filters it", filtered));
    if (lines[filtered].state != ST_SLICE || !last_hit.exists(filtered) || last_hit[filtered])
      fail($sformatf("line %h, never evicted, was not answered miss", filtered));
    for (int i = 0; i < 33; i++) expect_hit(ls[i], "link hit behind the return port stall");
    case_hits = counts.hit_answers - start.hit_answers;
    case_link_hits = (counts.hit_returns - counts.hit_returns_cancelled) - (start.hit_returns - start.hit_returns_cancelled);
    info($sformatf("%0d hits checked beat by beat, %0d of them from the return buffer", case_hits, case_link_hits));
    $display("FIGURE ret_stall_hit_case_taken %0d", taken);
    $display("FIGURE ret_stall_hit_case_hits %0d", case_hits);
    $display("FIGURE ret_stall_hit_case_link_hits %0d", case_link_hits);
    check_counters(1, "after the return port stall");

    info("phase: mixed traffic under random ret_ready stalls, six settings of 2,500 cycles");
    start = counts;
    stalls = 0;
    long_stalls = 0;
    longest = 0;
    for (int phase = 0; phase < 6; phase++) begin
      longint phase_end;
      u_die.latency = 4 + rnd_below(27);
      u_die.latency_jitter = rnd_below(21);
      u_die.interleave_pct = rnd_below(61);
      u_slice.evict_pct = 30 + rnd_below(21);
      u_slice.probe_pct = 40 + rnd_below(41);
      u_slice.dup_pct = rnd_below(6);
      info($sformatf("mixed phase %0d: die latency %0d+%0d, interleave %0d%%, evict %0d%%, probe %0d%%, duplicates %0d%%",
                     phase, u_die.latency, u_die.latency_jitter, u_die.interleave_pct, u_slice.evict_pct,
                     u_slice.probe_pct, u_slice.dup_pct));
      u_slice.clear_pool();
      make_pool(160 + rnd_below(129), 24 + rnd_below(41), 80);
      u_slice.random_traffic = 1;
      phase_end = cyc + 2500;
      while (cyc < phase_end) begin
        int stall;

        // stall the return port, now and then for hundreds of cycles
        stall = chance(30) ? 150 + rnd_below(551) : 1 + rnd_below(60);
        stalls++;
        if (stall >= 150) long_stalls++;
        if (stall > longest) longest = stall;
        u_slice.ret_ready_pct = 0;
        cycles(stall);

        // let the answers run at a random rate
        u_slice.ret_ready_pct = 40 + rnd_below(61);
        cycles(10 + rnd_below(191));
      end
      u_slice.random_traffic = 0;
      u_slice.ret_ready_pct = 100;
      wait_quiet(4000, "after a mixed phase");
    end
    mixed_hits = counts.hit_answers - start.hit_answers;
    mixed_link_hits = (counts.hit_returns - counts.hit_returns_cancelled) - (start.hit_returns - start.hit_returns_cancelled);
    mixed_misses = counts.miss_answers - start.miss_answers;
    info($sformatf("%0d stalls, %0d of 150 cycles or more, the longest %0d cycles: %0d hits checked beat by beat, %0d of them from the return buffer, and %0d misses",
                   stalls, long_stalls, longest, mixed_hits, mixed_link_hits, mixed_misses));
    $display("FIGURE ret_stall_hit_mixed_hits %0d", mixed_hits);
    $display("FIGURE ret_stall_hit_mixed_link_hits %0d", mixed_link_hits);
    $display("FIGURE ret_stall_hit_mixed_misses %0d", mixed_misses);
    $display("FIGURE ret_stall_hit_mixed_stalls %0d", stalls);
    $display("FIGURE ret_stall_hit_mixed_longest_stall %0d", longest);
    check_counters(1, "after the mixed traffic");
    if (mixed_link_hits < 300 || mixed_misses < 150)
      fail($sformatf("mixed traffic gave only %0d hits from the return buffer and %0d misses (at least 300 and 150)",
                     mixed_link_hits, mixed_misses));
  endtask

  // link errors in both directions, error report and training again
  task automatic link_error_case(input string what, input logic [31:0] want_bits, input logic [31:0] allowed_bits);
    logic [31:0] err;
    logic [31:0] st;
    read_err(err, 600);
    if ((err & want_bits) != want_bits || (err & ~(want_bits | allowed_bits)) != 0)
      fail($sformatf("%s: ERR %h, expected %h", what, err, want_bits));
    read_status(st);
    if (st[0]) fail($sformatf("%s: link still up after the error", what));
    check_irq(err[6:0], 7'h7F);
    cycles(60);
    recover_link(err);
    check_irq(7'h00, 7'h7F);
    info($sformatf("%s: recovered", what));
  endtask

  task automatic test_link_errors();
    logic [31:0] err;
    logic [31:0] st;
    line_t a;
    wr(REG_IRQ_EN, 32'h7F);
    u_die.latency = 10;
    make_pool(256, 48, 50);
    u_slice.evict_pct = 30;
    u_slice.probe_pct = 40;
    u_slice.ret_ready_pct = 90;
    u_slice.random_traffic = 1;
    cycles(400);

    info("RX flit with a CRC error");
    u_die.inject_rx_crc = 1;
    link_error_case("RX CRC", 32'h01, 32'h0);
    cycles(200);


    info("TX flit with a lane error");
    u_die.inject_tx_flip = 1;
    link_error_case("TX CRC", 32'h02, 32'h0);
    cycles(200);

    info("RX sequence count skipped");
    u_die.inject_seq_skip = 1;
    link_error_case("sequence skip", 32'h04, 32'h0);
    cycles(200);

    info("RX groups disagree");
    u_die.inject_ctl_mismatch = 1;
    link_error_case("group control mismatch", 32'h04, 32'h0);
    cycles(200);

    info("RX answer for a free entry");
    u_slice.random_traffic = 0;
    wait_quiet(3000, "before the protocol errors");
    ref_disturb("RX miss for a free entry");
    u_die.push_single(u_die.single_payload(RX_MISS, 5));
    u_slice.random_traffic = 1;
    link_error_case("miss for a free entry", 32'h20, 32'h0);

    info("RX packet of an unknown type");
    u_slice.random_traffic = 0;
    wait_quiet(3000, "before the protocol errors");
    ref_disturb("RX packet of an unknown type");
    u_die.push_single(u_die.single_payload(3'b111, 0));
    link_error_case("unknown type", 32'h20, 32'h0);

    info("RX continuation with no packet open");
    ref_disturb("RX continuation with no packet open");
    u_die.send_raw(u_die.single_payload(RX_MISS, 0), 1'b0, 1'b1);
    link_error_case("continuation", 32'h20, 32'h0);

    info("RX FIFO overflow");
    u_slice.random_traffic = 1;
    cycles(200);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "before the overflow");
    ref_disturb("RX FIFO overflow");
    u_die.set_quiet(1);
    u_die.flood_count = 14;
    read_err(err, 600);
    if (!err[ERR_OVERFLOW] || (err & ~32'h2C) != 0) fail($sformatf("overflow: ERR %h, expected OVERFLOW", err));
    cycles(20);
    #(0.3 * period_ns);
    rst_rx0_n = 1'b0;
    #(0.4 * period_ns);
    rst_rx1_n = 1'b0;
    cycles(12);
    rst_rx0_n = 1'b1;
    #(0.6 * period_ns);
    rst_rx1_n = 1'b1;
    u_die.set_quiet(0);
    cycles(12);
    rd(REG_ERR, err);
    if (!err[ERR_RX_RESET]) fail($sformatf("ERR %h after the RX resets, RX_RESET not set", err));
    recover_link(err);

    // Training realigns the groups, so this overflow is recovered without an RX reset.
    info("RX FIFO overflow on group 1, group 0 held");
    u_slice.random_traffic = 1;
    cycles(200);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "before the overflow");
    ref_disturb("RX FIFO overflow on group 1");
    u_die.set_quiet(1);
    u_die.flood_group = 1;
    u_die.flood_count = 14;
    read_err(err, 600);
    if (!err[ERR_OVERFLOW] || (err & ~32'h2C) != 0) fail($sformatf("overflow on group 1: ERR %h, expected OVERFLOW", err));
    while (u_die.flood_count > 0) next_cycle();
    cycles(20);
    u_die.flood_group = 0;
    u_die.set_quiet(0);
    recover_link(err);

    for (int beat = 0; beat < 2; beat++) begin
      info($sformatf("eviction framing error on beat %0d", beat));
      a = fresh_owned();
      u_slice.framing_next = (beat == 0) ? 2'b01 : 2'b10;
      u_slice.req_evict(a);
      wait_accepted(a);
      cycles(8);
      rd_check(REG_ERR, 32'h40, "ERR after an eviction framing error");
      read_status(st);
      if (!st[0]) fail("link went down on an eviction framing error");
      wr(REG_IRQ_EN, 32'h7F);
      check_irq(7'h40, 7'h7F);
      wr(REG_IRQ_EN, 32'h3F);
      check_irq(7'h40, 7'h3F);
      probe_now(a);
      settle(600, "line evicted with a framing error");
      expect_hit(a, "line evicted with a framing error");
      wr(REG_ERR, 32'h40);
      check_irq(7'h00, 7'h3F);
    end

    // A train acknowledgment that fails its CRC is taken as an RX CRC error, so that
    // training does not wait for ever without a sign in ERR.
    info("RX CRC error on the train acknowledgment");
    wait_quiet(3000, "before the training error");
    ref_disturb("link enable cleared for a training error");
    wr(REG_CTRL, 32'h0);
    wait_quiet(3000, "with the link off");
    u_die.corrupt_train_ack = 1;
    wr(REG_CTRL, 32'h1);
    read_err(err, 800, "a train acknowledgment with a CRC error");
    if (err !== 32'h01) fail($sformatf("ERR %h after a bad train acknowledgment, expected RX_CRC", err));
    read_status(st);
    if (st[0]) fail("link up after a bad train acknowledgment");
    recover_link(err);

    info("clean traffic after the errors");
    wait_quiet(3000, "after the link errors");
    clear_counters();
    u_slice.random_traffic = 1;
    cycles(800);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "after the link errors");
    check_counters(1, "after the link errors");
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    line_t a;
    line_t b;
    longint release_edge;
    longint evict_mark;
    longint probe_mark;
    line_t ls[$];
    int returns;
    wr(REG_IRQ_EN, 32'h15);
    u_die.latency = 10;
    install_fresh(8, ls);
    make_pool(256, 48, 50);
    u_slice.ret_ready_pct = 85;
    u_slice.random_traffic = 1;
    cycles(500);

    // hit returns are still on the way in when the reset comes
    returns = counts.hit_returns;
    foreach (ls[i]) u_slice.req_probe_first(ls[i]);
    while (counts.hit_returns < returns + 6) next_cycle();
    info("core reset in mid-traffic");
    u_axi.monitor_on = 0;
    #(0.27 * period_ns);
    rst_core_n = 1'b0;
    core_active = 1'b0;
    ref_disturb("core reset");
    u_slice.hold = 1;
    u_slice.random_traffic = 0;
    cycles(30);
    a = fresh_owned();
    b = random_line(rnd_below(SETS));
    u_slice.req_evict_first(a);
    u_slice.req_probe_first(b);
    u_slice.hold = 0;
    evict_mark = u_slice.last_evict_accept;
    probe_mark = u_slice.last_probe_accept;
    cycles(2);
    #(0.61 * period_ns);
    rst_core_n = 1'b1;
    release_edge = cyc + 1;
    counts_snapshot();
    fork
      begin
        cycles(1);
        core_active = 1'b1;
      end
    join_none
    while (u_slice.last_evict_accept == evict_mark) begin
      next_cycle();
      if (cyc > release_edge + 12) fail("eviction offered across the core reset release not taken");
    end
    info($sformatf("eviction taken %0d cycles after the release", u_slice.last_evict_accept - release_edge));
    cycles(18);
    u_axi.monitor_on = 1;
    rd_check(REG_CTRL, 32'h1, "CTRL kept over a core reset");
    rd_check(REG_IRQ_EN, 32'h15, "IRQ_EN kept over a core reset");
    rd_check(REG_ERR, 32'h0, "ERR after a core reset");

    info("core reset again, inside the mirror clear of the training");
    cycles(40);
    u_axi.monitor_on = 0;
    #(0.44 * period_ns);
    rst_core_n = 1'b0;
    core_active = 1'b0;
    ref_disturb("core reset in training");
    cycles(12);
    #(0.18 * period_ns);
    rst_core_n = 1'b1;
    release_edge = cyc + 1;
    counts_snapshot();
    cycles(1);
    core_active = 1'b1;
    cycles(18);
    u_axi.monitor_on = 1;
    wait_link_up(release_edge, 0);
    if (u_slice.last_probe_accept == probe_mark) fail("probe offered across the core reset release not taken");
    if (u_slice.last_probe_accept < release_edge + CLEAR_CYCLES - 6)
      fail("probe taken inside the mirror clear after a core reset");
    wait_quiet(2000, "after the core reset");
    check_counters(1, "after the core reset");

    info("traffic after the core reset");
    u_slice.random_traffic = 1;
    cycles(800);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "after traffic");
    check_counters(1, "at the end");
  endtask

  // register reset alone in mid-traffic
  task automatic test_reset_cfg();
    logic [31:0] d;
    logic [1:0] resp;
    int waited;
    wr(REG_IRQ_EN, 32'h7F);
    u_die.latency = 10;
    make_pool(256, 48, 50);
    u_slice.ret_ready_pct = 85;
    u_slice.random_traffic = 1;
    cycles(500);

    info("register reset in mid-traffic");
    @(posedge clk_cfg_out);
    #(0.7 * period_ns);
    rst_cfg_n = 1'b0;
    ref_disturb("register reset");
    repeat (3) @(posedge clk_cfg_out);
    u_axi.check_reset_outputs = 1;
    cycles(40);
    u_slice.random_traffic = 0;
    settle(3000, "traffic in the register reset");
    counts_snapshot();
    @(posedge clk_cfg_out);
    #(0.3 * period_ns);
    fork
      u_axi.read_across_reset(REG_CTRL, d, resp, waited);
      begin
        repeat (2) @(posedge clk_cfg_out);
        u_axi.check_reset_outputs = 0;
        #(0.9 * period_ns);
        rst_cfg_n = 1'b1;
      end
    join
    info($sformatf("read held across the release taken after %0d cycles", waited));
    if (resp !== RESP_OKAY || d !== 32'h0) fail($sformatf("read across the register reset gave %h, %b", d, resp));
    if (waited > 10) fail("read offered across the register reset release taken late");
    check_register_rules(0);
    check_counters(1, "after the register reset, which clears them");

    info("traffic with the link off");
    u_slice.random_traffic = 1;
    cycles(100);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "after the register reset");
    check_counters(1, "with the link off");
    enable_link();
    clear_counters();
    u_slice.random_traffic = 1;
    cycles(800);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "after traffic");
    check_counters(1, "at the end");
  endtask

  // Register reset while a core reset stops clk_cfg, with a response waiting and cfg_irq high. The rounds
  // release the resets together, rst_cfg_n first, and rst_core_n first with rst_cfg_n held 4 clk_cfg cycles more.
  task automatic test_reset_cfg_stopped();
    line_t a;
    logic [31:0] st;
    make_pool(128, 32, 50);
    for (int round = 0; round < 3; round++) begin
      info($sformatf("register reset under a core reset, round %0d", round));
      a = fresh_owned();
      u_slice.framing_next = 2'b11;
      u_slice.req_evict(a);
      wait_accepted(a);
      cycles(8);
      rd_check(REG_ERR, 32'h40, "ERR after an eviction framing error");
      wr(REG_IRQ_EN, 32'h40);
      check_irq(7'h40, 7'h40);
      wait_quiet(2000, "before the resets");

      // leave a response waiting with its ready low
      if (round == 1) u_axi.read_unanswered(REG_ERR);
      else u_axi.write_unanswered(REG_IRQ_EN, 32'h7F);
      cycles(2 + int'(rnd_below(4)));

      // stop clk_cfg, then reset the register domain and the fabric
      u_axi.monitor_on = 0;
      u_slice.hold = 1;
      #(0.27 * period_ns);
      rst_core_n = 1'b0;
      core_active = 1'b0;
      ref_disturb("core reset");
      cycles(6 + int'(rnd_below(7)));
      #(0.4 * period_ns);
      rst_cfg_n = 1'b0;
      u_axi.fabric_reset();
      cfg_reset_edges = 0;
      cfg_reset_watch = 1;
      cycles(4 + int'(rnd_below(9)));

      // release in the round's order
      #(0.3 * period_ns);
      if (round == 2) begin
        rst_core_n = 1'b1;
        counts_snapshot();
        cycles(1);
        core_active = 1'b1;
        cycles(13 + int'(rnd_below(6)));
        #(0.2 * period_ns);
        rst_cfg_n = 1'b1;
      end else begin
        rst_cfg_n = 1'b1;
        if (round == 1) begin
          cycles(2 + int'(rnd_below(6)));
          #(0.5 * period_ns);
        end
        rst_core_n = 1'b1;
        counts_snapshot();
        cycles(1);
        core_active = 1'b1;
      end
      cycles(24);
      cfg_reset_watch = 0;
      if (cfg_reset_edges < 8) fail($sformatf("only %0d clk_cfg_out edges after the resets", cfg_reset_edges));
      info($sformatf("no cfg_ response or interrupt at %0d clk_cfg_out edges", cfg_reset_edges));

      // reset values, then the link and traffic again
      u_axi.monitor_on = 1;
      u_slice.hold = 0;
      check_register_rules(0);
      read_status(st);
      if (st[0]) fail("link up after the register reset");
      check_counters(1, "after the resets");
      enable_link();
      u_slice.random_traffic = 1;
      cycles(300);
      u_slice.random_traffic = 0;
      wait_quiet(3000, "after traffic");
      check_counters(1, "after traffic");
    end
  endtask

  // RX group resets alone in mid-traffic
  task automatic test_reset_rx();
    logic [31:0] err;
    wr(REG_IRQ_EN, 32'h10);
    u_die.latency = 10;
    make_pool(256, 48, 50);
    u_slice.ret_ready_pct = 85;
    u_slice.random_traffic = 1;
    cycles(500);
    for (int g = 0; g < 2; g++) begin
      info($sformatf("RX group %0d reset in mid-traffic", g));
      u_die.set_quiet(1);
      #(0.33 * period_ns);
      if (g == 0) rst_rx0_n = 1'b0;
      else rst_rx1_n = 1'b0;
      ref_disturb("RX group reset");
      cycles(16);
      u_die.push_single(u_die.single_payload(RX_MISS, 3));
      #(0.45 * period_ns);
      if (g == 0) rst_rx0_n = 1'b1;
      else rst_rx1_n = 1'b1;
      u_die.set_quiet(0);
      cycles(40);
      read_err(err, 200);
      if (err !== 32'h10) fail($sformatf("ERR %h after an RX group reset, expected RX_RESET alone", err));
      check_irq(7'h10, 7'h10);
      cycles(100);
      u_slice.random_traffic = 0;
      recover_link(err);
      check_irq(7'h00, 7'h10);
      u_slice.random_traffic = 1;
      cycles(400);
    end
    u_slice.random_traffic = 0;
    wait_quiet(3000, "after the RX resets");
    clear_counters();
    u_slice.random_traffic = 1;
    cycles(600);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "after traffic");
    check_counters(1, "at the end");
  endtask

  // new random settings and a new pool of lines for one phase
  task automatic random_phase(input int unsigned seed, input int phase, input int n_cycles);
    u_die.latency = rnd_below(31);
    u_die.latency_jitter = rnd_below(21);
    u_die.interleave_pct = rnd_below(61);
    u_slice.evict_pct = 20 + rnd_below(31);
    u_slice.probe_pct = 20 + rnd_below(41);
    u_slice.dup_pct = rnd_below(11);
    u_slice.ret_ready_pct = 50 + rnd_below(51);
    info($sformatf("seed %0d phase %0d: die latency %0d+%0d, interleave %0d%%, evict %0d%%, probe %0d%%, duplicates %0d%%, ret_ready %0d%%",
                   seed, phase, u_die.latency, u_die.latency_jitter, u_die.interleave_pct, u_slice.evict_pct,
                   u_slice.probe_pct, u_slice.dup_pct, u_slice.ret_ready_pct));
    u_slice.clear_pool();
    make_pool(128 + rnd_below(257), 16 + rnd_below(81), 50);
    run_random(n_cycles);
    wait_quiet(4000, "after a random phase");
  endtask

  // random traffic in phases of random settings, and the link switched off once
  task automatic test_random(input int unsigned seed);
    random_phase(seed, 0, 1500);
    check_counters(1, "after the first phase");

    info("link switched off in mid-traffic");
    u_slice.random_traffic = 1;
    ref_disturb("LINK_EN cleared");
    wr(REG_CTRL, 32'h0);
    cycles(300);
    u_slice.random_traffic = 0;
    wait_quiet(3000, "with the link off");

    info("link switched off inside the mirror clear");
    begin
      logic [31:0] st;
      wr(REG_CTRL, 32'h1);
      cycles(60);
      read_status(st);
      if (st[2:0] !== 3'b110) fail($sformatf("STATUS %h inside the mirror clear", st));
      ref_disturb("LINK_EN cleared in training");
      wr(REG_CTRL, 32'h0);
      cycles(30);
      read_status(st);
      if (st[1:0] !== 2'b00) fail($sformatf("STATUS %h after training was stopped", st));
    end
    cycles(300);
    enable_link();
    clear_counters();
    for (int phase = 1; phase < 4; phase++) random_phase(seed, phase, 1000);
    check_counters(1, "at the end");
  endtask

  // the slice contract assertion, seen to fire on a bench that breaks it
  task automatic test_contract();
    line_t a;
    a = fresh_owned();
    u_slice.break_contract = 1;
    u_slice.req_evict(a);
    u_slice.req_probe(a);
    cycles(200);
    fail("the slice contract assertion did not fire");
  endtask

  // A lost half flit or probe must end in a link error, the link-down answers and retraining.
  task automatic lost_flit_case(input bit tx_side, input int low, input int high, input logic [31:0] want, input int ahead);
    line_t ls[$];
    line_t held[$];
    line_t a;
    longint accepted;
    longint start_edge;
    logic [31:0] err;
    logic [31:0] st;
    int waited;
    wr(REG_IRQ_EN, 32'hFF);
    install_fresh(1, ls);
    a = tx_side ? ls[0] : fresh_alias(ls[0]);

    // Hold the lower entries with link probes and probes that wait on them, all answered
    // long before the time-out, so that the lost probe alone waits in a higher entry.
    if (ahead > 0) begin
      info($sformatf("%0d probes ahead of the lost one", ahead));
      install_fresh((ahead + 1) / 2, held);
      u_die.latency = 400;
      start_edge = cyc;
      for (int i = 0; i < ahead; i++) probe_now(held[i / 2]);
      wait_probe_flit(held[(ahead - 1) / 2], start_edge, start_edge);
      u_die.latency = 8;
    end
    if (tx_side) u_die.lose_tx_probe = 1;
    else u_die.lose_rx_half = 0;
    accepted = u_slice.last_probe_accept;
    probe_now(a);
    while (u_slice.last_probe_accept == accepted) next_cycle();
    while (u_die.lost_edge < 0) next_cycle();
    start_edge = tx_side ? u_slice.last_probe_accept : u_die.lost_edge;
    waited = 0;
    while (cfg_irq !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > high + 1000) begin
        read_status(st);
        fail($sformatf("%s: no link error %0d cycles after the loss, STATUS %h (%0d live probe entries)",
                       tx_side ? "lost TX probe" : "lost RX half", waited, st, st[15:8]));
      end
    end
    info($sformatf("link error %0d cycles after the loss", cyc - start_edge));
    if (cyc - start_edge < low || cyc - start_edge > high)
      fail($sformatf("link error %0d cycles after the loss, expected %0d to %0d", cyc - start_edge, low, high));
    rd(REG_ERR, err);
    if (err !== want) fail($sformatf("ERR %h after the loss, expected %h", err, want));
    read_status(st);
    if (st[0]) fail("link still up after the loss");
    settle(200, "the link-down answers");
    if (!last_hit.exists(a) || last_hit[a]) fail($sformatf("line %h not answered miss at link-down", a));
    recover_link(err);
    wait_quiet(2000, "after retraining");
    probe_now(a);
    u_slice.random_traffic = 1;
    cycles(400);
    u_slice.random_traffic = 0;
  endtask

  task automatic test_lost_rx_half();
    make_pool(128, 32, 50);
    lost_flit_case(0, 16, 32, 32'h04, 0);
  endtask

  task automatic test_lost_tx_probe();
    make_pool(128, 32, 50);
    late_answers();
    lost_flit_case(1, 2048, 3090, 32'h80, 0);
    lost_flit_case(1, 2048, 3090, 32'h80, 33);
    lost_flit_case(1, 2048, 3090, 32'h80, 34);
  endtask

  // Link answers that come late, but inside 2,048 cycles of their probes, never time out.
  // Each link probe is followed by a second probe that waits on it, so the link probes take
  // every other entry, and one probe ahead of the pairs moves them to the other half.
  task automatic late_answers();
    line_t ls[$];
    line_t aliases[$];
    logic [31:0] err;
    logic [31:0] st;
    int pairs;
    pairs = (probe_depth - 6) / 2;
    install_fresh(2 * pairs + 1, ls);
    foreach (ls[i]) aliases.push_back(fresh_alias(ls[i]));
    u_die.latency = 1990;
    u_die.latency_jitter = 0;
    for (int round = 0; round < 2; round++) begin
      info($sformatf("late link answers, link probes in the %s entries", round == 0 ? "even" : "odd"));
      if (round == 1) probe_now(aliases[2 * pairs]);
      for (int i = 0; i < pairs; i++) begin
        probe_now(aliases[pairs * round + i]);
        probe_now(aliases[pairs * round + i]);
      end
      settle(2600, "late link answers");
      rd(REG_ERR, err);
      if (err !== 32'h0) fail($sformatf("ERR %h after link answers that came inside 2,048 cycles", err));
      read_status(st);
      if (!st[0]) fail("link down after late link answers");
    end
    u_die.latency = 8;
    wait_quiet(2000, "after the late answers");
  endtask

  // cycles from the last RX half of a training to cfg_irq for its error
  localparam int TRAIN_CHECK_CYCLES = 32;

  // RX group edges for the training runs, in core cycles after the clk_core edge. The whole
  // cycles delay a group's lanes, so that its halves reach the core that much later.
  real train_phases[5][2] = '{'{0.312, 1.187}, '{0.187, 0.312}, '{1.93, 0.05}, '{0.64, 0.64}, '{0.45, 2.2}};

  // take the link down and move the RX groups to a phase pair while it is down
  task automatic link_off_at_phase(input int phase);
    link_off_at(train_phases[phase][0], train_phases[phase][1]);
  endtask

  // Training with a corrupted or lost half must end in want alone, within bound cycles of the last RX half.
  task automatic train_error_case(input string what, input logic [31:0] want, input int bound);
    logic [31:0] err;
    logic [31:0] st;
    int waited;
    wr(REG_CTRL, 32'h1);
    waited = 0;
    while (cfg_irq !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > 3000) begin
        read_status(st);
        rd(REG_ERR, err);
        fail($sformatf("%s: no link error 3000 cycles after LINK_EN was set, ERR %h, STATUS %h", what, err, st));
      end
    end
    info($sformatf("%s: cfg_irq %0d cycles after the last RX half", what, cyc - u_die.rx_half_edge));
    if (cyc - u_die.rx_half_edge > bound)
      fail($sformatf("%s: cfg_irq %0d cycles after the last RX half, expected %0d at most", what, cyc - u_die.rx_half_edge, bound));
    rd(REG_ERR, err);
    if (err !== want) fail($sformatf("%s: ERR %h, expected %h", what, err, want));
    read_status(st);
    if (st[1:0] !== 2'b00) fail($sformatf("%s: STATUS %h after the error, expected the link down", what, st));
    recover_link(err);
    u_slice.hold = 0;
  endtask

  // Corrupted and lost train acknowledgments and a corrupted train flit, at several RX group
  // phases. The group of the flipped bit and of the lost half changes from phase to phase.
  task automatic test_train_errors();
    wr(REG_IRQ_EN, 32'hFF);
    for (int phase = 0; phase < 5; phase++) begin
      link_off_at_phase(phase);
      u_die.corrupt_train_ack = 1;
      u_die.train_ack_flip_bit = (phase % 2 == 0) ? 5 + 9 * phase : 70 + 11 * phase;
      u_die.train_ack_delay = (phase % 2 == 0) ? 260 + 25 * phase : 0;
      train_error_case($sformatf("train acknowledgment with bit %0d flipped", u_die.train_ack_flip_bit), 32'h01, TRAIN_CHECK_CYCLES);

      link_off_at_phase(phase);
      ref_disturb("train flit with a CRC error");
      u_die.inject_tx_flip = 1;
      train_error_case("train flit with a CRC error", 32'h02, TRAIN_CHECK_CYCLES);

      link_off_at_phase(phase);
      u_die.lose_train_ack_half = (phase + 1) % 2;
      u_die.train_ack_delay = (phase % 2 == 1) ? 300 : 0;
      train_error_case($sformatf("train acknowledgment without its group %0d half", (phase + 1) % 2), 32'h04, TRAIN_CHECK_CYCLES);
    end
    u_die.train_ack_delay = 0;
    u_slice.hold = 0;
  endtask

  // A stale single-flit answer of the earlier link just before the train acknowledgment
  // must be ignored, whatever its type and count, at several RX group phases.
  task automatic test_train_stale();
    logic [2:0] kinds[3] = '{RX_MISS, RX_CANCEL_ACK, RX_ERROR};
    line_t ls[$];
    logic [31:0] err;
    logic [31:0] st;
    wr(REG_IRQ_EN, 32'hFF);
    for (int phase = 0; phase < 5; phase++) begin
      for (int k = 0; k < 3; k++) begin
        link_off_at_phase(phase);
        u_slice.hold = 0;
        u_die.stale_type = kinds[k];
        u_die.stale_count = 2'((k + phase) % 4);
        u_die.stale_tag = rnd_below(probe_depth);

        // a miss or cancel acknowledgment also long before the acknowledgment, so that it is checked alone
        u_die.train_ack_delay = (kinds[k] != RX_ERROR && phase % 2 == 1) ? 300 : 0;
        info($sformatf("stale answer of type %0d with count %0d before the acknowledgment", kinds[k], u_die.stale_count));
        enable_link();
        for (int step = 0; step < 2; step++) begin
          cycles(40);
          rd(REG_ERR, err);
          read_status(st);
          if (err !== 32'h0 || !st[0])
            fail($sformatf("ERR %h and STATUS %h %s after training with a stale answer of type %0d and count %0d", err, st,
                           step == 0 ? "once the link was up" : "after probes of installed lines", kinds[k], u_die.stale_count));
          if (step == 0) begin
            install_fresh(3, ls);
            foreach (ls[i]) probe_now(ls[i]);
            settle(600, "probes after training with a stale answer");
            foreach (ls[i]) expect_hit(ls[i], "probe after training with a stale answer");
          end
        end
      end
    end
    u_die.train_ack_delay = 0;
  endtask

  // poll STATUS until the link is down and not training
  task automatic wait_link_down(input string what);
    logic [31:0] st;
    int polls;
    polls = 0;
    forever begin
      read_status(st);
      if (st[1:0] == 2'b00) break;
      polls++;
      if (polls > 40) fail($sformatf("STATUS %h after %s", st, what));
    end
  endtask

  // take the link down and move the RX groups to the given edges while it is down
  task automatic link_off_at(input real phase0, input real phase1);
    u_slice.hold = 1;
    wait_quiet(3000, "before a training case");
    ref_disturb("LINK_EN cleared for a training case");
    wr(REG_CTRL, 32'h0);
    wait_link_down("LINK_EN was cleared");
    u_die.rx_lock_phase[0] = phase0;
    u_die.rx_lock_phase[1] = phase1;
    cycles(12);
    info($sformatf("RX group 0 at %0.3f and group 1 at %0.3f cycles after clk_core", phase0, phase1));
  endtask

  // Training must bring the link up with no error bit once the train flit may leave and the die has answered it.
  task automatic wait_trained(input string what);
    logic [31:0] err;
    logic [31:0] st;
    longint start_edge;
    start_edge = cyc;
    forever begin
      rd(REG_ERR, err);
      read_status(st);
      if (err !== 32'h0) fail($sformatf("%s: ERR %h and STATUS %h after training began, expected no error bit", what, err, st));
      if (st[0]) break;
      if (cyc - start_edge > TRAIN_HOLD_CYCLES + 1024 + 300)
        fail($sformatf("%s: STATUS %h still not up %0d cycles after training began, ERR %h", what, st, cyc - start_edge, err));
    end
    if (st[1] || st[2]) fail($sformatf("%s: STATUS %h shows training with the link up", what, st));
    ref_link_up();
    info($sformatf("%s: link up %0d cycles after the wait began", what, cyc - start_edge));
  endtask

  task automatic wait_train_flit(input int count);
    int waited;
    waited = 0;
    while (train_count < count) begin
      next_cycle();
      waited++;
      if (waited > TRAIN_HOLD_CYCLES + 600) fail($sformatf("train flit %0d not seen by the stacked die", count));
    end
  endtask

  // Probes of freshly installed lines must hit once the link is up.
  task automatic check_traffic(input string what);
    line_t ls[$];
    logic [31:0] err;
    logic [31:0] st;
    u_slice.hold = 0;
    install_fresh(3, ls);
    foreach (ls[i]) probe_now(ls[i]);
    settle(600, $sformatf("probes after %s", what));
    foreach (ls[i]) expect_hit(ls[i], $sformatf("probe after %s", what));
    rd(REG_ERR, err);
    read_status(st);
    if (err !== 32'h0 || !st[0]) fail($sformatf("ERR %h and STATUS %h after probes that followed %s", err, st, what));
  endtask

  // RX group edges for the retraining runs, in core cycles after the clk_core edge. Group 1's halves
  // reach the core a cycle after group 0's in the first pair, in the same cycle in the second, and
  // group 0's come later in the third.
  real retrain_phases[3][2] = '{'{0.312, 1.187}, '{0.64, 0.64}, '{1.93, 0.05}};

  // A stale miss 1 to 24 cycles ahead of the train acknowledgment must never hold up training. The
  // third phase pair takes only the gaps around the 16 empty cycles of the check.
  task automatic test_train_settle();
    wr(REG_IRQ_EN, 32'hFF);
    for (int phase = 0; phase < 3; phase++) begin
      for (int gap = (phase == 2) ? 12 : 1; gap <= ((phase == 2) ? 22 : 24); gap++) begin
        link_off_at(retrain_phases[phase][0], retrain_phases[phase][1]);
        u_die.stale_type = RX_MISS;
        u_die.stale_tag = rnd_below(probe_depth);
        u_die.stale_count = 2'(gap);
        u_die.stale_delay = 20;
        u_die.train_ack_delay = 20 + gap;
        wr(REG_CTRL, 32'h1);
        wait_trained($sformatf("stale miss %0d cycles before the acknowledgment", gap));
      end
      u_die.stale_delay = 0;
      u_die.train_ack_delay = 0;
      check_traffic("training with a stale miss");
    end
  endtask

  // Reset one RX group (0 or 1) or the core (2) while the die sends answers one flit a cycle. The die
  // goes on answering the abandoned probes until the train flit, and acknowledges it 2 cycles later.
  // A nonzero silent holds back new answers for that many cycles from the reset on, so that the
  // first halves after the silence meet the end of the reset at a chosen cycle.
  // assert rst_core_n for 6 cycles between clock edges, with the bus monitor off across it
  task automatic core_reset_pulse();
    u_axi.monitor_on = 0;
    #(0.27 * period_ns);
    rst_core_n = 1'b0;
    core_active = 1'b0;
    ref_disturb("core reset");
    cycles(6);
    #(0.61 * period_ns);
    rst_core_n = 1'b1;
    counts_snapshot();
    cycles(1);
    core_active = 1'b1;
    cycles(18);
    u_axi.monitor_on = 1;
  endtask

  // assert the reset of RX group 0 or 1 for 6 cycles between clock edges
  task automatic rx_reset_pulse(input int which);
    #(0.33 * period_ns);
    if (which == 0) rst_rx0_n = 1'b0;
    else rst_rx1_n = 1'b0;
    ref_disturb("RX group reset");
    cycles(6);
    #(0.45 * period_ns);
    if (which == 0) rst_rx0_n = 1'b1;
    else rst_rx1_n = 1'b1;
  endtask

  task automatic reset_drop_case(input int which, input real phase0, input real phase1, input int silent);
    line_t ls[$];
    logic [31:0] err;
    string what;
    int served;
    int waited;
    what = (which == 2) ? "core reset" : $sformatf("RX group %0d reset", which);
    link_off_at(phase0, phase1);
    u_slice.hold = 0;
    enable_link();
    wait_quiet(2000, "before the reset");

    // bunch the hit returns of eight probes into one stream
    install_fresh(8, ls);
    u_die.latency = 40;
    served = counts.hit_returns;
    foreach (ls[i]) probe_now(ls[i]);
    waited = 0;
    while (counts.hit_returns < served + 2) begin
      next_cycle();
      waited++;
      if (waited > 400) fail($sformatf("%s: no hit return before the reset", what));
    end
    cycles(4);
    info($sformatf("%s for 6 cycles while the die answers, silent for %0d cycles", what, silent));
    u_die.train_ack_delay = 2;
    if (silent > 0) begin
      u_die.rx_hold = 1;
      fork
        begin
          cycles(silent);
          u_die.rx_hold = 0;
        end
      join_none
    end
    u_die.abandoned_stream = 1;
    if (which == 2) begin
      u_slice.hold = 1;
      core_reset_pulse();
      wait_trained($sformatf("training after a %s", what));
    end else begin
      rx_reset_pulse(which);
      read_err(err, 200, what);
      if (err !== 32'h10) fail($sformatf("ERR %h after an %s, expected RX_RESET alone", err, what));
      u_slice.hold = 1;
      settle_slice(600, what);
      cycles(20);
      if (!u_die.abandoned_stream) fail($sformatf("bench: the die stopped its answers before the ERR clear of the %s", what));
      wr(REG_ERR, err);
      wait_trained($sformatf("training after an %s", what));
    end
    u_die.train_ack_delay = 0;
    u_die.latency = 10;
    check_traffic($sformatf("training after a %s", what));
  endtask

  task automatic settle_slice(input int timeout, input string what);
    int waited;
    waited = 0;
    while (!u_slice.quiet()) begin
      @(posedge tb_clk);
      waited++;
      if (waited > timeout) fail($sformatf("%s: probes still unanswered %0d cycles after the reset", what, timeout));
    end
  endtask

  task automatic test_train_reset_drop();
    wr(REG_IRQ_EN, 32'hFF);
    for (int phase = 0; phase < 3; phase++) begin
      for (int which = 0; which < 3; which++) reset_drop_case(which, retrain_phases[phase][0], retrain_phases[phase][1], 0);
    end

    // restart the answers around the end of the core reset where the groups' halves are a cycle apart
    for (int phase = 0; phase < 3; phase += 2) begin
      for (int silent = 2; silent <= 6; silent += 4) reset_drop_case(2, retrain_phases[phase][0], retrain_phases[phase][1], silent);
    end
  endtask

  // A train acknowledgment of an aborted training must not bring up the next one. The first
  // acknowledgment comes 1,024 cycles after its train flit, the latest that the die may answer, with the
  // second 300 cycles (variant 0) or 3 cycles (variant 1) after its train flit, or while the link is down
  // between the trainings (variant 2).
  task automatic aborted_case(input int variant, input real phase0, input real phase1);
    logic [31:0] st;
    logic [31:0] err;
    int trains;
    longint first_edge;
    longint second_edge;
    longint answer_edge;
    link_off_at(phase0, phase1);
    u_die.train_ack_each = 1;

    // Hold every acknowledgment until its due edge is placed below.
    u_die.train_ack_delay = 100000;
    trains = train_count;
    wr(REG_CTRL, 32'h1);
    wait_train_flit(trains + 1);
    first_edge = train_edge;
    wait_until_edge(train_edge + 40);
    ref_disturb("LINK_EN cleared in training");
    wr(REG_CTRL, 32'h0);
    wait_link_down("LINK_EN was cleared in training");
    // The die answers a train flit within 1,024 cycles, at the latest in variants 0 and 1, and the second
    // train flit waits until no earlier answer can come.
    if (variant == 2) u_die.set_train_ack_due(0, cyc);
    else u_die.set_train_ack_due(0, first_edge + 1024);
    wr(REG_CTRL, 32'h1);
    wait_train_flit(trains + 2);
    second_edge = train_edge;

    // place the answer to the second train flit
    if (second_edge < first_edge + TRAIN_HOLD_CYCLES)
      fail($sformatf("aborted training, variant %0d: second train flit %0d cycles after the first", variant,
                     second_edge - first_edge));
    if (u_die.train_ack_queue.size() != 1) fail("bench: the answer to the first train flit was not sent in time");
    answer_edge = second_edge + (variant == 1 ? 3 : 300);
    u_die.set_train_ack_due(0, answer_edge);
    info($sformatf("aborted training, variant %0d: answer to the second train flit due %0d cycles after it", variant,
                   answer_edge - second_edge));

    // no STATUS read that ends before the answer leaves the die may show the link up
    while (cyc < answer_edge) begin
      rd(REG_ERR, err);
      read_status(st);
      if (err !== 32'h0) fail($sformatf("aborted training, variant %0d: ERR %h and STATUS %h %0d cycles after the second train flit",
                                        variant, err, st, cyc - second_edge));
      if (st[0] && cyc <= answer_edge)
        fail($sformatf("aborted training, variant %0d: link up %0d cycles after the second train flit, before the die answered it",
                       variant, cyc - second_edge));
    end
    wait_trained($sformatf("aborted training, variant %0d", variant));
    cycles(60);
    rd(REG_ERR, err);
    read_status(st);
    if (err !== 32'h0 || !st[0])
      fail($sformatf("aborted training, variant %0d: ERR %h and STATUS %h after the answer to the second train flit", variant, err, st));
    if (u_die.train_ack_queue.size() != 0) fail("bench: a train acknowledgment still waits in the stacked die");
    u_die.train_ack_each = 0;
    u_die.train_ack_delay = 0;
  endtask

  // An RX reset after a hit return, with answers of abandoned probes every 14 cycles from the given cycle of the
  // reset on. The partners of the halves that the reset removes still cross the other group's FIFO.
  task automatic reset_stream_case(input int which, input real phase0, input real phase1, input int first);
    line_t ls[$];
    logic [31:0] err;
    string what;
    int served;
    what = $sformatf("RX group %0d reset, answers every 14 cycles from cycle %0d", which, first);
    link_off_at(phase0, phase1);
    u_slice.hold = 0;
    enable_link();
    wait_quiet(2000, "before the reset");

    // end the link's traffic with a hit return
    install_fresh(1, ls);
    served = counts.hit_returns;
    probe_now(ls[0]);
    while (counts.hit_returns == served) next_cycle();
    wait_quiet(2000, "after the hit return");
    u_slice.hold = 1;
    cycles(4);
    info(what);
    u_die.train_ack_delay = 2;
    u_die.abandoned_stream = 1;
    u_die.abandoned_period = 14;
    u_die.abandoned_next = cyc + first;
    rx_reset_pulse(which);
    read_err(err, 200, what);
    if (err !== 32'h10) fail($sformatf("ERR %h after an %s, expected RX_RESET alone", err, what));
    settle_slice(600, what);
    cycles(20);
    wr(REG_ERR, err);
    wait_trained($sformatf("training after an %s", what));
    u_die.abandoned_period = 1;
    u_die.abandoned_next = 0;
    u_die.train_ack_delay = 0;
    check_traffic($sformatf("training after an %s", what));
  endtask

  task automatic test_train_reset_stream();
    int first_lo;
    int first_hi;
    wr(REG_IRQ_EN, 32'hFF);
    if (!$value$plusargs("first_lo=%d", first_lo)) first_lo = 6;
    if (!$value$plusargs("first_hi=%d", first_hi)) first_hi = 8;
    for (int phase = 0; phase < 3; phase++) begin
      for (int which = 0; which < 2; which++) begin
        for (int first = first_lo; first <= first_hi; first++) reset_stream_case(which, retrain_phases[phase][0], retrain_phases[phase][1], first);
      end
    end
  endtask

  // a reset of one domain or LINK_EN toggles while the die still owes the answer to a train flit
  task automatic owed_case(input int kind, input real phase0, input real phase1);
    logic [31:0] st;
    logic [31:0] err;
    int trains;
    longint first_edge;
    longint last_edge;
    longint answer_edge;
    string what;
    what = (kind == 0) ? "core reset" : (kind == 3) ? "four LINK_EN toggles" : $sformatf("RX group %0d reset", kind - 1);
    link_off_at(phase0, phase1);
    u_die.train_ack_each = 1;
    u_die.train_ack_delay = (kind == 3) ? 400 : 100000;
    trains = train_count;
    wr(REG_CTRL, 32'h1);
    wait_train_flit(trains + 1);
    first_edge = train_edge;
    wait_until_edge(first_edge + 40);
    if (kind == 0) begin
      core_reset_pulse();
    end else if (kind < 3) begin
      rx_reset_pulse(kind - 1);
      read_err(err, 200, what);
      if (err !== 32'h10) fail($sformatf("ERR %h after an %s in training, expected RX_RESET alone", err, what));
      wr(REG_ERR, err);
    end else begin
      for (int toggle = 0; toggle < 4; toggle++) begin
        if (toggle > 0) cycles(40);
        ref_disturb("LINK_EN cleared in training");
        wr(REG_CTRL, 32'h0);
        wait_link_down("LINK_EN was cleared in training");
        wr(REG_CTRL, 32'h1);
      end
    end

    // the die answers the first train flit as late as it may
    if (kind < 3) u_die.set_train_ack_due(0, first_edge + 1024);
    info($sformatf("%s %0d cycles after the train flit, its answer owed", what, 40));

    // no STATUS read may show the link up or an error bit before the die has answered the latest train flit
    forever begin
      rd(REG_ERR, err);
      read_status(st);
      if (err !== 32'h0) fail($sformatf("%s: ERR %h and STATUS %h with an answer owed", what, err, st));
      if (st[0]) break;
      // once the next train flit is out, answer the first 2 cycles after it if still owed, and the latest 300 after it
      if (train_count > trains + 1 && kind < 3 && u_die.train_ack_queue.size() > 0 &&
          u_die.train_ack_queue[u_die.train_ack_queue.size() - 1].due > cyc + 300) begin
        last_edge = train_edge;
        if (u_die.train_ack_queue.size() > 1) u_die.set_train_ack_due(0, last_edge + 2);
        u_die.set_train_ack_due(u_die.train_ack_queue.size() - 1, last_edge + 300);
      end
      if (cyc > first_edge + 3 * TRAIN_HOLD_CYCLES) fail($sformatf("%s: link not up, STATUS %h", what, st));
    end
    last_edge = train_edge;
    answer_edge = last_edge + ((kind == 3) ? 400 : 300);
    if (cyc <= answer_edge || train_count < trains + 2)
      fail($sformatf("%s: link up %0d cycles after train flit %0d, before the die answered it", what, cyc - last_edge,
                     train_count - trains));
    ref_link_up();

    // every answer the die still owes must leave the link up with no error bit
    cycles(1200);
    rd(REG_ERR, err);
    read_status(st);
    if (err !== 32'h0 || !st[0])
      fail($sformatf("%s: ERR %h and STATUS %h after every train flit was answered", what, err, st));
    if (u_die.train_ack_queue.size() != 0) fail("bench: a train acknowledgment still waits in the stacked die");
    u_die.train_ack_each = 0;
    u_die.train_ack_delay = 0;
    check_traffic(what);
  endtask

  task automatic test_train_owed();
    wr(REG_IRQ_EN, 32'hFF);
    for (int kind = 0; kind < 4; kind++) owed_case(kind, retrain_phases[kind % 3][0], retrain_phases[kind % 3][1]);
  endtask

  // a train flit that the die receives only in half is never answered
  task automatic lost_train_case(input bit toggle, input real phase0, input real phase1);
    logic [31:0] err;
    logic [31:0] st;
    longint lost_edge;
    link_off_at(phase0, phase1);
    u_die.lose_tx_train = 1;
    wr(REG_CTRL, 32'h1);
    while (u_die.lose_tx_train) next_cycle();
    lost_edge = cyc;
    if (toggle) begin
      cycles(1000);
      ref_disturb("LINK_EN cleared in training");
      wr(REG_CTRL, 32'h0);
      wait_link_down("LINK_EN was cleared in training");
      wr(REG_CTRL, 32'h1);
      wait_trained("training after a lost train flit and a LINK_EN toggle");
    end else begin
      read_err(err, TRAIN_HOLD_CYCLES + 400, "a train flit lost at the die");
      if (err !== 32'h80) fail($sformatf("ERR %h after a lost train flit, expected TIMEOUT alone", err));
      if (cyc < lost_edge + TRAIN_HOLD_CYCLES) fail($sformatf("TIMEOUT %0d cycles after the lost train flit", cyc - lost_edge));
      read_status(st);
      if (st[0] || st[1]) fail($sformatf("STATUS %h after TIMEOUT in training, expected the link down", st));
      wr(REG_ERR, err);
      wait_trained("training after a lost train flit and TIMEOUT");
    end
    check_traffic("training after a lost train flit");
  endtask

  task automatic test_train_lost_flit();
    wr(REG_IRQ_EN, 32'hFF);
    for (int phase = 0; phase < 2; phase++) begin
      lost_train_case(0, retrain_phases[phase][0], retrain_phases[phase][1]);
      lost_train_case(1, retrain_phases[phase][0], retrain_phases[phase][1]);
    end
  endtask

  task automatic test_train_aborted();
    wr(REG_IRQ_EN, 32'hFF);
    for (int phase = 0; phase < 3; phase++) begin
      for (int variant = 0; variant < 3; variant++) aborted_case(variant, retrain_phases[phase][0], retrain_phases[phase][1]);
      check_traffic("an aborted training");
    end
  endtask

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    limit = 40000;
    #(limit * period_ns);
    fail("watchdog: the run did not finish");
  end

  initial begin
    string name;
    int unsigned seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = name;
    verbose = $test$plusargs("verbose");
    trace_ports = $test$plusargs("trace_ports");
    seed_random(seed);
    start_clocks();
    bring_up(1);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "race_grant": test_race_grant();
      "race_free": test_race_free();
      "same_line": test_same_line();
      "link_errors": test_link_errors();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_cfg_stopped": test_reset_cfg_stopped();
      "reset_rx": test_reset_rx();
      "full_tables": test_full_tables();
      "install_order": test_install_order();
      "bank_stride": test_bank_stride();
      "busy_bank": test_busy_bank();
      "busy_bank_one_slot": test_busy_bank_one_slot();
      "full_rate_bank": test_full_rate_bank();
      "full_rate_take": test_full_rate_take();
      "burst_install": test_burst_install();
      "link_drop_count": test_link_drop_count();
      "evict_hit_burst": test_evict_hit_burst();
      "evict_hit_stream": test_evict_hit_stream();
      "evict_hit_rate": test_evict_hit_rate();
      "evict_hit_window": test_evict_hit_window();
      "ret_stall_hit": test_ret_stall_hit();
      "random": test_random(seed);
      "contract": test_contract();
      "lost_rx_half": test_lost_rx_half();
      "lost_tx_probe": test_lost_tx_probe();
      "train_errors": test_train_errors();
      "train_stale": test_train_stale();
      "train_settle": test_train_settle();
      "train_reset_drop": test_train_reset_drop();
      "train_aborted": test_train_aborted();
      "train_reset_stream": test_train_reset_stream();
      "train_owed": test_train_owed();
      "train_lost_flit": test_train_lost_flit();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_test(4000);
  end

endmodule
