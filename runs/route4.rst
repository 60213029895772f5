Full pass of the present flow (runs route3 and route4)
======================================================

Run ``route3`` started ``make signoff`` in a clean clone of the flow with the
80 um scan group rule, the clock leaf split and 12 threads. It stopped twice,
and each stop led to a change of the flow. Run ``route4`` is a clean clone of
the changed flow that took ``route3``'s synthesis, floorplan and placement
stages over unchanged (their stage hashes were the same), and went on from
the clock tree.

Placement and scan
------------------

Synthesis, floorplan and placement took about 19 minutes. The chains keep 262 of
305 clock-gate groups whole::

    [INFO FLW-0906] Kept 262 of 305 gated groups whole in the chains.
    [INFO FLW-0905] Stitched 10534 flops on clk into 8 chains and 65 on pclk into one.

Clock tree
----------

Hold repair after the tree found 5,306 endpoints (worst -173.4 ps, nearly all
scan inputs of the task queue FIFO and the lookup's gated groups) and
inserted 1,725 hold buffers. The legalisation that follows failed::

    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [INFO DPL-0035]  u_task_queue.u_fifo/gen_entry\[4\].value\[40\]$_DFF_P_
    ...
    [ERROR DPL-0036] Detailed placement failed.

The FIFO's entries are gated one by one and their registers spread over about
100 um (the average sink wire of an entry's clock net is 96 um), so their
groups are not kept whole, the chains hop between entries, and the hold
buffers land among the FIFO registers. With a reach of 80 um by 60 um for that
legalisation the tree step passed in 20 minutes: setup -12.95 ps (TNS
-35.4 ps) and hold +0.81 ps at placement parasitics.

Global route
------------

The tree builder gives every clock root a double-spacing rule, gated roots
included (649 nets). In ``route3`` the router did not converge:

=====  =============  ==============  =====================
round  gcells over    total overflow  of them on clock nets
=====  =============  ==============  =====================
10     136            163             not counted
20     117            1,496           60
30     117            319             67
40     108            114             not counted
50     129            139             not counted
=====  =============  ==============  =====================

At round 20 the root of the main tree alone stood in seven gcells with a
capacity of 1 and a usage of 200. ``route3`` was stopped at round 55. Run
``route4`` takes the rule off every clock net before global route
(``flow/scripts/route_clock_rules.tcl``):

=====  =============  ==============
round  gcells over    total overflow
=====  =============  ==============
10     67             83
20     2              2
23     0              0
=====  =============  ==============

The flow's repair after global route then inserted 152 buffers on 101 nets
for slew and capacitance, and its legalisation, which keeps the default
reach, failed again on two FIFO registers (DPL-0036). That repair is now
skipped; slew and timing are left to the ECO on the routed database.

Timing at global route
----------------------

With global-route parasitics the slow corner reads a setup WNS of -336.9 ps
(TNS -237.6 ns), against -12.95 ps at the tree step's placement parasitics.
The worst hold path (-304.0 ps, slow corner) shows the cause in the capture
clock of the lookup's load registers::

    355.42 ^ u_lookup/u_load_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
    471.71 ^ u_lookup/u_load_gate.u_icg/GCLK        45.56 fF, slew 375.5 ps
    587.30 ^ clkbuf_0_u_lookup/load_clk/A           wire 115.6 ps
    740.82 ^ clkbuf_1_0_0_u_lookup/load_clk/Y       14 loads, 73.79 fF
    847.44 ^ clkbuf_3_0_0_u_lookup/load_clk_split212_split668/A   wire 106.6 ps
    913.65 ^ u_lookup/load_state_ptr[18]$_DFF_P_/CLK

The leaf split halves a wide leaf again and again, and every twin hangs on the
leaf buffer's input net. On this branch one buffer of the second level drives
14 twins spread over the branch, so the wire that the split took off the
leaves now lies one level up, where it adds over 100 ps to some leaves and
none to others. The clock gate itself stands 88 um (half-perimeter) from the
first buffer of its tree, since the placer put it beside its enable logic. Why
the tree step's estimate showed none of this was not found. The leaf split is
to be replaced, for example by a sub-tree that the tree builder builds for
each gated net that is too wide, the clock gates are to be placed by their
trees, and clock quality is to be judged at global route.

Detailed route, GDS and sign-off
--------------------------------

Detailed route took 48 minutes at 12 threads (peak 29 GB) and ended with no
violation::

    [INFO DRT-0199]   Number of violations = 36862.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 7089.      (iteration 1)
    ...
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run followed, in both modes::

    SIGNOFF FAIL ivrea_srl (not signed off): 24 passed; failed: record;
      open: ir, slack, clocks, electrical; not applicable: frozen, antenna,
      rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` still held ``route1``'s
figures (setup -55.2 and hold -35.2 ps, 759,120 um of wire). The file was
recorded again from ``route4`` with ``--record --only slack,routing`` and
``--record --only placement``. The recorded power (87.9 mW, from ``route1``)
was left, since ``route4``'s 88.9 mW lies within 2% of it.

=========================  ===================  ===================
figure                     ``route1``           ``route4``
=========================  ===================  ===================
setup WNS, SS, ``func``    -55.2 ps             -375.9 ps
setup TNS, SS, ``func``    -5.06 ns             -343.7 ns
hold WNS, FF               -35.2 ps             -244.7 ps
hold WNS, SS               -6.5 ps              -327.2 ps
slew pins over, SS         79                   468
port registers off window  4                    905
clock pins over 60 ps, TT  305                  7
placed cells               83,127               77,304
wire length                759,120 um           819,287 um
static drop VDD / VSS      5.43 / 4.54%         5.03 / 4.27%
own IR check VDD / VSS     4.63 / 4.18%         4.29 / 3.81%
=========================  ===================  ===================

The own checks after the sign-off run: scan shift passed through all nine
chains (10,599 flops), the four-state reset check passed on the RTL and the
synthesised netlist, the SLVT share is 22.73%, and the static IR check failed
as listed above.

The leaf split did what it was for (clock pins over 60 ps at TT fell from 305
to 7), but at the cost of the tree's balance: the worst port register now
arrives 321 ps after the mean at SS. The hold misses are on scan inputs
between gated branches, as in ``route1``, now with the larger skew.

Not done
--------

- No timing ECO was routed on ``route4``. Its repair step alone, on a copy of
  the routed database (run ``eco4``), had brought setup at SS from -375.9 to
  -134 ps after 180 rounds when this record was written; it was not routed.
- The retry of the ECO's detailed route after ``DRT-1231`` has not run on a
  full design.
- The leaf split, the clock gates' placement and the crowding of the task
  queue FIFO are not changed yet. The power grid is unchanged
  (``runs/power_grid.rst``).
