// Clocks and resets

module rvc_clkrst (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       rst_rx0_n,
  input  logic       rst_rx1_n,
  input  logic       rx_fclk0,
  input  logic       rx_fclk1,
  input  logic       scan_mode,
  output logic       clk_cfg,
  output logic       clk_cfg_out,
  output logic       clk_rx0,
  output logic       clk_rx1,
  output logic       core_rst_n,
  output logic       cfg_rst_n,
  output logic       rx0_rst_n,
  output logic       rx1_rst_n,
  output logic [1:0] rx_reset_core,
  output logic       cfg_phase
);

  logic       core_reset_sync_n;
  logic [1:0] core_reset_delay;
  logic       divider_q;
  logic       cfg_clk_divided;
  logic       cfg_reset_sync_n;
  logic       cfg_reset_core_sync_n;
  logic       cfg_reset_core_q;
  logic       cfg_stopped_clear_n;
  logic       cfg_delay_clear_n;
  logic       cfg_reset_delayed_n;
  logic       rx0_reset_sync_n;
  logic       rx1_reset_sync_n;

  // Core domain reset
  rvc_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_reset_sync_n)
  );

  // The synchronizer output asserts at any time, so two plain flops move the
  // assertion onto a clock edge before it reaches the divider or a port.
  always_ff @(posedge clk_core) begin
    core_reset_delay <= {core_reset_delay[0], core_reset_sync_n};
  end

  assign core_rst_n = core_reset_delay[1] | scan_mode;

  // Divide clk_core by 2, held low from a clk_core edge while the core is in reset
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // clk_cfg is created on this cell's output, not on the divider flop
  BUFx2_ASAP7_75t_L u_cfg_clk_gate (
    .A (divider_q),
    .Y (cfg_clk_divided)
  );

  // Give the register domain clk_core in shift
  rvc_clkmux u_cfg_clk_mux (
    .clk0   (cfg_clk_divided),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk    (clk_cfg)
  );

  assign clk_cfg_out = clk_cfg;

  // Mark the clk_core cycle that ends on a clk_cfg rising edge
  assign cfg_phase = core_rst_n & ~divider_q;

  // Register domain reset
  rvc_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .rst_sync_n (cfg_reset_sync_n)
  );

  // Bring rst_cfg_n into clk_core, which runs while clk_cfg is stopped
  rvc_reset_sync u_cfg_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_cfg_n),
    .rst_sync_n (cfg_reset_core_sync_n)
  );

  // Move its assertion onto a clk_core edge
  always_ff @(posedge clk_core) begin
    cfg_reset_core_q <= cfg_reset_core_sync_n;
  end

  // The delay flops below keep their old or power-up value while clk_cfg is
  // stopped, so clear them from clk_core when rst_cfg_n is seen while both
  // core delay stages hold the divider. The clear then lands on a clk_core
  // edge with clk_cfg low, and ends one clk_core cycle before clk_cfg restarts.
  always_ff @(posedge clk_core) begin
    cfg_stopped_clear_n <= cfg_reset_core_q | core_reset_delay[0] | core_reset_delay[1];
  end

  assign cfg_delay_clear_n = cfg_stopped_clear_n | scan_mode;

  // Move the assertion onto a clk_cfg edge while clk_cfg runs
  rvc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_delay_reset_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_delay_clear_n),
    .d     (cfg_reset_sync_n),
    .q     (cfg_reset_delayed_n)
  );

  assign cfg_rst_n = cfg_reset_delayed_n | scan_mode;

  // RX group clocks, clk_core in shift
  rvc_clkmux u_rx0_clk_mux (
    .clk0   (rx_fclk0),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk    (clk_rx0)
  );

  rvc_clkmux u_rx1_clk_mux (
    .clk0   (rx_fclk1),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk    (clk_rx1)
  );

  // RX group resets
  rvc_reset_sync u_rx0_reset_sync (
    .clk        (clk_rx0),
    .rst_n      (rst_rx0_n),
    .rst_sync_n (rx0_reset_sync_n)
  );

  rvc_reset_sync u_rx1_reset_sync (
    .clk        (clk_rx1),
    .rst_n      (rst_rx1_n),
    .rst_sync_n (rx1_reset_sync_n)
  );

  assign rx0_rst_n = rx0_reset_sync_n | scan_mode;
  assign rx1_rst_n = rx1_reset_sync_n | scan_mode;

  // Bring each RX group reset into clk_core. These flops have no clear, so
  // that a core reset cannot drop the level between clock edges.
  rvc_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_rx_reset_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({~rx1_rst_n, ~rx0_rst_n}),
    .q     (rx_reset_core)
  );

endmodule
