top-grt-6: BIST status registers and shifted relays, judged at global routing
=============================================================================

A second build of the top, in a build folder of its own, beside
top-route-5's routing: RTL bab51b4 (each lane's BIST status through
registers beside the lane), and the far-lane relay registers set 40% of
the way from the near lane's pin of their bit to the first far lane's,
so that the hop into the relay, which has a whole cycle, takes more of the
distance than the hop out, which has the lane's pin budget.

Global placement converged in 1,213 iterations, and the clock tree stage
ended at setup +5.8 ps and hold +8.0 ps on placement parasitics (2,926
hold buffers), against -42.1 and +8.0 ps in top-route-5.

Global routing failed twice:

- With the resistance-aware layer assignment of the flow
  (``ENABLE_RESISTANCE_AWARE=1``), 43 min at 8 threads, it ended with
  overflow on M7 and M6::

      Total         12477755       2041958           16.36%            11 /  5 / 389
      [ERROR GRT-0116] Global routing finished with congestion.

- Without it, at 4 threads, it ran three rounds of 30 extra iterations
  without clearing the overflow and was stopped after 26 minutes.
  top-route-5 cleared its overflow in 19 extra iterations of one round.

Both changes were in this placement, so which of them costs the routing is
not yet known. The relay shift is not kept (``flow/aloft_fme/relays.tcl``
stays as in top-route-5); the BIST status registers are, since they answer
the worst path of top-route-5. The next build should judge the registers
alone at global routing.
