# laypnr settings of the routing stages: the clk trunk's nets on their own layers

set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $::trunk_nets
