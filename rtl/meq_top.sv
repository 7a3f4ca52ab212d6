module meq_top #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic [7:0]   pb_valid,
  input  logic [79:0]  pb_data,
  output logic [7:0]   pb_ready,
  output logic [63:0]  eq_data,
  output logic         eq_valid,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // twelve snapshots of 8 x 4 x NTAPS taps must fit one 256-word SRAM
  if (NTAPS < 2 || NTAPS > 3) begin : g_bad_ntaps
    $error("meq_top: NTAPS must be 2 or 3");
  end

  logic                clk_core_g;
  logic                clk_half;
  logic                clk_qtr;
  logic                half_next;
  logic                qtr_next;
  logic                core_sync_n;
  logic                half_sync_n;
  logic                qtr_sync_n;
  logic                core_rst_n_q;
  logic                half_rst_n_q;
  logic                qtr_rst_n_q;
  logic [7:0]          ps_valid;
  logic [7:0][95:0]    ps_data;
  logic                err_valid;
  logic [47:0]         err_data;
  logic [15:0]         err_count;
  logic [7:0]          cfg_sel;
  logic                cfg_we;
  logic [5:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [7:0][31:0]    cfg_rdata;
  logic [1:0]          tap_addr;
  logic [7:0]          tap_we;
  logic [47:0]         tap_wdata;
  logic                tap_snap;
  logic [7:0][47:0]    tap_rdata;
  logic                ret_valid;
  logic [63:0]         ret_data;
  logic                mismatch;
  logic                hold_pending;
  logic [3:0][63:0]    hold_data;
  logic                restart;
  logic [1:0]          err_mode;
  logic                err_adapt_en;
  logic [15:0]         err_radius;
  logic [15:0]         err_level;
  logic [15:0]         err_switch;
  logic                rec_enable;
  logic [15:0]         rec_decim;
  logic                rec_start;
  logic [1:0]          rec_release;
  logic [15:0]         rec_status;
  logic [1:0]          rec_full_event;
  logic                rec_overflow_event;
  logic [1:0]          rec_free;
  logic [1:0]          rec_claim;
  logic                load_cmd;
  logic                snap_cmd;
  logic [3:0]          load_set;
  logic [3:0]          snap_slot;
  logic [15:0]         snap_interval;
  logic                interval_cmd;
  logic [2:0]          tap_status;
  logic                load_event;
  logic                snap_event;
  logic                tap_free;
  logic                req_valid;
  logic                req_write;
  logic [15:2]         req_addr;
  logic [31:0]         req_wdata;
  logic [3:0]          req_wstrb;
  logic                req_done;
  logic [31:0]         req_rdata;
  logic                req_slverr;
  logic                br_req;
  logic                br_ack;
  logic [31:0]         br_rdata;
  logic [9:0]          host_free;
  logic [9:0]          host_claim;
  logic [9:0]          host_ce;
  logic                host_we;
  logic [7:0]          host_addr;
  logic [63:0]         host_wdata;
  logic [9:0]          host_rsel;
  logic [10:0][63:0]   host_chain;
  logic                preset_ce;
  logic                preset_we;
  logic [7:0]          preset_addr;
  logic [63:0]         preset_wdata;
  logic [63:0]         preset_rdata;
  logic                snap_ce;
  logic                snap_we;
  logic [7:0]          snap_addr;
  logic [63:0]         snap_wdata;
  logic [63:0]         snap_rdata;
  logic [7:0]          rec_ce;
  logic [7:0]          rec_we;
  logic [7:0][7:0]     rec_addr;
  logic [7:0][63:0]    rec_wdata;

  // clocks
  meq_clkgen u_clkgen (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .div_sync   (div_sync),
    .clk_core_g (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .half_next  (half_next),
    .qtr_next   (qtr_next)
  );

  // reset synchronizers
  meq_rst_sync u_rst_core (
    .clk         (clk_core_g),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_sync_n)
  );

  meq_rst_sync u_rst_half (
    .clk         (clk_half),
    .rst_n_async (rst_half_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (half_sync_n)
  );

  meq_rst_sync u_rst_qtr (
    .clk         (clk_qtr),
    .rst_n_async (rst_qtr_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (qtr_sync_n)
  );

  // reset distribution stage; each lane registers its reset pins once more
  always_ff @(posedge clk_core_g) begin
    core_rst_n_q <= core_sync_n;
  end

  always_ff @(posedge clk_half) begin
    half_rst_n_q <= half_sync_n;
  end

  always_ff @(posedge clk_qtr) begin
    qtr_rst_n_q <= qtr_sync_n;
  end

  // lanes, west to east
  meq_lane u_lane0 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[0]),
    .pb_data    (pb_data[9:0]),
    .pb_ready   (pb_ready[0]),
    .ps_valid   (ps_valid[0]),
    .ps_data    (ps_data[0]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[0]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  meq_lane u_lane1 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[1]),
    .pb_data    (pb_data[19:10]),
    .pb_ready   (pb_ready[1]),
    .ps_valid   (ps_valid[1]),
    .ps_data    (ps_data[1]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[1]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  meq_lane u_lane2 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[2]),
    .pb_data    (pb_data[29:20]),
    .pb_ready   (pb_ready[2]),
    .ps_valid   (ps_valid[2]),
    .ps_data    (ps_data[2]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[2]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  meq_lane u_lane3 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[3]),
    .pb_data    (pb_data[39:30]),
    .pb_ready   (pb_ready[3]),
    .ps_valid   (ps_valid[3]),
    .ps_data    (ps_data[3]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[3]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  meq_lane u_lane4 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[4]),
    .pb_data    (pb_data[49:40]),
    .pb_ready   (pb_ready[4]),
    .ps_valid   (ps_valid[4]),
    .ps_data    (ps_data[4]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[4]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[4]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[4]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  meq_lane u_lane5 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[5]),
    .pb_data    (pb_data[59:50]),
    .pb_ready   (pb_ready[5]),
    .ps_valid   (ps_valid[5]),
    .ps_data    (ps_data[5]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[5]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[5]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[5]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  meq_lane u_lane6 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[6]),
    .pb_data    (pb_data[69:60]),
    .pb_ready   (pb_ready[6]),
    .ps_valid   (ps_valid[6]),
    .ps_data    (ps_data[6]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[6]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[6]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[6]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  meq_lane u_lane7 (
    .clk_core   (clk_core_g),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .rst_core_n (core_rst_n_q),
    .rst_half_n (half_rst_n_q),
    .rst_qtr_n  (qtr_rst_n_q),
    .pb_valid   (pb_valid[7]),
    .pb_data    (pb_data[79:70]),
    .pb_ready   (pb_ready[7]),
    .ps_valid   (ps_valid[7]),
    .ps_data    (ps_data[7]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .cfg_sel    (cfg_sel[7]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[7]),
    .tap_addr   (tap_addr),
    .tap_we     (tap_we[7]),
    .tap_wdata  (tap_wdata),
    .tap_snap   (tap_snap),
    .tap_rdata  (tap_rdata[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // top scan chains are stitched after synthesis
  assign scan_out[35:32] = 4'b0000;

  // partial-sum tree, output and record packing
  meq_combine u_combine (
    .clk          (clk_core_g),
    .rst_n        (core_rst_n_q),
    .half_next    (half_next),
    .qtr_next     (qtr_next),
    .restart_cmd  (restart),
    .ps_valid     (ps_valid),
    .ps_data      (ps_data),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .mismatch     (mismatch),
    .hold_pending (hold_pending),
    .hold_data    (hold_data)
  );

  // error unit
  meq_error u_error (
    .clk          (clk_qtr),
    .clk_core     (clk_core_g),
    .qtr_next     (qtr_next),
    .rst_n        (qtr_rst_n_q),
    .in_valid     (ret_valid),
    .in_data      (ret_data),
    .mode         (err_mode),
    .adapt_en     (err_adapt_en),
    .radius       (err_radius),
    .level        (err_level),
    .switch_count (err_switch),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .err_count    (err_count)
  );

  // recorder
  meq_record u_record (
    .clk            (clk_qtr),
    .rst_n          (qtr_rst_n_q),
    .hold_pending   (hold_pending),
    .hold_data      (hold_data),
    .enable         (rec_enable),
    .decim          (rec_decim),
    .start_cmd      (rec_start),
    .release_cmd    (rec_release),
    .status         (rec_status),
    .full_event     (rec_full_event),
    .overflow_event (rec_overflow_event),
    .host_ce        (host_ce[9:2]),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .free           (rec_free),
    .claim          (rec_claim),
    .sram_ce        (rec_ce),
    .sram_we        (rec_we),
    .sram_addr      (rec_addr),
    .sram_wdata     (rec_wdata)
  );

  // tap manager
  meq_tapmgr #(
    .NTAPS (NTAPS)
  ) u_tapmgr (
    .clk           (clk_qtr),
    .rst_n         (qtr_rst_n_q),
    .load_cmd      (load_cmd),
    .snap_cmd      (snap_cmd),
    .load_set      (load_set),
    .snap_slot     (snap_slot),
    .interval      (snap_interval),
    .interval_cmd  (interval_cmd),
    .err_valid     (err_valid),
    .status        (tap_status),
    .load_event    (load_event),
    .snap_event    (snap_event),
    .tap_addr      (tap_addr),
    .tap_we        (tap_we),
    .tap_wdata     (tap_wdata),
    .tap_snap      (tap_snap),
    .tap_rdata     (tap_rdata),
    .host_ce       (host_ce[1:0]),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .free          (tap_free),
    .preset_ce     (preset_ce),
    .preset_we     (preset_we),
    .preset_addr   (preset_addr),
    .preset_wdata  (preset_wdata),
    .preset_rdata  (preset_rdata),
    .snap_ce       (snap_ce),
    .snap_we       (snap_we),
    .snap_addr     (snap_addr),
    .snap_wdata    (snap_wdata)
  );

  // AXI4-Lite slave and register file
  meq_axil u_axil (
    .clk         (clk_half),
    .rst_n       (half_rst_n_q),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_done    (req_done),
    .req_rdata   (req_rdata),
    .req_slverr  (req_slverr)
  );

  meq_regs #(
    .NTAPS (NTAPS)
  ) u_regs (
    .clk                (clk_half),
    .rst_n              (half_rst_n_q),
    .qtr_next           (qtr_next),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_done           (req_done),
    .req_rdata          (req_rdata),
    .req_slverr         (req_slverr),
    .core_rst_n         (core_rst_n_q),
    .qtr_rst_n          (qtr_rst_n_q),
    .mismatch           (mismatch),
    .err_count          (err_count),
    .rec_status         (rec_status),
    .tap_status         (tap_status),
    .rec_full_event     (rec_full_event),
    .rec_overflow_event (rec_overflow_event),
    .load_event         (load_event),
    .snap_event         (snap_event),
    .restart            (restart),
    .err_mode           (err_mode),
    .err_adapt_en       (err_adapt_en),
    .err_radius         (err_radius),
    .err_level          (err_level),
    .err_switch         (err_switch),
    .rec_enable         (rec_enable),
    .rec_decim          (rec_decim),
    .rec_start          (rec_start),
    .rec_release        (rec_release),
    .load_cmd           (load_cmd),
    .snap_cmd           (snap_cmd),
    .load_set           (load_set),
    .snap_slot          (snap_slot),
    .snap_interval      (snap_interval),
    .interval_cmd       (interval_cmd),
    .cfg_sel            (cfg_sel),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .br_req             (br_req),
    .br_ack             (br_ack),
    .br_rdata           (br_rdata),
    .irq                (axi_irq)
  );

  // SRAM window bridge, windows 0 preset, 1 snapshot, 2 to 5 bank A and 6 to 9 bank B
  assign host_free = {{4{rec_free[1]}}, {4{rec_free[0]}}, tap_free, tap_free};
  assign host_claim = {{4{rec_claim[1]}}, {4{rec_claim[0]}}, 2'b00};

  meq_bridge u_bridge (
    .clk        (clk_qtr),
    .rst_n      (qtr_rst_n_q),
    .req        (br_req),
    .write      (req_write),
    .sram       (req_addr[14:11]),
    .addr       (req_addr[10:3]),
    .upper      (req_addr[2]),
    .wdata      (req_wdata),
    .wstrb      (req_wstrb),
    .ack        (br_ack),
    .rdata      (br_rdata),
    .free       (host_free),
    .claim      (host_claim),
    .pending    (hold_pending),
    .sram_word  (host_chain[0]),
    .host_rsel  (host_rsel),
    .host_ce    (host_ce),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata)
  );

  // memories, all on clk_qtr; the host read chain runs from the east end of
  // the SRAM row to the west, where the bridge sits
  assign host_chain[10] = '0;

  meq_sram u_preset (
    .clk       (clk_qtr),
    .ce        (preset_ce),
    .we        (preset_we),
    .addr      (preset_addr),
    .wdata     (preset_wdata),
    .rdata     (preset_rdata),
    .rsel      (host_rsel[0]),
    .chain_in  (host_chain[1]),
    .chain_out (host_chain[0])
  );

  meq_sram u_snap (
    .clk       (clk_qtr),
    .ce        (snap_ce),
    .we        (snap_we),
    .addr      (snap_addr),
    .wdata     (snap_wdata),
    .rdata     (snap_rdata),
    .rsel      (host_rsel[1]),
    .chain_in  (host_chain[2]),
    .chain_out (host_chain[1])
  );

  meq_sram u_rec_a0 (
    .clk       (clk_qtr),
    .ce        (rec_ce[0]),
    .we        (rec_we[0]),
    .addr      (rec_addr[0]),
    .wdata     (rec_wdata[0]),
    .rdata     (),
    .rsel      (host_rsel[2]),
    .chain_in  (host_chain[3]),
    .chain_out (host_chain[2])
  );

  meq_sram u_rec_a1 (
    .clk       (clk_qtr),
    .ce        (rec_ce[1]),
    .we        (rec_we[1]),
    .addr      (rec_addr[1]),
    .wdata     (rec_wdata[1]),
    .rdata     (),
    .rsel      (host_rsel[3]),
    .chain_in  (host_chain[5]),
    .chain_out (host_chain[4])
  );

  meq_sram u_rec_a2 (
    .clk       (clk_qtr),
    .ce        (rec_ce[2]),
    .we        (rec_we[2]),
    .addr      (rec_addr[2]),
    .wdata     (rec_wdata[2]),
    .rdata     (),
    .rsel      (host_rsel[4]),
    .chain_in  (host_chain[7]),
    .chain_out (host_chain[6])
  );

  meq_sram u_rec_a3 (
    .clk       (clk_qtr),
    .ce        (rec_ce[3]),
    .we        (rec_we[3]),
    .addr      (rec_addr[3]),
    .wdata     (rec_wdata[3]),
    .rdata     (),
    .rsel      (host_rsel[5]),
    .chain_in  (host_chain[9]),
    .chain_out (host_chain[8])
  );

  meq_sram u_rec_b0 (
    .clk       (clk_qtr),
    .ce        (rec_ce[4]),
    .we        (rec_we[4]),
    .addr      (rec_addr[4]),
    .wdata     (rec_wdata[4]),
    .rdata     (),
    .rsel      (host_rsel[6]),
    .chain_in  (host_chain[4]),
    .chain_out (host_chain[3])
  );

  meq_sram u_rec_b1 (
    .clk       (clk_qtr),
    .ce        (rec_ce[5]),
    .we        (rec_we[5]),
    .addr      (rec_addr[5]),
    .wdata     (rec_wdata[5]),
    .rdata     (),
    .rsel      (host_rsel[7]),
    .chain_in  (host_chain[6]),
    .chain_out (host_chain[5])
  );

  meq_sram u_rec_b2 (
    .clk       (clk_qtr),
    .ce        (rec_ce[6]),
    .we        (rec_we[6]),
    .addr      (rec_addr[6]),
    .wdata     (rec_wdata[6]),
    .rdata     (),
    .rsel      (host_rsel[8]),
    .chain_in  (host_chain[8]),
    .chain_out (host_chain[7])
  );

  meq_sram u_rec_b3 (
    .clk       (clk_qtr),
    .ce        (rec_ce[7]),
    .we        (rec_we[7]),
    .addr      (rec_addr[7]),
    .wdata     (rec_wdata[7]),
    .rdata     (),
    .rsel      (host_rsel[9]),
    .chain_in  (host_chain[10]),
    .chain_out (host_chain[9])
  );

endmodule
