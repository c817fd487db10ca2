// TX lane edge check

module tx_lane_edge_check (
  input wire clk,
  input wire rst_n,
  input wire clear,
  input wire first,
  input wire second
);

  wire [31:0] tx0_data;
  wire [1:0] tx0_ctl;
  wire tx_fclk0;
  wire [31:0] tx1_data;
  wire [1:0] tx1_ctl;
  wire tx_fclk1;
  wire lane;

  // The arbiter inputs stay open, because the proof script cuts every lane
  // input of rvc_tx and so leaves the flit bits free in every step.
  rvc_tx u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .tx0_data(tx0_data),
    .tx0_ctl(tx0_ctl),
    .tx_fclk0(tx_fclk0),
    .tx1_data(tx1_data),
    .tx1_ctl(tx1_ctl),
    .tx_fclk1(tx_fclk1)
  );

  // one lane with its inputs and clear in view
  rvc_tx_lane u_lane (
    .clk(clk),
    .clear(clear),
    .first(first),
    .second(second),
    .lane(lane)
  );

  wire [33:0] group0 = {tx0_ctl, tx0_data};
  wire [33:0] group1 = {tx1_ctl, tx1_data};

  // reset history
  // A group runs once rst_n was high at the last two rising edges, which is
  // when the registered lane clear has been low at every edge since.
  reg [1:0] released = 2'b00;

  always @(posedge clk) begin
    released <= {released[0], rst_n};
  end

  wire running = &released;

  // edges of clk_core between steps of the global clock
  reg started = 1'b0;
  reg rise;
  reg fall;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @($global_clock) begin
    rise = started && $rose(clk);
    fall = started && $fell(clk);

    // hold between clk_core edges
    if (started && !rise && !fall) begin
      assert ($stable(group0));
      assert ($stable(group1));
      assert ($stable(tx_fclk0));
      assert ($stable(tx_fclk1));
      assert ($stable(lane));
    end

    // A forwarded clock that equals clk_core rises only on its rising edges
    // and falls only on its falling ones.
    if (running) begin
      assert (tx_fclk0 == clk);
      assert (tx_fclk1 == clk);
    end

    // change only with a forwarded-clock edge
    if (started && running && $changed(group0)) begin
      assert ($changed(tx_fclk0));
    end
    if (started && running && $changed(group1)) begin
      assert ($changed(tx_fclk1));
    end

    // show first after the rising edge and second after the falling one
    if (rise && !$past(clear)) begin
      assert (lane == $past(first));
    end
    if (fall && !$past(clear)) begin
      assert (lane == $past(second));
    end

    // reach every condition above
    cover (running && rise && $changed(group0));
    cover (running && fall && $changed(group0));
    cover (running && rise && $changed(group1));
    cover (running && fall && $changed(group1));
    cover (rise && !$past(clear) && $changed(lane));
    cover (fall && !$past(clear) && $changed(lane));
  end

endmodule
