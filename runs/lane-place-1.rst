lane-place-1: first placement of the lane
=========================================

The first full-size synthesis and placement of ``fme_lane``, on the RTL as it
stood before commit e56f473, with 8 threads (synthesis 4:58, floorplan 2:55,
placement 16:10).

Synthesis gave 65,749 cells, 8,448 µm² of standard cells, against the plan's
27,000. The floorplan script derived a core of 213.5 x 133.1 µm at 54.2%
starting utilization and 1.6:1. The interpolator (24,790 cells) and the tile
decoder (15,632) dominate.

The worst setup paths ran from the ``core_rst_n`` pin through an AND gate to
the credit outputs, ``res_valid`` and ``bist_done``::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: bist_done (output port clocked by core_clk)
    462.95  462.95 v input external delay
     ...    669.32 v bist_done (out)
    -234.37   slack (VIOLATED)

The lane's pins each get half the period, so no pin-to-pin path can close. The
gates held the outputs low during reset, which the top does not need: its
credit counters are held in reset for longer than the lane. Commit e56f473
drives the outputs straight from their flops. Inside the lane the worst path
was -58 ps, from an SRAM read into the BIST compare.
