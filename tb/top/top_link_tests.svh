task automatic run_link_test(string name, output bit found);
  found = 1'b0;
endtask
