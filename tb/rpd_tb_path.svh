  // the trace tests need the SDRAM model, which the timing path build leaves out
  task automatic run_trace_test(input string name, output bit found);
    found = 1'b0;
  endtask
