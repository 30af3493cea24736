# trunk layers net by net
set_net_routing -layers [join $trunk_layers -] $trunk_nets
report_net_routing -violators
