#!/usr/bin/env tclsh
# usage: tclsh scripts/handoff/manifest.tcl FOLDER SOURCES COMMIT
# SOURCES lists one view a line, as its path under FOLDER and its source. Every
# listed view must exist, and every file under FOLDER but the logs must be
# listed, so that nothing is handed off without its source.
if {[llength $argv] != 3} {
  puts stderr "usage: manifest.tcl FOLDER SOURCES COMMIT"
  exit 2
}
lassign $argv folder sources commit

set channel [open $sources]
set views {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  dict set views [lindex $line 0] [lrange $line 1 end]
}
close $channel

set missing 0
dict for {view source} $views {
  if {![file isfile $folder/$view]} {
    puts stderr "manifest: $view is listed but not in $folder"
    incr missing
  }
}

proc files {folder prefix} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $folder *]] {
    set name $prefix[file tail $path]
    if {[file isdirectory $path]} {
      if {$name ne "logs"} {
        lappend found {*}[files $path $name/]
      }
    } elseif {$name ni {MANIFEST.csv}} {
      lappend found $name
    }
  }
  return $found
}

foreach view [files $folder ""] {
  if {![dict exists $views $view] && "$folder/$view" ne $sources} {
    puts stderr "manifest: $folder/$view has no source"
    incr missing
  }
}
if {$missing} {
  exit 1
}

set output [open $folder/MANIFEST.csv w]
puts $output "view,source,sha256,commit"
dict for {view source} $views {
  set sum [lindex [exec sha256sum $folder/$view] 0]
  puts $output [join [list $view [join $source " "] $sum $commit] ,]
}
close $output
puts "manifest: [dict size $views] views in $folder/MANIFEST.csv, commit $commit"
