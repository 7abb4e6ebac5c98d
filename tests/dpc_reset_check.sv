// Bench of the core and ring resets at their minimum lengths, with traffic and ring accesses around them.
`timescale 1ns/1ps
module dpc_reset_check_tb;
  import dpc_model_pkg::*;

  // BENCH CONSTANTS
  localparam real RING_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 26;       // minimum at 1.25 GHz
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESEND_BOUND = 240;           // core cycles from a release to the configuration in the core
  localparam int CONFIG_BOUND = 160;           // core cycles from a ring write to its use in the core
  localparam int STATUS_AGE_RING = 20;
  localparam int POLLS = 40;
  localparam int REPLY_WAIT = 24;              // ring cycles from the last byte of a frame to its reply
  localparam int SHOWN = 8;
  localparam int GAP_PERCENT = 3;              // cycles with tx_valid low
  localparam real WATCHDOG_NS = 800000.0;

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
  real       ring_phase_ns;
  int        core_reset_cycles;
  dpc_random random;
  int        taps;
  int        failures;
  string     first_failure;
  int        count_resets_core;
  int        count_resets_ring;
  int        count_samples;
  int        count_frames;
  int        count_loads;
  int        count_completed;
  int        count_abandoned;
  longint    cycle;
  longint    ring_cycle;
  bit        ring_armed;
  bit        ring_in_reset;
  event      frame_sent;

  // REPORTING
  bit trace;

  function automatic void note(string message);
    if (trace) begin
      $display("NOTE cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    end
  endfunction

  function automatic void fail(string kind, string message);
    failures++;
    if (first_failure == "") begin
      first_failure = $sformatf("%s at cycle %0d: %s", kind, cycle, message);
    end
    if (failures <= SHOWN) begin
      $display("MISMATCH %s cycle %0d ring %0d: %s", kind, cycle, ring_cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("run %s seed %0d: clk %0.3f ns, core reset %0d cycles, %0d core and %0d ring resets, %0d core cycles",
             test_name, seed, clk_period_ns, core_reset_cycles, count_resets_core, count_resets_ring, cycle);
    $display("run %s seed %0d: %0d commands completed and %0d abandoned across a core reset",
             test_name, seed, count_completed, count_abandoned);
    $display("run %s seed %0d: %0d samples checked, %0d ring frames, %0d set loads, %0d mismatches",
             test_name, seed, count_samples, count_frames, count_loads, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %s", test_name, first_failure);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    real high_ns;
    clk_period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // At 800 ps every ring edge keeps one phase to the core edges, so each seed takes another phase.
  initial begin
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // RESET SYNCHRONIZER MIRRORS
  // Two flops, so the third edge after the pin falls is the first reset edge. They start as if out of
  // reset, because the design's own pair holds its start state until the pins reach it.
  bit core_sync1 = 1'b1;
  bit core_sync2 = 1'b1;
  bit core_reset_edge;
  bit ring_sync1 = 1'b1;
  bit ring_sync2 = 1'b1;
  bit ring_reset_edge;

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

  // CORE MODEL
  // A slot holds the sample presented in one cycle, with the result for each CORRECT_EN that the core
  // may be applying while a configuration crosses.
  bit           core_armed;
  bit           core_in_reset;
  longint       core_release;
  bit           slot_known [8];
  bit           slot_valid [8];
  logic [127:0] slot_first [8];
  logic [127:0] slot_second [8];
  logic [127:0] history;

  dpc_set       active;
  logic [255:0] ram_word [SET_COUNT];
  bit           ram_either [SET_COUNT];
  logic [255:0] ram_other [SET_COUNT];
  bit           enable_now;                    // CORRECT_EN that the core surely applies
  bit           enable_next;                   // and the one it may switch to before enable_until
  longint       enable_until;
  bit           load_expected;
  longint       load_deadline;
  int           ring_ctrl;                     // CTRL as the ring node holds it

  function automatic int slot_of(longint value);
    return int'(((value % 8) + 8) % 8);
  endfunction

  function automatic void core_reset_effects();
    if (!core_in_reset || !core_armed) begin
      note("core reset");
    end
    for (int i = 1; i <= FILTER_LATENCY; i++) begin
      slot_known[slot_of(cycle - i)] = 1'b1;
      slot_valid[slot_of(cycle - i)] = 1'b0;
      slot_first[slot_of(cycle - i)] = '0;
      slot_second[slot_of(cycle - i)] = '0;
    end
    history = '0;
    active.clear();
    enable_now = 1'b0;
    enable_next = 1'b0;
    enable_until = -1;
    load_expected = 1'b0;
    core_in_reset = 1'b1;
    core_armed = 1'b1;
  endfunction

  // Last cycle in which the core may still apply the CORRECT_EN from before a reset, counted from a
  // reset's start or the core's release: a ring reset and the transfer that follows it.
  function automatic longint reset_window_end();
    return cycle + longint'($ceil((RING_RESET_CYCLES + 3) * RING_PERIOD_NS / clk_period_ns)) + RESEND_BOUND;
  endfunction

  // The core leaves reset, and the ring node sends the configuration again.
  function automatic void release_effects();
    note("core leaves reset");
    core_in_reset = 1'b0;
    core_release = cycle;
    enable_next = ring_ctrl[0];
    enable_until = reset_window_end();
    if (ring_ctrl[0] && !ring_in_reset) begin
      load_expected = 1'b1;
      load_deadline = cycle + RESEND_BOUND + SET_CHANGE_CYCLES + SET_CHANGE_WAIT;
    end
  endfunction

  function automatic void check_outputs();
    int slot;
    if (!core_armed) begin
      return;
    end
    if ($isunknown({dac_valid, dac_data, seq_fb_sync, seq_swap, seq_active_set})) begin
      fail("reset", $sformatf("unknown core output: dac_valid %b seq_fb_sync %b seq_swap %b seq_active_set %b",
                              dac_valid, seq_fb_sync, seq_swap, seq_active_set));
      return;
    end
    if (core_reset_edge && (seq_fb_sync !== 1'b0 || seq_swap !== 1'b0 || seq_active_set !== 6'd0)) begin
      fail("reset", "sequencing outputs not zero during the core reset");
    end
    if (seq_fb_sync !== 1'b0) begin
      fail("sequence", "seq_fb_sync high with adaptation off");
    end

    slot = slot_of(cycle - FILTER_LATENCY);
    if (slot_known[slot]) begin
      if (slot_valid[slot]) begin
        count_samples = count_samples + LANES;
      end
      if (dac_valid !== slot_valid[slot] || (dac_data !== slot_first[slot] && dac_data !== slot_second[slot])) begin
        fail("dac", $sformatf("dac_valid %b dac_data %h, expected %b %h%s", dac_valid, dac_data, slot_valid[slot],
                              slot_first[slot], (slot_first[slot] != slot_second[slot]) ? " or the other CORRECT_EN" : ""));
      end
    end
  endfunction

  function automatic void check_sequencing();
    if (core_reset_edge || !core_armed) begin
      return;
    end
    if (seq_swap === 1'b1) begin
      if (!load_expected) begin
        fail("sequence", "seq_swap high with no set load due");
      end else begin
        count_loads++;
        note($sformatf("set %0d loaded", seq_set));
        load_expected = 1'b0;
        if (ram_either[seq_set]) begin
          fail("bench", $sformatf("set %0d loaded while its word is not known", seq_set));
        end
        active.load(ram_word[seq_set], taps, int'(seq_set));
        // The load runs only once the core has taken CORRECT_EN, which it applies five cycles before the swap.
        enable_now = 1'b1;
        enable_next = 1'b1;
        enable_until = -1;
      end
    end
    if (load_expected && cycle > load_deadline) begin
      fail("sequence", $sformatf("no set load by cycle %0d after the core reset released in cycle %0d", load_deadline, core_release));
      load_expected = 1'b0;
    end
    if (seq_active_set !== 6'(active.index)) begin
      fail("sequence", $sformatf("seq_active_set %0d, expected %0d", seq_active_set, active.index));
    end
  endfunction

  function automatic logic [127:0] make_word();
    logic [127:0] word;
    for (int i = 0; i < LANES; i++) begin
      word[16*i +: 16] = 16'(random.range(-24000, 24000));
    end
    return word;
  endfunction

  function automatic void drive_inputs();
    int slot;
    logic [159:0] coef;
    slot = slot_of(cycle);
    tx_valid = random.range(0, 99) >= GAP_PERCENT;
    tx_data = tx_valid ? make_word() : '0;
    fb_valid = 1'b0;
    fb_data = 16'(random.next());
    coef = active.filter_coef(taps);
    if (enable_until >= 0 && cycle > enable_until) begin
      note($sformatf("CORRECT_EN %0d from here", enable_next));
      enable_now = enable_next;
      enable_until = -1;
    end
    slot_known[slot] = core_armed;
    slot_valid[slot] = tx_valid;
    slot_first[slot] = tx_valid ? filter_word(tx_data, history, enable_now ? coef : '0, taps) : '0;
    slot_second[slot] = slot_first[slot];
    if (enable_until >= 0) begin
      slot_second[slot] = tx_valid ? filter_word(tx_data, history, enable_next ? coef : '0, taps) : '0;
    end
    history = tx_valid ? tx_data : '0;
  endfunction

  // Each falling edge takes reset effects, checks the outputs of this cycle, then presents the inputs.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (core_reset_edge) begin
      core_reset_effects();
    end else if (core_in_reset && core_armed) begin
      release_effects();
    end
    check_outputs();
    check_sequencing();
    drive_inputs();
  end

  // RING MODEL
  logic [7:0]  reply_bytes [$];
  logic [47:0] replies [$];

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_reset_edge) begin
      ring_armed = 1'b1;
      ring_in_reset = 1'b1;
      if (ring_out_valid !== 1'b0) begin
        fail("reset", $sformatf("ring_out_valid %b during the ring reset", ring_out_valid));
      end
    end else if (ring_armed) begin
      ring_in_reset = 1'b0;
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        fail("ring", "unknown ring output");
      end
    end
    if (ring_reset_edge || !ring_armed) begin
      reply_bytes.delete();
    end else if (ring_out_valid === 1'b1) begin
      reply_bytes.push_back(ring_out_data);
    end else if (reply_bytes.size() > 0) begin
      if (reply_bytes.size() == 6) begin
        replies.push_back({reply_bytes[5], reply_bytes[4], reply_bytes[3], reply_bytes[2], reply_bytes[1], reply_bytes[0]});
      end else begin
        fail("ring", $sformatf("a frame of %0d bytes left the node", reply_bytes.size()));
      end
      reply_bytes.delete();
    end
  end

  // RING ACCESS
  // The frame's first byte is driven on the next falling ring edge and sampled by the rising one after it.
  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [7:0] header, output logic [31:0] data, output bit replied);
    logic [47:0] frame;
    int waited;
    frame = {value, address, write, 7'b0};
    replies.delete();
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
    end
    -> frame_sent;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    count_frames++;
    waited = 0;
    while (replies.size() == 0 && waited < REPLY_WAIT) begin
      @(negedge ring_clk);
      waited++;
    end
    replied = replies.size() > 0;
    header = 8'h00;
    data = '0;
    if (replied) begin
      header = replies[0][7:0];
      data = replies[0][47:16];
      if (replies[0][15:8] !== address) begin
        fail("ring", $sformatf("reply to address %h names address %h", address, replies[0][15:8]));
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] header;
    bit replied;
    ring_frame(1'b0, address, '0, header, value, replied);
    if (!replied) begin
      fail("ring", $sformatf("no reply to a read of %h", address));
    end else if (header[6] !== 1'b1 || header[5] !== 1'b0) begin
      fail("ring", $sformatf("read of %h returned header %h", address, header));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, output bit refused);
    logic [7:0] header;
    logic [31:0] data;
    bit replied;
    ring_frame(1'b1, address, value, header, data, replied);
    refused = header[5];
    if (!replied) begin
      fail("ring", $sformatf("no reply to a write of %h", address));
    end else if (header[6] !== 1'b1) begin
      fail("ring", $sformatf("write of %h returned header %h", address, header));
    end
    if (address == REG_CTRL && replied && !refused) begin
      ring_ctrl = int'(value[1:0]);
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail("register", $sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_config(input logic [7:0] address, input logic [31:0] value);
    bit refused;
    reg_write(address, value, refused);
    if (refused) begin
      fail("register", $sformatf("write of %h refused", address));
    end
  endtask

  // A load or a CORRECT_EN change that the write starts is expected from the frame's first byte, since the
  // core can take it before the reply is back.
  task automatic set_ctrl(input int value, input bit load);
    bit was;
    was = ring_ctrl[0];
    load_expected = load;
    load_deadline = longint'(1) <<< 60;
    if (value[0] != was) begin
      note($sformatf("CORRECT_EN %0d written", value[0]));
      enable_next = value[0];
      enable_until = longint'(1) <<< 60;
    end
    write_config(REG_CTRL, 32'(value));
    if (load) begin
      load_deadline = cycle + CONFIG_BOUND + SET_CHANGE_CYCLES + SET_CHANGE_WAIT;
    end
    if (value[0] != was && enable_until >= 0) begin
      enable_until = cycle + CONFIG_BOUND;
    end
  endtask

  // Configuration as firmware sets it up, with correction on and adaptation off.
  task automatic restore_config(input bit load);
    write_config(REG_INTERVAL, 32'h300);
    write_config(REG_STEP, 32'd12);
    set_ctrl(1, load);
    core_wait(CONFIG_BOUND + 20);
  endtask

  task automatic wait_status(output logic [31:0] status);
    status = '0;
    for (int i = 0; i < POLLS; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] && !status[2]) begin
        return;
      end
    end
    fail("register", $sformatf("STATUS reads %h after %0d polls, expected CORE_READY 1 and CFG_PENDING 0", status, POLLS));
  endtask

  task automatic wait_command(output logic [31:0] command);
    command = '0;
    for (int i = 0; i < POLLS; i++) begin
      reg_read(REG_COEF_CMD, command);
      if (!command[0]) begin
        return;
      end
    end
    fail("register", $sformatf("COEF_CMD busy after %0d polls", POLLS));
  endtask

  task automatic write_words(input logic [255:0] word);
    for (int i = 0; i < 8; i++) begin
      write_config(REG_COEF_WORD0 + 8'(4 * i), word[32*i +: 32]);
    end
  endtask

  task automatic read_words(output logic [255:0] word);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_COEF_WORD0 + 8'(4 * i), value);
      word[32*i +: 32] = value;
    end
  endtask

  // A read command of one set, which must be accepted and return the stored word.
  task automatic check_set(input int index);
    logic [255:0] word;
    logic [31:0] command;
    bit refused;
    write_config(REG_COEF_INDEX, 32'(index));
    reg_write(REG_COEF_CMD, 32'd1, refused);
    if (refused) begin
      fail("register", $sformatf("read command of set %0d refused with CORE_READY at 1", index));
      return;
    end
    wait_command(command);
    if (command[2:0] !== 3'b010) begin
      fail("register", $sformatf("COEF_CMD reads %h after a read command", command));
    end
    read_words(word);
    if (ram_either[index] && (word === ram_word[index] || word === ram_other[index])) begin
      ram_word[index] = word;
      ram_either[index] = 1'b0;
    end else if (word !== ram_word[index]) begin
      fail("coefficient", $sformatf("set %0d reads %h, expected %h", index, word, ram_word[index]));
    end
  endtask

  task automatic store_set(input int index, input logic [255:0] word);
    logic [31:0] command;
    bit refused;
    write_words(word);
    write_config(REG_COEF_INDEX, 32'(index));
    reg_write(REG_COEF_CMD, 32'd2, refused);
    if (refused) begin
      fail("register", $sformatf("write command of set %0d refused", index));
      return;
    end
    wait_command(command);
    if (command[2:0] !== 3'b010) begin
      fail("register", $sformatf("COEF_CMD reads %h after a write command", command));
    end
    ram_word[index] = word;
  endtask

  function automatic logic [255:0] make_set();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = 32'(random.next());
    end
    word[255:240] = 16'(GAIN_ONE);
    return word;
  endfunction

  // RESET PULSES
  // Pins change on falling edges, as the other inputs do.
  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    count_resets_core++;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    note("ring reset");
    count_resets_ring++;
    ring_ctrl = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // CHECKS AFTER A RESET
  // The first frame after a ring reset has its first byte sampled by the third ring edge after the release.
  task automatic first_ring_access(int variant);
    @(posedge ring_clk);
    @(posedge ring_clk);
    if (variant % 2 == 0) begin
      expect_register(REG_ID, ID_BASE + 32'(taps));
    end else begin
      write_config(REG_INTERVAL, 32'h155);
      expect_register(REG_INTERVAL, 32'h155);
      write_config(REG_INTERVAL, 32'h400);
    end
  endtask

  task automatic expect_ring_reset_values();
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
  endtask

  // The status copy refreshes within 20 ring cycles once the configuration has crossed.
  task automatic expect_status(input bit loaded, input int active_set);
    logic [31:0] status;
    wait_status(status);
    ring_wait(STATUS_AGE_RING + 2);
    reg_read(REG_STATUS, status);
    if (status[1] !== loaded || status[13:8] !== 6'(active_set) || status[31:16] !== 16'h0) begin
      fail("register", $sformatf("STATUS reads %h, expected LOADED %0d, ACTIVE_SET %0d, no updates and no voids",
                                 status, loaded, active_set));
    end
    expect_register(REG_VOID_CAUSE, 32'h0);
  endtask

  // The core's side of the checks after a core reset: CORE_READY, the configuration sent again, the
  // set loaded from seq_set, and a read command of that set as soon as STATUS shows the core ready.
  task automatic recover_core(input int kind, input int write_index, input logic [255:0] word, input bit written);
    logic [31:0] status;
    logic [31:0] command;
    wait_status(status);
    if (kind > 0) begin
      wait_command(command);
      if (command[1] && !command[2]) begin
        count_completed++;
        if (written) begin
          ram_word[write_index] = word;
          ram_either[write_index] = 1'b0;
        end
      end else if (command[2]) begin
        count_abandoned++;
      end else begin
        fail("register", $sformatf("COEF_CMD reads %h after a command and a core reset", command));
      end
    end
    check_set(int'(seq_set));
    core_wait(CONFIG_BOUND);
    if (load_expected) begin
      fail("sequence", "the set of seq_set was not loaded after the core reset");
    end
    if (written) begin
      check_set(write_index);
    end
    expect_register(REG_CTRL, 32'(ring_ctrl));
    expect_register(REG_INTERVAL, 32'h300);
    expect_register(REG_STEP, 32'd12);
    expect_status(1'b1, int'(seq_set));
  endtask

  task automatic recover_ring(input int variant, input int write_index, input bit written);
    first_ring_access(variant);
    expect_ring_reset_values();
    core_wait(RESEND_BOUND);
    expect_status(1'b1, int'(seq_set));
    if (written) begin
      check_set(write_index);
    end
    restore_config(1'b0);
  endtask

  // SWEEPS
  // A handshake is started by a ring write, and the reset falls a given number of cycles after the
  // write's last byte. kind 0 is a configuration write, 1 a read command, 2 a write command.
  // A ring reset may cut the reply short, so a missing reply is not judged here.
  task automatic start_handshake(input int kind, output bit written);
    logic [7:0] header;
    logic [31:0] data;
    bit replied;
    case (kind)
      0:       ring_frame(1'b1, REG_INTERVAL, 32'h300, header, data, replied);
      1:       ring_frame(1'b1, REG_COEF_CMD, 32'd1, header, data, replied);
      default: ring_frame(1'b1, REG_COEF_CMD, 32'd2, header, data, replied);
    endcase
    written = kind == 2 && !(replied && header[5]);
  endtask

  task automatic prepare_handshake(input int kind, input int index, output logic [255:0] word);
    word = make_set();
    if (kind == 2) begin
      write_words(word);
    end
    write_config(REG_COEF_INDEX, 32'(index));
  endtask

  task automatic sweep_core(input int kind, input int first, input int last);
    logic [255:0] word;
    int index;
    bit written;
    for (int delay = first; delay <= last; delay++) begin
      index = 1 + random.range(0, 5);
      if (index == int'(seq_set)) begin
        index = index + 8;
      end
      prepare_handshake(kind, index, word);
      fork
        start_handshake(kind, written);
        begin
          @(frame_sent);
          core_wait(delay);
          core_reset_pulse(core_reset_cycles);
        end
      join
      if (written) begin
        ram_either[index] = 1'b1;
        ram_other[index] = word;
      end
      recover_core(kind, index, word, written);
    end
  endtask

  task automatic sweep_ring(input int kind, input int first, input int last);
    logic [255:0] word;
    int index;
    bit written;
    for (int delay = first; delay <= last; delay++) begin
      index = 1 + random.range(0, 5);
      if (index == int'(seq_set)) begin
        index = index + 8;
      end
      prepare_handshake(kind, index, word);
      fork
        start_handshake(kind, written);
        begin
          @(frame_sent);
          ring_wait(delay);
          enable_next = 1'b0;
          enable_until = reset_window_end();
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      if (written) begin
        ram_either[index] = 1'b1;
        ram_other[index] = word;
      end
      recover_ring(delay, index, written);
    end
  endtask

  // Both pins fall together, and each rises after its own minimum, the core's first.
  task automatic both_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_ctrl = 0;
    count_resets_core++;
    count_resets_ring++;
    fork
      begin
        repeat (core_reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic recover_both(input int variant, input int write_index, input bit written);
    first_ring_access(variant);
    expect_ring_reset_values();
    core_wait(RESEND_BOUND);
    expect_status(1'b0, 0);
    if (written) begin
      check_set(write_index);
    end
    restore_config(1'b1);
    check_set(int'(seq_set));
  endtask

  task automatic sweep_both(input int kind, input int first, input int last, input int step);
    logic [255:0] word;
    int index;
    bit written;
    for (int delay = first; delay <= last; delay += step) begin
      index = 1 + random.range(0, 5);
      if (index == int'(seq_set)) begin
        index = index + 8;
      end
      prepare_handshake(kind, index, word);
      fork
        start_handshake(kind, written);
        begin
          @(frame_sent);
          core_wait(delay);
          both_reset_pulse();
        end
      join
      if (written) begin
        ram_either[index] = 1'b1;
        ram_other[index] = word;
      end
      recover_both(delay, index, written);
    end
  endtask

  // A reset in mid-traffic at a random point, away from any ring access.
  task automatic lone_resets(input int count);
    for (int i = 0; i < count; i++) begin
      core_wait(random.range(20, 400));
      case (random.range(0, 2))
        0: begin
          core_reset_pulse(core_reset_cycles);
          recover_core(0, 0, '0, 1'b0);
        end
        1: begin
          enable_next = 1'b0;
          enable_until = reset_window_end();
          ring_reset_pulse(RING_RESET_CYCLES);
          recover_ring(i, 0, 1'b0);
        end
        default: begin
          both_reset_pulse();
          recover_both(i, 0, 1'b0);
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    test_name = "all";
    seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    core_reset_cycles = CORE_RESET_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    ring_phase_ns = 1.37 + 0.16 * ((seed - 1) % 4);
    random = new(seed * 7919 + 613);
    failures = 0;
    first_failure = "";
    active = new();
    for (int i = 0; i < SET_COUNT; i++) begin
      ram_word[i] = 'x;
      ram_either[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      slot_known[i] = 1'b0;
    end
    cycle = 0;
    ring_cycle = 0;
    core_armed = 1'b0;
    core_in_reset = 1'b1;
    ring_armed = 1'b0;
    ring_in_reset = 1'b1;
    ring_ctrl = 0;
    enable_now = 1'b0;
    enable_next = 1'b0;
    enable_until = -1;
    load_expected = 1'b0;
    history = '0;
    taps = 4;

    // both resets from the start state, at their minimum lengths
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tx_valid = 1'b0;
    tx_data = '0;
    fb_valid = 1'b0;
    fb_data = '0;
    seq_set = 6'(2 + seed % 4);
    seq_hold = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fork
      begin
        repeat (core_reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    count_resets_core++;
    count_resets_ring++;
    first_ring_access(0);
    reg_read(REG_ID, value);
    taps = int'(value - ID_BASE);
    if (taps < 2 || taps > 4) begin
      fail("register", $sformatf("ID reads %h", value));
      taps = 4;
    end
    expect_ring_reset_values();
    expect_status(1'b0, 0);

    // sets in the RAM, read back once
    for (int index = 0; index < 16; index++) begin
      store_set(index, make_set());
    end
    check_set(int'(seq_set));
    restore_config(1'b1);
    check_set(int'(seq_set));

    case (test_name)
      "core_reset": begin
        sweep_core(0, 0, 29);
        sweep_core(1, 0, 44);
        sweep_core(2, 0, 44);
        lone_resets(3);
      end
      "ring_reset": begin
        sweep_ring(0, 0, 7);
        sweep_ring(1, 0, 11);
        sweep_ring(2, 0, 11);
        lone_resets(3);
      end
      "both_resets": begin
        sweep_both(0, 0, 29, 3);
        sweep_both(1, 0, 44, 3);
        sweep_both(2, 0, 44, 3);
        lone_resets(3);
      end
      "all": begin
        sweep_core(2, 0, 44);
        sweep_ring(2, 0, 11);
        sweep_both(2, 0, 44, 4);
        lone_resets(6);
      end
      default: begin
        fail("bench", $sformatf("unknown test %s", test_name));
      end
    endcase
    core_wait(20);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("bench", "watchdog");
    finish_run();
  end

endmodule
