# Deliberately wrong partition settings: the floorplan check must fail on
# them, with signals allowed up to TopMetal1 and a bank halo of 40 um, which
# the placed partition's grid registers sit inside.
export SRAM_CELL = RM_IHPSG13_1P_1024x64_c2_bm_bist
export MACRO_HALO = 40 40
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST_STAGE = *stage1*
export SCAN_PORT_OFFSET = 0
