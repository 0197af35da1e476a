# spare groups: name, centre x and y in um
set spare_groups {
  pilot 1004 287
  equalizer 1292 567
  registers 518 397
}
