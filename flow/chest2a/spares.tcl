# spare groups: name, centre x and y in um
set spare_groups {
  intake 700 230
  replay 700 430
  crossbar 700 1020
  bridge 700 1400
}
