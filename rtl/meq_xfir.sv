module meq_xfir (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [11:0] in_data,
  input  logic [7:0][11:0]   coef,
  output logic               out_valid,
  output logic signed [11:0] out_data
);

  logic [14:0][11:0]         line_q;
  logic signed [12:0]        pre_q [8];
  logic signed [24:0]        prod [8];
  logic signed [25:0]        pair_q [4];
  logic signed [26:0]        quad_q [2];
  logic signed [27:0]        sum_q;
  logic signed [17:0]        rounded;
  logic signed [11:0]        fir_data_q;
  logic                      line_valid_q;
  logic                      pre_valid_q;
  logic                      prod1_valid_q;
  logic                      prod2_valid_q;
  logic                      pair_valid_q;
  logic                      quad_valid_q;
  logic                      sum_valid_q;
  logic                      fir_valid_q;

  // tap line, line_q[0] newest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (in_valid) begin
      line_q <= {line_q[13:0], in_data};
    end
  end

  // pre-adders of the symmetric taps
  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      pre_q[k] <= 13'($signed(line_q[k])) + 13'($signed(line_q[14-k]));
    end
    pre_q[7] <= 13'($signed(line_q[7]));
  end

  // multipliers
  for (genvar k = 0; k < 8; k++) begin : g_tap
    meq_mul #(
      .A_WIDTH (13),
      .B_WIDTH (12)
    ) u_mul (
      .clk (clk),
      .a   (pre_q[k]),
      .b   (coef[k]),
      .p   (prod[k])
    );
  end

  // adder tree
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_q[k] <= 26'(prod[2*k]) + 26'(prod[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_q[k] <= 27'(pair_q[2*k]) + 27'(pair_q[2*k+1]);
    end
    sum_q <= 28'(quad_q[0]) + 28'(quad_q[1]);
  end

  // round to Q1.11 and saturate
  assign rounded = 18'((sum_q + 28'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (rounded > 18'sd2047) begin
      fir_data_q <= 12'sd2047;
    end else if (rounded < -18'sd2048) begin
      fir_data_q <= -12'sd2048;
    end else begin
      fir_data_q <= 12'(rounded);
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      pre_valid_q <= 1'b0;
      prod1_valid_q <= 1'b0;
      prod2_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      quad_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      fir_valid_q <= 1'b0;
    end else begin
      line_valid_q <= in_valid;
      pre_valid_q <= line_valid_q;
      prod1_valid_q <= pre_valid_q;
      prod2_valid_q <= prod1_valid_q;
      pair_valid_q <= prod2_valid_q;
      quad_valid_q <= pair_valid_q;
      sum_valid_q <= quad_valid_q;
      fir_valid_q <= sum_valid_q;
    end
  end

  assign out_valid = fir_valid_q;
  assign out_data = fir_data_q;

endmodule
