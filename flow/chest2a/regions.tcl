# Regions of the top's own logic in the west strip: the core reset
# synchronizers beside rst_n and the APB ones beside presetn. The placer
# keeps other cells out of a region, and the regions hold only for the global
# placement (release_regions.tcl). The intake and replay control need no region: the
# tone pins draw them into their row, and data_flow.tcl holds them there. A
# region for them left a line of overflowing Metal4 edges along its south
# edge, where its buses to the other row left it beside the nets that cross
# the row boundary.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_HALO) halo_x halo_y
lassign $::env(CORRIDOR) corridor_west corridor_east

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_boxes {block master} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMax]]]
    }
  }
  return [lsort -dictionary -index 0 $boxes]
}

proc pin_place {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "no port $name"
  }
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# unplaced instances whose names match the patterns
proc members {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {instances} {
  set area 0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# region from boxes in microns, clipped to the strip
proc strip_region {block name boxes instances} {
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $instances] == 0} {
    utl::error FLW 952 "region $name holds no instance"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0
  set text {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $::strip_west)}]
    set x2 [expr {min($x2, $::strip_east)}]
    set y1 [expr {max($y1, $::core_bottom)}]
    set y2 [expr {min($y2, $::core_top)}]
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
    lappend text [format "x %.2f to %.2f, y %.2f to %.2f" $x1 $x2 $y1 $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  utl::info FLW 953 [format "region %-14s %4d instances, %5.1f %% full: %s" \
    $name [llength $instances] [expr {100.0 * [cell_area $instances] / $room}] [join $text {; }]]
}

set banks [master_boxes $block $::env(SRAM_CELL)]
set partitions [master_boxes $block $::env(PARTITION_CELL)]
set ::core_bottom [microns [$core yMin]]
set ::core_top [microns [$core yMax]]
set ::strip_west 0
foreach bank $banks {
  set ::strip_west [expr {max($::strip_west, [lindex $bank 3] + $halo_x)}]
}
set ::strip_east $corridor_west

# Each bank's read-data registers lie beside its pins, and the other strip
# regions start east of their band.
source $::env(PROJECT_ROOT)/flow/read_registers.tcl
hold_read_registers $::env(SRAM_CELL) $halo_x $halo_y
set ::strip_west [expr {$::strip_west + $::env(BANK_DATA_SIDE)}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# resets
proc on_rows {y} {
  return [expr {$::row_height * round($y / $::row_height)}]
}
set ::row_height $row_height
lassign [pin_place $block rst_n] - rst_y
set reset_box [list $::strip_west [on_rows [expr {$rst_y - 20}]] [expr {$::strip_west + 30}] [on_rows [expr {$rst_y + 20}]]]
strip_region $block reset_core [list $reset_box] \
  [members $block {u_reset.u_core_sync.* u_reset.u_area_release.* u_reset.fft_ready*}]
lassign [pin_place $block presetn] preset_x -
strip_region $block reset_apb [list [list [expr {$preset_x - 20}] [expr {$::core_top - 40}] [expr {$preset_x + 20}] $::core_top]] \
  [members $block {u_reset.u_apb_sync.* u_reset.u_request_sync.* u_reset.u_core_flag.*}]
