# The platform keeps a quarter of every layer's tracks from global routing. On the horizontal
# layers, which alone cross the SRAM band over the macros (M6) and beside their pins (M2 and M4),
# a tenth is kept: under the quarter, the router's own measure put the fullest spot, at the top of
# bank 0's tag channel, at 101% of what detailed routing can fill, and with 15% on M4 and M6 one
# track still overflowed there.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# Hold is repaired with 10 ps in hand on the router's wires, since a top that times the block flat
# reads its hold 4 to 6 ps worse. With the chains along the tree's leaves this took 1,001 hold
# buffers, against 984 for 5 ps. The tree step repairs to 0 on estimated wires.
set ::env(HOLD_SLACK_MARGIN) 10
