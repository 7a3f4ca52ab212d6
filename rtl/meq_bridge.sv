module meq_bridge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 req,
  input  logic                 write,
  input  logic [3:0]           sram,
  input  logic [7:0]           addr,
  input  logic                 upper,
  input  logic [31:0]          wdata,
  input  logic [3:0]           wstrb,
  output logic                 ack,
  output logic [31:0]          rdata,
  input  logic [9:0]           free,
  input  logic [9:0]           claim,
  input  logic                 pending,
  input  logic [63:0]          sram_word,
  output logic [9:0]           host_rsel,
  output logic [9:0]           host_ce,
  output logic                 host_we,
  output logic [7:0]           host_addr,
  output logic [63:0]          host_wdata
);

  logic [9:0]                  select;
  logic [9:0]                  open_now;
  logic                        ready;
  logic                        start;
  logic                        active_q;
  logic                        ack_q;
  logic [31:0]                 rdata_q;
  logic [9:0]                  rsel_q;
  logic                        write_q;
  logic [7:0]                  addr_q;
  logic                        upper_q;
  logic [31:0]                 wdata_q;
  logic [3:0]                  wstrb_q;
  logic                        write_back;
  logic [31:0]                 half_word;
  logic [31:0]                 merged;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      select[k] = sram == 4'(k);
    end
  end

  // read at the start edge, write back at the next one; an SRAM opens when its
  // owner leaves it free at both edges
  assign ready = req & ~ack_q & ~active_q;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      open_now[k] = free[k] & ~(pending & claim[k]);
    end
  end

  assign start = ready & |(select & open_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      active_q <= start;
      if (active_q) begin
        ack_q <= 1'b1;
      end else if (!req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The access is held from the start edge. The request lines may already
  // carry the next access at the write-back edge, once a quarter reset has
  // ended this one. The held select also times the read chain along the SRAM
  // row from a clk_qtr register rather than from the request address.
  always_ff @(posedge clk) begin
    if (start) begin
      rsel_q <= select;
      write_q <= write;
      addr_q <= addr;
      upper_q <= upper;
      wdata_q <= wdata;
      wstrb_q <= wstrb;
    end
  end

  assign host_rsel = rsel_q;

  // the strobed bytes merged into the addressed half
  assign half_word = upper_q ? sram_word[63:32] : sram_word[31:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = wstrb_q[b] ? wdata_q[8*b +: 8] : half_word[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (active_q) begin
      rdata_q <= half_word;
    end
  end

  // A quarter reset that begins between the read and the write-back ends the
  // access with SLVERR, so the write-back is dropped while the reset is active.
  assign write_back = active_q & write_q & rst_n;

  // Each select is formed from its own SRAM's flags, so that the pending flag,
  // which arrives late from clk_core, passes three gates to the SRAM's enable.
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      host_ce[k] = (select[k] & ready & open_now[k]) | (rsel_q[k] & write_back);
    end
  end

  assign host_we = active_q;
  assign host_addr = active_q ? addr_q : addr;
  assign host_wdata = upper_q ? {merged, sram_word[31:0]} : {sram_word[63:32], merged};
  assign ack = ack_q;
  assign rdata = rdata_q;

endmodule
