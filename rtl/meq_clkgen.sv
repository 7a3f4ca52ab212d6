module meq_clkgen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  output logic clk_core_g,
  output logic clk_half,
  output logic clk_qtr,
  output logic half_next,
  output logic qtr_next
);

  logic       clk_root;
  logic       core_en_q;
  logic [1:0] phase_q;
  logic       half_en;
  logic       qtr_en;

  // root clock, scan_clk in scan mode
  meq_clkmux u_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_root)
  );

  // The core branch passes an identical gate so that the three branch roots match in delay.
  // Its enable is a register that holds 1 from the first edge, not a tie, so that timing
  // passes the clock through the gate. It is a kit flop because synthesis removes a
  // register written in RTL whose input is constant.
  DFFHQNx1_ASAP7_75t_R u_core_en (
    .CLK (clk_root),
    .D   (1'b0),
    .QN  (core_en_q)
  );

  meq_cg u_cg_core (
    .clk     (clk_root),
    .en      (core_en_q),
    .test_en (scan_mode),
    .gclk    (clk_core_g)
  );

  // divider phase, moved only by div_sync and never by a domain reset
  always_ff @(posedge clk_core_g) begin
    if (div_sync) begin
      phase_q <= 2'd3;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign half_en = phase_q[0];
  assign qtr_en = phase_q == 2'd3;

  // divided branches
  meq_cg u_cg_half (
    .clk     (clk_root),
    .en      (half_en),
    .test_en (scan_mode),
    .gclk    (clk_half)
  );

  meq_cg u_cg_qtr (
    .clk     (clk_root),
    .en      (qtr_en),
    .test_en (scan_mode),
    .gclk    (clk_qtr)
  );

  // the next clk_core edge is also a clk_half or a clk_qtr edge
  assign half_next = half_en;
  assign qtr_next = qtr_en;

endmodule
