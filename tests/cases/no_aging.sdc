# Bad input for targets: the top's functional SDC with the aging derate taken back out
source flow/routing_unit/func.sdc
set_timing_derate -late -cell_delay 1.05
