# upper levels of the reset trees, kept by the router's own per-net setting
foreach net $::reset_tree_upper_nets {
  set_net_routing -layers Metal4-Metal5 [$net getName]
}
