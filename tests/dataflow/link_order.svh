// Link-layer ordering runs

task automatic run_link_order();
  fail("link_order: no cases yet");
endtask
