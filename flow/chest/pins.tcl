# tone link, clock, reset and test inputs on the west edge beside the middle of
# partition row 1; APB on the north edge above the west strip; each area's
# outputs and scan outputs on the east edge beside its partition
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(CORRIDOR) corridor_west corridor_east

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

# The intake and replay logic gathers beside these pins. At mid-height its own
# nets crossed the middle channel on the same vertical tracks as the crossbar,
# intake and register buses, and the strip and corridor overflowed there.
set row [[$block findInst [lindex $partitions 1]] getBBox]
set middle [expr {([$row yMin] + [$row yMax]) / 2.0 / $dbu}]
set west [get_ports {clk rst_n fft_* scan_en test_mode scan_in*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$middle - 360}]-[expr {$middle + 360}]

set bank_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_CELL)} {
    set bank_east [expr {max($bank_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set_io_pin_constraint -pin_names [get_ports {pclk presetn apb_*}] -region top:$bank_east-$corridor_east

foreach name $partitions area {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  set ports [get_ports comb${area}_*]
  for {set chain [expr {4 * $area}]} {$chain < 4 * $area + 4} {incr chain} {
    lappend ports [get_ports "scan_out\[$chain\]"]
  }
  set_io_pin_constraint -pin_names $ports -region right:[expr {[$box yMin] / double($dbu)}]-[expr {[$box yMax] / double($dbu)}]
}
set_io_pin_constraint -pin_names [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}] -region right:*
