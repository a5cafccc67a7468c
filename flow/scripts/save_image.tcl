# Picture of a placed or routed DEF
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# A placed picture shows cells only. A routed one shows the signal and clock
# wires from M3 up, since M1 and M2 would hide the cells under them.
set options {}
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  lappend options -display_option {Layers/M1 false} -display_option {Layers/M2 false}
} else {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
set resolution 0.12
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  {*}$options \
  $::env(IMAGE_FILE)
