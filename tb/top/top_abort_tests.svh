task automatic run_abort_sweep_test(string name, output bit found);
  found = 1'b0;
endtask
