#!/usr/bin/env tclsh
# usage: tclsh tools/eqcheck/remove_ports.tcl NETLIST OUTPUT TOP PORT...

proc fail {message} {
  puts stderr "remove_ports: $message"
  exit 1
}

if {[llength $argv] < 4} {
  fail "usage: remove_ports.tcl NETLIST OUTPUT TOP PORT..."
}
set ports [lassign $argv source target top]

set channel [open $source r]
set text [read $channel]
close $channel

set pattern "module\\s+\\\\?[regsub -all {\W} $top {\\&}]"
append pattern {\s*\(([^)]*)\);}
if {![regexp -indices $pattern $text header list]} {
  fail "no module $top in $source"
}
set body_start [expr {[lindex $header 1] + 1}]
set body_end [string first endmodule $text $body_start]
if {$body_end < 0} {
  fail "no endmodule for $top in $source"
}
set names [lmap name [split [string range $text {*}$list] ,] { string trim $name }]
set body [string range $text $body_start [expr {$body_end - 1}]]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    fail "$top has no port $port"
  }
  set names [lreplace $names $index $index]
  set declaration {(?n)^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)}
  append declaration $port {\s*;}
  if {[regsub -all $declaration $body "\\1wire\\2$port;" body] != 1} {
    fail "no single output declaration of $port in $top"
  }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {[lindex $header 0] - 1}]]module ${top}([join $names {, }]);$body[string range $text $body_end end]"
close $channel
