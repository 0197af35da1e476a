# the register that takes one read-data bit, through buffers or inverters
# left by synthesis
proc read_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set sinks {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] != 1} {
      return NULL
    }
    set inst [[lindex $sinks 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  return NULL
}

# Puts the register of each A_DOUT pin of every macro of the master just
# outside the macro's halo, across from its pin, and holds it there through
# the global placement, so that each pin reaches its register without
# repeaters. Along an edge whose pins lie closer than a register's width the
# registers take two rows in turn.
proc hold_read_registers {master_name halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [$core yMin]
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # bits that nothing reads
      set loads 0
      foreach sink [[$iterm getNet] getITerms] {
        incr loads [$sink isInputSignal]
      }
      if {$loads == 0} {
        continue
      }
      set register [read_register $iterm]
      if {$register eq "NULL" || [$register isFixed]} {
        utl::error FLW 957 "[$inst getName]/[[$iterm getMTerm] getName] drives no single register"
      }
      lassign [$iterm getAvgXY] - x y
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      lappend pins [list $register $x $y $side]
    }
    set lane 0
    foreach pin [lsort -integer -index [expr {[lindex $pins 0 3] in {east west} ? 2 : 1}] $pins] {
      lassign $pin register x y side
      set width [[$register getMaster] getWidth]
      switch $side {
        east {
          set px [expr {[$box xMax] + $halo_x}]
          set py [expr {$y - $row_height / 2}]
        }
        west {
          set px [expr {[$box xMin] - $halo_x - $width}]
          set py [expr {$y - $row_height / 2}]
        }
        south {
          set px [expr {$x - $width / 2}]
          set py [expr {[$box yMin] - $halo_y - (1 + $lane) * $row_height}]
          set lane [expr {1 - $lane}]
        }
        north {
          set px [expr {$x - $width / 2}]
          set py [expr {[$box yMax] + $halo_y + $lane * $row_height}]
          set lane [expr {1 - $lane}]
        }
      }
      set rows [expr {($py - $row_base) / double($row_height)}]
      set rows [expr {$side eq "south" ? int(floor($rows)) : $side eq "north" ? int(ceil($rows)) : round($rows)}]
      $register setLocation $px [expr {$row_base + $rows * $row_height}]
      $register setPlacementStatus FIRM
      odb::dbIntProperty_create $register read_register 1
    }
    utl::info FLW 958 "[$inst getName]: [llength $pins] read-data registers beside its pins"
  }
}

# frees the held registers for legalization and repair
proc free_read_registers {} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set mark [odb::dbIntProperty_find $inst read_register]
    if {$mark ne "NULL"} {
      $inst setPlacementStatus PLACED
      odb::dbProperty_destroy $mark
      incr freed
    }
  }
  utl::info FLW 959 "$freed read-data registers freed for legalization"
}
