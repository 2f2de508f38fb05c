// Held request check on dcf_regs
module held_request_check #(
  parameter int LANES        = 3,
  parameter int WINDOW       = 3,
  parameter bit HOLD_REQUEST = 1'b1,
  parameter bit FUNCTIONAL   = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_scan_en,

  // Held request, one per copy
  input  logic                        req,
  input  logic [1:0][9:0]             req_addr,
  input  logic [1:0]                  req_write,
  input  logic [1:0][23:0]            req_wdata,

  // Lanes, memories and BIST, shared
  input  logic [LANES-1:0]            lane_fetching,
  input  logic [LANES-1:0]            lane_idle,
  input  logic [LANES-1:0]            lane_dwell_error_set,
  input  logic [LANES-1:0]            mem_ack,
  input  logic [LANES-1:0][15:0]      thr_rdata,
  input  logic [LANES-1:0][127:0]     state_rdata,
  input  logic                        bist_busy,
  input  logic                        bist_done,
  input  logic                        clear_done,
  input  logic [5*LANES-1:0]          bist_fail
);

  localparam int HISTORY = (WINDOW > 4) ? WINDOW - 1 : 3;

  typedef struct packed {
    logic                   ack;
    logic [31:0]            ack_rdata;
    logic                   ack_error;
    logic [LANES-1:0]       lane_enable;
    logic [LANES-1:0][3:0]  lane_shift;
    logic [LANES-1:0][7:0]  lane_min_count;
    logic [LANES-1:0][7:0]  lane_boundary;
    logic [LANES-1:0][15:0] lane_init_var;
    logic [LANES-1:0]       mem_req;
    logic [1:0]             mem_kind;
    logic [9:0]             mem_bin;
    logic [15:0]            mem_wdata;
    logic                   bist_start;
    logic                   clear_start;
    logic [1:0]             state;
    logic                   meta;
    logic                   req_seen;
    logic [1:0]             memory_lane;
    logic [LANES-1:0]       dwell_error;
    logic [9:0]             thr_bin;
    logic [1:0]             thr_lane;
    logic [9:0]             state_bin;
    logic [1:0]             state_lane;
    logic [127:0]           state_data;
  } copy_t;

  copy_t [1:0] copy;

  // Run two copies on the same inputs but the held request
  for (genvar c = 0; c < 2; c++) begin : g_copy
    dcf_regs #(
      .LANES (LANES)
    ) u_regs (
      .clk                  (clk),
      .rst                  (rst),
      .test_scan_en         (test_scan_en),
      .req                  (req),
      .req_addr             (req_addr[c]),
      .req_write            (req_write[c]),
      .req_wdata            (req_wdata[c]),
      .ack                  (copy[c].ack),
      .ack_rdata            (copy[c].ack_rdata),
      .ack_error            (copy[c].ack_error),
      .lane_enable          (copy[c].lane_enable),
      .lane_shift           (copy[c].lane_shift),
      .lane_min_count       (copy[c].lane_min_count),
      .lane_boundary        (copy[c].lane_boundary),
      .lane_init_var        (copy[c].lane_init_var),
      .lane_fetching        (lane_fetching),
      .lane_idle            (lane_idle),
      .lane_dwell_error_set (lane_dwell_error_set),
      .mem_req              (copy[c].mem_req),
      .mem_kind             (copy[c].mem_kind),
      .mem_bin              (copy[c].mem_bin),
      .mem_wdata            (copy[c].mem_wdata),
      .mem_ack              (mem_ack),
      .thr_rdata            (thr_rdata),
      .state_rdata          (state_rdata),
      .bist_start           (copy[c].bist_start),
      .clear_start          (copy[c].clear_start),
      .bist_busy            (bist_busy),
      .bist_done            (bist_done),
      .clear_done           (clear_done),
      .bist_fail            (bist_fail)
    );

    // Gather the internal registers
    assign copy[c].state       = u_regs.state;
    assign copy[c].meta        = u_regs.u_sync_req.meta;
    assign copy[c].req_seen    = u_regs.req_seen;
    assign copy[c].memory_lane = u_regs.memory_lane;
    assign copy[c].dwell_error = u_regs.dwell_error;
    assign copy[c].thr_bin     = u_regs.thr_bin;
    assign copy[c].thr_lane    = u_regs.thr_lane;
    assign copy[c].state_bin   = u_regs.state_bin;
    assign copy[c].state_lane  = u_regs.state_lane;
    assign copy[c].state_data  = u_regs.state_data;
  end

  // Track past values of req
  logic               first = 1'b1;
  logic [HISTORY-1:0] req_history;

  always_ff @(posedge clk) begin
    first       <= 1'b0;
    req_history <= {req_history[HISTORY-2:0], req};
  end

  // Start both copies equal and in reset, outside IDLE, with the history matching the synchronizer
  always_comb begin
    if (first) begin
      assume (rst);
      assume (copy[0] == copy[1]);
      assume (copy[0].state == 2'd0);
      assume (req_history[0] == copy[0].meta);
      assume (req_history[1] == copy[0].req_seen);
    end
  end

  // Keep req high for three cycles once it rises. dcf_apb drops it only after ack has
  // crossed back or after three apb_clk cycles of a core reset, both longer than this.
  logic rose_last, rose_before;

  assign rose_last   = req_history[0] && !req_history[1];
  assign rose_before = req_history[1] && !req_history[2];

  always_comb begin
    if (HOLD_REQUEST && (rose_last || rose_before)) assume (req);
  end

  // Hold scan enable low, as the function constraints do
  always_comb begin
    if (FUNCTIONAL) assume (!test_scan_en);
  end

  // Make the held request equal only once req has been high for the window
  logic settled;

  assign settled = req && &req_history[WINDOW-2:0];

  always_comb begin
    if (settled) begin
      assume (req_addr[0] == req_addr[1]);
      assume (req_write[0] == req_write[1]);
      assume (req_wdata[0] == req_wdata[1]);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (copy[0].ack == copy[1].ack);
    assert (copy[0].ack_rdata == copy[1].ack_rdata);
    assert (copy[0].ack_error == copy[1].ack_error);
    assert (copy[0].lane_enable == copy[1].lane_enable);
    assert (copy[0].lane_shift == copy[1].lane_shift);
    assert (copy[0].lane_min_count == copy[1].lane_min_count);
    assert (copy[0].lane_boundary == copy[1].lane_boundary);
    assert (copy[0].lane_init_var == copy[1].lane_init_var);
    assert (copy[0].mem_req == copy[1].mem_req);
    assert (copy[0].mem_kind == copy[1].mem_kind);
    assert (copy[0].mem_bin == copy[1].mem_bin);
    assert (copy[0].mem_wdata == copy[1].mem_wdata);
    assert (copy[0].bist_start == copy[1].bist_start);
    assert (copy[0].clear_start == copy[1].clear_start);
  end

  // Compare the internal state
  always_comb begin
    assert (copy[0].state == copy[1].state);
    assert (copy[0].meta == copy[1].meta);
    assert (copy[0].req_seen == copy[1].req_seen);
    assert (copy[0].memory_lane == copy[1].memory_lane);
    assert (copy[0].dwell_error == copy[1].dwell_error);
    assert (copy[0].thr_bin == copy[1].thr_bin);
    assert (copy[0].thr_lane == copy[1].thr_lane);
    assert (copy[0].state_bin == copy[1].state_bin);
    assert (copy[0].state_lane == copy[1].state_lane);
    assert (copy[0].state_data == copy[1].state_data);
  end

  // Check the memory lane is in range after reset. A lane index past the last lane reads an
  // undefined word, which may differ between the copies, so induction needs this bound.
  always_comb begin
    if (!first) assert (copy[0].memory_lane < 2'(LANES));
  end

endmodule
