# release 1.1's pins, kept so that the chip floorplan holds; the file is
# written from that release's final DEF by scripts/floorplan/pin_places.tcl
source $::env(PROJECT_ROOT)/flow/area_est/pin_places.tcl
