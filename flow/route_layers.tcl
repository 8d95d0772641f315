# Global route capacity by layer

# Cell pins lie on M1 to M3, so the quarter of the tracks that FASTROUTE_TCL
# keeps back on every layer serves little on M4 to M7. Over the north bank row
# M6 is the only free horizontal layer, and its reserve was what the top of
# the bank 2 and 3 channel lacked (about 30 tracks in run 19). The smaller
# reserves are set here and not in FASTROUTE_TCL, which placement reads too:
# lowering them there moved the placement and spread the overflow (run 19).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6-M7 0.0
