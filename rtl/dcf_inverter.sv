// Shared covariance inverter
module dcf_inverter #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_scan_en,
  input  logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0][23:0] req_var_n,
  input  logic [LANES-1:0][23:0] req_var_o,
  input  logic [LANES-1:0][24:0] req_cov,
  output logic [LANES-1:0]       rsp_valid,
  output dcf_pkg::inverse_t      rsp
);

  import dcf_pkg::*;

  typedef struct packed {
    logic [23:0] carry;
    logic [23:0] sum;
  } row_pair_t;

  // The reciprocal's first four bits come from comparing md with these limits,
  // floor((2**15 - 1) / j) for j = 9 to 15, because the dividend is constant.
  localparam logic [11:0] QUOTIENT_LIMIT [7] = '{12'd3640, 12'd3276, 12'd2978, 12'd2730,
                                                  12'd2520, 12'd2340, 12'd2184};

  // Form every difference of a division step in parallel and let the signs pick
  // the digit, so that no step waits on a subtraction. Bits above 11 only feed a
  // sign, because a selected difference is below md.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [14:0] divide_radix8(input logic [11:0]      remainder,
                                                input logic [7:1][14:0] multiple);
    logic [15:0] shifted, less;
    logic [8:0]  fits;
    shifted       = {1'b0, remainder, 3'b111};
    fits          = 9'b000000001;
    divide_radix8 = '0;
    for (int k = 1; k < 8; k++) begin
      less    = shifted - {1'b0, multiple[k]};
      fits[k] = !less[15];
      if (fits[k]) divide_radix8[11:0] = less[11:0];
    end
    if (!fits[1]) divide_radix8[11:0] = shifted[11:0];
    for (int k = 1; k < 8; k++) begin
      if (fits[k] && !fits[k+1]) divide_radix8[14:12] = 3'(k);
    end
  endfunction

  function automatic logic [13:0] divide_radix4(input logic [11:0] remainder,
                                                input logic [11:0] divisor,
                                                input logic [13:0] divisor3);
    logic [14:0] shifted, less1, less2, less3;
    shifted = {1'b0, remainder, 2'b11};
    less1   = shifted - {3'b000, divisor};
    less2   = shifted - {2'b00, divisor, 1'b0};
    less3   = shifted - {1'b0, divisor3};
    if (!less3[14])      divide_radix4 = {2'd3, less3[11:0]};
    else if (!less2[14]) divide_radix4 = {2'd2, less2[11:0]};
    else if (!less1[14]) divide_radix4 = {2'd1, less1[11:0]};
    else                 divide_radix4 = {2'd0, shifted[11:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Add three rows in carry-save form
  function automatic row_pair_t compress(input logic [23:0] x, input logic [23:0] y,
                                         input logic [23:0] z);
    compress.sum   = x ^ y ^ z;
    compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Multiply by reciprocal bits 11 to 5. Bits 7 to 5 arrive late in stage 4, so
  // their rows enter the carry-save tree last.
  function automatic logic [18:0] upper_product(input logic [11:0] mant, input logic [2:0] top,
                                                input logic [2:0] next);
    logic [23:0] rows [7];
    row_pair_t   early1, early2, late1, late2, late3;
    for (int j = 0; j < 3; j++) begin
      rows[j]   = next[j] ? {12'd0, mant} << j : 24'd0;
      rows[j+3] = top[j] ? {12'd0, mant} << (j + 3) : 24'd0;
    end
    rows[6]       = {12'd0, mant} << 6;
    early1        = compress(rows[6], rows[5], rows[4]);
    early2        = compress(early1.sum, early1.carry, rows[3]);
    late1         = compress(rows[2], rows[1], rows[0]);
    late2         = compress(early2.sum, early2.carry, late1.sum);
    late3         = compress(late2.sum, late2.carry, late1.carry);
    upper_product = 19'(late3.sum + late3.carry);
  endfunction

  // Add bits 4 to 2 and the last radix-4 digit to the upper part. The digit
  // arrives last, so its rows enter the tree last.
  function automatic logic [23:11] product(input logic [11:0] mant, input logic [18:0] upper,
                                           input logic [2:0] middle, input logic [1:0] low);
    logic [23:0] rows [5];
    row_pair_t   early1, early2, late1, late2;
    rows[0] = low[0] ? {12'd0, mant} : 24'd0;
    rows[1] = low[1] ? {12'd0, mant} << 1 : 24'd0;
    for (int j = 0; j < 3; j++) rows[j+2] = middle[j] ? {12'd0, mant} << (j + 2) : 24'd0;
    early1  = compress({upper, 5'd0}, rows[4], rows[3]);
    early2  = compress(early1.sum, early1.carry, rows[2]);
    late1   = compress(early2.sum, early2.carry, rows[1]);
    late2   = compress(late1.sum, late1.carry, rows[0]);
    product = 13'((late2.sum + late2.carry) >> 11);
  endfunction

  // Normalize a product. It lies between 2**22 and 2**24, so its exponent is
  // 11 or 12.
  function automatic norm_t product_norm(input logic [11:0] mant, input logic [23:11] value,
                                         input logic [6:0] exponent, input logic [6:0] exponent_up);
    if (mant == 12'd0) begin
      product_norm = '0;
    end else begin
      product_norm.mant = value[23] ? value[23:12] : value[22:11];
      product_norm.exp  = value[23] ? exponent_up : exponent;
    end
  endfunction

  // Capture each lane's request
  logic [LANES-1:0]       pending;
  logic [LANES-1:0][23:0] pending_var_n;
  logic [LANES-1:0][23:0] pending_var_o;
  logic [LANES-1:0][24:0] pending_cov;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    logic        gated_clk;
    logic [23:0] var_n, var_o;
    logic [24:0] cov;

    dcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[lane]),
      .test_enable (test_scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      var_n <= req_var_n[lane];
      var_o <= req_var_o[lane];
      cov   <= req_cov[lane];
    end

    assign pending_var_n[lane] = var_n;
    assign pending_var_o[lane] = var_o;
    assign pending_cov[lane]   = cov;
  end

  // Rotate the slot and track pending requests
  logic [LANES-1:0] slot;
  logic [LANES-1:0] take;

  assign take = slot & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot       <= LANES'(1);
      pending <= '0;
    end else begin
      slot       <= {slot[LANES-2:0], slot[LANES-1]};
      pending <= (pending & ~slot) | req_valid;
    end
  end

  // Normalize every lane's pending request, so that the slot select comes last
  norm_t [LANES-1:0] lane_norm_a, lane_norm_b, lane_norm_c;
  logic  [LANES-1:0] lane_small;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_normalize
    logic [24:0] cov_magnitude;

    // Negate by inverting every bit above the lowest one
    always_comb begin
      logic below;
      below = 1'b0;
      for (int i = 0; i < 25; i++) begin
        cov_magnitude[i] = pending_cov[lane][i] ^ (pending_cov[lane][24] & below);
        below            = below | pending_cov[lane][i];
      end
    end

    assign lane_norm_a[lane] = norm12({8'd0, pending_var_n[lane]});
    assign lane_norm_b[lane] = norm12({8'd0, pending_var_o[lane]});
    assign lane_norm_c[lane] = norm12({7'd0, cov_magnitude});
    assign lane_small[lane]  = (pending_var_n[lane][23:4] == 20'd0) || (pending_var_o[lane][23:4] == 20'd0);
  end

  // Select the slot's request
  norm_t norm_a, norm_b, norm_c;
  logic  slot_small, slot_cov_neg;

  always_comb begin
    norm_a       = '0;
    norm_b       = '0;
    norm_c       = '0;
    slot_small   = 1'b0;
    slot_cov_neg = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot[lane]) begin
        norm_a       |= lane_norm_a[lane];
        norm_b       |= lane_norm_b[lane];
        norm_c       |= lane_norm_c[lane];
        slot_small   |= lane_small[lane];
        slot_cov_neg |= pending_cov[lane][24];
      end
    end
  end

  logic [LANES-1:0]  s1_lane;
  logic              s1_clk;
  logic [11:0]       s1_mant_a, s1_mant_b, s1_mant_c;
  logic signed [6:0] s1_exp_a, s1_exp_b, s1_exp_c;
  logic              s1_small, s1_cov_neg;

  dcf_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (|take),
    .test_enable (test_scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_mant_a  <= norm_a.mant;
    s1_mant_b  <= norm_b.mant;
    s1_mant_c  <= norm_c.mant;
    s1_exp_a   <= norm_a.exp;
    s1_exp_b   <= norm_b.exp;
    s1_exp_c   <= norm_c.exp;
    s1_small   <= slot_small;
    s1_cov_neg <= slot_cov_neg;
  end

  // Compare the exponents of ab and cc. Shifting 2 * cc right by eab - ecc + 1
  // covers both the ecc = eab + 1 case and the aligned case. A zero c gives
  // mant 0 and never trips the correlation test, because its exponent is -12.
  logic [7:0]  exp_ab, align;
  logic        too_correlated;
  logic [23:0] product_ab, product_cc;

  assign exp_ab         = 8'(s1_exp_a) + 8'(s1_exp_b);
  assign align          = exp_ab - (8'(s1_exp_c) << 1) + 8'd1;
  assign too_correlated = (s1_mant_c != 12'd0) && signed'(align) < 0;

  // Form ab and cc
  assign product_ab = s1_mant_a * s1_mant_b;
  assign product_cc = s1_mant_c * s1_mant_c;

  logic [LANES-1:0] s2_lane;
  logic             s2_clk;
  logic [23:0]      s2_ab;
  logic [24:0]      s2_cc_aligned;
  logic [11:0]      s2_mant_a, s2_mant_b, s2_mant_c;
  logic [6:0]       s2_exp_p, s2_exp_t, s2_exp_s;
  logic             s2_singular, s2_cov_neg;

  dcf_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (|s1_lane),
    .test_enable (test_scan_en),
    .gated_clk   (s2_clk)
  );

  // Each term's exponent is e - ed - 15 + eo. Here e - eab - 4 is formed, and
  // stage 3 takes off ed - eab - 11, the exponent of dm.
  always_ff @(posedge s2_clk) begin
    s2_ab         <= product_ab;
    s2_cc_aligned <= {product_cc, 1'b0} >> ((align[7:5] != 3'd0) ? 5'd31 : align[4:0]);
    s2_mant_a     <= s1_mant_a;
    s2_mant_b     <= s1_mant_b;
    s2_mant_c     <= s1_mant_c;
    s2_exp_p      <= -s1_exp_a - 7'd4;
    s2_exp_t      <= -s1_exp_b - 7'd4;
    s2_exp_s      <= s1_exp_c - exp_ab[6:0] - 7'd4;
    s2_singular   <= s1_small || too_correlated;
    s2_cov_neg    <= s1_cov_neg;
  end

  // Subtract and normalize dm
  logic [25:0] det_mant;
  logic [2:0]  det_shift, quotient_top;
  logic [11:0] divisor;
  logic [11:0] top_multiple;

  assign det_mant = {2'b00, s2_ab} - {1'b0, s2_cc_aligned};

  // A non-singular dm lies between 2**16 and 2**24, so its exponent is 5 to 12
  always_comb begin
    det_shift = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (det_mant[16+i]) det_shift = 3'(i);
    end
    divisor = 12'(det_mant[23:5] >> det_shift);
  end

  // Find the first four reciprocal bits Q. The limit tests form a thermometer
  // code, so each candidate is picked by its own pair of neighbouring tests.
  // The remainder 2**15 - 1 - Q * md is below md, so it is the complement of
  // the low 12 bits of Q * md.
  always_comb begin
    logic [8:0] fits;
    fits         = 9'b000000001;
    quotient_top = 3'd0;
    top_multiple = '0;
    for (int j = 0; j < 7; j++) fits[j+1] = divisor <= QUOTIENT_LIMIT[j];
    for (int j = 0; j < 8; j++) begin
      quotient_top |= (fits[j] && !fits[j+1]) ? 3'(j) : 3'd0;
      top_multiple |= (fits[j] && !fits[j+1]) ? 12'(divisor * (j + 8)) : 12'd0;
    end
  end

  logic [LANES-1:0]  s3_lane;
  logic              s3_clk;
  logic [11:0]       s3_divisor, s3_remainder;
  logic [13:0]       s3_divisor3;
  logic [14:0]       s3_divisor5, s3_divisor7;
  logic [2:0]        s3_quotient;
  logic [11:0]       s3_mant_a, s3_mant_b, s3_mant_c;
  logic [6:0]        s3_exp_p, s3_exp_t, s3_exp_s;
  logic              s3_singular, s3_cov_neg;

  dcf_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (|s2_lane),
    .test_enable (test_scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_divisor   <= divisor;
    s3_divisor3  <= 14'(divisor * 3);
    s3_divisor5  <= 15'(divisor * 5);
    s3_divisor7  <= 15'(divisor * 7);
    s3_remainder <= ~top_multiple;
    s3_quotient  <= quotient_top;
    s3_mant_a    <= s2_mant_a;
    s3_mant_b    <= s2_mant_b;
    s3_mant_c    <= s2_mant_c;
    s3_exp_p     <= s2_exp_p - 7'd5 - 7'(det_shift);
    s3_exp_t     <= s2_exp_t - 7'd5 - 7'(det_shift);
    s3_exp_s     <= s2_exp_s - 7'd5 - 7'(det_shift);
    s3_singular  <= s2_singular || signed'(det_mant) <= signed'({8'd0, s2_ab[23:6]});
    s3_cov_neg   <= s2_cov_neg;
  end

  // Divide for reciprocal bits 7 to 2
  logic [7:1][14:0] divisor_multiple;
  logic [14:0]      step_high, step_low;

  assign divisor_multiple = {s3_divisor7, s3_divisor3, 1'b0, s3_divisor5, 1'b0, s3_divisor, 2'b00,
                             1'b0, s3_divisor3, 2'b00, s3_divisor, 1'b0, 3'b000, s3_divisor};
  assign step_high = divide_radix8(s3_remainder, divisor_multiple);
  assign step_low  = divide_radix8(step_high[11:0], divisor_multiple);

  logic [LANES-1:0] s4_lane;
  logic             s4_clk;
  logic [11:0]      s4_divisor, s4_remainder;
  logic [13:0]      s4_divisor3;
  logic [2:0]       s4_recip_low;
  logic [18:0]      s4_upper_p, s4_upper_t, s4_upper_s;
  logic [11:0]      s4_mant_a, s4_mant_b, s4_mant_c;
  logic [6:0]       s4_exp_p, s4_exp_t, s4_exp_s;
  logic [6:0]       s4_exp_p_up, s4_exp_t_up, s4_exp_s_up;
  logic             s4_singular, s4_cov_neg;

  dcf_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (|s3_lane),
    .test_enable (test_scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_divisor    <= s3_divisor;
    s4_divisor3   <= s3_divisor3;
    s4_remainder  <= step_low[11:0];
    s4_recip_low  <= step_low[14:12];
    s4_upper_p    <= upper_product(s3_mant_b, s3_quotient, step_high[14:12]);
    s4_upper_t    <= upper_product(s3_mant_a, s3_quotient, step_high[14:12]);
    s4_upper_s    <= upper_product(s3_mant_c, s3_quotient, step_high[14:12]);
    s4_mant_a     <= s3_mant_a;
    s4_mant_b     <= s3_mant_b;
    s4_mant_c     <= s3_mant_c;
    s4_exp_p      <= s3_exp_p;
    s4_exp_t      <= s3_exp_t;
    s4_exp_s      <= s3_exp_s;
    s4_exp_p_up   <= s3_exp_p + 7'd1;
    s4_exp_t_up   <= s3_exp_t + 7'd1;
    s4_exp_s_up   <= s3_exp_s + 7'd1;
    s4_singular   <= s3_singular;
    s4_cov_neg    <= s3_cov_neg;
  end

  // Finish the reciprocal and the three products
  logic [1:0]   last_digit;
  logic [23:11] product_p, product_t, product_s;
  inverse_t     result;

  assign last_digit = 2'(divide_radix4(s4_remainder, s4_divisor, s4_divisor3) >> 12);
  assign product_p  = product(s4_mant_b, s4_upper_p, s4_recip_low, last_digit);
  assign product_t  = product(s4_mant_a, s4_upper_t, s4_recip_low, last_digit);
  assign product_s  = product(s4_mant_c, s4_upper_s, s4_recip_low, last_digit);

  always_comb begin
    result = '0;
    result.near_singular = s4_singular;
    if (!s4_singular) begin
      result.p      = product_norm(s4_mant_b, product_p, s4_exp_p, s4_exp_p_up);
      result.t      = product_norm(s4_mant_a, product_t, s4_exp_t, s4_exp_t_up);
      result.s      = product_norm(s4_mant_c, product_s, s4_exp_s, s4_exp_s_up);
      result.s_sign = s4_cov_neg;
    end
  end

  logic s5_clk;

  dcf_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (|s4_lane),
    .test_enable (test_scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    rsp <= result;
  end

  // Pass the one-hot lane tags along
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_lane   <= '0;
      s2_lane   <= '0;
      s3_lane   <= '0;
      s4_lane   <= '0;
      rsp_valid <= '0;
    end else begin
      s1_lane   <= take;
      s2_lane   <= s1_lane;
      s3_lane   <= s2_lane;
      s4_lane   <= s3_lane;
      rsp_valid <= s4_lane;
    end
  end

endmodule
