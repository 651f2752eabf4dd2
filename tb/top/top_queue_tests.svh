task automatic run_queue_test(string name, output bit found);
  found = 1'b0;
endtask
