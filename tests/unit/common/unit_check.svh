  int passed = 0;
  int failed = 0;
  int failed_by_name [string];

`ifndef CHECK_FAILURES_SHOWN
  `define CHECK_FAILURES_SHOWN 0
`endif

  function automatic string check_time();
`ifdef CHECK_TIME_NS
    return $sformatf("%0.3f ns", $realtime);
`else
    return $sformatf("%0t", $time);
`endif
  endfunction

  // a failure is printed while its name, or the bench for unnamed checks, has failed no more than
  // CHECK_FAILURES_SHOWN times (0 prints every one)
  task automatic count_check(input bit condition, input string name, input string what);
    int count;

    if (condition) begin
      passed++;
`ifndef CHECK_QUIET
      $display("ok   %s", what);
`endif
    end else begin
      failed++;
      count = failed;
      if (name != "") begin
        failed_by_name[name] = failed_by_name.exists(name) ? failed_by_name[name] + 1 : 1;
        count = failed_by_name[name];
      end
      if (`CHECK_FAILURES_SHOWN == 0 || count <= `CHECK_FAILURES_SHOWN)
        $display("FAIL %s: %s", check_time(), name == "" ? what : {name, ": ", what});
    end
  endtask

`ifdef CHECK_NAMED
  task automatic check(input bit condition, input string name, input string what);
    count_check(condition, name, what);
  endtask
`else
  task automatic check(input bit condition, input string what);
    count_check(condition, "", what);
  endtask
`endif

  // summary line, which the Makefiles look for
  function automatic void summary();
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  function automatic void failed_names();
    foreach (failed_by_name[name])
      $display("failed check %s: %0d", name, failed_by_name[name]);
  endfunction

  // time-out, called after the bench's own delay
  function automatic void time_out(input string message);
    $display("FAIL: %s", message);
    failed++;
    summary();
    $finish;
  endfunction
