module meq_regs #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 qtr_next,
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [15:2]          req_addr,
  input  logic [31:0]          req_wdata,
  output logic                 req_done,
  output logic [31:0]          req_rdata,
  output logic                 req_slverr,
  input  logic                 core_rst_n,
  input  logic                 qtr_rst_n,
  input  logic                 mismatch,
  input  logic [15:0]          err_count,
  input  logic [15:0]          rec_status,
  input  logic [2:0]           tap_status,
  input  logic [1:0]           rec_full_event,
  input  logic                 rec_overflow_event,
  input  logic                 load_event,
  input  logic                 snap_event,
  output logic                 restart,
  output logic [1:0]           err_mode,
  output logic                 err_adapt_en,
  output logic [15:0]          err_radius,
  output logic [15:0]          err_level,
  output logic [15:0]          err_switch,
  output logic                 rec_enable,
  output logic [15:0]          rec_decim,
  output logic                 rec_start,
  output logic [1:0]           rec_release,
  output logic                 load_cmd,
  output logic                 snap_cmd,
  output logic [3:0]           load_set,
  output logic [3:0]           snap_slot,
  output logic [15:0]          snap_interval,
  output logic                 interval_cmd,
  output logic [7:0]           cfg_sel,
  output logic                 cfg_we,
  output logic [5:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic [7:0][31:0]     cfg_rdata,
  output logic                 br_req,
  input  logic                 br_ack,
  input  logic [31:0]          br_rdata,
  output logic                 irq
);

  localparam logic [4:0] ADDR_ID = 5'd0;
  localparam logic [4:0] ADDR_CTRL = 5'd1;
  localparam logic [4:0] ADDR_STATUS = 5'd2;
  localparam logic [4:0] ADDR_IRQ_STATUS = 5'd3;
  localparam logic [4:0] ADDR_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] ADDR_ERR_CTRL = 5'd8;
  localparam logic [4:0] ADDR_ERR_RADIUS = 5'd9;
  localparam logic [4:0] ADDR_ERR_LEVEL = 5'd10;
  localparam logic [4:0] ADDR_ERR_SWITCH = 5'd11;
  localparam logic [4:0] ADDR_ERR_COUNT = 5'd12;
  localparam logic [4:0] ADDR_REC_CTRL = 5'd16;
  localparam logic [4:0] ADDR_REC_DECIM = 5'd17;
  localparam logic [4:0] ADDR_REC_STATUS = 5'd18;
  localparam logic [4:0] ADDR_REC_RELEASE = 5'd19;
  localparam logic [4:0] ADDR_TAP_CTRL = 5'd24;
  localparam logic [4:0] ADDR_TAP_STATUS = 5'd25;
  localparam logic [4:0] ADDR_SNAP_INTERVAL = 5'd26;
  localparam logic [31:0] ID_VALUE = 32'h4d45_0001 + (32'(NTAPS) << 8);

  logic [4:0]                  word;
  logic                        reg_space;
  logic                        lane_space;
  logic                        window_space;
  logic                        reg_hit;
  logic [31:0]                 reg_value;
  logic                        reg_write;
  logic                        lane_access;
  logic                        restart_write;
  logic [1:0]                  lane_count_q;
  logic                        br_req_q;
  logic [1:0]                  br_hold_q;
  logic [7:0]                  cfg_sel_q;
  logic                        cfg_we_q;
  logic [5:0]                  cfg_addr_q;
  logic [31:0]                 cfg_wdata_q;
  logic                        restart_q;
  logic [5:0]                  irq_status_q;
  logic [5:0]                  irq_enable_q;
  logic [5:0]                  irq_event;
  logic                        mismatch_seen_q;
  logic                        irq_q;
  logic [1:0]                  err_mode_q;
  logic                        err_adapt_en_q;
  logic [15:0]                 err_radius_q;
  logic [15:0]                 err_level_q;
  logic [15:0]                 err_switch_q;
  logic                        rec_enable_q;
  logic [15:0]                 rec_decim_q;
  logic [15:0]                 snap_interval_q;
  logic [3:0]                  load_set_q;
  logic [3:0]                  snap_slot_q;
  logic                        rec_start_q;
  logic [1:0]                  rec_release_q;
  logic                        load_cmd_q;
  logic                        snap_cmd_q;
  logic                        interval_cmd_q;
  logic                        qtr_command;
  logic                        qtr_refused;

  // address spaces
  assign word = req_addr[6:2];
  assign reg_space = req_addr[15:7] == 9'd0;
  assign lane_space = (req_addr[15:12] == 4'h1) & (~req_addr[11] | (req_addr[10:8] == 3'd0));
  assign window_space = req_addr[15] & (req_addr[14:11] <= 4'd9);

  // register read values
  always_comb begin
    reg_hit = 1'b1;
    reg_value = '0;
    case (word)
      ADDR_ID: reg_value = ID_VALUE;
      ADDR_CTRL, ADDR_REC_RELEASE, ADDR_TAP_CTRL: reg_value = '0;
      ADDR_STATUS: reg_value[2:0] = {~qtr_rst_n, ~core_rst_n, mismatch};
      ADDR_IRQ_STATUS: reg_value[5:0] = irq_status_q;
      ADDR_IRQ_ENABLE: reg_value[5:0] = irq_enable_q;
      ADDR_ERR_CTRL: reg_value[4:0] = {err_adapt_en_q, 2'b00, err_mode_q};
      ADDR_ERR_RADIUS: reg_value[15:0] = err_radius_q;
      ADDR_ERR_LEVEL: reg_value[15:0] = err_level_q;
      ADDR_ERR_SWITCH: reg_value[15:0] = err_switch_q;
      ADDR_ERR_COUNT: reg_value[15:0] = err_count;
      ADDR_REC_CTRL: reg_value[0] = rec_enable_q;
      ADDR_REC_DECIM: reg_value[15:0] = rec_decim_q;
      ADDR_REC_STATUS: reg_value[15:0] = rec_status;
      ADDR_TAP_STATUS: reg_value[2:0] = tap_status;
      ADDR_SNAP_INTERVAL: reg_value[15:0] = snap_interval_q;
      default: reg_hit = 1'b0;
    endcase
  end

  // completion
  // Registers complete at once, lane reads after the cfg bus round trip, and SRAM windows on
  // the bridge acknowledge, or at once with SLVERR while the quarter domain is in reset.
  always_comb begin
    req_done = 1'b0;
    req_slverr = 1'b1;
    req_rdata = '0;
    if (reg_space) begin
      req_done = 1'b1;
      req_slverr = ~reg_hit | qtr_refused;
      req_rdata = reg_value;
    end else if (lane_space) begin
      req_done = req_write | (lane_count_q == 2'd3);
      req_slverr = 1'b0;
      req_rdata = cfg_rdata[req_addr[10:8]];
    end else if (window_space) begin
      req_done = (br_req_q & br_ack) | ~qtr_rst_n;
      req_slverr = ~(br_req_q & br_ack);
      if (br_req_q && br_ack) begin
        req_rdata = br_rdata;
      end
    end else begin
      req_done = 1'b1;
    end
  end

  // A command for the quarter domain while it is in reset is refused with SLVERR, so that no
  // command is taken while the logic behind it cannot act on it.
  assign qtr_command = (word == ADDR_REC_CTRL) | (word == ADDR_REC_RELEASE) | (word == ADDR_TAP_CTRL) | (word == ADDR_SNAP_INTERVAL);
  assign qtr_refused = req_write & qtr_command & ~qtr_rst_n;

  // register writes ignore the strobes
  assign reg_write = req_valid & req_write & reg_space & ~qtr_refused;
  assign restart_write = reg_write & (word == ADDR_CTRL) & req_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_q <= 6'd0;
      err_mode_q <= 2'd0;
      err_adapt_en_q <= 1'b0;
      err_radius_q <= 16'd0;
      err_level_q <= 16'd0;
      err_switch_q <= 16'd0;
      rec_enable_q <= 1'b0;
      rec_decim_q <= 16'd0;
      snap_interval_q <= 16'd0;
    end else if (reg_write) begin
      case (word)
        ADDR_IRQ_ENABLE: irq_enable_q <= req_wdata[5:0];
        ADDR_ERR_CTRL: begin
          err_mode_q <= req_wdata[1:0];
          err_adapt_en_q <= req_wdata[4];
        end
        ADDR_ERR_RADIUS: err_radius_q <= req_wdata[15:0];
        ADDR_ERR_LEVEL: err_level_q <= req_wdata[15:0];
        ADDR_ERR_SWITCH: err_switch_q <= req_wdata[15:0];
        ADDR_REC_CTRL: rec_enable_q <= req_wdata[0];
        ADDR_REC_DECIM: rec_decim_q <= req_wdata[15:0];
        ADDR_SNAP_INTERVAL: snap_interval_q <= req_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write && word == ADDR_TAP_CTRL) begin
      load_set_q <= req_wdata[11:8];
      snap_slot_q <= req_wdata[19:16];
    end
  end

  // clk_qtr commands, held until the next clk_half edge that is also a clk_qtr edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_start_q <= 1'b0;
      rec_release_q <= 2'b00;
      load_cmd_q <= 1'b0;
      snap_cmd_q <= 1'b0;
      interval_cmd_q <= 1'b0;
    end else begin
      rec_start_q <= (reg_write & (word == ADDR_REC_CTRL) & req_wdata[1]) | (rec_start_q & ~qtr_next);
      rec_release_q <= ({2{reg_write & (word == ADDR_REC_RELEASE)}} & req_wdata[1:0]) | (rec_release_q & ~{2{qtr_next}});
      load_cmd_q <= (reg_write & (word == ADDR_TAP_CTRL) & req_wdata[0]) | (load_cmd_q & ~qtr_next);
      snap_cmd_q <= (reg_write & (word == ADDR_TAP_CTRL) & req_wdata[1]) | (snap_cmd_q & ~qtr_next);
      interval_cmd_q <= (reg_write & (word == ADDR_SNAP_INTERVAL)) | (interval_cmd_q & ~qtr_next);
    end
  end

  // clk_core restart, one clk_half cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart_write;
    end
  end

  // lane configuration bus
  assign lane_access = req_valid & lane_space & (lane_count_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count_q <= 2'd0;
    end else if (lane_count_q != 2'd0) begin
      lane_count_q <= lane_count_q + 2'd1;
    end else if (lane_access && !req_write) begin
      lane_count_q <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel_q <= 8'd0;
      cfg_we_q <= 1'b0;
    end else if (lane_access) begin
      cfg_sel_q <= req_addr[11] ? 8'hff : 8'(1 << req_addr[10:8]);
      cfg_we_q <= req_write;
    end else if (restart_write) begin
      cfg_sel_q <= 8'hff;
      cfg_we_q <= 1'b1;
    end else begin
      cfg_sel_q <= 8'd0;
      cfg_we_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_access) begin
      cfg_addr_q <= req_addr[7:2];
      cfg_wdata_q <= req_wdata;
    end else if (restart_write) begin
      cfg_addr_q <= 6'd63;
    end
  end

  // SRAM window request, held low after a half reset for two clk_qtr cycles and until ack falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_hold_q <= 2'd3;
    end else if (br_hold_q != 2'd0) begin
      br_hold_q <= br_hold_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_req_q <= 1'b0;
    end else if (br_req_q) begin
      br_req_q <= ~br_ack & qtr_rst_n;
    end else begin
      br_req_q <= req_valid & window_space & qtr_rst_n & (br_hold_q == 2'd0) & ~br_ack;
    end
  end

  // mismatch edge, none for a mismatch already present when the half reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_seen_q <= 1'b1;
    end else begin
      mismatch_seen_q <= mismatch;
    end
  end

  // interrupt events, each clk_qtr pulse taken at the first clk_half edge inside it
  assign irq_event[0] = rec_full_event[0] & ~qtr_next;
  assign irq_event[1] = rec_full_event[1] & ~qtr_next;
  assign irq_event[2] = rec_overflow_event & ~qtr_next;
  assign irq_event[3] = load_event & ~qtr_next;
  assign irq_event[4] = snap_event & ~qtr_next;
  assign irq_event[5] = mismatch & ~mismatch_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= 6'd0;
    end else if (reg_write && word == ADDR_IRQ_STATUS) begin
      irq_status_q <= (irq_status_q & ~req_wdata[5:0]) | irq_event;
    end else begin
      irq_status_q <= irq_status_q | irq_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign restart = restart_q;
  assign err_mode = err_mode_q;
  assign err_adapt_en = err_adapt_en_q;
  assign err_radius = err_radius_q;
  assign err_level = err_level_q;
  assign err_switch = err_switch_q;
  assign rec_enable = rec_enable_q;
  assign rec_decim = rec_decim_q;
  assign rec_start = rec_start_q;
  assign rec_release = rec_release_q;
  assign load_cmd = load_cmd_q;
  assign snap_cmd = snap_cmd_q;
  assign load_set = load_set_q;
  assign snap_slot = snap_slot_q;
  assign snap_interval = snap_interval_q;
  assign interval_cmd = interval_cmd_q;
  assign cfg_sel = cfg_sel_q;
  assign cfg_we = cfg_we_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign br_req = br_req_q;
  assign irq = irq_q;

endmodule
