# layers of the planned nets, which global and detailed routing keep to as far as they can
set_net_routing -layers $::planned_layers $::planned_nets
