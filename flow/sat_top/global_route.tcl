# SLICE CORNERS
# The vertical tracks where the slices' corners meet the spine and the channel between the rows
# are the top's narrowest (two nets over one track on M4 and M5 at the corner of u_slice2).
# M4 and M5 give up a fifth of their capacity at the top in place of a quarter.
set_global_routing_layer_adjustment M4-M5 0.20
