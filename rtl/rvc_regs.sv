// Register block

module rvc_regs
  import rvc_pkg::*;
#(
  parameter int PROBE_DEPTH = 64
) (
  input  logic                clk_cfg,
  input  logic                cfg_rst_n,
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                cfg_phase,

  input  logic                cfg_awvalid,
  output logic                cfg_awready,
  input  logic [11:0]         cfg_awaddr,
  input  logic                cfg_wvalid,
  output logic                cfg_wready,
  input  logic [31:0]         cfg_wdata,
  input  logic [3:0]          cfg_wstrb,
  output logic                cfg_bvalid,
  input  logic                cfg_bready,
  output logic [1:0]          cfg_bresp,
  input  logic                cfg_arvalid,
  output logic                cfg_arready,
  input  logic [11:0]         cfg_araddr,
  output logic                cfg_rvalid,
  input  logic                cfg_rready,
  output logic [31:0]         cfg_rdata,
  output logic [1:0]          cfg_rresp,
  output logic                cfg_irq,

  output logic                link_en,
  output logic                err_link_pending,
  input  logic [ERR_BITS-1:0] err_event,
  input  logic                ev_probe_accepted,
  input  logic                ev_local_hit,
  input  logic                ev_link_hit,
  input  logic                ev_miss,
  input  logic                ev_cancel_sent,
  input  logic                ev_install_sent,
  input  logic                ev_dropped_return,
  input  logic                ev_dropped_eviction,
  input  logic                ev_install_dropped,
  input  logic                st_link_up,
  input  logic                st_training,
  input  logic                st_mirror_clear,
  input  logic [7:0]          st_live_entries,
  input  logic [7:0]          st_evict_lines
);

  localparam logic [31:0] ID_VALUE = 32'h5256_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int COUNTERS = 8;

  // word offsets, address bits 11:2
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PARAM = 10'h001;
  localparam logic [9:0] WORD_CTRL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_ERR = 10'h004;
  localparam logic [9:0] WORD_IRQ_EN = 10'h005;
  localparam logic [6:0] COUNTER_BLOCK = 7'h01;

  localparam logic [31:0] PARAM_VALUE = {8'd0, 8'(EVICT_LINES), 8'(RETURN_LINES), 8'(PROBE_DEPTH)};

  logic                          write_ready_q;
  logic                          write_fire;
  logic [9:0]                    write_word;
  logic                          write_aligned;
  logic                          write_counter;
  logic                          write_listed;
  logic                          write_byte0;
  logic                          bvalid_q;
  logic [1:0]                    bresp_q;
  logic                          read_ready_q;
  logic                          read_fire;
  logic [9:0]                    read_word;
  logic                          read_aligned;
  logic                          read_listed;
  logic [31:0]                   read_value;
  logic                          rvalid_q;
  logic [1:0]                    rresp_q;
  logic [31:0]                   rdata_q;
  logic                          link_en_q;
  logic [ERR_BITS-1:0]           err_q;
  logic [ERR_BITS-1:0]           err_clear;
  logic [ERR_BITS-1:0]           irq_en_q;
  logic [COUNTERS-1:0]           counter_clear_q;
  logic [ERR_BITS-1:0]           err_collect;
  logic [ERR_BITS-1:0]           err_handover;
  logic [COUNTERS-1:0]           count_event;
  logic [COUNTERS-1:0]           count_second;
  logic [COUNTERS-1:0][31:0]     counter_q;

  // Port outputs and link enable, low while the register domain is in reset
  assign cfg_awready = write_ready_q & cfg_rst_n;
  assign cfg_wready = write_ready_q & cfg_rst_n;
  assign cfg_bvalid = bvalid_q & cfg_rst_n;
  assign cfg_bresp = bresp_q;
  assign cfg_arready = read_ready_q & cfg_rst_n;
  assign cfg_rvalid = rvalid_q & cfg_rst_n;
  assign cfg_rresp = rresp_q;
  assign cfg_rdata = rdata_q;
  assign cfg_irq = |(err_q & irq_en_q) & cfg_rst_n;
  assign link_en = link_en_q & cfg_rst_n;
  assign err_link_pending = |(err_q & ERR_LINK_MASK);

  // Write decode
  assign write_fire = cfg_awready & cfg_awvalid & cfg_wvalid;
  assign write_word = cfg_awaddr[11:2];
  assign write_aligned = cfg_awaddr[1:0] == 2'b00;
  assign write_counter = write_aligned & (write_word[9:3] == COUNTER_BLOCK);
  assign write_listed = write_counter | (write_aligned & (write_word <= WORD_IRQ_EN));
  assign write_byte0 = write_fire & write_aligned & cfg_wstrb[0];
  assign err_clear = (write_byte0 && write_word == WORD_ERR) ? cfg_wdata[ERR_BITS-1:0] : '0;

  // Raise ready one cycle after both channels are valid, so that address and
  // data transfer together and the ready outputs come from flops.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_ready_q <= cfg_awvalid & cfg_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_listed ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Control and interrupt enables
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      link_en_q <= 1'b0;
      irq_en_q <= '0;
    end else begin
      if (write_byte0 && write_word == WORD_CTRL) begin
        link_en_q <= cfg_wdata[0];
      end
      if (write_byte0 && write_word == WORD_IRQ_EN) begin
        irq_en_q <= cfg_wdata[ERR_BITS-1:0];
      end
    end
  end

  // Error bits, a new error wins over a clearing write
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      err_q <= '0;
    end else begin
      err_q <= (err_q & ~err_clear) | err_handover;
    end
  end

  // Counter clear, one clk_cfg cycle long
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      counter_clear_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_clear_q[i] <= write_fire & write_counter & (write_word[2:0] == i[2:0]) & (|cfg_wstrb);
      end
    end
  end

  // Read decode
  assign read_fire = cfg_arready & cfg_arvalid;
  assign read_word = cfg_araddr[11:2];
  assign read_aligned = cfg_araddr[1:0] == 2'b00;

  always_comb begin
    read_listed = 1'b1;
    read_value = '0;
    if (!read_aligned) begin
      read_listed = 1'b0;
    end else if (read_word[9:3] == COUNTER_BLOCK) begin
      read_value = counter_q[read_word[2:0]];
    end else begin
      case (read_word)
        WORD_ID: read_value = ID_VALUE;
        WORD_PARAM: read_value = PARAM_VALUE;
        WORD_CTRL: read_value = {31'd0, link_en_q};
        WORD_STATUS: read_value = {8'd0, st_evict_lines, st_live_entries, 5'd0, st_mirror_clear, st_training, st_link_up};
        WORD_ERR: read_value = {{(32 - ERR_BITS){1'b0}}, err_q};
        WORD_IRQ_EN: read_value = {{(32 - ERR_BITS){1'b0}}, irq_en_q};
        default: read_listed = 1'b0;
      endcase
    end
  end

  // Read channel, data in the cycle after the address
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      read_ready_q <= cfg_arvalid & ~read_ready_q & ~rvalid_q;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_listed ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_fire) begin
      rdata_q <= read_value;
    end
  end

  // Collect core error pulses and hand them over on the core edge inside a
  // clk_cfg cycle. The handover bits then never change on a clk_cfg edge, so
  // each pulse is taken by exactly one clk_cfg edge whatever the clock skew.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      err_collect <= '0;
      err_handover <= '0;
    end else if (cfg_phase) begin
      err_collect <= err_collect | err_event;
    end else begin
      err_collect <= '0;
      err_handover <= err_collect | err_event;
    end
  end

  // Event counters in clk_core
  assign count_event = {ev_dropped_eviction, ev_dropped_return, ev_install_sent, ev_cancel_sent, ev_miss, ev_link_hit, ev_local_hit, ev_probe_accepted};

  // An install abandoned at link-down is a dropped eviction too. It can meet a
  // drop at the head of the install queue in one cycle, so that counter adds both.
  assign count_second = {ev_install_dropped, 7'b0};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk_core) begin
      if (!core_rst_n || !cfg_rst_n || counter_clear_q[i]) begin
        counter_q[i] <= '0;
      end else if (count_event[i] || count_second[i]) begin
        counter_q[i] <= counter_q[i] + 32'(count_event[i]) + 32'(count_second[i]);
      end
    end
  end

endmodule
