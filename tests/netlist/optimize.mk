# read after the makefile that Verilator writes, so these assignments win
OPT_FAST = -O1
OPT_SLOW = -O0
OPT_GLOBAL = -O1
