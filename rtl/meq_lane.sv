module meq_lane #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic        rst_qtr_n,
  input  logic        pb_valid,
  input  logic [9:0]  pb_data,
  output logic        pb_ready,
  output logic        ps_valid,
  output logic [95:0] ps_data,
  input  logic        err_valid,
  input  logic [47:0] err_data,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [1:0]  tap_addr,
  input  logic        tap_we,
  input  logic [47:0] tap_wdata,
  input  logic        tap_snap,
  output logic [47:0] tap_rdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // twelve snapshots of 8 x 4 x NTAPS taps must fit one 256-word SRAM
  if (NTAPS < 2 || NTAPS > 3) begin : g_bad_ntaps
    $error("meq_lane: NTAPS must be 2 or 3");
  end

  logic                        core_rst_n_q;
  logic                        ready_q;
  logic                        half_rst_n_q;
  logic                        qtr_rst_n_q;
  logic [4:0]                  delay;
  logic [11:0]                 gain;
  logic [9:0]                  offset;
  logic [23:0]                 nco_freq;
  logic [23:0]                 nco_phase;
  logic                        mix_en;
  logic [3:0]                  mu_shift;
  logic                        adapt_en;
  logic [7:0][11:0]            fir_coef;
  logic                        restart;
  logic                        trim_sum_valid;
  logic                        trim_valid;
  logic signed [11:0]          trim_data;
  logic                        mix_valid;
  logic signed [11:0]          mix_data;
  logic                        fir_valid;
  logic signed [11:0]          fir_data;
  logic [NTAPS-1:0][11:0]      mimo_line;
  logic [NTAPS-1:0][3:0][11:0] taps;
  logic [NTAPS-1:0][3:0][11:0] coef;

  // lane reset stages, one per domain
  always_ff @(posedge clk_core) begin
    core_rst_n_q <= rst_core_n;
  end

  always_ff @(posedge clk_half) begin
    half_rst_n_q <= rst_half_n;
  end

  always_ff @(posedge clk_qtr) begin
    qtr_rst_n_q <= rst_qtr_n;
  end

  // The ready output has a copy of the core reset stage beside its pin, loaded on the
  // same edge, so the port does not wait behind the reset tree. Synthesis keeps the copy.
  always_ff @(posedge clk_core) begin
    ready_q <= rst_core_n;
  end

  assign pb_ready = ready_q;

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  meq_lane_cfg u_cfg (
    .clk       (clk_half),
    .rst_n     (half_rst_n_q),
    .cfg_sel   (cfg_sel),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .delay     (delay),
    .gain      (gain),
    .offset    (offset),
    .nco_freq  (nco_freq),
    .nco_phase (nco_phase),
    .mix_en    (mix_en),
    .mu_shift  (mu_shift),
    .adapt_en  (adapt_en),
    .coef      (fir_coef),
    .restart   (restart)
  );

  meq_capture u_capture (
    .clk       (clk_core),
    .rst_n     (core_rst_n_q),
    .pb_valid  (pb_valid),
    .pb_data   (pb_data),
    .delay     (delay),
    .gain      (gain),
    .offset    (offset),
    .sum_valid (trim_sum_valid),
    .out_valid (trim_valid),
    .out_data  (trim_data)
  );

  meq_nco u_nco (
    .clk       (clk_core),
    .rst_n     (core_rst_n_q),
    .restart   (restart),
    .sum_valid (trim_sum_valid),
    .in_valid  (trim_valid),
    .in_data   (trim_data),
    .nco_freq  (nco_freq),
    .nco_phase (nco_phase),
    .mix_en    (mix_en),
    .out_valid (mix_valid),
    .out_data  (mix_data)
  );

  meq_xfir u_xfir (
    .clk       (clk_core),
    .rst_n     (core_rst_n_q),
    .in_valid  (mix_valid),
    .in_data   (mix_data),
    .coef      (fir_coef),
    .out_valid (fir_valid),
    .out_data  (fir_data)
  );

  meq_mimo #(
    .NTAPS (NTAPS)
  ) u_mimo (
    .clk      (clk_core),
    .rst_n    (core_rst_n_q),
    .in_valid (fir_valid),
    .in_data  (fir_data),
    .weight   (coef),
    .line     (mimo_line),
    .ps_valid (ps_valid),
    .ps_data  (ps_data)
  );

  meq_adapt #(
    .NTAPS (NTAPS)
  ) u_adapt (
    .clk       (clk_qtr),
    .rst_n     (qtr_rst_n_q),
    .line      (mimo_line),
    .err_valid (err_valid),
    .err_data  (err_data),
    .adapt_en  (adapt_en),
    .mu_shift  (mu_shift),
    .tap_addr  (tap_addr),
    .tap_we    (tap_we),
    .tap_wdata (tap_wdata),
    .tap_snap  (tap_snap),
    .tap_rdata (tap_rdata),
    .taps      (taps)
  );

  meq_tap_xfer #(
    .NTAPS (NTAPS)
  ) u_tap_xfer (
    .clk_core  (clk_core),
    .clk_qtr   (clk_qtr),
    .rst_qtr_n (qtr_rst_n_q),
    .scan_mode (scan_mode),
    .taps      (taps),
    .coef      (coef)
  );

endmodule
