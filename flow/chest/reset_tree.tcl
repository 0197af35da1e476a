# Planned tree of the synchronized core reset, built on the global placement
# before repair: a root buffer beside the synchronizer, one tap for each
# partition row on the corridor side of the strip, which drives that
# partition's rst_n, and below each tap the top's loads of that row in groups
# of at most eight (the library's fanout limit). The tree's buffers and nets
# are dont_touch, since repair otherwise moved loads between its branches and
# strung fanout buffers along them, up to 20 deep; the nets are released
# before the route, which puts antenna diodes on them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::fanout 8
lassign $::env(CORRIDOR) corridor_west corridor_east

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# groups of at most the fanout, in order of height, each behind a buffer at
# its centre; returns the buffers' inputs
proc tree_level {prefix master loads} {
  set ordered {}
  foreach iterm $loads {
    lassign [iterm_place $iterm] x y
    lappend ordered [list $y $x $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set inputs {}
  for {set first 0} {$first < [llength $ordered]} {incr first $::fanout} {
    set members [lrange $ordered $first [expr {$first + $::fanout - 1}]]
    set sum_x 0
    set sum_y 0
    set group {}
    foreach member $members {
      lassign $member y x iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend group $iterm
    }
    set count [llength $members]
    lappend inputs [tree_buffer ${prefix}_[llength $inputs] $master \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
  }
  return $inputs
}

# the synchronized reset is the net into each partition's rst_n
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set root_net [[lindex $partitions 0] findITerm rst_n]
set root_net [$root_net getNet]
foreach inst $partitions {
  if {[[$inst findITerm rst_n] getNet] ne $root_net} {
    utl::error FLW 961 "[$inst getName]/rst_n is not on the core reset net [$root_net getName]"
  }
}
set driver [$root_net getFirstOutput]
if {$driver eq "NULL"} {
  utl::error FLW 962 "core reset net [$root_net getName] has no driver"
}
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
utl::info FLW 963 "core reset net [$root_net getName], driver [[$driver getInst] getName], [llength $loads] loads"

# the driver joins its synchronizer beside rst_n
set sync "NULL"
foreach inst [$block getInsts] {
  if {[string match $::env(RESET_TREE_SYNC) [$inst getName]]} {
    set sync $inst
    break
  }
}
if {$sync eq "NULL"} {
  utl::error FLW 964 "no instance $::env(RESET_TREE_SYNC)"
}
set sync_box [$sync getBBox]
[$driver getInst] setLocation [$sync_box xMax] [$sync_box yMin]
[$driver getInst] setPlacementStatus PLACED

# loads of each partition row, from channel middle to channel middle
set taps {}
set row_count [llength $partitions]
for {set row 0} {$row < $row_count} {incr row} {
  set box [[lindex $partitions $row] getBBox]
  set low -1
  if {$row > 0} {
    set low [expr {([[[lindex $partitions [expr {$row - 1}]] getBBox] yMax] + [$box yMin]) / 2}]
  }
  set high [expr {1 << 40}]
  if {$row < $row_count - 1} {
    set high [expr {([$box yMax] + [[[lindex $partitions [expr {$row + 1}]] getBBox] yMin]) / 2}]
  }
  set row_loads {}
  foreach iterm $loads {
    if {[[$iterm getInst] getMaster] eq [[lindex $partitions $row] getMaster]} {
      continue
    }
    lassign [iterm_place $iterm] x y
    if {$y > $low && $y <= $high} {
      lappend row_loads $iterm
    }
  }
  set children [tree_level reset_tree_leaf${row} $::env(RESET_TREE_LEAF) $row_loads]
  set depth 1
  while {[llength $children] > $::fanout - 1} {
    set children [tree_level reset_tree_mid${row}_$depth $::env(RESET_TREE_MID) $children]
    incr depth
  }
  lappend children [[lindex $partitions $row] findITerm rst_n]
  set tap_x [expr {round(($corridor_west - 10) * $dbu)}]
  set tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend taps [tree_buffer reset_tree_tap$row $::env(RESET_TREE_TAP) $tap_x $tap_y $children]
  utl::info FLW 965 "row $row: [llength $row_loads] top loads, [expr {$depth + 1}] levels below the tap"
}

set root [tree_buffer reset_tree_root $::env(RESET_TREE_ROOT) [$sync_box xMax] [$sync_box yMax] $taps]
foreach iterm $loads {
  if {[$iterm getNet] eq $root_net} {
    utl::error FLW 966 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was left on the core reset net"
  }
}
$root connect $root_net
set held 0
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr held
  }
}
$root_net setDoNotTouch 1
utl::info FLW 967 "core reset tree: root, [llength $taps] taps, $held buffers held"
