# Picture of a placed or routed DEF
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -resolution 0.12 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
