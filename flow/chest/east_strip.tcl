# The east strip holds one buffer for each east port and nothing else, so that
# no logic is stranded east of the partitions, away from the west strip.
buffer_ports

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  }
}

set region [odb::dbRegion_create $block east_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $partition_east [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_ports]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getBBox] xMax] != [$die xMax]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    $group addInst [$driver getInst]
    incr count
  }
}
utl::info FLW 941 "east strip holds $count port buffers"
