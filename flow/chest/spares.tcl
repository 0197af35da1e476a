# spare groups: name, centre x and y in um
set spare_groups {
  intake 378 1236
  replay 412 1650
  crossbar 412 2065
  bridge 385 3150
  grid_south 378 420
  grid_north 378 2450
}
