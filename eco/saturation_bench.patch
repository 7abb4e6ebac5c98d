--- a/tb/dpc_model_pkg.sv
+++ b/tb/dpc_model_pkg.sv
@@ -32,6 +32,10 @@
   localparam logic [7:0] REG_VOID_CAUSE = 8'h28;
   localparam logic [7:0] REG_COEF_WORD0 = 8'h40;
 
+  // SATURATION FIELDS
+  localparam int CTRL_SAT_CLEAR = 4;
+  localparam int STATUS_SATURATED = 3;
+
   // VOID CAUSES
   localparam int CAUSE_TX_GAP = 1;
   localparam int CAUSE_COUNT = 2;
@@ -102,29 +106,45 @@
   endfunction
 
   // FILTER
-  // One cycle of the correction filter. The history word previous is zero after an invalid cycle or a reset.
-  function automatic logic [127:0] filter_word(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps);
-    logic [127:0] result;
+  // Rounded sum of one lane before it is clamped. The history word previous is zero after an invalid cycle or a reset.
+  function automatic longint rounded_sum(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps, int lane);
     longint x;
     longint h;
     longint corr;
+    x = sample_of(data, lane);
+    corr = 0;
+    for (int k = 0; k < taps; k++) begin
+      if (lane >= k) begin
+        h = upper12(sample_of(data, lane - k));
+      end else begin
+        h = upper12(sample_of(previous, LANES + lane - k));
+      end
+      corr = corr + coef_field(coef, taps, lane % PHASES, k) * h;
+    end
+    return (256 * x + corr + 128) >>> 8;
+  endfunction
+
+  // One cycle of the correction filter.
+  function automatic logic [127:0] filter_word(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps);
+    logic [127:0] result;
     result = '0;
     for (int i = 0; i < LANES; i++) begin
-      x = sample_of(data, i);
-      corr = 0;
-      for (int k = 0; k < taps; k++) begin
-        if (i >= k) begin
-          h = upper12(sample_of(data, i - k));
-        end else begin
-          h = upper12(sample_of(previous, LANES + i - k));
-        end
-        corr = corr + coef_field(coef, taps, i % PHASES, k) * h;
-      end
-      result[16*i +: 16] = 16'(clamp((256 * x + corr + 128) >>> 8, 16));
+      result[16*i +: 16] = 16'(clamp(rounded_sum(data, previous, coef, taps, i), 16));
     end
     return result;
   endfunction
 
+  // Lanes whose rounded sum lies outside -32768 to 32767 and is clamped, one bit per lane.
+  function automatic logic [7:0] filter_clips(logic [127:0] data, logic [127:0] previous, logic [159:0] coef, int taps);
+    logic [7:0] clips;
+    longint value;
+    for (int i = 0; i < LANES; i++) begin
+      value = rounded_sum(data, previous, coef, taps, i);
+      clips[i] = value != clamp(value, 16);
+    end
+    return clips;
+  endfunction
+
   // Bits of a set word that a write-back defines: the unused bits of T = 2 are left out.
   function automatic logic [255:0] set_mask(int taps);
     logic [255:0] mask;
@@ -408,6 +428,118 @@
     endfunction
   endclass
 
+  // SATURATION FLAG
+  // The values that STATUS.SATURATED may hold after each core edge, as a set (bit v for value v). A clear
+  // whose take the bench cannot see is a window of edges. Inside it the flag is followed both as if the
+  // take had not come yet and as if it had, so both values are accepted there and nowhere else.
+  localparam int FLAG_HISTORY = 1024;
+
+  class dpc_saturation;
+    logic [1:0] untaken;         // values while the clear is still to come
+    logic [1:0] taken;           // values once it has been taken
+    bit         clearing;
+    bit         take_optional;   // a reset may have dropped the request
+    longint     clear_lo;
+    longint     clear_hi;
+    longint     last_request;
+    longint     newest;
+    logic [1:0] values [FLAG_HISTORY];
+
+    function new();
+      untaken = 2'b01;
+      taken = 2'b00;
+      clearing = 1'b0;
+      take_optional = 1'b0;
+      clear_lo = 0;
+      clear_hi = 0;
+      last_request = -1;
+      newest = -1;
+      for (int i = 0; i < FLAG_HISTORY; i++) begin
+        values[i] = 2'b01;
+      end
+    endfunction
+
+    // A request that the core takes on one edge from lo to hi. A second request joins the open window,
+    // which then holds both takes.
+    function void request(longint lo, longint hi, bit optional_take, longint sent);
+      last_request = sent;
+      if (clearing) begin
+        clear_hi = (hi > clear_hi) ? hi : clear_hi;
+        take_optional = take_optional || optional_take;
+        return;
+      end
+      clearing = 1'b1;
+      clear_lo = lo;
+      clear_hi = hi;
+      take_optional = optional_take;
+    endfunction
+
+    // The take came by edge last, seen through CFG_PENDING of a read that followed every request.
+    function void taken_by(longint last, longint read_sent);
+      if (clearing && last_request < read_sent && last < clear_hi) begin
+        clear_hi = (last > clear_lo) ? last : clear_lo;
+      end
+    endfunction
+
+    // A ring reset may drop a request that is not launched yet.
+    function void drop_request();
+      if (clearing) begin
+        take_optional = 1'b1;
+      end
+    endfunction
+
+    // One core edge. A clip that the bench cannot tell from its absence sets neither value for sure.
+    function void step(longint edge_number, bit reset, bit clip, bit clip_unknown);
+      if (reset) begin
+        untaken = 2'b01;
+        taken = 2'b00;
+        clearing = 1'b0;
+      end else begin
+        // the clear and a clip on the same edge leave the flag set
+        if (clearing && edge_number >= clear_lo && untaken != 2'b00) begin
+          taken = taken | 2'b01;
+        end
+        if (clip) begin
+          untaken = (untaken != 2'b00) ? 2'b10 : 2'b00;
+          taken = (taken != 2'b00) ? 2'b10 : 2'b00;
+        end else if (clip_unknown) begin
+          untaken = (untaken != 2'b00) ? (untaken | 2'b10) : 2'b00;
+          taken = (taken != 2'b00) ? (taken | 2'b10) : 2'b00;
+        end
+        if (clearing && edge_number >= clear_hi) begin
+          untaken = take_optional ? (untaken | taken) : taken;
+          taken = 2'b00;
+          clearing = 1'b0;
+        end
+      end
+      newest = edge_number;
+      values[edge_number % FLAG_HISTORY] = untaken | taken;
+    endfunction
+
+    function logic [1:0] now();
+      return untaken | taken;
+    endfunction
+
+    // Every value that the flag held on edges first to last.
+    function logic [1:0] seen(longint first, longint last);
+      logic [1:0] result;
+      result = 2'b00;
+      if (last > newest) begin
+        last = newest;
+      end
+      if (first < newest - FLAG_HISTORY + 1) begin
+        first = newest - FLAG_HISTORY + 1;
+      end
+      if (first < 0) begin
+        first = 0;
+      end
+      for (longint e = first; e <= last; e++) begin
+        result = result | values[e % FLAG_HISTORY];
+      end
+      return result;
+    endfunction
+  endclass
+
   // COEFFICIENT RAM
   // Contents as far as the bench knows them: a word is unknown until written, or one of two after a torn access.
   class dpc_coef_ram;
--- a/tb/nukus_dpc_tb.sv
+++ b/tb/nukus_dpc_tb.sv
@@ -22,6 +22,12 @@
   localparam int COEF_JUDGE_DELAY = 5;         // a set change is known at its swap, 3 cycles after its write-back
   localparam int COMMAND_BOUND = 640;          // core cycles from a command frame to its coefficient RAM access
   localparam int PASS_SLACK = 8;
+  localparam int STATUS_AGE_RING = 20;         // a status copy is at most this many ring cycles old
+  localparam int STATUS_OLDEST = 92;           // the same age in core cycles, with margin
+  localparam int STATUS_NEWEST = 20;           // core cycles from a read's first byte to its sampling, with margin
+  localparam int TAKE_TO_CORRECTION = 3;       // a bundle taken on edge t applies CORRECT_EN from the samples of cycle t+3
+  localparam int PHASE_RING_CYCLES = 909;      // the ring and core clocks line up again after this many ring cycles
+  localparam int PHASE_CORE_CYCLES = 4000;     // and this many core cycles
 
   // CHECK KINDS
   localparam int CHECK_DAC = 0;
@@ -38,6 +44,7 @@
   localparam int DATA_SIGNAL = 0;
   localparam int DATA_FULL = 1;
   localparam int DATA_EXTREME = 2;
+  localparam int DATA_QUIET = 3;               // never clamped by the saturation set, and changed by it in every lane
 
   // ACTIONS AT THE END OF A FRAME
   localparam int ACTION_NONE = 0;
@@ -230,6 +237,23 @@
   longint coef_busy_lo;
   longint coef_busy_hi;
 
+  // saturation flag
+  dpc_saturation saturation;
+  logic [7:0]    exp_clip_first [8];
+  logic [7:0]    exp_clip_second [8];
+  bit            clip_now;
+  bit            clip_unknown;
+  bit            frame_sat_clear;             // the frame being sent writes CTRL with SAT_CLEAR
+  longint        take_planned;                // edge of the next clearing take, where a run has worked it out
+  longint        copy_clear_from;             // a ring reset left the status copy at zero from here
+  longint        copy_clear_until;            // until its first refresh is sure
+  longint        switch_sample;               // first sample shown with the new CORRECT_EN
+  longint        unswitched_sample;           // last sample shown with the old one, where the two differ
+  longint        last_push;
+  bit            script_valid [$];            // samples of a run, one a cycle, ahead of the style
+  logic [127:0]  script_word [$];
+  bit            saturation_set_written;
+
   // SRAM enable rule
   bit            sram_required;               // +sram_rule: every SRAM must have its watch
   bit            sram_judging;                // the core has been reset, so the enables are defined
@@ -260,6 +284,8 @@
   int count_frames;
   int count_sets;
   int count_status;
+  int count_saturated;
+  int count_saturated_either;
 
   // figures
   longint first_in;
@@ -335,6 +361,8 @@
              test_name, seed, cycle, count_samples, starts_seen, count_updates, count_voids, count_swaps);
     $display("run %s seed %0d: %0d set changes, %0d ring frames, %0d sets read back, %0d status checks, %0d mismatches",
              test_name, seed, count_loads, count_frames, count_sets, count_status, total);
+    $display("run %s seed %0d: SATURATED checked in %0d STATUS reads, %0d of them inside a window that allows either value",
+             test_name, seed, count_saturated, count_saturated_either);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -399,6 +427,9 @@
             default: word[16*i +: 16] = 16'(random.next());
           endcase
         end
+        DATA_QUIET: begin
+          word[16*i +: 16] = 16'(random.chance(50) ? random.range(1000, 24000) : random.range(-24000, -1000));
+        end
         default: begin
           word[16*i +: 16] = 16'(random.range(-24000, 24000));
         end
@@ -461,6 +492,7 @@
       core_reset_effects();
     end
     check_core_outputs();
+    saturation.step(cycle - 1, core_reset_edge, clip_now, clip_unknown);
     if (!core_reset_edge && core_armed) begin
       sequencing();
     end
@@ -476,6 +508,8 @@
     exp_first[slot] = '0;
     exp_second[slot] = '0;
     exp_ambiguous[slot] = 1'b0;
+    exp_clip_first[slot] = '0;
+    exp_clip_second[slot] = '0;
   endfunction
 
   function automatic void clear_pending();
@@ -538,6 +572,8 @@
   function automatic void check_core_outputs();
     int slot;
     logic [127:0] expected;
+    clip_now = 1'b0;
+    clip_unknown = 1'b0;
     if (!core_armed) begin
       if (cycle < 4) begin
         return;
@@ -556,8 +592,13 @@
     // corrected samples, latency 5
     slot = slot_of(cycle - FILTER_LATENCY);
     if (exp_ambiguous[slot] && !enable_switched && exp_second[slot] != exp_first[slot] &&
+        dac_valid === 1'b1 && dac_data === exp_first[slot]) begin
+      unswitched_sample = cycle - FILTER_LATENCY;
+    end
+    if (exp_ambiguous[slot] && !enable_switched && exp_second[slot] != exp_first[slot] &&
         dac_valid === 1'b1 && dac_data === exp_second[slot]) begin
       note("correction switched");
+      switch_sample = cycle - FILTER_LATENCY;
       enable_switched = 1'b1;
       if (cfg_changing) begin
         cfg_old = cfg_new;
@@ -565,6 +606,15 @@
       end
     end
     expected = (exp_ambiguous[slot] && enable_switched) ? exp_second[slot] : exp_first[slot];
+
+    // clamped lanes of the same sample, which set the flag on the edge that shows it
+    if (exp_ambiguous[slot] && enable_switched) begin
+      clip_now = exp_clip_second[slot] != 0;
+    end else if (exp_ambiguous[slot] && exp_first[slot] == exp_second[slot] && exp_clip_first[slot] != exp_clip_second[slot]) begin
+      clip_unknown = 1'b1;
+    end else begin
+      clip_now = exp_clip_first[slot] != 0;
+    end
     if (exp_valid[slot]) begin
       count_samples = count_samples + LANES;
     end
@@ -887,6 +937,10 @@
       tx_valid = 1'b0;
     end
     tx_data = make_word(tx_style);
+    if (script_valid.size() > 0) begin
+      tx_valid = script_valid.pop_front();
+      tx_data = script_word.pop_front();
+    end
 
     // sequencing inputs
     hold_history = {hold_history[6:0], seq_hold};
@@ -963,6 +1017,8 @@
     int slot;
     logic [127:0] data;
     logic [127:0] corrected;
+    logic [159:0] coef_bus;
+    logic [7:0] clips;
     bit old_on;
     bit new_on;
     slot = slot_of(cycle);
@@ -978,9 +1034,13 @@
     end
 
     data = tx_valid ? tx_data : '0;
-    corrected = filter_word(data, history, loaded ? active.filter_coef(taps) : 160'b0, taps);
+    coef_bus = loaded ? active.filter_coef(taps) : 160'b0;
+    corrected = filter_word(data, history, coef_bus, taps);
+    clips = filter_clips(data, history, coef_bus, taps);
     old_on = cfg_old.ctrl[0];
     new_on = cfg_changing ? cfg_new.ctrl[0] : old_on;
+    exp_clip_first[slot] = (tx_valid && old_on) ? clips : '0;
+    exp_clip_second[slot] = (tx_valid && new_on) ? clips : '0;
     exp_valid[slot] = tx_valid;
     exp_first[slot] = old_on ? corrected : data;
     exp_second[slot] = new_on ? corrected : data;
@@ -1304,6 +1364,9 @@
     if (!ring_in_reset) begin
       note("ring reset");
       ring_in_reset = 1'b1;
+      saturation.drop_request();
+      copy_clear_from = cycle;
+      copy_clear_until = NEVER;
       cfg_ring = config_reset();
       if (!core_in_reset) begin
         cfg_changing = 1'b1;
@@ -1319,6 +1382,7 @@
   function automatic void ring_release_effects();
     note("ring leaves reset");
     ring_in_reset = 1'b0;
+    copy_clear_until = cycle + STATUS_OLDEST;
     if (cfg_changing && cfg_hi >= NEVER) begin
       cfg_hi = cycle + RESEND_BOUND;
       if (load_expected && load_hi >= NEVER) begin
@@ -1428,6 +1492,9 @@
       ACTION_CONFIG: begin
         cfg_ring = cfg_staged;
         config_sent(cycle);
+        if (frame_sat_clear) begin
+          clear_sent(cycle);
+        end
       end
       ACTION_RELOAD: begin
         coef_busy_lo = cycle;
@@ -1444,6 +1511,18 @@
       end
     endcase
     frame_action = ACTION_NONE;
+    frame_sat_clear = 1'b0;
+  endfunction
+
+  // The request rides the next bundle that the ring node launches, which the core takes within
+  // CONFIG_BOUND. The core drops it while it is in reset.
+  function automatic void clear_sent(longint t);
+    if (take_planned >= 0) begin
+      saturation.request(take_planned, take_planned, 1'b0, t);
+      take_planned = -1;
+    end else begin
+      saturation.request(t, t + CONFIG_BOUND, core_in_reset || !core_sync2 || ring_in_reset, t);
+    end
   endfunction
 
   function automatic void config_sent(longint t);
@@ -1562,6 +1641,7 @@
     int mark;
     @(posedge ring_clk);
     mark = ring_replies;
+    last_push = cycle;
     ring_push(frame, length);
     replied = 1'b0;
     for (int i = 0; i < length + 12 && !replied; i++) begin
@@ -1593,9 +1673,41 @@
       value = '0;
     end else if (reply[5]) begin
       fail(CHECK_RING, $sformatf("read of register %h refused", address));
+    end else if (address == REG_STATUS) begin
+      check_saturated(value, last_push);
     end
   endtask
 
+  // SATURATED against every value that the flag held while the copy that the read returns was taken.
+  // A ring reset leaves the copy at zero until its first refresh.
+  function automatic void check_saturated(logic [31:0] status, longint sent);
+    logic [1:0] allowed;
+    longint first;
+    longint last;
+    first = sent - STATUS_OLDEST;
+    last = sent + STATUS_NEWEST;
+    allowed = saturation.seen(first, last);
+    if (copy_clear_from <= last && copy_clear_until >= first) begin
+      allowed[0] = 1'b1;
+    end
+    count_saturated = count_saturated + 1;
+    if (allowed == 2'b11) begin
+      count_saturated_either = count_saturated_either + 1;
+    end
+    if ($isunknown(status[STATUS_SATURATED]) || !allowed[status[STATUS_SATURATED]]) begin
+      fail(CHECK_REGISTER, $sformatf("STATUS %h: SATURATED %b, expected %s", status, status[STATUS_SATURATED],
+                                     (allowed == 2'b11) ? "either" : (allowed == 2'b10) ? "1" : "0"));
+    end
+    if (status[7:4] !== 4'b0000 || status[15:14] !== 2'b00) begin
+      fail(CHECK_REGISTER, $sformatf("STATUS %h: reserved bits set", status));
+    end
+
+    // CFG_PENDING 0 after a clear request means that its bundle has been taken
+    if (status[2] === 1'b0) begin
+      saturation.taken_by(cycle, sent);
+    end
+  endfunction
+
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
     logic [31:0] value;
     reg_read(address, value);
@@ -1607,6 +1719,7 @@
   task automatic cfg_write(input logic [7:0] address, input int value);
     bit refused;
     cfg_staged = cfg_ring;
+    frame_sat_clear = address == REG_CTRL && (value & CTRL_SAT_CLEAR) != 0;
     case (address)
       REG_CTRL:     cfg_staged.ctrl = value & 'h3;
       REG_INTERVAL: cfg_staged.interval = value & 'hFFF;
@@ -2661,6 +2774,520 @@
     check_sets(0, 8);
   endtask
 
+  // SATURATION
+  // Set 0 holds a(p,0) = 511 and no other tap, so each lane is corrected by its own sample alone: a full-scale
+  // sample is clamped, and DATA_QUIET samples never are.
+  function automatic logic [255:0] saturation_set();
+    dpc_set value;
+    value = new();
+    value.gain = GAIN_ONE;
+    for (int p = 0; p < PHASES; p++) begin
+      value.put(p, 0, 511 * 1024);
+    end
+    return value.store(taps, '0);
+  endfunction
+
+  function automatic logic [127:0] lane_word(int lane, logic [15:0] sample);
+    logic [127:0] word;
+    word = make_word(DATA_QUIET);
+    word[16*lane +: 16] = sample;
+    return word;
+  endfunction
+
+  // A sample whose rounded sum under the saturation set is exactly target, or 0 when none is.
+  function automatic logic [15:0] sample_for(longint target);
+    logic [127:0] word;
+    logic [159:0] coef_bus;
+    coef_bus = active.filter_coef(taps);
+    for (int x = -32768; x <= 32767; x++) begin
+      word = '0;
+      word[15:0] = 16'(x);
+      if (rounded_sum(word, '0, coef_bus, taps, 0) == target) begin
+        return 16'(x);
+      end
+    end
+    fail(CHECK_BENCH, $sformatf("no sample gives the rounded sum %0d", target));
+    return 16'h0;
+  endfunction
+
+  task automatic script(bit valid, logic [127:0] word);
+    script_valid.push_back(valid);
+    script_word.push_back(word);
+  endtask
+
+  // Returns once the last scripted sample has left on dac_data.
+  task automatic script_wait();
+    while (script_valid.size() > 0) begin
+      @(posedge clk);
+    end
+    core_wait(FILTER_LATENCY + 2);
+  endtask
+
+  task automatic saturation_setup();
+    if (!saturation_set_written) begin
+      coef_write(0, saturation_set());
+      saturation_set_written = 1'b1;
+    end
+    tx_style = DATA_QUIET;
+    seq_set_request = 0;
+    set_ctrl(1);
+    wait_load();
+    if (!loaded || active.index != 0 || active.get(0, 0) != 511 * 1024) begin
+      fail(CHECK_BENCH, "the saturation set is not active");
+    end
+  endtask
+
+  // Reads STATUS once the copy is sure to hold the flag, and checks SATURATED against the run's intent as
+  // well as against the model.
+  task automatic expect_saturated(bit value, string what);
+    logic [31:0] status;
+    ring_wait(STATUS_AGE_RING + 2);
+    if (saturation.now() != (value ? 2'b10 : 2'b01)) begin
+      fail(CHECK_BENCH, $sformatf("the model's flag is %b after %s, the run expects %0d", saturation.now(), what, value));
+    end
+    reg_read(REG_STATUS, status);
+    if (status[STATUS_SATURATED] !== value) begin
+      fail(CHECK_REGISTER, $sformatf("STATUS.SATURATED %b after %s, expected %0d", status[STATUS_SATURATED], what, value));
+    end
+  endtask
+
+  // Clear as firmware does: CTRL written again with SAT_CLEAR, then STATUS read until CFG_PENDING is 0.
+  task automatic saturation_clear();
+    cfg_write(REG_CTRL, cfg_ring.ctrl | CTRL_SAT_CLEAR);
+    wait_config();
+  endtask
+
+  task automatic clip_in_lane(int lane, logic [15:0] sample, string what);
+    script(1'b1, lane_word(lane, sample));
+    script_wait();
+    expect_saturated(1'b1, $sformatf("%s in lane %0d", what, lane));
+    saturation_clear();
+    expect_saturated(1'b0, $sformatf("a clear after %s in lane %0d", what, lane));
+  endtask
+
+  // Configuration frames back to back, gap idle ring cycles apart, with no CTRL bit changed. Every bundle
+  // that they send is taken within CONFIG_BOUND of the last frame.
+  task automatic config_burst(logic [7:0] address [], int value [], int gap);
+    logic [47:0] frame;
+    bit clears;
+    longint last_end;
+    cfg_staged = cfg_ring;
+    clears = 1'b0;
+    foreach (address[i]) begin
+      case (address[i])
+        REG_CTRL:     begin
+          cfg_staged.ctrl = value[i] & 'h3;
+          clears = clears || (value[i] & CTRL_SAT_CLEAR) != 0;
+        end
+        REG_INTERVAL: cfg_staged.interval = value[i] & 'hFFF;
+        REG_FB_DELAY: cfg_staged.fb_delay = value[i] & 'hFF;
+        REG_OFFSET:   cfg_staged.offset = value[i] & 'h7FF;
+        REG_DECIM:    cfg_staged.decim = value[i] & 'hFF;
+        REG_STEP:     cfg_staged.step = value[i] & 'h3F;
+        default:      fail(CHECK_BENCH, $sformatf("register %h in a configuration burst", address[i]));
+      endcase
+    end
+    if (cfg_staged.ctrl != cfg_ring.ctrl) begin
+      fail(CHECK_BENCH, "a configuration burst may not change CTRL");
+    end
+    @(posedge ring_clk);
+    last_end = cycle + longint'($ceil(real'(address.size() * (6 + gap) + 2) * RING_PERIOD_NS / clk_period_ns));
+    cfg_ring = cfg_staged;
+    config_sent(last_end);
+    if (clears) begin
+      saturation.request(cycle, last_end + CONFIG_BOUND, 1'b0, last_end);
+    end
+    foreach (address[i]) begin
+      frame = {32'(value[i]), address[i], 8'h80};
+      for (int b = 0; b < 6; b++) begin
+        queue_data.push_back(frame[8*b +: 8]);
+        queue_valid.push_back(1'b1);
+      end
+      for (int g = 0; g < gap; g++) begin
+        queue_data.push_back(8'h00);
+        queue_valid.push_back(1'b0);
+      end
+    end
+    queue_data.push_back(8'h00);
+    queue_valid.push_back(1'b0);
+    while (queue_valid.size() > 0) begin
+      @(posedge ring_clk);
+    end
+    ring_wait(8);
+  endtask
+
+  // RUN: SATURATION IN EACH LANE
+  // One clamped sample at a time, high and low, in each lane, with a clear after each.
+  task automatic run_sat_lanes();
+    saturation_setup();
+    saturation_clear();
+    expect_saturated(1'b0, "the first clear");
+    for (int lane = 0; lane < LANES; lane++) begin
+      clip_in_lane(lane, 16'h7FFF, "a clip high");
+      clip_in_lane(lane, 16'h8000, "a clip low");
+    end
+  endtask
+
+  // RUN: OUTPUTS AT THE LIMITS
+  // Rounded sums of exactly 32767 and -32768 are not clamped and leave the flag alone, with correction on and
+  // off. One step beyond either limit sets it.
+  task automatic run_sat_limits();
+    logic [15:0] top;
+    logic [15:0] bottom;
+    logic [15:0] over;
+    logic [15:0] under;
+    logic [127:0] word;
+
+    saturation_setup();
+    top = sample_for(32767);
+    bottom = sample_for(-32768);
+    over = sample_for(32768);
+    under = sample_for(-32769);
+    saturation_clear();
+    expect_saturated(1'b0, "the first clear");
+
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i < LANES; i++) begin
+        word[16*i +: 16] = ((i + round) % 2 == 0) ? top : bottom;
+      end
+      script(1'b1, word);
+      script(1'b1, make_word(DATA_QUIET));
+    end
+    script_wait();
+    expect_saturated(1'b0, "rounded sums of exactly 32767 and -32768");
+
+    // correction off passes full scale unchanged
+    set_ctrl(0);
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i < LANES; i++) begin
+        word[16*i +: 16] = ((i + round) % 2 == 0) ? 16'h7FFF : 16'h8000;
+      end
+      script(1'b1, word);
+    end
+    script_wait();
+    expect_saturated(1'b0, "full-scale samples with correction off");
+    set_ctrl(1);
+
+    clip_in_lane(3, over, "a rounded sum of 32768");
+    clip_in_lane(6, under, "a rounded sum of -32769");
+  endtask
+
+  // RUN: CLIPS AFTER TRANSMIT GAPS
+  // A clamped sample in the first valid cycle after a gap, and with tx_valid alternating, in each lane. A
+  // full-scale sample in an invalid cycle enters as zero and sets nothing.
+  task automatic run_sat_gaps();
+    saturation_setup();
+    saturation_clear();
+    expect_saturated(1'b0, "the first clear");
+    for (int lane = 0; lane < LANES; lane++) begin
+      repeat (3) begin
+        script(1'b0, lane_word(lane, 16'h7FFF));
+      end
+      script(1'b1, lane_word(lane, (lane % 2 == 0) ? 16'h7FFF : 16'h8000));
+      script(1'b1, make_word(DATA_QUIET));
+      script_wait();
+      expect_saturated(1'b1, $sformatf("a clip after a gap in lane %0d", lane));
+      saturation_clear();
+      expect_saturated(1'b0, "a clear");
+
+      for (int i = 0; i < 12; i++) begin
+        script(i % 2 == 1, lane_word(lane, (i % 4 == 1) ? 16'h8000 : 16'h7FFF));
+      end
+      script(1'b1, make_word(DATA_QUIET));
+      script_wait();
+      expect_saturated(1'b1, $sformatf("clips with tx_valid alternating in lane %0d", lane));
+      saturation_clear();
+      expect_saturated(1'b0, "a clear");
+
+      script(1'b1, make_word(DATA_QUIET));
+      script(1'b0, lane_word(lane, 16'h7FFF));
+      script(1'b1, make_word(DATA_QUIET));
+      script_wait();
+      expect_saturated(1'b0, $sformatf("a full-scale sample with tx_valid low in lane %0d", lane));
+    end
+  endtask
+
+  // RUN: CONFIGURATION WRITES AFTER A CLIP
+  // A clip followed at once by a STEP write, then by every other configuration write, keeps the flag. So does
+  // a CTRL write without SAT_CLEAR right behind one with it, which still clears.
+  task automatic run_sat_step();
+    logic [7:0] addresses [];
+    int values [];
+
+    saturation_setup();
+    saturation_clear();
+    fork
+      begin
+        script(1'b1, lane_word(2, 16'h7FFF));
+        script_wait();
+      end
+      cfg_write(REG_STEP, 12);
+    join
+    wait_config();
+    expect_saturated(1'b1, "a clip and a STEP write right behind it");
+
+    cfg_write(REG_OFFSET, 40);
+    cfg_write(REG_INTERVAL, 700);
+    cfg_write(REG_FB_DELAY, 12);
+    cfg_write(REG_DECIM, 11);
+    cfg_write(REG_CTRL, cfg_ring.ctrl);
+    wait_config();
+    expect_saturated(1'b1, "every configuration write without SAT_CLEAR");
+    saturation_clear();
+    expect_saturated(1'b0, "a clear");
+
+    script(1'b1, lane_word(5, 16'h8000));
+    script_wait();
+    for (int gap = 0; gap < 3; gap++) begin
+      addresses = '{REG_CTRL, REG_CTRL};
+      values = '{cfg_ring.ctrl | CTRL_SAT_CLEAR, cfg_ring.ctrl};
+      if (gap > 0) begin
+        script(1'b1, lane_word(gap, 16'h7FFF));
+        script_wait();
+      end
+      expect_saturated(1'b1, "a clip");
+      config_burst(addresses, values, gap);
+      wait_config();
+      expect_saturated(1'b0, $sformatf("SAT_CLEAR followed %0d ring cycles later by CTRL without it", 6 + gap));
+    end
+  endtask
+
+  // RUN: CLEAR REQUESTED WHILE A BUNDLE IS IN FLIGHT
+  // SAT_CLEAR written right behind one to three other configuration writes, back to back and with gaps, so
+  // that it arrives while the bundle ahead is still in its handshake. The request must go with the next
+  // bundle, which clears the flag.
+  task automatic run_sat_flight();
+    logic [7:0] addresses [];
+    int values [];
+
+    saturation_setup();
+    for (int ahead = 1; ahead <= 3; ahead++) begin
+      for (int gap = 0; gap < 4; gap++) begin
+        addresses = new[ahead + 1];
+        values = new[ahead + 1];
+        for (int i = 0; i < ahead; i++) begin
+          addresses[i] = (i % 2 == 0) ? REG_STEP : REG_OFFSET;
+          values[i] = 10 + 4 * gap + i;
+        end
+        addresses[ahead] = REG_CTRL;
+        values[ahead] = cfg_ring.ctrl | CTRL_SAT_CLEAR;
+        script(1'b1, lane_word((ahead + gap) % LANES, 16'h7FFF));
+        script_wait();
+        expect_saturated(1'b1, "a clip");
+        config_burst(addresses, values, gap);
+        wait_config();
+        expect_saturated(1'b0, $sformatf("SAT_CLEAR behind %0d writes %0d ring cycles apart", ahead, 6 + gap));
+      end
+    end
+  endtask
+
+  // RUN: STATUS DURING THE REFRESH AFTER A CLEAR
+  // Reads while the copy catches up may show either value, never 1 after 0, and a read that starts 20 ring
+  // cycles after CFG_PENDING reads 0 shows the clear.
+  task automatic run_sat_refresh();
+    logic [31:0] status;
+    longint pending_seen;
+    bit cleared;
+    int old_copies;
+
+    saturation_setup();
+    old_copies = 0;
+    for (int round = 0; round < 4; round++) begin
+      script(1'b1, lane_word(round, 16'h7FFF));
+      script_wait();
+      expect_saturated(1'b1, "a clip");
+      ring_wait(round);
+      cfg_write(REG_CTRL, cfg_ring.ctrl | CTRL_SAT_CLEAR);
+      status = '1;
+      for (int i = 0; i < POLLS && status[2]; i++) begin
+        reg_read(REG_STATUS, status);
+      end
+      pending_seen = ring_cycle;
+      cleared = status[STATUS_SATURATED] === 1'b0;
+      old_copies = old_copies + (cleared ? 0 : 1);
+      reg_read(REG_STATUS, status);
+      if (cleared && status[STATUS_SATURATED] !== 1'b0) begin
+        fail(CHECK_REGISTER, "STATUS.SATURATED reads 1 again after a clear");
+      end
+      while (ring_cycle < pending_seen + STATUS_AGE_RING - 1) begin
+        @(posedge ring_clk);
+      end
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_SATURATED] !== 1'b0) begin
+        fail(CHECK_REGISTER, "STATUS.SATURATED still 1 in a read 20 ring cycles after CFG_PENDING read 0");
+      end
+    end
+    $display("refresh run: %0d of 4 reads with CFG_PENDING 0 showed the flag from before the clear", old_copies);
+    if (old_copies == 0) begin
+      fail(CHECK_BENCH, "no STATUS read showed the flag from before the clear");
+    end
+  endtask
+
+  // RUN: RING RESET AFTER A CLIP
+  // A ring reset alone keeps the flag: the copy reads 0 until its first refresh, then 1 again.
+  task automatic run_sat_ring_reset();
+    logic [31:0] status;
+    int before_refresh;
+
+    saturation_setup();
+    before_refresh = 0;
+    for (int round = 0; round < 3; round++) begin
+      script(1'b1, lane_word(7 - round, 16'h8000));
+      script_wait();
+      expect_saturated(1'b1, "a clip");
+      ring_reset_pulse(RING_RESET_CYCLES + round);
+      @(posedge ring_clk);
+
+      // the copy is one register, so LOADED 0 with a set loaded means that it is not refreshed yet
+      for (int i = 0; i < 4; i++) begin
+        reg_read(REG_STATUS, status);
+        if (status[1] === 1'b0) begin
+          before_refresh = before_refresh + 1;
+          if (status[STATUS_SATURATED] !== 1'b0) begin
+            fail(CHECK_REGISTER, $sformatf("STATUS %h after a ring reset: SATURATED set in a copy not yet refreshed", status));
+          end
+        end
+      end
+      wait_config();
+      expect_saturated(1'b1, "a ring reset alone");
+      set_ctrl(1);
+      saturation_clear();
+      expect_saturated(1'b0, "a clear");
+    end
+    $display("ring reset run: %0d STATUS reads came before the first refresh", before_refresh);
+    if (before_refresh == 0) begin
+      fail(CHECK_BENCH, "no STATUS read came before the first refresh after a ring reset");
+    end
+  endtask
+
+  // RUN: CORE RESET AFTER A CLIP
+  // A core reset clears the flag, and a clip after it sets it again.
+  task automatic run_sat_core_reset();
+    saturation_setup();
+    for (int round = 0; round < 2; round++) begin
+      script(1'b1, lane_word(4 + round, 16'h7FFF));
+      script_wait();
+      expect_saturated(1'b1, "a clip");
+      core_reset_pulse(CORE_RESET_CYCLES + 40 * round);
+      wait_load();
+      expect_saturated(1'b0, "a core reset");
+    end
+    script(1'b1, lane_word(1, 16'h8000));
+    script_wait();
+    expect_saturated(1'b1, "a clip after a core reset");
+  endtask
+
+  // RUN: CORRECTION OFF
+  // With CORRECT_EN 0 the samples pass unchanged, so full scale in every lane never sets the flag.
+  task automatic run_sat_off();
+    logic [127:0] word;
+
+    saturation_setup();
+    saturation_clear();
+    set_ctrl(0);
+    tx_style = DATA_EXTREME;
+    for (int round = 0; round < 40; round++) begin
+      for (int i = 0; i < LANES; i++) begin
+        word[16*i +: 16] = ((i + round) % 2 == 0) ? 16'h7FFF : 16'h8000;
+      end
+      script(1'b1, word);
+    end
+    script_wait();
+    core_wait(1000);
+    expect_saturated(1'b0, "full scale with correction off");
+
+    set_ctrl(1);
+    core_wait(200);
+    expect_saturated(1'b1, "extreme samples with correction on");
+    tx_style = DATA_QUIET;
+    saturation_clear();
+    expect_saturated(1'b0, "a clear");
+  endtask
+
+  // RUN: CLIP ON THE TAKE OF A CLEARING BUNDLE
+  // A bundle that carries SAT_CLEAR and turns correction off shows its take edge t at dac_data, since the
+  // samples of cycle t+3 are the first uncorrected ones. A first bundle measures t. The clocks line up again
+  // every PHASE_RING_CYCLES, so the same frame sent that many ring cycles later is taken exactly
+  // PHASE_CORE_CYCLES later, and a burst of clips is placed to end one or two edges before that take, on it
+  // and after it. A clip on the take edge keeps the flag.
+  task automatic take_trial(input longint first_byte, input longint planned, input int offset, output longint take);
+    switch_sample = -1;
+    unswitched_sample = -1;
+    while (ring_cycle < first_byte - 2) begin
+      @(posedge ring_clk);
+    end
+    take_planned = planned;
+    fork
+      cfg_write(REG_CTRL, CTRL_SAT_CLEAR);
+      if (planned >= 0) begin
+        core_at(planned + offset - 4 - 7);
+        repeat (8) begin
+          script(1'b1, lane_word(0, 16'h7FFF));
+        end
+      end
+    join
+    for (int i = 0; i < CONFIG_BOUND && switch_sample < 0; i++) begin
+      @(posedge clk);
+    end
+    take = -1;
+    note($sformatf("correction switched from the samples of cycle %0d, after cycle %0d", switch_sample, unswitched_sample));
+    if (switch_sample < 0 || unswitched_sample != switch_sample - 1) begin
+      fail(CHECK_BENCH, "the take of the clearing bundle was not seen at dac_data");
+    end else begin
+      take = switch_sample - TAKE_TO_CORRECTION;
+    end
+    if (planned >= 0 && take != planned) begin
+      fail(CHECK_BENCH, $sformatf("the clearing bundle was taken on edge %0d, planned for %0d", take, planned));
+    end
+  endtask
+
+  task automatic run_sat_take();
+    longint first_byte;
+    longint measured;
+    longint take;
+    real mismatch_ns;
+    int offsets [5] = '{-2, -1, 0, 1, 2};
+
+    saturation_setup();
+    mismatch_ns = clk_period_ns * PHASE_CORE_CYCLES - RING_PERIOD_NS * PHASE_RING_CYCLES;
+    if (mismatch_ns > 0.0005 || mismatch_ns < -0.0005) begin
+      fail(CHECK_BENCH, $sformatf("the take edge run needs clocks that line up, and clk is %0.4f ns", clk_period_ns));
+      return;
+    end
+    script(1'b1, lane_word(0, 16'h7FFF));
+    script_wait();
+    expect_saturated(1'b1, "a clip");
+
+    first_byte = ring_cycle + 4;
+    take_trial(first_byte, -1, 0, measured);
+    wait_config();
+    expect_saturated(1'b0, "the measured clear");
+    set_ctrl(1);
+    foreach (offsets[k]) begin
+      take_trial(first_byte + PHASE_RING_CYCLES * (k + 1), measured + PHASE_CORE_CYCLES * (k + 1), offsets[k], take);
+      wait_config();
+      expect_saturated(offsets[k] >= 0, $sformatf("a last clip %0d edges from the take of the clear", offsets[k]));
+      set_ctrl(1);
+    end
+    $display("take edge run: first clearing bundle taken on edge %0d, five more each %0d edges later, last clips from 2 before to 2 after",
+             measured, PHASE_CORE_CYCLES);
+  endtask
+
+  // RUN: SATURATION
+  // Every saturation run above, one after the other.
+  task automatic run_saturation();
+    run_sat_lanes();
+    run_sat_limits();
+    run_sat_gaps();
+    run_sat_step();
+    run_sat_flight();
+    run_sat_refresh();
+    run_sat_ring_reset();
+    run_sat_core_reset();
+    run_sat_off();
+    run_sat_take();
+  endtask
+
   // MAIN
   initial begin
     test_name = "workload";
@@ -2750,6 +3377,21 @@
     cfg_hi = 0;
     coef_busy_lo = -1;
     coef_busy_hi = -1;
+    saturation = new();
+    for (int i = 0; i < 8; i++) begin
+      exp_clip_first[i] = '0;
+      exp_clip_second[i] = '0;
+    end
+    clip_now = 1'b0;
+    clip_unknown = 1'b0;
+    frame_sat_clear = 1'b0;
+    take_planned = -1;
+    copy_clear_from = NEVER;
+    copy_clear_until = -1;
+    switch_sample = -1;
+    unswitched_sample = -1;
+    last_push = 0;
+    saturation_set_written = 1'b0;
     sram_required = $test$plusargs("sram_rule");
     sram_judging = 1'b0;
     sram_reset_edges = 0;
@@ -2778,6 +3420,8 @@
     count_frames = 0;
     count_sets = 0;
     count_status = 0;
+    count_saturated = 0;
+    count_saturated_either = 0;
     first_in = -1;
     first_out = -1;
     measuring = 1'b0;
@@ -2827,6 +3471,17 @@
       "both_resets":      run_both_resets();
       "config":           run_config();
       "random":           run_random();
+      "sat_lanes":        begin start_run(); run_sat_lanes(); end
+      "sat_limits":       begin start_run(); run_sat_limits(); end
+      "sat_gaps":         begin start_run(); run_sat_gaps(); end
+      "sat_step":         begin start_run(); run_sat_step(); end
+      "sat_flight":       begin start_run(); run_sat_flight(); end
+      "sat_refresh":      begin start_run(); run_sat_refresh(); end
+      "sat_ring_reset":   begin start_run(); run_sat_ring_reset(); end
+      "sat_core_reset":   begin start_run(); run_sat_core_reset(); end
+      "sat_off":          begin start_run(); run_sat_off(); end
+      "sat_take":         begin start_run(); run_sat_take(); end
+      "saturation":       begin start_run(); run_saturation(); end
       default: begin
         fail(CHECK_BENCH, $sformatf("unknown test %s", test_name));
       end
--- a/tests/filter_compare_tb.sv
+++ b/tests/filter_compare_tb.sv
@@ -6,6 +6,7 @@
   import dpc_model_pkg::*;
 
   localparam int CYCLES = 6000;
+  localparam int GAP_CYCLES = 480;            // clips after gaps and with tx_valid alternating, at the end
   localparam int COEF_BITS = 4 * TAPS * 10;
   localparam int SHOWN = 8;
 
@@ -16,6 +17,7 @@
   logic [COEF_BITS-1:0] coef;
   logic                 out_valid;
   logic [127:0]         out_data;
+  logic                 out_clip;
 
   dpc_filter #(
     .TAPS (TAPS)
@@ -26,7 +28,8 @@
     .in_data   (in_data),
     .coef      (coef),
     .out_valid (out_valid),
-    .out_data  (out_data)
+    .out_data  (out_data),
+    .out_clip  (out_clip)
   );
 
   // CLOCK
@@ -43,9 +46,12 @@
   int cycle;
   int compared;
   int mismatches;
+  int clips;
+  int clip_mismatches;
   logic [127:0] history;
   logic         expected_valid [8];
   logic [127:0] expected_data [8];
+  logic         expected_clip [8];
 
   function automatic logic [15:0] pick_sample(int mode);
     int choice;
@@ -86,10 +92,13 @@
     cycle = 0;
     compared = 0;
     mismatches = 0;
+    clips = 0;
+    clip_mismatches = 0;
     history = '0;
     for (int i = 0; i < 8; i++) begin
       expected_valid[i] = 1'b0;
       expected_data[i] = '0;
+      expected_clip[i] = 1'b0;
     end
     rst = 1'b1;
     in_valid = 1'b0;
@@ -97,6 +106,33 @@
     coef = '0;
   end
 
+  // Gap phase: for each lane a gap of three cycles before a clamped sample, then tx_valid alternating with a
+  // full-scale sample in every cycle. Only a(p,0) is set, to 511, so the other lanes stay in range.
+  function automatic void gap_stimulus(int step);
+    int lane;
+    int phase;
+    lane = (step / 30) % 8;
+    phase = step % 30;
+    for (int i = 0; i < 8; i++) begin
+      in_data[16*i +: 16] = 16'(random.range(-20000, 20000));
+    end
+    if (phase < 3) begin
+      in_valid = 1'b0;
+    end else if (phase < 6) begin
+      in_valid = 1'b1;
+    end else if (phase < 24) begin
+      in_valid = phase % 2 == 1;
+    end else begin
+      in_valid = 1'b1;
+    end
+    if (phase >= 3 && phase < 24) begin
+      in_data[16*lane +: 16] = (phase % 4 == 3) ? 16'h8000 : 16'h7FFF;
+    end
+    for (int j = 0; j < 4 * TAPS; j++) begin
+      coef[10*j +: 10] = (j % TAPS == 0) ? 10'h1FF : 10'h000;
+    end
+  endfunction
+
   // COMPARE AND DRIVE
   // Outputs of this cycle are read on the falling edge, then the next inputs are driven.
   always @(negedge clk) begin
@@ -123,6 +159,18 @@
       end
     end
 
+    // out_clip is high in the cycle before the clamped sample shows on out_data
+    if (cycle > 8) begin
+      clips = clips + (expected_clip[(cycle - FILTER_LATENCY + 1) % 8] ? 1 : 0);
+      if (out_clip !== expected_clip[(cycle - FILTER_LATENCY + 1) % 8]) begin
+        clip_mismatches = clip_mismatches + 1;
+        if (clip_mismatches <= SHOWN) begin
+          $display("MISMATCH clip T=%0d cycle %0d: expected out_clip %0b, seen %0b", TAPS, cycle,
+                   expected_clip[(cycle - FILTER_LATENCY + 1) % 8], out_clip);
+        end
+      end
+    end
+
     // reset at the start and in short bursts
     rst = (cycle < 4) || (cycle % 1500 >= 700 && cycle % 1500 < 702) || (cycle == 3001);
 
@@ -138,6 +186,9 @@
         coef[10*j +: 10] = pick_coef(coef_mode);
       end
     end
+    if (cycle > CYCLES) begin
+      gap_stimulus(cycle - CYCLES - 1);
+    end
 
     // model of this cycle
     coef_bus = '0;
@@ -146,25 +197,29 @@
       for (int i = 0; i < FILTER_LATENCY; i++) begin
         expected_valid[(cycle - i + 8) % 8] = 1'b0;
         expected_data[(cycle - i + 8) % 8] = '0;
+        expected_clip[(cycle - i + 8) % 8] = 1'b0;
       end
       history = '0;
     end else if (in_valid) begin
       expected = filter_word(in_data, history, coef_bus, TAPS);
       expected_valid[slot] = 1'b1;
       expected_data[slot] = expected;
+      expected_clip[slot] = filter_clips(in_data, history, coef_bus, TAPS) != 0;
       history = in_data;
     end else begin
       expected_valid[slot] = 1'b0;
       expected_data[slot] = '0;
+      expected_clip[slot] = 1'b0;
       history = '0;
     end
 
-    if (cycle == CYCLES) begin
-      $display("filter_compare_tb T=%0d seed %0d: %0d cycles compared, %0d mismatches", TAPS, seed, compared, mismatches);
-      if (mismatches == 0) begin
+    if (cycle == CYCLES + GAP_CYCLES) begin
+      $display("filter_compare_tb T=%0d seed %0d: %0d cycles compared, %0d mismatches, %0d clips, %0d clip mismatches",
+               TAPS, seed, compared, mismatches, clips, clip_mismatches);
+      if (mismatches == 0 && clip_mismatches == 0) begin
         $display("BENCH PASS");
       end else begin
-        $display("BENCH FAIL filter T=%0d: %0d mismatches", TAPS, mismatches);
+        $display("BENCH FAIL filter T=%0d: %0d mismatches, %0d clip mismatches", TAPS, mismatches, clip_mismatches);
       end
       $finish;
     end
@@ -172,7 +227,7 @@
 
   // WATCHDOG
   initial begin
-    #(2.0 * CYCLES + 1000.0);
+    #(2.0 * (CYCLES + GAP_CYCLES) + 1000.0);
     $display("BENCH FAIL watchdog");
     $finish;
   end
