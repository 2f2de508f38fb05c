// Lane test statistic

module dcf_lane_stat
  import dcf_pkg::*;
(
  input  logic         clk,
  input  logic         test_scan_en,
  input  logic [7:0]   min_count,
  input  logic [14:2]  stage_valid,
  input  logic [11:0]  sample_normal,
  input  logic [11:0]  sample_oblique,
  input  logic [19:0]  entry_mean_n,
  input  logic [19:0]  entry_mean_o,
  input  logic         inv_rsp_valid,
  input  inverse_t     inv_rsp,
  input  logic         first_at_11,
  input  logic [7:0]   entry_count,
  input  logic         testable_at_12,
  input  logic         first_at_13,
  input  logic [15:0]  entry_threshold,
  output logic [15:0]  magnitude_n,
  output logic [15:0]  magnitude_o,
  output logic         negative_n,
  output logic         negative_o,
  output logic         visit_near_singular,
  output logic         tested,
  output logic         detect_next,
  output logic         detect,
  output logic [11:0]  score
);

  // residual in 1/16 count as sign and 16-bit magnitude
  function automatic logic [16:0] residual(input logic [11:0] x, input logic [19:0] mean);
    logic [16:0] up;
    logic [16:0] down;
    up = 17'(($signed({2'b00, x, 8'h08}) - $signed({2'b00, mean})) >>> 4);
    down = 17'(({2'b00, mean} - {2'b00, x, 8'h00} + 22'd7) >> 4);
    if (!up[16]) residual = up;
    else if (down[16]) residual = {1'b1, 16'hFFFF};
    else residual = {1'b1, down[15:0]};
  endfunction

  // square of an 8-bit value from the folded partial products
  function automatic logic [15:0] square(input logic [7:0] value);
    square = 16'd0;
    for (int i = 0; i < 8; i++) begin
      square = square + (16'(value[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        square = square + (16'(value[i] & value[j]) << (i + j + 1));
      end
    end
  endfunction

  // Right shift of the term product, given as the product times 8. Only a shift of 0 can
  // carry the product's top bit past the 26 bits kept, so the overflow skips the shifter.
  function automatic logic [25:0] scale_term(input logic [23:0] product, input logic [4:0] amount,
                                            input logic saturate, input logic zero);
    logic [25:0] shifted;
    shifted = 26'({product, 3'b000} >> amount);
    if (zero) scale_term = 26'd0;
    else if (saturate || (amount == 5'd0 && product[23])) scale_term = 26'h3FFFFFF;
    else scale_term = shifted[25:0];
  endfunction

  // Shift amount of a term, as a right shift of the product times 8. Both mantissas are
  // normalized, so the product m * mp has its top bit at 22 or 23 and a left shift of 4
  // or more saturates.
  function automatic logic [6:0] term_shift(input logic signed [6:0] exponent,
                                           input logic signed [6:0] product_exponent,
                                           input logic extra, input logic zero);
    logic signed [8:0] amount;
    amount = 9'sd7 - $signed({8'd0, extra}) - 9'(exponent) - 9'(product_exponent);
    term_shift = {zero || amount > 9'sd26, amount < 9'sd0, amount[4:0]};
  endfunction

  // take test residuals at stage 3
  logic [16:0] residual_n;
  logic [16:0] residual_o;
  logic        stage3_clk;

  assign residual_n = residual(sample_normal, entry_mean_n);
  assign residual_o = residual(sample_oblique, entry_mean_o);

  dcf_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    magnitude_n <= residual_n[15:0];
    magnitude_o <= residual_o[15:0];
    negative_n <= residual_n[16];
    negative_o <= residual_o[16];
  end

  // carry the residuals to stage 9
  for (genvar stage = 4; stage <= 9; stage++) begin : g_carry
    logic        stage_clk;
    logic [15:0] magnitude_n_in;
    logic [15:0] magnitude_o_in;
    logic        negative_in;
    logic [15:0] carry_magnitude_n;
    logic [15:0] carry_magnitude_o;
    logic        carry_negative;

    if (stage == 4) begin : g_first
      assign magnitude_n_in = magnitude_n;
      assign magnitude_o_in = magnitude_o;
      assign negative_in = negative_n ^ negative_o;
    end else begin : g_next
      assign magnitude_n_in = g_carry[stage-1].carry_magnitude_n;
      assign magnitude_o_in = g_carry[stage-1].carry_magnitude_o;
      assign negative_in = g_carry[stage-1].carry_negative;
    end

    dcf_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage-1]),
      .test_enable(test_scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      carry_magnitude_n <= magnitude_n_in;
      carry_magnitude_o <= magnitude_o_in;
      carry_negative <= negative_in;
    end
  end

  // Stage 10 forms each residual product in two parts. A square of h * 256 + l is
  // {h * h, l * l} plus h * l shifted by 9, and the cross product is split in halves.
  logic        stage10_clk;
  logic [31:0] square_nn_outer;
  logic [15:0] square_nn_inner;
  logic [31:0] square_oo_outer;
  logic [15:0] square_oo_inner;
  logic [23:0] product_no_low;
  logic [23:0] product_no_high;
  logic        negative_10;
  logic [15:0] factor_n;
  logic [15:0] factor_o;

  assign factor_n = g_carry[9].carry_magnitude_n;
  assign factor_o = g_carry[9].carry_magnitude_o;

  dcf_clock_gate u_stage10_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(test_scan_en),
    .gated_clk(stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    square_nn_outer <= {square(factor_n[15:8]), square(factor_n[7:0])};
    square_nn_inner <= factor_n[15:8] * factor_n[7:0];
    square_oo_outer <= {square(factor_o[15:8]), square(factor_o[7:0])};
    square_oo_inner <= factor_o[15:8] * factor_o[7:0];
    product_no_low <= factor_n * factor_o[7:0];
    product_no_high <= factor_n * factor_o[15:8];
    negative_10 <= g_carry[9].carry_negative;
  end

  // add the parts at stage 11
  logic        stage11_clk;
  logic [31:0] product_nn;
  logic [31:0] product_oo;
  logic [31:0] product_no;
  logic        negative_11;

  dcf_clock_gate u_stage11_gate (
    .clk(clk),
    .enable(stage_valid[10]),
    .test_enable(test_scan_en),
    .gated_clk(stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    product_nn <= square_nn_outer + {7'd0, square_nn_inner, 9'd0};
    product_oo <= square_oo_outer + {7'd0, square_oo_inner, 9'd0};
    product_no <= 32'(product_no_low) + {product_no_high, 8'd0};
    negative_11 <= negative_10;
  end

  // normalize at stage 12
  logic  stage12_clk;
  norm_t norm_nn;
  norm_t norm_oo;
  norm_t norm_no;
  logic  negative_12;

  dcf_clock_gate u_stage12_gate (
    .clk(clk),
    .enable(stage_valid[11]),
    .test_enable(test_scan_en),
    .gated_clk(stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    norm_nn <= norm12(product_nn);
    norm_oo <= norm12(product_oo);
    norm_no <= norm12(product_no);
    negative_12 <= negative_11;
  end

  // hold the inverse until the visit's first sample reaches stage 12
  logic     pending_clk;
  inverse_t pending;

  dcf_clock_gate u_pending_gate (
    .clk(clk),
    .enable(inv_rsp_valid),
    .test_enable(test_scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= inv_rsp;
  end

  // switch the stage 12 visit context
  logic     context12_clk;
  inverse_t inverse;
  logic [7:0] visit_count;

  dcf_clock_gate u_context12_gate (
    .clk(clk),
    .enable(first_at_11),
    .test_enable(test_scan_en),
    .gated_clk(context12_clk)
  );

  always_ff @(posedge context12_clk) begin
    inverse <= pending;
    visit_count <= entry_count;
  end

  assign visit_near_singular = inverse.near_singular;

  // form term products and shifts at stage 13
  logic        stage13_clk;
  logic [23:0] term_product_nn;
  logic [23:0] term_product_oo;
  logic [23:0] term_product_no;
  logic [6:0]  shift_nn;
  logic [6:0]  shift_oo;
  logic [6:0]  shift_no;
  logic        negative_13;
  logic        tested_13;

  dcf_clock_gate u_stage13_gate (
    .clk(clk),
    .enable(stage_valid[12]),
    .test_enable(test_scan_en),
    .gated_clk(stage13_clk)
  );

  always_ff @(posedge stage13_clk) begin
    term_product_nn <= inverse.p.mant * norm_nn.mant;
    term_product_oo <= inverse.t.mant * norm_oo.mant;
    term_product_no <= inverse.s.mant * norm_no.mant;
    shift_nn <= term_shift(inverse.p.exp, norm_nn.exp, 1'b0,
                           inverse.p.mant == 12'd0 || norm_nn.mant == 12'd0);
    shift_oo <= term_shift(inverse.t.exp, norm_oo.exp, 1'b0,
                           inverse.t.mant == 12'd0 || norm_oo.mant == 12'd0);
    shift_no <= term_shift(inverse.s.exp, norm_no.exp, 1'b1,
                           inverse.s.mant == 12'd0 || norm_no.mant == 12'd0);
    negative_13 <= inverse.s_sign != negative_12;
    tested_13 <= testable_at_12 && !inverse.near_singular && visit_count >= min_count;
  end

  // scale the terms at stage 14, a subtracted cross term complemented
  logic        stage14_clk;
  logic [25:0] term_nn;
  logic [25:0] term_oo;
  logic [25:0] term_no;
  logic        negative_14;
  logic        tested_14;

  dcf_clock_gate u_stage14_gate (
    .clk(clk),
    .enable(stage_valid[13]),
    .test_enable(test_scan_en),
    .gated_clk(stage14_clk)
  );

  always_ff @(posedge stage14_clk) begin
    term_nn <= scale_term(term_product_nn, shift_nn[4:0], shift_nn[5], shift_nn[6]);
    term_oo <= scale_term(term_product_oo, shift_oo[4:0], shift_oo[5], shift_oo[6]);
    term_no <= scale_term(term_product_no, shift_no[4:0], shift_no[5], shift_no[6])
             ^ {26{!negative_13}};
    negative_14 <= negative_13;
    tested_14 <= tested_13;
  end

  // switch the stage 14 visit context
  logic        context14_clk;
  logic [15:0] threshold;

  dcf_clock_gate u_context14_gate (
    .clk(clk),
    .enable(first_at_13),
    .test_enable(test_scan_en),
    .gated_clk(context14_clk)
  );

  always_ff @(posedge context14_clk) begin
    threshold <= entry_threshold;
  end

  // Sum the terms in one carry-save step at stage 15. A subtracted cross term is held as its
  // ones' complement from stage 14, and the completing 1 takes the free carry bit. The
  // compare adds the complemented threshold as a fourth operand, so that it waits for one
  // carry chain only.
  logic        subtract;
  logic [28:0] term_a;
  logic [28:0] term_b;
  logic [28:0] term_c;
  logic [28:0] partial_sum;
  logic [28:0] partial_carry;
  logic [28:4] sum;
  logic [28:0] limit;
  logic [28:0] excess_sum;
  logic [28:0] excess_carry;
  logic        excess_negative;
  logic        stage15_clk;

  assign subtract = !negative_14;
  assign term_a = {3'b000, term_nn};
  assign term_b = {3'b000, term_oo};
  assign term_c = {{3{subtract}}, term_no};
  assign partial_sum = term_a ^ term_b ^ term_c;
  assign partial_carry = {(term_a[27:0] & term_b[27:0]) | (term_a[27:0] & term_c[27:0])
                          | (term_b[27:0] & term_c[27:0]), subtract};
  assign sum = 25'((partial_sum + partial_carry) >> 4);

  // compare with the threshold through the sign of sum - threshold - 1
  assign limit = ~{13'd0, threshold};
  assign excess_sum = partial_sum ^ partial_carry ^ limit;
  assign excess_carry = {(partial_sum[27:0] & partial_carry[27:0])
                         | (partial_sum[27:0] & limit[27:0])
                         | (partial_carry[27:0] & limit[27:0]), 1'b0};
  assign excess_negative = 1'((excess_sum + excess_carry) >> 28);
  assign detect_next = tested_14 && !excess_negative;

  dcf_clock_gate u_stage15_gate (
    .clk(clk),
    .enable(stage_valid[14]),
    .test_enable(test_scan_en),
    .gated_clk(stage15_clk)
  );

  always_ff @(posedge stage15_clk) begin
    if (sum[28]) score <= 12'd0;
    else if (sum[27:16] != 12'd0) score <= 12'hFFF;
    else score <= sum[15:4];
    detect <= detect_next;
    tested <= tested_14;
  end

endmodule
