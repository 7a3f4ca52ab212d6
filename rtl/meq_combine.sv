module meq_combine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 half_next,
  input  logic                 qtr_next,
  input  logic                 restart_cmd,
  input  logic [7:0]           ps_valid,
  input  logic [7:0][95:0]     ps_data,
  output logic                 eq_valid,
  output logic [63:0]          eq_data,
  output logic                 ret_valid,
  output logic [63:0]          ret_data,
  output logic                 mismatch,
  output logic                 hold_pending,
  output logic [3:0][63:0]     hold_data
);

  logic                        restart;
  logic                        mixed;
  logic                        mismatch_q;
  logic                        pair_valid_q;
  logic                        quad_valid_q;
  logic                        octet_valid_q;
  logic                        eq_valid_q;
  logic                        ret1_valid_q;
  logic                        ret2_valid_q;
  logic signed [24:0]          pair_q [4][4];
  logic signed [25:0]          quad_q [2][4];
  logic signed [26:0]          octet_q [4];
  logic signed [17:0]          rounded [4];
  logic [3:0][15:0]            sample;
  logic [3:0][15:0]            eq_data_q;
  logic [3:0][15:0]            ret1_data_q;
  logic [3:0][15:0]            ret2_data_q;
  logic                        pack;
  logic [1:0]                  group_count_q;
  logic [2:0][3:0][15:0]       group_q;
  logic [3:0][63:0]            hold_q;
  logic                        pending_q;

  // restart is a clk_half pulse, taken on the second of its two clk_core edges
  assign restart = restart_cmd & half_next;

  // lanes whose valid bits differ
  assign mixed = |ps_valid & ~&ps_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= (mismatch_q & ~restart) | mixed;
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      quad_valid_q <= 1'b0;
      octet_valid_q <= 1'b0;
      eq_valid_q <= 1'b0;
      ret1_valid_q <= 1'b0;
      ret2_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= &ps_valid & ~mismatch_q;
      quad_valid_q <= pair_valid_q;
      octet_valid_q <= quad_valid_q;
      eq_valid_q <= octet_valid_q;
      ret1_valid_q <= eq_valid_q;
      ret2_valid_q <= ret1_valid_q;
    end
  end

  // pair sums over neighbouring lanes
  for (genvar p = 0; p < 4; p++) begin : g_pair
    for (genvar o = 0; o < 4; o++) begin : g_output
      always_ff @(posedge clk) begin
        pair_q[p][o] <= 25'($signed(ps_data[2*p][24*o +: 24])) + 25'($signed(ps_data[2*p+1][24*o +: 24]));
      end
    end
  end

  // quad sums
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int o = 0; o < 4; o++) begin
        quad_q[q][o] <= 26'(pair_q[2*q][o]) + 26'(pair_q[2*q+1][o]);
      end
    end
  end

  // octet sums
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      octet_q[o] <= 27'(quad_q[0][o]) + 27'(quad_q[1][o]);
    end
  end

  // round to 2^-11 and saturate to 16 bits
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      rounded[o] = 18'((28'(octet_q[o]) + 28'sd512) >>> 10);
      if (rounded[o] > 18'sd32767) begin
        sample[o] = 16'h7fff;
      end else if (rounded[o] < -18'sd32768) begin
        sample[o] = 16'h8000;
      end else begin
        sample[o] = rounded[o][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    eq_data_q <= sample;
  end

  // two return registers towards the error unit
  always_ff @(posedge clk) begin
    ret1_data_q <= eq_data_q;
    ret2_data_q <= ret1_data_q;
  end

  // record packing, four valid samples per group
  assign pack = eq_valid_q & ~restart;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      group_count_q <= 2'd0;
    end else if (pack) begin
      group_count_q <= group_count_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pack && group_count_q != 2'd3) begin
      group_q[group_count_q] <= eq_data_q;
    end
  end

  // oldest sample in the low bits of each word
  always_ff @(posedge clk) begin
    if (pack && group_count_q == 2'd3) begin
      for (int o = 0; o < 4; o++) begin
        hold_q[o] <= {eq_data_q[o], group_q[2][o], group_q[1][o], group_q[0][o]};
      end
    end
  end

  // pending until the next clk_qtr edge, at which the recorder takes the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (pack && group_count_q == 2'd3) begin
      pending_q <= 1'b1;
    end else if (qtr_next) begin
      pending_q <= 1'b0;
    end
  end

  assign eq_valid = eq_valid_q;
  assign eq_data = eq_data_q;
  assign ret_valid = ret2_valid_q;
  assign ret_data = ret2_data_q;
  assign mismatch = mismatch_q;
  assign hold_pending = pending_q;
  assign hold_data = hold_q;

endmodule
