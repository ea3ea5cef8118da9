foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
file delete -force $env(PICTURE_PNG)

# cells, macros and keep-outs, and the wires only when asked for
set wires [expr {[info exists env(PICTURE_WIRES)] && $env(PICTURE_WIRES) ? "true" : "false"}]
save_image -width $env(PICTURE_WIDTH) \
  -display_option [list Nets/Power $wires] \
  -display_option [list Nets/Ground $wires] \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  $env(PICTURE_PNG)
if {![file exists $env(PICTURE_PNG)]} {
  error "no picture written to $env(PICTURE_PNG)"
}
