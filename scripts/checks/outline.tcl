#!/usr/bin/env tclsh
# usage: tclsh scripts/checks/outline.tcl -def FILE -lefs {FILE ...} -utilization PERCENT [-synthesized CELL_COUNT]
#          [-margin UM2] [-halo {X Y}] [-ratio HEIGHT_OVER_WIDTH] [-partition CELL -channel UM] [-corridor {X1 X2}]
# Exits 1 on any miss, and on anything it cannot read.

proc fail {message} {
  puts stderr "outline: $message"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

set options {-def "" -lefs "" -utilization "" -synthesized "" -margin 0 -halo {0 0} -ratio "" -partition "" -channel "" -corridor ""}
if {[llength $argv] % 2} {
  fail "arguments come in pairs: [join [dict keys $options] { }]"
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    fail "unknown argument $key"
  }
  dict set options $key $value
}
foreach key {-def -lefs -utilization} {
  if {[dict get $options $key] eq ""} {
    fail "$key is missing"
  }
}
if {([dict get $options -partition] eq "") != ([dict get $options -channel] eq "")} {
  fail "-partition and -channel go together"
}
lassign [dict get $options -halo] halo_x halo_y
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  fail "-halo needs two numbers"
}

# sizes and classes of cells, macros and sites
set sizes {}
set classes {}
foreach lef [dict get $options -lefs] {
  set name ""
  foreach line [read_lines $lef] {
    if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {[regexp {^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;} $line -> class] && ![dict exists $classes $name]} {
      dict set classes $name $class
    } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height] && ![dict exists $sizes $name]} {
      dict set sizes $name [list $width $height]
    } elseif {[regexp "^\\s*END\\s+$name\\s*$" $line]} {
      set name ""
    }
  }
}

# die, rows and components of the DEF, in um
set dbu ""
set die ""
set rows {}
set components {}
set blockages {}
set statement ""
set section ""
foreach line [read_lines [dict get $options -def]] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^COMPONENTS\s+\d+} $line]} {
    set section components
    continue
  }
  if {[regexp {^END\s+COMPONENTS} $line]} {
    set section ""
    continue
  }
  if {[regexp {^BLOCKAGES\s+\d+} $line]} {
    set section blockages
    continue
  }
  if {[regexp {^END\s+BLOCKAGES} $line]} {
    set section ""
    continue
  }
  if {$section eq "blockages"} {
    append statement " $line"
    if {[string index $line end] ne ";"} {
      continue
    }
    if {[regexp {^\s*-\s+PLACEMENT\M(.*);$} $statement -> rest]} {
      if {![regexp {\+\s*(SOFT|PARTIAL)\M} $rest]} {
        set rects [regexp -all -inline {RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $rest]
        if {[llength $rects] == 0} {
          fail "cannot read blockage '[string trim $statement]'"
        }
        foreach {all x1 y1 x2 y2} $rects {
          lappend blockages [list $x1 $y1 $x2 $y2]
        }
      }
    } elseif {![regexp {^\s*-\s+LAYER\M} $statement]} {
      fail "cannot read blockage '[string trim $statement]'"
    }
    set statement ""
    continue
  }
  if {$section eq "components"} {
    append statement " $line"
    if {[string index $line end] ne ";"} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);$} $statement -> name cell rest]} {
      fail "cannot read component '[string trim $statement]'"
    }
    set placed ""
    if {[regexp {\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
      set placed [list $x $y $orient]
    }
    lappend components [list $name $cell $placed]
    set statement ""
    continue
  }
  if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^DIEAREA} $line]} {
    fail "the die is not a rectangle: $line"
  } elseif {[regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line -> site x y columns lines step_x step_y]} {
    lappend rows [list $site $x $y $columns $lines $step_x $step_y]
  } elseif {[regexp {^ROW\s} $line]} {
    fail "cannot read row '$line'"
  }
}
if {$dbu eq "" || $die eq "" || [llength $rows] == 0 || [llength $components] == 0} {
  fail "the DEF lacks units, die area, rows or components"
}
lassign [lmap value $die {expr {$value / double($dbu)}}] die_x1 die_y1 die_x2 die_y2

# core: the box around every row
set core_x1 Inf
set core_y1 Inf
set core_x2 -Inf
set core_y2 -Inf
foreach row $rows {
  lassign $row site x y columns lines step_x step_y
  if {![dict exists $sizes $site]} {
    fail "no size for site $site"
  }
  lassign [dict get $sizes $site] site_width site_height
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set width [expr {$step_x ? $columns * $step_x / double($dbu) : $site_width}]
  set height [expr {$step_y ? $lines * $step_y / double($dbu) : $site_height}]
  set core_x1 [expr {min($core_x1, $x)}]
  set core_y1 [expr {min($core_y1, $y)}]
  set core_x2 [expr {max($core_x2, $x + $width)}]
  set core_y2 [expr {max($core_y2, $y + $height)}]
}

# boxes of placed instances
set cell_area 0.0
set spare_area 0.0
set spares 0
set cells {}
set unplaced 0
set blocks {}
foreach component $components {
  lassign $component name cell placed
  if {![dict exists $sizes $cell] || ![dict exists $classes $cell]} {
    fail "no LEF size for $cell ($name)"
  }
  lassign [dict get $sizes $cell] width height
  set class [dict get $classes $cell]
  if {$class eq "CORE SPACER"} {
    continue
  }
  if {$placed eq ""} {
    if {$class eq "BLOCK"} {
      fail "macro $name is not placed"
    }
    incr unplaced
    set box ""
  } else {
    lassign $placed x y orient
    if {$orient in {W E FW FE}} {
      lassign [list $height $width] width height
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  if {$class eq "BLOCK"} {
    lappend blocks [list $name $cell $box]
  } elseif {[string match CORE* $class]} {
    set cell_area [expr {$cell_area + $width * $height}]
    lappend cells [list $name $box]
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + $width * $height}]
      incr spares
    }
  } else {
    fail "$name is a $cell of class $class"
  }
}
if {[llength $cells] == 0} {
  fail "no standard cells in the DEF"
}

set failures 0
proc result {item passed text} {
  puts [format "%-12s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $text]
  if {!$passed} {
    incr ::failures
  }
}

# outline ratio
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
if {[dict get $options -ratio] ne ""} {
  set target [dict get $options -ratio]
  set ratio [expr {$die_height / $die_width}]
  set error [expr {100.0 * abs($ratio - $target) / $target}]
  result ratio [expr {$error <= 1.0}] [format "die %.2f by %.2f um, 1:%.4f, target 1:%s within 1 %%" $die_width $die_height $ratio $target]
}

# regions that cells may not use: macros with halos, placement blockages
# (the gaps between banks among them), channels, corridor
set regions {}
foreach blockage $blockages {
  lappend regions [lmap value $blockage {expr {$value / double($dbu)}}]
}
foreach block $blocks {
  lassign [lindex $block 2] x1 y1 x2 y2
  lappend regions [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
}

if {[dict get $options -partition] ne ""} {
  set partitions [lsort -real -index 1 [lmap block $blocks {
    if {[lindex $block 1] ne [dict get $options -partition]} continue
    lindex $block 2
  }]]
  if {[llength $partitions] < 2} {
    fail "fewer than two [dict get $options -partition] instances"
  }
  set widths {}
  set passed 1
  foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    lassign $lower lower_x1 lower_y1 lower_x2 lower_y2
    lassign $upper upper_x1 upper_y1 upper_x2 upper_y2
    set x1 [expr {max($lower_x1, $upper_x1)}]
    set x2 [expr {min($lower_x2, $upper_x2)}]
    set gap [expr {$upper_y1 - $lower_y2}]
    if {$x2 <= $x1 || $gap < 0} {
      result channel 0 [format "partitions at y %.2f and %.2f do not form a column" $lower_y1 $upper_y1]
      set passed 0
      continue
    }
    lappend widths [format %.2f $gap]
    if {$gap > [dict get $options -channel]} {
      set passed 0
    }
    lappend regions [list $x1 $lower_y2 $x2 $upper_y1]
  }
  result channels $passed "partition channels [join $widths {, }] um, at most [dict get $options -channel]"
}

if {[dict get $options -corridor] ne ""} {
  lassign [dict get $options -corridor] corridor_x1 corridor_x2
  if {![string is double -strict $corridor_x1] || ![string is double -strict $corridor_x2] || $corridor_x2 <= $corridor_x1} {
    fail "-corridor needs two increasing numbers"
  }
  lappend regions [list $corridor_x1 $core_y1 $corridor_x2 $core_y2]
  set inside {}
  foreach cell $cells {
    lassign $cell name box
    if {$box eq ""} {
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$x1 < $corridor_x2 - 1e-6 && $x2 > $corridor_x1 + 1e-6 && $y1 < $core_y2 && $y2 > $core_y1} {
      lappend inside $name
    }
  }
  set text [format "x %.2f to %.2f um, cells in it: %d" $corridor_x1 $corridor_x2 [llength $inside]]
  if {[llength $inside]} {
    append text " ([join [lrange $inside 0 2] {, }])"
  }
  if {$unplaced} {
    append text ", $unplaced cells not placed"
  }
  result corridor [expr {[llength $inside] == 0 && $unplaced == 0}] $text
}

# area of the regions inside the core, on a grid of their edges
set xs [list $core_x1 $core_x2]
set ys [list $core_y1 $core_y2]
set clipped {}
foreach region $regions {
  lassign $region x1 y1 x2 y2
  set x1 [expr {max($x1, $core_x1)}]
  set y1 [expr {max($y1, $core_y1)}]
  set x2 [expr {min($x2, $core_x2)}]
  set y2 [expr {min($y2, $core_y2)}]
  if {$x2 > $x1 && $y2 > $y1} {
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set excluded 0.0
foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    foreach region $clipped {
      lassign $region left bottom right top
      if {$left <= $x1 && $right >= $x2 && $bottom <= $y1 && $top >= $y2} {
        set excluded [expr {$excluded + ($x2 - $x1) * ($y2 - $y1)}]
        break
      }
    }
  }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set free [expr {$core_area - $excluded}]
if {$free <= 0} {
  fail "no core area is left for standard cells"
}

# The starting utilization counts the synthesized cells, before scan, ties and
# repair, and the spare cells, which are placed before the first global
# placement. The DEF's own cells are reported beside it.
set placed_utilization [expr {100.0 * $cell_area / $free}]
set start_area [expr {$cell_area - $spare_area}]
set synthesized [dict get $options -synthesized]
if {$synthesized ne ""} {
  set start_area ""
  foreach line [read_lines $synthesized] {
    if {[regexp {^standard cells\s+\d+\s+([0-9.]+)\s*$} $line -> area]} {
      set start_area $area
    }
  }
  if {$start_area eq ""} {
    fail "no standard-cell area in $synthesized"
  }
}
# The margin is kept free below the upper bound, for a later change's logic.
set margin [dict get $options -margin]
if {![string is double -strict $margin] || $margin < 0} {
  fail "-margin $margin is no area"
}
set utilization [expr {100.0 * ($start_area + $spare_area) / $free}]
set target [dict get $options -utilization]
set ceiling [expr {($target + 1.0) * $free / 100.0 - $margin}]
result utilization [expr {$utilization >= $target - 1.0 && $start_area + $spare_area <= $ceiling}] \
  [format "%.2f %% (%.0f um2 of cells and %.0f um2 of %d spare cells in %.0f um2), target %s +- 1 %% with %.0f um2 kept below the top, at most %.0f um2; %.1f %% with the DEF's cells" \
    $utilization $start_area $spare_area $spares $free $target $margin $ceiling $placed_utilization]

if {$failures} {
  puts "outline: [file tail [dict get $options -def]] FAILED ($failures)"
  exit 1
}
puts "outline: [file tail [dict get $options -def]] passed"
exit 0
