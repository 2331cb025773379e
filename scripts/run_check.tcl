# Entry of our own timing and layout scripts: CHECK names the one to run
source scripts/clock_lib.tcl
run_guarded {source scripts/$::env(CHECK).tcl}
