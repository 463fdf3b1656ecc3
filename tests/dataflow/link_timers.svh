// Link-layer timer runs

task automatic run_link_timers();
  fail("link_timers: no cases yet");
endtask
