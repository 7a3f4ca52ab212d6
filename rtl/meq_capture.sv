module meq_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pb_valid,
  input  logic [9:0]         pb_data,
  input  logic [4:0]         delay,
  input  logic [11:0]        gain,
  input  logic [9:0]         offset,
  output logic               sum_valid,
  output logic               out_valid,
  output logic signed [11:0] out_data
);

  logic signed [9:0]         cap_data_q;
  logic                      cap_valid_q;
  logic [30:0][9:0]          line_q;
  logic [31:0][9:0]          delay_taps;
  logic signed [9:0]         delay_data_q;
  logic                      delay_valid_q;
  logic signed [15:0]        prod_low_q;
  logic signed [15:0]        prod_high_q;
  logic                      prod_valid_q;
  logic signed [22:0]        sum_q;
  logic                      sum_valid_q;
  logic signed [13:0]        rounded;
  logic signed [11:0]        trim_data_q;
  logic                      trim_valid_q;

  // capture at the pins
  always_ff @(posedge clk) begin
    cap_data_q <= pb_data;
  end

  // pb_ready is the reset stage itself, so the reset also masks pb_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
    end else begin
      cap_valid_q <= pb_valid;
    end
  end

  // integer delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (cap_valid_q) begin
      line_q <= {line_q[29:0], cap_data_q};
    end
  end

  // entry k of the select is x(n-k)
  assign delay_taps = {line_q, cap_data_q};

  always_ff @(posedge clk) begin
    delay_data_q <= delay_taps[delay];
  end

  // gain partial products, both halves of the unsigned gain
  always_ff @(posedge clk) begin
    prod_low_q <= 16'(delay_data_q) * 16'($signed({1'b0, gain[5:0]}));
    prod_high_q <= 16'(delay_data_q) * 16'($signed({1'b0, gain[11:6]}));
  end

  // gain product plus offset, LSB 2^-20
  always_ff @(posedge clk) begin
    sum_q <= (23'(prod_high_q) <<< 6) + 23'(prod_low_q) + (23'($signed(offset)) <<< 11);
  end

  // round to Q1.11 and saturate
  assign rounded = 14'((sum_q + 23'sd256) >>> 9);

  always_ff @(posedge clk) begin
    if (rounded > 14'sd2047) begin
      trim_data_q <= 12'sd2047;
    end else if (rounded < -14'sd2048) begin
      trim_data_q <= -12'sd2048;
    end else begin
      trim_data_q <= 12'(rounded);
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      trim_valid_q <= 1'b0;
    end else begin
      delay_valid_q <= cap_valid_q;
      prod_valid_q <= delay_valid_q;
      sum_valid_q <= prod_valid_q;
      trim_valid_q <= sum_valid_q;
    end
  end

  assign sum_valid = sum_valid_q;
  assign out_valid = trim_valid_q;
  assign out_data = trim_data_q;

endmodule
