# spare groups: name, centre x and y in um
set spare_groups {
  intake 700 1250
  replay 700 1010
  bridge 700 1590
  crossbar_south 700 420
  crossbar_north 700 1420
}
