module meq_tapmgr #(
  parameter int NTAPS = meq_pkg::NTAPS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 load_cmd,
  input  logic                 snap_cmd,
  input  logic [3:0]           load_set,
  input  logic [3:0]           snap_slot,
  input  logic [15:0]          interval,
  input  logic                 interval_cmd,
  input  logic                 err_valid,
  output logic [2:0]           status,
  output logic                 load_event,
  output logic                 snap_event,
  output logic [1:0]           tap_addr,
  output logic [7:0]           tap_we,
  output logic [47:0]          tap_wdata,
  output logic                 tap_snap,
  input  logic [7:0][47:0]     tap_rdata,
  input  logic [1:0]           host_ce,
  input  logic                 host_we,
  input  logic [7:0]           host_addr,
  input  logic [63:0]          host_wdata,
  output logic                 free,
  output logic                 preset_ce,
  output logic                 preset_we,
  output logic [7:0]           preset_addr,
  output logic [63:0]          preset_wdata,
  input  logic [63:0]          preset_rdata,
  output logic                 snap_ce,
  output logic                 snap_we,
  output logic [7:0]           snap_addr,
  output logic [63:0]          snap_wdata
);

  // a set of 8 * NTAPS tap words of 48 bits fills 6 * NTAPS SRAM words
  localparam int SET_WORDS = 6 * NTAPS;
  localparam int TAP_WORDS = 8 * NTAPS;
  localparam int PRESET_SETS = 256 / SET_WORDS;
  localparam int SNAP_SLOTS = 12;
  localparam int STEP_BITS = $clog2(TAP_WORDS + 3);

  logic                        host_cmd;
  logic                        reject;
  logic                        accept;
  logic                        auto_start;
  logic                        start;
  logic                        finish;
  logic                        busy_q;
  logic                        snap_q;
  logic                        auto_q;
  logic                        error_q;
  logic [STEP_BITS-1:0]        step_q;
  logic [7:0]                  addr_q;
  logic [2:0]                  lane_q;
  logic [1:0]                  tap_q;
  logic [1:0]                  addr_tap_q;
  logic [47:0]                 left_q;
  logic                        load_read;
  logic                        load_emit;
  logic                        snap_issue;
  logic                        snap_data;
  logic [1:0]                  snap_phase;
  logic                        snap_write;
  logic [47:0]                 load_word;
  logic [47:0]                 snap_word;
  logic [63:0]                 snap_packed;
  logic [1:0]                  tap_addr_q;
  logic [7:0]                  tap_we_q;
  logic [47:0]                 tap_wdata_q;
  logic                        tap_snap_q;
  logic                        load_event_q;
  logic                        snap_event_q;
  logic                        auto_last;
  logic                        auto_count_en;
  logic                        auto_trigger;
  logic [15:0]                 auto_count_q;
  logic [3:0]                  auto_slot_q;
  logic                        auto_req_q;
  logic                        auto_done_q;

  // commands, one at a time
  assign host_cmd = load_cmd | snap_cmd;
  assign reject = (load_cmd & snap_cmd)
                | busy_q
                | (load_cmd & (32'(load_set) >= PRESET_SETS))
                | (snap_cmd & (32'(snap_slot) >= SNAP_SLOTS));
  assign accept = host_cmd & ~reject;

  // a pending automatic snapshot waits for an idle edge without a host command
  assign auto_start = auto_req_q & ~busy_q & ~host_cmd;
  assign start = accept | auto_start;
  assign finish = busy_q & (32'(step_q) == (snap_q ? TAP_WORDS + 2 : TAP_WORDS));

  // the host may open u_preset or u_snap only while no command runs or starts
  assign free = ~busy_q & ~host_cmd & ~auto_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      snap_q <= 1'b0;
      auto_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      snap_q <= ~load_cmd;
      auto_q <= auto_start;
      step_q <= '0;
    end else if (finish) begin
      busy_q <= 1'b0;
    end else if (busy_q) begin
      step_q <= step_q + 1'b1;
    end
  end

  // error flag of the last host command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (host_cmd) begin
      error_q <= reject;
    end
  end

  // preset load, three SRAM words in each four steps and one tap word out per step
  assign load_read = busy_q & ~snap_q & (32'(step_q) < TAP_WORDS) & (step_q[1:0] != 2'd3);
  assign load_emit = busy_q & ~snap_q & (step_q != '0);

  // snapshot, one tap address out per step and its shadow word back three steps later
  assign snap_issue = busy_q & snap_q & (32'(step_q) < TAP_WORDS);
  assign snap_data = busy_q & snap_q & (step_q >= STEP_BITS'(3));
  assign snap_phase = step_q[1:0] + 2'd1;
  assign snap_write = snap_data & (snap_phase != 2'd0);

  // SRAM address of the set or slot
  always_ff @(posedge clk) begin
    if (accept) begin
      if (load_cmd) begin
        addr_q <= 8'(32'(load_set) * SET_WORDS);
      end else begin
        addr_q <= 8'(32'(snap_slot) * SET_WORDS);
      end
    end else if (auto_start) begin
      addr_q <= 8'(32'(auto_slot_q) * SET_WORDS);
    end else if (load_read || snap_write) begin
      addr_q <= addr_q + 8'd1;
    end
  end

  // tap word k = lane * NTAPS + tap
  always_ff @(posedge clk) begin
    if (start) begin
      lane_q <= 3'd0;
      tap_q <= 2'd0;
    end else if (load_emit || snap_data) begin
      if (32'(tap_q) == NTAPS - 1) begin
        tap_q <= 2'd0;
        lane_q <= lane_q + 3'd1;
      end else begin
        tap_q <= tap_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr_tap_q <= 2'd0;
    end else if (snap_issue) begin
      if (32'(addr_tap_q) == NTAPS - 1) begin
        addr_tap_q <= 2'd0;
      end else begin
        addr_tap_q <= addr_tap_q + 2'd1;
      end
    end
  end

  // unpacking, little endian, with the bits left over from the previous SRAM word
  always_comb begin
    case (step_q[1:0])
      2'd1: load_word = preset_rdata[47:0];
      2'd2: load_word = {preset_rdata[31:0], left_q[15:0]};
      2'd3: load_word = {preset_rdata[15:0], left_q[31:0]};
      default: load_word = left_q;
    endcase
  end

  // packing of the shadow words
  assign snap_word = tap_rdata[lane_q];

  always_comb begin
    case (snap_phase)
      2'd1: snap_packed = {snap_word[15:0], left_q};
      2'd2: snap_packed = {snap_word[31:0], left_q[31:0]};
      default: snap_packed = {snap_word, left_q[15:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_emit) begin
      case (step_q[1:0])
        2'd1: left_q[15:0] <= preset_rdata[63:48];
        2'd2: left_q[31:0] <= preset_rdata[63:32];
        2'd3: left_q <= preset_rdata[63:16];
        default: ;
      endcase
    end else if (snap_data) begin
      case (snap_phase)
        2'd0: left_q <= snap_word;
        2'd1: left_q[31:0] <= snap_word[47:16];
        2'd2: left_q[15:0] <= snap_word[47:32];
        default: ;
      endcase
    end
  end

  // tap bus towards the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_we_q <= 8'd0;
      tap_snap_q <= 1'b0;
    end else begin
      tap_we_q <= load_emit ? 8'(1 << lane_q) : 8'd0;
      tap_snap_q <= start & ~load_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (load_emit) begin
      tap_addr_q <= tap_q;
      tap_wdata_q <= load_word;
    end else if (snap_issue) begin
      tap_addr_q <= addr_tap_q;
    end
  end

  // done events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_event_q <= 1'b0;
      snap_event_q <= 1'b0;
    end else begin
      load_event_q <= finish & ~snap_q;
      snap_event_q <= finish & snap_q;
    end
  end

  // automatic snapshots into slots 0 to 11, one per interval of broadcasts
  // Counting stops at the edge at which slot 11 starts, not one edge later,
  // because a request made at that edge would start a thirteenth snapshot.
  assign auto_last = (32'(auto_slot_q) == SNAP_SLOTS) | (auto_start & (32'(auto_slot_q) == SNAP_SLOTS - 1));
  assign auto_count_en = err_valid & (interval != 16'd0) & ~auto_last;
  assign auto_trigger = auto_count_en & (auto_count_q == interval - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || interval_cmd) begin
      auto_count_q <= 16'd0;
      auto_slot_q <= 4'd0;
      auto_req_q <= 1'b0;
      auto_done_q <= 1'b0;
    end else begin
      if (auto_trigger) begin
        auto_count_q <= 16'd0;
      end else if (auto_count_en) begin
        auto_count_q <= auto_count_q + 16'd1;
      end
      if (auto_trigger) begin
        auto_req_q <= 1'b1;
      end else if (auto_start) begin
        auto_req_q <= 1'b0;
      end
      if (auto_start) begin
        auto_slot_q <= auto_slot_q + 4'd1;
      end
      if (finish && auto_q && 32'(auto_slot_q) == SNAP_SLOTS) begin
        auto_done_q <= 1'b1;
      end
    end
  end

  // SRAM ports, the host only where the tap manager leaves them free
  assign preset_ce = load_read | host_ce[0];
  assign preset_we = ~load_read & host_we;
  assign preset_addr = load_read ? addr_q : host_addr;
  assign preset_wdata = host_wdata;

  assign snap_ce = snap_write | host_ce[1];
  assign snap_we = snap_write | host_we;
  assign snap_addr = snap_write ? addr_q : host_addr;
  assign snap_wdata = snap_write ? snap_packed : host_wdata;

  assign status = {auto_done_q, error_q, busy_q};
  assign load_event = load_event_q;
  assign snap_event = snap_event_q;
  assign tap_addr = tap_addr_q;
  assign tap_we = tap_we_q;
  assign tap_wdata = tap_wdata_q;
  assign tap_snap = tap_snap_q;

endmodule
