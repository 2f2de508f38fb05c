// Reset synchronizer
module dcf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic async_assert,
  output logic rst
);

  logic       clear;
  logic [1:0] stage;

  // Assert asynchronously only where the domain asks for it. With async_assert
  // tied low the clear is constant and the flops synthesize without reset, so
  // assertion and release both wait for clock edges.
  assign clear = async_assert & ~rst_n_in;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) stage <= 2'b11;
    else       stage <= {stage[0], ~rst_n_in};
  end

  // Bypass in scan test
  assign rst = test_mode ? ~rst_n_in : stage[1];

endmodule
