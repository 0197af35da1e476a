# The platform's layer values give TopMetal1 none and price the top's long
# clock wires about 0.2 ns slower than the extraction, which had repairs pad
# the port paths against a late tree. The extraction rules steer the
# estimates instead.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
