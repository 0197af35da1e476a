read_db $::env(DB)
write_def $::env(DEF)

# netlist of the stage, for the equivalence check
if {[info exists ::env(VERILOG)]} {
  write_verilog $::env(VERILOG)
}
