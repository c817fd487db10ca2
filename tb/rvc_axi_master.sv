// Paignton-RVC AXI4-Lite master

module rvc_axi_master (
  input  logic        clk_cfg_out,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [11:0] cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp
);
  import rvc_tb_pkg::*;

  bit write_busy = 0;
  bit read_busy = 0;
  bit check_reset_outputs = 0;
  bit monitor_on = 0;
  int response_delay = 0;
  longint last_write_edge = 0;

  initial begin
    cfg_awvalid = 0;
    cfg_awaddr = '0;
    cfg_wvalid = 0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = '0;
    cfg_rready = 0;
  end

  // responses only for requests, and nothing in reset
  always @(negedge clk_cfg_out) begin
    if (monitor_on && !finished) begin
      if (!write_busy && cfg_bvalid) fail("write response offered with no write");
      if (!read_busy && cfg_rvalid) fail("read data offered with no read");
      if (check_reset_outputs && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
        fail("cfg_ ready or valid high in register reset");
    end
  end

  task automatic drive_point();
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
  endtask

  // A positive offset offers the address that many cycles before the data, a negative one the data first.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, input int offset = 0);
    int waited;
    write_busy = 1;
    drive_point();
    cfg_awvalid = (offset >= 0);
    cfg_awaddr = addr;
    cfg_wvalid = (offset <= 0);
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_bready = (response_delay == 0);
    repeat ((offset < 0) ? -offset : offset) begin
      @(negedge clk_cfg_out);
      if (cfg_awready && cfg_awvalid) fail("write address taken without its data");
      if (cfg_wready && cfg_wvalid) fail("write data taken without its address");
      drive_point();
    end
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    waited = 0;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_awready !== cfg_wready) fail("write address and data not taken in the same cycle");
      if (cfg_awready) break;
      waited++;
      if (waited > 16) fail($sformatf("write to %h not taken", addr));
    end
    @(posedge clk_cfg_out);
    last_write_edge = cyc;
    #(0.2 * period_ns);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_awaddr = '0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    @(negedge clk_cfg_out);
    if (!cfg_bvalid) fail($sformatf("write response to %h not offered in the cycle after the write", addr));
    resp = cfg_bresp;
    repeat (response_delay) begin
      @(negedge clk_cfg_out);
      if (!cfg_bvalid || cfg_bresp !== resp) fail("write response changed before bready");
    end
    cfg_bready = 1;
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_bready = 0;
    @(negedge clk_cfg_out);
    if (cfg_bvalid) fail("write response still offered after its transfer");
    write_busy = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    read_busy = 1;
    drive_point();
    cfg_arvalid = 1;
    cfg_araddr = addr;
    cfg_rready = (response_delay == 0);
    waited = 0;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_arready) break;
      waited++;
      if (waited > 16) fail($sformatf("read of %h not taken", addr));
    end
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_arvalid = 0;
    cfg_araddr = '0;
    @(negedge clk_cfg_out);
    if (!cfg_rvalid) fail($sformatf("read data of %h not offered in the cycle after the address", addr));
    data = cfg_rdata;
    resp = cfg_rresp;
    repeat (response_delay) begin
      @(negedge clk_cfg_out);
      if (!cfg_rvalid || cfg_rdata !== data || cfg_rresp !== resp) fail("read data changed before rready");
    end
    cfg_rready = 1;
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_rready = 0;
    @(negedge clk_cfg_out);
    if (cfg_rvalid) fail("read data still offered after its transfer");
    read_busy = 0;
  endtask

  // a read held across the end of a register reset, taken in the first cycle its ready is high
  task automatic read_across_reset(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                   output int wait_cycles);
    read_busy = 1;
    cfg_arvalid = 1;
    cfg_araddr = addr;
    cfg_rready = 1;
    wait_cycles = 0;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_arready) break;
      wait_cycles++;
      if (wait_cycles > 64) fail("read held across the register reset was never taken");
    end
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_arvalid = 0;
    cfg_araddr = '0;
    @(negedge clk_cfg_out);
    if (!cfg_rvalid) fail("read data not offered in the cycle after the address");
    data = cfg_rdata;
    resp = cfg_rresp;
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_rready = 0;
    @(negedge clk_cfg_out);
    read_busy = 0;
  endtask

  // a write whose response the fabric holds off with bready low
  task automatic write_unanswered(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    write_busy = 1;
    drive_point();
    cfg_awvalid = 1;
    cfg_awaddr = addr;
    cfg_wvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_bready = 0;
    waited = 0;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_awready) break;
      waited++;
      if (waited > 16) fail($sformatf("write to %h not taken", addr));
    end
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    @(negedge clk_cfg_out);
    if (!cfg_bvalid) fail($sformatf("write response to %h not offered in the cycle after the write", addr));
  endtask

  // a read whose data the fabric holds off with rready low
  task automatic read_unanswered(input logic [11:0] addr);
    int waited;
    read_busy = 1;
    drive_point();
    cfg_arvalid = 1;
    cfg_araddr = addr;
    cfg_rready = 0;
    waited = 0;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_arready) break;
      waited++;
      if (waited > 16) fail($sformatf("read of %h not taken", addr));
    end
    @(posedge clk_cfg_out);
    #(0.2 * period_ns);
    cfg_arvalid = 0;
    @(negedge clk_cfg_out);
    if (!cfg_rvalid) fail($sformatf("read data of %h not offered in the cycle after the address", addr));
  endtask

  // Drop every request and pending response, as the fabric's own reset does
  task automatic fabric_reset();
    cfg_awvalid = 0;
    cfg_awaddr = '0;
    cfg_wvalid = 0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = '0;
    cfg_rready = 0;
    write_busy = 0;
    read_busy = 0;
  endtask

endmodule
