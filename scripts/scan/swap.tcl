# Each flop is rebuilt as its scan twin under its own name (sg13g2_dfrbp_1
# becomes sg13g2_sdfrbp_1), because the twin's two extra pins rule out a swap
# in place. This runs before the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_term eq "NULL"} {
  utl::error FLW 911 "no scan enable port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_term connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      [$inst findITerm SCE] connect $enable_net
    }
    incr kept
    continue
  }
  if {![regexp {^(.*_)(d\w*)_(\d+)$} [$master getName] -> prefix function drive]} {
    continue
  }
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  set twin [$db findMaster ${prefix}s${function}_$drive]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "[$inst getName]: no scan twin for [$master getName]"
  }

  set name [$inst getName]
  $inst rename ${name}__noscan
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SCE] connect $enable_net
  incr swapped
}
utl::info FLW 913 "scan swap: $swapped flops replaced by their scan twins, $kept scan flops already"

# constraints that named pins of the replaced flops went with them
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
