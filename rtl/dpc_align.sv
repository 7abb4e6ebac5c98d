// Alignment unit that reads a captured segment back and lines each feedback sample up with its taps.
module dpc_align #(
  parameter int TAPS = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    start,
  input  logic                    abort,
  input  logic [10:0]             start_offset,
  input  logic [7:0]              decim,
  input  logic                    bank,

  // Buffer reads
  input  logic [127:0]            tx0_rdata,
  input  logic [127:0]            tx1_rdata,
  input  logic [15:0]             fb0_rdata,
  input  logic [15:0]             fb1_rdata,
  output logic                    tx_read,
  output logic [7:0]              tx_read_addr,
  output logic                    fb_read,
  output logic [7:0]              fb_read_addr,

  // Stage A
  output logic                    a_valid,
  output logic                    a_last,
  output logic [1:0]              a_phase,
  output logic [15:0]             a_x,
  output logic [12*(TAPS-1)-1:0]  a_taps,     // h(n-k) at [12*(k-1) +: 12]
  output logic [15:0]             fb_sample   // valid in the cycle after stage A
);

  localparam int HELD = TAPS - 1;             // lanes of word w-1 that reach taps

  // SAMPLE SEQUENCE
  // Each sample takes two cycles: word w-1 is read in the first and word w in the second.
  logic        run_q;
  logic        second_q;
  logic [11:0] n_q;                           // transmit index of the current sample
  logic [7:0]  k_q;                           // feedback address of the current sample
  logic [11:0] next_n;
  logic        issue;
  logic        index_clk;

  assign next_n = n_q + {4'd0, decim};
  assign issue = run_q && second_q;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      run_q <= 1'b0;
      second_q <= 1'b0;
    end else if (start) begin
      run_q <= 1'b1;
      second_q <= 1'b0;
    end else if (run_q) begin
      second_q <= !second_q;
      if (second_q && next_n[11]) begin
        run_q <= 1'b0;
      end
    end
  end

  dpc_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (start || issue),
    .test_en (test_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (start) begin
      n_q <= {1'b0, start_offset};
      k_q <= 8'd0;
    end else begin
      n_q <= next_n;
      k_q <= k_q + 8'd1;
    end
  end

  // For w = 0 the read of word w-1 wraps to address 255. Its lanes only reach taps of samples with n < T-1,
  // which are skipped.
  assign tx_read = run_q;
  assign tx_read_addr = second_q ? n_q[10:3] : n_q[10:3] - 8'd1;
  assign fb_read = issue;
  assign fb_read_addr = k_q;

  // READ PIPELINE
  // m1 marks the cycle in which word w-1 arrives, and m2 the cycle in which word w arrives.
  logic       m1_issued_q;
  logic       m1_valid_q;
  logic       m1_last_q;
  logic [2:0] m1_lane_q;
  logic       m2_valid_q;
  logic       m2_last_q;
  logic [2:0] m2_lane_q;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      m1_issued_q <= 1'b0;
      m1_valid_q <= 1'b0;
      m1_last_q <= 1'b0;
      m2_valid_q <= 1'b0;
      m2_last_q <= 1'b0;
    end else begin
      m1_issued_q <= issue;
      m1_valid_q <= issue && n_q >= 12'(TAPS - 1);
      m1_last_q <= issue && next_n[11];
      m2_valid_q <= m1_valid_q;
      m2_last_q <= m1_last_q;
    end
  end

  always_ff @(posedge clk) begin
    m1_lane_q <= n_q[2:0];
    m2_lane_q <= m1_lane_q;
  end

  // WORD SELECT
  logic [7:0][15:0] tx_word;
  logic [15:0]      fb_word;

  assign tx_word = bank ? tx1_rdata : tx0_rdata;
  assign fb_word = bank ? fb1_rdata : fb0_rdata;
  assign fb_sample = fb_word;

  // HELD LANES
  logic [HELD-1:0][11:0] held_q;              // lanes 9-T to 7 of word w-1
  logic                  held_clk;

  dpc_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (m1_issued_q),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int i = 0; i < HELD; i++) begin
      held_q[i] <= tx_word[8-HELD+i][15:4];
    end
  end

  // LANE ROTATE
  // Word w comes straight from the RAM, so each output is a single eight-way select by n mod 8.
  logic [TAPS-1:1][7:0][11:0] tap_source;     // tap k of a sample in lane r

  for (genvar k = 1; k < TAPS; k++) begin : g_tap
    for (genvar r = 0; r < 8; r++) begin : g_lane
      if (r >= k) begin : g_word
        assign tap_source[k][r] = tx_word[r-k][15:4];
      end else begin : g_held
        assign tap_source[k][r] = held_q[HELD+r-k];
      end
    end
  end

  // STAGE A
  logic                  a_valid_q;
  logic                  a_last_q;
  logic [1:0]            a_phase_q;
  logic [15:0]           a_x_q;
  logic [HELD-1:0][11:0] a_taps_q;
  logic                  a_clk;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      a_valid_q <= 1'b0;
      a_last_q <= 1'b0;
    end else begin
      a_valid_q <= m2_valid_q;
      a_last_q <= m2_last_q;
    end
  end

  dpc_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (m2_valid_q),
    .test_en (test_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_phase_q <= m2_lane_q[1:0];
    a_x_q <= tx_word[m2_lane_q];
    for (int k = 1; k < TAPS; k++) begin
      a_taps_q[k-1] <= tap_source[k][m2_lane_q];
    end
  end

  assign a_valid = a_valid_q;
  assign a_last = a_last_q;
  assign a_phase = a_phase_q;
  assign a_x = a_x_q;
  assign a_taps = a_taps_q;

endmodule
