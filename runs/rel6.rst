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

===========  ===================================================  =========
run          routed wire by layer (um)                            total
===========  ===================================================  =========
``rel4``     M2 0.3, M3 2.1, M4 15.1, M5 26.4, M6 24.4, M7 27.0  95.3 um
``rel5``     M2 9.6, M3 26.3, M4 12.3, M5 95.8, M6 13.3, M7 33.3  190.7 um
===========  ===================================================  =========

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

=================================  =================================  =================================
figure                             ``tail6``: slew pass on ``rel4``'s ``se6``: split on ``rel5``'s
                                   global route, tree held            global route, then repair_design
=================================  =================================  =================================
tree cells held                    2,518                              2,518
tree cells moved                   0                                  -
enable nets over 32 loads          -                                  29 before, 0 after
cells added                        13                                 72 (split buffers; repair_design
                                                                      added none)
pins over slew / load, scan_en     0 / 0                              0 / 0
free
worst enable pin slew (estimate)   -                                  181 ps
setup / hold after                 +18.4 / +14.8 ps                   -53.8 / -4.1 ps (``rel5``'s
                                                                      moved clock net still in place)
=================================  =================================  =================================

``tail6`` is ``tail5`` with the tree held: it left no pin over with the same
13 cells, setup 1.9 ps lower and hold 1.8 ps higher. ``se6`` shows the split on the net that
failed: the 72-load net became four nets of 18 loads. Whether the split
nets come out of detailed routing under the limit is for the whole run to
show.
