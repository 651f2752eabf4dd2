task automatic run_reset_test(string name, output bit found);
  found = 1'b0;
endtask
