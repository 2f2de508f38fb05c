// Lane state and threshold memories

module dcf_lane_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_en,
  input  logic         fetch,
  input  logic [9:0]   fetch_bin,
  input  logic         word_bank,
  output logic [127:0] fetch_word,
  output logic [15:0]  fetch_threshold,
  output logic [39:0]  even_means,
  output logic [39:0]  odd_means,
  input  logic         wb_valid,
  input  logic [9:0]   wb_bin,
  input  logic [127:0] wb_word,
  input  logic         mem_req,
  input  logic [1:0]   mem_kind,
  input  logic [9:0]   mem_bin,
  input  logic [15:0]  mem_wdata,
  output logic         mem_ack,
  output logic [15:0]  thr_rdata,
  output logic [127:0] state_rdata,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [4:0]   bist_fail
);

  localparam logic [1:0] KindThresholdWrite = 2'd0;
  localparam logic [1:0] KindThresholdRead = 2'd1;
  localparam logic [1:0] KindStateRead = 2'd2;

  // Register the BIST bus once in each lane. The bus is the same for every lane, so the
  // attribute keeps synthesis from merging the lanes' registers into one for the chip.
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_wdata_even_lo;
  logic       bist_wdata_even_hi;
  logic       bist_wdata_odd_lo;
  logic       bist_wdata_odd_hi;
  logic       bist_wdata_thr;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic       bist_read;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_expect_q <= bist_expect;
  end

  // give each macro its own copy of the BIST write data
  (* keep *)
  always_ff @(posedge clk) begin
    bist_wdata_even_lo <= bist_wdata;
    bist_wdata_even_hi <= bist_wdata;
    bist_wdata_odd_lo <= bist_wdata;
    bist_wdata_odd_hi <= bist_wdata;
    bist_wdata_thr <= bist_wdata;
  end

  assign bist_read = bist_en_q && bist_men_q && bist_ren_q;

  // sequence register accesses
  typedef enum logic [2:0] {
    AccessIdle,
    AccessWait,
    AccessRead,
    AccessLoad,
    AccessAck
  } access_state_t;

  access_state_t access_state;
  logic          access_clk;
  logic [1:0]    access_kind;
  logic [9:0]    access_bin;
  logic [15:0]   access_wdata;
  logic          access_accept;
  logic          state_waiting;
  logic          threshold_waiting;
  logic          threshold_go;
  logic          state_go;

  assign access_accept = (access_state == AccessIdle) && mem_req;

  // A lane fetch goes ahead of every access, and a write-back ahead of a state read.
  // Fetches never come in consecutive cycles and write-backs at most in two, so an
  // access waits two cycles at most.
  assign threshold_go = threshold_waiting && !fetch && !bist_en_q;
  assign state_go = state_waiting && !fetch && !wb_valid && !bist_en_q;

  // Track the kind of the waiting access in two flops of its own, so that the macro
  // pins do not decode the access state.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_waiting <= 1'b0;
      threshold_waiting <= 1'b0;
    end else begin
      state_waiting <= (access_accept && mem_kind == KindStateRead)
                     || (state_waiting && !state_go);
      threshold_waiting <= (access_accept && mem_kind != KindStateRead)
                         || (threshold_waiting && !threshold_go);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= AccessIdle;
    end else begin
      case (access_state)
        AccessIdle: if (mem_req) access_state <= AccessWait;
        AccessWait: begin
          if (threshold_go && access_kind == KindThresholdWrite) access_state <= AccessAck;
          else if (threshold_go || state_go) access_state <= AccessRead;
        end
        AccessRead: access_state <= AccessLoad;
        AccessLoad: access_state <= AccessAck;
        default: access_state <= AccessIdle;
      endcase
    end
  end

  assign mem_ack = (access_state == AccessAck);

  dcf_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_accept),
    .test_enable(test_scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_kind <= mem_kind;
    access_bin <= mem_bin;
    access_wdata <= mem_wdata;
  end

  // drive the functional macro ports
  logic        fetch_even;
  logic        fetch_odd;
  logic        wb_even;
  logic        wb_odd;
  logic        access_even;
  logic        access_odd;
  logic        even_men;
  logic        even_wen;
  logic        even_ren;
  logic [8:0]  even_addr;
  logic        odd_men;
  logic        odd_wen;
  logic        odd_ren;
  logic [8:0]  odd_addr;
  logic        thr_men;
  logic        thr_wen;
  logic        thr_ren;
  logic [8:0]  thr_addr;
  logic [31:0] thr_din;
  logic [31:0] thr_mask;

  // The dwell rule keeps write-backs and fetches apart. Should they meet on a bank, the
  // write-back is dropped so that the fetch's address and data stay intact.
  assign fetch_even = fetch && !fetch_bin[0] && !bist_en_q;
  assign fetch_odd = fetch && fetch_bin[0] && !bist_en_q;
  assign wb_even = wb_valid && !wb_bin[0] && !fetch_even && !bist_en_q;
  assign wb_odd = wb_valid && wb_bin[0] && !fetch_odd && !bist_en_q;
  assign access_even = state_go && !access_bin[0];
  assign access_odd = state_go && access_bin[0];

  assign even_men = fetch_even || wb_even || access_even;
  assign even_wen = wb_even;
  assign even_ren = fetch_even || access_even;
  assign even_addr = fetch_even ? fetch_bin[9:1] : wb_even ? wb_bin[9:1] : access_bin[9:1];

  assign odd_men = fetch_odd || wb_odd || access_odd;
  assign odd_wen = wb_odd;
  assign odd_ren = fetch_odd || access_odd;
  assign odd_addr = fetch_odd ? fetch_bin[9:1] : wb_odd ? wb_bin[9:1] : access_bin[9:1];

  assign thr_men = (fetch && !bist_en_q) || threshold_go;
  assign thr_wen = threshold_go && (access_kind == KindThresholdWrite);
  assign thr_ren = (fetch && !bist_en_q) || (threshold_go && access_kind == KindThresholdRead);
  assign thr_addr = fetch ? fetch_bin[9:1] : access_bin[9:1];
  assign thr_din = {access_wdata, access_wdata};
  assign thr_mask = access_bin[0] ? 32'hFFFF0000 : 32'h0000FFFF;

  // instantiate the macros
  logic [63:0] even_lo_dout;
  logic [63:0] even_hi_dout;
  logic [63:0] odd_lo_dout;
  logic [63:0] odd_hi_dout;
  logic [31:0] thr_dout;

  dcf_sram_512x64 u_even_lo (
    .clk(clk),
    .men(even_men),
    .wen(even_wen),
    .ren(even_ren),
    .addr(even_addr),
    .din(wb_word[63:0]),
    .bit_mask({64{1'b1}}),
    .dout(even_lo_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din({64{bist_wdata_even_lo}}),
    .bist_bit_mask({64{1'b1}})
  );

  dcf_sram_512x64 u_even_hi (
    .clk(clk),
    .men(even_men),
    .wen(even_wen),
    .ren(even_ren),
    .addr(even_addr),
    .din(wb_word[127:64]),
    .bit_mask({64{1'b1}}),
    .dout(even_hi_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din({64{bist_wdata_even_hi}}),
    .bist_bit_mask({64{1'b1}})
  );

  dcf_sram_512x64 u_odd_lo (
    .clk(clk),
    .men(odd_men),
    .wen(odd_wen),
    .ren(odd_ren),
    .addr(odd_addr),
    .din(wb_word[63:0]),
    .bit_mask({64{1'b1}}),
    .dout(odd_lo_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din({64{bist_wdata_odd_lo}}),
    .bist_bit_mask({64{1'b1}})
  );

  dcf_sram_512x64 u_odd_hi (
    .clk(clk),
    .men(odd_men),
    .wen(odd_wen),
    .ren(odd_ren),
    .addr(odd_addr),
    .din(wb_word[127:64]),
    .bit_mask({64{1'b1}}),
    .dout(odd_hi_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din({64{bist_wdata_odd_hi}}),
    .bist_bit_mask({64{1'b1}})
  );

  dcf_sram_512x32 u_thr (
    .clk(clk),
    .men(thr_men),
    .wen(thr_wen),
    .ren(thr_ren),
    .addr(thr_addr),
    .din(thr_din),
    .bit_mask(thr_mask),
    .dout(thr_dout),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din({32{bist_wdata_thr}}),
    .bist_bit_mask({32{1'b1}})
  );

  // capture read data after every read
  logic        capture_even;
  logic        capture_odd;
  logic        capture_thr;
  logic        even_clk;
  logic        odd_clk;
  logic        thr_clk;
  logic [63:0] even_lo_q;
  logic [63:0] even_hi_q;
  logic [63:0] odd_lo_q;
  logic [63:0] odd_hi_q;
  logic [31:0] thr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_even <= 1'b0;
      capture_odd <= 1'b0;
      capture_thr <= 1'b0;
    end else begin
      capture_even <= even_ren || bist_read;
      capture_odd <= odd_ren || bist_read;
      capture_thr <= thr_ren || bist_read;
    end
  end

  dcf_clock_gate u_even_gate (
    .clk(clk),
    .enable(capture_even),
    .test_enable(test_scan_en),
    .gated_clk(even_clk)
  );

  dcf_clock_gate u_odd_gate (
    .clk(clk),
    .enable(capture_odd),
    .test_enable(test_scan_en),
    .gated_clk(odd_clk)
  );

  dcf_clock_gate u_thr_gate (
    .clk(clk),
    .enable(capture_thr),
    .test_enable(test_scan_en),
    .gated_clk(thr_clk)
  );

  always_ff @(posedge even_clk) begin
    even_lo_q <= even_lo_dout;
    even_hi_q <= even_hi_dout;
  end

  always_ff @(posedge odd_clk) begin
    odd_lo_q <= odd_lo_dout;
    odd_hi_q <= odd_hi_dout;
  end

  always_ff @(posedge thr_clk) begin
    thr_q <= thr_dout;
  end

  // select the bank of the stage 2 sample
  assign fetch_word = word_bank ? {odd_hi_q, odd_lo_q} : {even_hi_q, even_lo_q};
  assign fetch_threshold = word_bank ? thr_q[31:16] : thr_q[15:0];
  assign even_means = even_lo_q[39:0];
  assign odd_means = odd_lo_q[39:0];

  // hold register access read data
  logic state_load_clk;
  logic thr_load_clk;

  dcf_clock_gate u_state_load_gate (
    .clk(clk),
    .enable(access_state == AccessLoad && access_kind == KindStateRead),
    .test_enable(test_scan_en),
    .gated_clk(state_load_clk)
  );

  dcf_clock_gate u_thr_load_gate (
    .clk(clk),
    .enable(access_state == AccessLoad && access_kind != KindStateRead),
    .test_enable(test_scan_en),
    .gated_clk(thr_load_clk)
  );

  always_ff @(posedge state_load_clk) begin
    state_rdata <= access_bin[0] ? {odd_hi_q, odd_lo_q} : {even_hi_q, even_lo_q};
  end

  always_ff @(posedge thr_load_clk) begin
    thr_rdata <= access_bin[0] ? thr_q[31:16] : thr_q[15:0];
  end

  // compare BIST read data
  dcf_mbist_collar #(.WIDTH(64)) u_even_lo_collar (
    .clk(clk),
    .rst(rst),
    .check(bist_check_q),
    .expect_value(bist_expect_q),
    .clear(bist_clear_q),
    .read_data(even_lo_q),
    .fail(bist_fail[0])
  );

  dcf_mbist_collar #(.WIDTH(64)) u_even_hi_collar (
    .clk(clk),
    .rst(rst),
    .check(bist_check_q),
    .expect_value(bist_expect_q),
    .clear(bist_clear_q),
    .read_data(even_hi_q),
    .fail(bist_fail[1])
  );

  dcf_mbist_collar #(.WIDTH(64)) u_odd_lo_collar (
    .clk(clk),
    .rst(rst),
    .check(bist_check_q),
    .expect_value(bist_expect_q),
    .clear(bist_clear_q),
    .read_data(odd_lo_q),
    .fail(bist_fail[2])
  );

  dcf_mbist_collar #(.WIDTH(64)) u_odd_hi_collar (
    .clk(clk),
    .rst(rst),
    .check(bist_check_q),
    .expect_value(bist_expect_q),
    .clear(bist_clear_q),
    .read_data(odd_hi_q),
    .fail(bist_fail[3])
  );

  dcf_mbist_collar #(.WIDTH(32)) u_thr_collar (
    .clk(clk),
    .rst(rst),
    .check(bist_check_q),
    .expect_value(bist_expect_q),
    .clear(bist_clear_q),
    .read_data(thr_q),
    .fail(bist_fail[4])
  );

endmodule
