# Global route capacity. M2 and M3 carry the cell pins, so they give up the
# most, which lifts the long wires onto M4 to M7.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
  set_global_routing_layer_adjustment M3 $::env(GRT_ADJUSTMENT_M3)
  set_global_routing_layer_adjustment M4-$::env(MAX_SIGNAL_LAYER) $::env(GRT_ADJUSTMENT)
}
