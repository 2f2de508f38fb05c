// Core-domain registers and core side of the register crossing
module dcf_regs #(
  parameter int LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_scan_en,

  // Crossing from the APB side
  input  logic                     req,
  input  logic [9:0]               req_addr,
  input  logic                     req_write,
  input  logic [23:0]              req_wdata,
  output logic                     ack,
  output logic [31:0]              ack_rdata,
  output logic                     ack_error,

  // Lane settings and status
  output logic [LANES-1:0]         lane_enable,
  output logic [LANES-1:0][3:0]    lane_shift,
  output logic [LANES-1:0][7:0]    lane_min_count,
  output logic [LANES-1:0][7:0]    lane_boundary,
  output logic [LANES-1:0][15:0]   lane_init_var,
  input  logic [LANES-1:0]         lane_fetching,
  input  logic [LANES-1:0]         lane_idle,
  input  logic [LANES-1:0]         lane_dwell_error_set,

  // Lane memory access
  output logic [LANES-1:0]         mem_req,
  output logic [1:0]               mem_kind,
  output logic [9:0]               mem_bin,
  output logic [15:0]              mem_wdata,
  input  logic [LANES-1:0]         mem_ack,
  input  logic [LANES-1:0][15:0]   thr_rdata,
  input  logic [LANES-1:0][127:0]  state_rdata,

  // Memory BIST
  output logic                     bist_start,
  output logic                     clear_start,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     clear_done,
  input  logic [5*LANES-1:0]       bist_fail
);

  // Word addresses
  localparam logic [9:0] ADDR_LANE_ENABLE  = 10'h000;
  localparam logic [9:0] ADDR_LANE_STATUS  = 10'h001;
  localparam logic [9:0] ADDR_DWELL_ERROR  = 10'h002;
  localparam logic [9:0] ADDR_TEST_CONTROL = 10'h003;
  localparam logic [9:0] ADDR_TEST_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_BIST_FAIL    = 10'h005;
  localparam logic [9:0] ADDR_ID           = 10'h007;
  localparam logic [9:0] ADDR_LANE_CONFIG  = 10'h008;
  localparam logic [9:0] ADDR_INIT_VAR     = 10'h009;
  localparam logic [9:0] ADDR_THR_INDEX    = 10'h040;
  localparam logic [9:0] ADDR_THR_DATA     = 10'h041;
  localparam logic [9:0] ADDR_STATE_INDEX  = 10'h044;
  localparam logic [9:0] ADDR_STATE_DATA   = 10'h045;

  localparam logic [1:0] KIND_THR_WRITE = 2'd0;
  localparam logic [1:0] KIND_THR_READ  = 2'd1;
  localparam logic [1:0] KIND_STATE     = 2'd2;

  typedef enum logic [1:0] {
    WAIT_REQ_LOW,
    IDLE,
    MEMORY,
    DONE
  } state_t;

  state_t                   state;
  logic                     req_seen;
  logic [LANES-1:0][19:0]   lane_config;
  logic [LANES-1:0]         dwell_error;
  logic [9:0]               thr_bin;
  logic [1:0]               thr_lane;
  logic [9:0]               state_bin;
  logic [1:0]               state_lane;
  logic [127:0]             state_data;

  dcf_sync u_sync_req (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_seen)
  );

  // Decode the held request
  logic                     access, bad;
  logic [31:0]              read_value;
  logic                     write_enable, write_dwell, write_thr_index, write_state_index;
  logic [LANES-1:0]         write_config, write_init;
  logic                     start_memory;
  logic [1:0]               start_kind;
  logic [1:0]               start_lane;
  logic                     start_bist, start_clear;
  logic                     lanes_ready;
  logic [1:0]               wdata_lane;

  assign access      = state == IDLE && req_seen;
  assign lanes_ready = &lane_idle && !bist_busy;
  assign wdata_lane  = req_wdata[17:16];

  always_comb begin
    bad               = 1'b0;
    read_value        = '0;
    write_enable      = 1'b0;
    write_dwell       = 1'b0;
    write_thr_index   = 1'b0;
    write_state_index = 1'b0;
    write_config      = '0;
    write_init        = '0;
    start_memory      = 1'b0;
    start_kind        = KIND_THR_WRITE;
    start_lane        = thr_lane;
    start_bist        = 1'b0;
    start_clear       = 1'b0;

    case (req_addr)
      ADDR_LANE_ENABLE: begin
        read_value[LANES-1:0] = lane_enable;
        bad                   = req_write && bist_busy;
        write_enable          = req_write && !bist_busy;
      end
      ADDR_LANE_STATUS: begin
        read_value[LANES-1:0] = lane_fetching;
        read_value[4+:LANES]  = lane_idle;
        bad                   = req_write;
      end
      ADDR_DWELL_ERROR: begin
        read_value[LANES-1:0] = dwell_error;
        write_dwell           = req_write;
      end
      ADDR_TEST_CONTROL: begin
        if (req_write && req_wdata[1:0] != 2'b00) begin
          bad         = req_wdata[1:0] == 2'b11 || !lanes_ready;
          start_bist  = !bad && req_wdata[0];
          start_clear = !bad && req_wdata[1];
        end
      end
      ADDR_TEST_STATUS: begin
        read_value[3:0] = {|bist_fail, clear_done, bist_done, bist_busy};
        bad             = req_write;
      end
      ADDR_BIST_FAIL: begin
        read_value[5*LANES-1:0] = bist_fail;
        bad                     = req_write;
      end
      ADDR_ID: begin
        read_value = 32'h0DCF_0000 | 32'(LANES);
        bad        = req_write;
      end
      ADDR_THR_INDEX: begin
        read_value[9:0]   = thr_bin;
        read_value[17:16] = thr_lane;
        write_thr_index   = req_write;
      end
      ADDR_THR_DATA: begin
        bad          = 32'(thr_lane) >= LANES || bist_busy;
        start_memory = !bad;
        start_kind   = req_write ? KIND_THR_WRITE : KIND_THR_READ;
      end
      ADDR_STATE_INDEX: begin
        read_value[9:0]   = state_bin;
        read_value[17:16] = state_lane;
        if (req_write) begin
          bad               = 32'(wdata_lane) >= LANES || !lane_idle[wdata_lane] || bist_busy;
          write_state_index = !bad;
          start_memory      = !bad;
          start_kind        = KIND_STATE;
          start_lane        = wdata_lane;
        end
      end
      default: begin
        bad = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (req_addr == ADDR_LANE_CONFIG + 10'(4 * lane)) begin
            read_value[3:0]    = lane_config[lane][3:0];
            read_value[23:8]   = lane_config[lane][19:4];
            bad                = req_write && (req_wdata[3:0] == 4'd0 || req_wdata[3:0] > 4'd8);
            write_config[lane] = req_write && !bad;
          end
          if (req_addr == ADDR_INIT_VAR + 10'(4 * lane)) begin
            read_value[15:0] = lane_init_var[lane];
            bad              = 1'b0;
            write_init[lane] = req_write;
          end
        end
        for (int j = 0; j < 4; j++) begin
          if (req_addr == ADDR_STATE_DATA + 10'(j)) begin
            read_value = state_data[32*j+:32];
            bad        = req_write;
          end
        end
      end
    endcase
  end

  // Sequence the handshake and lane accesses
  logic       load_response, memory_done;
  logic [1:0] memory_lane;

  always_comb begin
    memory_done = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mem_req[lane] && mem_ack[lane]) memory_done = 1'b1;
    end
  end

  assign load_response = (access && (bad || !start_memory)) || (state == MEMORY && memory_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= WAIT_REQ_LOW;
      ack         <= 1'b0;
      mem_req     <= '0;
      mem_kind    <= KIND_THR_WRITE;
      memory_lane <= 2'd0;
      bist_start  <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      bist_start  <= access && start_bist;
      clear_start <= access && start_clear;
      case (state)
        WAIT_REQ_LOW: if (!req_seen) state <= IDLE;
        IDLE: begin
          if (access && start_memory) begin
            state       <= MEMORY;
            mem_kind    <= start_kind;
            memory_lane <= start_lane;
            for (int lane = 0; lane < LANES; lane++) mem_req[lane] <= 2'(lane) == start_lane;
          end else if (access) begin
            state <= DONE;
            ack   <= 1'b1;
          end
        end
        MEMORY: begin
          if (memory_done) begin
            state   <= DONE;
            ack     <= 1'b1;
            mem_req <= '0;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the response while ack is high
  logic response_clk;

  dcf_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (test_scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == MEMORY) begin
      ack_rdata <= (mem_kind == KIND_THR_READ) ? {16'd0, thr_rdata[memory_lane]} : 32'd0;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= bad ? 32'd0 : read_value;
      ack_error <= bad;
    end
  end

  // Capture write data for the lanes
  logic mem_data_clk;

  dcf_clock_gate u_gate_mem_data (
    .clk         (clk),
    .enable      (access && start_memory),
    .test_enable (test_scan_en),
    .gated_clk   (mem_data_clk)
  );

  always_ff @(posedge mem_data_clk) begin
    mem_wdata <= req_wdata[15:0];
  end

  assign mem_bin = (mem_kind == KIND_STATE) ? state_bin : thr_bin;

  // Update enables and dwell errors
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      dwell_error <= '0;
    end else begin
      if (access && write_enable) lane_enable <= req_wdata[LANES-1:0];
      dwell_error <= (dwell_error & ~((access && write_dwell) ? req_wdata[LANES-1:0] : '0))
                   | lane_dwell_error_set;
    end
  end

  // Store the lane settings
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        config_clk, init_clk;
    logic [19:0] config_value;
    logic [15:0] init_value;

    dcf_clock_gate u_gate_config (
      .clk         (clk),
      .enable      (rst || (access && write_config[lane])),
      .test_enable (test_scan_en),
      .gated_clk   (config_clk)
    );

    dcf_clock_gate u_gate_init (
      .clk         (clk),
      .enable      (rst || (access && write_init[lane])),
      .test_enable (test_scan_en),
      .gated_clk   (init_clk)
    );

    always_ff @(posedge config_clk) begin
      if (rst) config_value <= {8'h80, 8'h10, 4'd4};
      else     config_value <= {req_wdata[23:8], req_wdata[3:0]};
    end

    always_ff @(posedge init_clk) begin
      if (rst) init_value <= 16'h0100;
      else     init_value <= req_wdata[15:0];
    end

    assign lane_config[lane]    = config_value;
    assign lane_init_var[lane]  = init_value;
    assign lane_shift[lane]     = config_value[3:0];
    assign lane_min_count[lane] = config_value[11:4];
    assign lane_boundary[lane]  = config_value[19:12];
  end

  // Advance the threshold index on writes
  logic thr_index_clk, thr_advance;

  assign thr_advance = state == MEMORY && memory_done && mem_kind == KIND_THR_WRITE;

  dcf_clock_gate u_gate_thr_index (
    .clk         (clk),
    .enable      (rst || (access && write_thr_index) || thr_advance),
    .test_enable (test_scan_en),
    .gated_clk   (thr_index_clk)
  );

  always_ff @(posedge thr_index_clk) begin
    if (rst) begin
      thr_bin  <= 10'd0;
      thr_lane <= 2'd0;
    end else if (thr_advance) begin
      thr_bin <= thr_bin + 10'd1;
    end else begin
      thr_bin  <= req_wdata[9:0];
      thr_lane <= req_wdata[17:16];
    end
  end

  // Store the state index and word
  logic state_index_clk, state_data_clk, state_load;

  assign state_load = state == MEMORY && memory_done && mem_kind == KIND_STATE;

  dcf_clock_gate u_gate_state_index (
    .clk         (clk),
    .enable      (rst || (access && write_state_index)),
    .test_enable (test_scan_en),
    .gated_clk   (state_index_clk)
  );

  always_ff @(posedge state_index_clk) begin
    if (rst) begin
      state_bin  <= 10'd0;
      state_lane <= 2'd0;
    end else begin
      state_bin  <= req_wdata[9:0];
      state_lane <= req_wdata[17:16];
    end
  end

  dcf_clock_gate u_gate_state_data (
    .clk         (clk),
    .enable      (rst || state_load),
    .test_enable (test_scan_en),
    .gated_clk   (state_data_clk)
  );

  always_ff @(posedge state_data_clk) begin
    if (rst) state_data <= '0;
    else     state_data <= state_rdata[memory_lane];
  end

endmodule
