// Link start and reset runs

task automatic run_link_start();
  fail("link_start: no cases yet");
endtask
