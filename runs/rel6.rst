Port skew and slew of rel5, and run rel6
========================================

Study skew1: why rel5's port registers and gate figures moved
-------------------------------------------------------------

Run ``rel5`` (``runs/rel5.rst``) failed ``clocks`` on the port-register skew
of ``clk`` in ``func`` (69.0 ps at SS against 62.5 ps), with the registers of
entry 4 of ``u_task_queue.u_fifo`` latest, and its gate before detailed
routing read setup -53.9 ps and hold -4.4 ps where trial ``tail5`` had read
+20.3 and +13.0 ps for the same edits. Its tree step's database is the same
file as ``rel4``'s, whose ``clocks`` check passed (53.7 ps). Study ``skew1``
read the final and global-route databases of both runs (OpenROAD scripts in
a scratch folder; sign-off's own parasitics and constraints for the timing).

Hold path into ``u_task_queue.u_fifo/gen_entry[4].value[17]`` at SS, capture
clock, on sign-off's parasitics:

==============================================  ==================  ==================
stage (capture clock)                           ``rel4``            ``rel5``
==============================================  ==================  ==================
``clkbuf_5_22_0_clk_root`` output, load         31.0 fF, 42.0 ps    46.7 fF, 39.7 ps
``clkbuf_leaf_269_clk_root``, wire and cell     61.4 ps             153.3 ps
clock at the register's pin                     350.5 ps            444.0 ps
==============================================  ==================  ==================

Every cell on that clock path stands at the same place in both runs. The
difference is the wire of ``clknet_5_22_0_clk_root`` (11 loads), as routed:

========  ===================================================  ========
run       routed wire by layer (um)                            total
========  ===================================================  ========
``rel4``  M2 0.3, M3 2.1, M4 15.1, M5 26.4, M6 24.4, M7 27.0   95.3 um
``rel5``  M2 9.6, M3 26.3, M4 12.3, M5 95.8, M6 13.3, M7 33.3  190.7 um
========  ===================================================  ========

Of the 2,211 clock nets, this is the only one whose routed length differs
between the two runs by more than 5 um. Between ``rel4``'s and ``rel5``'s
global-route databases six clock-tree cells moved: five dummy-load
inverters and ``clkmacro_u_lookup_gen_tag_ram_2_u_tag_ram_u_ram_wclk``, a
load of that net, by 0.81 um (one row). That move, made by the
legalisation of the slew pass after the closing passes, sent the net back
to the incremental global route, which took it round the crowded area, in
part on M2 and M3; detailed routing followed the new guides.

The same net explains the gate figures. Read again in a new session on
``rel5``'s saved global-route database, the worst setup path at SS
(-53.9 ps, into ``u_lookup/u_alloc/stamp[109][3]``) is launched through
``clknet_5_22_0_clk_root`` and ``clkbuf_leaf_204_clk_root`` (108.9 ps for
that stage), and the worst hold path at FF (-4.4 ps, the ENA pin of a clock
gate clone of entry 4) is captured through ``clkbuf_leaf_270_clk_root``
(132.1 ps). These are ``rel5``'s in-session figures to 0.1 ps, so the gap to
``tail5`` was not a difference between sessions: ``tail5`` started from
``rel4``'s database, where that net had not moved.

The legalisations after global route move clock-tree cells as a rule:
between the tree step's database and ``rel4``'s global-route database 258
of the 2,518 tree cells (buffers, inverters, clock gates and their clones)
moved, by 1.6 um on average and at most 22.5 um; no register moved.

The 14 slew pins of ``rel5`` at FF are SE pins on one net of the scan
enable's tree, ``net11740`` (72 clock-gate clones of
``u_dma/u_program_buffer`` over 28 x 19 um, driven by a BUFx16f that
repair_design made at placement):

=====================================  =======================  ==========================
figure                                 global-route estimate    routed, sign-off's reading
=====================================  =======================  ==========================
wire capacitance                       29.0 fF                  30.2 fF
slew at the SE pins                    0.150 ns (scan_en free)  0.334 ns at FF,
                                                                0.315 ns at SS
driver's input slew                    -                        24.7 ps at FF
=====================================  =======================  ==========================

The routed net has 149.4 um of wire, 82.2 um of it on M2 and M3: its
resistance, not its load, made the slew, so no margin on the estimate would
have caught it. The flow's constraints hold scan_en at 0, and repair_design
skips a constant net, so after placement nothing repaired the enable's tree.
Of its 527 nets on ``rel5``'s global route, 29 have more than 32 loads (the
largest 101).

Commit cf90178 changes the repair after global route
(``flow/scripts/route_repair.tcl``) at these two causes:

- every legalisation there holds the clock tree's cells (every cell on a
  clock net other than registers and macros) LOCKED, and sets them PLACED
  again after it;
- after the first legalisation, each net of the scan enable's tree with
  more than 32 loads is split by location (halved along its longer side
  until each part has at most 32 loads) behind a BUFx6f at each part's
  centre; and every repair_design and slew report there runs with scan_en
  free, its case set again for timing.

Trials tail6 and se6
--------------------

Both ran the changed procedures at 4 threads in a scratch folder, each in a
new session on a saved global-route database:

=========================  =============================  ============================
figure                     ``tail6``: slew pass on        ``se6``: split on ``rel5``'s
                           ``rel4``'s global route, tree  global route, then
                           held                           repair_design
=========================  =============================  ============================
tree cells held            2,518                          2,518
tree cells moved           0                              -
enable nets over 32 loads  -                              29 before, 0 after
cells added                13                             72 (split buffers;
                                                          repair_design added none)
pins over slew / load,     0 / 0                          0 / 0
scan_en free
worst enable pin slew      -                              181 ps
(estimate)
setup / hold after         +18.4 / +14.8 ps               -53.8 / -4.1 ps (``rel5``'s
                                                          moved clock net still in
                                                          place)
=========================  =============================  ============================

``tail6`` is ``tail5`` with the tree held: it left no pin over with the same
13 cells, setup 1.9 ps lower and hold 1.8 ps higher. ``se6`` shows the split on the net that
failed: the 72-load net became four nets of 18 loads. Whether the split
nets come out of detailed routing under the limit is for the whole run to
show.

A weakness of these trials, and of ``tail5`` before them: each ran in a new
session on a saved database, without a global route of its own, and its
``global_route -start_incremental`` / ``-end_incremental`` printed no
message of the router at all (``tail5``, ``tail6``, ``se6``; a later trial
that moved a clock buffer and back in the same way left that net's route
unchanged). The nets that these trials changed were therefore most likely
not routed again, and their setup, hold and slew figures for those nets
rest on whatever estimate the timer fell back to, not on a global route.
The figures of the unchanged nets are those of the saved guides. So
``tail5``'s +20.3 / +13.0 ps, on which commit e1151c0 rested, was weaker
evidence than ``runs/rel4.rst`` says; ``rel5``'s in-session gate figures
were the ones with the changed nets routed.

Run rel6: make signoff from an empty build at cf90178
------------------------------------------------------

``make signoff`` in a clean clone of commit cf90178 with an empty build
folder, started at 23:59 UTC at the flow's 12 threads. Synthesis,
placement and the tree step's databases are the same files as ``rel5``'s
(the clock-tree picture drawn from ``rel6``'s tree step is the same file as
``doc/clock_tree.png``).

Global route and its repair took 2 h 34 min (``rel5``: 2 h 43 min); the
initial route and the steps before the closing passes are as before, with
the tree's 2,518 cells held at every legalisation and, after the first, the
scan enable's 29 nets over 32 loads split behind 72 buffers.

=====================================  ========================  ========================
step                                   ``rel5``                  ``rel6``
=====================================  ========================  ========================
input-hold step                        436 delay cells           391 delay cells
closing pass 1 (pins over slew,        59, -70.2, -1.1           67, -41.6, +6.8
setup ps, hold ps)
pass 2                                 34, -36.4, +12.1          10, -3.0, +14.3
pass 3                                 16, -18.6, +3.6           45 (and 1 load pin),
                                                                 -37.4, +15.0
pass 4                                 31, +20.3, +14.8          4, -86.2, +15.0
slew and load pass after them          0, -53.9, -4.4            0, -86.2, +15.0
gate figures before detailed route     not met                   not met: setup -86.2 ps
                                                                 (TNS -20.5 ns), hold
                                                                 +15.0 ps, no slew or load
                                                                 pin (scan_en free)
detailed route                         0 violations, 52 min,     0 violations, 63 min,
                                       814,460 um, 30.3 GB       811,082 um, 29.4 GB
=====================================  ========================  ========================

Pass 4's setup repair ended at +20.2 ps on its own estimate before the
pass's legalisation and incremental route, which then read -86.2 ps: the
worst paths (``u_lookup/u_refcount`` counts and gate enables, ``state[14]``,
``current[45]``) start at registers behind ``clkbuf_leaf_204_clk_root``,
whose input net is ``clknet_5_22_0_clk_root`` again (102.6 ps for that
stage at SS, against about 40 ps for its neighbours), and run through a
142.4 ps wire stage in ``u_lookup`` (``wire19300`` to ``wire19298``).

That clock net was not moved this time: its loads stand where the tree step
put them, and its global-route guides (312.9 um, against 177.3 um in
``rel4``) are those of the initial global route, which ``rel4`` to ``rel6``
share. In ``rel4`` a legalisation moved two of its loads and the net's new
route happened to be short; in ``rel5`` a later move gave it a long one;
in ``rel6`` it kept the initial route. So holding the tree removes the
moves but not the detour, which comes from the initial global route of a
net that crosses the crowded area between tag RAM 2 and the task queue's
FIFO. ``make clock-quality`` on ``rel6``'s global route reads the
port registers of ``clk`` at SS within 67.1 ps of their mean (37 outside the
62.5 ps window, the latest again entry 4 of ``u_task_queue.u_fifo``).

The timing ECO on the routed block:

=====================================  ========================  ========================
ECO step                               ``rel5``                  ``rel6``
=====================================  ========================  ========================
routed, extracted, before the swaps    -46.0 ps, hold +0.1 ps    -92.1 ps (489 endpoints),
                                                                 hold +1.3 ps
flavour swaps                          144 setup, 3 slew,        911 setup, 0 slew, 4 hold
                                       7 hold                    (23.51% of cells SLVT)
after the swaps (ECO's reading)        +8.0 ps, hold +3.3 ps     +8.2 ps, hold +3.7 ps
kept-wire patch                        3 delay cells             2 delay cells
=====================================  ========================  ========================

The patch stopped the run. Its two delay cells (HB1, for the inputs
``axi_rdata[19]`` into ``u_dma/u_beat_fifo`` entries 0 and 1, 3.70 and
3.71 ps against the 4 ps target) were placed at their D pins, and the
legalisation within 20 x 10 um, with every other cell locked, found no free
site for either (DPL-0036, 04:41 UTC). ``make signoff`` ended there, before
the ECO's final database, so no sign-off run was made on ``rel6``.

Commit 85a15f8 retries that legalisation within the 80 x 60 um of the
repair after global route. Trial ``pt6`` ran the changed
``flow/scripts/eco_patch.tcl`` on ``rel6``'s swapped database in a scratch
folder (4 threads): the first legalisation failed as in the run, the second
placed both cells (23.4 um from their pins at most), no other cell moved, 3
nets changed (1 lost its wire) and the patch's database was written. The
patch's route was not run.

Slew on rel6's routed block, read outside sign-off
---------------------------------------------------

With no final database, the electrical figures of ``rel6`` were read by an
OpenSTA session of the flow's OpenROAD, not by the sign-off command: the
swapped database (every wire of the routed block; the patch's 2 cells
missing), the parasitics that the ECO extracted from those wires, the
libraries of each sign-off corner as the release run of ``rel5`` listed
them, and the constraints of ``func`` read as sign-off reads them.
``report_check_types -max_slew -max_capacitance -violators`` gave:

======  ======================  ============================================
corner  pins over slew or load  worst slew on a scan enable (SE) pin
======  ======================  ============================================
SS      0                       204.5 ps (``u_lookup/u_hold_gate`` clone 8)
TT      0                       192.5 ps
FF      0                       188.3 ps
======  ======================  ============================================

The same session on ``rel5``'s final database with the release run's
parasitics gave sign-off's reading exactly: 14 pins over at FF, the worst
0.3336 ns at ``u_dma/u_program_buffer/gen_command[12].u_gate.u_icg_clone11/SE``.
So the split of the enable's nets took its worst pin from 333.6 to 188.3 ps
at FF. This is not a sign-off result: ``electrical`` was not run on
``rel6``.

Where rel6 leaves the two misses
--------------------------------

- ``electrical``: the cause (the scan enable's nets, unrepaired after
  placement) is mended on the routed block, in the reading above.
- ``clocks``: not mended. Holding the tree removed the moves, but
  ``clknet_5_22_0_clk_root`` keeps the detour of the initial global route,
  and the port registers read 67.1 ps at SS on the global route. Setup at
  the gate read -86.2 ps for the same reason, and the flavour swaps
  recovered it on the routed block (+8.2 ps in the ECO's reading, 911
  swaps, SLVT 23.51%). Not yet tried: routing the tree's nets before the
  signal nets or with a priority that the congestion rounds respect, or
  easing the crowding between tag RAM 2 and the task queue's FIFO that the
  net crosses.

Trial grt7: the whole global route again on rel6's repaired block
------------------------------------------------------------------

On ``rel6``'s saved global-route database (after every repair), a new
session ran the flow's global route from scratch (the platform's layer
settings, 100 congestion rounds, 12 threads, about 20 minutes):
``clknet_5_22_0_clk_root`` came out with 161.3 um of guides (312.9 before,
177.3 in ``rel4``), but setup read -165.9 ps (TNS -15.3 ns) and hold
-43.5 ps on the new estimate. A route from scratch mends that net and
undoes what the repairs had fitted to the incremental routes, so it is no
remedy on its own at the end of the repairs; whether routing the tree's
nets first, before the signal nets are placed in the route, keeps them
short has not been tried.
