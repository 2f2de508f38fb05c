// Memory BIST compare collar
module dcf_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             check,
  input  logic             expect_value,
  input  logic             clear,
  input  logic [WIDTH-1:0] read_data,
  output logic             fail
);

  logic [1:0] check_delay;
  logic [1:0] expect_delay;

  // Align with the read register behind the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      check_delay  <= 2'b00;
      expect_delay <= 2'b00;
    end else begin
      check_delay  <= {check_delay[0], check};
      expect_delay <= {expect_delay[0], expect_value};
    end
  end

  // Keep the first mismatch
  always_ff @(posedge clk) begin
    if (rst || clear) fail <= 1'b0;
    else if (check_delay[1] && read_data != {WIDTH{expect_delay[1]}}) fail <= 1'b1;
  end

endmodule
