# usage: openroad -exit scripts/floorplan_check.tcl, with
#   CHECK_DEF     placed layout
#   CHECK_LEFS    technology, cell and macro LEF files
#   CHECK_CONFIG  the level's flow settings (config.mk)
# Exits 1 on any miss, and on anything it cannot read.

proc fail_now {message} {
  puts "floorplan_check: $message"
  exit 1
}

# flow settings, with the files they include
proc read_settings {path {settings {}}} {
  if {![file readable $path]} {
    fail_now "cannot read settings $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set folder [file dirname $path]
  foreach line $lines {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)} $line -> name]} {
      set settings [read_settings [file join $folder $name] $settings]
    } elseif {[regexp {^export\s+(\w+)\s*(\?|\+)?=\s*(.*?)\s*$} $line -> key kind value]} {
      if {$kind eq "+" && [dict exists $settings $key]} {
        dict append settings $key " $value"
      } elseif {$kind ne "?" || ![dict exists $settings $key]} {
        dict set settings $key $value
      }
    }
  }
  return $settings
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    fail_now "$name is not set"
  }
}
set settings [read_settings $::env(CHECK_CONFIG)]
foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef]} {
    fail_now "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
  fail_now "cannot read $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {item passed text} {
  puts [format "%-14s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $text]
  if {!$passed} {
    incr ::failures
  }
}

proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail_now "setting $key is missing from $::env(CHECK_CONFIG)"
  }
  return [dict get $::settings $key]
}

proc overlap {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# targets of each level
switch $design {
  area_est {
    set top_layer Metal5
    set supply_layer TopMetal1
    set utilization_range {0.50 0.72}
    set chain_count 4
    set chain_clocks {clk clk clk clk}
    set macro_orientations {RM_IHPSG13_1P_1024x64_c2_bm_bist {R0 MX}}
  }
  chest {
    set top_layer TopMetal1
    set supply_layer TopMetal2
    set utilization_range {0.20 0.72}
    set chain_count 4
    set chain_clocks {clk clk clk pclk}
    set macro_orientations {RM_IHPSG13_1P_1024x64_c2_bm_bist {R90 R90 R90 R90} area_est {R0 R0 R0 R0}}
  }
  chest2a {
    set top_layer TopMetal1
    set supply_layer TopMetal2
    set utilization_range {0.20 0.72}
    set chain_count 4
    set chain_clocks {clk clk clk pclk}
    set macro_orientations {RM_IHPSG13_1P_2048x64_c2_bm_bist {R90 R90} area_est {R0 R0}}
  }
  default {
    fail_now "no floorplan targets for $design"
  }
}

# routing layers
set tech [ord::get_db_tech]
set max_layer [setting MAX_ROUTING_LAYER]
result layers [expr {$max_layer eq $top_layer}] "signals up to $max_layer, target $top_layer"
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $max_layer [lrange $high 0 4]"
set supply_pins 0
set supply_wrong 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          incr supply_wrong
        }
      }
    }
  }
}
result supply_pins [expr {$supply_pins > 0 && $supply_wrong == 0}] "$supply_pins supply pin shapes, $supply_wrong off $supply_layer"

# macros and their orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
dict for {master expected} $macro_orientations {
  set found {}
  if {[dict exists $macros $master]} {
    set instances [dict get $macros $master]
    set sorted [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $instances]
    set found [lmap inst $sorted {$inst getOrient}]
  }
  result orientation [expr {$found eq $expected}] "$master north to south: $found, target $expected"
}

# keep-outs: every macro lies under a placement blockage, and no cell sits in its halo
lassign [setting MACRO_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set cells {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set blockages [$block getBlockages]
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] eq [setting SRAM_CELL]}]
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  set x1 [expr {max([$box xMin] - $halo * $halo_x, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo * $halo_y, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo * $halo_x, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo * $halo_y, [$core yMax])}]
  set inside 0
  foreach cell $cells {
    if {[overlap [$cell getBBox] $x1 $y1 $x2 $y2]} {
      incr inside
    }
  }
  result keep_out [expr {$covered && $inside == 0}] "[$inst getName]: blockage [expr {$covered ? "over it" : "missing"}], $inside cells in its halo"
}

# level regions: the top's corridor is as wide as derived (111.2 um in
# chest, 52.8 um in chest2a) and holds no cell, and channels stay plain
set corridor_widths {chest 111 chest2a 52.8}
set channel_counts {chest 3 chest2a 1}
if {$design in {chest chest2a}} {
  lassign [setting CORRIDOR] corridor_x1 corridor_x2
  set x1 [expr {round($corridor_x1 * $dbu)}]
  set x2 [expr {round($corridor_x2 * $dbu)}]
  set inside 0
  foreach cell $cells {
    if {[overlap [$cell getBBox] $x1 [$core yMin] $x2 [$core yMax]]} {
      incr inside
    }
  }
  result corridor [expr {$corridor_x2 - $corridor_x1 >= [dict get $corridor_widths $design] - 1e-6 && $inside == 0}] "[expr {$corridor_x2 - $corridor_x1}] um wide, $inside cells in it"

  # no rows, so that the grid drops no via stacks into the corridor
  set crossing 0
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $x1 [$core yMin] $x2 [$core yMax]]} {
      incr crossing
    }
  }
  result corridor_rows [expr {$crossing == 0}] "$crossing rows cross the corridor"

  set rows [lsort -integer -index 0 [lmap inst [dict get $macros area_est] {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
  set widths {}
  for {set row 1} {$row < [llength $rows]} {incr row} {
    lappend widths [um [expr {[lindex $rows $row 0] - [lindex $rows [expr {$row - 1}] 1]}]]
  }
  result channels [expr {[llength $widths] == [dict get $channel_counts $design] && [tcl::mathfunc::max {*}$widths] <= 30.0}] "partition channels [join $widths {, }] um, at most 30"
}

# utilization: cells over the rows that no macro or hard blockage covers
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered {}
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [overlap $box [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
      lappend covered [list [expr {max([$area xMin], [$box xMin])}] [expr {min([$area xMax], [$box xMax])}]]
    }
  }
  set length [expr {[$box xMax] - [$box xMin]}]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x1 x2
    if {$x2 > $reach} {
      set length [expr {$length - ($x2 - max($x1, $reach))}]
      set reach $x2
    }
  }
  set free [expr {$free + double($length) * ([$box yMax] - [$box yMin])}]
}
set utilization [expr {$cell_area / $free}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f %% of %.0f um2 free, range %.0f to %.0f %%" [expr {100 * $utilization}] [expr {$free / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}]]

# pin sides
proc side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc expected_side {design name direction} {
  if {$design eq "area_est"} {
    if {$direction eq "INPUT" || [string match reg_rdata* $name]} {
      return west
    }
    return east
  }
  if {[regexp {^(pclk|presetn|apb_)} $name]} {
    return north
  }
  if {[regexp {^(comb\d_|scan_out)} $name]} {
    return east
  }
  return west
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  if {[side $bterm] ne [expected_side $design $name [$bterm getIoType]]} {
    lappend wrong "$name:[side $bterm]"
  }
}
result pin_sides [expr {$pins > 0 && [llength $wrong] == 0}] "$pins pins, [llength $wrong] on the wrong side [lrange $wrong 0 5]"
if {$design eq "area_est"} {
  set banks [lsort -integer -index 0 [lmap inst [dict get $macros RM_IHPSG13_1P_1024x64_c2_bm_bist] {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
  set low [lindex $banks 0 1]
  set high [lindex $banks 1 0]
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [side $bterm] eq "west"} {
      set box [$bterm getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high} {
        lappend outside [$bterm getName]
      }
    }
  }
  result pin_height [expr {[llength $outside] == 0}] "[llength $outside] west pins outside the channel [format %.1f-%.1f [um $low] [um $high]] um"
}

# scan chains; spare flops have their scan pins tied low and stay out
set pattern [setting SCAN_SYNC_FIRST_STAGE]
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
# the next scan flop behind a net, through buffers, and whether the scan output is reached
proc chain_step {net end} {
  set found {}
  set reaches_end 0
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq $end} {
      set reaches_end 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend stack [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    fail_now "[llength $found] scan inputs behind net [$net getName]"
  }
  return [list [lindex $found 0] $reaches_end]
}

set offset [setting SCAN_PORT_OFFSET]
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$offset + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result chain_$port 0 "no scan ports"
    continue
  }
  set end [$scan_out getNet]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set clocks {}
  set broken ""
  while {$net ne "NULL"} {
    lassign [chain_step $net $end] next reaches_end
    if {$next eq ""} {
      if {!$reaches_end} {
        set broken "stops at net [$net getName]"
      }
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      set broken "loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set last $next
    lappend clocks [clock_port [[$next findITerm CLK] getNet]]
    set net [[$next findITerm Q] getNet]
  }
  if {$net eq "NULL" && $broken eq ""} {
    set broken "stops at an open output"
  }
  if {$broken eq "" && $last ne "" && [lindex [chain_step [[$last findITerm Q] getNet] $end] 1] == 0} {
    set broken "does not reach scan_out\[$port\]"
  }
  set clocks [lsort -unique $clocks]
  set ending ""
  if {$last ne ""} {
    set ending [$last getName]
    set q [[$last findITerm Q] getNet]
    if {[string match $pattern $ending] || ($q ne "NULL" && [string match $pattern [$q getName]])} {
      set broken "ends on the synchronizer first stage $ending"
    }
  }
  set expected [lindex $chain_clocks $chain]
  incr chained $length
  result chain_$port [expr {$broken eq "" && $length > 0 && $clocks eq [list $expected]}] \
    "$length flops on [join $clocks /] (target $expected), ends at $ending $broken"
}
# the partitions' chains pass through the top, four on each partition
proc reached {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend stack [[$inst findITerm X] getNet]
      } elseif {[$iterm isInputSignal]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
if {$design in {chest chest2a}} {
  set partitions [lsort -dictionary [lmap inst [dict get $macros area_est] {$inst getName}]]
  set broken {}
  for {set chain 0} {$chain < $offset} {incr chain} {
    set partition [lindex $partitions [expr {$chain / 4}]]
    set pin [expr {$chain % 4}]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [[[$block findInst $partition] findITerm "scan_out\[$pin\]"] getNet]
    set loads [lsearch -all -inline [reached $scan_in] */*]
    if {[llength $loads] != 1 || [lindex $loads 0] ne "$partition/scan_in\[$pin\]" || "scan_out\[$chain\]" ni [reached $scan_out]} {
      lappend broken $chain
    }
  }
  result pass_through [expr {[llength $broken] == 0}] "$offset partition chains through the top, broken: $broken"
}

set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    incr plain
  }
}
result scan_flops [expr {$unchained == 0 && $plain == 0}] "$chained in chains, $unchained scan flops outside them, $plain flops without scan, $spares spare flops left out"

# scan enable through a buffer tree
set enable [[$block findBTerm [setting SCAN_ENABLE]] getNet]
set fanout [llength [$enable getITerms]]
set reached 0
set stack [list $enable]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE"} {
      incr reached
    } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend stack [[$inst findITerm X] getNet]
    }
  }
}
set sce 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr sce
  }
}
result scan_enable [expr {$fanout <= 16 && $reached == $sce && $sce > 0}] "port drives $fanout pins, tree reaches $reached of $sce enable pins"

if {$failures} {
  puts "floorplan_check: $design FAILED ($failures)"
  exit 1
}
puts "floorplan_check: $design passed"
exit 0
