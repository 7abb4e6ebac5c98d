// LMS engine that correlates each feedback error with its taps and updates the shadow coefficients.
module dpc_lms #(
  parameter int TAPS = 3,
  localparam int COEFS = 4 * TAPS,
  localparam int INDEX_BITS = $clog2(COEFS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    start,
  input  logic                    abort,

  // Aligned sample from stage A
  input  logic                    a_valid,
  input  logic                    a_last,
  input  logic [1:0]              a_phase,
  input  logic [15:0]             a_x,
  input  logic [12*(TAPS-1)-1:0]  a_taps,     // h(n-k) at [12*(k-1) +: 12]
  input  logic [15:0]             fb_sample,  // valid in the cycle after stage A

  // Segment and set
  input  logic [15:0]             gain,
  input  logic [5:0]              step,
  input  logic                    shadow_ready,
  input  logic [COEFS*20-1:0]     active_coef,

  // Shadow update
  output logic                    upd_valid,
  output logic [INDEX_BITS-1:0]   upd_index,
  output logic [19:0]             upd_value,
  output logic                    done
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(COEFS - 1);
  localparam int SLOTS = 2 ** INDEX_BITS;     // select padded to a power of two

  // SEGMENT GAIN
  // The engine keeps its own copy of the active gain, which only a set change can alter and which then
  // aborts the segment. The copy sits beside the multiplier instead of at the coefficient store.
  logic [15:0] gain_q;
  logic        gain_clk;

  dpc_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_q <= gain;
  end

  // FEEDBACK WORD (STAGE B)
  // The feedback RAM's output changes with the next sample's read, in the cycle after stage A, so the word is
  // registered here. The gain product has no register in this stage and runs from stage A to stage C.
  logic                   b_valid_q;
  logic                   b_last_q;
  logic [1:0]             b_phase_q;
  logic signed [15:0]     b_fb_q;
  logic                   b_clk;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      b_valid_q <= 1'b0;
      b_last_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid;
      b_last_q <= a_last;
    end
  end

  dpc_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (a_valid),
    .test_en (test_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_phase_q <= a_phase;
    b_fb_q <= fb_sample;
  end

  // ERROR (STAGE C)
  // The gain product is a two-cycle path from stage A, which loads on every second edge at most, so a_x and
  // gain_q hold for both cycles before stage C takes the error. Rounding half-up adds bit 14 of the product to
  // its upper bits.
  logic                   c_valid_q;
  logic                   c_last_q;
  logic [1:0]             c_phase_q;
  logic signed [17:0]     c_error_q;
  logic [TAPS-1:0][11:0]  c_taps_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0]     gain_product;   // bit 32 only repeats the sign, and the low bits fall under the rounding
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0]     reference;
  logic signed [17:0]     error;
  logic                   c_clk;

  assign gain_product = $signed({1'b0, gain_q}) * $signed(a_x);
  assign reference = {gain_product[31], gain_product[31:15]} + {17'd0, gain_product[14]};
  assign error = reference - 18'(b_fb_q);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      c_valid_q <= 1'b0;
      c_last_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
      c_last_q <= b_last_q;
    end
  end

  dpc_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (b_valid_q),
    .test_en (test_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_phase_q <= b_phase_q;
    c_error_q <= error;
    c_taps_q <= {a_taps, a_x[15:4]};
  end

  // TAP PRODUCTS (STAGE D)
  // Only the flags are staged here. The tap products are two-cycle paths from stage C, which loads on every
  // second edge at most, into the accumulators.
  logic                          d_valid_q;
  logic                          d_last_q;
  logic [TAPS-1:0][29:0]         tap_product;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      d_valid_q <= 1'b0;
      d_last_q <= 1'b0;
    end else begin
      d_valid_q <= c_valid_q;
      d_last_q <= c_last_q;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_product
    assign tap_product[k] = c_error_q * $signed(c_taps_q[k]);
  end

  // ACCUMULATORS (STAGE E)
  // seen_q marks the phases written since the last clear, so a clear touches four flops instead of 4T words.
  // Four consecutive samples fall on four phases, so a phase's accumulators are read at most every eighth cycle.
  // The update reads the accumulators through the same select, which is idle once the last sample is in.
  logic [3:0]                    seen_q;
  logic [3:0]                    seen_next;
  logic [3:0][TAPS-1:0][39:0]    acc_q;
  logic [TAPS-1:0][39:0]         acc_base;
  logic [TAPS-1:0][39:0]         acc_sum;
  logic [1:0]                    read_phase_q;   // phase of the sample in stage D, or of the coefficient updated
  logic [1:0]                    read_phase_next;
  logic [3:0]                    read_select_q;  // one-hot read_phase_q, zero while that phase is unwritten
  logic                          upd_active_q;
  logic [INDEX_BITS-1:0]         upd_count_q;
  logic                          upd_active_next;
  logic [INDEX_BITS-1:0]         upd_count_next;

  always_comb begin
    seen_next = seen_q;
    if (done) begin
      seen_next = 4'd0;
    end else if (d_valid_q) begin
      seen_next[read_phase_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      seen_q <= 4'd0;
    end else begin
      seen_q <= seen_next;
    end
  end

  assign read_phase_next = upd_active_next ? 2'(upd_count_next / INDEX_BITS'(TAPS)) : c_phase_q;

  always_ff @(posedge clk) begin
    read_phase_q <= read_phase_next;
    read_select_q <= (4'd1 << read_phase_next) & seen_next;
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_sum
    always_comb begin
      acc_base[k] = 40'd0;
      for (int p = 0; p < 4; p++) begin
        acc_base[k] = acc_base[k] | (read_select_q[p] ? acc_q[p][k] : 40'd0);
      end
    end

    assign acc_sum[k] = acc_base[k] + {{10{tap_product[k][29]}}, tap_product[k]};
  end

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic                  acc_clk;
    logic [TAPS-1:0][39:0] phase_acc_q;

    dpc_clock_gate u_acc_gate (
      .clk     (clk),
      .enable  (d_valid_q && read_phase_q == 2'(p)),
      .test_en (test_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      phase_acc_q <= acc_sum;
    end

    assign acc_q[p] = phase_acc_q;
  end

  // UPDATE CONTROL
  // The update issues one coefficient per cycle once the shadow is free, and the shadow stays free until it ends.
  logic                   upd_issue;
  logic [1:0]             upd_tap;

  assign upd_issue = upd_active_q && !shadow_ready;
  assign upd_tap = 2'(upd_count_q % INDEX_BITS'(TAPS));

  always_comb begin
    upd_active_next = upd_active_q;
    upd_count_next = upd_count_q;
    if (d_last_q) begin
      upd_active_next = 1'b1;
    end else if (upd_issue && upd_count_q == LAST_INDEX) begin
      upd_active_next = 1'b0;
    end
    if (upd_issue) begin
      upd_count_next = upd_count_q == LAST_INDEX ? '0 : upd_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      upd_active_q <= 1'b0;
      upd_count_q <= '0;
    end else begin
      upd_active_q <= upd_active_next;
      upd_count_q <= upd_count_next;
    end
  end

  // UPDATE SELECT
  logic [3:0][39:0]       tap_base;       // padded to four taps
  logic                   s_valid_q;
  logic [INDEX_BITS-1:0]  s_index_q;
  logic [39:0]            s_acc_q;
  logic                   s_clk;

  assign tap_base = 160'(acc_base);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      s_valid_q <= 1'b0;
    end else begin
      s_valid_q <= upd_issue;
    end
  end

  dpc_clock_gate u_s_gate (
    .clk     (clk),
    .enable  (upd_issue),
    .test_en (test_en),
    .gclk    (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_index_q <= upd_count_q;
    s_acc_q <= tap_base[upd_tap];
  end

  // UPDATE SHIFT
  // A shifted value outside 21 bits saturates the sum anyway, so it is clamped there to narrow the adder.
  logic [SLOTS-1:0][19:0] coef_flat;
  logic [5:0]             shift;
  logic signed [39:0]     shifted;
  logic [20:0]            clamped;
  logic                   u_valid_q;
  logic [INDEX_BITS-1:0]  u_index_q;
  logic signed [20:0]     u_shift_q;
  logic signed [19:0]     u_coef_q;       // active coefficient at the time of the update
  logic                   u_clk;

  assign coef_flat = (SLOTS*20)'(active_coef);
  assign shift = step > 6'd39 ? 6'd39 : step;
  assign shifted = $signed(s_acc_q) >>> shift;

  always_comb begin
    if (shifted[39:20] == {20{shifted[39]}}) begin
      clamped = shifted[20:0];
    end else begin
      clamped = {shifted[39], {20{!shifted[39]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      u_valid_q <= 1'b0;
    end else begin
      u_valid_q <= s_valid_q;
    end
  end

  dpc_clock_gate u_u_gate (
    .clk     (clk),
    .enable  (s_valid_q),
    .test_en (test_en),
    .gclk    (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_index_q <= s_index_q;
    u_shift_q <= clamped;
    u_coef_q <= coef_flat[s_index_q];
  end

  // UPDATE SUM
  // The sum is registered before it fans out to the shadow words.
  logic signed [21:0]     total;
  logic [19:0]            saturated;
  logic                   v_valid_q;
  logic [INDEX_BITS-1:0]  v_index_q;
  logic [19:0]            v_value_q;
  logic                   v_clk;

  assign total = 22'(u_coef_q) + 22'(u_shift_q);

  always_comb begin
    if (total[21:19] == {3{total[21]}}) begin
      saturated = total[19:0];
    end else begin
      saturated = {total[21], {19{!total[21]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= u_valid_q;
    end
  end

  dpc_clock_gate u_v_gate (
    .clk     (clk),
    .enable  (u_valid_q),
    .test_en (test_en),
    .gclk    (v_clk)
  );

  always_ff @(posedge v_clk) begin
    v_index_q <= u_index_q;
    v_value_q <= saturated;
  end

  assign upd_valid = v_valid_q;
  assign upd_index = v_index_q;
  assign upd_value = v_value_q;
  assign done = v_valid_q && v_index_q == LAST_INDEX;

endmodule
