# Top global routing settings

# Give the channels more of their tracks
# The top routes every bus between lanes through channels of 12 µm and
# strips of 20 to 30 µm, where the stock reduction of 0.25 left 151 global
# cells over capacity after 30 rounds. With 0.15 the overflow cleared after
# 21 rounds (top-route-1).
set_global_routing_layer_adjustment M2-M7 0.15

# Repair on global-routing parasitics
# Repair after placement sets its buffers along straight lines over the
# lanes, and legalization then moves them into the channels, which leaves
# segments of 350 um between two buffers: 463 ps in one stage on the lane
# controls' BIST status, 264 ps on the core reset's release (top-grt-8).
# The flow's repair after global routing sees the routes as they are.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
