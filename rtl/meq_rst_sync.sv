module meq_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta_q;
  logic sync_q;

  // both edges of the pin pass two plain flops, because scan flops have no clear
  always_ff @(posedge clk) begin
    meta_q <= rst_n_async;
    sync_q <= meta_q;
  end

  // the pin itself in scan mode
  assign rst_n_sync = scan_mode ? rst_n_async : sync_q;

endmodule
