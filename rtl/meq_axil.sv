module meq_axil (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         req_valid,
  output logic         req_write,
  output logic [15:2]  req_addr,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_wstrb,
  input  logic         req_done,
  input  logic [31:0]  req_rdata,
  input  logic         req_slverr
);

  logic                aw_full_q;
  logic [15:2]         aw_addr_q;
  logic                w_full_q;
  logic [31:0]         w_data_q;
  logic [3:0]          w_strb_q;
  logic                ar_full_q;
  logic [15:2]         ar_addr_q;
  logic                write_ready;
  logic                read_ready;
  logic                busy_q;
  logic                busy_write_q;
  logic                bvalid_q;
  logic [1:0]          bresp_q;
  logic                rvalid_q;
  logic [1:0]          rresp_q;
  logic [31:0]         rdata_q;

  // each channel holds one transfer until its response is taken
  assign axi_awready = rst_n & ~aw_full_q;
  assign axi_wready = rst_n & ~w_full_q;
  assign axi_arready = rst_n & ~ar_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full_q <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        aw_full_q <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_full_q <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        w_full_q <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_full_q <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        ar_full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr_q <= axi_awaddr[15:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr_q <= axi_araddr[15:2];
    end
  end

  // one access at a time, a complete write before a read
  assign write_ready = aw_full_q & w_full_q & ~bvalid_q;
  assign read_ready = ar_full_q & ~rvalid_q;
  assign req_valid = busy_q | write_ready | read_ready;
  assign req_write = busy_q ? busy_write_q : write_ready;
  assign req_addr = req_write ? aw_addr_q : ar_addr_q;
  assign req_wdata = w_data_q;
  assign req_wstrb = w_strb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= req_valid & ~req_done;
    end
  end

  always_ff @(posedge clk) begin
    busy_write_q <= req_write;
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
    end else if (req_valid && req_done && req_write) begin
      bvalid_q <= 1'b1;
    end else if (axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else if (req_valid && req_done && !req_write) begin
      rvalid_q <= 1'b1;
    end else if (axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp_q <= 2'b00;
      rresp_q <= 2'b00;
    end else if (req_valid && req_done) begin
      if (req_write) begin
        bresp_q <= {req_slverr, 1'b0};
      end else begin
        rresp_q <= {req_slverr, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_done && !req_write) begin
      rdata_q <= req_rdata;
    end
  end

  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

endmodule
