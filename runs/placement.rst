Placement at 1.25 ns
====================

Run ``place9`` took the RTL of commit 46e48c5 through synthesis, floorplan,
power grid, scan flop swap, global placement, chain stitching, repair and
detailed placement (``make flow-place``, 8 threads), on the outline that 52%
of the synthesised cell area gives (die 220.43 x 147.96 um). Timing is at the
slow corner in ``func`` with ideal clocks, scan flops and clock gates in,
5% derates and 40 ps of setup uncertainty.

The first placements (runs ``place1`` to ``place5``, RTL before the lookup was pipelined) failed
by up to 424 ps. Every violating endpoint started at the L2 set register of
the lookup and took about 28 gate levels through the decision into the
occupancy map, the granule count, the count gate enables and the recency
stamps::

    u_lookup/u_alloc/used[70]      -424 ps
    granules_used                  -355 ps
    refcount entry gate enables    -313 ps

Repair at placement brought that to -7.7 ps. The lookup was then pipelined
(count sums formed ahead of the increment select, map clears one cycle later,
the eligibility vector of the recency tree registered, an input hold register
so that ``head_ready`` leaves a flop), and the RTL met +18 ps before repair.
``scan_en`` had been left as one net with 10,636 loads (52 ns slew), because
``repair_design`` skips a net held constant by case analysis. A hook frees it
for the resize step, and it now drives a buffer tree.

In run ``place8`` the 6 um channel between the tag RAMs of a pair left a
2 um row whose VSS rails reached no strap (PSM-0069 in the new grid check
after detailed placement). The channel is 10 um in ``place9``.

============================  ==============  ==============
figure                        place5          place9
============================  ==============  ==============
WNS, slow corner, func        -7.7 ps         +35.7 ps
TNS                           -19 ps          0
worst endpoint                stamp path      ``u_alloc/stamp[7][4]``
placed cells                  not recorded    71,751
SLVT share                    25.7%           24.0%
trial global route overflow   not run         0 (33% usage)
floorplan check               pass            pass
early sign-off                not run         PARTIAL, 5 of 5 items pass
============================  ==============  ==============

Hold reads -12.7 ps with ideal clocks and is repaired after the clock tree.
Rows hold 15,994 um2, so the starting utilization is 52.5% and the placed one
58.9%. The nine chains hold 1,316 or 1,317 flops on ``clk`` and 65 on
``pclk``. Not run here: clock tree, routing, the fast corner and ``shift``
with propagated clocks.
