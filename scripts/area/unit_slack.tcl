# worst setup slack into each unit's registers, slow corner
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
} else {
  read_sdc $::env(REPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set units {
  pilot {u_pilot.*}
  gold {u_pilot.u_gold.*}
  grid {u_grid.*}
  equalizer {u_equalizer.*}
  registers {u_registers.*}
  tone_input {u_tone_input.*}
}
puts [format "%-12s %8s %8s  %s" unit endpoints slack worst]
foreach {unit pattern} $units {
  set pins {}
  foreach cell [get_cells $pattern] {
    if {[string match {*$_DFF*} [get_name $cell]]} {
      set pin [get_pins -quiet [get_name $cell]/D]
      if {[llength $pin]} {
        lappend pins {*}$pin
      }
    }
  }
  if {$unit eq "pilot"} {
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] u_pilot.u_gold.*]
    set pins [get_pins $pins]
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts stderr "unit slack: no path into $unit"
    exit 1
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-12s %8d %8.3f  %s" $unit [llength $pins] $slack $endpoint]
}
