// dace-dcf shared types
package dcf_pkg;

  localparam int MIN_DWELL = 24;

  // normalized value: value is about mant * 2**exp
  typedef struct packed {
    logic [11:0]       mant;
    logic signed [6:0] exp;
  } norm_t;

  // inverter result for one lane
  typedef struct packed {
    logic  near_singular;
    norm_t p;
    norm_t t;
    norm_t s;
    logic  s_sign;
  } inverse_t;

  // leading-one normalization to 12 significant bits; 0 gives mant 0
  function automatic norm_t norm12(input logic [31:0] value);
    int length;
    length = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) length = i + 1;
    end
    norm12.exp = 7'(length - 12);
    if (length >= 12) norm12.mant = 12'(value >> (length - 12));
    else norm12.mant = 12'(value << (12 - length));
  endfunction

endpackage
