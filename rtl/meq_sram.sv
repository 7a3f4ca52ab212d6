module meq_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        rsel,
  input  logic [63:0] chain_in,
  output logic [63:0] chain_out
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // host read chain along the SRAM row: this memory's word joins the chain
  // when it is the selected window, so that one 64-bit bus passes the row
  assign chain_out = chain_in | ({64{rsel}} & rdata);

endmodule
