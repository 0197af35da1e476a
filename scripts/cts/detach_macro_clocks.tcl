# The tree builder would balance the macros' clock pins with the registers.
# Their pins leave the clock net here, and early_branch.tcl hangs them on a
# branch of their own once the register tree is built.
set block [ord::get_db_block]
set ::cts_early_pins {}
foreach pair $::env(CTS_EARLY_PINS) {
  lassign [split $pair /] master_name pin_name
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 951 "[$inst getName]/$pin_name is on no net"
    }
    lappend ::cts_early_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 952 "[llength $::cts_early_pins] macro clock pins held out of the tree"
