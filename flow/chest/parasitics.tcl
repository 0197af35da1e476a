source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# The platform gives each via a tenth of the resistance in the kit's
# technology LEF (2 against 20 ohms on Via1 to Via4), and sign-off takes the
# LEF's. The top's long nets change layer every few microns in the corridor,
# so the flow read them at a quarter of their resistance and missed the slew
# at their far ends. The LEF's values are set instead, in kilohms. The
# partition's nets are short and keep the platform's values.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
