# Deliberately wrong top settings: the floorplan check must fail on them, with
# the corridor moved 60 um west over the strip's rows and cells.
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/chest/config.mk

export CORRIDOR = 364.96 476.16
