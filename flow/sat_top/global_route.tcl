# SLICE CORNERS
# The vertical tracks where the slices' corners meet the spine and the channel between the rows
# are the top's narrowest (two nets over one track on M4 and M5 at the corner of u_slice2).
# M4 and M5 give up 15% of their capacity at the top in place of a quarter. At 20%, one track
# of M5 at (359.7, 238.3) um still carried two nets (run top-groute-5 on 518c2ea).
set_global_routing_layer_adjustment M4-M5 0.15

# The spine's crossbars fill M2 to M4 at the die's mid-height, so the top keeps the kit's
# quarter on M2 and M3 where the partition holds back more. With the partition's 0.55 and 0.4
# the top's route left 15 overflows there (run top-groute-4), with 0.4 and 0.3 one or five
# (top-groute-5 and 6), and with these two (top-groute-7), in the write-back crossbar.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
