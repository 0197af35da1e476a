source $::env(PROJECT_ROOT)/flow/read_registers.tcl
lassign $::env(MACRO_HALO) halo_x halo_y
hold_read_registers $::env(SRAM_CELL) $halo_x $halo_y
