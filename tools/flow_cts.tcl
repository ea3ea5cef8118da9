# trunk layers, kept by the router's own per-net setting
foreach net $::clock_trunk_nets {
  set_net_routing -layers Metal4-Metal5 [$net getName]
}
