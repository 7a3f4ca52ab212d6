module meq_mimo #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic signed [11:0]           in_data,
  input  logic [NTAPS-1:0][3:0][11:0]  weight,
  output logic [NTAPS-1:0][11:0]       line,
  output logic                         ps_valid,
  output logic [95:0]                  ps_data
);

  logic [NTAPS-1:0][11:0]              line_q;
  logic                                line_valid_q;
  logic signed [17:0]                  low_q [NTAPS][4];
  logic signed [17:0]                  high_q [NTAPS][4];
  logic                                prod_valid_q;
  logic signed [25:0]                  sum [4];
  logic [3:0][23:0]                    ps_data_q;
  logic                                ps_valid_q;

  // data line, line_q[t] = x(n-t)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (in_valid) begin
      line_q <= {line_q[NTAPS-2:0], in_data};
    end
  end

  assign line = line_q;

  // product registers, each product split in two partial products
  for (genvar t = 0; t < NTAPS; t++) begin : g_tap
    for (genvar o = 0; o < 4; o++) begin : g_output
      always_ff @(posedge clk) begin
        low_q[t][o] <= 18'($signed(line_q[t])) * 18'($signed({1'b0, weight[t][o][5:0]}));
        high_q[t][o] <= 18'($signed(line_q[t])) * 18'($signed(weight[t][o][11:6]));
      end
    end
  end

  // partial sums at full width
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      sum[o] = '0;
      for (int t = 0; t < NTAPS; t++) begin
        sum[o] = sum[o] + (26'(high_q[t][o]) <<< 6) + 26'(low_q[t][o]);
      end
    end
  end

  // saturate to 24 bits at the north edge
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (sum[o] > 26'sd8388607) begin
        ps_data_q[o] <= 24'h7fffff;
      end else if (sum[o] < -26'sd8388608) begin
        ps_data_q[o] <= 24'h800000;
      end else begin
        ps_data_q[o] <= 24'(sum[o]);
      end
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
      ps_valid_q <= 1'b0;
    end else begin
      line_valid_q <= in_valid;
      prod_valid_q <= line_valid_q;
      ps_valid_q <= prod_valid_q;
    end
  end

  assign ps_valid = ps_valid_q;
  assign ps_data = ps_data_q;

endmodule
