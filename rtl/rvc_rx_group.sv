// RX lane group capture and FIFO

module rvc_rx_group
  import rvc_pkg::*;
(
  input  logic clk_rx,
  input  logic rx_rst_n,
  input  logic [LANES-1:0] rx_data,
  input  logic [1:0] rx_ctl,

  input  logic clk,
  input  logic rst_n,
  output logic word_valid,
  output logic [2*LANES-1:0] word_data,
  output logic [3:0] word_ctl,
  input  logic word_pop,
  output logic discard,
  output logic overflow
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = 4;
  localparam int ENTRY_W = 2 * LANES + 3;

  // Core-side wait after a reset of either side, in cycles. After an RX
  // reset it covers the two synchronizer stages and the extra pointer stage
  // behind the last load of the read pointer from the write pointer.
  localparam int SETTLE_CYCLES = 4;

  function automatic logic [POINTER_W-1:0] gray_to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Capture

  logic [LANES+1:0] rise_capture;
  logic [LANES+1:0] fall_capture;

  always_ff @(posedge clk_rx) begin
    rise_capture <= {rx_ctl, rx_data};
  end

  always_ff @(negedge clk_rx) begin
    fall_capture <= {rx_ctl, rx_data};
  end

  // Write side

  logic write_live;
  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-2:0] write_gray_low;
  logic [POINTER_W-1:0] write_next;
  logic [POINTER_W-1:0] write_next_gray;
  logic [POINTER_W-1:0] read_gray_rx;
  logic write_full;
  logic write_empty;
  logic write_enable;
  logic overflow_flag;
  logic [ENTRY_W-1:0] memory [DEPTH];
  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-2:0] read_gray_low;
  logic [POINTER_W-1:0] read_next;
  logic [POINTER_W-1:0] read_next_gray;

  // The write pointer and its live bit clear asynchronously because
  // clk_rx can be absent while its reset is asserted. The live bit rises at
  // the first clk_rx edge after the release and tells the core side that
  // the pointer is valid again.
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_live <= 1'b0;
      write_binary <= '0;
      write_gray_low <= '0;
    end else begin
      write_live <= 1'b1;
      if (write_enable) begin
        write_binary <= write_next;
        write_gray_low <= write_next_gray[POINTER_W-2:0];
      end
    end
  end

  // The top Gray bit equals the top binary bit, so it is read from the
  // binary pointer rather than kept in a flop of its own. Synthesis would
  // merge such a copy, and the RTL-to-netlist comparison then loses the
  // pairing of every register that reads it.
  assign write_next = write_binary + 4'd1;
  assign write_next_gray = write_next ^ (write_next >> 1);
  assign write_gray = {write_binary[POINTER_W-1], write_gray_low};

  rvc_sync #(
    .WIDTH(POINTER_W)
  ) u_read_sync (
    .clk(clk_rx),
    .rst_n(rx_rst_n),
    .d(read_gray),
    .q(read_gray_rx)
  );

  assign write_full = write_gray == {~read_gray_rx[POINTER_W-1:POINTER_W-2], read_gray_rx[POINTER_W-3:0]};
  assign write_empty = write_gray == read_gray_rx;

  // write only valid flits, and drop one that finds the FIFO full
  assign write_enable = write_live & rise_capture[LANES] & ~write_full;

  always_ff @(posedge clk_rx) begin
    if (write_enable) begin
      memory[write_binary[2:0]] <= {fall_capture[LANES+1:LANES], rise_capture[LANES+1], fall_capture[LANES-1:0], rise_capture[LANES-1:0]};
    end
  end

  // hold an overflow until the FIFO has drained, so the core side sees it
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      overflow_flag <= 1'b0;
    end else if (write_live && rise_capture[LANES] && write_full) begin
      overflow_flag <= 1'b1;
    end else if (write_empty) begin
      overflow_flag <= 1'b0;
    end
  end

  // Read side

  logic [POINTER_W+1:0] write_sync;
  logic [POINTER_W-1:0] write_gray_core;
  logic live_delayed;
  logic [SETTLE_CYCLES-1:0] settle;
  logic read_ready;
  logic write_reset_seen;
  logic fifo_empty;
  logic overflow_seen;
  logic [ENTRY_W-1:0] head;

  // A core reset leaves this synchronizer running. The die can go on
  // sending through the reset, so the read side must keep the true write
  // pointer and go on freeing entries.
  rvc_sync #(
    .WIDTH(POINTER_W + 2)
  ) u_write_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({overflow_flag, write_live, write_gray}),
    .q(write_sync)
  );

  // Give the pointer one stage more than the live bit. A reset of the
  // group clears both together, and this way the live bit is never seen
  // later than a cleared pointer.
  always_ff @(posedge clk) begin
    write_gray_core <= write_sync[POINTER_W-1:0];
    live_delayed <= write_sync[POINTER_W];
  end

  // wait for the pointers to settle after either reset
  always_ff @(posedge clk) begin
    if (!rst_n || write_reset_seen) begin
      settle <= '0;
    end else begin
      settle <= {settle[SETTLE_CYCLES-2:0], 1'b1};
    end
  end

  assign read_ready = settle[SETTLE_CYCLES-1];
  assign write_reset_seen = ~write_sync[POINTER_W] | ~live_delayed;
  assign fifo_empty = read_gray == write_gray_core;

  // drop words while not ready, one a cycle
  assign discard = ~read_ready & ~fifo_empty;

  // Take the write pointer only while the write side is in reset, when the
  // RX copy of the read pointer is held clear. At any other time the read
  // pointer moves one step a cycle, so it reaches the RX side in Gray order.
  always_ff @(posedge clk) begin
    if (write_reset_seen) begin
      read_binary <= gray_to_binary(write_gray_core);
      read_gray_low <= write_gray_core[POINTER_W-2:0];
    end else if (word_pop || discard) begin
      read_binary <= read_next;
      read_gray_low <= read_next_gray[POINTER_W-2:0];
    end
  end

  assign read_next = read_binary + 4'd1;
  assign read_next_gray = read_next ^ (read_next >> 1);
  // top Gray bit from the binary pointer, as on the write side
  assign read_gray = {read_binary[POINTER_W-1], read_gray_low};

  assign head = memory[read_binary[2:0]];
  assign word_valid = read_ready & ~fifo_empty;
  assign word_data = head[2*LANES-1:0];
  assign word_ctl = {head[ENTRY_W-1:2*LANES], 1'b1};

  // Report an overflow once, on its rising edge. The previous value is held
  // at 1 until the read side is ready, so that a flag raised before an RX
  // reset or a core reset is not reported again.
  always_ff @(posedge clk) begin
    if (!rst_n || !read_ready) begin
      overflow_seen <= 1'b1;
    end else begin
      overflow_seen <= write_sync[POINTER_W+1];
    end
  end

  assign overflow = write_sync[POINTER_W+1] & ~overflow_seen;

  always_ff @(posedge clk) begin
    if (rst_n && word_pop) begin
      assert (word_valid);
    end
  end

endmodule
