# Deliberately wrong settings of the two-area top: the floorplan check must
# fail on them, with the corridor moved 40 um west over the strip's rows and
# cells.
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/chest2a/config.mk

export CORRIDOR = 696.80 749.60
