package gray_pkg;

  // Pointers and counters up to 32 bits are zero-extended into these functions and
  // cut back by the caller. An incremented pointer must be cut to its own width before
  // it is encoded, so that it wraps there.
  localparam int GRAY_W = 32;

  function automatic logic [GRAY_W-1:0] gray_encode(input logic [GRAY_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [GRAY_W-1:0] gray_decode(input logic [GRAY_W-1:0] gray);
    logic [GRAY_W-1:0] binary;
    binary[GRAY_W-1] = gray[GRAY_W-1];
    for (int i = GRAY_W - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

endpackage
