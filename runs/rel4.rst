Kept-wire hold patch and run rel4
=================================

Trials patch1 and patch2: a kept-wire patch on drt2's routed block
------------------------------------------------------------------

After the flavour swaps of ``flow/scripts/eco_vt.tcl``, trial ``drt2``
(``runs/rel3.rst``: the closing passes of commit 9c1df52 on ``rel3``'s
global route, routed to 0 violations) kept one hold endpoint below zero in
the ECO's reading, -4.9 ps at FF on the scan input of
``u_regs/gen_counter[0].value[22]``, behind cells already in the slowest
flavour. ``flow/scripts/eco_patch.tcl`` and
``flow/scripts/eco_patch_route.tcl`` add what the swaps cannot do, on the
routed database as the route step wrote it:

- the session that edits reads the swaps' parasitics (``6_1_routed.spef``,
  one ``read_spef -corner`` a corner) and does not extract, since
  extraction drops the wires' patches from the database it reads;
- each endpoint below 4 ps of hold gets a delay cell (HB1, HB2 or HB4 in
  the slowest flavour, by the slack it lacks) in front of its pin, at the
  pin's own position, if the pin has at least 60 ps of setup slack;
- every unchanged cell is LOCKED around ``detailed_placement``; the wires
  of the nets whose pins changed are destroyed between
  ``global_route -start_incremental`` and ``-end_incremental``;
- the second session routes with the flow's router settings; a pin that the
  router stops on with DRT-1231 has its net's wire destroyed too, and the
  route starts again (at most four attempts); every other net's wire is
  compared with its checksum from before the route;
- a route that ends with violations or unrouted nets drops the patch, and
  the stage takes the swapped database unchanged.

===============================  ================================  ================================
figure                           ``patch1``: hold cell and         ``patch2``: hold cell only
                                 stronger drivers (3% margin)      (the committed default)
===============================  ================================  ================================
edits                            1 HB2 cell, 2 drivers             1 HB2 cell
                                 BUFx10 to BUFx12
nets that lost their wires       5 of 6 changed                    1 of 2 changed
first attempt                    stopped on DRT-1231 at the SE     the same stop, at the same pin
                                 pin of ``u_store/u_arbiter/       (1,009 s)
                                 gen_bank[5].data_register[49]``
                                 (1,013 s)
second attempt                   65 violations left after 64       0 violations (1,566 s)
                                 iterations (1,610 s)
nets with their wires unchanged  78,359 (1 lost for pin access,    78,364 (1 lost for pin access,
                                 1 moved by the router)            none moved)
peak memory, threads             28.0 GB, 8                        28.3 GB, 8
===============================  ================================  ================================

In ``patch1`` the 65 violations were shorts and spacing on M2 and M3
between the two resized drivers' output nets (``u_dma/u_program_buffer/
net10651``, 42 of them, and ``u_lookup/net10585``) or their input nets and
kept wires: a high-fan-out net routed again among fixed wires in the
crowded ``u_dma`` and ``u_lookup`` areas found no clean path. The stronger
drivers are therefore off by default (``ECO_PATCH_DRIVERS``); slew stays
with the swaps. The DRT-1231 stop came at the same pin with or without
them, on a net that the patch had not touched, so it belongs to the
router's start from a routed block and not to the edits.

``patch2`` was taken to the end of the ECO stage (``do-6_final.sdc``,
``do-6_report``, ``do-gds``) in the trial's folder, and the sign-off command
judged it with ``--only`` (its own ``--out``; the synthesised netlist is
``rel3``'s, which ``drt2`` descends from):

- ``slack``: every item passes. Setup +17.4 ps at SS in ``func`` (from
  ``u_lookup/l2_set_onehot[24]`` into the wait buffer), +481.8 ps at SS in
  ``shift``; hold +4.1 ps at FF in both modes (``axi_rdata[19]`` into
  ``u_dma/u_beat_fifo``), +16.9 ps at TT, +31.8 ps at SS. The check failed
  only on the pending row, which had no failure under it.
- ``electrical``: every item passes; no pin over a slew or capacitance
  limit at any corner. The worst slew is 0.3183 ns at FF
  (``u_dma/u_program_buffer/_2499_/B``, 1.7 ps under the limit), 0.3083 ns
  at SS. The check failed only on its pending row.
- ``drc``, ``lvs`` (7 of 7 items) and ``routing`` (6 of 6) pass on the
  patched GDS; routed wire 797,190 um (``drt2`` before the patch: 797,188 um
  at the router).
