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

# Let the router cross the lanes on M7
# The global router keeps every wire off a hard macro's footprint, on M7 too,
# although the lane abstract leaves M7 free. North-south nets then went round
# through the channels between lanes on M2 to M5, and global routing left 20
# pins over the slew limit, up to 970 ps on the core reset's copy to lanes 1
# and 5 (top-route-11). While the router runs, the lane master is typed as a
# core cell, which blocks only the layers of its obstructions. That net then
# crossed lane 5 straight on M7 instead of by a 250 um detour, and repair
# after global routing found 121 nets over the slew limit instead of 284
# (top-route-12).
set ::lane_master [[ord::get_db] findMaster fme_lane]
rename global_route global_route_stock
proc global_route {args} {
  $::lane_master setType CORE
  catch {global_route_stock {*}$args} message options
  $::lane_master setType BLOCK
  return -options $options $message
}
