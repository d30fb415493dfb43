# CLOCK ROUTING LAYERS
# The tree was sized for M5 wires, so clock nets route on M5 and M6 only.
set_routing_layers -clock M5-M6
