task automatic run_murphi_test(string name, output bit found);
  found = 1'b0;
endtask
