module meq_lane_cfg (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_sel,
  input  logic               cfg_we,
  input  logic [5:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,
  output logic [4:0]         delay,
  output logic [11:0]        gain,
  output logic [9:0]         offset,
  output logic [23:0]        nco_freq,
  output logic [23:0]        nco_phase,
  output logic               mix_en,
  output logic [3:0]         mu_shift,
  output logic               adapt_en,
  output logic [7:0][11:0]   coef,
  output logic               restart
);

  localparam logic [5:0] ADDR_DELAY = 6'd0;
  localparam logic [5:0] ADDR_TRIM = 6'd1;
  localparam logic [5:0] ADDR_NCO_FREQ = 6'd2;
  localparam logic [5:0] ADDR_NCO_PHASE = 6'd3;
  localparam logic [5:0] ADDR_MIX = 6'd4;
  localparam logic [5:0] ADDR_ADAPT = 6'd5;
  localparam logic [5:0] ADDR_FIR_H0 = 6'd8;
  localparam logic [5:0] ADDR_RESTART = 6'd63;

  logic                      sel_q;
  logic                      we_q;
  logic [5:0]                addr_q;
  logic [25:0]               wdata_q;
  logic                      write;
  logic                      fir_select;
  logic [2:0]                fir_index;
  logic [4:0]                delay_q;
  logic [11:0]               gain_q;
  logic [9:0]                offset_q;
  logic [23:0]               nco_freq_q;
  logic [23:0]               nco_phase_q;
  logic                      mix_en_q;
  logic [3:0]                mu_shift_q;
  logic                      adapt_en_q;
  logic [7:0][11:0]          coef_q;
  logic                      restart_q;
  logic [31:0]               read_value;
  logic [31:0]               rdata_q;

  // bus inputs
  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata[25:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      sel_q <= cfg_sel;
      we_q <= cfg_we;
    end
  end

  assign write = sel_q & we_q;
  assign fir_select = addr_q[5:3] == ADDR_FIR_H0[5:3];
  assign fir_index = addr_q[2:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= 5'd0;
      gain_q <= 12'h800;
      offset_q <= 10'd0;
      nco_freq_q <= 24'd0;
      nco_phase_q <= 24'd0;
      mix_en_q <= 1'b0;
      mu_shift_q <= 4'd8;
      adapt_en_q <= 1'b1;
      coef_q <= {12'h400, 84'd0};
    end else if (write) begin
      case (addr_q)
        ADDR_DELAY: begin
          delay_q <= wdata_q[4:0];
        end
        ADDR_TRIM: begin
          gain_q <= wdata_q[11:0];
          offset_q <= wdata_q[25:16];
        end
        ADDR_NCO_FREQ: begin
          nco_freq_q <= wdata_q[23:0];
        end
        ADDR_NCO_PHASE: begin
          nco_phase_q <= wdata_q[23:0];
        end
        ADDR_MIX: begin
          mix_en_q <= wdata_q[0];
        end
        ADDR_ADAPT: begin
          mu_shift_q <= wdata_q[3:0];
          adapt_en_q <= wdata_q[8];
        end
        default: begin
          if (fir_select) begin
            coef_q[fir_index] <= wdata_q[11:0];
          end
        end
      endcase
    end
  end

  // restart command, one clk_half cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= write && (addr_q == ADDR_RESTART);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (addr_q)
      ADDR_DELAY: begin
        read_value[4:0] = delay_q;
      end
      ADDR_TRIM: begin
        read_value[11:0] = gain_q;
        read_value[25:16] = offset_q;
      end
      ADDR_NCO_FREQ: begin
        read_value[23:0] = nco_freq_q;
      end
      ADDR_NCO_PHASE: begin
        read_value[23:0] = nco_phase_q;
      end
      ADDR_MIX: begin
        read_value[0] = mix_en_q;
      end
      ADDR_ADAPT: begin
        read_value[3:0] = mu_shift_q;
        read_value[8] = adapt_en_q;
      end
      default: begin
        if (fir_select) begin
          read_value[11:0] = coef_q[fir_index];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    rdata_q <= read_value;
  end

  assign cfg_rdata = rdata_q;
  assign delay = delay_q;
  assign gain = gain_q;
  assign offset = offset_q;
  assign nco_freq = nco_freq_q;
  assign nco_phase = nco_phase_q;
  assign mix_en = mix_en_q;
  assign mu_shift = mu_shift_q;
  assign adapt_en = adapt_en_q;
  assign coef = coef_q;
  assign restart = restart_q;

endmodule
