// Interleaved-DAC mismatch precorrector with LMS adaptation for one transmit channel.
module nukus_dpc #(
  parameter int TAPS = 4,
  localparam int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [127:0]           tx_data,
  input  logic                   tx_valid,
  output logic [127:0]           dac_data,
  output logic                   dac_valid,
  input  logic [15:0]            fb_data,
  input  logic                   fb_valid,
  input  logic [5:0]             seq_set,
  input  logic                   seq_hold,
  output logic                   seq_fb_sync,
  output logic                   seq_swap,
  output logic [5:0]             seq_active_set,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COEFS = 4 * TAPS;
  localparam int INDEX_BITS = $clog2(COEFS);

  // SCAN
  // Chains are stitched after placement, so the scan ports only hold their place here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic ring_rst;

  dpc_reset_sync u_core_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  dpc_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // RING NODE
  logic         cfg_correct_en;
  logic         cfg_adapt_en;
  logic [11:0]  cfg_interval;
  logic [7:0]   cfg_fb_delay;
  logic [10:0]  cfg_offset;
  logic [7:0]   cfg_decim;
  logic [5:0]   cfg_step;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_index;
  logic [255:0] cmd_wdata;
  logic         cmd_done;
  logic [255:0] cmd_rdata;
  logic         st_loaded;
  logic [7:0]   st_updates;
  logic [7:0]   st_voids;
  logic [3:0]   st_void_cause;
  logic         clip;

  dpc_ring #(
    .TAPS (TAPS)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst            (rst),
    .test_en        (scan_en),
    .cfg_correct_en (cfg_correct_en),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_interval   (cfg_interval),
    .cfg_fb_delay   (cfg_fb_delay),
    .cfg_offset     (cfg_offset),
    .cfg_decim      (cfg_decim),
    .cfg_step       (cfg_step),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_index      (cmd_index),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .st_loaded      (st_loaded),
    .st_active_set  (seq_active_set),
    .st_updates     (st_updates),
    .st_voids       (st_voids),
    .st_void_cause  (st_void_cause),
    .st_clip        (clip)
  );

  // CORRECTION FILTER
  logic [COEFS*10-1:0] coef;

  dpc_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (tx_valid),
    .in_data   (tx_data),
    .coef      (coef),
    .out_valid (dac_valid),
    .out_data  (dac_data),
    .out_clip  (clip)
  );

  // SEQUENCER
  logic        cmd_allow;
  logic        cmd_reload;
  logic        cmd_write;
  logic        change_writeback;
  logic        change_read;
  logic        change_load;
  logic [5:0]  change_index;
  logic        swap;
  logic        coef_enable;
  logic        tx_gap;
  logic        count_ok;
  logic        cap_en;
  logic        cap_first;
  logic        cap_bank;
  logic [7:0]  cap_addr;
  logic        win_en;
  logic        win_first;
  logic        win_bank;
  logic [7:0]  win_decim;
  logic [7:0]  check_decim;
  logic        lms_done;
  logic        lms_start;
  logic        lms_abort;
  logic        lms_bank;
  logic [10:0] lms_offset;
  logic [7:0]  lms_decim;
  logic [5:0]  lms_step;
  logic        shadow_ready;

  dpc_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .cfg_correct_en   (cfg_correct_en),
    .cfg_adapt_en     (cfg_adapt_en),
    .cfg_interval     (cfg_interval),
    .cfg_fb_delay     (cfg_fb_delay),
    .cfg_offset       (cfg_offset),
    .cfg_decim        (cfg_decim),
    .cfg_step         (cfg_step),
    .seq_set          (seq_set),
    .seq_hold         (seq_hold),
    .seq_fb_sync      (seq_fb_sync),
    .seq_swap         (seq_swap),
    .seq_active_set   (seq_active_set),
    .cmd_reload       (cmd_reload),
    .cmd_write        (cmd_write),
    .cmd_index        (cmd_index),
    .cmd_allow        (cmd_allow),
    .change_writeback (change_writeback),
    .change_read      (change_read),
    .change_load      (change_load),
    .change_index     (change_index),
    .swap             (swap),
    .coef_enable      (coef_enable),
    .tx_gap           (tx_gap),
    .count_ok         (count_ok),
    .cap_en           (cap_en),
    .cap_first        (cap_first),
    .cap_bank         (cap_bank),
    .cap_addr         (cap_addr),
    .win_en           (win_en),
    .win_first        (win_first),
    .win_bank         (win_bank),
    .win_decim        (win_decim),
    .check_decim      (check_decim),
    .lms_done         (lms_done),
    .lms_start        (lms_start),
    .lms_abort        (lms_abort),
    .lms_bank         (lms_bank),
    .lms_offset       (lms_offset),
    .lms_decim        (lms_decim),
    .lms_step         (lms_step),
    .shadow_ready     (shadow_ready),
    .st_loaded        (st_loaded),
    .st_updates       (st_updates),
    .st_voids         (st_voids),
    .st_void_cause    (st_void_cause)
  );

  // COEFFICIENT STORE
  logic                  upd_valid;
  logic [INDEX_BITS-1:0] upd_index;
  logic [19:0]           upd_value;
  logic [COEFS*20-1:0]   active_coef;
  logic [15:0]           active_gain;
  logic                  coef_ram_ce;
  logic                  coef_ram_we;
  logic [5:0]            coef_ram_addr;
  logic [255:0]          coef_ram_wdata;
  logic [255:0]          coef_ram_rdata;

  dpc_coef #(
    .TAPS (TAPS)
  ) u_coef (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_index        (cmd_index),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cmd_allow        (cmd_allow),
    .change_writeback (change_writeback),
    .change_read      (change_read),
    .change_load      (change_load),
    .change_index     (change_index),
    .active_index     (seq_active_set),
    .swap             (swap),
    .coef_enable      (coef_enable),
    .cmd_reload       (cmd_reload),
    .cmd_write        (cmd_write),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .upd_value        (upd_value),
    .active_coef      (active_coef),
    .active_gain      (active_gain),
    .coef             (coef),
    .ram_ce           (coef_ram_ce),
    .ram_we           (coef_ram_we),
    .ram_addr         (coef_ram_addr),
    .ram_wdata        (coef_ram_wdata),
    .ram_rdata        (coef_ram_rdata)
  );

  dpc_sram_64x256 u_coef_ram (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (coef_ram_ce),
    .we    (coef_ram_we),
    .addr  (coef_ram_addr),
    .wdata (coef_ram_wdata),
    .rdata (coef_ram_rdata)
  );

  // CAPTURE
  logic         tx_read;
  logic [7:0]   tx_read_addr;
  logic         fb_read;
  logic [7:0]   fb_read_addr;
  logic [1:0]   tx_ce;
  logic [1:0]   tx_we;
  logic [15:0]  tx_addr;
  logic [127:0] tx_wdata;
  logic [1:0]   fb_ce;
  logic [1:0]   fb_we;
  logic [15:0]  fb_addr;
  logic [15:0]  fb_wdata;

  dpc_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .correct_en   (cfg_correct_en),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .fb_data      (fb_data),
    .fb_valid     (fb_valid),
    .cap_en       (cap_en),
    .cap_first    (cap_first),
    .cap_bank     (cap_bank),
    .cap_addr     (cap_addr),
    .win_en       (win_en),
    .win_first    (win_first),
    .win_bank     (win_bank),
    .win_decim    (win_decim),
    .check_decim  (check_decim),
    .tx_gap       (tx_gap),
    .count_ok     (count_ok),
    .read_bank    (lms_bank),
    .tx_read      (tx_read),
    .tx_read_addr (tx_read_addr),
    .fb_read      (fb_read),
    .fb_read_addr (fb_read_addr),
    .tx_ce        (tx_ce),
    .tx_we        (tx_we),
    .tx_addr      (tx_addr),
    .tx_wdata     (tx_wdata),
    .fb_ce        (fb_ce),
    .fb_we        (fb_we),
    .fb_addr      (fb_addr),
    .fb_wdata     (fb_wdata)
  );

  // BANK BUFFERS
  // A feedback word holds one sample in bits 15:0, and the upper bits are written as zeros and never read.
  logic [127:0] tx_rdata0;
  logic [127:0] tx_rdata1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  fb_rdata0;
  logic [63:0]  fb_rdata1;
  /* verilator lint_on UNUSEDSIGNAL */

  dpc_sram_256x128 u_tx_ram0 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (tx_ce[0]),
    .we    (tx_we[0]),
    .addr  (tx_addr[7:0]),
    .wdata (tx_wdata),
    .rdata (tx_rdata0)
  );

  dpc_sram_256x128 u_tx_ram1 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (tx_ce[1]),
    .we    (tx_we[1]),
    .addr  (tx_addr[15:8]),
    .wdata (tx_wdata),
    .rdata (tx_rdata1)
  );

  dpc_sram_256x64 u_fb_ram0 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (fb_ce[0]),
    .we    (fb_we[0]),
    .addr  (fb_addr[7:0]),
    .wdata ({48'd0, fb_wdata}),
    .rdata (fb_rdata0)
  );

  dpc_sram_256x64 u_fb_ram1 (
    .clk   (clk),
    .test_en (scan_en),
    .ce    (fb_ce[1]),
    .we    (fb_we[1]),
    .addr  (fb_addr[15:8]),
    .wdata ({48'd0, fb_wdata}),
    .rdata (fb_rdata1)
  );

  // ALIGNMENT
  logic                  a_valid;
  logic                  a_last;
  logic [1:0]            a_phase;
  logic [15:0]           a_x;
  logic [12*(TAPS-1)-1:0] a_taps;
  logic [15:0]           fb_sample;

  dpc_align #(
    .TAPS (TAPS)
  ) u_align (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .start        (lms_start),
    .abort        (lms_abort),
    .start_offset (lms_offset),
    .decim        (lms_decim),
    .bank         (lms_bank),
    .tx0_rdata    (tx_rdata0),
    .tx1_rdata    (tx_rdata1),
    .fb0_rdata    (fb_rdata0[15:0]),
    .fb1_rdata    (fb_rdata1[15:0]),
    .tx_read      (tx_read),
    .tx_read_addr (tx_read_addr),
    .fb_read      (fb_read),
    .fb_read_addr (fb_read_addr),
    .a_valid      (a_valid),
    .a_last       (a_last),
    .a_phase      (a_phase),
    .a_x          (a_x),
    .a_taps       (a_taps),
    .fb_sample    (fb_sample)
  );

  // LMS ENGINE
  dpc_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .start        (lms_start),
    .abort        (lms_abort),
    .a_valid      (a_valid),
    .a_last       (a_last),
    .a_phase      (a_phase),
    .a_x          (a_x),
    .a_taps       (a_taps),
    .fb_sample    (fb_sample),
    .gain         (active_gain),
    .step         (lms_step),
    .shadow_ready (shadow_ready),
    .active_coef  (active_coef),
    .upd_valid    (upd_valid),
    .upd_index    (upd_index),
    .upd_value    (upd_value),
    .done         (lms_done)
  );

endmodule
