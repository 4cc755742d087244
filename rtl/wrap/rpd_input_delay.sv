module rpd_input_delay #(
  // taps of about 25 ps, 127 at most
  parameter int TAPS = 0
) (
  input  logic a,
  output logic z
);

`ifdef SYNTHESIS

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (TAPS)
  ) u_delay (
    .A (a),
    .Z (z)
  );

`else

  // no delay here, because the simulation has no clock insertion for it to match
  assign z = a;

  initial
    assert (TAPS >= 0 && TAPS <= 127)
      else $error("rpd_input_delay: %0d taps, DELAYG takes 0 to 127", TAPS);

`endif

endmodule
