module rpd_io_delay #(
  // set on an output pin, clear on an input pin
  parameter bit OUTPUT = 1'b0,
  // taps of about 25 ps, 127 at most
  parameter int TAPS   = 0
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

  if (OUTPUT) begin : g_output
    always @(a)
      z <= #(TAPS * 0.025ns) a;
  end else begin : g_input
    // no delay here, because the simulation has no clock insertion for it to match
    assign z = a;

    initial
      assert (TAPS >= 0 && TAPS <= 127)
        else $error("rpd_io_delay: %0d taps, DELAYG takes 0 to 127", TAPS);
  end

`endif

endmodule
