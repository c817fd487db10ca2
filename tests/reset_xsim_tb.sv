// Reset X bench

`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam int RESETS = 4;

  logic clk_core = 1'b0;
  logic rx_fclk0 = 1'b0;
  logic rx_fclk1 = 1'b0;
  logic [RESETS-1:0] reset_n = '1;

  // register port and eviction inputs, idle unless a sequence drives them
  logic        cfg_awvalid = 1'b0;
  logic        cfg_wvalid = 1'b0;
  logic [11:0] cfg_address = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_bready = 1'b1;
  logic        evict_valid = 1'b0;
  logic        evict_last = 1'b0;

  wire        evict_ready;
  wire        probe_ready;
  wire        ret_valid;
  wire        ret_last;
  wire        ret_hit;
  wire        clk_cfg_out;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire        cfg_irq;
  wire [1:0]  tx0_ctl;
  wire [1:0]  tx1_ctl;
  wire        tx_fclk0;
  wire        tx_fclk1;
  wire [7:0]  scan_out;

  // Inputs idle unless driven: no valid, every ready high, quiet RX lanes, functional mode.
  rvc dut (
    .clk_core    (clk_core),
    .rst_core_n  (reset_n[0]),
    .rst_cfg_n   (reset_n[1]),
    .rst_rx0_n   (reset_n[2]),
    .rst_rx1_n   (reset_n[3]),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_addr  ('0),
    .evict_data  ('0),
    .evict_last  (evict_last),
    .probe_valid (1'b0),
    .probe_ready (probe_ready),
    .probe_addr  ('0),
    .probe_id    ('0),
    .ret_valid   (ret_valid),
    .ret_ready   (1'b1),
    .ret_id      (),
    .ret_hit     (ret_hit),
    .ret_data    (),
    .ret_last    (ret_last),
    .clk_cfg_out (clk_cfg_out),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_address),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (4'hF),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  ('0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_irq     (cfg_irq),
    .rx0_data    ('0),
    .rx0_ctl     ('0),
    .rx_fclk0    (rx_fclk0),
    .rx1_data    ('0),
    .rx1_ctl     ('0),
    .rx_fclk1    (rx_fclk1),
    .tx0_data    (),
    .tx0_ctl     (tx0_ctl),
    .tx_fclk0    (tx_fclk0),
    .tx1_data    (),
    .tx1_ctl     (tx1_ctl),
    .tx_fclk1    (tx_fclk1)
  );

  // Run clk_core at 1.0 GHz, and the RX clocks at other phases and slightly off its frequency, as the stacked die does.
  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #0.501 rx_fclk0 = ~rx_fclk0;
  end

  initial begin
    #0.67;
    forever #0.499 rx_fclk1 = ~rx_fclk1;
  end

  string reset_name [RESETS] = '{"rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n"};
  string skipped = "";
  string phase = "start";
  bit checking = 1'b0;

  localparam int OUTPUTS = 17;
  string output_name [OUTPUTS] = '{
    "evict_ready",
    "probe_ready",
    "ret_valid",
    "ret_last",
    "ret_hit",
    "cfg_awready",
    "cfg_wready",
    "cfg_bvalid",
    "cfg_arready",
    "cfg_rvalid",
    "cfg_irq",
    "tx0_ctl",
    "tx1_ctl",
    "tx_fclk0",
    "tx_fclk1",
    "clk_cfg_out",
    "scan_out"
  };
  int samples = 0;
  int unknown = 0;
  int unknown_count [OUTPUTS];
  string first_seen [OUTPUTS];

  // Check one output, and keep the count and first time of its unknown samples
  task automatic check(int index, logic [7:0] value, int width = 1);
    string bits;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown_count[index] == 0) begin
        bits = $sformatf("%b", value);
        first_seen[index] = $sformatf("%s at %0.3f ns (%s)", bits.substr(8 - width, 7), $realtime, phase);
        $display("reset_xsim_tb: %s is %s", output_name[index], first_seen[index]);
      end
      unknown_count[index]++;
    end
  endtask

  // Sample every control output twice a cycle, between the clock edges
  always begin
    @(posedge clk_core);
    repeat (2) begin
      #0.25;
      if (checking) begin
        samples++;
        check(0, evict_ready);
        check(1, probe_ready);
        check(2, ret_valid);
        check(3, ret_last);
        check(4, ret_hit);
        check(5, cfg_awready);
        check(6, cfg_wready);
        check(7, cfg_bvalid);
        check(8, cfg_arready);
        check(9, cfg_rvalid);
        check(10, cfg_irq);
        check(11, tx0_ctl, 2);
        check(12, tx1_ctl, 2);
        check(13, tx_fclk0);
        check(14, tx_fclk1);
        check(15, clk_cfg_out);
        check(16, scan_out, 8);
      end
      #0.25;
    end
  end

  // Sample the cfg_ ready, valid and interrupt outputs mid-cycle, and check them at every clk_cfg_out edge of a
  // watched register reset, where the fabric is in reset or has nothing outstanding.
  bit watching = 1'b0;
  int watched_edges = 0;
  int faults = 0;
  logic [5:0] cfg_sampled = '0;

  always begin
    @(posedge clk_core);
    #0.4;
    cfg_sampled = {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq};
  end

  always @(posedge clk_cfg_out) begin
    if (watching) begin
      watched_edges++;
      if (cfg_sampled !== 6'b0) begin
        faults++;
        if (watched_edges <= 6) begin
          $display("reset_xsim_tb: clk_cfg_out edge at %0.3f ns (%s) sees awready, wready, bvalid, arready, rvalid, irq = %b",
                   $realtime, phase, cfg_sampled);
        end
      end
    end
  end

  // Count and report one failed check
  task automatic fault(string what);
    faults++;
    $display("reset_xsim_tb: %s at %0.3f ns (%s)", what, $realtime, phase);
  endtask

  // Assert or release one reset, unless the run leaves it out
  task automatic drive(int index, logic level);
    if (reset_name[index] != skipped) begin
      reset_n[index] = level;
    end
  endtask

  // Write one register, and leave its response waiting with bready low if asked
  task automatic cfg_write(logic [11:0] address, logic [31:0] data, bit hold_response);
    int waited;
    @(negedge clk_cfg_out);
    cfg_address = address;
    cfg_wdata = data;
    cfg_bready = !hold_response;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    waited = 0;
    while (cfg_awready !== 1'b1 && waited < 16) begin
      @(negedge clk_cfg_out);
      waited++;
    end
    if (waited == 16) begin
      fault($sformatf("write to %h not taken", address));
    end
    @(posedge clk_cfg_out);
    #0.2;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    @(negedge clk_cfg_out);
    if (cfg_bvalid !== 1'b1) begin
      fault($sformatf("no write response to %h", address));
    end
    @(posedge clk_cfg_out);
    #0.2;
  endtask

  // Offer one eviction whose first beat is marked last, which sets ERR.EVICT_FRAMING
  task automatic framing_error();
    int waited;
    @(negedge clk_core);
    evict_valid = 1'b1;
    evict_last = 1'b1;
    repeat (2) begin
      waited = 0;
      while (evict_ready !== 1'b1 && waited < 64) begin
        @(negedge clk_core);
        waited++;
      end
      if (waited == 64) begin
        fault("eviction beat not taken");
      end
      @(negedge clk_core);
    end
    evict_valid = 1'b0;
    evict_last = 1'b0;
  endtask

  // Assert rst_cfg_n while a core reset stops clk_cfg, with a write response waiting and cfg_irq high, then
  // release the two in the given order. The fabric is reset with rst_cfg_n and drops bready.
  task automatic cfg_reset_stopped(string release_order);
    phase = {"rst_cfg_n under rst_core_n, released ", release_order};
    $display("reset_xsim_tb: %s from %0.1f ns", phase, $realtime);
    $fflush;
    cfg_write(12'h014, 32'h40, 1'b0);
    framing_error();
    #20;
    if (cfg_irq !== 1'b1) begin
      fault("cfg_irq is not high with ERR.EVICT_FRAMING and IRQ_EN set");
    end
    cfg_write(12'h014, 32'h40, 1'b1);
    drive(0, 1'b0);
    #8.3;
    drive(1, 1'b0);
    watched_edges = 0;
    watching = 1'b1;
    #6;
    if (release_order == "together") begin
      drive(0, 1'b1);
      drive(1, 1'b1);
    end else if (release_order == "rst_cfg_n first") begin
      drive(1, 1'b1);
      #5.3;
      drive(0, 1'b1);
    end else begin
      drive(0, 1'b1);
      #16.7;
      drive(1, 1'b1);
    end
    #24;
    watching = 1'b0;
    if (watched_edges < 8) begin
      fault($sformatf("only %0d clk_cfg_out edges after the release", watched_edges));
    end
    cfg_bready = 1'b1;
    #20;
  endtask

  // Give up on a run that hangs, for example when a skipped reset leaves clk_cfg_out unknown
  initial begin
    #5000;
    $display("reset_xsim_tb: the run did not finish");
    $display("RESET XSIM FAIL");
    $finish;
  end

  initial begin
    bit known;
    string order;

    if ($value$plusargs("skip=%s", skipped)) begin
      known = 1'b0;
      foreach (reset_name[index]) begin
        known |= reset_name[index] == skipped;
      end
      if (!known) begin
        $display("reset_xsim_tb: %s is not a reset input", skipped);
        $display("RESET XSIM FAIL");
        $finish;
      end
      $display("reset_xsim_tb: %s is never asserted in this run", skipped);
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "core_cfg_rx";
    end
    if (order != "core_cfg_rx" && order != "rx_together" && order != "rx_cfg_core" && order != "rx_core_cfg") begin
      $display("reset_xsim_tb: %s is not a release order", order);
      $display("RESET XSIM FAIL");
      $finish;
    end

    // Let every clock run with the state unknown, then assert every reset at once.
    #5.1;
    phase = "all resets";
    for (int index = 0; index < RESETS; index++) begin
      drive(index, 1'b0);
    end
    #10;
    watching = 1'b1;
    #10;

    // Release in the run's order. Only core_cfg_rx is outside the order that the integration notes give for
    // power-up, and rst_cfg_n then stays asserted for more than 4 clk_cfg cycles after clk_cfg starts.
    phase = {"power-up, order ", order};
    $display("reset_xsim_tb: releasing in the order %s", order);
    if (order == "core_cfg_rx") begin
      drive(0, 1'b1);
      #20;
      drive(1, 1'b1);
      #24;
      watching = 1'b0;
      drive(2, 1'b1);
      #5;
      drive(3, 1'b1);
    end else begin
      drive(2, 1'b1);
      #5;
      drive(3, 1'b1);
      #10;
      if (order == "rx_together") begin
        drive(0, 1'b1);
        drive(1, 1'b1);
      end else if (order == "rx_cfg_core") begin
        drive(1, 1'b1);
        #7.3;
        drive(0, 1'b1);
      end else begin
        drive(0, 1'b1);
        #20;
        drive(1, 1'b1);
      end
      #24;
      watching = 1'b0;
    end
    if (watched_edges == 0) begin
      fault("no clk_cfg_out edge after the release");
    end
    #10;
    phase = "idle after all resets";
    checking = 1'b1;
    $display("reset_xsim_tb: every reset released, checking from %0.1f ns", $realtime);
    #300;

    // each reset alone, then idle again
    for (int index = 0; index < RESETS; index++) begin
      phase = {reset_name[index], " alone"};
      $display("reset_xsim_tb: %s asserted alone at %0.1f ns", reset_name[index], $realtime);
      $fflush;
      drive(index, 1'b0);
      #20;
      drive(index, 1'b1);
      phase = {"idle after ", reset_name[index]};
      #200;
    end

    // the register reset while clk_cfg is stopped, in each release order
    cfg_reset_stopped("together");
    cfg_reset_stopped("rst_cfg_n first");
    cfg_reset_stopped("rst_core_n first");

    $display("reset_xsim_tb: %0d samples of %0d control outputs, %0d unknown, %0d other faults", samples, OUTPUTS,
             unknown, faults);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("reset_xsim_tb: %s unknown in %0d of %0d samples, first %s", output_name[index],
                 unknown_count[index], samples, first_seen[index]);
      end
    end
    if (unknown != 0 || faults != 0 || samples == 0) begin
      $display("RESET XSIM FAIL");
    end else begin
      $display("RESET XSIM PASS");
    end
    $finish;
  end

endmodule
