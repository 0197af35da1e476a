# bad input of the ECO's held-cell check: release 1.0's routed database with
# one held cell moved by one site, which the check must refuse
source $::env(ECO_SCRIPTS)/edit.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [eco_is_filler $inst]} {
    continue
  }
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set inst [$block findInst $::env(ECO_MOVED_CELL)]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
eco_check_held $before
