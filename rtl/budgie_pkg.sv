// Shared widths, token kinds and key ordering of the coincidence sorter.
package budgie_pkg;

  // SINGLE FIELDS
  localparam int SINGLE_W = 60;
  localparam int KEY_W = 34;
  localparam int KEY_LSB = 26;
  localparam int COARSE_W = 25;
  localparam int FINE_W = 9;
  localparam int ENERGY_LSB = 16;
  localparam int ENERGY_W = 10;
  localparam int CRYSTAL_LSB = 5;
  localparam int CRYSTAL_W = 11;
  localparam int MODULE_W = 5;
  localparam int SECTORS = 16;

  // TOKENS
  localparam int TOKEN_W = 62;
  localparam logic [1:0] KIND_EMPTY = 2'b00;
  localparam logic [1:0] KIND_MARKER = 2'b01;
  localparam logic [1:0] KIND_SINGLE = 2'b10;

  localparam int EVENT_W = 128;

  function automatic logic [KEY_W-1:0] single_key(input logic [SINGLE_W-1:0] single);
    return single[SINGLE_W-1:KEY_LSB];
  endfunction

  function automatic logic [ENERGY_W-1:0] single_energy(input logic [SINGLE_W-1:0] single);
    return single[ENERGY_LSB+ENERGY_W-1:ENERGY_LSB];
  endfunction

  function automatic logic [MODULE_W-1:0] single_module(input logic [SINGLE_W-1:0] single);
    return single[MODULE_W-1:0];
  endfunction

  function automatic logic [1:0] token_kind(input logic [TOKEN_W-1:0] token);
    return token[TOKEN_W-1:TOKEN_W-2];
  endfunction

  function automatic logic [KEY_W-1:0] token_key(input logic [TOKEN_W-1:0] token);
    return token[SINGLE_W-1:KEY_LSB];
  endfunction

  function automatic logic token_is_empty(input logic [TOKEN_W-1:0] token);
    return token[TOKEN_W-1:TOKEN_W-2] != KIND_MARKER && token[TOKEN_W-1:TOKEN_W-2] != KIND_SINGLE;
  endfunction

  // Key b - a modulo 2^34 has its top bit set. Written as a comparison of the lower bits, so
  // synthesis builds a comparator tree rather than a subtractor.
  function automatic logic key_difference_negative(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return a[KEY_W-1] ^ b[KEY_W-1] ^ (b[KEY_W-2:0] < a[KEY_W-2:0]);
  endfunction

  // Key a is strictly before key b: (b - a) mod 2^34 lies in [1, 2^33).
  function automatic logic key_before(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return a != b && !key_difference_negative(a, b);
  endfunction

  // Token a is at or before token b; EMPTY comes before every other token.
  function automatic logic token_le(input logic [TOKEN_W-1:0] a, input logic [TOKEN_W-1:0] b);
    if (token_is_empty(a)) begin
      return 1'b1;
    end
    if (token_is_empty(b)) begin
      return 1'b0;
    end
    return !key_difference_negative(token_key(a), token_key(b));
  endfunction

endpackage
