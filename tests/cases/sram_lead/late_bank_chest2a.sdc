# bad input for the sram lead check: the repeaters of bank 1's early clock
# branch get a late derate of 2.0, which moves its clock pin toward the
# registers' own arrival, so its lead falls below the window
source constraints/chest2a.sdc

# repeaters from the clock pin back to the port
set branch {}
set pin [get_pins u_buffer.u_bank1.u_macro/A_CLK]
while 1 {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    break
  }
  set cell [get_cells -of_objects $driver]
  lappend branch $cell
  set pin [get_pins -of_objects $cell -filter "direction == input"]
}
set_timing_derate -late -cell_delay 2.0 $branch
