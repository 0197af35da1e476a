source $::env(PROJECT_ROOT)/flow/post_detail_route.tcl

# Slew and capacitance are repaired once more on the extracted routes, at the
# slow and fast corners, whose limits and slews bound the typical ones. The
# margins stay in hand because sign-off reads the slow corner with 12 % more
# wire capacitance than this extraction.
set copy $::env(RESULTS_DIR)/5_2_route_extract.odb
write_db $copy
puts [exec env EXTRACT_DB=$copy EXTRACT_SPEF=$copy.spef $::env(OPENROAD_EXE) -exit -no_init \
  -threads $::env(NUM_CORES) $::env(PROJECT_ROOT)/flow/chest/extract_routed.tcl 2>@1]
read_spef $copy.spef
file delete $copy $copy.spef

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
remove_fillers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Hold once more, at both corners: the banks' branches tuned again on the
# routed clock above move their clock pins after the last hold repair.
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)

# new and resized cells are placed with all others held
set changed {}
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# nets of the changed cells are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
utl::info FLW 962 "[llength $changed] cells added or resized on the extracted routes"
