// Coefficient store with the active and shadow sets, the coefficient RAM port and the ring commands.
module dpc_coef #(
  parameter int TAPS = 3,
  localparam int COEFS = 4 * TAPS,
  localparam int INDEX_BITS = $clog2(COEFS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  // Ring commands
  input  logic                    cmd_valid,
  input  logic [1:0]              cmd_op,
  input  logic [5:0]              cmd_index,
  input  logic [255:0]            cmd_wdata,
  output logic                    cmd_done,
  output logic [255:0]            cmd_rdata,

  // Sequencer
  input  logic                    cmd_allow,
  input  logic                    change_writeback,
  input  logic                    change_read,
  input  logic                    change_load,
  input  logic [5:0]              change_index,
  input  logic [5:0]              active_index,
  input  logic                    swap,
  input  logic                    coef_enable,
  output logic                    cmd_reload,
  output logic                    cmd_write,

  // LMS engine
  input  logic                    upd_valid,
  input  logic [INDEX_BITS-1:0]   upd_index,
  input  logic [19:0]             upd_value,
  output logic [COEFS*20-1:0]     active_coef,
  output logic [15:0]             active_gain,

  // Filter
  output logic [COEFS*10-1:0]     coef,       // a(p,k) at [10*(p*TAPS+k) +: 10]

  // Coefficient RAM
  output logic                    ram_ce,
  output logic                    ram_we,
  output logic [5:0]              ram_addr,
  output logic [255:0]            ram_wdata,
  input  logic [255:0]            ram_rdata
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RELOAD = 2'd3;

  logic [COEFS-1:0][19:0] active_q;
  logic [COEFS-1:0][19:0] shadow_q;
  logic [15:0]            gain_q;

  // SET WORD
  logic [255:0]           packed_set;
  logic [COEFS-1:0][19:0] loaded_set;

  // With four taps only the upper 15 bits of each coefficient fit the word.
  for (genvar j = 0; j < COEFS; j++) begin : g_word
    if (TAPS == 4) begin : g_narrow
      assign packed_set[15*j +: 15] = active_q[j][19:5];
      assign loaded_set[j] = {ram_rdata[15*j +: 15], 5'd0};
    end else begin : g_wide
      assign packed_set[20*j +: 20] = active_q[j];
      assign loaded_set[j] = ram_rdata[20*j +: 20];
    end
  end

  if (TAPS == 2) begin : g_spare
    assign packed_set[239:160] = 80'd0;
  end

  assign packed_set[255:240] = gain_q;

  // RING COMMANDS
  // A command is taken once while cmd_valid stays high, and again only after cmd_valid has fallen.
  logic cmd_seen_q;
  logic cmd_taken_q;
  logic cmd_done_q;
  logic cmd_take;
  logic cmd_access;

  assign cmd_take = cmd_valid && !cmd_seen_q && cmd_allow;
  assign cmd_access = cmd_take && (cmd_op == OP_READ || cmd_op == OP_WRITE);
  assign cmd_write = cmd_take && cmd_op == OP_WRITE;
  assign cmd_reload = cmd_take && cmd_op == OP_RELOAD;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_seen_q <= 1'b0;
      cmd_taken_q <= 1'b0;
      cmd_done_q <= 1'b0;
    end else begin
      cmd_seen_q <= cmd_take || (cmd_seen_q && cmd_valid);
      cmd_taken_q <= cmd_take;
      cmd_done_q <= cmd_taken_q;
    end
  end

  assign cmd_done = cmd_done_q;
  assign cmd_rdata = ram_rdata;

  // RAM PORT
  logic         ram_ce_q;
  logic         ram_we_q;
  logic [5:0]   ram_addr_q;
  logic [255:0] ram_wdata_q;
  logic         wdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= cmd_access || change_writeback || change_read;
      ram_we_q <= cmd_write || change_writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      ram_addr_q <= cmd_index;
    end else if (change_writeback) begin
      ram_addr_q <= active_index;
    end else if (change_read) begin
      ram_addr_q <= change_index;
    end
  end

  dpc_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (cmd_write || change_writeback),
    .test_en (test_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (cmd_write) begin
      ram_wdata_q <= cmd_wdata;
    end else begin
      ram_wdata_q <= packed_set;
    end
  end

  assign ram_ce = ram_ce_q;
  assign ram_we = ram_we_q;
  assign ram_addr = ram_addr_q;
  assign ram_wdata = ram_wdata_q;

  // ACTIVE SET
  logic active_clk;
  logic gain_clk;

  dpc_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (change_load || swap),
    .test_en (test_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (change_load) begin
      active_q <= loaded_set;
    end else begin
      active_q <= shadow_q;
    end
  end

  dpc_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (change_load),
    .test_en (test_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_q <= ram_rdata[255:240];
  end

  assign active_coef = active_q;
  assign active_gain = gain_q;

  // SHADOW SET
  // The shadow is written one coefficient at a time by the update; its ready flag lives in the sequencer.
  for (genvar j = 0; j < COEFS; j++) begin : g_shadow
    logic        shadow_clk;
    logic [19:0] value_q;

    dpc_clock_gate u_shadow_gate (
      .clk     (clk),
      .enable  (upd_valid && upd_index == INDEX_BITS'(j)),
      .test_en (test_en),
      .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value_q <= upd_value;
    end

    assign shadow_q[j] = value_q;
  end

  // COEFFICIENT BROADCAST
  // coef_q changes on the same edge as the active set, so a set is applied from its first active cycle.
  logic                   coef_on_q;
  logic [COEFS-1:0][9:0]  coef_q;
  logic [COEFS-1:0][19:0] active_next;
  logic                   coef_clk;

  always_comb begin
    if (change_load) begin
      active_next = loaded_set;
    end else if (swap) begin
      active_next = shadow_q;
    end else begin
      active_next = active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_on_q <= 1'b0;
    end else begin
      coef_on_q <= coef_enable;
    end
  end

  dpc_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (rst || change_load || swap || coef_enable != coef_on_q),
    .test_en (test_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int j = 0; j < COEFS; j++) begin
      if (rst || !coef_enable) begin
        coef_q[j] <= 10'd0;
      end else begin
        coef_q[j] <= active_next[j][19:10];
      end
    end
  end

  assign coef = coef_q;

  // INVARIANTS
  // The RAM port takes one request per cycle: ring commands are held off while a set change runs.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cmd_take && (change_writeback || change_read)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(change_load && swap));

endmodule
