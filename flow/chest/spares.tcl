# spare groups: name, centre x and y in um
set spare_groups {
  intake 378 1236
  replay 390 1650
  crossbar 390 2065
  bridge 385 3150
  grid_south 378 420
  grid_north 378 2450
}
