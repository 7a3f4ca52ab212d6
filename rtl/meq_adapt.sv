module meq_adapt #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [NTAPS-1:0][11:0]       line,
  input  logic                         err_valid,
  input  logic [47:0]                  err_data,
  input  logic                         adapt_en,
  input  logic [3:0]                   mu_shift,
  input  logic [1:0]                   tap_addr,
  input  logic                         tap_we,
  input  logic [47:0]                  tap_wdata,
  input  logic                         tap_snap,
  output logic [47:0]                  tap_rdata,
  output logic [NTAPS-1:0][3:0][11:0]  taps
);

  localparam int STAGES = 6;

  logic [STAGES-1:0][NTAPS-1:0][11:0]  regressor_q;
  logic [3:0][11:0]                    err_data_q;
  logic                                err_valid_q;
  logic signed [23:0]                  update_q [NTAPS][4];
  logic                                update_valid_q;
  logic [1:0]                          tap_addr_q;
  logic                                tap_we_q;
  logic [3:0][11:0]                    tap_wdata_q;
  logic                                tap_snap_q;
  logic signed [23:0]                  acc_q [NTAPS][4];
  logic signed [24:0]                  acc_sum [NTAPS][4];
  logic [NTAPS-1:0][3:0][11:0]         shadow_q;
  logic [47:0]                         tap_rdata_q;

  // regressor taken on the edge that loads the product registers, then delayed to meet its error
  always_ff @(posedge clk) begin
    regressor_q <= {regressor_q[STAGES-2:0], line};
  end

  // error capture at the north edge
  always_ff @(posedge clk) begin
    err_data_q <= err_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  // update products, step size as an arithmetic shift
  always_ff @(posedge clk) begin
    for (int t = 0; t < NTAPS; t++) begin
      for (int o = 0; o < 4; o++) begin
        update_q[t][o] <= (24'($signed(err_data_q[o])) * 24'($signed(regressor_q[STAGES-1][t]))) >>> mu_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= err_valid_q & adapt_en;
    end
  end

  // tap bus inputs
  always_ff @(posedge clk) begin
    tap_addr_q <= tap_addr;
    tap_wdata_q <= tap_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_we_q <= 1'b0;
      tap_snap_q <= 1'b0;
    end else begin
      tap_we_q <= tap_we;
      tap_snap_q <= tap_snap;
    end
  end

  // saturating accumulators, a tap write wins over an update
  always_comb begin
    for (int t = 0; t < NTAPS; t++) begin
      for (int o = 0; o < 4; o++) begin
        acc_sum[t][o] = 25'(acc_q[t][o]) + 25'(update_q[t][o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NTAPS; t++) begin
      for (int o = 0; o < 4; o++) begin
        if (!rst_n) begin
          acc_q[t][o] <= '0;
        end else if (tap_we_q && tap_addr_q == 2'(t)) begin
          acc_q[t][o] <= {tap_wdata_q[o], 12'h000};
        end else if (update_valid_q) begin
          if (acc_sum[t][o] > 25'sd8388607) begin
            acc_q[t][o] <= 24'sh7fffff;
          end else if (acc_sum[t][o] < -25'sd8388608) begin
            acc_q[t][o] <= 24'sh800000;
          end else begin
            acc_q[t][o] <= 24'(acc_sum[t][o]);
          end
        end
      end
    end
  end

  // applied taps
  for (genvar t = 0; t < NTAPS; t++) begin : g_tap
    for (genvar o = 0; o < 4; o++) begin : g_output
      assign taps[t][o] = acc_q[t][o][23:12];
    end
  end

  // snapshot shadow and read port
  always_ff @(posedge clk) begin
    if (tap_snap_q) begin
      shadow_q <= taps;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_addr_q < 2'(NTAPS)) begin
      tap_rdata_q <= shadow_q[tap_addr_q];
    end else begin
      tap_rdata_q <= '0;
    end
  end

  assign tap_rdata = tap_rdata_q;

endmodule
