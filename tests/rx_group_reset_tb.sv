`timescale 1ps/1ps
// RX group core reset bench

module rx_group_reset_tb;
  import rvc_pkg::*;

  localparam int PERIOD = 1000;
  localparam int RESET_CYCLES = 6;
  localparam int FIRST_POINTER = 2;
  localparam int LAST_POINTER = 5;
  localparam int PHASES = 20;
  localparam int DELAY_STEPS = 4;
  localparam int MODES = 2;

  logic clk = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [LANES-1:0] rx_data = '0;
  logic [1:0] rx_ctl = '0;
  logic word_valid;
  logic [2*LANES-1:0] word_data;
  logic [3:0] word_ctl;
  logic overflow;

  rvc_rx_group dut (
    .clk_rx     (clk_rx),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_ctl     (rx_ctl),
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_ctl   (word_ctl),
    .word_pop   (word_valid),
    .overflow   (overflow)
  );

  // Clocks

  int rx_phase = 25;

  always #(PERIOD / 2) clk = ~clk;

  // Keep the RX clock at the core frequency, rx_phase after each core edge
  always @(posedge clk) begin
    clk_rx <= #(rx_phase) 1'b1;
    clk_rx <= #(rx_phase + PERIOD / 2) 1'b0;
  end

  // Stacked die

  // Data is centred on both RX edges. A flit carries its serial number on
  // the rising edge and the inverse on the falling edge.
  bit sending = 1'b0;
  int sent = 0;
  logic [LANES-1:0] fall_data = '0;
  logic [1:0] fall_ctl = '0;

  always @(negedge clk_rx) begin
    if (sending) begin
      rx_data <= #(PERIOD / 4) LANES'(sent);
      rx_ctl <= #(PERIOD / 4) 2'b11;
      fall_data <= ~LANES'(sent);
      fall_ctl <= 2'(sent);
      sent++;
    end else begin
      rx_data <= #(PERIOD / 4) '0;
      rx_ctl <= #(PERIOD / 4) 2'b00;
      fall_data <= '0;
      fall_ctl <= '0;
    end
  end

  always @(posedge clk_rx) begin
    rx_data <= #(PERIOD / 4) fall_data;
    rx_ctl <= #(PERIOD / 4) fall_ctl;
  end

  // Checks

  bit checking = 1'b0;
  bit any_serial = 1'b1;
  int expected = 0;
  int received = 0;
  int overflows = 0;
  int drops = 0;
  int flags = 0;
  int jumps = 0;
  int mixed = 0;
  int gaps = 0;
  logic [3:0] read_gray_last;
  logic [3:0] read_gray_rx_last;

  // Take every word, as the link does while it is down, and check the serials
  always @(posedge clk) begin
    if (checking && word_valid) begin
      if (word_data[2*LANES-1:LANES] !== ~word_data[LANES-1:0]) begin
        gaps++;
      end else if (!any_serial && word_data[LANES-1:0] !== LANES'(expected)) begin
        gaps++;
      end
      expected = int'(word_data[LANES-1:0]) + 1;
      any_serial = 1'b0;
      received++;
    end
    if (checking && overflow) begin
      overflows++;
    end
  end

  function automatic int bits_changed(input logic [3:0] current, input logic [3:0] previous);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (current[i] !== previous[i]) count++;
    end
    return count;
  endfunction

  // Every move of the read pointer is one Gray step
  always @(posedge clk) begin
    if (checking && bits_changed(dut.read_gray, read_gray_last) > 1) begin
      jumps++;
    end
    read_gray_last <= dut.read_gray;
  end

  // Keep the read pointer's values of the last eight cycles
  logic [3:0] read_history [8];

  always @(posedge clk) begin
    for (int i = 7; i > 0; i--) begin
      read_history[i] <= read_history[i - 1];
    end
    read_history[0] <= dut.read_gray;
  end

  // Check the RX copy of the read pointer, and that no flit is dropped
  always @(posedge clk_rx) begin
    if (checking && dut.read_gray_rx !== read_gray_rx_last) begin
      bit held;
      held = dut.read_gray_rx === dut.read_gray;
      for (int i = 0; i < 8; i++) begin
        held |= dut.read_gray_rx === read_history[i];
      end
      if (!held) begin
        mixed++;
      end
    end
    if (checking && dut.write_live && dut.rise_capture[LANES] && dut.write_full) begin
      drops++;
    end
    if (checking && dut.overflow_flag) begin
      flags++;
    end
    read_gray_rx_last <= dut.read_gray_rx;
  end

  // Cases

  localparam int KINDS = 7;
  string kind_name [KINDS] = '{"overflow reported", "overflow flag set", "flit dropped",
                               "read pointer moved more than one bit", "RX side saw a pointer never held",
                               "words out of order", "fewer than 40 words after the release"};

  int delays [DELAY_STEPS] = '{50, 300, 600, 900};
  string mode_name [MODES] = '{"from the reset", "from the release"};

  // Set the wire delays. Bit i of a pointer arrives 50 ps per bit earlier
  // than bit 0, down to 50 ps, so that the bits of one move arrive apart.
  task automatic set_delays(input int read_delay, input int write_delay);
    for (int i = 0; i < 4; i++) begin
      dut.u_read_sync.delay_ps[i] = (read_delay - 50 * i < 50) ? 50 : read_delay - 50 * i;
      dut.u_write_sync.delay_ps[i] = (write_delay - 50 * i < 50) ? 50 : write_delay - 50 * i;
    end
    dut.u_write_sync.delay_ps[4] = write_delay;
    dut.u_write_sync.delay_ps[5] = write_delay;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Core resets leave the flops on a clk edge, as rvc_clkrst gives them
  task automatic core_reset(input logic level);
    @(posedge clk);
    rst_n <= #20 level;
  endtask

  // Run one case and flag each kind of failure that it shows
  task automatic run_case(input int pointer, input int mode, output logic [KINDS-1:0] kinds);
    int overflows_before;
    int mixed_before;
    int drops_before;
    int flags_before;
    int jumps_before;
    int gaps_before;

    // both sides reset, the FIFO empty
    checking = 1'b0;
    sending = 1'b0;
    core_cycles(2);
    rx_rst_n = 1'b0;
    core_reset(1'b0);
    core_cycles(12);
    @(posedge clk_rx);
    rx_rst_n <= #100 1'b1;
    core_cycles(2);
    core_reset(1'b1);
    core_cycles(20);

    // bring the write pointer to the case's value
    any_serial = 1'b1;
    sent = 0;
    received = 0;
    checking = 1'b1;
    @(posedge clk_rx);
    sending = 1'b1;
    wait (sent == pointer);
    sending = 1'b0;
    core_cycles(20);
    if (received != pointer) begin
      $display("RX GROUP RESET FAIL %0d of %0d words before the reset", received, pointer);
      $finish;
    end

    overflows_before = overflows;
    drops_before = drops;
    flags_before = flags;
    jumps_before = jumps;
    mixed_before = mixed;
    gaps_before = gaps;

    // core reset alone, the die sending from its assertion or its release
    any_serial = 1'b1;
    core_reset(1'b0);
    if (mode == 0) begin
      sending = 1'b1;
    end
    core_cycles(RESET_CYCLES - 1);
    core_reset(1'b1);
    sending = 1'b1;
    core_cycles(60);
    sending = 1'b0;
    core_cycles(20);

    kinds = '0;
    kinds[0] = overflows != overflows_before;
    kinds[1] = flags != flags_before;
    kinds[2] = drops != drops_before;
    kinds[3] = jumps != jumps_before;
    kinds[4] = mixed != mixed_before;
    kinds[5] = gaps != gaps_before;
    kinds[6] = received < pointer + 40;
  endtask

  initial begin
    int cases;
    int failures;
    int block_failures;
    int kind_cases [KINDS];
    int reported;
    logic [KINDS-1:0] kinds;
    string why;

    cases = 0;
    failures = 0;
    reported = 0;
    foreach (kind_cases[k]) kind_cases[k] = 0;
    for (int pointer = FIRST_POINTER; pointer <= LAST_POINTER; pointer++) begin
      for (int mode = 0; mode < MODES; mode++) begin
        block_failures = 0;
        for (int phase = 0; phase < PHASES; phase++) begin
          for (int read_step = 0; read_step < DELAY_STEPS; read_step++) begin
            for (int write_step = 0; write_step < DELAY_STEPS; write_step++) begin
              rx_phase = 25 + 50 * phase;
              set_delays(delays[read_step], delays[write_step]);
              run_case(pointer, mode, kinds);
              cases++;
              if (kinds != '0) begin
                failures++;
                block_failures++;
                why = "";
                for (int k = 0; k < KINDS; k++) begin
                  if (kinds[k]) begin
                    kind_cases[k]++;
                    why = {why, (why == "") ? "" : ", ", kind_name[k]};
                  end
                end
                if (reported < 10) begin
                  reported++;
                  $display("rx_group_reset_tb: failed with write pointer %0d, die sending %s, RX clock %0d ps after clk_core, read wires %0d ps, write wires %0d ps: %s",
                           pointer, mode_name[mode], rx_phase, delays[read_step], delays[write_step], why);
                end
              end
            end
          end
        end
        $display("rx_group_reset_tb: write pointer %0d, die sending %s: %0d of %0d cases failed", pointer,
                 mode_name[mode], block_failures, PHASES * DELAY_STEPS * DELAY_STEPS);
      end
    end
    for (int k = 0; k < KINDS; k++) begin
      $display("rx_group_reset_tb: %s in %0d cases", kind_name[k], kind_cases[k]);
    end
    if (failures == 0) begin
      $display("RX GROUP RESET PASS %0d cases", cases);
    end else begin
      $display("RX GROUP RESET FAIL %0d of %0d cases", failures, cases);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("RX GROUP RESET FAIL watchdog");
    $finish;
  end

endmodule
