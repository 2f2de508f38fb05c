// Lane ratio divider, class and result register

module dcf_lane_class (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_scan_en,
  input  logic [7:0]   boundary,
  input  logic [14:3]  stage_valid,
  input  logic [15:0]  magnitude_n,
  input  logic [15:0]  magnitude_o,
  input  logic         negative_n,
  input  logic         negative_o,
  input  logic         sample_valid,
  input  logic [9:0]   sample_bin,
  input  logic         tested,
  input  logic         detect,
  input  logic [11:0]  score,
  output logic         out_valid,
  output logic [1:0]   out_class,
  output logic [11:0]  out_score,
  output logic [7:0]   out_ratio,
  output logic [9:0]   out_bin
);

  // one restoring step, giving the quotient bit and the remainder
  function automatic logic [17:0] divide_step(input logic [16:0] remainder,
                                             input logic [16:0] divisor, input logic unshifted);
    logic [17:0] partial;
    partial = unshifted ? {1'b0, remainder} : {remainder, 1'b0};
    if (partial >= {1'b0, divisor}) divide_step = {1'b1, 17'(partial - {1'b0, divisor})};
    else divide_step = {1'b0, partial[16:0]};
  endfunction

  // sum the positive excesses at stage 4
  logic        stage4_clk;
  logic [16:0] excess_o;
  logic [16:0] excess_sum;

  dcf_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    excess_o <= negative_o ? 17'd0 : {1'b0, magnitude_o};
    excess_sum <= (negative_n ? 17'd0 : {1'b0, magnitude_n})
                + (negative_o ? 17'd0 : {1'b0, magnitude_o});
  end

  // divide at stages 5 to 12, one quotient bit each
  for (genvar stage = 5; stage <= 12; stage++) begin : g_divide
    localparam int Bit = 13 - stage;
    logic        stage_clk;
    logic [16:0] remainder_in;
    logic [16:0] divisor_in;
    logic [8:1]  quotient_in;
    logic [17:0] step;
    logic [16:0] remainder;
    logic [16:0] divisor;
    logic [8:1]  quotient;

    if (stage == 5) begin : g_first
      assign remainder_in = excess_o;
      assign divisor_in = excess_sum;
      assign quotient_in = 8'd0;
    end else begin : g_next
      assign remainder_in = g_divide[stage-1].remainder;
      assign divisor_in = g_divide[stage-1].divisor;
      assign quotient_in = g_divide[stage-1].quotient;
    end

    assign step = divide_step(remainder_in, divisor_in, stage == 5);

    dcf_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage-1]),
      .test_enable(test_scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      remainder <= step[16:0];
      divisor <= divisor_in;
      quotient <= quotient_in;
      quotient[Bit] <= step[17];
    end
  end

  // take the last bit and saturate at stage 13
  logic [16:0] last_remainder;
  logic [16:0] last_divisor;
  logic [8:1]  last_quotient;
  logic [7:0]  ratio_13;

  assign last_remainder = g_divide[12].remainder;
  assign last_divisor = g_divide[12].divisor;
  assign last_quotient = g_divide[12].quotient;

  always_comb begin
    if (last_divisor == 17'd0) ratio_13 = 8'd0;
    else if (last_quotient[8]) ratio_13 = 8'hFF;
    else ratio_13 = {last_quotient[7:1], {last_remainder, 1'b0} >= {1'b0, last_divisor}};
  end

  // carry the ratio to stage 15
  for (genvar stage = 13; stage <= 15; stage++) begin : g_ratio
    logic       stage_clk;
    logic [7:0] ratio_in;
    logic [7:0] ratio;

    if (stage == 13) begin : g_first
      assign ratio_in = ratio_13;
    end else begin : g_next
      assign ratio_in = g_ratio[stage-1].ratio;
    end

    dcf_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage-1]),
      .test_enable(test_scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      ratio <= ratio_in;
    end
  end

  // classify and register the result
  logic [1:0] sample_class;

  always_comb begin
    if (!tested) sample_class = 2'd3;
    else if (!detect) sample_class = 2'd0;
    else if (g_ratio[15].ratio >= boundary) sample_class = 2'd1;
    else sample_class = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_class <= 2'd0;
      out_score <= 12'd0;
      out_ratio <= 8'd0;
      out_bin <= 10'd0;
    end else begin
      out_valid <= sample_valid;
      out_class <= sample_valid ? sample_class : 2'd0;
      out_score <= (sample_valid && tested) ? score : 12'd0;
      out_ratio <= (sample_valid && tested) ? g_ratio[15].ratio : 8'd0;
      out_bin <= sample_valid ? sample_bin : 10'd0;
    end
  end

endmodule
