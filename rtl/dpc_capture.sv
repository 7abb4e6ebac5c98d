// Capture unit that writes the transmit segment and the loopback window into the bank buffers.
module dpc_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         correct_en,

  // Sample ports
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic [15:0]  fb_data,
  input  logic         fb_valid,

  // Sequencer
  input  logic         cap_en,
  input  logic         cap_first,
  input  logic         cap_bank,
  input  logic [7:0]   cap_addr,
  input  logic         win_en,
  input  logic         win_first,
  input  logic         win_bank,
  input  logic [7:0]   win_decim,
  input  logic [7:0]   check_decim,
  output logic         tx_gap,
  output logic         count_ok,

  // Alignment reads
  input  logic         read_bank,
  input  logic         tx_read,
  input  logic [7:0]   tx_read_addr,
  input  logic         fb_read,
  input  logic [7:0]   fb_read_addr,

  // Buffer RAMs
  output logic [1:0]   tx_ce,
  output logic [1:0]   tx_we,
  output logic [15:0]  tx_addr,       // bank b at [8*b +: 8]
  output logic [127:0] tx_wdata,
  output logic [1:0]   fb_ce,
  output logic [1:0]   fb_we,
  output logic [15:0]  fb_addr,       // bank b at [8*b +: 8]
  output logic [15:0]  fb_wdata
);

  localparam logic [11:0] WINDOW_SPAN = 12'd2064;

  // INPUT REGISTERS
  // The ports are registered before any logic, so the window runs one cycle behind the pins.
  logic        tx_valid_q;
  logic [15:0] fb_data_q;
  logic        fb_valid_q;
  logic        cap_en_q;
  logic        cap_first_q;
  logic        win_en_q;
  logic        win_first_q;
  logic        win_bank_q;
  logic [7:0]  win_decim_q;

  always_ff @(posedge clk) begin
    tx_valid_q <= tx_valid;
    fb_data_q <= fb_data;
    fb_valid_q <= fb_valid;
    cap_en_q <= cap_en;
    cap_first_q <= cap_first;
    win_en_q <= win_en;
    win_first_q <= win_first;
    win_bank_q <= win_bank;
    win_decim_q <= win_decim;
  end

  // TRANSMIT WRITE BUS
  logic [127:0] tx_wdata_q;
  logic         tx_wdata_clk;

  dpc_clock_gate u_tx_wdata_gate (
    .clk     (clk),
    .enable  (cap_en),
    .test_en (test_en),
    .gclk    (tx_wdata_clk)
  );

  always_ff @(posedge tx_wdata_clk) begin
    tx_wdata_q <= tx_data;
  end

  assign tx_wdata = tx_wdata_q;

  // TRANSMIT GAP
  // A captured cycle counts as a gap when CORRECT_EN is 0 in the core in that cycle, or when the filter
  // passed its sample uncorrected. The filter takes CORRECT_EN two cycles after the core, so a segment
  // that starts just after correction is switched on has an uncorrected first sample.
  logic correct_q;
  logic correct_d1_q;
  logic correct_d2_q;
  logic sample_ok;
  logic gap_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_q <= 1'b0;
      correct_d1_q <= 1'b0;
      correct_d2_q <= 1'b0;
    end else begin
      correct_q <= correct_en;
      correct_d1_q <= correct_q;
      correct_d2_q <= correct_d1_q;
    end
  end

  assign sample_ok = tx_valid_q && correct_q && correct_d2_q;

  always_ff @(posedge clk) begin
    if (cap_first_q) begin
      gap_q <= !sample_ok;
    end else if (cap_en_q && !sample_ok) begin
      gap_q <= 1'b1;
    end
  end

  assign tx_gap = gap_q;

  // FEEDBACK COUNT
  // The address stops at 255 while the count goes on, so bit 8 of k_q blocks further writes.
  logic        accept;
  logic        fb_write;
  logic [8:0]  k_q;
  logic [8:0]  k_base;
  logic        k_clk;

  assign accept = win_en_q && fb_valid_q;
  assign k_base = win_first_q ? 9'd0 : k_q;
  assign fb_write = accept && !k_base[8];

  dpc_clock_gate u_k_gate (
    .clk     (clk),
    .enable  (accept || win_first_q),
    .test_en (test_en),
    .gclk    (k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_q <= k_base + {8'd0, accept};
  end

  // WINDOW SUM
  // dsum_q is D times the count, one cycle behind the samples, and over_q marks a sum past 12 bits.
  // N(D) samples fit the window exactly when D*N(D) lies in [2064, 2063+D].
  logic        first_q;
  logic        added_q;
  logic [7:0]  addend_q;
  logic [11:0] dsum_q;
  logic        over_q;
  logic [12:0] dsum_next;
  logic        over_next;
  logic [11:0] excess;
  logic        count_ok_q;                 // the window so far holds N(D) samples
  logic        dsum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      added_q <= 1'b0;
    end else begin
      first_q <= win_first_q;
      added_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    addend_q <= accept ? win_decim_q : 8'd0;
  end

  assign dsum_next = {1'b0, first_q ? 12'd0 : dsum_q} + {5'd0, addend_q};
  assign over_next = (!first_q && over_q) || dsum_next[12];

  dpc_clock_gate u_dsum_gate (
    .clk     (clk),
    .enable  (first_q || added_q),
    .test_en (test_en),
    .gclk    (dsum_clk)
  );

  always_ff @(posedge dsum_clk) begin
    dsum_q <= dsum_next[11:0];
    over_q <= over_next;
  end

  assign excess = dsum_next[11:0] - WINDOW_SPAN;

  always_ff @(posedge clk) begin
    count_ok_q <= !over_next && dsum_next[11:0] >= WINDOW_SPAN && excess < {4'd0, check_decim};
  end

  assign count_ok = count_ok_q;

  // FEEDBACK WRITE DATA
  logic [15:0] fb_wdata_q;
  logic        fb_wdata_clk;

  dpc_clock_gate u_fb_wdata_gate (
    .clk     (clk),
    .enable  (fb_write),
    .test_en (test_en),
    .gclk    (fb_wdata_clk)
  );

  always_ff @(posedge fb_wdata_clk) begin
    fb_wdata_q <= fb_data_q;
  end

  assign fb_wdata = fb_wdata_q;

  // RAM PORTS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       tx_write;
    logic       tx_fetch;
    logic       fb_store;
    logic       fb_fetch;
    logic       tx_ce_q;
    logic       tx_we_q;
    logic [7:0] tx_addr_q;
    logic       fb_ce_q;
    logic       fb_we_q;
    logic [7:0] fb_addr_q;
    logic       tx_addr_clk;
    logic       fb_addr_clk;

    assign tx_write = cap_en && cap_bank == 1'(b);
    assign tx_fetch = tx_read && read_bank == 1'(b);
    assign fb_store = fb_write && win_bank_q == 1'(b);
    assign fb_fetch = fb_read && read_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        tx_ce_q <= 1'b0;
        tx_we_q <= 1'b0;
        fb_ce_q <= 1'b0;
        fb_we_q <= 1'b0;
      end else begin
        tx_ce_q <= tx_write || tx_fetch;
        tx_we_q <= tx_write;
        fb_ce_q <= fb_store || fb_fetch;
        fb_we_q <= fb_store;
      end
    end

    dpc_clock_gate u_tx_addr_gate (
      .clk     (clk),
      .enable  (tx_write || tx_fetch),
      .test_en (test_en),
      .gclk    (tx_addr_clk)
    );

    always_ff @(posedge tx_addr_clk) begin
      if (tx_write) begin
        tx_addr_q <= cap_addr;
      end else begin
        tx_addr_q <= tx_read_addr;
      end
    end

    dpc_clock_gate u_fb_addr_gate (
      .clk     (clk),
      .enable  (fb_store || fb_fetch),
      .test_en (test_en),
      .gclk    (fb_addr_clk)
    );

    always_ff @(posedge fb_addr_clk) begin
      if (fb_store) begin
        fb_addr_q <= k_base[7:0];
      end else begin
        fb_addr_q <= fb_read_addr;
      end
    end

    assign tx_ce[b] = tx_ce_q;
    assign tx_we[b] = tx_we_q;
    assign tx_addr[8*b +: 8] = tx_addr_q;
    assign fb_ce[b] = fb_ce_q;
    assign fb_we[b] = fb_we_q;
    assign fb_addr[8*b +: 8] = fb_addr_q;

    // SINGLE PORT
    // Capture and alignment never share a bank, so a RAM is never read and written in one cycle.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tx_write && tx_fetch));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fb_store && fb_fetch));
  end

endmodule
