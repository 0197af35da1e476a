# Bad input for the cell-list check of chest2a: the first two-input NAND of
# drive 2 in a netlist becomes a sg13g2_nand2_1, which the approved cell list
# removes, so the check must fail with one off-list instance.
0,/^ *sg13g2_nand2_2 /s/^\( *\)sg13g2_nand2_2 /\1sg13g2_nand2_1 /
