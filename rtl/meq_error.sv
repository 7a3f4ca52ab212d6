module meq_error (
  input  logic              clk,
  input  logic              clk_core,
  input  logic              qtr_next,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [63:0]       in_data,
  input  logic [1:0]        mode,
  input  logic              adapt_en,
  input  logic [15:0]       radius,
  input  logic [15:0]       level,
  input  logic [15:0]       switch_count,
  output logic              err_valid,
  output logic [47:0]       err_data,
  output logic [15:0]       err_count
);

  logic                     in_valid_q;
  logic [3:0][15:0]         in_data_q;
  logic [1:0]               step_q;
  logic signed [15:0]       square_in [2];
  logic signed [31:0]       square_out [2];
  logic signed [31:0]       first_square_q [2];
  logic signed [15:0]       product_in [2];
  logic signed [31:0]       product_out [2];
  logic signed [31:0]       first_product_q [2];
  logic [31:0]              power [2];
  logic signed [21:0]       modulus [2];
  logic [3:0]               outer;
  logic signed [17:0]       sample_wide [4];
  logic signed [17:0]       twice_level;
  logic                     stage_valid_q;
  logic [3:0][15:0]         stage_data_q;
  logic [1:0][15:0]         stage_modulus_q;
  logic [3:0]               stage_outer_q;
  logic signed [15:0]       stage_sample [4];
  logic signed [31:0]       product [4];
  logic signed [21:0]       cma_rounded [4];
  logic [17:0]              magnitude [4];
  logic signed [19:0]       dd_diff [4];
  logic [3:0][11:0]         cma_error;
  logic [3:0][11:0]         dd_error;
  logic                     decision_directed;
  logic                     err_valid_q;
  logic [3:0][11:0]         err_data_q;
  logic [15:0]              switch_q;
  logic [15:0]              count_q;

  // input register, one sample in four
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  // Time-shared multipliers on clk_core. clk_qtr rises with the clk_core
  // edge after which qtr_next has been 1, and step_q counts the clk_core
  // cycles since that edge. Each polarization has one squarer and one product
  // multiplier of two clk_core stages (meq_mul). The squarer takes the I
  // component in step 0 and Q in step 1: I squared is held at the end of
  // step 2, and Q squared leaves the squarer at the end of step 3, in time
  // for the clk_qtr edge that loads the modulus error. The product multiplier
  // takes the polarization's first output in step 0 and its second in step 1
  // in the same way, in time for the broadcast register.
  always_ff @(posedge clk_core) begin
    if (qtr_next) begin
      step_q <= 2'd0;
    end else begin
      step_q <= step_q + 2'd1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pol
    assign square_in[p] = (step_q == 2'd0) ? $signed(in_data_q[2*p]) : $signed(in_data_q[2*p+1]);

    meq_mul #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_square (
      .clk (clk_core),
      .a   (square_in[p]),
      .b   (square_in[p]),
      .p   (square_out[p])
    );

    always_ff @(posedge clk_core) begin
      if (step_q == 2'd2) begin
        first_square_q[p] <= square_out[p];
      end
    end

    assign product_in[p] = (step_q == 2'd0) ? $signed(stage_data_q[2*p]) : $signed(stage_data_q[2*p+1]);

    meq_mul #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_product (
      .clk (clk_core),
      .a   (product_in[p]),
      .b   ($signed(stage_modulus_q[p])),
      .p   (product_out[p])
    );

    always_ff @(posedge clk_core) begin
      if (step_q == 2'd2) begin
        first_product_q[p] <= product_out[p];
      end
    end
  end

  // power and modulus error per polarization; a square is never negative
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      power[p] = 32'(first_square_q[p]) + 32'(square_out[p]);
      modulus[p] = $signed({6'd0, radius}) - $signed({1'b0, power[p][31:11]});
    end
  end

  // decision ring of each component, inner +-A or outer +-3A
  assign twice_level = $signed({1'b0, level, 1'b0});

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      sample_wide[o] = 18'($signed(in_data_q[o]));
      if (sample_wide[o][17]) begin
        outer[o] = sample_wide[o] < -twice_level;
      end else begin
        outer[o] = sample_wide[o] >= twice_level;
      end
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    stage_data_q <= in_data_q;
    stage_outer_q <= outer;
    for (int p = 0; p < 2; p++) begin
      if (modulus[p] > 22'sd32767) begin
        stage_modulus_q[p] <= 16'h7fff;
      end else if (modulus[p] < -22'sd32768) begin
        stage_modulus_q[p] <= 16'h8000;
      end else begin
        stage_modulus_q[p] <= modulus[p][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= in_valid_q;
    end
  end

  // constant modulus error
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      stage_sample[o] = $signed(stage_data_q[o]);
      product[o] = (o % 2 == 0) ? first_product_q[o/2] : product_out[o/2];
      cma_rounded[o] = 22'((33'(product[o]) + 33'sd1024) >>> 11);
      if (cma_rounded[o] > 22'sd2047) begin
        cma_error[o] = 12'h7ff;
      end else if (cma_rounded[o] < -22'sd2048) begin
        cma_error[o] = 12'h800;
      end else begin
        cma_error[o] = cma_rounded[o][11:0];
      end
    end
  end

  // decision-directed error on 16-QAM
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      if (stage_outer_q[o]) begin
        magnitude[o] = 18'(level) + 18'({level, 1'b0});
      end else begin
        magnitude[o] = 18'(level);
      end
      if (stage_sample[o][15]) begin
        dd_diff[o] = -$signed({2'b00, magnitude[o]}) - 20'(stage_sample[o]);
      end else begin
        dd_diff[o] = $signed({2'b00, magnitude[o]}) - 20'(stage_sample[o]);
      end
      if (dd_diff[o] > 20'sd2047) begin
        dd_error[o] = 12'h7ff;
      end else if (dd_diff[o] < -20'sd2048) begin
        dd_error[o] = 12'h800;
      end else begin
        dd_error[o] = dd_diff[o][11:0];
      end
    end
  end

  // mode 2 and 3 switch after switch_count broadcasts
  assign decision_directed = (mode == 2'd1) | (mode[1] & (switch_q >= switch_count));

  // stage 2, the broadcast register
  always_ff @(posedge clk) begin
    if (decision_directed) begin
      err_data_q <= dd_error;
    end else begin
      err_data_q <= cma_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= stage_valid_q & adapt_en;
    end
  end

  // broadcasts since adaptation was enabled
  always_ff @(posedge clk) begin
    if (!rst_n || !adapt_en) begin
      switch_q <= 16'd0;
    end else if (stage_valid_q && switch_q != 16'hffff) begin
      switch_q <= switch_q + 16'd1;
    end
  end

  // broadcasts since quarter reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 16'd0;
    end else if (stage_valid_q && adapt_en && count_q != 16'hffff) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign err_valid = err_valid_q;
  assign err_data = err_data_q;
  assign err_count = count_q;

endmodule
