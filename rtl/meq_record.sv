module meq_record (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold_pending,
  input  logic [3:0][63:0]     hold_data,
  input  logic                 enable,
  input  logic [15:0]          decim,
  input  logic                 start_cmd,
  input  logic [1:0]           release_cmd,
  output logic [15:0]          status,
  output logic [1:0]           full_event,
  output logic                 overflow_event,
  input  logic [7:0]           host_ce,
  input  logic                 host_we,
  input  logic [7:0]           host_addr,
  input  logic [63:0]          host_wdata,
  output logic [1:0]           free,
  output logic [1:0]           claim,
  output logic [7:0]           sram_ce,
  output logic [7:0]           sram_we,
  output logic [7:0][7:0]      sram_addr,
  output logic [7:0][63:0]     sram_wdata
);

  logic                        take;
  logic                        write_group;
  logic                        last;
  logic                        other_full;
  logic                        running_q;
  logic                        bank_q;
  logic [7:0]                  addr_q;
  logic [1:0]                  full_q;
  logic                        overflow_q;
  logic [15:0]                 decim_q;
  logic                        write_valid_q;
  logic                        write_bank_q;
  logic [7:0]                  write_addr_q;
  logic [3:0][63:0]            write_data_q;
  logic [1:0]                  full_event_q;
  logic                        overflow_event_q;

  // groups taken at this edge, one in decim + 1 written
  assign take = hold_pending & enable & running_q & ~start_cmd;
  assign write_group = take & (decim_q == 16'd0);
  assign last = write_group & (addr_q == 8'hff);

  // a release at the same edge counts
  assign other_full = bank_q ? (full_q[0] & ~release_cmd[0]) : (full_q[1] & ~release_cmd[1]);

  // recording state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      bank_q <= 1'b0;
      addr_q <= 8'd0;
      overflow_q <= 1'b0;
      decim_q <= 16'd0;
    end else if (start_cmd) begin
      running_q <= 1'b1;
      bank_q <= 1'b0;
      addr_q <= 8'd0;
      overflow_q <= 1'b0;
      decim_q <= 16'd0;
    end else begin
      if (take) begin
        if (decim_q == 16'd0) begin
          decim_q <= decim;
        end else begin
          decim_q <= decim_q - 16'd1;
        end
      end
      if (write_group) begin
        addr_q <= addr_q + 8'd1;
      end
      if (last) begin
        if (other_full) begin
          running_q <= 1'b0;
          overflow_q <= 1'b1;
        end else begin
          bank_q <= ~bank_q;
        end
      end
    end
  end

  // full flags, set by the last word and cleared by a release
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || start_cmd) begin
        full_q[b] <= 1'b0;
      end else if (last && bank_q == 1'(b)) begin
        full_q[b] <= 1'b1;
      end else if (release_cmd[b]) begin
        full_q[b] <= 1'b0;
      end
    end
  end

  // events for the interrupt register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_event_q <= 2'b00;
      overflow_event_q <= 1'b0;
    end else begin
      full_event_q[0] <= last & ~bank_q;
      full_event_q[1] <= last & bank_q;
      overflow_event_q <= last & other_full;
    end
  end

  // write stage, one edge after the group is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_group;
    end
  end

  always_ff @(posedge clk) begin
    if (write_group) begin
      write_bank_q <= bank_q;
      write_addr_q <= addr_q;
      write_data_q <= hold_data;
    end
  end

  // Banks that the write stage leaves free at this edge, and the bank that a
  // group taken at this edge would write at the next. A bank is free at both
  // edges when it is free and not claimed by a pending group. The pending flag
  // comes from clk_core one cycle ahead of this edge, so it is kept out of
  // these two terms and meets them only at the SRAM selects in the bridge.
  assign free[0] = ~(write_valid_q & ~write_bank_q);
  assign free[1] = ~(write_valid_q & write_bank_q);
  assign claim[0] = enable & running_q & ~start_cmd & (decim_q == 16'd0) & ~bank_q;
  assign claim[1] = enable & running_q & ~start_cmd & (decim_q == 16'd0) & bank_q;

  // SRAM ports. The selects come from the write stage alone, because the host's request
  // depends on pending and arrives late, and the host only opens an SRAM left free.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (write_valid_q && write_bank_q == 1'(k / 4)) begin
        sram_ce[k] = 1'b1;
        sram_we[k] = 1'b1;
        sram_addr[k] = write_addr_q;
        sram_wdata[k] = write_data_q[k % 4];
      end else begin
        sram_ce[k] = host_ce[k];
        sram_we[k] = host_we;
        sram_addr[k] = host_addr;
        sram_wdata[k] = host_wdata;
      end
    end
  end

  assign status = {addr_q, 3'b000, running_q, bank_q, overflow_q, full_q};
  assign full_event = full_event_q;
  assign overflow_event = overflow_event_q;

endmodule
