# The platform's layer values give TopMetal1 none and price the top's long
# clock wires about 0.2 ns slower than the extraction, which had repairs pad
# the port paths against a late tree. The extraction rules steer the
# estimates instead.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# The platform gives each via a tenth of the resistance in the kit's
# technology LEF (2 against 20 ohms on Via1 to Via4), and sign-off takes the
# LEF's. Long nets that change layer every few microns were read at a quarter
# of their resistance and missed the slew at their far ends, so the LEF's
# values are set, in kilohms.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
