# Before global routing: layer capacities, and antenna diodes at the macros' pins

# Reserve more of Metal2 for pin access, where detailed routing spends most of its time. The lanes' channels
# run out of horizontal tracks near the macros' pins (Metal3 and Metal5), while Metal4 stayed mostly empty,
# so the upper layers keep most of their capacity. The router's incremental pass, which the flow runs after
# the first, stops on any overflow left, and 19 gcells on Metal3 and Metal5 stayed over at 0.25 and 0.10.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Take the clock tree's non-default rules off. With them, the router's incremental pass after repair
# stopped with GRT-0183 (heap underflow in 3D maze routing) on a clock net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# A diode beside every macro input pin and every gate pin that a macro output drives
source $::env(DCF_FLOW_DIR)/scripts/macro_diodes.tcl
