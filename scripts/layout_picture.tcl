foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
file delete -force $env(PICTURE_PNG)

# cells, macros and keep-outs, without wires
save_image -width $env(PICTURE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  $env(PICTURE_PNG)
if {![file exists $env(PICTURE_PNG)]} {
  error "no picture written to $env(PICTURE_PNG)"
}
