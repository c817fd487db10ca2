// Mirror and way predictor lookup

module rvc_lookup
  import rvc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // mirror clear
  input  logic clear_start,
  output logic clear_busy,

  // probe set at the port in cycle 0, probe in cycle 1, candidate ways
  // registered at the end of cycle 2
  input  logic [SET_W-1:0] port_set,
  input  logic look_valid,
  input  logic [LINE_ADDR_W-1:0] look_addr,
  output logic [WAYS-1:0] candidate_mask,
  output logic candidate_any,
  output logic slot_steal,

  // install commit
  input  logic commit_in_valid,
  input  logic [SET_W-1:0] commit_in_set,
  input  logic [WAY_W-1:0] commit_in_way,
  input  logic [PTAG_W-1:0] commit_in_ptag,
  output logic update_full,

  // way predictor
  input  logic way_request,
  input  logic [SET_W-1:0] way_request_set,
  output logic [WAY_W-1:0] way_answer
);

  localparam int BANKS = 4;
  localparam int ROW_W = 8;
  localparam int ROW_BITS = 128;
  localparam int UPDATES = 2;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = ROW_BITS / SLICES;

  // Cycles that an update waits for an idle bank cycle before it takes a probe slot
  localparam int STEAL_WAIT = 3;

  // Local reset copy, one cycle behind rst_n
  logic state_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------
  // Clear walk, after every core reset and on request

  logic [ROW_W-1:0] walk_row;

  always_ff @(posedge clk) begin
    if (!state_rst_n || clear_start) begin
      clear_busy <= 1'b1;
      walk_row <= '0;
    end else if (clear_busy) begin
      walk_row <= walk_row + ROW_W'(1);
      if (walk_row == '1) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Probe read in cycle 1

  logic [1:0] look_bank;
  logic [ROW_W-1:0] look_row;
  logic probe_read;

  assign look_bank = mirror_bank(look_addr[SET_W-1:0]);
  assign look_row = look_addr[SET_W-1:3];
  assign probe_read = look_valid & ~clear_busy;

  logic look2_valid;
  logic [SET_W-1:0] look2_set;
  logic [1:0] look2_bank;
  logic [SLICES-1:0][1:0] look2_bank_copy;
  logic [PTAG_W-1:0] look2_ptag;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      look2_valid <= 1'b0;
    end else begin
      look2_valid <= probe_read;
    end
  end

  always_ff @(posedge clk) begin
    look2_set <= look_addr[SET_W-1:0];
    look2_bank <= look_bank;
    look2_ptag <= partial_tag(look_addr);
  end

  // Copy the bank select once per 32-bit slice of the read mux to keep its
  // fanout low. The copies must survive synthesis.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_look2_bank
    (* keep *)
    always_ff @(posedge clk) begin
      look2_bank_copy[slice] <= look_bank;
    end
  end

  // ---------------------------------------------------------------------
  // Commit, registered here and bypassed to the probe compare like the
  // buffer, so that a probe sent for the committed install has its way

  logic commit_valid;
  logic [SET_W-1:0] commit_set;
  logic [WAY_W-1:0] commit_way;
  logic [PTAG_W-1:0] commit_ptag;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_set <= commit_in_set;
    commit_way <= commit_in_way;
    commit_ptag <= commit_in_ptag;
  end

  // ---------------------------------------------------------------------
  // Mirror write buffer

  logic [UPDATES-1:0] update_valid;
  logic [UPDATES-1:0] update_have_row;
  logic [UPDATES-1:0] update_reading;
  logic [UPDATES-1:0] update_forced;
  logic [1:0] update_write_due [UPDATES];
  logic [SET_W-1:0] update_set [UPDATES];
  logic [WAY_W-1:0] update_way [UPDATES];
  logic [PTAG_W-1:0] update_ptag [UPDATES];
  logic [ROW_BITS-1:0] update_row [UPDATES];
  logic [2:0] update_age [UPDATES];
  logic [1:0] update_bank [UPDATES];

  logic [UPDATES-1:0] update_followed;
  logic [UPDATES-1:0] update_load;
  logic commit_slot;
  logic [UPDATES-1:0] same_bank;
  logic [UPDATES-1:0] row_coming;
  logic [UPDATES-1:0] slot_steal_entry;
  logic [UPDATES-1:0] row_free;

  // a commit in the input register takes a slot too
  assign update_full = (&update_valid) | (commit_valid & (|update_valid));

  always_comb begin
    for (int k = 0; k < UPDATES; k++) begin
      update_bank[k] = mirror_bank(update_set[k]);
      update_load[k] = commit_valid & (commit_slot == 1'(k)) & ~update_valid[k];
    end
  end

  // Compare the bank of the probe at the port with each update's bank a cycle
  // ahead, so that the idle test of cycle 1 and the slot decision read flops
  always_ff @(posedge clk) begin
    for (int k = 0; k < UPDATES; k++) begin
      same_bank[k] <= mirror_bank(port_set) == (update_load[k] ? mirror_bank(commit_set) : update_bank[k]);
    end
  end

  // Pick one bank operation per cycle for the buffer, on a bank that no
  // probe reads in this cycle. A forced entry goes first.
  logic [UPDATES-1:0] bank_idle;
  logic [UPDATES-1:0] wants_read;
  logic [UPDATES-1:0] wants_write;
  logic [UPDATES-1:0] wants;
  logic op_valid;
  logic op_entry;
  logic op_write;

  always_comb begin
    for (int k = 0; k < UPDATES; k++) begin
      bank_idle[k] = ~clear_busy & ~(probe_read & same_bank[k]);
      wants_read[k] = update_valid[k] & ~update_have_row[k] & ~update_reading[k] & bank_idle[k];
      wants_write[k] = update_valid[k] & update_have_row[k] & bank_idle[k];
      wants[k] = wants_read[k] | wants_write[k];
    end
  end

  assign op_valid = |wants;
  assign op_entry = wants[1] & (~wants[0] | (update_forced[1] & ~update_forced[0]));
  assign op_write = wants_write[op_entry];

  // ---------------------------------------------------------------------
  // Mirror banks

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [ROW_W-1:0] bank_addr [BANKS];
  logic [ROW_BITS-1:0] bank_wdata [BANKS];
  logic [ROW_BITS-1:0] bank_rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_busy) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = walk_row;
        bank_wdata[b] = '0;
      end else if (probe_read && look_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b0;
        bank_addr[b] = look_row;
        bank_wdata[b] = update_row[op_entry];
      end else begin
        bank_ce[b] = op_valid & (update_bank[op_entry] == 2'(b));
        bank_we[b] = op_write;
        bank_addr[b] = update_set[op_entry][SET_W-1:3];
        bank_wdata[b] = update_row[op_entry];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rvc_sram_mirror u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // ---------------------------------------------------------------------
  // Cycle 2: compare the partial tags, the buffer overriding its ways

  logic [WAYS-1:0] override;
  logic [PTAG_W-1:0] override_tag [WAYS];
  logic [WAYS-1:0] way_match;

  // Resolve the buffer and commit bypass from flops, ahead of the read data
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      override[w] = 1'b0;
      override_tag[w] = '0;
      for (int k = 0; k < UPDATES; k++) begin
        if (update_valid[k] && update_set[k] == look2_set && update_way[k] == WAY_W'(w)) begin
          override[w] = 1'b1;
          override_tag[w] = update_ptag[k];
        end
      end
      if (commit_valid && commit_set == look2_set && commit_way == WAY_W'(w)) begin
        override[w] = 1'b1;
        override_tag[w] = commit_ptag;
      end
    end
  end

  logic [ROW_BITS-1:0] probe_row;
  logic [WAYS*PTAG_W-1:0] probe_set_tags;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      probe_row[SLICE_BITS * slice +: SLICE_BITS] = bank_rdata[look2_bank_copy[slice]][SLICE_BITS * slice +: SLICE_BITS];
    end
  end

  assign probe_set_tags = look2_set[2] ? probe_row[127:64] : probe_row[63:0];

  // Select the way's tag and compare it
  always_comb begin
    logic [PTAG_W-1:0] way_tag;
    for (int w = 0; w < WAYS; w++) begin
      way_tag = override[w] ? override_tag[w] : probe_set_tags[PTAG_W * w +: PTAG_W];
      way_match[w] = way_tag == look2_ptag;
    end
  end

  // Register the candidates beside the banks
  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      candidate_mask <= '0;
      candidate_any <= 1'b0;
    end else begin
      candidate_mask <= look2_valid ? way_match : '0;
      candidate_any <= look2_valid & (|way_match);
    end
  end

  // ---------------------------------------------------------------------
  // Row capture: from a probe read of the same row or from the buffer's own read

  logic wb_read2;
  logic [1:0] wb_read2_bank;
  logic [ROW_W-1:0] wb_read2_row;
  logic [UPDATES-1:0] capture_probe;
  logic [UPDATES-1:0] capture_own;
  logic [UPDATES-1:0] capture;
  logic [ROW_BITS-1:0] captured_row [UPDATES];
  logic [ROW_BITS-1:0] row_next [UPDATES];
  logic [UPDATES-1:0] same_row [UPDATES];
  logic [1:0] commit_bank;
  logic [UPDATES-1:0] commit_same_row;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      wb_read2 <= 1'b0;
    end else begin
      wb_read2 <= op_valid & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    wb_read2_bank <= update_bank[op_entry];
    wb_read2_row <= update_set[op_entry][SET_W-1:3];
  end

  // Copy the bank of the buffer's own read per slice, like the probe's
  logic [SLICES-1:0][1:0] wb_read2_bank_copy;
  logic [ROW_BITS-1:0] own_row;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_wb_read2_bank
    (* keep *)
    always_ff @(posedge clk) begin
      wb_read2_bank_copy[slice] <= update_bank[op_entry];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      own_row[SLICE_BITS * slice +: SLICE_BITS] = bank_rdata[wb_read2_bank_copy[slice]][SLICE_BITS * slice +: SLICE_BITS];
    end
  end

  assign commit_bank = mirror_bank(commit_set);

  always_comb begin
    for (int k = 0; k < UPDATES; k++) begin
      for (int j = 0; j < UPDATES; j++) begin
        same_row[k][j] = update_valid[j] & (update_bank[j] == update_bank[k]) & (update_set[j][SET_W-1:3] == update_set[k][SET_W-1:3]);
      end
      commit_same_row[k] = commit_valid & (commit_bank == update_bank[k]) & (commit_set[SET_W-1:3] == update_set[k][SET_W-1:3]);
      capture_probe[k] = look2_valid & (look2_bank == update_bank[k]) & (look2_set[SET_W-1:3] == update_set[k][SET_W-1:3]);
      capture_own[k] = wb_read2 & (wb_read2_bank == update_bank[k]) & (wb_read2_row == update_set[k][SET_W-1:3]);
      capture[k] = update_valid[k] & ~update_have_row[k] & (capture_probe[k] | capture_own[k]);
    end
  end

  // Apply every buffered update of the row to a captured copy, and a new
  // commit of the same row to every copy, so the copies stay current
  always_comb begin
    for (int k = 0; k < UPDATES; k++) begin
      captured_row[k] = capture_probe[k] ? probe_row : own_row;
      for (int n = 0; n < ROW_BITS / PTAG_W; n++) begin
        for (int j = 0; j < UPDATES; j++) begin
          if (same_row[k][j] && {update_set[j][2], update_way[j]} == 5'(n)) begin
            captured_row[k][PTAG_W * n +: PTAG_W] = update_ptag[j];
          end
        end
      end
      row_next[k] = capture[k] ? captured_row[k] : update_row[k];
      for (int n = 0; n < ROW_BITS / PTAG_W; n++) begin
        if (commit_same_row[k] && {commit_set[2], commit_way} == 5'(n)) begin
          row_next[k][PTAG_W * n +: PTAG_W] = commit_ptag;
        end
      end
    end
  end

  assign commit_slot = update_valid[0];

  always_ff @(posedge clk) begin
    for (int k = 0; k < UPDATES; k++) begin
      if (!state_rst_n || clear_start) begin
        update_valid[k] <= 1'b0;
        update_have_row[k] <= 1'b0;
        update_reading[k] <= 1'b0;
        update_forced[k] <= 1'b0;
        update_write_due[k] <= '0;
        update_age[k] <= '0;
        update_followed[k] <= 1'b0;
      end else if (update_load[k]) begin
        update_valid[k] <= 1'b1;
        update_have_row[k] <= 1'b0;
        update_reading[k] <= 1'b0;
        update_forced[k] <= 1'b0;
        update_write_due[k] <= '0;
        update_age[k] <= '0;
        update_followed[k] <= 1'b0;
      end else if (update_valid[k]) begin
        if (commit_valid) begin
          update_followed[k] <= 1'b1;
        end
        if (op_valid && op_entry == 1'(k) && op_write) begin
          update_valid[k] <= 1'b0;
        end
        if (op_valid && op_entry == 1'(k) && !op_write) begin
          update_reading[k] <= 1'b1;
          update_forced[k] <= 1'b0;
        end
        if (capture[k]) begin
          update_have_row[k] <= 1'b1;
          update_reading[k] <= 1'b0;
        end
        if (!update_forced[k] && update_age[k] != 3'(STEAL_WAIT)) begin
          update_age[k] <= update_age[k] + 3'd1;
        end
        if (row_free[k]) begin
          update_age[k] <= '0;
        end
        if (update_write_due[k] == 2'b01) begin
          update_write_due[k] <= 2'b10;
        end
        if (slot_steal_entry[k]) begin
          update_forced[k] <= 1'b1;
          update_write_due[k] <= (update_have_row[k] | update_reading[k] | update_write_due[k][1]) ? 2'b00 : 2'b01;
        end
      end
    end
  end

  for (genvar k = 0; k < UPDATES; k++) begin : g_update
    logic row_clk;

    always_ff @(posedge clk) begin
      if (update_load[k]) begin
        update_set[k] <= commit_set;
        update_way[k] <= commit_way;
        update_ptag[k] <= commit_ptag;
      end
    end

    rvc_icg u_row_gate (
      .clk         (clk),
      .enable      (capture[k] | commit_same_row[k]),
      .test_enable (1'b0),
      .gated_clk   (row_clk)
    );

    logic [ROW_BITS-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= row_next[k];
    end

    assign update_row[k] = row_q;
  end

  // Restart the wait for the write when the row came without a slot, from a
  // probe read or from an idle cycle
  always_comb begin
    for (int k = 0; k < UPDATES; k++) begin
      row_free[k] = ~update_forced[k] & ((op_valid & (op_entry == 1'(k)) & ~op_write) | (capture[k] & ~update_reading[k]));
    end
  end

  // Take one probe slot for each bank operation that waited STEAL_WAIT cycles.
  // A forced read asks for the slot of its write two cycles after its own, so
  // that the second idle cycle comes as the row arrives. Only one slot is asked
  // for in a cycle, because each gives a single idle cycle.
  //
  // An update that holds its row when the next commit has entered takes a slot
  // for its write in the cycle after, so that it leaves the buffer before the
  // install after that one can commit. A waited slot is not taken for an
  // operation that an idle cycle of its bank serves in the same cycle, nor for
  // a read whose row a probe brings in that cycle.
  logic [UPDATES-1:0] steal_wanted;
  logic [UPDATES-1:0] op_now;
  logic [UPDATES-1:0] write_now;

  // Register the probe's row match a cycle ahead of its capture
  always_ff @(posedge clk) begin
    for (int k = 0; k < UPDATES; k++) begin
      row_coming[k] <= probe_read & same_bank[k] & ~update_load[k] & (look_row == update_set[k][SET_W-1:3]);
    end
  end

  always_comb begin
    for (int k = 0; k < UPDATES; k++) begin
      op_now[k] = op_valid & (op_entry == 1'(k));
      write_now[k] = op_now[k] & op_write;
      steal_wanted[k] = update_valid[k] & ((~update_forced[k] & (update_age[k] == 3'(STEAL_WAIT)) & ~op_now[k] & ~(row_coming[k] & ~update_have_row[k]))
                                           | update_write_due[k][1]
                                           | (~update_forced[k] & update_have_row[k] & update_followed[k] & ~write_now[k]));
    end
  end

  assign slot_steal_entry[0] = steal_wanted[0];
  assign slot_steal_entry[1] = steal_wanted[1] & ~steal_wanted[0];

  assign slot_steal = |slot_steal_entry;

  // ---------------------------------------------------------------------
  // Way predictor: read, then write the pointer plus one

  logic predict2_valid;
  logic [SET_W-1:0] predict2_set;
  logic [63:0] predict_rdata;
  logic predict_wen;
  logic [6:0] predict_waddr;
  logic [63:0] predict_wdata;
  logic [63:0] predict_wmask;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      predict2_valid <= 1'b0;
    end else begin
      predict2_valid <= way_request;
    end
  end

  always_ff @(posedge clk) begin
    predict2_set <= way_request_set;
  end

  assign way_answer = predict_rdata[PTAG_W * predict2_set[3:0] +: WAY_W];

  always_comb begin
    if (clear_busy) begin
      predict_wen = ~walk_row[7];
      predict_waddr = walk_row[6:0];
      predict_wdata = '0;
      predict_wmask = '1;
    end else begin
      predict_wen = predict2_valid;
      predict_waddr = predict2_set[SET_W-1:4];
      predict_wdata = {16{way_answer + WAY_W'(1)}};
      predict_wmask = 64'hF << (PTAG_W * predict2_set[3:0]);
    end
  end

  rvc_sram_predictor u_predictor (
    .clk   (clk),
    .ren   (way_request),
    .raddr (way_request_set[SET_W-1:4]),
    .rdata (predict_rdata),
    .wen   (predict_wen),
    .waddr (predict_waddr),
    .wdata (predict_wdata),
    .wmask (predict_wmask)
  );

  // ---------------------------------------------------------------------
  // Checks

  always_ff @(posedge clk) begin
    if (state_rst_n && commit_in_valid) begin
      assert (!update_full);
    end
    for (int k = 0; k < UPDATES; k++) begin
      if (state_rst_n && update_valid[k] && look_valid) begin
        assert (same_bank[k] == (look_bank == update_bank[k]));
      end
      if (state_rst_n && update_valid[k] && !update_have_row[k] && row_coming[k]) begin
        assert (capture_probe[k]);
      end
      if (state_rst_n && slot_steal_entry[k] && write_now[k]) begin
        assert (update_write_due[k][1]);
      end
    end
  end

endmodule
