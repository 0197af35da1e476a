# spare groups: name, centre x and y in um
set spare_groups {
  intake 390 1236
  replay 410 1000
  crossbar 410 1650
  bridge 390 3150
  grid_south 390 420
  grid_north 390 2450
}
