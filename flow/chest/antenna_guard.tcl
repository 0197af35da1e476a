# Each top net into a partition input gets a diode beside that pin, and each
# gate that a partition output drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# the core reset tree's nets take diodes too, so they are no longer held;
# its buffers stay dont_touch
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
  }
}
set east_group [$block findGroup east_ports]

proc guard {block diode group name iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  if {$group ne "NULL" && [[$iterm getInst] getGroup] eq $group} {
    $group addInst $inst
  }
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      guard $block $diode $east_group "partition_diode_$count" $iterm
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          guard $block $diode $east_group "partition_diode_$count" $load
          incr count
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 961 "$count antenna diodes beside the partitions' pins"
