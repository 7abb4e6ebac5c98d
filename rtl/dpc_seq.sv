// Sequencer for segment capture, adaptation and coefficient set changes.
module dpc_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // Configuration from the ring node
  input  logic        cfg_correct_en,
  input  logic        cfg_adapt_en,
  input  logic [11:0] cfg_interval,
  input  logic [7:0]  cfg_fb_delay,
  input  logic [10:0] cfg_offset,
  input  logic [7:0]  cfg_decim,
  input  logic [5:0]  cfg_step,

  // Sequencing pins
  input  logic [5:0]  seq_set,
  input  logic        seq_hold,
  output logic        seq_fb_sync,
  output logic        seq_swap,
  output logic [5:0]  seq_active_set,

  // Coefficient store
  input  logic        cmd_reload,         // reload command taken
  input  logic        cmd_write,          // write command taken
  input  logic [5:0]  cmd_index,
  output logic        cmd_allow,
  output logic        change_writeback,
  output logic        change_read,
  output logic        change_load,
  output logic [5:0]  change_index,
  output logic        swap,
  output logic        coef_enable,

  // Capture
  input  logic        tx_gap,
  input  logic        count_ok,
  output logic        cap_en,
  output logic        cap_first,
  output logic        cap_bank,
  output logic [7:0]  cap_addr,
  output logic        win_en,
  output logic        win_first,
  output logic        win_bank,
  output logic [7:0]  win_decim,
  output logic [7:0]  check_decim,

  // Alignment and LMS engine
  input  logic        lms_done,
  output logic        lms_start,
  output logic        lms_abort,
  output logic        lms_bank,
  output logic [10:0] lms_offset,         // offset of the segment that lms_start takes
  output logic [7:0]  lms_decim,
  output logic [5:0]  lms_step,
  output logic        shadow_ready,

  // Status
  output logic        st_loaded,
  output logic [7:0]  st_updates,
  output logic [7:0]  st_voids,
  output logic [3:0]  st_void_cause
);

  // The sequence is padded to a fixed length, so a set presented in cycle t is active from cycle t+8.
  // The padding also lets a ring access taken before the trigger release the RAM port first.
  localparam logic [2:0] WRITEBACK_CYCLE = 3'd3;
  localparam logic [2:0] READ_CYCLE = 3'd4;
  localparam logic [2:0] LOAD_CYCLE = 3'd6;
  localparam logic [9:0] WINDOW_LAST = 10'd257;

  // INPUT REGISTERS
  logic [5:0] set_q;
  logic       hold_q;
  logic       correct_q;                  // filter side of CORRECT_EN, one cycle behind the core's copy

  always_ff @(posedge clk) begin
    set_q <= seq_set;
    hold_q <= seq_hold;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_q <= 1'b0;
    end else begin
      correct_q <= cfg_correct_en;
    end
  end

  // SET CHANGE
  logic [2:0] change_cycle_q;             // 0 when no sequence runs
  logic [5:0] target_q;
  logic [5:0] active_index_q;
  logic       loaded_q;
  logic       written_q;                  // ring wrote the active index since its load
  logic       reload_q;
  logic       settle_q;                   // first cycle of the new set
  logic       change_busy;
  logic       change_trigger;

  // No sequence starts in the first cycle of a new set, because set_q still holds seq_set from the
  // cycle before. A change seen then is taken one cycle later, from seq_set of that first cycle.
  assign change_busy = change_cycle_q != 3'd0;
  assign change_trigger = cfg_correct_en && !change_busy && !settle_q && (!loaded_q || set_q != active_index_q || reload_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      change_cycle_q <= 3'd0;
    end else if (change_trigger) begin
      change_cycle_q <= 3'd1;
    end else if (change_cycle_q == LOAD_CYCLE) begin
      change_cycle_q <= 3'd0;
    end else if (change_busy) begin
      change_cycle_q <= change_cycle_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= 1'b0;
    end else begin
      settle_q <= change_load;
    end
  end

  always_ff @(posedge clk) begin
    if (change_trigger) begin
      target_q <= set_q;
    end
  end

  // A reload taken or waiting while CORRECT_EN is 0 is dropped.
  always_ff @(posedge clk) begin
    if (rst || !cfg_correct_en) begin
      reload_q <= 1'b0;
    end else if (cmd_reload) begin
      reload_q <= 1'b1;
    end else if (change_trigger) begin
      reload_q <= 1'b0;
    end
  end

  // The loaded flag covers written_q, so it needs no reset.
  always_ff @(posedge clk) begin
    if (change_load) begin
      written_q <= 1'b0;
    end else if (cmd_write && cmd_index == active_index_q) begin
      written_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_q <= 1'b0;
      active_index_q <= 6'd0;
    end else if (change_load) begin
      loaded_q <= 1'b1;
      active_index_q <= target_q;
    end
  end

  assign change_writeback = change_cycle_q == WRITEBACK_CYCLE && loaded_q && target_q != active_index_q && !written_q;
  assign change_read = change_cycle_q == READ_CYCLE;
  assign change_load = change_cycle_q == LOAD_CYCLE;
  assign change_index = target_q;
  assign cmd_allow = !change_busy && !change_trigger;
  assign coef_enable = correct_q && (loaded_q || change_load);

  // SEGMENT START
  logic        next_bank_q;
  logic [11:0] seg_time_q;                // cycles since the last start, saturating
  logic        win_busy_q;                // the last segment's window has not closed
  logic [9:0]  win_time_q;                // cycle of the window, negative before it opens
  logic        win_void_q;                // set change since the last start
  logic        pend_q;                    // closed segment waiting for the LMS engine
  logic        pend_bank_q;
  logic        lms_busy_q;
  logic        lms_bank_q;
  logic        ready_q;                   // shadow ready
  logic        interval_ok_q;             // INTERVAL allows a start in the next cycle
  logic        win_last;
  logic        decim_ok;
  logic        bank_free;
  logic        seg_start;

  // The interval test is made a cycle ahead and registered, which keeps its adder off the start path.
  // It is wrong only in the cycle after a start, when the open window blocks a start anyway.
  always_ff @(posedge clk) begin
    interval_ok_q <= {1'b0, seg_time_q} + 13'd2 >= {1'b0, cfg_interval};
  end

  assign win_last = win_busy_q && win_time_q == WINDOW_LAST;
  assign decim_ok = cfg_decim[0] && cfg_decim >= 8'd9;
  assign bank_free = !(pend_q && pend_bank_q == next_bank_q) && !(lms_busy_q && lms_bank_q == next_bank_q);
  assign seg_start = cfg_correct_en && cfg_adapt_en && !hold_q && loaded_q && !change_busy && !change_trigger
                     && interval_ok_q && (!win_busy_q || win_last) && bank_free && decim_ok;
  assign swap = seg_start && ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank_q <= 1'b0;
    end else if (seg_start) begin
      next_bank_q <= !next_bank_q;
    end
  end

  // SEGMENT TIMER
  logic seg_time_clk;

  dpc_clock_gate u_seg_time_gate (
    .clk     (clk),
    .enable  (rst || seg_start || seg_time_q != 12'hfff),
    .test_en (test_en),
    .gclk    (seg_time_clk)
  );

  // Reset leaves the timer saturated, so the first start sees its interval and window conditions met.
  always_ff @(posedge seg_time_clk) begin
    if (rst) begin
      seg_time_q <= 12'hfff;
    end else if (seg_start) begin
      seg_time_q <= 12'd0;
    end else begin
      seg_time_q <= seg_time_q + 12'd1;
    end
  end

  // LOOPBACK WINDOW
  logic win_time_clk;

  dpc_clock_gate u_win_time_gate (
    .clk     (clk),
    .enable  (seg_start || win_busy_q),
    .test_en (test_en),
    .gclk    (win_time_clk)
  );

  always_ff @(posedge win_time_clk) begin
    if (seg_start) begin
      win_time_q <= 10'd0 - {2'b00, cfg_fb_delay};
    end else begin
      win_time_q <= win_time_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_busy_q <= 1'b0;
    end else if (seg_start) begin
      win_busy_q <= 1'b1;
    end else if (win_last) begin
      win_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_start) begin
      win_void_q <= 1'b0;
    end else if (change_trigger) begin
      win_void_q <= 1'b1;
    end
  end

  // WINDOW CLOSE
  // Capture registers a sample one cycle after its pin, sums it a cycle later and checks the sum a cycle
  // after that, so the segment closes three cycles after its window. A new segment may start on the other
  // bank meanwhile, so the closing bank, its set-change flag and its gap flag are held here.
  logic       close_wait_q;
  logic       close_check_q;
  logic       close_q;
  logic       close_bank_q;
  logic       close_change_q;
  logic       close_gap_q;
  logic [2:0] close_cause;                // SET_CHANGE, COUNT, TX_GAP
  logic       close_void;
  logic       close_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_wait_q <= 1'b0;
      close_check_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      close_wait_q <= win_last;
      close_check_q <= close_wait_q;
      close_q <= close_check_q;
    end
  end

  always_ff @(posedge clk) begin
    if (win_last) begin
      close_bank_q <= !next_bank_q;
      close_change_q <= win_void_q || change_trigger;
    end else if ((close_wait_q || close_check_q) && change_trigger) begin
      close_change_q <= 1'b1;
    end
  end

  // The gap flag is taken before a capture that started at the window's end can restart it.
  always_ff @(posedge clk) begin
    if (close_check_q) begin
      close_gap_q <= tx_gap;
    end
  end

  assign close_cause = {close_change_q || change_trigger, !count_ok, close_gap_q};
  assign close_void = close_q && close_cause != 3'd0;
  assign close_keep = close_q && close_cause == 3'd0;

  // BANK STATES
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_q <= 1'b0;
    end else if (close_keep) begin
      pend_q <= 1'b1;
    end else if (lms_start || change_trigger) begin
      pend_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_keep) begin
      pend_bank_q <= close_bank_q;
    end
  end

  assign lms_start = pend_q && !lms_busy_q && !change_trigger;

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_busy_q <= 1'b0;
    end else if (change_trigger || lms_done) begin
      lms_busy_q <= 1'b0;
    end else if (lms_start) begin
      lms_busy_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lms_start) begin
      lms_bank_q <= pend_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || change_trigger) begin
      ready_q <= 1'b0;
    end else if (lms_done) begin
      ready_q <= 1'b1;
    end else if (swap) begin
      ready_q <= 1'b0;
    end
  end

  // SEGMENT SETTINGS
  logic [1:0][10:0] offset_q;
  logic [1:0][7:0]  decim_q;
  logic [1:0][5:0]  step_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_clk;
    logic [10:0] bank_offset_q;
    logic [7:0]  bank_decim_q;
    logic [5:0]  bank_step_q;

    dpc_clock_gate u_bank_gate (
      .clk     (clk),
      .enable  (seg_start && next_bank_q == 1'(b)),
      .test_en (test_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_offset_q <= cfg_offset;
      bank_decim_q <= cfg_decim;
      bank_step_q <= cfg_step;
    end

    assign offset_q[b] = bank_offset_q;
    assign decim_q[b] = bank_decim_q;
    assign step_q[b] = bank_step_q;
  end

  // CAPTURE AND ALIGNMENT CONTROL
  assign cap_en = seg_time_q[11:8] == 4'd0;
  assign cap_first = seg_time_q == 12'd0;
  assign cap_bank = !next_bank_q;
  assign cap_addr = seg_time_q[7:0];
  assign win_en = win_busy_q && !win_time_q[9];
  assign win_first = win_busy_q && win_time_q == 10'd0;
  assign win_bank = !next_bank_q;
  assign win_decim = decim_q[!next_bank_q];
  assign check_decim = decim_q[close_bank_q];

  assign lms_abort = change_trigger;
  assign lms_bank = lms_bank_q;
  assign lms_offset = offset_q[pend_bank_q];
  assign lms_decim = decim_q[lms_bank_q];
  assign lms_step = step_q[lms_bank_q];
  assign shadow_ready = ready_q;

  // SEQUENCING OUTPUTS
  logic fb_sync_q;
  logic swap_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_sync_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      fb_sync_q <= seg_start;
      swap_q <= swap || change_load;
    end
  end

  assign seq_fb_sync = fb_sync_q;
  assign seq_swap = swap_q;
  assign seq_active_set = active_index_q;

  // STATUS
  // Void events are registered first, so the trigger does not reach the counter's adder.
  logic       void_pend;
  logic       void_lms;
  logic [1:0] void_count;
  logic [2:0] void_cause;
  logic [1:0] void_count_q;
  logic [2:0] void_cause_q;
  logic [7:0] updates_q;
  logic [7:0] voids_q;
  logic [2:0] last_cause_q;
  logic       update_done;
  logic       updates_clk;
  logic       voids_clk;

  assign void_pend = change_trigger && pend_q;
  assign void_lms = change_trigger && lms_busy_q;
  assign void_count = {1'b0, close_void} + {1'b0, void_pend} + {1'b0, void_lms};
  assign void_cause = (close_void ? close_cause : 3'd0) | {void_pend || void_lms, 2'd0};
  assign update_done = lms_done && !change_trigger;

  always_ff @(posedge clk) begin
    if (rst) begin
      void_count_q <= 2'd0;
    end else begin
      void_count_q <= void_count;
    end
  end

  always_ff @(posedge clk) begin
    void_cause_q <= void_cause;
  end

  dpc_clock_gate u_updates_gate (
    .clk     (clk),
    .enable  (rst || update_done),
    .test_en (test_en),
    .gclk    (updates_clk)
  );

  always_ff @(posedge updates_clk) begin
    if (rst) begin
      updates_q <= 8'd0;
    end else begin
      updates_q <= updates_q + 8'd1;
    end
  end

  dpc_clock_gate u_voids_gate (
    .clk     (clk),
    .enable  (rst || void_count_q != 2'd0),
    .test_en (test_en),
    .gclk    (voids_clk)
  );

  always_ff @(posedge voids_clk) begin
    if (rst) begin
      voids_q <= 8'd0;
      last_cause_q <= 3'd0;
    end else begin
      voids_q <= voids_q + {6'd0, void_count_q};
      last_cause_q <= void_cause_q;
    end
  end

  assign st_loaded = loaded_q;
  assign st_updates = updates_q;
  assign st_voids = voids_q;

  // INDEX is tied low, because every set change voids the segments in flight and none can reach its
  // update under another index.
  assign st_void_cause = {1'b0, last_cause_q};

  // INVARIANTS
  // A closing segment never finds another one pending, and the LMS engine finishes only what it started.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(close_keep && pend_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lms_done && !lms_busy_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(seg_start && (close_wait_q || close_check_q || close_q) && close_bank_q == next_bank_q));

endmodule
