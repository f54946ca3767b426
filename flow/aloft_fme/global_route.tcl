# Top global routing settings

# Give the channels more of their tracks
# The top routes every bus between lanes through channels of 12 µm and
# strips of 20 to 30 µm, where the stock reduction of 0.25 left 151 global
# cells over capacity after 30 rounds. With 0.15 the overflow cleared after
# 21 rounds (top-route-1).
set_global_routing_layer_adjustment M2-M7 0.15

# Route without repair
# Repair after global routing put a buffer on a net that crosses lane 0 on
# M7 in a column that the power straps fill, and the incremental route
# that follows then stopped on congestion (GRT-0232, top-cts-3). The repair
# of the clock tree stage stands, and the rest is left to the routed ECO.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
