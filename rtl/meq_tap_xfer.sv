module meq_tap_xfer #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic                         clk_core,
  input  logic                         clk_qtr,
  input  logic                         rst_qtr_n,
  input  logic                         scan_mode,
  input  logic [NTAPS-1:0][3:0][11:0]  taps,
  output logic [NTAPS-1:0][3:0][11:0]  coef
);

  logic                                toggle_q;
  logic                                copy_q;
  logic                                load_en;
  logic                                coef_clk;
  logic [NTAPS-1:0][3:0][11:0]         coef_q;

  // clk_qtr toggle and its clk_core copy differ in the first clk_core cycle of each quarter cycle
  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  always_ff @(posedge clk_core) begin
    copy_q <= toggle_q;
  end

  // during a quarter reset the registers load every cycle, so they follow the cleared taps
  assign load_en = (toggle_q ^ copy_q) | ~rst_qtr_n;

  meq_cg u_cg (
    .clk     (clk_core),
    .en      (load_en),
    .test_en (scan_mode),
    .gclk    (coef_clk)
  );

  // coefficient registers
  always_ff @(posedge coef_clk) begin
    coef_q <= taps;
  end

  assign coef = coef_q;

endmodule
