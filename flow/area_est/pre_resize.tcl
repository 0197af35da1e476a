source $::env(PROJECT_ROOT)/flow/read_registers.tcl
free_read_registers
