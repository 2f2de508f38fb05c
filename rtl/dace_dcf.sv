// Dual-channel defect fuser
module dace_dcf #(
  parameter int LANES = 3
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  // Samples, west edge
  input  logic [LANES-1:0]    in_valid,
  input  logic [12*LANES-1:0] in_normal,
  input  logic [12*LANES-1:0] in_oblique,
  input  logic [10*LANES-1:0] in_bin,
  input  logic [4*LANES-1:0]  in_flags,

  // Results, east edge
  output logic [LANES-1:0]    out_valid,
  output logic [2*LANES-1:0]  out_class,
  output logic [12*LANES-1:0] out_score,
  output logic [8*LANES-1:0]  out_ratio,
  output logic [10*LANES-1:0] out_bin,

  // APB, north edge
  input  logic                apb_clk,
  input  logic                apb_rst_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // Test, south edge
  input  logic                test_mode,
  input  logic                test_scan_en,
  input  logic [7:0]          test_scan_in,
  output logic [7:0]          test_scan_out
);

  import dcf_pkg::*;

  // Tie off the scan outputs until the chains are stitched
  assign test_scan_out = 8'd0;

  // Collect the inputs that have no load in the RTL (byte offset, write data
  // above the register map, scan inputs)
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{apb_paddr[1:0], apb_pwdata[31:24], test_scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the resets
  logic core_rst, apb_rst;

  dcf_reset_sync u_core_reset (
    .clk          (core_clk),
    .rst_n_in     (core_rst_n),
    .test_mode    (test_mode),
    .async_assert (1'b0),
    .rst          (core_rst)
  );

  dcf_reset_sync u_apb_reset (
    .clk          (apb_clk),
    .rst_n_in     (apb_rst_n),
    .test_mode    (test_mode),
    .async_assert (1'b1),
    .rst          (apb_rst)
  );

  // Cross register accesses into the core
  logic        reg_req, reg_write, reg_ack, reg_error;
  logic [9:0]  reg_addr;
  logic [23:0] reg_wdata;
  logic [31:0] reg_rdata;

  dcf_apb u_apb (
    .apb_clk      (apb_clk),
    .apb_rst      (apb_rst),
    .test_scan_en (test_scan_en),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr[11:2]),
    .pwdata       (apb_pwdata[23:0]),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .core_rst     (core_rst),
    .req          (reg_req),
    .req_addr     (reg_addr),
    .req_write    (reg_write),
    .req_wdata    (reg_wdata),
    .ack          (reg_ack),
    .ack_rdata    (reg_rdata),
    .ack_error    (reg_error)
  );

  // Run the registers and memory BIST
  logic [LANES-1:0]        lane_enable, lane_fetching, lane_idle, lane_dwell_error_set;
  logic [LANES-1:0][3:0]   lane_shift;
  logic [LANES-1:0][7:0]   lane_min_count, lane_boundary;
  logic [LANES-1:0][15:0]  lane_init_var;
  logic [LANES-1:0]        mem_req, mem_ack;
  logic [1:0]              mem_kind;
  logic [9:0]              mem_bin;
  logic [15:0]             mem_wdata;
  logic [LANES-1:0][15:0]  thr_rdata;
  logic [LANES-1:0][127:0] state_rdata;

  logic                    bist_start, clear_start, bist_busy, bist_done, clear_done;
  logic                    bist_en, bist_men, bist_wen, bist_ren;
  logic [8:0]              bist_addr;
  logic                    bist_wdata, bist_check, bist_expect, bist_clear;
  logic [5*LANES-1:0]      bist_fail;

  dcf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_scan_en         (test_scan_en),
    .req                  (reg_req),
    .req_addr             (reg_addr),
    .req_write            (reg_write),
    .req_wdata            (reg_wdata),
    .ack                  (reg_ack),
    .ack_rdata            (reg_rdata),
    .ack_error            (reg_error),
    .lane_enable          (lane_enable),
    .lane_shift           (lane_shift),
    .lane_min_count       (lane_min_count),
    .lane_boundary        (lane_boundary),
    .lane_init_var        (lane_init_var),
    .lane_fetching        (lane_fetching),
    .lane_idle            (lane_idle),
    .lane_dwell_error_set (lane_dwell_error_set),
    .mem_req              (mem_req),
    .mem_kind             (mem_kind),
    .mem_bin              (mem_bin),
    .mem_wdata            (mem_wdata),
    .mem_ack              (mem_ack),
    .thr_rdata            (thr_rdata),
    .state_rdata          (state_rdata),
    .bist_start           (bist_start),
    .clear_start          (clear_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .clear_done           (clear_done),
    .bist_fail            (bist_fail)
  );

  dcf_mbist u_mbist (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_scan_en (test_scan_en),
    .bist_start   (bist_start),
    .clear_start  (clear_start),
    .busy         (bist_busy),
    .bist_done    (bist_done),
    .clear_done   (clear_done),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // Share the inverter among the lanes
  logic [LANES-1:0]       inv_req_valid, inv_rsp_valid;
  logic [LANES-1:0][23:0] inv_req_var_n, inv_req_var_o;
  logic [LANES-1:0][24:0] inv_req_cov;
  inverse_t               inv_rsp;

  dcf_inverter #(
    .LANES (LANES)
  ) u_inverter (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_scan_en (test_scan_en),
    .req_valid    (inv_req_valid),
    .req_var_n    (inv_req_var_n),
    .req_var_o    (inv_req_var_o),
    .req_cov      (inv_req_cov),
    .rsp_valid    (inv_rsp_valid),
    .rsp          (inv_rsp)
  );

  // Instantiate the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dcf_lane u_lane (
      .clk             (core_clk),
      .rst             (core_rst),
      .test_scan_en    (test_scan_en),
      .in_valid        (in_valid[lane]),
      .in_normal       (in_normal[lane*12 +: 12]),
      .in_oblique      (in_oblique[lane*12 +: 12]),
      .in_bin          (in_bin[lane*10 +: 10]),
      .in_flags        (in_flags[lane*4 +: 4]),
      .out_valid       (out_valid[lane]),
      .out_class       (out_class[lane*2 +: 2]),
      .out_score       (out_score[lane*12 +: 12]),
      .out_ratio       (out_ratio[lane*8 +: 8]),
      .out_bin         (out_bin[lane*10 +: 10]),
      .enable          (lane_enable[lane]),
      .shift           (lane_shift[lane]),
      .min_count       (lane_min_count[lane]),
      .boundary        (lane_boundary[lane]),
      .init_var        (lane_init_var[lane]),
      .fetching        (lane_fetching[lane]),
      .idle            (lane_idle[lane]),
      .dwell_error_set (lane_dwell_error_set[lane]),
      .inv_req_valid   (inv_req_valid[lane]),
      .inv_req_var_n   (inv_req_var_n[lane]),
      .inv_req_var_o   (inv_req_var_o[lane]),
      .inv_req_cov     (inv_req_cov[lane]),
      .inv_rsp_valid   (inv_rsp_valid[lane]),
      .inv_rsp         (inv_rsp),
      .mem_req         (mem_req[lane]),
      .mem_kind        (mem_kind),
      .mem_bin         (mem_bin),
      .mem_wdata       (mem_wdata),
      .mem_ack         (mem_ack[lane]),
      .thr_rdata       (thr_rdata[lane]),
      .state_rdata     (state_rdata[lane]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_wdata      (bist_wdata),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[lane*5 +: 5])
    );
  end

endmodule
