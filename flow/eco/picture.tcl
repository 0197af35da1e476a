foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the strip west of the corridor, with the change's nets and spare cells
set channel [open $::env(NETS)]
foreach line [split [read $channel] "\n"] {
  set name [lindex [split $line " "] 0]
  if {$name ne ""} {
    select -type Net -name [string map {\\ {}} $name] -highlight 0
  }
}
close $channel
select -type Inst -name spare_* -highlight 1
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
