task automatic run_soak_test(string name, output bit found);
  found = 1'b0;
endtask
