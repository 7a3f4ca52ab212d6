module meq_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               sum_valid,
  input  logic               in_valid,
  input  logic signed [11:0] in_data,
  input  logic [23:0]        nco_freq,
  input  logic [23:0]        nco_phase,
  input  logic               mix_en,
  output logic               out_valid,
  output logic signed [11:0] out_data
);

  logic                      restart_seen_q;
  logic                      segment_start;
  logic [23:0]               acc_q;
  logic [9:0]                phase_q;
  logic [7:0]                table_index;
  logic [10:0]               table_value;
  logic                      negative;
  logic signed [11:0]        cos_q;
  logic [2:0][11:0]          bypass_q;
  logic signed [23:0]        product;
  logic signed [13:0]        rounded;
  logic signed [11:0]        mix_data_q;
  logic [2:0]                valid_q;
  logic                      mix_valid_q;

  // restart lasts two clk_core cycles, and only its first clears the accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_seen_q <= 1'b0;
    end else begin
      restart_seen_q <= restart;
    end
  end

  assign segment_start = restart & ~restart_seen_q;

  // phase accumulator counts accepted samples from segment start
  always_ff @(posedge clk) begin
    if (!rst_n || segment_start) begin
      acc_q <= '0;
    end else if (sum_valid) begin
      acc_q <= acc_q + nco_freq;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= 10'((acc_q + nco_phase) >> 14);
  end

  // quarter-wave table, quadrant from phase_q[9:8]
  assign table_index = phase_q[8] ? ~phase_q[7:0] : phase_q[7:0];
  assign negative = phase_q[9] ^ phase_q[8];

  meq_cos_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    if (negative) begin
      cos_q <= -$signed({1'b0, table_value});
    end else begin
      cos_q <= $signed({1'b0, table_value});
    end
  end

  // mixer
  meq_mul #(
    .A_WIDTH (12),
    .B_WIDTH (12)
  ) u_mul (
    .clk (clk),
    .a   ($signed(bypass_q[0])),
    .b   (cos_q),
    .p   (product)
  );

  // samples beside the mixer for the bypass
  always_ff @(posedge clk) begin
    bypass_q <= {bypass_q[1:0], in_data};
  end

  // gain of two restores the band that the real mixer halves
  assign rounded = 14'((product + 24'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (!mix_en) begin
      mix_data_q <= bypass_q[2];
    end else if (rounded > 14'sd2047) begin
      mix_data_q <= 12'sd2047;
    end else if (rounded < -14'sd2048) begin
      mix_data_q <= -12'sd2048;
    end else begin
      mix_data_q <= 12'(rounded);
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      mix_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
      mix_valid_q <= valid_q[2];
    end
  end

  assign out_valid = mix_valid_q;
  assign out_data = mix_data_q;

endmodule
