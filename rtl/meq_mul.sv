module meq_mul #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] p
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int LOW_WIDTH = A_WIDTH + LOW;
  localparam int HIGH_WIDTH = A_WIDTH + HIGH;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [LOW_WIDTH-1:0]  low_q;
  logic signed [HIGH_WIDTH-1:0] high_q;

  // partial products: low part of b unsigned, high part signed
  always_ff @(posedge clk) begin
    low_q <= LOW_WIDTH'(a) * LOW_WIDTH'($signed({1'b0, b[LOW-1:0]}));
    high_q <= HIGH_WIDTH'(a) * HIGH_WIDTH'($signed(b[B_WIDTH-1:LOW]));
  end

  // combine
  always_ff @(posedge clk) begin
    p <= (P_WIDTH'(high_q) <<< LOW) + P_WIDTH'(low_q);
  end

endmodule
