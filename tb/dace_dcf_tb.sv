// dace-dcf testbench
`timescale 1ns / 1ps

module dace_dcf_tb;

  localparam int LANES = 3;
  localparam int LATENCY = 16;
  localparam int HISTORY = 256;

  // register map
  localparam logic [11:0] LANE_ENABLE  = 12'h000;
  localparam logic [11:0] LANE_STATUS  = 12'h004;
  localparam logic [11:0] DWELL_ERROR  = 12'h008;
  localparam logic [11:0] TEST_CONTROL = 12'h00C;
  localparam logic [11:0] TEST_STATUS  = 12'h010;
  localparam logic [11:0] BIST_FAIL    = 12'h014;
  localparam logic [11:0] ID           = 12'h01C;
  localparam logic [11:0] THR_INDEX    = 12'h100;
  localparam logic [11:0] THR_DATA     = 12'h104;
  localparam logic [11:0] STATE_INDEX  = 12'h110;
  localparam logic [11:0] STATE_DATA   = 12'h114;

  localparam logic [31:0] ID_VALUE          = 32'h0DCF_0003;
  localparam logic [31:0] LANE_CONFIG_RESET = 32'h0080_1004;
  localparam logic [31:0] INIT_VAR_RESET    = 32'h0000_0100;
  localparam logic [31:0] ALL_IDLE          = 32'h0000_0070;

  // TEST_STATUS bits
  localparam logic [31:0] BUSY       = 32'h1;
  localparam logic [31:0] BIST_DONE  = 32'h2;
  localparam logic [31:0] CLEAR_DONE = 32'h4;
  localparam logic [31:0] BIST_FAILS = 32'h8;

  // result classes
  localparam int NO_DEFECT  = 0;
  localparam int PARTICLE   = 1;
  localparam int PIT        = 2;
  localparam int NOT_TESTED = 3;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS  = 7.0711;
  localparam int  APB_TIMEOUT   = 200;
  localparam int  APB_MIN_WAITS = 4;
  localparam int  APB_MAX_WAITS = 8;
  localparam int  APB_MAX_WAITS_CORE_RESET = 12;
  localparam int  APB_MAX_WAITS_APB_RESET = 15;

  // APB access outcome
  localparam int DONE    = 0;
  localparam int ABORTED = 1;
  localparam int HUNG    = 2;

  // checks by the APB master
  localparam int NO_CHECK       = 0;
  localparam int CHECK_RESPONSE = 1;
  localparam int CHECK_DATA     = 2;

  // known-answer visit kinds
  localparam int SPACER = 0;
  localparam int PLAIN  = 1;
  localparam int FILL   = 2;
  localparam int CHECK  = 3;

  logic        core_clk;
  logic        core_rst_n;
  logic [2:0]  in_valid;
  logic [35:0] in_normal;
  logic [35:0] in_oblique;
  logic [29:0] in_bin;
  logic [11:0] in_flags;
  wire  [2:0]  out_valid;
  wire  [5:0]  out_class;
  wire  [35:0] out_score;
  wire  [23:0] out_ratio;
  wire  [29:0] out_bin;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        test_mode;
  logic        test_scan_en;
  logic [7:0]  test_scan_in;
  wire  [7:0]  test_scan_out;

  dace_dcf dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_normal    (in_normal),
    .in_oblique   (in_oblique),
    .in_bin       (in_bin),
    .in_flags     (in_flags),
    .out_valid    (out_valid),
    .out_class    (out_class),
    .out_score    (out_score),
    .out_ratio    (out_ratio),
    .out_bin      (out_bin),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .test_scan_in (test_scan_in),
    .test_scan_out(test_scan_out)
  );

  // run state
  string   test_name;
  real     period_ns;
  real     reset_min_ns;
  int      cycle;
  int      fail_count;
  int      progress;
  bit      finished;
  bit      core_monitor_on;
  bit      apb_monitor_on;
  bit      strict_results;
  bit      measure_throughput;
  realtime core_fall;
  realtime core_release;
  bit      apb_fresh;

  // core_rst_n low intervals, in core edges
  int low_first[$];
  int low_last[$];
  bit low_bypass[$];

  // expected results, per lane
  typedef struct packed {
    int          taken;
    logic [1:0]  cls;
    logic [11:0] score;
    logic [7:0]  ratio;
    logic [9:0]  bin;
    logic        any_score;
  } expect_t;

  // ring buffers, because arrays of queues are unreliable in Verilator
  localparam int EXPECT_DEPTH = 16384;
  expect_t expect_buf [LANES][EXPECT_DEPTH];
  int      expect_rd [LANES];
  int      expect_wr [LANES];

  // samples for the next core edge
  logic        stage_full;
  logic [2:0]  stage_valid;
  logic [35:0] stage_normal;
  logic [35:0] stage_oblique;
  logic [29:0] stage_bin;
  logic [11:0] stage_flags;
  logic [2:0]  stage_expect;
  expect_t     stage_result [LANES];

  // inputs by the edge that took them
  logic [2:0]  history_valid [HISTORY];
  logic [29:0] history_bin [HISTORY];
  logic [11:0] history_flags [HISTORY];

  // figures
  int taken_buf [LANES][HISTORY];
  int taken_rd [LANES];
  int taken_wr [LANES];
  int latency_min;
  int latency_max;
  int first_result_cycle;
  int last_result_cycle;
  int result_sum;
  int result_total[$];
  realtime traffic_start;
  realtime traffic_end;

  // longest wait of an access started right after a reset
  int first_waits_max;

  // APB master requests and responses
  int          apb_requests;
  int          apb_served;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  int          apb_req_check;
  bit          apb_req_expect_err;
  logic [31:0] apb_req_expect_data;
  logic [31:0] apb_req_mask;
  logic [31:0] apb_rsp_data;
  logic        apb_rsp_err;
  int          apb_rsp_status;
  int      apb_waits;
  realtime apb_setup_time;
  realtime apb_end_time;

  // known-answer stream
  int          known_bin [LANES];
  int          known_left [LANES];
  int          known_kind [LANES];
  bit          known_fresh [LANES];
  logic [2:0]  known_lanes;
  bit          known_after_reset;
  bit          known_stop;
  int          known_cycles_left;
  int          known_density;
  byte         bin_state [LANES][1024];
  int          bin_x [LANES][1024];
  int          bin_y [LANES][1024];
  int          filled [LANES][1024];
  int          filled_count [LANES];
  bit          touched_state [LANES][1024];
  bit          touched_thr [LANES][1024];

  // ends the free-running traffic of regs and both_reset
  bit traffic_stop;

  // ---------------------------------------------------------------------
  // reporting

  task automatic fail(input string message);
    fail_count++;
    if (fail_count <= 60)
      $display("BENCH FAIL cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    else if (fail_count == 61)
      $display("BENCH FAIL further failures are counted but not printed");
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s: %s", cycle, test_name, message);
  endtask

  function automatic string reg_name(input logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      LANE_ENABLE:  return "LANE_ENABLE";
      LANE_STATUS:  return "LANE_STATUS";
      DWELL_ERROR:  return "DWELL_ERROR";
      TEST_CONTROL: return "TEST_CONTROL";
      TEST_STATUS:  return "TEST_STATUS";
      BIST_FAIL:    return "BIST_FAIL";
      ID:           return "ID";
      THR_INDEX:    return "THR_INDEX";
      THR_DATA:     return "THR_DATA";
      STATE_INDEX:  return "STATE_INDEX";
      default: begin
        if (a >= 12'h020 && a < 12'h050 && a[3:0] == 4'h0) return $sformatf("LANE_CONFIG(%0d)", (a - 12'h020) / 16);
        if (a >= 12'h020 && a < 12'h050 && a[3:0] == 4'h4) return $sformatf("INIT_VAR(%0d)", (a - 12'h020) / 16);
        if (a >= STATE_DATA && a <= STATE_DATA + 12) return $sformatf("STATE_DATA(%0d)", (a - STATE_DATA) / 4);
        return $sformatf("0x%03h", addr);
      end
    endcase
  endfunction

  function automatic bit directed(input string name);
    return name == "regs" || name == "bist" || name == "core_reset" || name == "apb_reset" || name == "both_reset";
  endfunction

  function automatic string pick(input bit condition, input string yes, input string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic string response(input bit err);
    return pick(err, "PSLVERR", "OKAY");
  endfunction

  function automatic string direction(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic logic [11:0] lane_config(input int lane);
    return 12'h020 + 12'(lane * 16);
  endfunction

  function automatic logic [11:0] init_var(input int lane);
    return 12'h024 + 12'(lane * 16);
  endfunction

  task automatic finish_run();
    real window;
    real per_cycle;
    int from_index;
    int to_index;
    if (finished) return;
    finished = 1;
    if (measure_throughput) begin
      from_index = 100;
      to_index = last_result_cycle - first_result_cycle - 100;
      if (first_result_cycle < 0 || to_index <= from_index) begin
        fail("workload too short to measure throughput in a steady-state window");
        per_cycle = 0.0;
      end else begin
        window = real'(to_index - from_index);
        per_cycle = real'(result_total[to_index] - result_total[from_index]) / window;
      end
      $display("FIGURE samples_per_cycle %0.4f", per_cycle);
      $display("FIGURE msps %0.2f", per_cycle * 1000.0 / period_ns);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      if (latency_max < 0) fail("no result seen, so no latency measured");

      // bound the power window to the samples
      if (traffic_start < 0) fail("no valid sample driven, so no traffic window");
      $display("FIGURE traffic_start_ns %0d", longint'(traffic_start));
      $display("FIGURE traffic_end_ns %0d", longint'(traffic_end));
    end
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d check(s) failed in %s", fail_count, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // core reset history

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      if (low_last.size() > 0 && low_last[$] == cycle - 1) low_last[$] = cycle;
      else begin
        low_first.push_back(cycle);
        low_last.push_back(cycle);
        low_bypass.push_back(test_mode);
      end
    end
  end

  // 0: the sample surely gives a result, 1: surely dropped by a core reset, 2: either
  function automatic int sample_fate(input int taken);
    int fate;
    int lo;
    int hi;
    fate = 0;
    for (int k = low_first.size() - 1; k >= 0; k--) begin
      if (low_last[k] < taken - 40) break;
      // In test mode the reset follows the pin, so the edges where it was low
      // drop exactly the samples whose results would leave from then on.
      if (low_bypass[k]) begin
        if (taken >= low_first[k] - LATENCY && taken <= low_last[k]) return 1;
        continue;
      end
      if (low_last[k] >= taken - 6 && low_first[k] <= taken + LATENCY) fate = 2;
      lo = (low_first[k] > taken - 3) ? low_first[k] : taken - 3;
      hi = (low_last[k] < taken + 12) ? low_last[k] : taken + 12;
      if (hi - lo + 1 >= 4) return 1;
    end
    return fate;
  endfunction

  // ---------------------------------------------------------------------
  // sample driver and result monitor, both at the falling core edge

  always @(negedge core_clk) begin
    if (core_monitor_on) check_outputs();
    apply_inputs();
  end

  task automatic apply_inputs();
    int slot;
    expect_t e;
    slot = (cycle + 1) % HISTORY;
    if (stage_full) begin
      in_valid   = stage_valid;
      in_normal  = stage_normal;
      in_oblique = stage_oblique;
      in_bin     = stage_bin;
      in_flags   = stage_flags;
      for (int i = 0; i < LANES; i++) begin
        if (stage_valid[i] && stage_expect[i]) begin
          e = stage_result[i];
          e.taken = cycle + 1;
          expect_push(i, e);
        end
      end
      stage_full = 0;
    end else begin
      in_valid   = '0;
      in_normal  = {$urandom, $urandom};
      in_oblique = {$urandom, $urandom};
      in_bin     = $urandom;
      in_flags   = $urandom;
    end
    if (in_valid != '0) begin
      if (traffic_start < 0) traffic_start = $realtime;
      traffic_end = $realtime;
    end
    history_valid[slot] = in_valid;
    history_bin[slot]   = in_bin;
    history_flags[slot] = in_flags;
    for (int i = 0; i < LANES; i++)
      if (in_valid[i]) begin
        taken_buf[i][taken_wr[i] % HISTORY] = cycle + 1;
        taken_wr[i]++;
      end
  endtask

  task automatic check_outputs();
    int taken;
    int slot;
    int fate;
    int results;
    logic [1:0]  cls;
    logic [11:0] score;
    logic [7:0]  ratio;
    logic [9:0]  bin;
    bit sampled;
    taken = cycle - LATENCY;
    slot = ((taken % HISTORY) + HISTORY) % HISTORY;
    fate = sample_fate(taken);
    results = 0;
    if ($isunknown({out_valid, out_class, out_score, out_ratio, out_bin, test_scan_out}))
      fail("X or Z on a core output");
    for (int i = 0; i < LANES; i++) begin
      cls = out_class[2*i +: 2];
      score = out_score[12*i +: 12];
      ratio = out_ratio[8*i +: 8];
      bin = out_bin[10*i +: 10];
      sampled = (taken > 0) && history_valid[slot][i];
      while (expect_size(i) > 0 && expect_front(i).taken >= 0 && expect_front(i).taken < taken)
        expect_rd[i]++;
      if (!out_valid[i]) begin
        if (cls != 0 || score != 0 || ratio != 0 || bin != 0)
          fail($sformatf("lane %0d: out_valid low but class %0d score %0d ratio %0d bin %0d", i, cls, score, ratio, bin));
        if (sampled && fate == 0)
          fail($sformatf("lane %0d: no result 16 cycles after the sample taken at cycle %0d", i, taken));
        continue;
      end
      results++;
      if (!sampled) begin
        fail($sformatf("lane %0d: result (bin %0d) with no sample taken 16 cycles earlier", i, bin));
        continue;
      end
      if (fate == 1)
        fail($sformatf("lane %0d: result of a sample taken at cycle %0d inside a core reset", i, taken));
      if (bin != history_bin[slot][10*i +: 10])
        fail($sformatf("lane %0d: result bin %0d, the sample taken at cycle %0d had bin %0d", i, bin, taken, history_bin[slot][10*i +: 10]));
      if (history_flags[slot][4*i +: 4] != 0 && cls != NOT_TESTED)
        fail($sformatf("lane %0d: flagged sample (flags 0x%h, cycle %0d) gave class %0d", i, history_flags[slot][4*i +: 4], taken, cls));
      if (cls == NOT_TESTED && (score != 0 || ratio != 0))
        fail($sformatf("lane %0d: class 3 with score %0d ratio %0d", i, score, ratio));
      note_latency(i);
      compare_expected(i, taken, cls, score, ratio, bin);
    end
    if (measure_throughput) note_results(results);
  endtask

  task automatic note_latency(input int lane);
    int latency;
    while (taken_rd[lane] < taken_wr[lane] && taken_buf[lane][taken_rd[lane] % HISTORY] < cycle - 64) taken_rd[lane]++;
    if (taken_rd[lane] == taken_wr[lane]) return;
    latency = cycle - taken_buf[lane][taken_rd[lane] % HISTORY];
    taken_rd[lane]++;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
  endtask

  function automatic void note_results(input int results);
    if (first_result_cycle < 0 && results == 0) return;
    if (first_result_cycle < 0) first_result_cycle = cycle;
    result_sum += results;
    result_total.push_back(result_sum);
    if (results > 0) last_result_cycle = cycle;
  endfunction

  task automatic compare_expected(input int lane, input int taken, input logic [1:0] cls,
                                  input logic [11:0] score, input logic [7:0] ratio, input logic [9:0] bin);
    expect_t e;
    bit bad;
    if (expect_size(lane) == 0 || expect_front(lane).taken > taken) begin
      if (strict_results)
        fail($sformatf("lane %0d: unexpected result class %0d score %0d ratio %0d bin %0d (sample of cycle %0d)",
                       lane, cls, score, ratio, bin, taken));
      return;
    end
    e = expect_front(lane);
    expect_rd[lane]++;
    bad = (cls != e.cls) || (ratio != e.ratio) || (bin != e.bin);
    if (e.any_score) bad |= (score == 0);
    else bad |= (score != e.score);
    if (bad)
      fail($sformatf("lane %0d: result class %0d score %0d ratio %0d bin %0d, expected class %0d score %s ratio %0d bin %0d (sample of cycle %0d)",
                     lane, cls, score, ratio, bin, e.cls, e.any_score ? "above 0" : $sformatf("%0d", e.score),
                     e.ratio, e.bin, taken));
  endtask

  function automatic int expect_size(input int lane);
    return expect_wr[lane] - expect_rd[lane];
  endfunction

  function automatic expect_t expect_front(input int lane);
    return expect_buf[lane][expect_rd[lane] % EXPECT_DEPTH];
  endfunction

  task automatic expect_push(input int lane, input expect_t e);
    if (expect_size(lane) >= EXPECT_DEPTH) begin
      fail($sformatf("lane %0d: more than %0d results expected at once", lane, EXPECT_DEPTH));
      return;
    end
    expect_buf[lane][expect_wr[lane] % EXPECT_DEPTH] = e;
    expect_wr[lane]++;
  endtask

  function automatic bit queues_empty();
    for (int i = 0; i < LANES; i++)
      if (expect_size(i) > 0) return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------
  // APB monitor, mid-cycle

  always @(negedge apb_clk) begin
    if (apb_monitor_on) begin
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr}))
        fail("X or Z on an APB output");
      if (!apb_pready && (apb_prdata != 0 || apb_pslverr))
        fail($sformatf("apb_prdata 0x%08h apb_pslverr %0d while apb_pready is low", apb_prdata, apb_pslverr));
      if (!apb_rst_n && (apb_pready || apb_pslverr))
        fail("apb_pready or apb_pslverr high during the APB reset");
    end
  end

  // ---------------------------------------------------------------------
  // stimulus helpers

  task automatic next_cycle();
    @(posedge core_clk);
    stage_valid   = '0;
    stage_normal  = {$urandom, $urandom};
    stage_oblique = {$urandom, $urandom};
    stage_bin     = $urandom;
    stage_flags   = $urandom;
    stage_expect  = '0;
    stage_full    = 1;
    progress++;
  endtask

  task automatic idle_cycles(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge core_clk);
      progress++;
    end
  endtask

  function automatic void put_sample(input int lane, input int normal, input int oblique, input int bin, input int flags);
    stage_valid[lane] = 1'b1;
    stage_normal[12*lane +: 12] = normal[11:0];
    stage_oblique[12*lane +: 12] = oblique[11:0];
    stage_bin[10*lane +: 10] = bin[9:0];
    stage_flags[4*lane +: 4] = flags[3:0];
  endfunction

  function automatic void put_expect(input int lane, input int cls, input int score, input int ratio, input bit any_score);
    stage_expect[lane] = 1'b1;
    stage_result[lane].taken = -1;
    stage_result[lane].cls = cls[1:0];
    stage_result[lane].score = score[11:0];
    stage_result[lane].ratio = ratio[7:0];
    stage_result[lane].bin = stage_bin[10*lane +: 10];
    stage_result[lane].any_score = any_score;
  endfunction

  // wait until every expected result has come, or until limit cycles
  task automatic drain(input int limit, input string what);
    int n;
    for (n = 0; n < limit && !queues_empty(); n++) idle_cycles(1);
    if (!queues_empty())
      fail($sformatf("%s: %0d/%0d/%0d expected results never came", what,
                     expect_size(0), expect_size(1), expect_size(2)));
    for (int i = 0; i < LANES; i++) expect_rd[i] = expect_wr[i];
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic pulse_reset(input int which, input real extra_ns);
    if (which & 1) core_rst_n = 1'b0;
    if (which & 2) apb_rst_n = 1'b0;
    if (which & 1) begin
      known_after_reset = 1;
      core_fall = $realtime;
    end
    #(reset_min_ns + extra_ns);
    if (which & 1) core_rst_n = 1'b1;
    if (which & 2) apb_rst_n = 1'b1;
    if (which & 1) core_release = $realtime;
    if (which & 2) apb_fresh = 1;
  endtask

  // lets the synchronized resets and the core-in-reset flag settle
  task automatic settle();
    repeat (10) @(negedge apb_clk);
  endtask

  // ---------------------------------------------------------------------
  // APB master

  // Longest wait of an access set up at start and ending now. The first access
  // after an APB reset waits for the acknowledge of a cut access to fall. The
  // core-in-reset flag can end an access, or restart it as it clears, so an access
  // that meets a core reset, up to the flag's release, may take up to 4 cycles more.
  // The limits hold at the nominal clocks; the minimum holds at any clocks.
  function automatic int wait_limit(input realtime start);
    realtime flag_clear;
    bit meets_core_reset;
    if (period_ns < 8.60 || period_ns > 8.80) return APB_TIMEOUT;
    if (apb_fresh) return APB_MAX_WAITS_APB_RESET;
    flag_clear = core_release + 3.0 * period_ns + 4.0 * APB_PERIOD_NS;
    meets_core_reset = $realtime >= core_fall && (core_fall > core_release || start <= flag_clear);
    if (meets_core_reset) return APB_MAX_WAITS_CORE_RESET;
    return APB_MAX_WAITS;
  endfunction

  // Every access goes through the one master process below. Timed tasks are
  // inlined at each call by Verilator, and the bench makes hundreds of calls.
  task automatic apb_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input int check, input bit expect_err, input logic [31:0] expect_data,
                             input logic [31:0] mask, output logic [31:0] rdata, output logic err,
                             output int status);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_check = check;
    apb_req_expect_err = expect_err;
    apb_req_expect_data = expect_data;
    apb_req_mask = mask;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = apb_rsp_data;
    err = apb_rsp_err;
    status = apb_rsp_status;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output int status);
    apb_request(write, addr, wdata, NO_CHECK, 0, '0, '0, rdata, err, status);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_err);
    logic [31:0] rdata;
    logic err;
    int status;
    apb_request(1'b1, addr, data, CHECK_RESPONSE, expect_err, '0, '0, rdata, err, status);
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] expect_data, input logic [31:0] mask, input bit expect_err);
    logic [31:0] rdata;
    logic err;
    int status;
    apb_request(1'b0, addr, '0, CHECK_DATA, expect_err, expect_data, mask, rdata, err, status);
  endtask

  task automatic apb_transfer();
    int waits;
    realtime start;
    apb_rsp_data = '0;
    apb_rsp_err = 1'b0;
    apb_rsp_status = DONE;
    waits = 0;

    // setup phase
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_req_write;
    apb_paddr = apb_req_addr;
    apb_pwdata = apb_req_wdata;
    start = $realtime;
    apb_setup_time = start;

    // access phase, sampled 1 ns before each rising edge
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      #(APB_PERIOD_NS / 2.0 - 1.0);
      if (!apb_rst_n) begin
        apb_rsp_status = ABORTED;
        break;
      end
      if (apb_pready) begin
        apb_rsp_data = apb_prdata;
        apb_rsp_err = apb_pslverr;
        @(posedge apb_clk);
        if (!apb_rst_n) apb_rsp_status = ABORTED;
        break;
      end
      if (waits >= APB_TIMEOUT) begin
        apb_rsp_status = HUNG;
        break;
      end
      waits++;
      @(negedge apb_clk);
    end
    apb_waits = waits;
    apb_end_time = $realtime;
    progress++;

    if (apb_rsp_status == DONE) @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    if (apb_rsp_status == HUNG)
      fail($sformatf("APB %s of %s hung: no apb_pready in %0d cycles", direction(apb_req_write), reg_name(apb_req_addr), APB_TIMEOUT));
    if (apb_rsp_status == DONE && (waits < APB_MIN_WAITS || waits > wait_limit(start)))
      fail($sformatf("APB %s of %s ended %s after %0d wait cycles, outside %0d to %0d", direction(apb_req_write),
                     reg_name(apb_req_addr), response(apb_rsp_err), waits, APB_MIN_WAITS, wait_limit(start)));
    if (apb_rsp_status == DONE) apb_fresh = 0;
  endtask

  task automatic apb_check();
    if (apb_req_check == NO_CHECK || apb_rsp_status == HUNG) return;
    if (apb_rsp_status == ABORTED)
      fail($sformatf("APB %s of %s aborted by an APB reset", direction(apb_req_write), reg_name(apb_req_addr)));
    else if (apb_rsp_err !== apb_req_expect_err)
      fail($sformatf("APB %s of %s%s ended %s, expected %s", direction(apb_req_write), reg_name(apb_req_addr),
                     pick(apb_req_write, $sformatf(" with 0x%08h", apb_req_wdata), ""),
                     response(apb_rsp_err), response(apb_req_expect_err)));
    else if (apb_req_check == CHECK_DATA && !apb_req_expect_err &&
             (apb_rsp_data & apb_req_mask) !== (apb_req_expect_data & apb_req_mask))
      fail($sformatf("APB read of %s gave 0x%08h, expected 0x%08h under mask 0x%08h", reg_name(apb_req_addr),
                     apb_rsp_data, apb_req_expect_data, apb_req_mask));
  endtask

  initial begin : apb_master
    apb_requests = 0;
    apb_served = 0;
    forever begin
      wait (apb_requests != apb_served);
      apb_transfer();
      apb_check();
      apb_served++;
    end
  end

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data, output logic err);
    int status;
    apb_access(1'b0, addr, '0, data, err, status);
    if (status != DONE) begin
      if (status == ABORTED) fail($sformatf("APB read of %s aborted by an APB reset", reg_name(addr)));
      err = 1'b1;
    end
  endtask

  task automatic poll_reg(input logic [11:0] addr, input logic [31:0] expect_data, input logic [31:0] mask, input int max_reads);
    logic [31:0] data;
    logic err;
    int status;
    for (int n = 0; n < max_reads; n++) begin
      apb_access(1'b0, addr, '0, data, err, status);
      if (status != DONE) return;
      if (!err && (data & mask) == (expect_data & mask)) return;
    end
    fail($sformatf("%s did not reach 0x%08h under mask 0x%08h in %0d reads (last 0x%08h%s)", reg_name(addr),
                   expect_data, mask, max_reads, data, pick(err, ", PSLVERR", "")));
  endtask

  // ---------------------------------------------------------------------
  // register sequences

  task automatic check_defaults();
    read_reg(LANE_ENABLE, 0, '1, 0);
    read_reg(LANE_STATUS, ALL_IDLE, '1, 0);
    read_reg(DWELL_ERROR, 0, '1, 0);
    read_reg(TEST_CONTROL, 0, '1, 0);
    read_reg(TEST_STATUS, 0, '1, 0);
    read_reg(BIST_FAIL, 0, '1, 0);
    read_reg(ID, ID_VALUE, '1, 0);
    for (int i = 0; i < LANES; i++) begin
      read_reg(lane_config(i), LANE_CONFIG_RESET, '1, 0);
      read_reg(init_var(i), INIT_VAR_RESET, '1, 0);
    end
    read_reg(THR_INDEX, 0, '1, 0);
    read_reg(STATE_INDEX, 0, '1, 0);
    for (int j = 0; j < 4; j++) read_reg(STATE_DATA + 12'(4 * j), 0, '1, 0);
  endtask

  task automatic clear_memories();
    write_reg(TEST_CONTROL, 32'h2, 0);
    poll_reg(TEST_STATUS, CLEAR_DONE, BUSY | CLEAR_DONE, 300);
    known_forget();
  endtask

  task automatic wait_idle();
    poll_reg(LANE_STATUS, ALL_IDLE, 32'h70, 20);
  endtask

  // reads back every bin written since the last check, a spread of the
  // others, and every state and threshold word of full_lane
  task automatic check_memories_zero(input int full_lane);
    int reads;
    reads = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 1024; bin++) begin
        if (lane == full_lane || touched_state[lane][bin] || bin % 97 == 0 || bin == 1023) begin
          write_reg(STATE_INDEX, (lane << 16) | bin, 0);
          for (int j = 0; j < 4; j++) read_reg(STATE_DATA + 12'(4 * j), 0, '1, 0);
          reads++;
        end
        if ((lane == full_lane && bin % 2 == (bin / 2) % 2) || touched_thr[lane][bin] || bin % 131 == 0 || bin == 1023) begin
          write_reg(THR_INDEX, (lane << 16) | bin, 0);
          read_reg(THR_DATA, 0, '1, 0);
        end
        touched_state[lane][bin] = 0;
        touched_thr[lane][bin] = 0;
      end
    end
    if (full_lane >= 0) note($sformatf("%0d state words read back, every one of lane %0d", reads, full_lane));
    else note($sformatf("%0d state words read back", reads));
  endtask

  // ---------------------------------------------------------------------
  // known-answer stream
  //
  // After the clear every bin is empty. A visit that fills a bin with one
  // constant sample leaves its mean exact, its covariance 0, and its
  // variances between 1/16 and 16 counts squared at the default settings, so a
  // later visit of that bin tests every sample: the mean itself gives class 0
  // with score 0, and a step of 20 to 250 counts gives a detection whose
  // class and ratio follow from the signs alone.

  function automatic void known_forget();
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < 1024; b++) bin_state[i][b] = 0;
      filled_count[i] = 0;
    end
  endfunction

  function automatic void known_begin(input logic [2:0] lanes);
    known_lanes = lanes;
    known_after_reset = 0;
    known_stop = 0;
    for (int i = 0; i < LANES; i++) begin
      known_fresh[i] = 1;
      known_left[i] = 0;
    end
  endfunction

  function automatic int pick_empty(input int lane);
    int b;
    for (int t = 0; t < 64; t++) begin
      b = $urandom_range(1022, 16);
      if (bin_state[lane][b] == 0 && b != known_bin[lane]) return b;
    end
    for (b = 16; b < 1023; b++)
      if (bin_state[lane][b] == 0 && b != known_bin[lane]) return b;
    return -1;
  endfunction

  task automatic known_next_visit(input int lane);
    int b;
    int k;
    int current;
    current = known_bin[lane];
    if (known_after_reset || !known_lanes[lane]) begin
      known_kind[lane] = PLAIN;
      do b = $urandom_range(1023, 0); while (b == current);
      known_left[lane] = $urandom_range(40, 24);
    end else if (known_fresh[lane]) begin
      known_kind[lane] = SPACER;
      b = pick_empty(lane);
      known_left[lane] = $urandom_range(36, 30);
      known_fresh[lane] = 0;
    end else begin
      k = -1;
      if (filled_count[lane] > 0 && $urandom_range(1, 0) == 1) begin
        k = $urandom_range(filled_count[lane] - 1, 0);
        if (filled[lane][k] == current) k = -1;
      end
      if (k >= 0) begin
        known_kind[lane] = CHECK;
        b = filled[lane][k];
        filled_count[lane]--;
        filled[lane][k] = filled[lane][filled_count[lane]];
        known_left[lane] = $urandom_range(34, 24);
      end else begin
        known_kind[lane] = FILL;
        b = pick_empty(lane);
        if (b >= 0) begin
          bin_x[lane][b] = $urandom_range(3700, 300);
          bin_y[lane][b] = $urandom_range(3700, 300);
          filled[lane][filled_count[lane]] = b;
          filled_count[lane]++;
        end
        known_left[lane] = $urandom_range(30, 24);
      end
    end
    if (b < 0) begin
      fail($sformatf("lane %0d: known-answer stream ran out of empty bins", lane));
      b = 1023;
      known_kind[lane] = PLAIN;
    end
    if (known_kind[lane] != PLAIN) begin
      bin_state[lane][b] = (known_kind[lane] == FILL) ? 1 : 2;
      touched_state[lane][b] = 1;
    end
    known_bin[lane] = b;
  endtask

  task automatic known_sample(input int lane);
    int b;
    int x;
    int y;
    int d;
    int pick;
    if ($urandom_range(99, 0) >= known_density) return;
    if (known_after_reset) known_kind[lane] = PLAIN;
    if (known_left[lane] == 0) known_next_visit(lane);
    known_left[lane]--;
    b = known_bin[lane];
    x = bin_x[lane][b];
    y = bin_y[lane][b];
    d = $urandom_range(250, 20);
    case (known_kind[lane])
      FILL: begin
        put_sample(lane, x, y, b, 0);
        put_expect(lane, NOT_TESTED, 0, 0, 0);
      end
      CHECK: begin
        pick = $urandom_range(15, 0);
        case (pick)
          7, 8: begin put_sample(lane, x + d, y, b, 0); put_expect(lane, PIT, 0, 0, 1); end
          9: begin put_sample(lane, x - d, y, b, 0); put_expect(lane, PIT, 0, 0, 1); end
          10, 11: begin put_sample(lane, x, y + d, b, 0); put_expect(lane, PARTICLE, 0, 255, 1); end
          12: begin put_sample(lane, x, y - d, b, 0); put_expect(lane, PIT, 0, 0, 1); end
          13: begin put_sample(lane, x + d, y + d, b, 0); put_expect(lane, PARTICLE, 0, 128, 1); end
          14: begin put_sample(lane, x + d, y - d, b, 0); put_expect(lane, PIT, 0, 0, 1); end
          15: begin put_sample(lane, $urandom, $urandom, b, $urandom_range(15, 1)); put_expect(lane, NOT_TESTED, 0, 0, 0); end
          default: begin put_sample(lane, x, y, b, 0); put_expect(lane, NO_DEFECT, 0, 0, 0); end
        endcase
      end
      default: begin
        put_sample(lane, $urandom, $urandom, b, ($urandom_range(7, 0) == 0) ? $urandom_range(15, 1) : 0);
        put_expect(lane, NOT_TESTED, 0, 0, 0);
      end
    endcase
  endtask

  // runs the stream for count cycles, or until known_stop when count is 0
  task automatic known_stream(input int count);
    known_cycles_left = (count == 0) ? -1 : count;
    wait (known_cycles_left == 0);
  endtask

  initial begin : known_server
    known_cycles_left = 0;
    forever begin
      wait (known_cycles_left != 0);
      next_cycle();
      for (int i = 0; i < LANES; i++) known_sample(i);
      if (known_cycles_left > 0) known_cycles_left--;
      else if (known_stop) known_cycles_left = 0;
    end
  end

  // ---------------------------------------------------------------------
  // vector files

  task automatic run_vectors(input string path);
    int fd;
    int lineno;
    int fields;
    string line;
    byte command;
    int n;
    int valid;
    int lane;
    int a;
    int b;
    int c;
    int d;
    int values[12];
    expect_t e;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    note($sformatf("running %s", path));
    strict_results = 1;
    lineno = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      lineno++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r" || line[0] == " ") continue;
      command = line[0];
      case (command)
        "I": begin
          fields = $sscanf(line, "I %h", n);
          idle_cycles(n);
        end
        "S": begin
          fields = $sscanf(line, "S %h %h %h %h %h %h %h %h %h %h %h %h %h", valid,
                           values[0], values[1], values[2], values[3], values[4], values[5],
                           values[6], values[7], values[8], values[9], values[10], values[11]);
          if (fields != 13) fail($sformatf("%s line %0d: bad S line", path, lineno));
          next_cycle();
          for (int i = 0; i < LANES; i++) begin
            put_sample(i, values[4*i], values[4*i+1], values[4*i+2], values[4*i+3]);
            stage_valid[i] = valid[i];
          end
        end
        "E": begin
          fields = $sscanf(line, "E %h %h %h %h %h", lane, a, b, c, d);
          if (fields != 5 || lane >= LANES) fail($sformatf("%s line %0d: bad E line", path, lineno));
          else begin
            e.taken = -1;
            e.cls = a[1:0];
            e.score = b[11:0];
            e.ratio = c[7:0];
            e.bin = d[9:0];
            e.any_score = 0;
            expect_push(lane, e);
          end
        end
        "W": begin
          fields = $sscanf(line, "W %h %h %h", a, b, c);
          write_reg(a[11:0], b, c[0]);
        end
        "R": begin
          fields = $sscanf(line, "R %h %h %h %h", a, b, c, d);
          read_reg(a[11:0], b, c, d[0]);
        end
        "P": begin
          fields = $sscanf(line, "P %h %h %h %h", a, b, c, d);
          poll_reg(a[11:0], b, c, d);
        end
        "D": begin
          drain(200, $sformatf("%s line %0d", path, lineno));
          idle_cycles(20);
        end
        "Z": begin
          fields = $sscanf(line, "Z %h %h", a, n);
          #(0.29 * period_ns);
          pulse_reset(a, n * period_ns);
          settle();
          for (int i = 0; i < LANES; i++) taken_rd[i] = taken_wr[i];
        end
        "Q": begin
          drain(200, $sformatf("%s end", path));
          $fclose(fd);
          note($sformatf("%s done, %0d lines", path, lineno));
          return;
        end
        default: fail($sformatf("%s line %0d: unknown command '%s'", path, lineno, line));
      endcase
    end
    $fclose(fd);
    fail($sformatf("%s has no Q line", path));
  endtask

  // ---------------------------------------------------------------------
  // regs: register map, access rules, thresholds and state words

  task automatic test_regs();
    logic [31:0] value;
    logic err;
    logic [11:0] unmapped [19];
    logic [11:0] read_only [8];
    logic [31:0] bad_shift [4];
    logic [31:0] other_bins [4];
    logic [31:0] empty_bins [2];
    int x;
    int y;
    int pattern;

    note("reset values");
    check_defaults();

    note("byte address bits 1:0 ignored");
    read_reg(ID | 12'h1, ID_VALUE, '1, 0);
    read_reg(ID | 12'h2, ID_VALUE, '1, 0);
    read_reg(ID | 12'h3, ID_VALUE, '1, 0);
    write_reg(init_var(2) | 12'h3, 32'h0000_1234, 0);
    read_reg(init_var(2), 32'h0000_1234, '1, 0);
    write_reg(init_var(2), INIT_VAR_RESET, 0);

    bad_shift = '{0, 9, 12, 15};
    other_bins = '{32'h0000_03FE, 32'h0000_0000, 32'h0002_03FF, 32'h0002_0001};
    empty_bins = '{7, 2};

    note("unmapped addresses");
    unmapped = '{12'h018, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h050, 12'h054,
                 12'h060, 12'h0FC, 12'h108, 12'h10C, 12'h124, 12'h128, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      write_reg(unmapped[k], 32'hFFFF_FFFF, 1);
      read_reg(unmapped[k], 0, 0, 1);
    end

    note("writes to read-only registers");
    read_only = '{LANE_STATUS, TEST_STATUS, BIST_FAIL, ID, STATE_DATA, STATE_DATA + 12'h4, STATE_DATA + 12'h8, STATE_DATA + 12'hC};
    foreach (read_only[k]) write_reg(read_only[k], 32'hFFFF_FFFF, 1);
    write_reg(TEST_CONTROL, 32'h0, 0);
    check_defaults();

    note("clear");
    clear_memories();
    read_reg(TEST_STATUS, CLEAR_DONE, '1, 0);

    note("settings read and write");
    for (int i = 0; i < LANES; i++) begin
      write_reg(lane_config(i), 32'hFFFF_FF08, 0);
      read_reg(lane_config(i), 32'h00FF_FF08, '1, 0);
      write_reg(lane_config(i), 32'h0000_0001 | (i << 9) | (32'h5A << 16), 0);
      read_reg(lane_config(i), 32'h0000_0001 | (i << 9) | (32'h5A << 16), '1, 0);
      foreach (bad_shift[k]) begin
        write_reg(lane_config(i), 32'h0033_2200 | bad_shift[k], 1);
        read_reg(lane_config(i), 32'h0000_0001 | (i << 9) | (32'h5A << 16), '1, 0);
      end
      write_reg(init_var(i), 32'hFFFF_FFFF, 0);
      read_reg(init_var(i), 32'h0000_FFFF, '1, 0);
      write_reg(init_var(i), 32'h0000_A5C0 + i, 0);
    end
    for (int i = 0; i < LANES; i++) begin
      read_reg(lane_config(i), 32'h0000_0001 | (i << 9) | (32'h5A << 16), '1, 0);
      read_reg(init_var(i), 32'h0000_A5C0 + i, '1, 0);
      write_reg(lane_config(i), LANE_CONFIG_RESET, 0);
      write_reg(init_var(i), INIT_VAR_RESET, 0);
      read_reg(lane_config(i), LANE_CONFIG_RESET, '1, 0);
      read_reg(init_var(i), INIT_VAR_RESET, '1, 0);
    end
    write_reg(THR_INDEX, 32'hFFFE_FFFF, 0);
    read_reg(THR_INDEX, 32'h0002_03FF, '1, 0);
    write_reg(THR_INDEX, 32'h0001_0155, 0);
    read_reg(THR_INDEX, 32'h0001_0155, '1, 0);
    write_reg(STATE_INDEX, 32'hFFFE_FFFF, 0);
    read_reg(STATE_INDEX, 32'h0002_03FF, '1, 0);
    for (int j = 0; j < 4; j++) read_reg(STATE_DATA + 12'(4 * j), 0, '1, 0);
    write_reg(STATE_INDEX, 32'h0001_0002, 0);
    read_reg(STATE_INDEX, 32'h0001_0002, '1, 0);
    write_reg(DWELL_ERROR, 32'hFFFF_FFFF, 0);
    read_reg(DWELL_ERROR, 0, '1, 0);
    write_reg(LANE_ENABLE, 32'hFFFF_FFFF, 0);
    read_reg(LANE_ENABLE, 32'h7, '1, 0);
    write_reg(LANE_ENABLE, 32'h2, 0);
    read_reg(LANE_ENABLE, 32'h2, '1, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    read_reg(LANE_ENABLE, 32'h0, '1, 0);
    wait_idle();

    note("THR_INDEX with lane 3");
    apb_write_raw(THR_INDEX, 32'h0003_0005, err);
    if (err) begin
      read_reg(THR_INDEX, 32'h0001_0155, '1, 0);
    end else begin
      read_reg(THR_INDEX, 32'h0003_0005, '1, 0);
      write_reg(THR_DATA, 32'h0000_0BAD, 1);
      read_reg(THR_DATA, 0, 0, 1);
      read_reg(THR_INDEX, 32'h0003_0005, '1, 0);
    end
    note($sformatf("THR_INDEX lane 3 write ended %s", pick(err, "PSLVERR", "OKAY, THR_DATA access PSLVERR")));

    note("threshold load with auto-increment");
    write_reg(THR_INDEX, 32'h0001_03FE, 0);
    write_reg(THR_DATA, 32'hABCD_1111, 0);
    write_reg(THR_DATA, 32'h0000_2222, 0);
    write_reg(THR_DATA, 32'hFFFF_3333, 0);
    write_reg(THR_DATA, 32'h0000_4444, 0);
    read_reg(THR_INDEX, 32'h0001_0002, '1, 0);
    read_reg(THR_DATA, 0, '1, 0);
    read_reg(THR_INDEX, 32'h0001_0002, '1, 0);
    write_reg(THR_INDEX, 32'h0001_03FE, 0);
    read_reg(THR_DATA, 32'h1111, '1, 0);
    read_reg(THR_DATA, 32'h1111, '1, 0);
    read_reg(THR_INDEX, 32'h0001_03FE, '1, 0);
    write_reg(THR_INDEX, 32'h0001_03FF, 0);
    read_reg(THR_DATA, 32'h2222, '1, 0);
    write_reg(THR_INDEX, 32'h0001_0000, 0);
    read_reg(THR_DATA, 32'h3333, '1, 0);
    write_reg(THR_INDEX, 32'h0001_0001, 0);
    read_reg(THR_DATA, 32'h4444, '1, 0);
    foreach (other_bins[k]) begin
      write_reg(THR_INDEX, other_bins[k], 0);
      read_reg(THR_DATA, 0, '1, 0);
    end

    note("full threshold load of lane 2");
    write_reg(THR_INDEX, 32'h0002_0000, 0);
    for (int bin = 0; bin < 1024; bin++) write_reg(THR_DATA, threshold_pattern(bin), 0);
    read_reg(THR_INDEX, 32'h0002_0000, '1, 0);
    for (int k = 0; k < 24; k++) begin
      pattern = (k < 4) ? k * 341 : $urandom_range(1023, 0);
      write_reg(THR_INDEX, 32'h0002_0000 | pattern, 0);
      read_reg(THR_DATA, threshold_pattern(pattern), '1, 0);
    end
    write_reg(THR_INDEX, 32'h0002_03FF, 0);
    read_reg(THR_DATA, threshold_pattern(1023), '1, 0);
    write_reg(THR_INDEX, 32'h0001_0155, 0);
    read_reg(THR_DATA, 0, '1, 0);

    note("state words, dwell error and lane status");
    x = $urandom_range(4095, 0);
    y = $urandom_range(4095, 0);
    write_reg(LANE_ENABLE, 32'h1, 0);
    read_reg(LANE_STATUS, 32'h60, 32'h77, 0);
    strict_results = 1;
    next_cycle();
    put_sample(0, $urandom, $urandom, 2, 0);
    put_expect(0, NOT_TESTED, 0, 0, 0);
    for (int n = 0; n < 24; n++) begin
      next_cycle();
      put_sample(0, x, y, 5, 0);
      put_expect(0, NOT_TESTED, 0, 0, 0);
    end
    idle_cycles(4);
    // the visit of bin 5 stays open over invalid cycles
    read_reg(LANE_STATUS, 32'h61, 32'h77, 0);
    for (int n = 0; n < 3; n++) begin
      next_cycle();
      put_sample(0, y, x, 6, 0);
      put_expect(0, NOT_TESTED, 0, 0, 0);
    end
    for (int n = 0; n < 2; n++) begin
      next_cycle();
      put_sample(0, $urandom, $urandom, 7, 0);
      put_expect(0, NOT_TESTED, 0, 0, 0);
    end
    drain(40, "dwell-error traffic");
    strict_results = 0;
    read_reg(LANE_STATUS, 32'h60, 32'h77, 0);
    read_reg(DWELL_ERROR, 32'h1, '1, 0);
    write_reg(STATE_INDEX, 32'h0000_0005, 1);
    read_reg(STATE_INDEX, 32'h0001_0002, '1, 0);
    write_reg(STATE_INDEX, 32'h0001_0005, 0);
    for (int j = 0; j < 4; j++) read_reg(STATE_DATA + 12'(4 * j), 0, '1, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    // disabled but not idle for 20 more core cycles
    write_reg(STATE_INDEX, 32'h0000_0005, 1);
    wait_idle();
    write_reg(STATE_INDEX, 32'h0000_0005, 0);
    read_reg(STATE_DATA, (x << 8) | ((y & 32'hF) << 28), '1, 0);
    read_reg(STATE_DATA + 12'h4, y >> 4, 32'hFF, 0);
    read_value(STATE_DATA + 12'h4, value, err);
    if (value[31:8] == 0 || value[31:8] > 24'h1000) fail($sformatf("bin 5 var_n 0x%06h outside 1 to 0x1000", value[31:8]));
    read_value(STATE_DATA + 12'h8, value, err);
    if (value[23:0] == 0 || value[23:0] > 24'h1000) fail($sformatf("bin 5 var_o 0x%06h outside 1 to 0x1000", value[23:0]));
    if (value[31:24] != 0) fail($sformatf("bin 5 cov_no low byte 0x%02h, expected 0", value[31:24]));
    // count 24, near-singular, no dwell error
    read_reg(STATE_DATA + 12'hC, 32'h0230_0000, '1, 0);
    write_reg(STATE_INDEX, 32'h0000_0006, 0);
    read_reg(STATE_DATA, (y << 8) | ((x & 32'hF) << 28), '1, 0);
    read_reg(STATE_DATA + 12'h4, x >> 4, 32'hFF, 0);
    // count 3, near-singular and dwell error
    read_reg(STATE_DATA + 12'hC, 32'h0606_0000, '1, 0);
    foreach (empty_bins[k]) begin
      write_reg(STATE_INDEX, empty_bins[k], 0);
      for (int j = 0; j < 4; j++) read_reg(STATE_DATA + 12'(4 * j), 0, '1, 0);
    end
    write_reg(DWELL_ERROR, 32'h0, 0);
    read_reg(DWELL_ERROR, 32'h1, '1, 0);
    write_reg(DWELL_ERROR, 32'h6, 0);
    read_reg(DWELL_ERROR, 32'h1, '1, 0);
    write_reg(DWELL_ERROR, 32'h1, 0);
    read_reg(DWELL_ERROR, 32'h0, '1, 0);
    read_reg(LANE_STATUS, ALL_IDLE, '1, 0);

    note("threshold access while every sample changes bin");
    write_reg(LANE_ENABLE, 32'h7, 0);
    traffic_stop = 0;
    fork
      begin
        for (int n = 0; !traffic_stop; n++) begin
          next_cycle();
          for (int i = 0; i < LANES; i++) begin
            put_sample(i, $urandom, $urandom, 16 + ((n * 7 + i * 100) % 1000), 0);
            put_expect(i, NOT_TESTED, 0, 0, 0);
          end
        end
      end
      begin
        strict_results = 1;
        idle_cycles(40);
        for (int k = 0; k < 6; k++) begin
          write_reg(THR_INDEX, (k % 3) << 16 | (16 + k * 5), 0);
          write_reg(THR_DATA, 32'h0700 + k, 0);
          write_reg(THR_INDEX, (k % 3) << 16 | (16 + k * 5), 0);
          read_reg(THR_DATA, 32'h0700 + k, '1, 0);
          read_reg(THR_INDEX, (k % 3) << 16 | (16 + k * 5), '1, 0);
        end
        traffic_stop = 1;
      end
    join
    drain(40, "bin-per-cycle traffic");
    strict_results = 0;
    read_reg(DWELL_ERROR, 32'h7, '1, 0);
    read_reg(LANE_STATUS, 32'h0, 32'h77, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    wait_idle();
    write_reg(DWELL_ERROR, 32'h7, 0);
    read_reg(DWELL_ERROR, 32'h0, '1, 0);
    read_reg(LANE_ENABLE, 32'h0, '1, 0);
  endtask

  function automatic logic [31:0] threshold_pattern(input int bin);
    return 32'((bin * 40503 + 4660) & 16'hFFFF);
  endfunction

  task automatic apb_write_raw(input logic [11:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] rdata;
    int status;
    apb_access(1'b1, addr, data, rdata, err, status);
    if (status != DONE) err = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // bist: clear and March C- with the access rules around them

  task automatic refused_while_busy(input string what);
    write_reg(LANE_ENABLE, 32'h1, 1);
    write_reg(THR_DATA, 32'h0000_0123, 1);
    read_reg(THR_DATA, 0, 0, 1);
    write_reg(STATE_INDEX, 32'h0000_0011, 1);
    write_reg(TEST_CONTROL, 32'h1, 1);
    write_reg(TEST_CONTROL, 32'h2, 1);
    read_reg(TEST_STATUS, BUSY, BUSY, 0);
    note($sformatf("refused accesses during %s checked", what));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic err;
    int bin;

    note("clear, with refused accesses while it runs");
    write_reg(TEST_CONTROL, 32'h2, 0);
    read_reg(TEST_STATUS, BUSY, BUSY | BIST_DONE | CLEAR_DONE, 0);
    refused_while_busy("the clear");
    read_reg(ID, ID_VALUE, '1, 0);
    write_reg(lane_config(2), 32'h0040_1105, 0);
    read_reg(lane_config(2), 32'h0040_1105, '1, 0);
    poll_reg(TEST_STATUS, CLEAR_DONE, 32'hF, 300);
    read_reg(TEST_STATUS, CLEAR_DONE, '1, 0);
    read_reg(LANE_ENABLE, 0, '1, 0);
    read_reg(THR_INDEX, 0, '1, 0);
    read_reg(STATE_INDEX, 0, '1, 0);
    write_reg(lane_config(2), LANE_CONFIG_RESET, 0);

    note("state words and thresholds are 0 after the clear");
    check_memories_zero(-1);

    note("starts refused while a lane is enabled or not yet idle");
    write_reg(LANE_ENABLE, 32'h2, 0);
    write_reg(TEST_CONTROL, 32'h1, 1);
    write_reg(TEST_CONTROL, 32'h2, 1);
    read_reg(TEST_STATUS, CLEAR_DONE, '1, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    write_reg(TEST_CONTROL, 32'h2, 1);
    read_reg(TEST_STATUS, CLEAR_DONE, '1, 0);
    wait_idle();
    write_reg(TEST_CONTROL, 32'h3, 1);
    write_reg(TEST_CONTROL, 32'h0, 0);
    read_reg(TEST_STATUS, CLEAR_DONE, '1, 0);

    note("BIST, with refused and allowed accesses while it runs");
    write_reg(TEST_CONTROL, 32'h1, 0);
    read_reg(TEST_STATUS, BUSY, BUSY | BIST_DONE | CLEAR_DONE | BIST_FAILS, 0);
    refused_while_busy("BIST");
    write_reg(TEST_CONTROL, 32'h3, 1);
    write_reg(TEST_CONTROL, 32'h0, 0);
    read_reg(ID, ID_VALUE, '1, 0);
    write_reg(lane_config(1), 32'h00C0_2007, 0);
    read_reg(lane_config(1), 32'h00C0_2007, '1, 0);
    write_reg(init_var(0), 32'h0000_0321, 0);
    read_reg(init_var(0), 32'h0000_0321, '1, 0);
    write_reg(THR_INDEX, 32'h0002_0155, 0);
    read_reg(THR_INDEX, 32'h0002_0155, '1, 0);
    read_reg(STATE_INDEX, 32'h0002_03FF, '1, 0);
    for (int j = 0; j < 4; j++) read_reg(STATE_DATA + 12'(4 * j), 0, '1, 0);
    read_reg(DWELL_ERROR, 0, '1, 0);
    read_reg(LANE_STATUS, ALL_IDLE, '1, 0);
    read_reg(LANE_ENABLE, 0, '1, 0);
    read_reg(TEST_STATUS, BUSY, BUSY, 0);
    poll_reg(TEST_STATUS, BIST_DONE, 32'hF, 1500);
    read_reg(TEST_STATUS, BIST_DONE, '1, 0);
    read_reg(BIST_FAIL, 0, '1, 0);
    read_reg(LANE_ENABLE, 0, '1, 0);
    read_reg(THR_INDEX, 32'h0002_0155, '1, 0);
    read_reg(lane_config(1), 32'h00C0_2007, '1, 0);
    write_reg(lane_config(1), LANE_CONFIG_RESET, 0);
    write_reg(init_var(0), INIT_VAR_RESET, 0);

    note("clear after BIST, and lanes work");
    write_reg(TEST_CONTROL, 32'h2, 0);
    read_reg(TEST_STATUS, BUSY, 32'hF, 0);
    poll_reg(TEST_STATUS, CLEAR_DONE, 32'hF, 300);
    known_forget();
    write_reg(LANE_ENABLE, 32'h7, 0);
    known_begin(3'b111);
    strict_results = 1;
    known_stream(600);
    drain(40, "stream after BIST");
    strict_results = 0;
    read_reg(DWELL_ERROR, 0, '1, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    wait_idle();

    note("the clear erases what the lanes and the APB port wrote");
    for (int k = 0; k < 40; k++) begin
      bin = (k < 2) ? k * 1023 : $urandom_range(1022, 1);
      write_reg(THR_INDEX, 32'h0001_0000 | bin, 0);
      write_reg(THR_DATA, 32'h8000 | k, 0);
      touched_thr[1][bin] = 1;
    end
    write_reg(THR_INDEX, 32'h0001_0000 | bin, 0);
    read_reg(THR_DATA, 32'h8027, '1, 0);
    for (int b = 16; b < 1023; b++) begin
      if (bin_state[0][b] == 1 && b != known_bin[0]) begin
        write_reg(STATE_INDEX, b, 0);
        read_value(STATE_DATA + 12'hC, value, err);
        if (value[24:17] < 24) fail($sformatf("lane 0 bin %0d filled by the stream has count %0d", b, value[24:17]));
        break;
      end
    end
    clear_memories();
    check_memories_zero($urandom_range(2, 0));
  endtask

  // ---------------------------------------------------------------------
  // core_reset: the core reset alone

  // an access that starts right after a core reset: PSLVERR while the flag is set, then OKAY
  task automatic access_after_core_reset(input logic [31:0] expect_data, inout int refused);
    logic [31:0] data;
    logic err;
    int status;
    int n;
    for (n = 0; n < 8; n++) begin
      apb_access(1'b0, lane_config(0), '0, data, err, status);
      if (status != DONE) return;
      if (n == 0 && apb_waits > first_waits_max) first_waits_max = apb_waits;
      if (!err) break;
      if (n == 0) refused++;
    end
    if (n == 8) fail("accesses after the core reset still end with PSLVERR");
    else if (data !== expect_data)
      fail($sformatf("first OKAY read of LANE_CONFIG(0) after the core reset gave 0x%08h, expected 0x%08h", data, expect_data));
  endtask

  task automatic sweep_core_reset(input bit write);
    logic [31:0] data;
    logic [31:0] value;
    logic err;
    int status;
    int okay;
    int refused;
    int refused_after;
    realtime setup;
    realtime fall;
    okay = 0;
    refused = 0;
    refused_after = 0;
    first_waits_max = 0;
    for (int k = -2; k <= 24; k++) begin
      value = 32'h0000_0001 | ((k & 32'hFF) << 16) | (32'h3C << 8) | ((k & 3) << 1);
      if (!write) write_reg(lane_config(0), value, 0);
      @(negedge apb_clk);
      setup = $realtime + APB_PERIOD_NS;
      fall = setup + k * period_ns + 0.37 * period_ns;
      fork
        apb_access(write, write ? LANE_ENABLE : lane_config(0), 32'h7, data, err, status);
        begin
          #(fall - $realtime);
          pulse_reset(1, 0.0);
        end
      join
      if (status != DONE) continue;
      if (err) refused++;
      else okay++;
      if (fall < setup && !err)
        fail($sformatf("%s started %0.1f ns into a core reset ended OKAY", direction(write), setup - fall));
      if (apb_end_time < fall && err)
        fail($sformatf("%s that completed before the core reset ended PSLVERR", direction(write)));
      if (!write && !err && data !== value)
        fail($sformatf("read crossing a core reset (offset %0d cycles) ended OKAY with 0x%08h, expected 0x%08h", k, data, value));
      access_after_core_reset(LANE_CONFIG_RESET, refused_after);
      settle();
      read_reg(LANE_ENABLE, 0, '1, 0);
      read_reg(lane_config(0), LANE_CONFIG_RESET, '1, 0);
    end
    note($sformatf("%s sweep: %0d OKAY, %0d PSLVERR; %0d first accesses after the reset refused, at most %0d wait cycles",
                   direction(write), okay, refused, refused_after, first_waits_max));
    if (okay == 0 || refused == 0) fail("the core reset sweep did not reach both outcomes");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic err;
    int status;
    int refused_after;

    note("reset in mid-traffic");
    clear_memories();
    write_reg(init_var(1), 32'h0000_00F0, 0);
    write_reg(THR_INDEX, 32'h0002_0010, 0);
    write_reg(LANE_ENABLE, 32'h7, 0);
    known_begin(3'b111);
    strict_results = 1;
    fork
      known_stream(900);
      begin
        idle_cycles($urandom_range(560, 500));
        #(0.41 * period_ns);
        fork
          pulse_reset(1, 0.0);
          begin
            #(5.0);
            apb_access(1'b0, ID, '0, data, err, status);
            if (status == DONE && !err) fail("read started during the core reset ended OKAY");
          end
        join
      end
    join
    drain(40, "stream across the core reset");
    strict_results = 0;
    settle();
    check_defaults();

    note("reset in each core cycle of a write crossing");
    sweep_core_reset(1);
    note("reset in each core cycle of a read crossing");
    sweep_core_reset(0);

    note("reset during the clear and during BIST");
    write_reg(TEST_CONTROL, 32'h2, 0);
    idle_cycles(150);
    #(0.29 * period_ns);
    pulse_reset(1, 0.0);
    refused_after = 0;
    access_after_core_reset(LANE_CONFIG_RESET, refused_after);
    settle();
    read_reg(TEST_STATUS, 0, '1, 0);
    write_reg(TEST_CONTROL, 32'h1, 0);
    idle_cycles(400);
    #(0.29 * period_ns);
    pulse_reset(1, 0.0);
    settle();
    read_reg(TEST_STATUS, 0, '1, 0);
    read_reg(BIST_FAIL, 0, '1, 0);
    read_reg(LANE_STATUS, ALL_IDLE, '1, 0);

    note("normal operation after the resets");
    clear_memories();
    write_reg(LANE_ENABLE, 32'h7, 0);
    known_begin(3'b111);
    strict_results = 1;
    known_stream(500);
    drain(40, "stream after the core resets");
    strict_results = 0;
    read_reg(DWELL_ERROR, 0, '1, 0);
  endtask

  // ---------------------------------------------------------------------
  // apb_reset: the APB reset alone, while the core keeps running

  // starts an access at offset_ns after the next setup edge and resets the APB side
  task automatic access_with_apb_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       input real offset_ns, output logic [31:0] data, output logic err,
                                       output int status, output realtime fall);
    realtime setup;
    @(negedge apb_clk);
    setup = $realtime + APB_PERIOD_NS;
    fall = setup + offset_ns;
    fork
      apb_access(write, addr, wdata, data, err, status);
      begin
        #(fall - $realtime);
        pulse_reset(2, 0.0);
      end
    join
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] after;
    logic err;
    int status;
    int full;
    int none;
    realtime fall;
    real offset;
    bit completed;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int bin;

    clear_memories();
    first_waits_max = 0;
    write_reg(LANE_ENABLE, 32'h5, 0);
    known_begin(3'b101);
    strict_results = 1;
    fork
      known_stream(0);
      begin
        idle_cycles(50);

        note("reset in each half cycle of a LANE_CONFIG write");
        full = 0;
        none = 0;
        for (int j = -2; j <= 20; j++) begin
          offset = j * APB_PERIOD_NS / 2.0 + 3.3;
          old_value = 32'h0033_2205;
          new_value = 32'h00CC_DD07 ^ (j << 8);
          write_reg(lane_config(1), old_value, 0);
          access_with_apb_reset(1'b1, lane_config(1), new_value, offset, data, err, status, fall);
          if (status == DONE && err) fail("LANE_CONFIG write ended PSLVERR");
          completed = (status == DONE);
          apb_access(1'b0, lane_config(1), '0, after, err, status);
          if (apb_waits > first_waits_max) first_waits_max = apb_waits;
          if (status != DONE || err)
            fail($sformatf("first access after the APB reset (offset %0.1f ns) did not complete OKAY", offset));
          else if (completed && after !== new_value)
            fail($sformatf("LANE_CONFIG write completed OKAY before the APB reset, but reads back 0x%08h", after));
          else if (after === new_value) full++;
          else if (after === old_value) none++;
          else fail($sformatf("LANE_CONFIG(1) after an APB reset in a write reads 0x%08h, neither 0x%08h nor 0x%08h",
                              after, old_value, new_value));
          read_reg(LANE_ENABLE, 32'h5, '1, 0);
          read_reg(lane_config(0), LANE_CONFIG_RESET, '1, 0);
        end
        note($sformatf("LANE_CONFIG write: %0d took full effect, %0d none; first access after at most %0d wait cycles",
                       full, none, first_waits_max));
        if (full == 0 || none == 0) fail("the APB reset sweep of a write did not reach both outcomes");

        note("reset in each half cycle of a THR_DATA write");
        full = 0;
        none = 0;
        for (int j = -2; j <= 20; j++) begin
          offset = j * APB_PERIOD_NS / 2.0 + 6.1;
          bin = 300 + 2 * (j + 2);
          old_value = 32'h1000 + j;
          new_value = 32'h8000 + j;
          write_reg(THR_INDEX, 32'h0001_0000 | bin, 0);
          write_reg(THR_DATA, old_value, 0);
          write_reg(THR_INDEX, 32'h0001_0000 | bin, 0);
          access_with_apb_reset(1'b1, THR_DATA, new_value, offset, data, err, status, fall);
          if (status == DONE && err) fail("THR_DATA write ended PSLVERR");
          completed = (status == DONE);
          apb_access(1'b0, THR_INDEX, '0, after, err, status);
          if (status != DONE || err) begin
            fail($sformatf("first access after the APB reset (offset %0.1f ns) did not complete OKAY", offset));
            continue;
          end
          if (completed && after !== (32'h0001_0000 | (bin + 1)))
            fail($sformatf("THR_DATA write completed OKAY before the APB reset, but THR_INDEX reads 0x%08h", after));
          if (after === (32'h0001_0000 | (bin + 1))) begin
            full++;
            write_reg(THR_INDEX, 32'h0001_0000 | bin, 0);
            read_reg(THR_DATA, new_value, '1, 0);
          end else if (after === (32'h0001_0000 | bin)) begin
            none++;
            read_reg(THR_DATA, old_value, '1, 0);
          end else
            fail($sformatf("THR_INDEX after an APB reset in a THR_DATA write reads 0x%08h", after));
          read_reg(LANE_ENABLE, 32'h5, '1, 0);
        end
        note($sformatf("THR_DATA write: %0d took full effect, %0d none", full, none));
        if (full == 0 || none == 0) fail("the APB reset sweep of a THR_DATA write did not reach both outcomes");

        note("reset in each half cycle of a read");
        old_value = 32'h0044_1806;
        write_reg(lane_config(1), old_value, 0);
        for (int j = -2; j <= 20; j++) begin
          offset = j * APB_PERIOD_NS / 2.0 + 1.7;
          access_with_apb_reset(1'b0, lane_config(1), '0, offset, data, err, status, fall);
          if (status == DONE && (err || data !== old_value))
            fail($sformatf("read completed before the APB reset gave 0x%08h%s", data, pick(err, " with PSLVERR", "")));
          apb_access(1'b0, ID, '0, after, err, status);
          if (status != DONE || err || after !== ID_VALUE)
            fail($sformatf("first read after the APB reset (offset %0.1f ns) gave 0x%08h%s", offset, after, pick(err, " with PSLVERR", "")));
          read_reg(lane_config(1), old_value, '1, 0);
        end
        read_reg(LANE_ENABLE, 32'h5, '1, 0);
        read_reg(DWELL_ERROR, 0, '1, 0);
        known_stop = 1;
      end
    join
    drain(40, "stream across the APB resets");
    strict_results = 0;
    write_reg(LANE_ENABLE, 32'h0, 0);
    wait_idle();
    write_reg(lane_config(1), LANE_CONFIG_RESET, 0);
    read_reg(lane_config(1), LANE_CONFIG_RESET, '1, 0);
  endtask

  // ---------------------------------------------------------------------
  // both_reset: both resets together from a random state

  task automatic random_samples();
    int bin [LANES];
    int left [LANES];
    while (!traffic_stop) begin
      next_cycle();
      for (int i = 0; i < LANES; i++) begin
        if ($urandom_range(9, 0) < 2) continue;
        if (left[i] <= 0) begin
          bin[i] = $urandom_range(1023, 0);
          left[i] = ($urandom_range(3, 0) == 0) ? $urandom_range(5, 1) : $urandom_range(40, 20);
        end
        left[i]--;
        put_sample(i, $urandom, $urandom, bin[i], ($urandom_range(7, 0) == 0) ? $urandom : 0);
      end
    end
  endtask

  task automatic random_apb();
    logic [11:0] addrs [22];
    logic [31:0] data;
    logic [31:0] wdata;
    logic [11:0] addr;
    logic err;
    int status;
    addrs = '{LANE_ENABLE, LANE_STATUS, DWELL_ERROR, TEST_CONTROL, TEST_STATUS, BIST_FAIL, ID,
              12'h020, 12'h024, 12'h030, 12'h034, 12'h040, 12'h044, THR_INDEX, THR_DATA,
              STATE_INDEX, STATE_DATA, 12'h118, 12'h11C, 12'h120, 12'h018, 12'h2A8};
    while (!traffic_stop) begin
      addr = addrs[$urandom_range(21, 0)];
      wdata = $urandom;
      if (addr == TEST_CONTROL) wdata = $urandom_range(3, 0);
      if (addr == LANE_ENABLE && $urandom_range(1, 0) == 0) wdata = 0;
      apb_access($urandom_range(1, 0), addr, wdata, data, err, status);
      if (!traffic_stop && $urandom_range(3, 0) == 0) repeat ($urandom_range(6, 1)) @(negedge apb_clk);
    end
  endtask

  task automatic test_both_reset();
    logic [31:0] data;
    logic err;
    int status;
    int refused_after;

    note("random traffic and accesses");
    traffic_stop = 0;
    fork
      random_samples();
      random_apb();
      begin
        idle_cycles($urandom_range(900, 300));
        #($urandom_range(999, 1) / 100.0);
        note("both resets together");
        traffic_stop = 1;
        pulse_reset(3, 0.0);
      end
    join
    refused_after = 0;
    access_after_core_reset(LANE_CONFIG_RESET, refused_after);
    note($sformatf("first access after the resets %s", pick(refused_after != 0, "refused", "OKAY")));
    settle();
    check_defaults();

    note("clear, enable and a short stream");
    clear_memories();
    write_reg(LANE_ENABLE, 32'h7, 0);
    known_begin(3'b111);
    strict_results = 1;
    known_stream(500);
    drain(40, "stream after both resets");
    strict_results = 0;
    read_reg(DWELL_ERROR, 0, '1, 0);
    read_reg(LANE_STATUS, 32'h0, 32'h70, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    wait_idle();

    note("both resets in test mode, where they bypass their synchronizers");
    write_reg(lane_config(2), 32'h0011_2203, 0);
    write_reg(LANE_ENABLE, 32'h4, 0);
    test_mode = 1'b1;
    settle();
    fork
      pulse_reset(3, 0.0);
      begin
        #(APB_PERIOD_NS * 2.5);
        apb_access(1'b0, ID, '0, data, err, status);
        if (status == DONE && !err) fail("read started during the resets in test mode ended OKAY");
      end
    join
    settle();

    note("registers, the clear and a stream in test mode");
    check_defaults();
    write_reg(lane_config(1), 32'h0022_1105, 0);
    write_reg(init_var(1), 32'h0000_0777, 0);
    read_reg(lane_config(1), 32'h0022_1105, '1, 0);
    read_reg(init_var(1), 32'h0000_0777, '1, 0);
    write_reg(lane_config(1), LANE_CONFIG_RESET, 0);
    write_reg(init_var(1), INIT_VAR_RESET, 0);
    clear_memories();
    write_reg(LANE_ENABLE, 32'h7, 0);
    known_density = 100;
    known_begin(3'b111);
    strict_results = 1;
    fork
      known_stream(0);
      begin
        idle_cycles(300);
        note("core reset in test mode, with no synchronizer delay");
        #(0.29 * period_ns);
        pulse_reset(1, 0.0);
        idle_cycles(100);
        known_stop = 1;
      end
    join
    drain(40, "stream across the core reset in test mode");
    strict_results = 0;
    known_density = 90;
    settle();
    check_defaults();
    write_reg(init_var(0), 32'h0000_0123, 0);
    read_reg(init_var(0), 32'h0000_0123, '1, 0);
    write_reg(init_var(0), INIT_VAR_RESET, 0);

    note("back to functional mode");
    test_mode = 1'b0;
    settle();
    check_defaults();
    clear_memories();
    write_reg(LANE_ENABLE, 32'h7, 0);
    known_begin(3'b111);
    strict_results = 1;
    known_stream(300);
    drain(40, "stream after test mode");
    strict_results = 0;
    read_reg(DWELL_ERROR, 0, '1, 0);
    write_reg(LANE_ENABLE, 32'h0, 0);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // watchdog

  task automatic watchdog(input real limit_ns);
    int last;
    real stalled;
    last = -1;
    stalled = 0.0;
    forever begin
      #(20_000.0);
      if (progress == last) stalled += 20_000.0;
      else stalled = 0.0;
      last = progress;
      if (stalled >= 200_000.0) begin
        fail("watchdog: no progress for 200 us");
        finish_run();
      end
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: run exceeded %0.0f ns", limit_ns));
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    in_valid = '0;
    in_normal = '0;
    in_oblique = '0;
    in_bin = '0;
    in_flags = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    cycle = 0;
    fail_count = 0;
    progress = 0;
    finished = 0;
    core_monitor_on = 0;
    apb_monitor_on = 0;
    strict_results = 0;
    measure_throughput = 0;
    stage_full = 0;
    stage_valid = '0;
    stage_expect = '0;
    latency_min = 1 << 30;
    latency_max = -1;
    first_result_cycle = -1;
    last_result_cycle = -1;
    result_sum = 0;
    traffic_start = -1;
    traffic_end = -1;
    known_density = 90;
    known_stop = 0;
    known_after_reset = 0;
    known_lanes = '0;
    traffic_stop = 0;
    for (int i = 0; i < LANES; i++) begin
      expect_rd[i] = 0;
      expect_wr[i] = 0;
      taken_rd[i] = 0;
      taken_wr[i] = 0;
      known_bin[i] = 1023;
      known_left[i] = 0;
      known_kind[i] = PLAIN;
      known_fresh[i] = 1;
    end
    for (int s = 0; s < HISTORY; s++) begin
      history_valid[s] = '0;
      history_bin[s] = '0;
      history_flags[s] = '0;
    end
    known_forget();
    for (int i = 0; i < LANES; i++)
      for (int b = 0; b < 1024; b++) begin
        touched_state[i][b] = 0;
        touched_thr[i][b] = 0;
      end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.70;
    reset_min_ns = 4.0 * APB_PERIOD_NS + 2.0 * period_ns;
    measure_throughput = (test_name == "workload");
    $display("dace_dcf_tb: test %s, core period %0.3f ns, reset %0.2f ns", test_name, period_ns, reset_min_ns);

    // clocks
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(APB_PHASE_NS);
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
      end
      watchdog(directed(test_name) ? 20_000_000.0 : 200_000_000.0);
    join_none

    // both resets at their minimum length
    core_fall = 0.0;
    #(reset_min_ns);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    core_release = $realtime;
    apb_fresh = 1;
    @(negedge core_clk);
    core_monitor_on = 1;
    @(negedge apb_clk);
    apb_monitor_on = 1;
    settle();

    case (test_name)
      "regs":       test_regs();
      "bist":       test_bist();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "both_reset": test_both_reset();
      default:      run_vectors({"tests/cases/", test_name, ".vec"});
    endcase

    idle_cycles(30);
    finish_run();
  end

endmodule
