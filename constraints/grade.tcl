# core clock period of each speed grade, in ns
set core_periods {104 9.6 120 8.333}

# Sign-off passes GRADE as a variable of the mode, the flow and the project's
# scripts as an environment variable. A missing or unknown grade stops the read.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "GRADE is not set"
}
if {![dict exists $core_periods $grade]} {
  error "GRADE $grade is none of [dict keys $core_periods]"
}
set core_period [dict get $core_periods $grade]
