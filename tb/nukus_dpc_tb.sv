// Self-checking top-level testbench of nukus_dpc against the reference model.
`timescale 1ns/1ps
module nukus_dpc_tb;
  import dpc_model_pkg::*;

  // BENCH CONSTANTS
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.37;        // keeps the ring edges away from the core edges
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_RESET_SLOW = 26;         // the least core reset at 800 ps, which also holds at 909 ps
  localparam int CORE_RESET_LONG = 40;         // long enough at 800 ps as well
  localparam int CONFIG_BOUND = 160;           // core cycles from a ring write to its use in the core
  localparam int RESEND_BOUND = 240;           // core cycles from a reset release to the configuration in the core
  localparam int START_SLACK = 4;
  localparam int ENGINE_MARGIN = 4;
  localparam int SHOWN = 5;
  localparam int HISTORY = 4096;
  localparam int RECORD = 64;
  localparam int POLLS = 60;
  localparam longint NEVER = 64'sd1 <<< 60;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int COEF_JUDGE_DELAY = 5;         // a set change is known at its swap, 3 cycles after its write-back
  localparam int COMMAND_BOUND = 640;          // core cycles from a command frame to its coefficient RAM access
  localparam int PASS_SLACK = 8;
  localparam int STATUS_AGE_RING = 20;         // a status copy is at most this many ring cycles old
  localparam int STATUS_OLDEST = 92;           // the same age in core cycles, with margin
  localparam int STATUS_NEWEST = 20;           // core cycles from a read's first byte to its sampling, with margin
  localparam int TAKE_TO_CORRECTION = 3;       // a bundle taken on edge t applies CORRECT_EN from the samples of cycle t+3
  localparam int PHASE_RING_CYCLES = 909;      // the ring and core clocks line up again after this many ring cycles
  localparam int PHASE_CORE_CYCLES = 4000;     // and this many core cycles

  // CHECK KINDS
  localparam int CHECK_DAC = 0;
  localparam int CHECK_SEQUENCE = 1;
  localparam int CHECK_RING = 2;
  localparam int CHECK_REGISTER = 3;
  localparam int CHECK_COEF = 4;
  localparam int CHECK_RESET = 5;
  localparam int CHECK_BENCH = 6;
  localparam int CHECK_SRAM = 7;
  localparam int CHECK_KINDS = 8;

  // TRANSMIT DATA STYLES
  localparam int DATA_SIGNAL = 0;
  localparam int DATA_FULL = 1;
  localparam int DATA_EXTREME = 2;
  localparam int DATA_QUIET = 3;               // never clamped by the saturation set, and changed by it in every lane

  // ACTIONS AT THE END OF A FRAME
  localparam int ACTION_NONE = 0;
  localparam int ACTION_CONFIG = 1;
  localparam int ACTION_RELOAD = 2;
  localparam int ACTION_COEF = 3;

  // VOID CAUSE EXPECTATIONS
  localparam int VOID_NONE = 0;
  localparam int VOID_EXACT = 1;
  localparam int VOID_SET_CHANGE = 2;
  localparam int VOID_UNKNOWN = 3;

  // DAC MISMATCH
  // Gain of each sub-DAC in units of 1/1024, and its offset in LSB.
  localparam int DAC_GAIN [4] = '{1034, 1016, 1028, 1021};
  localparam int DAC_OFFSET [4] = '{12, -7, 3, -15};

  typedef struct {
    int     ram;
    longint cycle;
    bit     write;
    int     addr;
  } sram_access_t;

  typedef struct {
    longint opened;
    longint deadline;
    bit     write;
  } ring_command_t;

  typedef struct {
    int ctrl;
    int interval;
    int fb_delay;
    int offset;
    int decim;
    int step;
  } config_t;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic [127:0] dac_data;
  logic         dac_valid;
  logic [15:0]  fb_data;
  logic         fb_valid;
  logic [5:0]   seq_set;
  logic         seq_hold;
  logic         seq_fb_sync;
  logic         seq_swap;
  logic [5:0]   seq_active_set;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  nukus_dpc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .seq_set        (seq_set),
    .seq_hold       (seq_hold),
    .seq_fb_sync    (seq_fb_sync),
    .seq_swap       (seq_swap),
    .seq_active_set (seq_active_set),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // RUN STATE
  string     test_name;
  int        seed;
  real       clk_period_ns;
  dpc_random random;
  int        taps;
  bit        bench_ready;
  bit        trace;
  int        fail_count [CHECK_KINDS];
  string     first_failure;

  // CORE DOMAIN STATE
  longint cycle;
  bit     core_sync1;
  bit     core_sync2;
  bit     core_reset_edge;
  bit     core_in_reset;
  bit     core_armed;

  // requests from the test thread, applied on the next falling edge
  bit     rst_n_request;
  int     seq_set_request;
  bit     seq_hold_request;
  bit     tx_enable;
  int     tx_style;
  int     tx_gap_permille;
  longint tx_gap_cycle;
  int     fb_mute_number;
  int     fb_drop_number;
  int     fb_drop_k;
  int     fb_extra_number;
  int     fb_extra_delta;

  int         seq_set_value;
  logic [7:0] hold_history;                    // seq_hold of earlier cycles, newest in bit 0

  // filter model
  logic [127:0] history;
  bit           exp_valid [8];
  logic [127:0] exp_first [8];
  logic [127:0] exp_second [8];
  bit           exp_ambiguous [8];
  bit           exp_first_on [8];              // CORRECT_EN of exp_first
  bit           enable_switched;
  logic [127:0] dac_seen [HISTORY];
  dpc_correction correction;                   // CORRECT_EN in the core, cycle by cycle

  // coefficient store
  dpc_set      active;
  bit          loaded;
  bit          active_written;
  dpc_coef_ram ram;

  // set-change sequence
  bit     load_expected;
  int     load_index;
  longint load_lo;
  longint load_hi;
  longint load_void_until;
  longint load_block_from;
  bit     load_late_reported;
  bit     load_from_take;                      // the load is counted from the take of CORRECT_EN
  bit     load_take_seen;
  longint last_take;                           // last take of CORRECT_EN that dac_data showed
  longint load_settle;                         // first cycle of a new set
  dpc_set late_head;
  longint late_head_until;
  bit     late_head_either;

  // sequencing events, for the runs that check their cycles
  longint swap_cycles [$];
  int     swap_sets [$];
  longint start_cycles [$];

  // updates waiting for a swap, oldest first
  dpc_set pending [$];
  longint pending_earliest [$];
  longint pending_done_by [$];
  int     pending_bank [$];

  // segments whose window has not closed
  dpc_segment segments [$];
  int     started;
  int     starts_seen;
  int     updates_sure;
  int     updates_either;
  int     void_kind;
  int     void_value;
  bit     have_last_start;
  longint last_start;
  int     last_fb_delay;
  int     next_bank;
  longint bank_free_lower [2];
  longint bank_free_upper [2];
  longint engine_free_by;
  bit     check_start_due;
  int     due_count;
  bit     due_reported;

  // feedback ADC path
  bit         fb_running;
  longint     fb_origin;
  int         fb_k;
  dpc_segment fb_segment;

  // configuration
  config_t cfg_ring;
  config_t cfg_staged;
  config_t cfg_old;
  config_t cfg_new;
  bit      cfg_changing;
  longint  cfg_hi;

  // coefficient commands in the core
  longint coef_busy_lo;
  longint coef_busy_hi;

  // saturation flag
  dpc_saturation saturation;
  logic [7:0]    exp_clip_first [8];
  logic [7:0]    exp_clip_second [8];
  bit            clip_now;
  bit            clip_unknown;
  bit            frame_sat_clear;             // the frame being sent writes CTRL with SAT_CLEAR
  longint        take_planned;                // edge of the next clearing take, where a run has worked it out
  longint        copy_clear_from;             // a ring reset left the status copy at zero from here
  longint        copy_clear_until;            // until its first refresh is sure
  longint        switch_sample;               // first sample shown with the new CORRECT_EN
  longint        unswitched_sample;           // last sample shown with the old one, where the two differ
  longint        last_push;
  bit            script_valid [$];            // samples of a run, one a cycle, ahead of the style
  logic [127:0]  script_word [$];
  bit            saturation_set_written;

  // SRAM enable rule
  bit            sram_required;               // +sram_rule: every SRAM must have its watch
  bit            sram_judging;                // the core has been reset, so the enables are defined
  int            sram_reset_edges;
  bit            sram_missing_reported;
  int            sram_edges_seen [SRAMS];
  longint        sram_enabled_cycles;
  longint        capture_first [2];
  longint        capture_last [2];
  sram_access_t  fb_writes [$];                // feedback RAM writes that the window allows, oldest first
  bit            pass_armed [2];               // a closed segment of the bank may be aligned
  bit            pass_running [2];
  longint        pass_start_by [2];
  int            pass_offset [2];
  int            pass_decim [2];
  int            pass_step [2];                // reads of the running pass so far
  longint        change_start_by;
  sram_access_t  coef_seen [$];                // coefficient RAM accesses waiting for judgement
  sram_access_t  coef_claims [$];              // write-back and read of each set change
  ring_command_t ring_commands [$];

  // counts for the run summary
  int count_samples;
  int count_loads;
  int count_swaps;
  int count_updates;
  int count_voids;
  int count_frames;
  int count_sets;
  int count_status;
  int count_saturated;
  int count_saturated_either;

  // figures
  longint first_in;
  longint first_out;
  bit     measuring;
  longint measured_cycles;
  longint measured_samples;

  // RING DOMAIN STATE
  longint     ring_cycle;
  bit         ring_sync1;
  bit         ring_sync2;
  bit         ring_reset_edge;
  bit         ring_in_reset;
  bit         ring_armed;
  bit         ring_rst_n_request;
  bit         queue_valid [$];
  logic [7:0] queue_data [$];
  bit         rec_in_valid [RECORD];
  logic [7:0] rec_in_data [RECORD];
  bit         rec_functional [RECORD];
  logic [7:0] frame_in [6];
  logic [7:0] frame_out [6];
  int         frame_length;
  int         ring_replies;
  logic [47:0] reply_frame;
  int         reply_length;
  longint     reply_ring;                      // ring cycle of the header of the last reply
  longint     frame_first_ring;
  longint     frame_end_ring;
  int         frame_action;

  // REPORTING
  function automatic string kind_name(int kind);
    case (kind)
      CHECK_DAC:      return "dac";
      CHECK_SEQUENCE: return "sequence";
      CHECK_RING:     return "ring";
      CHECK_REGISTER: return "register";
      CHECK_COEF:     return "coefficient";
      CHECK_RESET:    return "reset";
      CHECK_SRAM:     return "sram";
      default:        return "bench";
    endcase
  endfunction

  function automatic void fail(int kind, string message);
    fail_count[kind] = fail_count[kind] + 1;
    if (first_failure == "") begin
      first_failure = $sformatf("%s check at cycle %0d: %s", kind_name(kind), cycle, message);
    end
    if (fail_count[kind] <= SHOWN) begin
      $display("MISMATCH %s cycle %0d ring %0d: %s", kind_name(kind), cycle, ring_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    if (trace) begin
      $display("NOTE cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    end
  endfunction

  task automatic finish_run();
    int total;
    string counts;
    sram_summary();
    total = 0;
    counts = "";
    for (int kind = 0; kind < CHECK_KINDS; kind++) begin
      total = total + fail_count[kind];
      if (fail_count[kind] > 0) begin
        counts = {counts, $sformatf(" %s %0d", kind_name(kind), fail_count[kind])};
      end
    end
    $display("run %s seed %0d: %0d core cycles, %0d samples checked, %0d segments, %0d updates, %0d voids, %0d swaps",
             test_name, seed, cycle, count_samples, starts_seen, count_updates, count_voids, count_swaps);
    $display("run %s seed %0d: %0d set changes, %0d ring frames, %0d sets read back, %0d status checks, %0d mismatches",
             test_name, seed, count_loads, count_frames, count_sets, count_status, total);
    $display("run %s seed %0d: SATURATED checked in %0d STATUS reads, %0d of them inside a window that allows either value",
             test_name, seed, count_saturated, count_saturated_either);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s:%s; first: %s", test_name, counts, first_failure);
    end
    $finish;
  endtask

  // SMALL UTILITIES
  function automatic config_t config_reset();
    config_t value;
    value.ctrl = 0;
    value.interval = 'h400;
    value.fb_delay = 0;
    value.offset = 0;
    value.decim = 9;
    value.step = 16;
    return value;
  endfunction

  function automatic bit starts_allowed(config_t value);
    return value.ctrl == 3 && decim_valid(value.decim);
  endfunction

  function automatic bit may_start();
    return starts_allowed(cfg_old) || (cfg_changing && starts_allowed(cfg_new));
  endfunction

  function automatic int interval_low();
    if (cfg_changing && cfg_new.interval < cfg_old.interval) begin
      return cfg_new.interval;
    end
    return cfg_old.interval;
  endfunction

  function automatic bit correct_on();
    return cfg_changing ? cfg_new.ctrl[0] : cfg_old.ctrl[0];
  endfunction

  function automatic int slot_of(longint value);
    return int'(((value % 8) + 8) % 8);
  endfunction

  function automatic longint later(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic logic [127:0] make_word(int style);
    logic [127:0] word;
    for (int i = 0; i < 8; i++) begin
      case (style)
        DATA_FULL: begin
          word[16*i +: 16] = 16'(random.next());
        end
        DATA_EXTREME: begin
          // 0x4000 with an odd gain puts g * x exactly half-way for the rounding of r(n)
          case (random.range(0, 7))
            0, 1:    word[16*i +: 16] = 16'h8000;
            2, 3:    word[16*i +: 16] = 16'h7FFF;
            4:       word[16*i +: 16] = 16'h4000;
            5:       word[16*i +: 16] = 16'hC000;
            default: word[16*i +: 16] = 16'(random.next());
          endcase
        end
        DATA_QUIET: begin
          word[16*i +: 16] = 16'(random.chance(50) ? random.range(1000, 24000) : random.range(-24000, -1000));
        end
        default: begin
          word[16*i +: 16] = 16'(random.range(-24000, 24000));
        end
      endcase
    end
    return word;
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    clk_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // RESET SYNCHRONIZER MIRRORS
  // Two flops, so the third edge after the pin falls is the first reset edge.
  always @(posedge clk) begin
    core_reset_edge = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
  end

  always @(posedge ring_clk) begin
    ring_reset_edge = !ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;
  end

  // CORE DOMAIN
  // Each falling edge takes reset effects, the outputs of this cycle, sequencing events, inputs and then the model.
  always @(negedge clk) begin
    if (bench_ready) begin
      core_step();
    end
  end

  function automatic void core_step();
    cycle = cycle + 1;
    sram_step();
    if (cfg_changing && cycle > cfg_hi) begin
      cfg_old = cfg_new;
      cfg_changing = 0;
    end
    if (core_reset_edge) begin
      core_reset_effects();
    end
    check_core_outputs();
    saturation.step(cycle - 1, core_reset_edge, clip_now, clip_unknown);
    if (!core_reset_edge && core_armed) begin
      sequencing();
    end
    drive_core_inputs();
    model_cycle();
    timed_checks();
  endfunction

  function automatic void clear_slot(longint sample_cycle);
    int slot;
    slot = slot_of(sample_cycle);
    exp_valid[slot] = 1'b0;
    exp_first[slot] = '0;
    exp_second[slot] = '0;
    exp_ambiguous[slot] = 1'b0;
    exp_clip_first[slot] = '0;
    exp_clip_second[slot] = '0;
  endfunction

  function automatic void clear_pending();
    pending.delete();
    pending_earliest.delete();
    pending_done_by.delete();
    pending_bank.delete();
  endfunction

  function automatic void core_reset_effects();
    for (int i = 1; i <= FILTER_LATENCY; i++) begin
      clear_slot(cycle - i);
    end
    history = '0;
    if (!core_in_reset) begin
      note("core reset");
      sram_cut_sequence();
      core_in_reset = 1'b1;
      active.clear();
      loaded = 1'b0;
      active_written = 1'b0;
      clear_pending();
      segments.delete();
      started = 0;
      updates_sure = 0;
      updates_either = 0;
      void_kind = VOID_NONE;
      void_value = 0;
      have_last_start = 1'b0;
      next_bank = 0;
      bank_free_lower[0] = 0;
      bank_free_lower[1] = 0;
      bank_free_upper[0] = 0;
      bank_free_upper[1] = 0;
      engine_free_by = 0;
      load_expected = 1'b0;
      load_settle = -1;
      late_head_until = -1;
      cfg_old = config_reset();
      cfg_new = cfg_old;
      cfg_changing = 1'b0;
      due_count = 0;
    end
    sram_reset_effects();
  endfunction

  function automatic void release_effects();
    note("core leaves reset");
    core_in_reset = 1'b0;
    cfg_old = config_reset();
    cfg_new = cfg_ring;
    cfg_changing = 1'b1;
    cfg_hi = ring_in_reset ? NEVER : cycle + RESEND_BOUND;
    enable_switched = 1'b0;
    if (cfg_ring.ctrl[0]) begin
      expect_load_window(cycle + SET_CHANGE_CYCLES, cfg_hi + SET_CHANGE_CYCLES + SET_CHANGE_WAIT);
      load_from_take = 1'b1;
    end
  endfunction

  // OUTPUT CHECKS
  function automatic void check_core_outputs();
    int slot;
    logic [127:0] expected;
    clip_now = 1'b0;
    clip_unknown = 1'b0;
    if (!core_armed) begin
      if (cycle < 4) begin
        return;
      end
      core_armed = 1'b1;
    end

    if ($isunknown({dac_valid, dac_data, seq_fb_sync, seq_swap, seq_active_set})) begin
      fail(CHECK_RESET, $sformatf("unknown value on a core output: dac_valid %b seq_fb_sync %b seq_swap %b seq_active_set %b",
                                  dac_valid, seq_fb_sync, seq_swap, seq_active_set));
    end
    if (core_reset_edge && (seq_fb_sync !== 1'b0 || seq_swap !== 1'b0 || seq_active_set !== 6'd0)) begin
      fail(CHECK_RESET, "sequencing outputs not zero during the core reset");
    end

    // corrected samples, latency 5
    slot = slot_of(cycle - FILTER_LATENCY);
    if (exp_ambiguous[slot] && !enable_switched && exp_second[slot] != exp_first[slot] &&
        dac_valid === 1'b1 && dac_data === exp_first[slot]) begin
      unswitched_sample = cycle - FILTER_LATENCY;
      correction.known_until(unswitched_sample - CORRECTION_LEAD, exp_first_on[slot]);
    end
    if (exp_ambiguous[slot] && !enable_switched && exp_second[slot] != exp_first[slot] &&
        dac_valid === 1'b1 && dac_data === exp_second[slot]) begin
      note("correction switched");
      switch_sample = cycle - FILTER_LATENCY;
      enable_switched = 1'b1;
      correction.known_from(switch_sample - CORRECTION_LEAD, !exp_first_on[slot]);
      if (unswitched_sample == switch_sample - 1) begin
        take_seen(switch_sample - TAKE_TO_CORRECTION);
      end
      if (cfg_changing) begin
        cfg_old = cfg_new;
        cfg_changing = 1'b0;
      end
    end
    expected = (exp_ambiguous[slot] && enable_switched) ? exp_second[slot] : exp_first[slot];

    // clamped lanes of the same sample, which set the flag on the edge that shows it
    if (exp_ambiguous[slot] && enable_switched) begin
      clip_now = exp_clip_second[slot] != 0;
    end else if (exp_ambiguous[slot] && exp_first[slot] == exp_second[slot] && exp_clip_first[slot] != exp_clip_second[slot]) begin
      clip_unknown = 1'b1;
    end else begin
      clip_now = exp_clip_first[slot] != 0;
    end
    if (exp_valid[slot]) begin
      count_samples = count_samples + LANES;
    end
    if (dac_valid !== exp_valid[slot] || dac_data !== expected) begin
      fail(CHECK_DAC, $sformatf("dac_valid %b dac_data %h, expected %b %h", dac_valid, dac_data, exp_valid[slot], expected));
    end
    dac_seen[cycle % HISTORY] = (dac_valid === 1'b1) ? dac_data : '0;

    if (dac_valid === 1'b1 && first_out < 0) begin
      first_out = cycle;
    end
    if (measuring) begin
      measured_cycles = measured_cycles + 1;
      if (dac_valid === 1'b1) begin
        measured_samples = measured_samples + LANES;
      end
    end
  endfunction

  // SEQUENCING EVENTS
  function automatic void sequencing();
    bit is_load;
    is_load = 1'b0;
    if (seq_swap === 1'b1) begin
      if (load_expected && (seq_fb_sync !== 1'b1 || cycle >= load_lo)) begin
        if (cycle < load_lo || cycle > load_hi) begin
          fail(CHECK_SEQUENCE, $sformatf("set %0d became active in cycle %0d, expected from %0d to %0d",
                                         load_index, cycle, load_lo, load_hi));
        end
        is_load = 1'b1;
      end else if (seq_fb_sync !== 1'b1) begin
        fail(CHECK_SEQUENCE, "seq_swap high with no segment start and no set change due");
      end
    end
    if (is_load) begin
      do_load();
    end
    if (seq_fb_sync === 1'b1) begin
      do_start(seq_swap === 1'b1 && !is_load);
      start_cycles.push_back(cycle);
    end
    if (seq_swap === 1'b1) begin
      swap_cycles.push_back(cycle);
      swap_sets.push_back(int'(seq_active_set));
    end
    if (seq_active_set !== 6'(active.index)) begin
      fail(CHECK_SEQUENCE, $sformatf("seq_active_set %0d, expected %0d", seq_active_set, active.index));
    end
  endfunction

  // A set change voids every segment that has not updated. The sequence starts between t_lo and t_hi.
  function automatic void set_change_begin(longint t_lo, longint t_hi);
    bit any_void;
    bit any_either;
    any_void = segments.size() > 0;
    any_either = 1'b0;
    foreach (segments[i]) begin
      segments[i].set_change = 1'b1;
    end
    late_head_until = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (i == 0 && t_lo >= pending_done_by[0]) begin
        updates_sure = updates_sure + 1;
        late_head = pending[0];
        late_head_either = 1'b0;
        late_head_until = t_hi + 1;
      end else if (i == 0 && t_hi + 1 >= pending_earliest[0]) begin
        updates_either = updates_either + 1;
        any_either = 1'b1;
        late_head = pending[0];
        late_head_either = 1'b1;
        late_head_until = t_hi + 1;
      end else begin
        any_void = 1'b1;
      end
    end
    clear_pending();
    if (any_void) begin
      void_kind = VOID_SET_CHANGE;
    end else if (any_either && void_kind != VOID_SET_CHANGE) begin
      void_kind = VOID_UNKNOWN;
    end
    if (engine_free_by > t_hi + 16) begin
      engine_free_by = t_hi + 16;
    end
    change_start_by = t_hi + PASS_SLACK;
    for (int b = 0; b < 2; b++) begin
      if (pass_start_by[b] > change_start_by) begin
        pass_start_by[b] = change_start_by;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_free_lower[b] > t_lo) begin
        bank_free_lower[b] = t_lo;
      end
      if (bank_free_upper[b] > t_hi + 16) begin
        bank_free_upper[b] = t_hi + 16;
      end
    end
  endfunction

  function automatic void expect_load_exact(longint t);
    load_expected = 1'b1;
    load_from_take = 1'b0;
    load_take_seen = 1'b0;
    load_index = seq_set_value;
    load_lo = t + SET_CHANGE_CYCLES;
    load_hi = t + SET_CHANGE_CYCLES;
    if (t >= coef_busy_lo && t <= coef_busy_hi) begin
      load_hi = load_hi + SET_CHANGE_WAIT;
    end
    load_void_until = t + 1;
    load_block_from = t + 2;
    load_late_reported = 1'b0;
    set_change_begin(t, t);
  endfunction

  function automatic void expect_load_window(longint lo, longint hi);
    load_expected = 1'b1;
    load_from_take = 1'b0;
    load_take_seen = 1'b0;
    load_index = seq_set_value;
    load_lo = lo;
    load_hi = hi;
    load_void_until = hi;
    load_block_from = NEVER;
    load_late_reported = 1'b0;
    set_change_begin(lo - SET_CHANGE_CYCLES, hi - SET_CHANGE_CYCLES);
  endfunction

  function automatic void do_load();
    note($sformatf("set %0d active, window %0d to %0d", load_index, load_lo, load_hi));
    if (loaded && load_index != active.index && !active_written) begin
      ram.write(active.index, active.store(taps, ram.word[active.index]));
      claim_coef(cycle - 3, 1'b1, active.index);
    end
    claim_coef(cycle - 2, 1'b0, load_index);
    if (!ram.known[load_index] || ram.either[load_index]) begin
      fail(CHECK_BENCH, $sformatf("set %0d loaded before the bench knows its contents", load_index));
    end
    active.load(ram.word[load_index], taps, load_index);
    count_loads = count_loads + 1;
    loaded = 1'b1;
    active_written = 1'b0;
    load_expected = 1'b0;
    late_head_until = -1;

    // The sample on dac_data now was filtered with the CORRECT_EN of cycle-7, which the trigger of this load needed.
    if (load_from_take && !load_take_seen && unswitched_sample == cycle - FILTER_LATENCY) begin
      fail(CHECK_SEQUENCE, $sformatf("set %0d active in cycle %0d, before CORRECT_EN was taken 8 cycles earlier",
                                     load_index, cycle));
    end
    if (load_from_take && cfg_changing && cfg_new.ctrl[0]) begin
      correction.known_from(cycle - SET_CHANGE_CYCLES + 1, 1'b1);
    end
    if (cfg_changing && cfg_new.ctrl[0]) begin
      enable_switched = 1'b1;
      cfg_old = cfg_new;
      cfg_changing = 1'b0;
    end
    load_from_take = 1'b0;
    load_take_seen = 1'b0;

    // a second sequence takes seq_set of this cycle, the first one of the new set
    load_settle = cycle;
  endfunction

  // The take of a bundle that switched CORRECT_EN, seen at dac_data. A load that it starts is due exactly
  // eight cycles after it.
  function automatic void take_seen(longint t);
    note($sformatf("CORRECT_EN taken on edge %0d", t));
    last_take = t;
    if (!load_expected || !load_from_take || load_take_seen) begin
      return;
    end
    load_take_seen = 1'b1;
    load_lo = t + SET_CHANGE_CYCLES;
    load_hi = load_lo;
    if (t >= coef_busy_lo && t <= coef_busy_hi) begin
      load_hi = load_hi + SET_CHANGE_WAIT;
    end
    load_void_until = t + 1;
    load_block_from = t + 2;
    if (have_last_start && last_start >= load_block_from) begin
      fail(CHECK_SEQUENCE, $sformatf("segment start in cycle %0d during the set change that the take of edge %0d started",
                                     last_start, t));
    end
  endfunction

  function automatic void latch_config(output config_t latched);
    if (!cfg_changing || !starts_allowed(cfg_new)) begin
      latched = cfg_old;
    end else if (!starts_allowed(cfg_old)) begin
      latched = cfg_new;
    end else begin
      latched = cfg_new;
      if (cfg_old.offset != cfg_new.offset || cfg_old.decim != cfg_new.decim ||
          cfg_old.fb_delay != cfg_new.fb_delay || cfg_old.step != cfg_new.step) begin
        fail(CHECK_BENCH, "segment start while its settings are being changed");
      end
    end
  endfunction

  function automatic void do_start(bit swap);
    config_t latched;
    dpc_segment segment;
    int needed;

    // start rules
    if (!loaded) begin
      fail(CHECK_SEQUENCE, "segment start with no set loaded");
    end
    if (!may_start()) begin
      fail(CHECK_SEQUENCE, "segment start with adaptation off or an invalid DECIM");
    end
    if (seq_hold === 1'b1 && hold_history[2:0] == 3'b111) begin
      fail(CHECK_SEQUENCE, "segment start while seq_hold is high");
    end
    if (load_expected && cycle >= load_block_from) begin
      fail(CHECK_SEQUENCE, "segment start during a set change");
    end
    if (have_last_start) begin
      needed = interval_low();
      if (last_fb_delay + WINDOW_CYCLES > needed) begin
        needed = last_fb_delay + WINDOW_CYCLES;
      end
      if (cycle - last_start < needed) begin
        fail(CHECK_SEQUENCE, $sformatf("segment start %0d cycles after the previous one, at least %0d expected",
                                       cycle - last_start, needed));
      end
    end
    if (cycle < bank_free_lower[next_bank]) begin
      fail(CHECK_SEQUENCE, $sformatf("segment start on bank %0d before its update can have finished (cycle %0d)",
                                     next_bank, bank_free_lower[next_bank]));
    end
    latch_config(latched);

    // shadow swap
    if (swap) begin
      if (late_head_until >= cycle) begin
        active.copy_from(late_head);
        if (late_head_either) begin
          updates_either = updates_either - 1;
          updates_sure = updates_sure + 1;
        end
        late_head_until = -1;
      end else if (pending.size() == 0) begin
        fail(CHECK_SEQUENCE, "seq_swap at a segment start with no update ready");
      end else begin
        if (cycle < pending_earliest[0]) begin
          fail(CHECK_SEQUENCE, $sformatf("swap before the update can be ready (cycle %0d)", pending_earliest[0]));
        end
        active.copy_from(pending[0]);
        count_swaps = count_swaps + 1;
        updates_sure = updates_sure + 1;
        void'(pending.pop_front());
        void'(pending_earliest.pop_front());
        void'(pending_done_by.pop_front());
        void'(pending_bank.pop_front());
        if (pending.size() > 0) begin
          pending_done_by[0] = later(pending_done_by[0], cycle + 4 * taps + 12);
          bank_free_upper[pending_bank[0]] = later(bank_free_upper[pending_bank[0]], pending_done_by[0]);
        end
      end
    end else if (pending.size() > 0 && cycle >= pending_done_by[0]) begin
      fail(CHECK_SEQUENCE, "segment start without a swap of the ready update");
    end

    // new segment
    note($sformatf("segment %0d starts on bank %0d, swap %0d", started, next_bank, swap));
    segment = new(started, cycle, next_bank);
    segment.offset = latched.offset;
    segment.decim = latched.decim;
    segment.fb_delay = latched.fb_delay;
    segment.step = latched.step;
    segment.index = active.index;
    segment.gain = active.gain;
    if (load_expected && cycle <= load_void_until) begin
      segment.set_change = 1'b1;
      void_kind = VOID_SET_CHANGE;
    end
    segments.push_back(segment);
    capture_first[next_bank] = cycle + 1;
    capture_last[next_bank] = cycle + SEGMENT_WORDS;
    started = started + 1;
    starts_seen = starts_seen + 1;
    have_last_start = 1'b1;
    last_start = cycle;
    last_fb_delay = latched.fb_delay;
    next_bank = 1 - next_bank;
    due_count = 0;
    due_reported = 1'b0;

    // the feedback path restarts its decimator
    fb_running = 1'b1;
    fb_origin = cycle;
    fb_k = 0;
    fb_segment = segment;
  endfunction

  // At the window's end a segment is void, or it is aligned and its update is queued.
  function automatic void resolve(dpc_segment segment);
    int cause;
    dpc_set base;
    dpc_set result;
    longint earliest;
    longint done_by;

    // CORRECT_EN in the core around the capture
    if (correction.at(segment.start - 1) == 2'b01) begin
      fail(CHECK_SEQUENCE, $sformatf("segment %0d started in cycle %0d, with CORRECT_EN 0 in the core in the cycle before",
                                     segment.number, segment.start));
    end
    case (correction.over(segment.start - CORRECTION_LEAD, segment.start + SEGMENT_WORDS - 1))
      CORRECTION_OFF: begin
        segment.tx_gap = 1'b1;
      end
      CORRECTION_UNKNOWN: begin
        fail(CHECK_BENCH, $sformatf("segment %0d closed while the bench does not know CORRECT_EN in the core over its capture",
                                    segment.number));
      end
      default: begin
      end
    endcase
    cause = segment.void_cause();
    note($sformatf("segment %0d window closed, count %0d, cause %0d", segment.number, segment.count, cause));

    // A set change that the core has not yet taken may let it align the segment until then.
    if (cause == 0) begin
      arm_pass(segment, NEVER);
    end else if (cause == CAUSE_SET_CHANGE && change_start_by >= cycle) begin
      arm_pass(segment, change_start_by);
    end
    if (cause != 0) begin
      count_voids = count_voids + 1;
      if (!segment.set_change) begin
        void_kind = VOID_EXACT;
        void_value = cause;
      end
      bank_free_lower[segment.bank] = cycle;
      bank_free_upper[segment.bank] = cycle;
      return;
    end
    segment.accumulate(taps);
    count_updates = count_updates + 1;
    base = (pending.size() > 0) ? pending[pending.size() - 1] : active;
    result = new();
    segment.update(base, result, taps);
    earliest = cycle + 2 * segment.aligned;
    done_by = later(cycle, engine_free_by) + engine_cycles(segment.decim, taps) + ENGINE_MARGIN;
    engine_free_by = done_by;
    pending.push_back(result);
    pending_earliest.push_back(earliest);
    pending_done_by.push_back(done_by);
    pending_bank.push_back(segment.bank);
    bank_free_lower[segment.bank] = earliest;
    bank_free_upper[segment.bank] = done_by;
  endfunction

  // INPUTS
  function automatic void drive_core_inputs();
    rst_n = rst_n_request;

    // transmit samples
    tx_valid = tx_enable;
    if (cycle == tx_gap_cycle) begin
      tx_valid = 1'b0;
    end
    if (tx_gap_permille > 0 && random.range(0, 999) < tx_gap_permille) begin
      tx_valid = 1'b0;
    end
    tx_data = make_word(tx_style);
    if (script_valid.size() > 0) begin
      tx_valid = script_valid.pop_front();
      tx_data = script_word.pop_front();
    end

    // sequencing inputs
    hold_history = {hold_history[6:0], seq_hold};
    seq_hold = seq_hold_request;
    if (seq_set_request != seq_set_value) begin
      seq_set_change();
    end
    seq_set = 6'(seq_set_value);
    if (cycle == load_settle && !load_expected && !core_in_reset && correct_on() && seq_set_value != active.index) begin
      expect_load_exact(cycle);
    end

    drive_feedback();
  endfunction

  function automatic void seq_set_change();
    seq_set_value = seq_set_request;
    if (core_in_reset || !core_sync2 || load_expected) begin
      return;
    end
    if (cfg_changing && cfg_old.ctrl[0] != cfg_new.ctrl[0]) begin
      fail(CHECK_BENCH, "seq_set changed while correction is being switched");
      return;
    end
    if (!correct_on() || !loaded || seq_set_value == active.index) begin
      return;
    end
    expect_load_exact(cycle);
  endfunction

  function automatic logic [15:0] adc_sample(int k);
    int n;
    longint y_cycle;
    longint y;
    longint value;
    n = fb_segment.offset + fb_segment.decim * k;
    y_cycle = fb_origin + FILTER_LATENCY + n / LANES;
    y = 0;
    if (y_cycle <= cycle && cycle - y_cycle < HISTORY) begin
      y = sample_of(dac_seen[y_cycle % HISTORY], n % LANES);
    end
    value = ((y * DAC_GAIN[n % PHASES] + 512) >>> 10) + DAC_OFFSET[n % PHASES];
    return 16'(clamp(value, 16));
  endfunction

  // Sample k of the decimated loopback arrives in cycle s + f + floor(D*k/8) and measures transmit index offset + D*k.
  function automatic void drive_feedback();
    longint due;
    bit deliver;
    fb_valid = 1'b0;
    fb_data = 16'(random.next());
    if (!fb_running) begin
      return;
    end
    due = fb_origin + feedback_delay(fb_segment.fb_delay, fb_segment.decim, fb_k);
    if (cycle == due) begin
      deliver = 1'b1;
      if (fb_segment.number == fb_mute_number) begin
        deliver = 1'b0;
      end
      if (fb_segment.number == fb_drop_number && fb_k == fb_drop_k) begin
        deliver = 1'b0;
      end
      if (deliver) begin
        fb_valid = 1'b1;
        fb_data = adc_sample(fb_k);
      end
      fb_k = fb_k + 1;
    end else if (fb_segment.number == fb_extra_number && cycle == fb_origin + fb_segment.fb_delay + fb_extra_delta) begin
      fb_valid = 1'b1;
      fb_data = 16'(random.range(-1000, 1000));
    end
  endfunction

  // MODEL OF THE CYCLE
  function automatic void model_cycle();
    int slot;
    logic [127:0] data;
    logic [127:0] corrected;
    logic [159:0] coef_bus;
    logic [7:0] clips;
    bit old_on;
    bit new_on;
    slot = slot_of(cycle);

    // samples of this cycle are dropped when edge `cycle' is a reset edge
    if (!core_sync2) begin
      clear_slot(cycle);
      history = '0;
      correction.record(cycle, 2'b01);
      return;
    end
    if (core_in_reset) begin
      release_effects();
    end

    data = tx_valid ? tx_data : '0;
    coef_bus = loaded ? active.filter_coef(taps) : 160'b0;
    corrected = filter_word(data, history, coef_bus, taps);
    clips = filter_clips(data, history, coef_bus, taps);
    old_on = cfg_old.ctrl[0];
    new_on = cfg_changing ? cfg_new.ctrl[0] : old_on;
    correction.record(cycle, (old_on != new_on) ? 2'b11 : old_on ? 2'b10 : 2'b01);
    exp_first_on[slot] = old_on;
    exp_clip_first[slot] = (tx_valid && old_on) ? clips : '0;
    exp_clip_second[slot] = (tx_valid && new_on) ? clips : '0;
    exp_valid[slot] = tx_valid;
    exp_first[slot] = old_on ? corrected : data;
    exp_second[slot] = new_on ? corrected : data;
    exp_ambiguous[slot] = old_on != new_on;
    if (old_on == new_on) begin
      exp_second[slot] = exp_first[slot];
    end
    if (!tx_valid) begin
      exp_first[slot] = '0;
      exp_second[slot] = '0;
    end
    history = data;
    if (tx_valid && first_in < 0) begin
      first_in = cycle;
    end

    // capture and loopback windows
    foreach (segments[i]) begin
      segments[i].capture(cycle, tx_valid, tx_data);
      claim_fb_write(segments[i]);
      segments[i].feedback(cycle, fb_valid, fb_data);
    end
    for (int i = 0; i < segments.size(); ) begin
      if (cycle >= segments[i].window_end()) begin
        resolve(segments[i]);
        segments.delete(i);
      end else begin
        i = i + 1;
      end
    end
  endfunction

  function automatic bit start_due();
    longint ready;
    if (!check_start_due || core_in_reset || cfg_changing || load_expected || !loaded) begin
      return 1'b0;
    end
    if (!starts_allowed(cfg_old) || seq_hold || hold_history[3:0] != 0) begin
      return 1'b0;
    end
    if (have_last_start) begin
      ready = last_start + later(cfg_old.interval, last_fb_delay + WINDOW_CYCLES);
      if (cycle < ready) begin
        return 1'b0;
      end
    end
    return cycle >= bank_free_upper[next_bank];
  endfunction

  function automatic void timed_checks();
    if (load_expected && cycle > load_hi && !load_late_reported) begin
      fail(CHECK_SEQUENCE, $sformatf("set %0d not active by cycle %0d", load_index, load_hi));
      load_late_reported = 1'b1;
    end
    if (start_due()) begin
      due_count = due_count + 1;
    end else begin
      due_count = 0;
    end
    if (due_count > START_SLACK && !due_reported) begin
      fail(CHECK_SEQUENCE, "no segment start although every start condition holds");
      due_reported = 1'b1;
    end
  endfunction

  // SRAM ENABLE RULE
  // An SRAM may be enabled only for a write or for a read whose word is used. The watches leave the pins
  // of a cycle on its closing edge, and they are judged at the next falling edge.
  function automatic void sram_step();
    longint judged;
    bit reported;
    bit all_reported;
    judged = cycle - 1;
    all_reported = 1'b1;
    for (int ram = 0; ram < SRAMS; ram++) begin
      reported = sram_edges[ram] != sram_edges_seen[ram];
      sram_edges_seen[ram] = sram_edges[ram];
      if (!reported) begin
        all_reported = 1'b0;
        if (sram_judging && sram_required && !sram_missing_reported) begin
          fail(CHECK_SRAM, $sformatf("no watch reports the pins of %s", sram_name(ram)));
          sram_missing_reported = 1'b1;
        end
      end
    end
    if (!sram_judging || !all_reported) begin
      return;
    end
    for (int ram = 0; ram < SRAMS; ram++) begin
      if ($isunknown(sram_ce[ram])) begin
        fail(CHECK_SRAM, $sformatf("%s chip enable unknown in cycle %0d", sram_name(ram), judged));
      end else if (sram_ce[ram]) begin
        sram_enabled_cycles = sram_enabled_cycles + 1;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      judge_bank(bank, judged);
    end
    judge_coef(judged);
  endfunction

  function automatic void arm_pass(dpc_segment segment, longint start_by);
    pass_armed[segment.bank] = 1'b1;
    pass_running[segment.bank] = 1'b0;
    pass_start_by[segment.bank] = start_by;
    pass_offset[segment.bank] = segment.offset;
    pass_decim[segment.bank] = segment.decim;
    pass_step[segment.bank] = 0;
  endfunction

  function automatic void end_pass(int bank);
    pass_armed[bank] = 1'b0;
    pass_running[bank] = 1'b0;
  endfunction

  // window writes, two cycles after the sample
  function automatic void claim_fb_write(dpc_segment segment);
    sram_access_t access;
    if (segment.window_open(cycle) && fb_valid && segment.count < FB_WORDS) begin
      access.ram = SRAM_FB0 + segment.bank;
      access.cycle = cycle + 2;
      access.write = 1'b1;
      access.addr = segment.count;
      fb_writes.push_back(access);
    end
  endfunction

  function automatic void claim_coef(longint access_cycle, bit write, int addr);
    sram_access_t access;
    access.ram = SRAM_COEF;
    access.cycle = access_cycle;
    access.write = write;
    access.addr = addr;
    coef_claims.push_back(access);
  endfunction

  // capture writes, then alignment reads: words w-1 and w of each sample, feedback word k with word w
  function automatic void judge_bank(int bank, longint judged);
    int tx;
    int fb;
    bit tx_write;
    bit tx_read;
    bit fb_allowed;
    int sample;
    int n;
    int expected;
    tx = SRAM_TX0 + bank;
    fb = SRAM_FB0 + bank;
    tx_write = sram_ce[tx] === 1'b1 && sram_we[tx] !== 1'b0;
    tx_read = sram_ce[tx] === 1'b1 && sram_we[tx] === 1'b0;

    if (tx_write && (judged < capture_first[bank] || judged > capture_last[bank] ||
                     sram_addr[tx] !== 8'(judged - capture_first[bank]))) begin
      fail(CHECK_SRAM, $sformatf("%s written in cycle %0d at address %0d outside the capture of a segment on its bank",
                                 sram_name(tx), judged, sram_addr[tx]));
    end

    if (pass_running[bank] && !tx_read) begin
      note($sformatf("alignment of bank %0d ends after %0d reads", bank, pass_step[bank]));
      end_pass(bank);
    end
    if (tx_read && !pass_running[bank]) begin
      if (pass_armed[bank] && judged <= pass_start_by[bank]) begin
        note($sformatf("alignment of bank %0d starts", bank));
        pass_running[bank] = 1'b1;
        pass_step[bank] = 0;
      end else begin
        fail(CHECK_SRAM, $sformatf("%s read in cycle %0d at address %0d with no closed segment of its bank to align",
                                   sram_name(tx), judged, sram_addr[tx]));
      end
    end

    fb_allowed = 1'b0;
    sample = pass_step[bank] / 2;
    if (tx_read && pass_running[bank]) begin
      n = pass_offset[bank] + pass_decim[bank] * sample;
      expected = (pass_step[bank] % 2 == 0) ? (n >>> 3) - 1 : n >>> 3;
      if (n > SEGMENT_SAMPLES - 1) begin
        fail(CHECK_SRAM, $sformatf("%s read in cycle %0d after the last sample of its segment", sram_name(tx), judged));
        end_pass(bank);
      end else if (sram_addr[tx] !== 8'(expected)) begin
        fail(CHECK_SRAM, $sformatf("%s read in cycle %0d at address %0d, where alignment reads %0d",
                                   sram_name(tx), judged, sram_addr[tx], 8'(expected)));
        end_pass(bank);
      end else begin
        fb_allowed = pass_step[bank] % 2 == 1;
        pass_step[bank] = pass_step[bank] + 1;
        if (fb_allowed && n + pass_decim[bank] > SEGMENT_SAMPLES - 1) begin
          note($sformatf("alignment of bank %0d complete after %0d reads", bank, pass_step[bank]));
          end_pass(bank);
        end
      end
    end

    while (fb_writes.size() > 0 && fb_writes[0].cycle < judged) begin
      void'(fb_writes.pop_front());
    end
    if (sram_ce[fb] === 1'b1 && sram_we[fb] !== 1'b0) begin
      if (fb_writes.size() > 0 && fb_writes[0].cycle == judged && fb_writes[0].ram == fb &&
          sram_addr[fb] === 8'(fb_writes[0].addr)) begin
        void'(fb_writes.pop_front());
      end else begin
        fail(CHECK_SRAM, $sformatf("%s written in cycle %0d at address %0d with no feedback sample for it",
                                   sram_name(fb), judged, sram_addr[fb]));
      end
    end else if (sram_ce[fb] === 1'b1 && (!fb_allowed || sram_addr[fb] !== 8'(sample))) begin
      fail(CHECK_SRAM, $sformatf("%s read in cycle %0d at address %0d outside the feedback reads of alignment",
                                 sram_name(fb), judged, sram_addr[fb]));
    end
  endfunction

  // The set change is known only at its swap, so coefficient RAM accesses wait a few cycles for it.
  function automatic void judge_coef(longint judged);
    sram_access_t access;
    if (sram_ce[SRAM_COEF] === 1'b1) begin
      access.ram = SRAM_COEF;
      access.cycle = judged;
      access.write = sram_we[SRAM_COEF] !== 1'b0;
      access.addr = int'(sram_addr[SRAM_COEF]);
      coef_seen.push_back(access);
    end
    while (coef_seen.size() > 0 && coef_seen[0].cycle <= cycle - COEF_JUDGE_DELAY) begin
      judge_coef_access(coef_seen.pop_front());
    end
    while (coef_claims.size() > 0 && coef_claims[0].cycle < cycle - 2 * COEF_JUDGE_DELAY) begin
      void'(coef_claims.pop_front());
    end
    while (ring_commands.size() > 0 && ring_commands[0].deadline < cycle - 2 * COEF_JUDGE_DELAY) begin
      void'(ring_commands.pop_front());
    end
  endfunction

  function automatic void judge_coef_access(sram_access_t access);
    foreach (coef_claims[i]) begin
      if (coef_claims[i].cycle == access.cycle && coef_claims[i].write == access.write &&
          coef_claims[i].addr == access.addr) begin
        coef_claims.delete(i);
        return;
      end
    end
    foreach (ring_commands[i]) begin
      if (ring_commands[i].write == access.write && ring_commands[i].opened <= access.cycle &&
          ring_commands[i].deadline >= access.cycle) begin
        ring_commands.delete(i);
        return;
      end
    end
    fail(CHECK_SRAM, $sformatf("%s enabled in cycle %0d for a %s of address %0d with no set change or ring command for it",
                               sram_name(SRAM_COEF), access.cycle, access.write ? "write" : "read", access.addr));
  endfunction

  function automatic void flush_coef_accesses();
    while (coef_seen.size() > 0) begin
      judge_coef_access(coef_seen.pop_front());
    end
  endfunction

  // A reset that cuts a set change short leaves its write-back or read with no swap to claim it.
  function automatic void sram_cut_sequence();
    if (!load_expected) begin
      return;
    end
    for (int i = 0; i < coef_seen.size(); ) begin
      if (coef_seen[i].cycle >= cycle - SET_CHANGE_CYCLES) begin
        note($sformatf("coefficient RAM access of cycle %0d taken as part of a set change cut by reset", coef_seen[i].cycle));
        coef_seen.delete(i);
      end else begin
        i = i + 1;
      end
    end
  endfunction

  // The first reset reaches the flops on the third edge, and a simulator may also count the clock's fall
  // at time zero as a step, so enables are judged from the fourth reset step on.
  function automatic void sram_reset_effects();
    sram_reset_edges = sram_reset_edges + 1;
    if (sram_reset_edges >= 4) begin
      sram_judging = 1'b1;
    end
    fb_writes.delete();
    for (int b = 0; b < 2; b++) begin
      capture_last[b] = -1;
      if (!pass_running[b]) begin
        pass_armed[b] = 1'b0;
      end
    end
  endfunction

  function automatic void sram_summary();
    if (sram_required && !sram_judging) begin
      fail(CHECK_SRAM, "the core was never reset, so no enable was judged");
    end
    if (!sram_judging || (!sram_required && sram_enabled_cycles == 0)) begin
      $display("run %s seed %0d: SRAM enable rule not checked, because no SRAM watch is bound in this build",
               test_name, seed);
      return;
    end
    flush_coef_accesses();
    $display("run %s seed %0d: SRAM enable rule checked on %0d enabled cycles of %0d SRAMs",
             test_name, seed, sram_enabled_cycles, SRAMS);
  endfunction

  // RING DOMAIN
  always @(negedge ring_clk) begin
    if (bench_ready) begin
      ring_step();
    end
  end

  function automatic void ring_step();
    ring_cycle = ring_cycle + 1;
    if (ring_reset_edge) begin
      ring_reset_effects();
    end
    check_ring_outputs();
    drive_ring_inputs();
  endfunction

  function automatic void ring_reset_effects();
    frame_length = 0;
    if (!ring_in_reset) begin
      note("ring reset");
      ring_in_reset = 1'b1;
      saturation.drop_request();
      copy_clear_from = cycle;
      copy_clear_until = NEVER;
      cfg_ring = config_reset();
      if (!core_in_reset) begin
        cfg_changing = 1'b1;
        cfg_new = cfg_ring;
        cfg_hi = NEVER;
        if (cfg_old.ctrl[0] != cfg_new.ctrl[0]) begin
          enable_switched = 1'b0;
        end
      end
    end
  endfunction

  function automatic void ring_release_effects();
    note("ring leaves reset");
    ring_in_reset = 1'b0;
    copy_clear_until = cycle + STATUS_OLDEST;
    if (cfg_changing && cfg_hi >= NEVER) begin
      cfg_hi = cycle + RESEND_BOUND;
      if (load_expected && load_hi >= NEVER) begin
        load_hi = cfg_hi + SET_CHANGE_CYCLES + SET_CHANGE_WAIT;
      end
    end
  endfunction

  // Done frames are forwarded unchanged, frames for a later node with HOP less one, and the rest with DONE,
  // whole or cut. A header with no address behind it cannot be refused.
  function automatic void check_frame();
    logic [7:0] header;
    logic [7:0] seen;
    int last_checked;
    header = frame_in[0];
    seen = frame_out[0];
    last_checked = 5;
    if (header[6]) begin
      if (seen !== header) begin
        fail(CHECK_RING, $sformatf("header %h of a done frame forwarded as %h", header, seen));
      end
    end else if (header[3:0] != 4'd0) begin
      if (seen !== {header[7:4], header[3:0] - 4'd1}) begin
        fail(CHECK_RING, $sformatf("header %h forwarded as %h, expected HOP less one", header, seen));
      end
    end else begin
      if (seen[7] !== header[7] || seen[6] !== 1'b1 || seen[4] !== header[4] || seen[3:0] !== 4'd0 || (frame_length == 1 && seen[5] !== 1'b0)) begin
        fail(CHECK_RING, $sformatf("header %h of an executed %0d-byte frame forwarded as %h", header, frame_length, seen));
      end
      // read data replace bytes 2 to 5, so a read is checked on its address only
      if (!header[7]) begin
        last_checked = 1;
      end
    end
    for (int i = 1; i < frame_length; i++) begin
      if (i <= last_checked && frame_out[i] !== frame_in[i]) begin
        fail(CHECK_RING, $sformatf("byte %0d of a frame forwarded as %h, sent %h", i, frame_out[i], frame_in[i]));
      end
    end
    reply_frame = {frame_out[5], frame_out[4], frame_out[3], frame_out[2], frame_out[1], frame_out[0]};
    reply_length = frame_length;
    reply_ring = frame_first_ring;
    ring_replies = ring_replies + 1;
    count_frames = count_frames + 1;
  endfunction

  // The byte presented three cycles ago leaves now, if the node was out of reset on all three edges.
  function automatic void check_ring_outputs();
    int q;
    int q1;
    int q2;
    bit expected;
    if (!ring_armed) begin
      if (ring_cycle < 6) begin
        return;
      end
      ring_armed = 1'b1;
    end
    q = int'((ring_cycle - 3) % RECORD);
    q1 = int'((ring_cycle - 2) % RECORD);
    q2 = int'((ring_cycle - 1) % RECORD);
    if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
      fail(CHECK_RESET, "unknown value on a ring output");
    end
    expected = rec_in_valid[q] && rec_functional[q] && rec_functional[q1] && rec_functional[q2];
    if (ring_out_valid !== expected) begin
      fail(CHECK_RING, $sformatf("ring_out_valid %b, expected %b three cycles after the input", ring_out_valid, expected));
    end
    if (!expected) begin
      frame_length = 0;
      return;
    end
    if (frame_length == 0) begin
      frame_first_ring = ring_cycle - 3;
    end
    if (frame_length < 6) begin
      frame_in[frame_length] = rec_in_data[q];
      frame_out[frame_length] = ring_out_data;
    end
    frame_length = frame_length + 1;
    if (!(rec_in_valid[q1] && rec_functional[q1]) || frame_length == 6) begin
      check_frame();
      frame_length = 0;
    end
  endfunction

  function automatic void drive_ring_inputs();
    int slot;
    ring_rst_n = ring_rst_n_request;
    if (queue_valid.size() > 0) begin
      ring_in_valid = queue_valid.pop_front();
      ring_in_data = queue_data.pop_front();
      if (ring_in_valid && (queue_valid.size() == 0 || !queue_valid[0])) begin
        frame_end_ring = ring_cycle;
        frame_action_now();
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random.next());
    end
    slot = int'(ring_cycle % RECORD);
    rec_in_valid[slot] = ring_in_valid;
    rec_in_data[slot] = ring_in_data;
    rec_functional[slot] = ring_sync2;
    if (ring_in_reset && ring_sync2) begin
      ring_release_effects();
    end
  endfunction

  // The core may act on a frame a few cycles after its last byte, so expectations open here.
  function automatic void frame_action_now();
    case (frame_action)
      ACTION_CONFIG: begin
        cfg_ring = cfg_staged;
        config_sent(cycle);
        if (frame_sat_clear) begin
          clear_sent(cycle);
        end
      end
      ACTION_RELOAD: begin
        coef_busy_lo = cycle;
        coef_busy_hi = NEVER;
        if (!core_in_reset && correct_on() && !load_expected) begin
          expect_load_window(cycle + SET_CHANGE_CYCLES, cycle + CONFIG_BOUND + SET_CHANGE_CYCLES + SET_CHANGE_WAIT);
        end
      end
      ACTION_COEF: begin
        coef_busy_lo = cycle;
        coef_busy_hi = NEVER;
      end
      default: begin
      end
    endcase
    frame_action = ACTION_NONE;
    frame_sat_clear = 1'b0;
  endfunction

  // The request rides the next bundle that the ring node launches, which the core takes within
  // CONFIG_BOUND. The core drops it while it is in reset.
  function automatic void clear_sent(longint t);
    if (take_planned >= 0) begin
      saturation.request(take_planned, take_planned, 1'b0, t);
      take_planned = -1;
    end else begin
      saturation.request(t, t + CONFIG_BOUND, core_in_reset || !core_sync2 || ring_in_reset, t);
    end
  endfunction

  function automatic void config_sent(longint t);
    if (core_in_reset) begin
      return;
    end
    if (!cfg_changing) begin
      cfg_changing = 1'b1;
      enable_switched = 1'b0;
    end
    cfg_new = cfg_ring;
    cfg_hi = t + CONFIG_BOUND;
    note($sformatf("configuration ctrl %0d sent, settled by %0d", cfg_new.ctrl, cfg_hi));
    if (cfg_new.ctrl[0] && !cfg_old.ctrl[0] && !load_expected && (!loaded || seq_set_value != active.index)) begin
      expect_load_window(t + SET_CHANGE_CYCLES, cfg_hi + SET_CHANGE_CYCLES + SET_CHANGE_WAIT);
      load_from_take = 1'b1;
    end
  endfunction

  // TIMING UTILITIES
  task automatic core_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Returns so that a request set next is presented in cycle target.
  task automatic core_at(longint target);
    if (cycle >= target) begin
      fail(CHECK_BENCH, $sformatf("cycle %0d already passed", target));
      return;
    end
    while (cycle < target - 1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_start(output longint start);
    int mark;
    mark = starts_seen;
    for (int i = 0; i < 20000 && starts_seen == mark; i++) begin
      @(posedge clk);
    end
    if (starts_seen == mark) begin
      fail(CHECK_SEQUENCE, "no segment start within 20000 cycles");
    end
    start = last_start;
  endtask

  task automatic wait_starts(int count);
    longint start;
    repeat (count) begin
      wait_start(start);
    end
  endtask

  task automatic wait_load();
    for (int i = 0; i < 2000 && load_expected; i++) begin
      @(posedge clk);
    end
    if (load_expected) begin
      fail(CHECK_SEQUENCE, $sformatf("set change to %0d never completed", load_index));
      load_expected = 1'b0;
    end
  endtask

  task automatic wait_quiet();
    bit quiet;
    quiet = 1'b0;
    for (int i = 0; i < 40000 && !quiet; i++) begin
      quiet = segments.size() == 0 && !load_expected && !cfg_changing && cycle >= engine_free_by &&
              (pending.size() == 0 || cycle >= pending_done_by[0]);
      if (!quiet) begin
        @(posedge clk);
      end
    end
    if (!quiet) begin
      fail(CHECK_BENCH, "the core never became quiet");
    end
    ring_wait(30);
  endtask

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    rst_n_request = 1'b0;
    core_wait(length);
    rst_n_request = 1'b1;
  endtask

  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    ring_rst_n_request = 1'b0;
    ring_wait(length);
    ring_rst_n_request = 1'b1;
  endtask

  // RING ACCESS
  task automatic ring_push(logic [47:0] frame, int length);
    ring_command_t command;
    if (length == 6 && frame[7:0] == 8'h80 && frame[15:8] == REG_COEF_CMD && (frame[47:16] == 32'd1 || frame[47:16] == 32'd2)) begin
      command.opened = cycle;
      command.deadline = cycle + COMMAND_BOUND;
      command.write = frame[47:16] == 32'd2;
      ring_commands.push_back(command);
    end
    for (int i = 0; i < length; i++) begin
      queue_data.push_back(frame[8*i +: 8]);
      queue_valid.push_back(1'b1);
    end
    queue_data.push_back(8'h00);
    queue_valid.push_back(1'b0);
  endtask

  task automatic ring_send(input logic [47:0] frame, input int length, output logic [47:0] reply, output bit replied);
    int mark;
    @(posedge ring_clk);
    mark = ring_replies;
    last_push = cycle;
    ring_push(frame, length);
    replied = 1'b0;
    for (int i = 0; i < length + 12 && !replied; i++) begin
      @(posedge ring_clk);
      replied = ring_replies != mark;
    end
    reply = reply_frame;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, output bit refused);
    logic [47:0] reply;
    bit replied;
    ring_send({value, address, 8'h80}, 6, reply, replied);
    refused = 1'b0;
    if (!replied) begin
      fail(CHECK_RING, $sformatf("no reply to the write of register %h", address));
    end else begin
      refused = reply[5];
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] reply;
    bit replied;
    ring_send({32'h0, address, 8'h00}, 6, reply, replied);
    value = reply[47:16];
    if (!replied) begin
      fail(CHECK_RING, $sformatf("no reply to the read of register %h", address));
      value = '0;
    end else if (reply[5]) begin
      fail(CHECK_RING, $sformatf("read of register %h refused", address));
    end else if (address == REG_STATUS) begin
      check_saturated(value, last_push);
    end
  endtask

  // SATURATED against every value that the flag held while the copy that the read returns was taken.
  // A ring reset leaves the copy at zero until its first refresh.
  function automatic void check_saturated(logic [31:0] status, longint sent);
    logic [1:0] allowed;
    longint first;
    longint last;
    first = sent - STATUS_OLDEST;
    last = sent + STATUS_NEWEST;
    allowed = saturation.seen(first, last);
    if (copy_clear_from <= last && copy_clear_until >= first) begin
      allowed[0] = 1'b1;
    end
    count_saturated = count_saturated + 1;
    if (allowed == 2'b11) begin
      count_saturated_either = count_saturated_either + 1;
    end
    if ($isunknown(status[STATUS_SATURATED]) || !allowed[status[STATUS_SATURATED]]) begin
      fail(CHECK_REGISTER, $sformatf("STATUS %h: SATURATED %b, expected %s", status, status[STATUS_SATURATED],
                                     (allowed == 2'b11) ? "either" : (allowed == 2'b10) ? "1" : "0"));
    end
    if (status[7:4] !== 4'b0000 || status[15:14] !== 2'b00) begin
      fail(CHECK_REGISTER, $sformatf("STATUS %h: reserved bits set", status));
    end

    // CFG_PENDING 0 after a clear request means that its bundle has been taken
    if (status[2] === 1'b0) begin
      saturation.taken_by(cycle, sent);
    end
  endfunction

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail(CHECK_REGISTER, $sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic cfg_write(input logic [7:0] address, input int value);
    bit refused;
    cfg_staged = cfg_ring;
    frame_sat_clear = address == REG_CTRL && (value & CTRL_SAT_CLEAR) != 0;
    case (address)
      REG_CTRL:     cfg_staged.ctrl = value & 'h3;
      REG_INTERVAL: cfg_staged.interval = value & 'hFFF;
      REG_FB_DELAY: cfg_staged.fb_delay = value & 'hFF;
      REG_OFFSET:   cfg_staged.offset = value & 'h7FF;
      REG_DECIM:    cfg_staged.decim = value & 'hFF;
      REG_STEP:     cfg_staged.step = value & 'h3F;
      default: begin
      end
    endcase
    frame_action = ACTION_CONFIG;
    reg_write(address, 32'(value), refused);
    if (refused) begin
      fail(CHECK_REGISTER, $sformatf("write of configuration register %h refused", address));
    end
  endtask

  task automatic wait_config();
    logic [31:0] status;
    status = '1;
    for (int i = 0; i < POLLS && status[2]; i++) begin
      reg_read(REG_STATUS, status);
    end
    if (status[2]) begin
      fail(CHECK_REGISTER, "STATUS.CFG_PENDING stays set");
    end
    for (int i = 0; i < 4 * CONFIG_BOUND && cfg_changing; i++) begin
      @(posedge clk);
    end
  endtask

  task automatic configure(int interval, int fb_delay, int offset, int decim, int step);
    cfg_write(REG_INTERVAL, interval);
    cfg_write(REG_FB_DELAY, fb_delay);
    cfg_write(REG_OFFSET, offset);
    cfg_write(REG_DECIM, decim);
    cfg_write(REG_STEP, step);
    wait_config();
  endtask

  task automatic set_ctrl(int value);
    cfg_write(REG_CTRL, value);
    wait_config();
  endtask

  task automatic coef_command(input int command, input int index, output bit refused, output logic [31:0] status);
    bit index_refused;
    reg_write(REG_COEF_INDEX, 32'(index), index_refused);
    frame_action = (command == 3) ? ACTION_RELOAD : ACTION_COEF;
    reg_write(REG_COEF_CMD, 32'(command), refused);
    status = '0;
    if (!refused) begin
      status = 32'h1;
      for (int i = 0; i < POLLS && status[0]; i++) begin
        reg_read(REG_COEF_CMD, status);
      end
      if (status[0] || !status[1] || status[2]) begin
        fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after command %0d, expected DONE", status, command));
      end
    end
    coef_busy_hi = cycle;
  endtask

  task automatic write_words(logic [255:0] word);
    bit refused;
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_COEF_WORD0 + 8'(4 * i), word[32*i +: 32], refused);
    end
  endtask

  task automatic coef_write(int index, logic [255:0] word);
    bit refused;
    logic [31:0] status;
    write_words(word);
    coef_command(2, index, refused, status);
    if (refused) begin
      fail(CHECK_REGISTER, $sformatf("write of set %0d refused", index));
      return;
    end
    ram.write(index, word);
    if (loaded && index == active.index) begin
      active_written = 1'b1;
    end
  endtask

  task automatic coef_read(input int index, output logic [255:0] word);
    bit refused;
    logic [31:0] status;
    coef_command(1, index, refused, status);
    if (refused) begin
      fail(CHECK_REGISTER, $sformatf("read of set %0d refused", index));
    end
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_COEF_WORD0 + 8'(4 * i), word[32*i +: 32]);
    end
  endtask

  task automatic check_set(int index);
    logic [255:0] word;
    logic [255:0] expected;
    expected = ram.word[index];
    coef_read(index, word);
    count_sets = count_sets + 1;
    if (!ram.check(index, word, set_mask(taps))) begin
      fail(CHECK_COEF, $sformatf("set %0d reads %h, expected %h", index, word, expected));
      ram.write(index, word);
    end
  endtask

  task automatic check_sets(int first, int count);
    for (int index = first; index < first + count; index++) begin
      check_set(index);
    end
  endtask

  // Sends a coefficient command and presents seq_set = new_set a few cycles after its last byte.
  task automatic command_during_change(input int command, input int index, input int new_set, input int delay);
    bit refused;
    longint mark;
    logic [31:0] status;
    reg_write(REG_COEF_INDEX, 32'(index), refused);
    mark = frame_end_ring;
    fork
      begin
        frame_action = ACTION_COEF;
        reg_write(REG_COEF_CMD, 32'(command), refused);
      end
      begin
        for (int i = 0; i < 400 && frame_end_ring == mark; i++) begin
          @(posedge clk);
        end
        core_wait(delay);
        seq_set_request = new_set;
      end
    join
    if (refused) begin
      fail(CHECK_REGISTER, $sformatf("command %0d refused", command));
    end
    status = 32'h1;
    for (int i = 0; i < POLLS && status[0]; i++) begin
      reg_read(REG_COEF_CMD, status);
    end
    coef_busy_hi = cycle;
    wait_load();
  endtask

  task automatic reload();
    bit refused;
    logic [31:0] status;
    coef_command(3, seq_set_value, refused, status);
    if (refused) begin
      fail(CHECK_REGISTER, "reload refused");
    end
    wait_load();
  endtask

  function automatic logic [255:0] make_set(int style, int gain);
    dpc_set value;
    logic [255:0] filler;
    value = new();
    value.gain = gain;
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        case (style)
          1: begin
            case (random.range(0, 3))
              0:       value.put(p, k, -524288);
              1:       value.put(p, k, 524287);
              default: value.put(p, k, random.range(-524288, 524287));
            endcase
          end
          2:       value.put(p, k, random.range(-200000, 200000));
          default: value.put(p, k, random.range(-60000, 60000));
        endcase
      end
    end
    filler = {random.next(), random.next(), random.next(), random.next()};
    return value.store(taps, filler);
  endfunction

  task automatic load_sets(int first, int count, int style);
    for (int index = first; index < first + count; index++) begin
      coef_write(index, make_set(style, random.range(GAIN_ONE - 3000, GAIN_ONE + 3000) | 1));
    end
  endtask

  // STATUS AND VOID CAUSE AGAINST THE MODEL
  task automatic check_status();
    logic [31:0] status;
    logic [31:0] cause;
    int written;
    int unwritten;
    int updates;
    int extra;
    int resolved;
    reg_read(REG_STATUS, status);
    reg_read(REG_VOID_CAUSE, cause);
    count_status = count_status + 1;
    if (status[0] !== 1'b1 || status[2] !== 1'b0) begin
      fail(CHECK_REGISTER, $sformatf("STATUS %h: CORE_READY should be 1 and CFG_PENDING 0", status));
    end
    if (status[1] !== loaded || status[13:8] !== 6'(active.index)) begin
      fail(CHECK_REGISTER, $sformatf("STATUS %h: LOADED should be %0d and ACTIVE_SET %0d", status, loaded, active.index));
    end
    written = updates_sure + ((pending.size() > 0) ? 1 : 0);
    unwritten = (pending.size() > 0) ? pending.size() - 1 : 0;
    updates = int'(status[23:16]);
    extra = (updates - written) & 255;
    if (extra > updates_either) begin
      fail(CHECK_REGISTER, $sformatf("STATUS.UPDATES %0d, expected %0d to %0d", updates, written & 255,
                                     (written + updates_either) & 255));
    end else begin
      updates_sure = updates_sure + extra;
      updates_either = 0;
    end
    resolved = started - segments.size() - unwritten;
    if (int'(status[31:24]) != ((resolved - updates) & 255)) begin
      fail(CHECK_REGISTER, $sformatf("STATUS.VOIDS %0d, expected %0d", status[31:24], (resolved - updates) & 255));
    end
    check_void_cause(cause);
  endtask

  function automatic void check_void_cause(logic [31:0] cause);
    case (void_kind)
      VOID_NONE: begin
        if (cause !== 32'd0) begin
          fail(CHECK_REGISTER, $sformatf("VOID_CAUSE %h with no void segment", cause));
        end
      end
      VOID_EXACT: begin
        if (cause !== 32'(void_value)) begin
          fail(CHECK_REGISTER, $sformatf("VOID_CAUSE %h, expected %h", cause, void_value));
        end
      end
      VOID_SET_CHANGE: begin
        if ((cause & (CAUSE_SET_CHANGE | CAUSE_INDEX)) == 0) begin
          fail(CHECK_REGISTER, $sformatf("VOID_CAUSE %h, expected SET_CHANGE", cause));
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic check_void_now();
    logic [31:0] cause;
    ring_wait(30);
    reg_read(REG_VOID_CAUSE, cause);
    check_void_cause(cause);
  endtask

  // COMMON START
  task automatic start_run();
    logic [31:0] id;
    ring_wait(RING_RESET_CYCLES + 2);
    rst_n_request = 1'b1;
    ring_rst_n_request = 1'b1;
    ring_wait(4);
    reg_read(REG_ID, id);
    if (id[31:8] !== ID_BASE[31:8] || id[7:0] < 2 || id[7:0] > 4) begin
      fail(CHECK_REGISTER, $sformatf("ID reads %h", id));
    end else begin
      taps = int'(id[7:0]);
    end
  endtask

  task automatic segment_of_last(output dpc_segment segment);
    segment = segments[segments.size() - 1];
  endtask

  // RUN: WORKLOAD
  // Eight valid samples in every cycle with adaptation on, for the throughput, the latency and the activity for power.
  task automatic run_workload();
    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(0, 4, 0);
    configure(560, 40, 200, 9, 12);
    seq_set_request = 1;
    set_ctrl(3);
    wait_load();
    check_start_due = 1'b1;
    measuring = 1'b1;
    wait_starts(8);
    core_wait(300);
    measuring = 1'b0;
    check_start_due = 1'b0;

    // write-back of the adapted set
    set_ctrl(1);
    wait_quiet();
    check_status();
    seq_set_request = 2;
    wait_load();
    check_set(1);
    check_status();

    $display("FIGURE samples_per_cycle %0.3f", real'(measured_samples) / real'(measured_cycles));
    $display("FIGURE latency_cycles %0d", first_out - first_in);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: MINIMUM INTERVAL
  // Back-to-back segments at D = 9, first with a short loop delay and then with FB_DELAY = 255.
  task automatic run_min_interval();
    start_run();
    tx_style = DATA_FULL;
    load_sets(0, 3, 0);
    configure(1, 8, 3, 9, 14);
    seq_set_request = 0;
    set_ctrl(3);
    wait_load();
    check_start_due = 1'b1;
    wait_starts(6);
    check_start_due = 1'b0;
    set_ctrl(1);
    wait_quiet();
    check_status();
    seq_set_request = 1;
    wait_load();
    check_set(0);

    configure(1, 255, 5, 9, 14);
    tx_style = DATA_EXTREME;
    set_ctrl(3);
    check_start_due = 1'b1;
    wait_starts(6);
    check_start_due = 1'b0;
    set_ctrl(1);
    wait_quiet();
    check_status();
    seq_set_request = 2;
    wait_load();
    check_sets(0, 2);
    check_status();
  endtask

  // RUN: SET CHANGES
  // Set changes with adaptation off, with seq_hold high and right after reset, then reloads and ring writes.
  task automatic run_set_change();
    logic [255:0] word;
    int mark;

    start_run();
    tx_style = DATA_FULL;
    load_sets(0, 8, 0);
    configure(700, 20, 100, 9, 14);
    seq_set_request = 2;
    set_ctrl(1);
    wait_load();
    core_wait(50);

    // first load after a core reset, then a change in the cycle after its swap
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_load();
    seq_set_request = 5;
    wait_load();
    seq_set_request = 6;
    wait_load();

    // adaptation off
    seq_set_request = 3;
    wait_load();
    core_wait(37);
    seq_set_request = 7;
    wait_load();
    core_wait(150);
    seq_set_request = 0;
    wait_load();

    // a change while a sequence runs is taken by a second sequence
    seq_set_request = 1;
    core_wait(3);
    seq_set_request = 4;
    wait_load();
    wait_load();

    // seq_hold high with adaptation on
    seq_hold_request = 1'b1;
    mark = starts_seen;
    set_ctrl(3);
    core_wait(1200);
    seq_set_request = 2;
    wait_load();
    core_wait(11);
    seq_set_request = 6;
    wait_load();
    if (starts_seen != mark) begin
      fail(CHECK_SEQUENCE, "segments started while seq_hold was high");
    end
    seq_hold_request = 1'b0;
    wait_starts(3);

    // reload of the active index loads the stored set, without a write-back
    set_ctrl(1);
    wait_quiet();
    reload();
    check_set(6);

    // a ring write of the active index leaves the active set alone, and a reload then loads it unchanged
    word = make_set(2, GAIN_ONE + 1000);
    coef_write(6, word);
    core_wait(200);
    reload();
    check_set(6);

    // ring write of the active index as a set change away from it starts
    set_ctrl(3);
    wait_starts(2);
    set_ctrl(1);
    wait_quiet();
    word = make_set(0, GAIN_ONE - 500);
    write_words(word);
    command_during_change(2, 6, 3, 1);
    ram.write(6, word);
    check_set(6);

    // ring read of the old index while the sequence writes it back
    set_ctrl(3);
    wait_starts(2);
    set_ctrl(1);
    wait_quiet();
    command_during_change(1, 3, 5, 1);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_COEF_WORD0 + 8'(4 * i), word[32*i +: 32]);
    end
    if (!ram.check(3, word, set_mask(taps))) begin
      fail(CHECK_COEF, $sformatf("set 3 read during its write-back gives %h, expected %h", word, ram.word[3]));
    end

    check_sets(0, 8);
    check_status();
  endtask

  // RUN: SET CHANGES DURING ADAPTATION
  // Set changes during capture, during alignment and around the update, with every stored set read back.
  task automatic run_set_change_adapt();
    longint start;
    longint target;
    longint close;
    dpc_segment segment;
    int next_index;
    int sweep [8] = '{-1, -2, 0, 8, 16, 24, 32, 40};

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(0, 6, 0);
    configure(700, 20, 100, 9, 12);
    seq_set_request = 0;
    set_ctrl(3);
    wait_load();
    next_index = 1;

    for (int step = 0; step < 8; step++) begin
      wait_starts(2);
      wait_start(start);
      segment_of_last(segment);
      close = segment.window_end();
      case (sweep[step])
        -1:      target = start + 100;
        -2:      target = close + 100;
        default: target = close + 2 * segment.aligned_count(taps) + sweep[step];
      endcase
      core_at(target);
      seq_set_request = next_index;
      wait_load();
      check_set(segment.index);
      next_index = (next_index + 1) % 6;
    end

    set_ctrl(1);
    wait_quiet();
    check_status();
    check_sets(0, 6);
  endtask

  // RUN: VOID SEGMENTS
  // Missing and dropped feedback, a transmit gap, an extra sample at D = 15, and invalid DECIM values.
  task automatic run_voids();
    longint start;
    int delta;
    bit used;

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(0, 3, 0);
    configure(600, 16, 64, 9, 14);
    seq_set_request = 0;
    set_ctrl(3);
    wait_load();
    wait_starts(1);

    // fb_valid low for a whole segment
    fb_mute_number = started;
    wait_start(start);
    core_at(start + 16 + WINDOW_CYCLES + 10);
    check_void_now();

    // a transmit gap inside capture
    wait_start(start);
    tx_gap_cycle = start + 77;
    core_at(start + 16 + WINDOW_CYCLES + 10);
    check_void_now();

    // one sample dropped
    fb_drop_number = started;
    fb_drop_k = 37;
    wait_start(start);
    core_at(start + 16 + WINDOW_CYCLES + 10);
    check_void_now();
    wait_starts(1);
    set_ctrl(1);
    wait_quiet();
    check_status();

    // D = 15 from offset 0: 138 samples, beyond the end of the segment too
    configure(600, 16, 0, 15, 14);
    set_ctrl(3);
    wait_starts(2);

    // an extra sample in a cycle between two decimated samples
    delta = 0;
    for (int candidate = 20; candidate < 100 && delta == 0; candidate++) begin
      used = 1'b0;
      for (int k = 0; k < 200; k++) begin
        if ((15 * k) / 8 == candidate) begin
          used = 1'b1;
        end
      end
      if (!used) begin
        delta = candidate;
      end
    end
    fb_extra_number = started;
    fb_extra_delta = delta;
    wait_start(start);
    core_at(start + 16 + WINDOW_CYCLES + 10);
    check_void_now();
    wait_starts(1);
    set_ctrl(1);
    wait_quiet();
    check_status();

    // DECIM even, then odd below 9: no segment starts
    cfg_write(REG_DECIM, 8);
    set_ctrl(3);
    core_wait(1500);
    set_ctrl(1);
    cfg_write(REG_DECIM, 7);
    set_ctrl(3);
    core_wait(1500);
    set_ctrl(1);
    wait_quiet();

    // D = 33 runs again
    configure(600, 16, 64, 33, 14);
    set_ctrl(3);
    wait_starts(3);
    set_ctrl(1);
    wait_quiet();
    check_status();
    seq_set_request = 1;
    wait_load();
    check_sets(0, 3);
    check_status();
  endtask

  // RUN: CORE RESET
  // Core reset alone in mid-traffic at 24 cycles, commands during and after it, and a sweep over a coefficient write.
  task automatic run_core_reset();
    longint start;
    logic [255:0] word;
    logic [255:0] original;
    logic [31:0] status;
    bit refused;
    int index;
    longint mark;
    int completed;
    int abandoned;

    start_run();
    completed = 0;
    abandoned = 0;
    tx_style = DATA_FULL;
    load_sets(0, 14, 0);
    configure(600, 20, 80, 9, 12);
    seq_set_request = 0;
    set_ctrl(3);
    wait_load();
    wait_starts(3);
    original = ram.word[0];

    // reset in mid-segment with seq_set moved during it: no write-back of set 0 after the reset
    wait_start(start);
    core_at(start + 150);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        core_wait(8);
        seq_set_request = 4;
      end
    join
    wait_load();
    wait_starts(2);

    // a long reset: commands refused, configuration kept and sent again
    fork
      core_reset_pulse(400);
      begin
        ring_wait(8);
        reg_read(REG_STATUS, status);
        if (status[0] !== 1'b0) begin
          fail(CHECK_REGISTER, "STATUS.CORE_READY is 1 during a core reset");
        end
        coef_command(1, 3, refused, status);
        if (!refused) begin
          fail(CHECK_REGISTER, "coefficient command accepted during a core reset");
        end
        reg_read(REG_COEF_CMD, status);
        if (status[0] !== 1'b0 || status[2] !== 1'b1) begin
          fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after a refused command", status));
        end
        cfg_write(REG_INTERVAL, 650);
      end
    join
    status = '0;
    for (int i = 0; i < POLLS && !status[0]; i++) begin
      reg_read(REG_STATUS, status);
    end
    coef_command(1, 2, refused, status);
    if (refused) begin
      fail(CHECK_REGISTER, "coefficient command refused right after CORE_READY");
    end
    wait_load();
    wait_starts(2);
    set_ctrl(1);
    wait_quiet();
    check_status();
    if (ram.word[0] !== original) begin
      fail(CHECK_BENCH, "set 0 was written back in the model");
    end
    check_set(0);

    // reset start swept over the cycles of a coefficient write
    for (int delay = 0; delay < 48; delay++) begin
      index = 8 + delay % 6;
      word = make_set(0, GAIN_ONE + delay);
      write_words(word);
      reg_write(REG_COEF_INDEX, 32'(index), refused);
      mark = frame_end_ring;
      fork
        begin
          frame_action = ACTION_COEF;
          reg_write(REG_COEF_CMD, 32'd2, refused);
        end
        begin
          for (int i = 0; i < 400 && frame_end_ring == mark; i++) begin
            @(posedge clk);
          end
          core_wait(delay);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      status = '0;
      for (int i = 0; i < POLLS && !status[0]; i++) begin
        reg_read(REG_STATUS, status);
      end
      reg_read(REG_COEF_CMD, status);
      coef_busy_hi = cycle;
      if (status[0]) begin
        fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h, busy after a core reset", status));
      end
      if (status[1] && !status[2]) begin
        completed = completed + 1;
        ram.write(index, word);
      end else if (status[2]) begin
        abandoned = abandoned + 1;
        ram.write_maybe(index, word);
      end else begin
        fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after a command and a core reset", status));
        ram.write_maybe(index, word);
      end
      wait_load();
      check_set(index);
    end
    $display("core reset sweep: %0d commands completed, %0d abandoned", completed, abandoned);
    check_sets(0, 14);
    check_status();
  endtask

  // RUN: RING RESET
  // Ring reset alone in mid-traffic at 8 cycles, a frame in the first cycle after it, and a sweep over a coefficient write.
  task automatic run_ring_reset();
    longint start;
    logic [255:0] word;
    bit refused;
    int index;
    int landed;

    start_run();
    landed = 0;
    tx_style = DATA_SIGNAL;
    load_sets(0, 12, 0);
    configure(600, 20, 80, 9, 12);
    seq_set_request = 0;
    set_ctrl(3);
    wait_load();
    wait_starts(2);

    // mid-segment, then a read whose first byte meets the third edge after the release
    wait_start(start);
    core_at(start + 100);
    ring_reset_pulse(RING_RESET_CYCLES);
    @(posedge ring_clk);
    expect_register(REG_ID, ID_BASE + 32'(taps));
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_INTERVAL, 32'h400);
    expect_register(REG_FB_DELAY, 32'h0);
    expect_register(REG_OFFSET, 32'h0);
    expect_register(REG_DECIM, 32'h9);
    expect_register(REG_STEP, 32'h10);
    expect_register(REG_COEF_INDEX, 32'h0);
    expect_register(REG_COEF_CMD, 32'h0);
    for (int i = 0; i < 8; i++) begin
      expect_register(REG_COEF_WORD0 + 8'(4 * i), 32'h0);
    end
    wait_config();
    wait_quiet();
    check_status();

    // frames during a ring reset are ignored and not forwarded
    fork
      ring_reset_pulse(20);
      begin
        ring_wait(4);
        ring_push({32'h0000_0123, REG_INTERVAL, 8'h80}, 6);
        ring_wait(8);
      end
    join
    ring_wait(2);
    expect_register(REG_INTERVAL, 32'h400);
    wait_config();

    // configuration again, correction comes back without a set change
    configure(600, 20, 80, 9, 12);
    set_ctrl(3);
    wait_starts(2);
    set_ctrl(1);
    wait_quiet();
    check_status();

    // reset start swept over the ring cycles of a coefficient write, from its first byte on
    for (int delay = 0; delay < 20; delay++) begin
      index = 6 + delay % 6;
      word = make_set(0, GAIN_ONE - delay);
      write_words(word);
      reg_write(REG_COEF_INDEX, 32'(index), refused);
      @(posedge ring_clk);
      frame_action = ACTION_COEF;
      ring_push({32'd2, REG_COEF_CMD, 8'h80}, 6);
      ring_wait(delay);
      if (delay < 6) begin
        frame_action = ACTION_NONE;
      end
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_wait(2);
      expect_register(REG_COEF_CMD, 32'h0);
      coef_busy_hi = cycle + CONFIG_BOUND;
      ram.write_maybe(index, word);
      set_ctrl(1);
      check_set(index);
      if (ram.word[index] === word) begin
        landed = landed + 1;
      end
    end
    $display("ring reset sweep: %0d of 20 writes reached the RAM", landed);
    check_sets(0, 12);
    check_status();
  endtask

  // RUN: BOTH RESETS
  // Both resets together in mid-traffic, released together and in either order.
  task automatic run_both_resets();
    longint start;
    logic [255:0] original;
    int core_length [3] = '{CORE_RESET_CYCLES, 80, CORE_RESET_CYCLES};
    int ring_length [3] = '{RING_RESET_CYCLES, RING_RESET_CYCLES, 30};

    start_run();
    tx_style = DATA_EXTREME;
    load_sets(0, 6, 0);
    for (int round = 0; round < 3; round++) begin
      configure(600, 20, 80, 9, 12);
      seq_set_request = round;
      set_ctrl(3);
      wait_load();
      wait_starts(2);
      original = ram.word[round];
      wait_start(start);
      core_at(start + 60 + 50 * round);
      fork
        core_reset_pulse(core_length[round]);
        ring_reset_pulse(ring_length[round]);
      join
      @(posedge ring_clk);
      expect_register(REG_CTRL, 32'h0);
      wait_config();
      wait_quiet();
      check_status();
      check_set(round);
      if (ram.word[round] !== original) begin
        fail(CHECK_BENCH, "a set was written back in the model after both resets");
      end
    end
    check_sets(0, 6);
  endtask

  // RUN: CONFIGURATION AND RING
  // Register map, forwarding, refused commands, settings written mid-segment, seq_hold with an update waiting and STEP limits.
  task automatic run_config();
    logic [31:0] value;
    logic [47:0] reply;
    bit replied;
    bit refused;
    longint start;
    int mark;
    logic [255:0] word;
    logic [7:0] unmapped [7] = '{8'h2C, 8'h30, 8'h3C, 8'h41, 8'h5E, 8'h60, 8'hFC};

    start_run();
    tx_style = DATA_FULL;
    wait_config();

    // reset values and field widths
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_INTERVAL, 32'h400);
    expect_register(REG_DECIM, 32'h9);
    expect_register(REG_STEP, 32'h10);
    expect_register(REG_STATUS, 32'h1);
    expect_register(REG_VOID_CAUSE, 32'h0);
    cfg_write(REG_CTRL, 32'hFFFF_FFFC);
    cfg_write(REG_INTERVAL, 32'hFFFF_FFFF);
    cfg_write(REG_FB_DELAY, 32'hFFFF_FFFF);
    cfg_write(REG_OFFSET, 32'hFFFF_FFFF);
    cfg_write(REG_DECIM, 32'hFFFF_FFFF);
    cfg_write(REG_STEP, 32'hFFFF_FFFF);
    reg_write(REG_COEF_INDEX, 32'hFFFF_FFFF, refused);
    reg_write(REG_ID, 32'h1234_5678, refused);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, refused);
    reg_write(REG_VOID_CAUSE, 32'hFFFF_FFFF, refused);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_INTERVAL, 32'hFFF);
    expect_register(REG_FB_DELAY, 32'hFF);
    expect_register(REG_OFFSET, 32'h7FF);
    expect_register(REG_DECIM, 32'hFF);
    expect_register(REG_STEP, 32'h3F);
    expect_register(REG_COEF_INDEX, 32'h3F);
    expect_register(REG_ID, ID_BASE + 32'(taps));
    expect_register(REG_VOID_CAUSE, 32'h0);
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_COEF_WORD0 + 8'(4 * i), 32'hA5A5_0000 + 32'(i), refused);
      expect_register(REG_COEF_WORD0 + 8'(4 * i), 32'hA5A5_0000 + 32'(i));
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, refused);
      expect_register(unmapped[i], 32'h0);
    end
    wait_config();

    // frames for other nodes, done frames and short frames are not executed
    ring_send({32'h0000_0003, REG_CTRL, 8'h82}, 6, reply, replied);
    ring_send({32'h0000_0003, REG_CTRL, 8'h8F}, 6, reply, replied);
    ring_send({32'h0000_0000, REG_CTRL, 8'h01}, 6, reply, replied);
    ring_send({32'h0000_0123, REG_INTERVAL, 8'hC0}, 6, reply, replied);
    ring_send({32'h0000_0123, REG_INTERVAL, 8'h80}, 4, reply, replied);
    ring_send({32'h0000_0123, REG_INTERVAL, 8'h80}, 5, reply, replied);
    ring_send({32'h0000_0123, REG_INTERVAL, 8'h80}, 1, reply, replied);
    ring_send({32'h0000_0000, REG_ID, 8'h00}, 3, reply, replied);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_INTERVAL, 32'hFFF);

    // a second command right behind the first is refused
    reg_write(REG_COEF_INDEX, 32'd0, refused);
    word = make_set(0, GAIN_ONE);
    write_words(word);
    @(posedge ring_clk);
    mark = ring_replies;
    frame_action = ACTION_COEF;
    ring_push({32'd2, REG_COEF_CMD, 8'h80}, 6);
    ring_push({32'd1, REG_COEF_CMD, 8'h80}, 6);
    for (int i = 0; i < 40 && ring_replies < mark + 2; i++) begin
      @(posedge ring_clk);
    end
    if (ring_replies < mark + 2 || reply_frame[5] !== 1'b1) begin
      fail(CHECK_RING, "a command behind a busy command was not refused");
    end
    value = 32'h1;
    for (int i = 0; i < POLLS && value[0]; i++) begin
      reg_read(REG_COEF_CMD, value);
    end
    coef_busy_hi = cycle;
    if (value[2] !== 1'b1) begin
      fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after a refused command", value));
    end
    ram.write(0, word);
    check_set(0);

    // an unaligned address inside the window is unmapped, so a busy command does not lock it
    @(posedge ring_clk);
    mark = ring_replies;
    frame_action = ACTION_COEF;
    ring_push({32'd2, REG_COEF_CMD, 8'h80}, 6);
    ring_push({32'hFFFF_FFFF, 8'h41, 8'h80}, 6);
    for (int i = 0; i < 40 && ring_replies < mark + 2; i++) begin
      @(posedge ring_clk);
    end
    if (ring_replies < mark + 2 || reply_frame[5] !== 1'b0) begin
      fail(CHECK_RING, "a write to an unaligned window address was refused during a command");
    end
    value = 32'h1;
    for (int i = 0; i < POLLS && value[0]; i++) begin
      reg_read(REG_COEF_CMD, value);
    end
    coef_busy_hi = cycle;
    check_set(0);
    expect_register(8'h41, 32'h0);

    // sets and adaptation
    load_sets(0, 4, 0);
    configure(700, 20, 60, 9, 14);
    seq_set_request = 0;
    set_ctrl(3);
    wait_load();
    wait_starts(2);

    // settings written mid-segment apply from the next segment
    wait_start(start);
    core_at(start + 40);
    cfg_write(REG_OFFSET, 150);
    cfg_write(REG_STEP, 10);
    cfg_write(REG_FB_DELAY, 30);
    cfg_write(REG_DECIM, 11);
    cfg_write(REG_INTERVAL, 720);
    wait_config();
    wait_starts(3);

    // clearing ADAPT_EN mid-segment stops new starts only
    wait_start(start);
    core_at(start + 60);
    cfg_write(REG_CTRL, 1);
    wait_config();
    wait_quiet();
    check_status();
    set_ctrl(3);
    wait_starts(2);

    // seq_hold with an update waiting for the shadow, from back-to-back segments
    set_ctrl(1);
    wait_quiet();
    configure(1, 20, 60, 9, 14);
    set_ctrl(3);
    wait_start(start);
    wait_start(start);
    seq_hold_request = 1'b1;
    wait_quiet();
    check_status();
    if (pending.size() != 2) begin
      fail(CHECK_BENCH, $sformatf("%0d updates waiting, the run needs 2", pending.size()));
    end
    seq_hold_request = 1'b0;
    wait_starts(3);

    // STEP 0 saturates, STEP above 39 acts as 39
    set_ctrl(1);
    wait_quiet();
    cfg_write(REG_STEP, 0);
    set_ctrl(3);
    wait_starts(3);
    set_ctrl(1);
    wait_quiet();
    cfg_write(REG_STEP, 45);
    set_ctrl(3);
    wait_starts(3);
    set_ctrl(1);
    wait_quiet();
    check_status();
    seq_set_request = 1;
    wait_load();
    check_sets(0, 4);
    check_status();
  endtask

  // RUN: RING NODE
  // Cut frames, one-byte frames above all, and reads of STATUS and VOID_CAUSE back to back as the core
  // enters reset.
  localparam int READ_RESETS = 10;
  localparam int READS_OVER_RESET = 8;
  localparam int AIM_READ = 2;
  localparam realtime SAME_TIME_NS = 0.0005;

  realtime ring_edge_time [RECORD];

  always @(posedge ring_clk) begin
    ring_edge_time[ring_cycle % RECORD] = $realtime;
  end

  // Sends the first length bytes of frame, with idle on ring_in_data in the low cycle behind them, and
  // checks every byte that leaves.
  task automatic cut_frame(input logic [47:0] frame, input int length, input logic [7:0] idle, input logic [47:0] expected);
    int mark;
    @(posedge ring_clk);
    mark = ring_replies;
    for (int i = 0; i < length; i++) begin
      queue_data.push_back(frame[8*i +: 8]);
      queue_valid.push_back(1'b1);
    end
    queue_data.push_back(idle);
    queue_valid.push_back(1'b0);
    for (int i = 0; i < length + 12 && ring_replies == mark; i++) begin
      @(posedge ring_clk);
    end
    if (ring_replies == mark || reply_length != length) begin
      fail(CHECK_RING, $sformatf("no %0d-byte reply to a %0d-byte frame with header %h", length, length, frame[7:0]));
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (reply_frame[8*i +: 8] !== expected[8*i +: 8]) begin
        fail(CHECK_RING, $sformatf("%0d-byte frame with header %h: byte %0d left as %h, expected %h", length, frame[7:0], i,
                                   reply_frame[8*i +: 8], expected[8*i +: 8]));
      end
    end
  endtask

  // A read of ID and, with no idle cycle between, a one-byte frame.
  task automatic byte_behind_frame(input logic [7:0] header, input logic [7:0] expected);
    logic [47:0] frame;
    logic [47:0] first;
    int mark;
    frame = {32'hFFFF_FFFF, REG_ID, 8'h00};
    first = '0;
    @(posedge ring_clk);
    mark = ring_replies;
    for (int i = 0; i < 6; i++) begin
      queue_data.push_back(frame[8*i +: 8]);
      queue_valid.push_back(1'b1);
    end
    queue_data.push_back(header);
    queue_valid.push_back(1'b1);
    queue_data.push_back(8'h00);
    queue_valid.push_back(1'b0);
    for (int i = 0; i < 24 && ring_replies < mark + 2; i++) begin
      @(posedge ring_clk);
      if (ring_replies == mark + 1) begin
        first = reply_frame;
      end
    end
    if (first !== {ID_BASE + 32'(taps), REG_ID, 8'h40}) begin
      fail(CHECK_RING, $sformatf("a read of ID with a byte behind it came back as %h", first));
    end
    if (ring_replies < mark + 2 || reply_length != 1 || reply_frame[7:0] !== expected) begin
      fail(CHECK_RING, $sformatf("one-byte header %h behind a whole frame left as %h, expected %h", header, reply_frame[7:0], expected));
    end
  endtask

  task automatic ring_cut_frames();
    logic [7:0] one_byte [14] = '{8'h00, 8'h80, 8'h02, 8'h83, 8'h01, 8'h8F, 8'h10, 8'h20, 8'hA2, 8'h40, 8'hC0, 8'hC5, 8'h60, 8'h4F};
    logic [7:0] one_byte_out [14] = '{8'h40, 8'hC0, 8'h01, 8'h82, 8'h00, 8'h8E, 8'h50, 8'h40, 8'hA1, 8'h40, 8'hC0, 8'hC5, 8'h60, 8'h4F};
    logic [47:0] tail = {8'h83, 8'h02, 8'h80, 8'h00, REG_COEF_WORD0, 8'h80};
    logic [47:0] tail_out [7] = '{48'h0, 48'h82, 48'h8301, 48'h83_02C0, 48'h0000_8040, 48'h83_0280_0040, 48'h8302_8000_40C0};
    bit tail_seen [7];
    logic [7:0] header;
    logic [31:0] id;
    logic [31:0] value;
    bit refused;
    int mark;

    id = ID_BASE + 32'(taps);

    // one byte, then ring_in_valid low
    foreach (one_byte[i]) begin
      cut_frame({40'h0, one_byte[i]}, 1, 8'h00, {40'h0, one_byte_out[i]});
    end
    for (int i = 0; i < 4; i++) begin
      byte_behind_frame(one_byte[i], one_byte_out[i]);
    end

    // frames cut after 2 to 5 bytes
    for (int length = 2; length <= 5; length++) begin
      cut_frame({32'hFFFF_FFFF, REG_ID, 8'h00}, length, 8'h00, {id, REG_ID, 8'h40});
      cut_frame({32'h0000_0003, REG_CTRL, 8'h02}, length, 8'h00, {32'h0000_0003, REG_CTRL, 8'h01});
      cut_frame({32'h0000_0123, REG_INTERVAL, 8'h80}, length, 8'h00, {32'h0000_0123, REG_INTERVAL, 8'hC0});
      cut_frame({32'h0000_0123, REG_INTERVAL, 8'h83}, length, 8'h00, {32'h0000_0123, REG_INTERVAL, 8'h82});
      cut_frame({32'h0000_0001, REG_COEF_CMD, 8'h80}, length, 8'h00, {32'h0000_0001, REG_COEF_CMD, 8'hC0});
      cut_frame({32'h0000_0003, REG_CTRL, 8'hC3}, length, 8'h00, {32'h0000_0003, REG_CTRL, 8'hC3});
    end
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_INTERVAL, 32'h400);
    expect_register(REG_COEF_CMD, 32'h0);

    // one-byte write header in a core reset
    // The idle byte behind it is the COEF_CMD address, which the node refuses while the core is in reset,
    // so a header that took it as its address would leave with REFUSED.
    fork
      core_reset_pulse(200);
      begin
        ring_wait(8);
        reg_read(REG_STATUS, value);
        if (value !== 32'h4) begin
          fail(CHECK_REGISTER, $sformatf("STATUS %h during a core reset, expected 00000004", value));
        end
        cut_frame({40'h0, 8'h80}, 1, REG_COEF_CMD, {40'h0, 8'hC0});
        reg_read(REG_STATUS, value);
        if (value[0] !== 1'b0) begin
          fail(CHECK_BENCH, "the core left reset before the one-byte frame had passed");
        end
      end
    join
    wait_config();

    // tails of a frame that the node's own ring reset cut at the front
    for (int shift = 3; shift < 14; shift++) begin
      mark = ring_replies;
      fork
        ring_reset_pulse(RING_RESET_CYCLES);
        begin
          ring_wait(shift);
          ring_push(tail, 6);
        end
      join
      ring_wait(16);
      if (ring_replies != mark) begin
        tail_seen[reply_length] = 1'b1;
        for (int i = 0; i < reply_length; i++) begin
          if (reply_frame[8*i +: 8] !== tail_out[reply_length][8*i +: 8]) begin
            fail(CHECK_RING, $sformatf("%0d-byte tail after a ring reset: byte %0d left as %h, expected %h", reply_length, i,
                                       reply_frame[8*i +: 8], tail_out[reply_length][8*i +: 8]));
          end
        end
      end
    end
    for (int length = 1; length <= 5; length++) begin
      if (!tail_seen[length]) begin
        fail(CHECK_BENCH, $sformatf("no %0d-byte tail came through after a ring reset", length));
      end
    end
    wait_config();

    // one-byte write header behind a command
    // Its idle byte is a window address, locked while the command runs. The COEF_INDEX write behind it must
    // be refused, which shows that the command was still busy.
    saturation_setup();
    reg_write(REG_COEF_INDEX, 32'd0, refused);
    @(posedge ring_clk);
    mark = ring_replies;
    frame_action = ACTION_COEF;
    ring_push({32'd1, REG_COEF_CMD, 8'h80}, 6);
    queue_data.push_back(8'h80);
    queue_valid.push_back(1'b1);
    queue_data.push_back(REG_COEF_WORD0);
    queue_valid.push_back(1'b0);
    ring_push({32'd5, REG_COEF_INDEX, 8'h80}, 6);
    header = '0;
    for (int i = 0; i < 40 && ring_replies < mark + 3; i++) begin
      @(posedge ring_clk);
      if (ring_replies == mark + 2 && reply_length == 1) begin
        header = reply_frame[7:0];
      end
    end
    if (header !== 8'hC0) begin
      fail(CHECK_RING, $sformatf("a one-byte write header behind a command left as %h, expected c0", header));
    end
    if (ring_replies < mark + 3 || reply_frame[5] !== 1'b1) begin
      fail(CHECK_BENCH, "the command was not busy while the one-byte frame passed");
    end
    value = 32'h1;
    for (int i = 0; i < POLLS && value[0]; i++) begin
      reg_read(REG_COEF_CMD, value);
    end
    coef_busy_hi = cycle;
    if (value !== 32'h2) begin
      fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after a read command, expected DONE", value));
    end
  endtask

  // The ring edges on which the node's synchronizer can first show the core-ready flag low, if the flag
  // fell at time fall: the second edge after the fall, or one earlier if an edge met the fall.
  function automatic void ready_low_edges(realtime fall, output longint first, output longint last);
    longint after;
    after = ring_cycle - 1;
    while (ring_edge_time[(after - 1) % RECORD] > fall + SAME_TIME_NS) begin
      after = after - 1;
    end
    last = after + 1;
    first = (ring_edge_time[(after - 1) % RECORD] >= fall - SAME_TIME_NS) ? after : after + 1;
  endfunction

  // Reads one register back to back over a core reset whose pin falls delay ring cycles after the first
  // read. A read is sampled as its header leaves, with the flag as the synchronizer showed it after the
  // edge that took the header into the middle stage. Returns whether a read met the first ring cycle with
  // the flag low, and how many ring cycles the header of read AIM_READ came after that cycle.
  task automatic reads_over_reset(input logic [7:0] address, input int delay, input logic [31:0] earlier, output bit hit,
                                  output int aim_late);
    logic [31:0] value [READS_OVER_RESET];
    longint header [READS_OVER_RESET];
    realtime fall;
    longint low_first;
    longint low_last;

    fork
      for (int i = 0; i < READS_OVER_RESET; i++) begin
        reg_read(address, value[i]);
        header[i] = reply_ring;
      end
      begin
        ring_wait(delay);
        core_reset_pulse(CORE_RESET_SLOW);
      end
      begin
        @(negedge rst_n);
        repeat (3) @(posedge clk);
        fall = $realtime;
        ring_wait(3);
        ready_low_edges(fall, low_first, low_last);
      end
    join

    hit = 1'b0;
    aim_late = int'(header[AIM_READ] - (low_last - 1));
    for (int i = 0; i < READS_OVER_RESET; i++) begin
      if (header[i] == low_last - 1 && low_first == low_last) begin
        hit = 1'b1;
      end
      if (address == REG_STATUS) begin
        if (value[i][0] === 1'b0 && value[i] !== 32'h4) begin
          fail(CHECK_REGISTER, $sformatf("STATUS %h with CORE_READY 0 as the core enters reset, expected 00000004", value[i]));
        end
        if (header[i] <= low_first - 2 && value[i] !== earlier) begin
          fail(CHECK_REGISTER, $sformatf("STATUS %h before the core reset, expected %h", value[i], earlier));
        end
        if (header[i] >= low_last - 1 && value[i][0] === 1'b1 && value[i][STATUS_SATURATED] !== 1'b0) begin
          fail(CHECK_REGISTER, $sformatf("STATUS %h after a core reset: SATURATED set", value[i]));
        end
        if ((header[i] <= low_first - 2 && value[i][0] !== 1'b1) || (header[i] == low_last - 1 && value[i][0] !== 1'b0)) begin
          fail(CHECK_BENCH, $sformatf("STATUS %h with its header in ring cycle %0d disagrees with the flag seen low from edge %0d",
                                      value[i], header[i], low_last));
        end
      end else begin
        if (header[i] <= low_first - 2 && value[i] !== earlier) begin
          fail(CHECK_REGISTER, $sformatf("VOID_CAUSE %h before the core reset, expected %h", value[i], earlier));
        end
        if (header[i] >= low_last - 1 && value[i] !== 32'h0) begin
          fail(CHECK_REGISTER, $sformatf("VOID_CAUSE %h with the core in reset or after it, expected 0", value[i]));
        end
      end
    end
  endtask

  task automatic ring_reads_over_reset();
    logic [7:0] address;
    logic [31:0] status;
    logic [31:0] cause;
    longint start;
    bit hit;
    int status_hits;
    int cause_hits;
    int delay;
    int aim_late;
    int shift;

    status_hits = 0;
    cause_hits = 0;
    delay = 12;
    coef_write(7, saturation_set());
    seq_set_request = 7;
    wait_load();
    configure(1000, 16, 64, 9, 14);

    for (int trial = 0; trial < 2 * READ_RESETS; trial++) begin
      address = (trial < READ_RESETS) ? REG_STATUS : REG_VOID_CAUSE;

      // a segment voided by a transmit gap, then a clip
      set_ctrl(3);
      wait_start(start);
      tx_gap_cycle = start + 77;
      core_at(start + 16 + WINDOW_CYCLES + 10);
      check_void_now();
      set_ctrl(1);
      wait_quiet();
      script(1'b1, lane_word(trial % LANES, 16'h7FFF));
      script_wait();
      expect_saturated(1'b1, "a clip");
      check_status();
      reg_read(REG_STATUS, status);
      reg_read(REG_VOID_CAUSE, cause);
      if (status[13:8] !== 6'd7 || status[3:0] !== 4'b1011 || status[31:24] == 8'd0 || cause == 32'd0) begin
        fail(CHECK_BENCH, $sformatf("STATUS %h and VOID_CAUSE %h before the reset, the run needs set 7, SATURATED and a void", status, cause));
      end

      // Each run moves the reset by what the last one measured, so that the header of read AIM_READ leaves
      // in the last ring cycle with the flag seen high, the first with it low, or the one after.
      reads_over_reset(address, delay, (address == REG_STATUS) ? status : cause, hit, aim_late);
      shift = (trial + 1) % 3 - 1;
      delay = delay + aim_late + shift;
      if (delay < 0 || delay > 40) begin
        delay = 12;
      end
      if (hit) begin
        if (address == REG_STATUS) begin
          status_hits = status_hits + 1;
        end else begin
          cause_hits = cause_hits + 1;
        end
      end
      wait_load();
      wait_config();
    end
    $display("ring node run: %0d of %0d resets under STATUS reads and %0d of %0d under VOID_CAUSE reads had a read in the first ring cycle with the core-ready flag seen low",
             status_hits, READ_RESETS, cause_hits, READ_RESETS);
    if (status_hits == 0 || cause_hits == 0) begin
      fail(CHECK_BENCH, "no read met the first ring cycle with the core-ready flag seen low");
    end
  endtask

  task automatic run_ring_node();
    start_run();
    wait_config();
    ring_cut_frames();
    ring_reads_over_reset();
    check_status();
  endtask

  // RUN: RANDOM
  // Random settings, set changes, seq_hold pulses and lost samples, from the run's seed.
  task automatic run_random();
    int decim;
    int fb_delay;
    int offset;
    int step;
    int interval;
    longint start;

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(0, 8, random.range(0, 2));
    seq_set_request = random.range(0, 7);
    for (int round = 0; round < 6; round++) begin
      decim = 2 * random.range(4, 31) + 1;
      if (random.chance(20)) begin
        decim = 2 * random.range(4, 127) + 1;
      end
      fb_delay = random.range(6, 255);
      offset = random.range(0, (8 * (fb_delay - 6) < 2047) ? 8 * (fb_delay - 6) : 2047);
      step = random.range(8, 18);
      if (random.chance(15)) begin
        step = random.chance(50) ? 0 : random.range(40, 63);
      end
      interval = random.range(0, 900);
      tx_style = random.range(0, 2);
      tx_gap_permille = random.chance(20) ? 1 : 0;
      configure(interval, fb_delay, offset, decim, step);
      set_ctrl(round == 0 ? 1 : 3);
      if (round == 0) begin
        wait_load();
        set_ctrl(3);
      end
      for (int event_number = 0; event_number < 4; event_number++) begin
        wait_start(start);
        case (random.range(0, 5))
          0: begin
            core_wait(random.range(1, 700));
            seq_set_request = random.range(0, 7);
          end
          1: begin
            core_wait(random.range(1, 300));
            seq_hold_request = 1'b1;
            core_wait(random.range(1, 900));
            seq_hold_request = 1'b0;
          end
          2: begin
            fb_drop_number = started;
            fb_drop_k = random.range(0, 40);
          end
          default: begin
          end
        endcase
      end
      tx_gap_permille = 0;
      set_ctrl(1);
      wait_quiet();
      check_status();
    end
    check_sets(0, 8);
  endtask

  // SEQUENCING EVENTS AGAINST A RUN'S INTENT
  function automatic string event_list(longint base, longint cycles [$], int sets [$]);
    string text;
    text = "";
    foreach (cycles[i]) begin
      text = {text, (i > 0) ? ", " : "", $sformatf("t+%0d", cycles[i] - base)};
      if (i < sets.size()) begin
        text = {text, $sformatf(" (set %0d)", sets[i])};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // The swaps since mark, with the set that each made active, against the expected ones. Cycles are shown from base.
  function automatic void expect_swaps(string what, int mark, longint base, longint cycles [$], int sets [$]);
    longint seen_cycles [$];
    int seen_sets [$];
    bit same;
    for (int i = mark; i < swap_cycles.size(); i++) begin
      seen_cycles.push_back(swap_cycles[i]);
      seen_sets.push_back(swap_sets[i]);
    end
    same = seen_cycles.size() == cycles.size();
    foreach (cycles[i]) begin
      if (same && (seen_cycles[i] != cycles[i] || seen_sets[i] != sets[i])) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail(CHECK_SEQUENCE, $sformatf("%s: seq_swap in %s, expected in %s", what, event_list(base, seen_cycles, seen_sets),
                                     event_list(base, cycles, sets)));
    end
  endfunction

  // Waits up to count cycles for dac_data to show a take of CORRECT_EN other than previous.
  task automatic wait_take(input longint previous, input int count, input string what);
    for (int i = 0; i < count && last_take == previous; i++) begin
      @(posedge clk);
    end
    if (last_take == previous) begin
      fail(CHECK_BENCH, $sformatf("the take of %s was not seen at dac_data", what));
    end
  endtask

  // STATUS.UPDATES, STATUS.VOIDS and VOID_CAUSE, with a check of the rest against the model.
  task automatic read_counts(output int updates, output int voids, output int cause);
    logic [31:0] status;
    logic [31:0] value;
    check_status();
    reg_read(REG_STATUS, status);
    reg_read(REG_VOID_CAUSE, value);
    updates = int'(status[23:16]);
    voids = int'(status[31:24]);
    cause = int'(value);
  endtask

  task automatic expect_counts(string what, int updates, int voids, int cause);
    int seen_updates;
    int seen_voids;
    int seen_cause;
    read_counts(seen_updates, seen_voids, seen_cause);
    if (seen_updates != (updates & 255) || seen_voids != (voids & 255) || seen_cause != cause) begin
      fail(CHECK_REGISTER, $sformatf("%s: UPDATES %0d, VOIDS %0d, VOID_CAUSE %h, expected %0d, %0d, %h", what, seen_updates,
                                     seen_voids, seen_cause, updates & 255, voids & 255, cause));
    end
  endtask

  // A CTRL frame whose first byte goes out in ring cycle first_byte.
  task automatic ctrl_at(longint first_byte, int value);
    if (ring_cycle >= first_byte - 2) begin
      fail(CHECK_BENCH, $sformatf("ring cycle %0d already passed", first_byte));
    end
    while (ring_cycle < first_byte - 2) begin
      @(posedge ring_clk);
    end
    cfg_write(REG_CTRL, value);
  endtask

  // Ring cycles after which the ring edges meet the core edges at the same phase again, 909 at 909 ps and 1 at 800 ps.
  // A real converts to an integer rounded to the nearest.
  function automatic int phase_ring_cycles();
    longint core_ps;
    longint ring_ps;
    core_ps = longint'(clk_period_ns * 1000.0);
    ring_ps = longint'(RING_PERIOD_NS * 1000.0);
    for (int n = 1; n <= 4000; n++) begin
      if ((longint'(n) * ring_ps) % core_ps == 0) begin
        return n;
      end
    end
    return 0;
  endfunction

  // Polls COEF_CMD after a command until BUSY falls, and returns the number of reads.
  task automatic command_reads(input int command, input int index, output int reads, output logic [31:0] status);
    bit refused;
    reg_write(REG_COEF_INDEX, 32'(index), refused);
    frame_action = ACTION_COEF;
    reg_write(REG_COEF_CMD, 32'(command), refused);
    if (refused) begin
      fail(CHECK_REGISTER, $sformatf("command %0d refused", command));
    end
    status = 32'h1;
    reads = 0;
    while (reads < POLLS && status[0]) begin
      reg_read(REG_COEF_CMD, status);
      reads = reads + 1;
    end
    coef_busy_hi = cycle;
  endtask

  // RUN: SET-CHANGE TIMING
  // Changes of seq_set while a sequence runs, undone before it ends or kept, and a ring command while seq_set
  // changes in every cycle or every seventh.
  task automatic run_set_change_timing();
    longint t;
    int mark;
    int first;
    int second;
    int reads;
    int reference;
    int periods [2] = '{1, 7};
    bit alternating;
    logic [31:0] status;
    logic [255:0] word;

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(29, 14, 0);
    configure(700, 20, 100, 9, 14);
    seq_set_request = 40;
    set_ctrl(1);
    wait_load();

    // seq_set back at the new index when the first sequence ends, so no second sequence
    for (int change = 1; change <= 7; change++) begin
      first = (active.index == 40) ? 41 : 40;
      core_wait(20);
      mark = swap_cycles.size();
      t = cycle + 3;
      core_at(t);
      seq_set_request = first;
      core_at(t + change);
      seq_set_request = 42;
      core_at(t + 8);
      seq_set_request = first;
      core_wait(40);
      expect_swaps($sformatf("seq_set %0d in cycle t, 42 from t+%0d to t+7, %0d from t+8", first, change, first),
                   mark, t, {t + 8}, {first});
    end

    // a change kept while the first sequence runs, or made after it
    for (int delay = 1; delay <= 10; delay++) begin
      seq_set_request = 39;
      wait_load();
      core_wait(20);
      mark = swap_cycles.size();
      t = cycle + 3;
      core_at(t);
      seq_set_request = 40;
      core_at(t + delay);
      seq_set_request = 42;
      core_wait(40);
      second = (delay > 8) ? delay : 8;
      expect_swaps($sformatf("seq_set 40 in cycle t and 42 from t+%0d", delay), mark, t, {t + 8, t + second + 8}, {40, 42});
    end

    // a read command while seq_set keeps changing, against the same read with seq_set steady
    seq_set_request = 30;
    wait_load();
    core_wait(50);
    command_reads(1, 35, reference, status);
    if (status[0] || !status[1] || status[2]) begin
      fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after a read command with seq_set steady", status));
    end
    foreach (periods[i]) begin
      mark = swap_cycles.size();
      alternating = 1'b1;
      fork
        begin
          while (alternating) begin
            seq_set_request = (seq_set_request == 30) ? 31 : 30;
            core_wait(periods[i]);
          end
        end
        begin
          core_wait(100);
          command_reads(1, 35, reads, status);
          core_wait(100);
          alternating = 1'b0;
        end
      join
      seq_set_request = 30;
      wait_load();
      wait_load();
      if (swap_cycles.size() - mark < 8) begin
        fail(CHECK_BENCH, $sformatf("only %0d set changes while seq_set changed every %0d cycles", swap_cycles.size() - mark,
                                    periods[i]));
      end
      $display("set change timing run: DONE after %0d COEF_CMD reads with seq_set changing every %0d cycles, %0d with it steady",
               reads, periods[i], reference);
      if (status[0] || !status[1] || status[2] || reads > reference + 1) begin
        fail(CHECK_REGISTER, $sformatf("COEF_CMD reads %h after %0d reads of a read command while seq_set changes every %0d cycles, %s",
                                       status, reads, periods[i], $sformatf("DONE expected by read %0d", reference + 1)));
      end
      for (int w = 0; w < 8; w++) begin
        reg_read(REG_COEF_WORD0 + 8'(4 * w), word[32*w +: 32]);
      end
      if (!ram.check(35, word, set_mask(taps))) begin
        fail(CHECK_COEF, $sformatf("set 35 reads %h, expected %h", word, ram.word[35]));
      end
    end

    check_sets(29, 14);
    check_status();
  endtask

  // RUN: CORRECTION OFF DURING A CAPTURE
  // CTRL 2 or 0 taken while a segment captures, then CTRL 3 again, whose first segment starts two cycles after the
  // take with an uncorrected first sample. Each round starts from a core reset, so that a miss stays in its round.
  task automatic run_capture_correction();
    longint s;
    longint take;
    int offsets [3] = '{20, 100, 180};
    int values [3] = '{2, 2, 0};
    int updates;
    int voids;
    int cause;
    int mark;
    int normal;

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(0, 2, 0);
    configure(0, 0, 0, 33, 12);
    seq_set_request = 0;
    set_ctrl(1);
    wait_load();

    foreach (offsets[i]) begin
      core_reset_pulse(CORE_RESET_LONG);
      wait_load();
      wait_quiet();
      read_counts(updates, voids, cause);

      // correction off in the capture of a segment, after the segments since CTRL 3
      mark = start_cycles.size();
      set_ctrl(3);
      wait_start(s);
      normal = start_cycles.size() - 1 - mark;
      core_at(s + offsets[i]);
      take = last_take;
      cfg_write(REG_CTRL, values[i]);
      wait_take(take, CONFIG_BOUND, $sformatf("CTRL %0d", values[i]));
      take = last_take;
      note($sformatf("CTRL %0d taken on edge %0d, segment started in cycle %0d", values[i], take, s));
      if (take < s || take > s + SEGMENT_WORDS - 2) begin
        fail(CHECK_BENCH, $sformatf("CTRL %0d taken on edge %0d, outside the capture from cycle %0d", values[i], take, s));
      end
      wait_config();
      wait_quiet();
      expect_counts($sformatf("CTRL %0d taken %0d cycles after a segment start, starts before it since CTRL 3: %0d",
                              values[i], take - s, normal), updates + normal, voids + 1, CAUSE_TX_GAP);
      updates = updates + normal;

      // correction on again: the first segment starts at t+2 and is void
      if (values[i] != 0) begin
        mark = start_cycles.size();
        cfg_write(REG_CTRL, 3);
        wait_take(take, CONFIG_BOUND, "CTRL 3");
        take = last_take;
        for (int k = 0; k < 2 * WINDOW_CYCLES && start_cycles.size() < mark + 2; k++) begin
          @(posedge clk);
        end
        if (start_cycles.size() < mark + 2) begin
          fail(CHECK_SEQUENCE, "fewer than two segment starts after CTRL 3");
        end else if (start_cycles[mark] != take + 2) begin
          fail(CHECK_SEQUENCE, $sformatf("first segment start after CTRL 3 was taken on edge t in cycle t+%0d, expected t+2",
                                         start_cycles[mark] - take));
        end
        set_ctrl(1);
        wait_quiet();
        expect_counts($sformatf("a segment start two cycles after CORRECT_EN was taken, starts after it: %0d",
                                start_cycles.size() - mark - 1),
                      updates + start_cycles.size() - mark - 1, voids + 2, CAUSE_TX_GAP);
      end
    end
    check_sets(0, 2);
  endtask

  // RUN: TAKE OF CORRECT_EN BY THE SEQUENCER
  // CTRL 1 over CTRL 0 with seq_set changed, also as the first load after a core reset, and CTRL 2 over CTRL 1 with
  // every other start condition met. The zero set after a core reset hides the take, so that CTRL frame goes out at
  // the phase of a frame whose take was measured.
  task automatic run_correction_switch();
    longint take;
    longint measured;
    longint first_byte;
    longint later_byte;
    longint predicted;
    int phase;
    int mark;
    int next;
    logic [31:0] status;

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(0, 5, 0);
    configure(0, 0, 0, 33, 12);
    seq_set_request = 3;
    set_ctrl(1);
    wait_load();
    core_wait(300);

    // CTRL 1 over CTRL 0 after a change of seq_set
    for (int round = 0; round < 6; round++) begin
      next = (active.index == 3) ? 4 : 3;
      set_ctrl(0);
      core_wait(20);
      mark = swap_cycles.size();
      seq_set_request = next;
      core_wait(random.range(20, 60));
      take = last_take;
      set_ctrl(1);
      wait_load();
      if (last_take == take) begin
        fail(CHECK_BENCH, "the take of CTRL 1 was not seen at dac_data");
      end
      expect_swaps($sformatf("seq_set %0d with CTRL 0, CTRL 1 taken on edge t", next), mark, last_take,
                   {last_take + SET_CHANGE_CYCLES}, {next});
    end

    // the take of a CTRL 1 frame with the set of seq_set active, measured
    set_ctrl(0);
    first_byte = ring_cycle + 4;
    take = last_take;
    ctrl_at(first_byte, 1);
    wait_take(take, CONFIG_BOUND, "the measured CTRL 1");
    measured = last_take;
    wait_config();
    set_ctrl(0);

    // the same frame at the same phase after a core reset, which leaves the store unloaded
    core_reset_pulse(CORE_RESET_LONG);
    status = '0;
    for (int i = 0; i < POLLS && !status[0]; i++) begin
      reg_read(REG_STATUS, status);
    end
    wait_config();
    phase = phase_ring_cycles();
    if (phase == 0) begin
      fail(CHECK_BENCH, $sformatf("the ring and core clocks never line up at a clk period of %0.4f ns", clk_period_ns));
    end else begin
      later_byte = first_byte + phase * ((ring_cycle + 8 - first_byte + phase - 1) / phase);
      predicted = measured + (later_byte - first_byte) * longint'(RING_PERIOD_NS * 1000.0) / longint'(clk_period_ns * 1000.0);
      mark = swap_cycles.size();
      ctrl_at(later_byte, 1);
      wait_load();
      expect_swaps($sformatf("the first load after a core reset, CTRL 1 taken on edge t as measured %0d ring cycles earlier",
                             later_byte - first_byte), mark, predicted, {predicted + SET_CHANGE_CYCLES}, {next});
      $display("correction switch run: CTRL 1 measured on edge %0d, the same frame %0d ring cycles later due on edge %0d",
               measured, later_byte - first_byte, predicted);
    end

    // CTRL 2 over CTRL 1, each round from a core reset so that a start stays in its round
    for (int round = 0; round < 10; round++) begin
      core_reset_pulse(CORE_RESET_LONG);
      wait_load();
      core_wait(random.range(100, 140));
      mark = start_cycles.size();
      take = last_take;
      cfg_write(REG_CTRL, 2);
      wait_take(take, CONFIG_BOUND, "CTRL 2");
      wait_config();
      core_wait(50);
      if (start_cycles.size() != mark) begin
        fail(CHECK_SEQUENCE, $sformatf("segment start in cycle t+%0d after CTRL 2 was taken over CTRL 1 on edge t",
                                       start_cycles[mark] - last_take));
      end
      set_ctrl(1);
    end
    check_sets(0, 5);
    check_status();
  endtask

  // RUN: RELOAD WITH CORRECTION OFF
  // A reload with CTRL 0 over an adapted set, then CTRL 1 with seq_set unchanged. Each round starts from a core reset.
  task automatic run_reload_correction_off();
    longint take;
    longint no_cycles [$];
    int no_sets [$];
    int mark;
    int swaps;

    start_run();
    tx_style = DATA_SIGNAL;
    load_sets(28, 3, 0);
    configure(0, 20, 100, 9, 12);
    seq_set_request = 29;
    set_ctrl(1);
    wait_load();

    for (int round = 0; round < 2; round++) begin
      core_reset_pulse(CORE_RESET_LONG);
      wait_load();
      swaps = count_swaps;
      set_ctrl(3);
      wait_starts(3 + round);
      set_ctrl(1);
      wait_quiet();
      if (count_swaps == swaps) begin
        fail(CHECK_BENCH, "no update reached the active set before the reload");
      end

      set_ctrl(0);
      mark = swap_cycles.size();
      reload();
      core_wait(500);
      take = last_take;
      set_ctrl(1);
      wait_take(take, CONFIG_BOUND, "CTRL 1");
      core_wait(400);
      expect_swaps("a reload taken with CORRECT_EN 0, then CTRL 1 taken on edge t with seq_set at the active index", mark,
                   last_take, no_cycles, no_sets);
      wait_quiet();
      check_status();
      check_set(29);
    end

    // with correction on, the reload loads the stored set
    reload();
    check_set(29);
    check_status();
  endtask

  // SATURATION
  // Set 0 holds a(p,0) = 511 and no other tap, so each lane is corrected by its own sample alone: a full-scale
  // sample is clamped, and DATA_QUIET samples never are.
  function automatic logic [255:0] saturation_set();
    dpc_set value;
    value = new();
    value.gain = GAIN_ONE;
    for (int p = 0; p < PHASES; p++) begin
      value.put(p, 0, 511 * 1024);
    end
    return value.store(taps, '0);
  endfunction

  function automatic logic [127:0] lane_word(int lane, logic [15:0] sample);
    logic [127:0] word;
    word = make_word(DATA_QUIET);
    word[16*lane +: 16] = sample;
    return word;
  endfunction

  // A sample whose rounded sum under the saturation set is exactly target, or 0 when none is.
  function automatic logic [15:0] sample_for(longint target);
    logic [127:0] word;
    logic [159:0] coef_bus;
    coef_bus = active.filter_coef(taps);
    for (int x = -32768; x <= 32767; x++) begin
      word = '0;
      word[15:0] = 16'(x);
      if (rounded_sum(word, '0, coef_bus, taps, 0) == target) begin
        return 16'(x);
      end
    end
    fail(CHECK_BENCH, $sformatf("no sample gives the rounded sum %0d", target));
    return 16'h0;
  endfunction

  task automatic script(bit valid, logic [127:0] word);
    script_valid.push_back(valid);
    script_word.push_back(word);
  endtask

  // Returns once the last scripted sample has left on dac_data.
  task automatic script_wait();
    while (script_valid.size() > 0) begin
      @(posedge clk);
    end
    core_wait(FILTER_LATENCY + 2);
  endtask

  task automatic saturation_setup();
    if (!saturation_set_written) begin
      coef_write(0, saturation_set());
      saturation_set_written = 1'b1;
    end
    tx_style = DATA_QUIET;
    seq_set_request = 0;
    set_ctrl(1);
    wait_load();
    if (!loaded || active.index != 0 || active.get(0, 0) != 511 * 1024) begin
      fail(CHECK_BENCH, "the saturation set is not active");
    end
  endtask

  // Reads STATUS once the copy is sure to hold the flag, and checks SATURATED against the run's intent as
  // well as against the model.
  task automatic expect_saturated(bit value, string what);
    logic [31:0] status;
    ring_wait(STATUS_AGE_RING + 2);
    if (saturation.now() != (value ? 2'b10 : 2'b01)) begin
      fail(CHECK_BENCH, $sformatf("the model's flag is %b after %s, the run expects %0d", saturation.now(), what, value));
    end
    reg_read(REG_STATUS, status);
    if (status[STATUS_SATURATED] !== value) begin
      fail(CHECK_REGISTER, $sformatf("STATUS.SATURATED %b after %s, expected %0d", status[STATUS_SATURATED], what, value));
    end
  endtask

  // Clear as firmware does: CTRL written again with SAT_CLEAR, then STATUS read until CFG_PENDING is 0.
  task automatic saturation_clear();
    cfg_write(REG_CTRL, cfg_ring.ctrl | CTRL_SAT_CLEAR);
    wait_config();
  endtask

  task automatic clip_in_lane(int lane, logic [15:0] sample, string what);
    script(1'b1, lane_word(lane, sample));
    script_wait();
    expect_saturated(1'b1, $sformatf("%s in lane %0d", what, lane));
    saturation_clear();
    expect_saturated(1'b0, $sformatf("a clear after %s in lane %0d", what, lane));
  endtask

  // Configuration frames back to back, gap idle ring cycles apart, with no CTRL bit changed. Every bundle
  // that they send is taken within CONFIG_BOUND of the last frame.
  task automatic config_burst(logic [7:0] address [], int value [], int gap);
    logic [47:0] frame;
    bit clears;
    longint last_end;
    cfg_staged = cfg_ring;
    clears = 1'b0;
    foreach (address[i]) begin
      case (address[i])
        REG_CTRL:     begin
          cfg_staged.ctrl = value[i] & 'h3;
          clears = clears || (value[i] & CTRL_SAT_CLEAR) != 0;
        end
        REG_INTERVAL: cfg_staged.interval = value[i] & 'hFFF;
        REG_FB_DELAY: cfg_staged.fb_delay = value[i] & 'hFF;
        REG_OFFSET:   cfg_staged.offset = value[i] & 'h7FF;
        REG_DECIM:    cfg_staged.decim = value[i] & 'hFF;
        REG_STEP:     cfg_staged.step = value[i] & 'h3F;
        default:      fail(CHECK_BENCH, $sformatf("register %h in a configuration burst", address[i]));
      endcase
    end
    if (cfg_staged.ctrl != cfg_ring.ctrl) begin
      fail(CHECK_BENCH, "a configuration burst may not change CTRL");
    end
    @(posedge ring_clk);
    last_end = cycle + longint'($ceil(real'(address.size() * (6 + gap) + 2) * RING_PERIOD_NS / clk_period_ns));
    cfg_ring = cfg_staged;
    config_sent(last_end);
    if (clears) begin
      saturation.request(cycle, last_end + CONFIG_BOUND, 1'b0, last_end);
    end
    foreach (address[i]) begin
      frame = {32'(value[i]), address[i], 8'h80};
      for (int b = 0; b < 6; b++) begin
        queue_data.push_back(frame[8*b +: 8]);
        queue_valid.push_back(1'b1);
      end
      for (int g = 0; g < gap; g++) begin
        queue_data.push_back(8'h00);
        queue_valid.push_back(1'b0);
      end
    end
    queue_data.push_back(8'h00);
    queue_valid.push_back(1'b0);
    while (queue_valid.size() > 0) begin
      @(posedge ring_clk);
    end
    ring_wait(8);
  endtask

  // RUN: SATURATION IN EACH LANE
  // One clamped sample at a time, high and low, in each lane, with a clear after each.
  task automatic run_sat_lanes();
    saturation_setup();
    saturation_clear();
    expect_saturated(1'b0, "the first clear");
    for (int lane = 0; lane < LANES; lane++) begin
      clip_in_lane(lane, 16'h7FFF, "a clip high");
      clip_in_lane(lane, 16'h8000, "a clip low");
    end
  endtask

  // RUN: OUTPUTS AT THE LIMITS
  // Rounded sums of exactly 32767 and -32768 are not clamped and leave the flag alone, with correction on and
  // off. One step beyond either limit sets it.
  task automatic run_sat_limits();
    logic [15:0] top;
    logic [15:0] bottom;
    logic [15:0] over;
    logic [15:0] under;
    logic [127:0] word;

    saturation_setup();
    top = sample_for(32767);
    bottom = sample_for(-32768);
    over = sample_for(32768);
    under = sample_for(-32769);
    saturation_clear();
    expect_saturated(1'b0, "the first clear");

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < LANES; i++) begin
        word[16*i +: 16] = ((i + round) % 2 == 0) ? top : bottom;
      end
      script(1'b1, word);
      script(1'b1, make_word(DATA_QUIET));
    end
    script_wait();
    expect_saturated(1'b0, "rounded sums of exactly 32767 and -32768");

    // correction off passes full scale unchanged
    set_ctrl(0);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < LANES; i++) begin
        word[16*i +: 16] = ((i + round) % 2 == 0) ? 16'h7FFF : 16'h8000;
      end
      script(1'b1, word);
    end
    script_wait();
    expect_saturated(1'b0, "full-scale samples with correction off");
    set_ctrl(1);

    clip_in_lane(3, over, "a rounded sum of 32768");
    clip_in_lane(6, under, "a rounded sum of -32769");
  endtask

  // RUN: CLIPS AFTER TRANSMIT GAPS
  // A clamped sample in the first valid cycle after a gap, and with tx_valid alternating, in each lane. A
  // full-scale sample in an invalid cycle enters as zero and sets nothing.
  task automatic run_sat_gaps();
    saturation_setup();
    saturation_clear();
    expect_saturated(1'b0, "the first clear");
    for (int lane = 0; lane < LANES; lane++) begin
      repeat (3) begin
        script(1'b0, lane_word(lane, 16'h7FFF));
      end
      script(1'b1, lane_word(lane, (lane % 2 == 0) ? 16'h7FFF : 16'h8000));
      script(1'b1, make_word(DATA_QUIET));
      script_wait();
      expect_saturated(1'b1, $sformatf("a clip after a gap in lane %0d", lane));
      saturation_clear();
      expect_saturated(1'b0, "a clear");

      for (int i = 0; i < 12; i++) begin
        script(i % 2 == 1, lane_word(lane, (i % 4 == 1) ? 16'h8000 : 16'h7FFF));
      end
      script(1'b1, make_word(DATA_QUIET));
      script_wait();
      expect_saturated(1'b1, $sformatf("clips with tx_valid alternating in lane %0d", lane));
      saturation_clear();
      expect_saturated(1'b0, "a clear");

      script(1'b1, make_word(DATA_QUIET));
      script(1'b0, lane_word(lane, 16'h7FFF));
      script(1'b1, make_word(DATA_QUIET));
      script_wait();
      expect_saturated(1'b0, $sformatf("a full-scale sample with tx_valid low in lane %0d", lane));
    end
  endtask

  // RUN: CONFIGURATION WRITES AFTER A CLIP
  // A clip followed at once by a STEP write, then by every other configuration write, keeps the flag. So does
  // a CTRL write without SAT_CLEAR right behind one with it, which still clears.
  task automatic run_sat_step();
    logic [7:0] addresses [];
    int values [];

    saturation_setup();
    saturation_clear();
    fork
      begin
        script(1'b1, lane_word(2, 16'h7FFF));
        script_wait();
      end
      cfg_write(REG_STEP, 12);
    join
    wait_config();
    expect_saturated(1'b1, "a clip and a STEP write right behind it");

    cfg_write(REG_OFFSET, 40);
    cfg_write(REG_INTERVAL, 700);
    cfg_write(REG_FB_DELAY, 12);
    cfg_write(REG_DECIM, 11);
    cfg_write(REG_CTRL, cfg_ring.ctrl);
    wait_config();
    expect_saturated(1'b1, "every configuration write without SAT_CLEAR");
    saturation_clear();
    expect_saturated(1'b0, "a clear");

    script(1'b1, lane_word(5, 16'h8000));
    script_wait();
    for (int gap = 0; gap < 3; gap++) begin
      addresses = '{REG_CTRL, REG_CTRL};
      values = '{cfg_ring.ctrl | CTRL_SAT_CLEAR, cfg_ring.ctrl};
      if (gap > 0) begin
        script(1'b1, lane_word(gap, 16'h7FFF));
        script_wait();
      end
      expect_saturated(1'b1, "a clip");
      config_burst(addresses, values, gap);
      wait_config();
      expect_saturated(1'b0, $sformatf("SAT_CLEAR followed %0d ring cycles later by CTRL without it", 6 + gap));
    end
  endtask

  // RUN: CLEAR REQUESTED WHILE A BUNDLE IS IN FLIGHT
  // SAT_CLEAR written right behind one to three other configuration writes, back to back and with gaps, so
  // that it arrives while the bundle ahead is still in its handshake. The request must go with the next
  // bundle, which clears the flag.
  task automatic run_sat_flight();
    logic [7:0] addresses [];
    int values [];

    saturation_setup();
    for (int ahead = 1; ahead <= 3; ahead++) begin
      for (int gap = 0; gap < 4; gap++) begin
        addresses = new[ahead + 1];
        values = new[ahead + 1];
        for (int i = 0; i < ahead; i++) begin
          addresses[i] = (i % 2 == 0) ? REG_STEP : REG_OFFSET;
          values[i] = 10 + 4 * gap + i;
        end
        addresses[ahead] = REG_CTRL;
        values[ahead] = cfg_ring.ctrl | CTRL_SAT_CLEAR;
        script(1'b1, lane_word((ahead + gap) % LANES, 16'h7FFF));
        script_wait();
        expect_saturated(1'b1, "a clip");
        config_burst(addresses, values, gap);
        wait_config();
        expect_saturated(1'b0, $sformatf("SAT_CLEAR behind %0d writes %0d ring cycles apart", ahead, 6 + gap));
      end
    end
  endtask

  // RUN: STATUS DURING THE REFRESH AFTER A CLEAR
  // Reads while the copy catches up may show either value, never 1 after 0, and a read that starts 20 ring
  // cycles after CFG_PENDING reads 0 shows the clear.
  task automatic run_sat_refresh();
    logic [31:0] status;
    longint pending_seen;
    bit cleared;
    int old_copies;

    saturation_setup();
    old_copies = 0;
    for (int round = 0; round < 4; round++) begin
      script(1'b1, lane_word(round, 16'h7FFF));
      script_wait();
      expect_saturated(1'b1, "a clip");
      ring_wait(round);
      cfg_write(REG_CTRL, cfg_ring.ctrl | CTRL_SAT_CLEAR);
      status = '1;
      for (int i = 0; i < POLLS && status[2]; i++) begin
        reg_read(REG_STATUS, status);
      end
      pending_seen = ring_cycle;
      cleared = status[STATUS_SATURATED] === 1'b0;
      old_copies = old_copies + (cleared ? 0 : 1);
      reg_read(REG_STATUS, status);
      if (cleared && status[STATUS_SATURATED] !== 1'b0) begin
        fail(CHECK_REGISTER, "STATUS.SATURATED reads 1 again after a clear");
      end
      while (ring_cycle < pending_seen + STATUS_AGE_RING - 1) begin
        @(posedge ring_clk);
      end
      reg_read(REG_STATUS, status);
      if (status[STATUS_SATURATED] !== 1'b0) begin
        fail(CHECK_REGISTER, "STATUS.SATURATED still 1 in a read 20 ring cycles after CFG_PENDING read 0");
      end
    end
    $display("refresh run: %0d of 4 reads with CFG_PENDING 0 showed the flag from before the clear", old_copies);
    if (old_copies == 0) begin
      fail(CHECK_BENCH, "no STATUS read showed the flag from before the clear");
    end
  endtask

  // RUN: RING RESET AFTER A CLIP
  // A ring reset alone keeps the flag: the copy reads 0 until its first refresh, then 1 again.
  task automatic run_sat_ring_reset();
    logic [31:0] status;
    int before_refresh;

    saturation_setup();
    before_refresh = 0;
    for (int round = 0; round < 3; round++) begin
      script(1'b1, lane_word(7 - round, 16'h8000));
      script_wait();
      expect_saturated(1'b1, "a clip");
      ring_reset_pulse(RING_RESET_CYCLES + round);
      @(posedge ring_clk);

      // the copy is one register, so LOADED 0 with a set loaded means that it is not refreshed yet
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1] === 1'b0) begin
          before_refresh = before_refresh + 1;
          if (status[STATUS_SATURATED] !== 1'b0) begin
            fail(CHECK_REGISTER, $sformatf("STATUS %h after a ring reset: SATURATED set in a copy not yet refreshed", status));
          end
        end
      end
      wait_config();
      expect_saturated(1'b1, "a ring reset alone");
      set_ctrl(1);
      saturation_clear();
      expect_saturated(1'b0, "a clear");
    end
    $display("ring reset run: %0d STATUS reads came before the first refresh", before_refresh);
    if (before_refresh == 0) begin
      fail(CHECK_BENCH, "no STATUS read came before the first refresh after a ring reset");
    end
  endtask

  // RUN: CORE RESET AFTER A CLIP
  // A core reset clears the flag, and a clip after it sets it again.
  task automatic run_sat_core_reset();
    saturation_setup();
    for (int round = 0; round < 2; round++) begin
      script(1'b1, lane_word(4 + round, 16'h7FFF));
      script_wait();
      expect_saturated(1'b1, "a clip");
      core_reset_pulse(CORE_RESET_CYCLES + 40 * round);
      wait_load();
      expect_saturated(1'b0, "a core reset");
    end
    script(1'b1, lane_word(1, 16'h8000));
    script_wait();
    expect_saturated(1'b1, "a clip after a core reset");
  endtask

  // RUN: CORRECTION OFF
  // With CORRECT_EN 0 the samples pass unchanged, so full scale in every lane never sets the flag.
  task automatic run_sat_off();
    logic [127:0] word;

    saturation_setup();
    saturation_clear();
    set_ctrl(0);
    tx_style = DATA_EXTREME;
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < LANES; i++) begin
        word[16*i +: 16] = ((i + round) % 2 == 0) ? 16'h7FFF : 16'h8000;
      end
      script(1'b1, word);
    end
    script_wait();
    core_wait(1000);
    expect_saturated(1'b0, "full scale with correction off");

    set_ctrl(1);
    core_wait(200);
    expect_saturated(1'b1, "extreme samples with correction on");
    tx_style = DATA_QUIET;
    saturation_clear();
    expect_saturated(1'b0, "a clear");
  endtask

  // RUN: CLIP ON THE TAKE OF A CLEARING BUNDLE
  // A bundle that carries SAT_CLEAR and turns correction off shows its take edge t at dac_data, since the
  // samples of cycle t+3 are the first uncorrected ones. A first bundle measures t. The clocks line up again
  // every PHASE_RING_CYCLES, so the same frame sent that many ring cycles later is taken exactly
  // PHASE_CORE_CYCLES later, and a burst of clips is placed to end one or two edges before that take, on it
  // and after it. A clip on the take edge keeps the flag.
  task automatic take_trial(input longint first_byte, input longint planned, input int offset, output longint take);
    switch_sample = -1;
    unswitched_sample = -1;
    while (ring_cycle < first_byte - 2) begin
      @(posedge ring_clk);
    end
    take_planned = planned;
    fork
      cfg_write(REG_CTRL, CTRL_SAT_CLEAR);
      if (planned >= 0) begin
        core_at(planned + offset - 4 - 7);
        repeat (8) begin
          script(1'b1, lane_word(0, 16'h7FFF));
        end
      end
    join
    for (int i = 0; i < CONFIG_BOUND && switch_sample < 0; i++) begin
      @(posedge clk);
    end
    take = -1;
    note($sformatf("correction switched from the samples of cycle %0d, after cycle %0d", switch_sample, unswitched_sample));
    if (switch_sample < 0 || unswitched_sample != switch_sample - 1) begin
      fail(CHECK_BENCH, "the take of the clearing bundle was not seen at dac_data");
    end else begin
      take = switch_sample - TAKE_TO_CORRECTION;
    end
    if (planned >= 0 && take != planned) begin
      fail(CHECK_BENCH, $sformatf("the clearing bundle was taken on edge %0d, planned for %0d", take, planned));
    end
  endtask

  task automatic run_sat_take();
    longint first_byte;
    longint measured;
    longint take;
    real mismatch_ns;
    int offsets [5] = '{-2, -1, 0, 1, 2};

    saturation_setup();
    mismatch_ns = clk_period_ns * PHASE_CORE_CYCLES - RING_PERIOD_NS * PHASE_RING_CYCLES;
    if (mismatch_ns > 0.0005 || mismatch_ns < -0.0005) begin
      fail(CHECK_BENCH, $sformatf("the take edge run needs clocks that line up, and clk is %0.4f ns", clk_period_ns));
      return;
    end
    script(1'b1, lane_word(0, 16'h7FFF));
    script_wait();
    expect_saturated(1'b1, "a clip");

    first_byte = ring_cycle + 4;
    take_trial(first_byte, -1, 0, measured);
    wait_config();
    expect_saturated(1'b0, "the measured clear");
    set_ctrl(1);
    foreach (offsets[k]) begin
      take_trial(first_byte + PHASE_RING_CYCLES * (k + 1), measured + PHASE_CORE_CYCLES * (k + 1), offsets[k], take);
      wait_config();
      expect_saturated(offsets[k] >= 0, $sformatf("a last clip %0d edges from the take of the clear", offsets[k]));
      set_ctrl(1);
    end
    $display("take edge run: first clearing bundle taken on edge %0d, five more each %0d edges later, last clips from 2 before to 2 after",
             measured, PHASE_CORE_CYCLES);
  endtask

  // RUN: SATURATION
  // Every saturation run above, one after the other.
  task automatic run_saturation();
    run_sat_lanes();
    run_sat_limits();
    run_sat_gaps();
    run_sat_step();
    run_sat_flight();
    run_sat_refresh();
    run_sat_ring_reset();
    run_sat_core_reset();
    run_sat_off();
    run_sat_take();
  endtask

  // MAIN
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0)));
    taps = 3;
    for (int kind = 0; kind < CHECK_KINDS; kind++) begin
      fail_count[kind] = 0;
    end
    first_failure = "";

    // core side
    cycle = 0;
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_reset_edge = 1'b1;
    core_in_reset = 1'b1;
    core_armed = 1'b0;
    rst_n_request = 1'b0;
    seq_set_request = 0;
    seq_hold_request = 1'b0;
    tx_enable = 1'b1;
    tx_style = DATA_SIGNAL;
    tx_gap_permille = 0;
    tx_gap_cycle = -1;
    fb_mute_number = -1;
    fb_drop_number = -1;
    fb_drop_k = -1;
    fb_extra_number = -1;
    fb_extra_delta = 0;
    seq_set_value = 0;
    hold_history = '0;
    history = '0;
    for (int i = 0; i < 8; i++) begin
      exp_valid[i] = 1'b0;
      exp_first[i] = '0;
      exp_second[i] = '0;
      exp_ambiguous[i] = 1'b0;
      exp_first_on[i] = 1'b0;
    end
    enable_switched = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      dac_seen[i] = '0;
    end
    correction = new();
    active = new();
    late_head = new();
    loaded = 1'b0;
    active_written = 1'b0;
    ram = new();
    load_expected = 1'b0;
    load_index = 0;
    load_lo = 0;
    load_hi = 0;
    load_void_until = -1;
    load_block_from = NEVER;
    load_late_reported = 1'b0;
    load_from_take = 1'b0;
    load_take_seen = 1'b0;
    last_take = -1;
    load_settle = -1;
    late_head_until = -1;
    late_head_either = 1'b0;
    started = 0;
    starts_seen = 0;
    updates_sure = 0;
    updates_either = 0;
    void_kind = VOID_NONE;
    void_value = 0;
    have_last_start = 1'b0;
    last_start = 0;
    last_fb_delay = 0;
    next_bank = 0;
    bank_free_lower[0] = 0;
    bank_free_lower[1] = 0;
    bank_free_upper[0] = 0;
    bank_free_upper[1] = 0;
    engine_free_by = 0;
    check_start_due = 1'b0;
    due_count = 0;
    due_reported = 1'b0;
    fb_running = 1'b0;
    fb_origin = 0;
    fb_k = 0;
    cfg_ring = config_reset();
    cfg_staged = cfg_ring;
    cfg_old = cfg_ring;
    cfg_new = cfg_ring;
    cfg_changing = 1'b0;
    cfg_hi = 0;
    coef_busy_lo = -1;
    coef_busy_hi = -1;
    saturation = new();
    for (int i = 0; i < 8; i++) begin
      exp_clip_first[i] = '0;
      exp_clip_second[i] = '0;
    end
    clip_now = 1'b0;
    clip_unknown = 1'b0;
    frame_sat_clear = 1'b0;
    take_planned = -1;
    copy_clear_from = NEVER;
    copy_clear_until = -1;
    switch_sample = -1;
    unswitched_sample = -1;
    last_push = 0;
    saturation_set_written = 1'b0;
    sram_required = $test$plusargs("sram_rule");
    sram_judging = 1'b0;
    sram_reset_edges = 0;
    sram_missing_reported = 1'b0;
    sram_enabled_cycles = 0;
    for (int i = 0; i < SRAMS; i++) begin
      sram_edges[i] = 0;
      sram_edges_seen[i] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      capture_first[b] = 0;
      capture_last[b] = -1;
      pass_armed[b] = 1'b0;
      pass_running[b] = 1'b0;
      pass_start_by[b] = -1;
      pass_offset[b] = 0;
      pass_decim[b] = 0;
      pass_step[b] = 0;
    end
    change_start_by = -1;
    count_samples = 0;
    count_loads = 0;
    count_swaps = 0;
    count_updates = 0;
    count_voids = 0;
    count_frames = 0;
    count_sets = 0;
    count_status = 0;
    count_saturated = 0;
    count_saturated_either = 0;
    first_in = -1;
    first_out = -1;
    measuring = 1'b0;
    measured_cycles = 0;
    measured_samples = 0;

    // ring side
    ring_cycle = 0;
    ring_sync1 = 1'b0;
    ring_sync2 = 1'b0;
    ring_reset_edge = 1'b1;
    ring_in_reset = 1'b1;
    ring_armed = 1'b0;
    ring_rst_n_request = 1'b0;
    for (int i = 0; i < RECORD; i++) begin
      rec_in_valid[i] = 1'b0;
      rec_in_data[i] = '0;
      rec_functional[i] = 1'b0;
    end
    frame_length = 0;
    ring_replies = 0;
    reply_frame = '0;
    reply_length = 0;
    reply_ring = 0;
    frame_first_ring = 0;
    frame_end_ring = 0;
    frame_action = ACTION_NONE;

    // pins
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tx_valid = 1'b0;
    tx_data = '0;
    fb_valid = 1'b0;
    fb_data = '0;
    seq_set = '0;
    seq_hold = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    bench_ready = 1'b1;

    case (test_name)
      "workload":         run_workload();
      "min_interval":     run_min_interval();
      "set_change":       run_set_change();
      "set_change_adapt": run_set_change_adapt();
      "voids":            run_voids();
      "core_reset":       run_core_reset();
      "ring_reset":       run_ring_reset();
      "both_resets":      run_both_resets();
      "config":           run_config();
      "ring_node":        run_ring_node();
      "random":           run_random();
      "set_change_timing":     run_set_change_timing();
      "capture_correction":    run_capture_correction();
      "correction_switch":     run_correction_switch();
      "reload_correction_off": run_reload_correction_off();
      "sat_lanes":        begin start_run(); run_sat_lanes(); end
      "sat_limits":       begin start_run(); run_sat_limits(); end
      "sat_gaps":         begin start_run(); run_sat_gaps(); end
      "sat_step":         begin start_run(); run_sat_step(); end
      "sat_flight":       begin start_run(); run_sat_flight(); end
      "sat_refresh":      begin start_run(); run_sat_refresh(); end
      "sat_ring_reset":   begin start_run(); run_sat_ring_reset(); end
      "sat_core_reset":   begin start_run(); run_sat_core_reset(); end
      "sat_off":          begin start_run(); run_sat_off(); end
      "sat_take":         begin start_run(); run_sat_take(); end
      "saturation":       begin start_run(); run_saturation(); end
      default: begin
        fail(CHECK_BENCH, $sformatf("unknown test %s", test_name));
      end
    endcase
    core_wait(20);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail(CHECK_BENCH, "watchdog");
    finish_run();
  end

endmodule
