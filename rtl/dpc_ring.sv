// The ring node executes register frames and exchanges their data with the core.
module dpc_ring #(
  parameter int TAPS = 3
) (
  // RING DOMAIN
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // CORE DOMAIN
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  output logic         cfg_correct_en,
  output logic         cfg_adapt_en,
  output logic [11:0]  cfg_interval,
  output logic [7:0]   cfg_fb_delay,
  output logic [10:0]  cfg_offset,
  output logic [7:0]   cfg_decim,
  output logic [5:0]   cfg_step,
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [5:0]   cmd_index,
  output logic [255:0] cmd_wdata,
  input  logic         cmd_done,
  input  logic [255:0] cmd_rdata,
  input  logic         st_loaded,
  input  logic [5:0]   st_active_set,
  input  logic [7:0]   st_updates,
  input  logic [7:0]   st_voids,
  input  logic [3:0]   st_void_cause,
  input  logic         st_clip
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_INTERVAL   = 8'h08;
  localparam logic [7:0] ADDR_FB_DELAY   = 8'h0C;
  localparam logic [7:0] ADDR_OFFSET     = 8'h10;
  localparam logic [7:0] ADDR_DECIM      = 8'h14;
  localparam logic [7:0] ADDR_STEP       = 8'h18;
  localparam logic [7:0] ADDR_COEF_INDEX = 8'h1C;
  localparam logic [7:0] ADDR_COEF_CMD   = 8'h20;
  localparam logic [7:0] ADDR_STATUS     = 8'h24;
  localparam logic [7:0] ADDR_VOID_CAUSE = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h4E44_0000 + 32'(TAPS);

  localparam logic [1:0] OP_READ = 2'd1;

  typedef struct packed {
    logic        sat_clear;
    logic        correct_en;
    logic        adapt_en;
    logic [11:0] interval;
    logic [7:0]  fb_delay;
    logic [10:0] offset;
    logic [7:0]  decim;
    logic [5:0]  step;
  } config_t;

  typedef struct packed {
    logic        saturated;
    logic [3:0]  void_cause;
    logic [7:0]  voids;
    logic [7:0]  updates;
    logic [5:0]  active_set;
    logic        loaded;
  } status_t;

  typedef enum logic [1:0] {
    COEF_IDLE,
    COEF_WAIT,
    COEF_REQUEST,
    COEF_RELEASE
  } coef_state_t;

  // Crossing signals
  logic          cfg_req_q;              // ring to core
  logic          coef_req_q;             // ring to core
  logic          status_req_q;           // ring to core
  logic          cfg_ack_q;              // core to ring
  logic          coef_ack_q;             // core to ring
  logic          status_ack_q;           // core to ring
  logic          core_ready_q;           // core to ring
  logic          cfg_req_sync;
  logic          coef_req_sync;
  logic          status_req_sync;
  logic          cfg_ack_sync;
  logic          coef_ack_sync;
  logic          status_ack_sync;
  logic          core_ready_sync;

  // Held data
  config_t       cfg_hold_q;             // ring, stable while cfg_req_q is high
  logic [1:0]    cmd_op_hold_q;          // ring, stable while coef_req_q is high
  logic [5:0]    cmd_index_hold_q;
  logic [7:0][31:0] coef_word_q;         // ring, COEF_WORD0 to COEF_WORD7
  logic [255:0]  cmd_word_q;             // core, command word out and read data back
  status_t       status_hold_q;          // core, stable while status_ack_q is high

  // SYNCHRONIZERS INTO THE CORE
  dpc_sync #(
    .WIDTH (1)
  ) u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req_q),
    .q   (cfg_req_sync)
  );

  dpc_sync #(
    .WIDTH (1)
  ) u_sync_coef_req (
    .clk (clk),
    .d   (coef_req_q),
    .q   (coef_req_sync)
  );

  dpc_sync #(
    .WIDTH (1)
  ) u_sync_status_req (
    .clk (clk),
    .d   (status_req_q),
    .q   (status_req_sync)
  );

  // SYNCHRONIZERS INTO THE RING
  dpc_sync #(
    .WIDTH (1)
  ) u_sync_cfg_ack (
    .clk (ring_clk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_sync)
  );

  dpc_sync #(
    .WIDTH (1)
  ) u_sync_coef_ack (
    .clk (ring_clk),
    .d   (coef_ack_q),
    .q   (coef_ack_sync)
  );

  dpc_sync #(
    .WIDTH (1)
  ) u_sync_status_ack (
    .clk (ring_clk),
    .d   (status_ack_q),
    .q   (status_ack_sync)
  );

  dpc_sync #(
    .WIDTH (1)
  ) u_sync_core_ready (
    .clk (ring_clk),
    .d   (core_ready_q),
    .q   (core_ready_sync)
  );

  // RING INPUT STAGE
  logic        in_valid_q;
  logic [7:0]  in_data_q;
  logic [2:0]  in_index_q;
  logic [2:0]  next_index;

  assign next_index = (in_valid_q && in_index_q != 3'd5) ? in_index_q + 3'd1 : 3'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
    in_index_q <= next_index;
  end

  // MIDDLE STAGE
  logic        mid_valid_q;
  logic [7:0]  mid_data_q;
  logic [2:0]  mid_index_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mid_valid_q <= 1'b0;
    end else begin
      mid_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    mid_data_q <= in_data_q;
    mid_index_q <= in_index_q;
  end

  // FRAME DECODE
  // The header leaves while the address is in the input stage, before the end of the frame is known.
  logic        header_event;
  logic        header_done;
  logic [3:0]  header_hop;
  logic        header_write;
  logic        header_pass;
  logic        header_forward;
  logic        header_execute;
  logic        header_refuse;
  logic [7:0]  header_out;
  logic [7:0]  header_addr;
  logic        addr_window;
  logic        coef_busy;

  assign header_event = mid_valid_q && mid_index_q == 3'd0;
  assign header_write = mid_data_q[7];
  assign header_done = mid_data_q[6];
  assign header_hop = mid_data_q[3:0];
  assign header_addr = in_data_q;

  // A header with no address byte behind it is a cut frame: its header changes, and nothing executes.
  assign header_pass = header_done;
  assign header_forward = !header_pass && header_hop != 4'd0;
  assign header_execute = !header_pass && header_hop == 4'd0 && in_valid_q;

  assign addr_window = header_addr == ADDR_COEF_INDEX || (header_addr[7:5] == 3'b010 && header_addr[1:0] == 2'b00);

  // The command registers stay locked while a command runs, because the core may still read them.
  assign header_refuse = header_write && ((header_addr == ADDR_COEF_CMD && (coef_busy || !core_ready_sync)) || (addr_window && coef_busy));

  always_comb begin
    if (header_pass) begin
      header_out = mid_data_q;
    end else if (header_forward) begin
      header_out = {mid_data_q[7:4], header_hop - 4'd1};
    end else begin
      header_out = {header_write, 1'b1, header_execute && header_refuse, mid_data_q[4:0]};
    end
  end

  logic        frame_clk;
  logic        frame_execute_q;
  logic        frame_write_q;
  logic        frame_refuse_q;
  logic [7:0]  frame_addr_q;

  dpc_clock_gate u_gate_frame (
    .clk     (ring_clk),
    .enable  (header_event || ring_rst),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_rst) begin
      frame_execute_q <= 1'b0;
      frame_write_q <= 1'b0;
      frame_refuse_q <= 1'b0;
      frame_addr_q <= '0;
    end else begin
      frame_execute_q <= header_execute;
      frame_write_q <= header_write;
      frame_refuse_q <= header_refuse;
      frame_addr_q <= header_addr;
    end
  end

  // READ DATA
  // The value is sampled when the header leaves, and replaces bytes 2 to 5 on their way through.
  logic [31:0] read_value;
  logic [31:0] read_q;
  logic        read_clk;
  logic        cfg_pending_q;
  logic        cmd_done_q;
  logic        cmd_refused_q;
  status_t     status_copy_q;

  logic        ctrl_correct_q;
  logic        ctrl_adapt_q;
  logic [11:0] interval_q;
  logic [7:0]  fb_delay_q;
  logic [10:0] offset_q;
  logic [7:0]  decim_q;
  logic [5:0]  step_q;
  logic [5:0]  coef_index_q;

  always_comb begin
    read_value = '0;
    if (header_addr[7:5] == 3'b010 && header_addr[1:0] == 2'b00) begin
      read_value = coef_word_q[header_addr[4:2]];
    end else begin
      case (header_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value[1:0] = {ctrl_adapt_q, ctrl_correct_q};
        ADDR_INTERVAL: read_value[11:0] = interval_q;
        ADDR_FB_DELAY: read_value[7:0] = fb_delay_q;
        ADDR_OFFSET: read_value[10:0] = offset_q;
        ADDR_DECIM: read_value[7:0] = decim_q;
        ADDR_STEP: read_value[5:0] = step_q;
        ADDR_COEF_INDEX: read_value[5:0] = coef_index_q;
        ADDR_COEF_CMD: read_value[2:0] = {cmd_refused_q, cmd_done_q, coef_busy};
        ADDR_STATUS: read_value = core_ready_sync ? {status_copy_q.voids, status_copy_q.updates, 2'b00, status_copy_q.active_set, 4'b0000,
                                                     status_copy_q.saturated, cfg_pending_q, status_copy_q.loaded, 1'b1} : 32'h0000_0004;
        ADDR_VOID_CAUSE: read_value[3:0] = core_ready_sync ? status_copy_q.void_cause : 4'd0;
        default: read_value = '0;
      endcase
    end
  end

  dpc_clock_gate u_gate_read (
    .clk     (ring_clk),
    .enable  (header_event && header_execute && !header_write),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_value;
  end

  // RING OUTPUT STAGE
  logic        substitute;
  logic [1:0]  read_byte;
  logic [7:0]  out_byte;
  logic        out_valid_q;
  logic [7:0]  out_data_q;

  assign substitute = frame_execute_q && !frame_write_q && mid_index_q >= 3'd2;
  assign read_byte = 2'(mid_index_q - 3'd2);

  always_comb begin
    if (header_event) begin
      out_byte = header_out;
    end else if (substitute) begin
      out_byte = read_q[8*read_byte +: 8];
    end else begin
      out_byte = mid_data_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= mid_valid_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !mid_valid_q) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= out_byte;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // WRITE DATA
  logic        write_collect;
  logic        write_clk;
  logic [23:0] write_low_q;              // bytes 2 to 4
  logic [31:0] write_data;
  logic        write_event;

  assign write_collect = in_valid_q && in_index_q >= 3'd2 && in_index_q <= 3'd4 && frame_execute_q && frame_write_q;

  dpc_clock_gate u_gate_write_data (
    .clk     (ring_clk),
    .enable  (write_collect),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_low_q <= {in_data_q, write_low_q[23:8]};
  end

  assign write_data = {in_data_q, write_low_q};
  assign write_event = in_valid_q && in_index_q == 3'd5 && frame_execute_q && frame_write_q && !frame_refuse_q;

  // CONFIGURATION REGISTERS
  logic        write_ctrl;
  logic        write_interval;
  logic        write_fb_delay;
  logic        write_offset;
  logic        write_decim;
  logic        write_step;
  logic        write_config;
  logic        ctrl_clk;
  logic        interval_clk;
  logic        fb_delay_clk;
  logic        offset_clk;
  logic        decim_clk;
  logic        step_clk;

  assign write_ctrl = write_event && frame_addr_q == ADDR_CTRL;
  assign write_interval = write_event && frame_addr_q == ADDR_INTERVAL;
  assign write_fb_delay = write_event && frame_addr_q == ADDR_FB_DELAY;
  assign write_offset = write_event && frame_addr_q == ADDR_OFFSET;
  assign write_decim = write_event && frame_addr_q == ADDR_DECIM;
  assign write_step = write_event && frame_addr_q == ADDR_STEP;
  assign write_config = write_ctrl || write_interval || write_fb_delay || write_offset || write_decim || write_step;

  dpc_clock_gate u_gate_ctrl (
    .clk     (ring_clk),
    .enable  (write_ctrl || ring_rst),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (ring_rst) begin
      ctrl_correct_q <= 1'b0;
      ctrl_adapt_q <= 1'b0;
    end else begin
      ctrl_correct_q <= write_data[0];
      ctrl_adapt_q <= write_data[1];
    end
  end

  dpc_clock_gate u_gate_interval (
    .clk     (ring_clk),
    .enable  (write_interval || ring_rst),
    .test_en (test_en),
    .gclk    (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (ring_rst) begin
      interval_q <= 12'h400;
    end else begin
      interval_q <= write_data[11:0];
    end
  end

  dpc_clock_gate u_gate_fb_delay (
    .clk     (ring_clk),
    .enable  (write_fb_delay || ring_rst),
    .test_en (test_en),
    .gclk    (fb_delay_clk)
  );

  always_ff @(posedge fb_delay_clk) begin
    if (ring_rst) begin
      fb_delay_q <= 8'd0;
    end else begin
      fb_delay_q <= write_data[7:0];
    end
  end

  dpc_clock_gate u_gate_offset (
    .clk     (ring_clk),
    .enable  (write_offset || ring_rst),
    .test_en (test_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (ring_rst) begin
      offset_q <= 11'd0;
    end else begin
      offset_q <= write_data[10:0];
    end
  end

  dpc_clock_gate u_gate_decim (
    .clk     (ring_clk),
    .enable  (write_decim || ring_rst),
    .test_en (test_en),
    .gclk    (decim_clk)
  );

  always_ff @(posedge decim_clk) begin
    if (ring_rst) begin
      decim_q <= 8'd9;
    end else begin
      decim_q <= write_data[7:0];
    end
  end

  dpc_clock_gate u_gate_step (
    .clk     (ring_clk),
    .enable  (write_step || ring_rst),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (ring_rst) begin
      step_q <= 6'd16;
    end else begin
      step_q <= write_data[5:0];
    end
  end

  // COEFFICIENT WINDOW
  logic        write_coef_index;
  logic        coef_index_clk;
  logic        read_return;

  assign write_coef_index = write_event && frame_addr_q == ADDR_COEF_INDEX;

  dpc_clock_gate u_gate_coef_index (
    .clk     (ring_clk),
    .enable  (write_coef_index || ring_rst),
    .test_en (test_en),
    .gclk    (coef_index_clk)
  );

  always_ff @(posedge coef_index_clk) begin
    if (ring_rst) begin
      coef_index_q <= 6'd0;
    end else begin
      coef_index_q <= write_data[5:0];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_word
    logic        write_word;
    logic        word_clk;
    logic [31:0] word_q;

    assign write_word = write_event && frame_addr_q == 8'h40 + 8'(4*j);

    dpc_clock_gate u_gate_word (
      .clk     (ring_clk),
      .enable  (write_word || read_return || ring_rst),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (ring_rst) begin
        word_q <= '0;
      end else if (read_return) begin
        word_q <= cmd_word_q[32*j +: 32];
      end else begin
        word_q <= write_data;
      end
    end

    assign coef_word_q[j] = word_q;
  end

  // COEFFICIENT COMMAND
  logic        write_coef_cmd;
  logic        cmd_accept;
  logic        cmd_reject;
  logic        cmd_hold_clk;
  coef_state_t coef_state_q;

  assign write_coef_cmd = in_valid_q && in_index_q == 3'd5 && frame_execute_q && frame_write_q && frame_addr_q == ADDR_COEF_CMD;

  // The core can enter reset between the header and the last byte, so readiness is checked again.
  assign cmd_accept = write_coef_cmd && !frame_refuse_q && write_data[1:0] != 2'd0 && core_ready_sync;
  assign cmd_reject = write_coef_cmd && (frame_refuse_q || (write_data[1:0] != 2'd0 && !core_ready_sync));
  assign coef_busy = coef_state_q != COEF_IDLE;
  assign read_return = coef_state_q == COEF_REQUEST && coef_ack_sync && core_ready_sync && cmd_op_hold_q == OP_READ;

  dpc_clock_gate u_gate_cmd_hold (
    .clk     (ring_clk),
    .enable  (cmd_accept),
    .test_en (test_en),
    .gclk    (cmd_hold_clk)
  );

  // The held command has no reset, so a ring reset cannot change the index that the core is using.
  always_ff @(posedge cmd_hold_clk) begin
    cmd_op_hold_q <= write_data[1:0];
    cmd_index_hold_q <= coef_index_q;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      coef_state_q <= COEF_IDLE;
      coef_req_q <= 1'b0;
    end else begin
      case (coef_state_q)
        COEF_IDLE: begin
          if (cmd_accept) begin
            coef_state_q <= COEF_WAIT;
          end
        end
        COEF_WAIT: begin
          // Configuration transfers go first, so the core sees writes and commands in the order written.
          if (!core_ready_sync) begin
            coef_state_q <= COEF_IDLE;
          end else if (!coef_ack_sync && !cfg_pending_q && !cfg_req_q) begin
            coef_state_q <= COEF_REQUEST;
            coef_req_q <= 1'b1;
          end
        end
        COEF_REQUEST: begin
          if (!core_ready_sync || coef_ack_sync) begin
            coef_state_q <= core_ready_sync ? COEF_RELEASE : COEF_IDLE;
            coef_req_q <= 1'b0;
          end
        end
        default: begin
          if (!coef_ack_sync) begin
            coef_state_q <= COEF_IDLE;
          end
        end
      endcase
    end
  end

  // DONE and REFUSED describe the last command written, and a refusal leaves DONE as it was.
  logic        cmd_abandon;
  logic        cmd_complete;

  assign cmd_abandon = (coef_state_q == COEF_WAIT || coef_state_q == COEF_REQUEST) && !core_ready_sync;
  assign cmd_complete = coef_state_q == COEF_RELEASE && !coef_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cmd_done_q <= 1'b0;
      cmd_refused_q <= 1'b0;
    end else if (cmd_accept) begin
      cmd_done_q <= 1'b0;
      cmd_refused_q <= 1'b0;
    end else begin
      if (cmd_reject || cmd_abandon) begin
        cmd_refused_q <= 1'b1;
      end
      if (cmd_complete) begin
        cmd_done_q <= 1'b1;
      end
    end
  end

  // SATURATION CLEAR REQUEST
  // A request rides in the next bundle and is dropped once that bundle is launched. A reset of either
  // side drops it, so the bundle sent after a reset never clears the flag.
  logic        sat_clear_q;
  logic        cfg_launch;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !core_ready_sync) begin
      sat_clear_q <= 1'b0;
    end else if (write_ctrl && write_data[2]) begin
      sat_clear_q <= 1'b1;
    end else if (cfg_launch) begin
      sat_clear_q <= 1'b0;
    end
  end

  // CONFIG HANDSHAKE, RING SIDE
  // A configuration is pending after a ring reset and while the core is in reset, so both resend it.
  logic        cfg_hold_clk;
  config_t     config_value;

  assign config_value = '{
    sat_clear:  sat_clear_q,
    correct_en: ctrl_correct_q,
    adapt_en:   ctrl_adapt_q,
    interval:   interval_q,
    fb_delay:   fb_delay_q,
    offset:     offset_q,
    decim:      decim_q,
    step:       step_q
  };

  assign cfg_launch = cfg_pending_q && !cfg_req_q && !cfg_ack_sync && core_ready_sync;

  dpc_clock_gate u_gate_cfg_hold (
    .clk     (ring_clk),
    .enable  (cfg_launch),
    .test_en (test_en),
    .gclk    (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_q <= config_value;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_pending_q <= 1'b1;
    end else if (write_config || !core_ready_sync) begin
      cfg_pending_q <= 1'b1;
    end else if (cfg_launch) begin
      cfg_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !core_ready_sync) begin
      cfg_req_q <= 1'b0;
    end else if (cfg_req_q && cfg_ack_sync) begin
      cfg_req_q <= 1'b0;
    end else if (cfg_launch) begin
      cfg_req_q <= 1'b1;
    end
  end

  // STATUS HANDSHAKE, RING SIDE
  // The copy reads as the core's reset state while the core is in reset.
  logic        status_capture;
  logic        status_clear;
  logic        status_copy_clk;

  assign status_capture = status_req_q && status_ack_sync;
  assign status_clear = ring_rst || !core_ready_sync;

  always_ff @(posedge ring_clk) begin
    if (status_clear || status_capture) begin
      status_req_q <= 1'b0;
    end else if (!status_ack_sync) begin
      status_req_q <= 1'b1;
    end
  end

  dpc_clock_gate u_gate_status_copy (
    .clk     (ring_clk),
    .enable  (status_capture || status_clear),
    .test_en (test_en),
    .gclk    (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (status_clear) begin
      status_copy_q <= '0;
    end else begin
      status_copy_q <= status_hold_q;
    end
  end

  // CORE READY
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  // CONFIG HANDSHAKE, CORE SIDE
  // Each receiver arms once it has seen its request low, so a request left high across a reset is not taken twice.
  logic        cfg_armed_q;
  logic        cfg_take;
  logic        cfg_clk;

  assign cfg_take = cfg_req_sync && cfg_armed_q && !cfg_ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_armed_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (!cfg_req_sync) begin
        cfg_armed_q <= 1'b1;
      end
      if (cfg_take) begin
        cfg_ack_q <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  dpc_clock_gate u_gate_cfg (
    .clk     (clk),
    .enable  (cfg_take || rst),
    .test_en (test_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_correct_en <= 1'b0;
      cfg_adapt_en <= 1'b0;
      cfg_interval <= 12'h400;
      cfg_fb_delay <= 8'd0;
      cfg_offset <= 11'd0;
      cfg_decim <= 8'd9;
      cfg_step <= 6'd16;
    end else begin
      cfg_correct_en <= cfg_hold_q.correct_en;
      cfg_adapt_en <= cfg_hold_q.adapt_en;
      cfg_interval <= cfg_hold_q.interval;
      cfg_fb_delay <= cfg_hold_q.fb_delay;
      cfg_offset <= cfg_hold_q.offset;
      cfg_decim <= cfg_hold_q.decim;
      cfg_step <= cfg_hold_q.step;
    end
  end

  // SATURATION FLAG
  // A clip on the edge that takes a clearing bundle is kept, so the set wins over the clear.
  logic        saturated_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_q <= 1'b0;
    end else if (st_clip) begin
      saturated_q <= 1'b1;
    end else if (cfg_take && cfg_hold_q.sat_clear) begin
      saturated_q <= 1'b0;
    end
  end

  // COEF HANDSHAKE, CORE SIDE
  // A request that falls while the command runs was abandoned by a ring reset, so the result is dropped without an acknowledge.
  logic        coef_armed_q;
  logic        coef_withdrawn_q;
  logic        cmd_valid_q;
  logic        coef_take;
  logic        coef_finish;
  logic        cmd_word_clk;
  logic        cmd_id_clk;

  assign coef_take = coef_req_sync && coef_armed_q && !cmd_valid_q && !coef_ack_q;
  assign coef_finish = cmd_valid_q && cmd_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_armed_q <= 1'b0;
      coef_withdrawn_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      coef_ack_q <= 1'b0;
    end else begin
      if (!coef_req_sync) begin
        coef_armed_q <= 1'b1;
      end

      if (coef_take) begin
        coef_withdrawn_q <= 1'b0;
      end else if (cmd_valid_q && !coef_req_sync) begin
        coef_withdrawn_q <= 1'b1;
      end

      if (coef_take) begin
        cmd_valid_q <= 1'b1;
      end else if (coef_finish) begin
        cmd_valid_q <= 1'b0;
      end

      if (coef_finish && coef_req_sync && !coef_withdrawn_q) begin
        coef_ack_q <= 1'b1;
      end else if (!coef_req_sync) begin
        coef_ack_q <= 1'b0;
      end
    end
  end

  dpc_clock_gate u_gate_cmd_id (
    .clk     (clk),
    .enable  (coef_take || rst),
    .test_en (test_en),
    .gclk    (cmd_id_clk)
  );

  always_ff @(posedge cmd_id_clk) begin
    if (rst) begin
      cmd_op <= 2'd0;
      cmd_index <= 6'd0;
    end else begin
      cmd_op <= cmd_op_hold_q;
      cmd_index <= cmd_index_hold_q;
    end
  end

  // One word register carries the write data to the core and the read data back.
  dpc_clock_gate u_gate_cmd_word (
    .clk     (clk),
    .enable  (coef_take || coef_finish),
    .test_en (test_en),
    .gclk    (cmd_word_clk)
  );

  always_ff @(posedge cmd_word_clk) begin
    if (coef_take) begin
      cmd_word_q <= coef_word_q;
    end else begin
      cmd_word_q <= cmd_rdata;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_wdata = cmd_word_q;

  // STATUS HANDSHAKE, CORE SIDE
  logic        status_armed_q;
  logic        status_take;
  logic        status_hold_clk;
  status_t     status_value;

  assign status_take = status_req_sync && status_armed_q && !status_ack_q;

  assign status_value = '{
    saturated:  saturated_q,
    void_cause: st_void_cause,
    voids:      st_voids,
    updates:    st_updates,
    active_set: st_active_set,
    loaded:     st_loaded
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      status_armed_q <= 1'b0;
      status_ack_q <= 1'b0;
    end else begin
      if (!status_req_sync) begin
        status_armed_q <= 1'b1;
      end
      if (status_take) begin
        status_ack_q <= 1'b1;
      end else if (!status_req_sync) begin
        status_ack_q <= 1'b0;
      end
    end
  end

  dpc_clock_gate u_gate_status_hold (
    .clk     (clk),
    .enable  (status_take),
    .test_en (test_en),
    .gclk    (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold_q <= status_value;
  end

endmodule
