# SLICE CORNERS
# The vertical tracks where the slices' corners meet the spine and the channel between the rows
# are the top's narrowest (two nets over one track on M4 and M5 at the corner of u_slice2).
# M4 and M5 give up 15% of their capacity at the top in place of a quarter. At 20%, one track
# of M5 at (359.7, 238.3) um still carried two nets (run top-groute-5 on 518c2ea).
set_global_routing_layer_adjustment M4-M5 0.15

# The spine's crossbars fill M3 at the die's mid-height, so the top holds back less of M2 and
# M3 than the partition does. With the partition's 0.55 and 0.4 the top's route left 15
# overflows there (run top-groute-4 on 518c2ea), and with these one, on M5.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
