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

Run rel4
--------

Run ``rel4`` is ``make signoff`` in a clean clone of commit 7d75fd8 with an
empty build folder, started at 11:20 UTC at the flow's 12 threads. Its flow
is that of commits b29dc85 and 9c1df52 (the closing passes after global
route), which had not run end to end before. Synthesis, floorplan,
placement and the clock tree gave stage outputs whose hashes equal
``rel3``'s, so everything before global route repeated ``rel3`` exactly.

Global route and its repair took 2 h 37 min (``rel3``: 1 h 51 min):

=====================================  ========================  ========================
step                                   ``rel3``                  ``rel4``
=====================================  ========================  ========================
before repair after global route       -288.2 ps                 -288.2 ps
timing repair                          52 min                    53 min, 311 buffers
input-hold step                        436 cells                 436 cells
setup repair after legalisation        -39.8 to +20.3 ps         -39.8 ps, 65 buffers
                                                                 (12 min)
closing passes (slew and load, setup,  slew passes only:         pass 1: 59 slew pins,
hold, then judged on the routed        10, 2, 0 pins over        setup -70.2, hold -1.1 ps
estimate of the changed nets)                                    (hold repair 27 min);
                                                                 pass 2: 34, -36.4, +12.1;
                                                                 pass 3: 16, -18.6, +3.6;
                                                                 pass 4: 31, +20.3, +14.8
gate figures before detailed route     setup -54.1 ps, hold      setup +20.3 ps, hold
                                       +5.0 ps, 0 slew pins,     +14.8 ps, 31 slew pins,
                                       0 load pins               0 load pins
=====================================  ========================  ========================

The passes did not converge on slew: each ``repair_design`` with its 30%
margin cleared the pins that it read on its own estimate, and the routed
estimate of the changed nets then put 59, 34, 16 and 31 pins over the
limit. Trial ``loop2``, the same passes on ``rel3``'s global route after
``rel3``'s own slew passes, had met all four figures in two passes; from
the state before those slew passes the fourth pass still ended over.

Detailed routing took 50 min 41 s at 12 threads (30.2 GB) and ended with
0 violations and 813,439 um of wire (``rel3``: 785,692 um).

When the route stage had written its database (15:17 UTC), the clone was
moved to commit 687be93, which adds the kept-wire patch and changes only
the ECO stage's files (``flow/eco.mk``, ``flow/scripts/eco_*.tcl``), and
``make flow-eco`` ran: the stamps of every stage up to routing hash the
same inputs at both commits, so none was made again. ``rel4`` is therefore
not a release run: its stages up to routing come from 7d75fd8 and the ECO
from 687be93.

===================================  =========================================
ECO step                             ``rel4``
===================================  =========================================
routed, extracted, before the swaps  setup -8.1 ps (6 endpoints), hold +4.0 ps
                                     (none below 0)
flavour swaps                        50: 44 for setup in three rounds, 6
                                     drivers for slew, none for hold; SLVT
                                     share 22.34%
after the swaps                      setup +13.5 ps, hold +4.0 ps; 93 pins over
                                     the slew limit in the ECO's reading
kept-wire patch                      no endpoint below its 4 ps target, so no
                                     cell and no route; fill placed again
===================================  =========================================

Sign-off on ``rel4``'s final database, ``signoff run --record --only
placement,slack,electrical`` (own ``--out``, in the clone; the figures that
it wrote to the clone's ``runs/signoff.csv`` are not committed):

- ``slack``: every timing item passes in both modes at every corner. Setup
  +13.5 ps at SS in ``func`` (``u_regs/entry_select[4]`` to
  ``u_lookup/release_ok``), hold +4.0 ps at FF (bank 2's RAM ``wd_in[51]``
  from the arbiter's data register, the endpoint that ``rel3`` missed by
  3.6 ps), +16.6 ps at TT, +30.0 ps at SS. The check failed only on the
  pending row, which had no failure under it.
- ``electrical``: 57 pins over the slew limit at SS and TT, 93 at FF; worst
  0.4502 ns at FF at ``u_task_queue.u_fifo/_4945_/A``, on the net
  ``u_task_queue.u_fifo/net11057`` (42 loads on the BUFx5
  ``place11058``), which the fourth closing pass had made and left at
  480 ps on its routed estimate. No capacitance pin.
- ``placement``: cell area 10,620 um2 (``rel3``: 10,288).

Own checks on the final database: scan shift through all nine chains
(10,613 flops), reset X-check on the RTL and the netlist, SLVT share
22.34%: all pass.

Trial tail5: slew passes after the closing passes
-------------------------------------------------

On ``rel4``'s global-route database (after the fourth pass), one more pass
of ``repair_design`` with the 30% margin, incremental global route of the
changed nets and the same judgement left no pin over the slew or load
limit, setup +20.3 ps and hold +13.0 ps, with 13 cells added. (That session had no
global route of its own, and its incremental route printed no router
message; the changed nets were most likely not routed, so these figures
rest on the timer's fallback estimate for them: ``runs/rel6.rst``.) Commit
e1151c0 makes such passes (up to three, while pins are over) part of the
repair after global route. It changes the route stage, so it needs a new
whole run; none has been made.

The last setup endpoint, read on rel4
-------------------------------------

``rel4``'s worst setup path at SS (+13.5 ps) still ends at
``u_lookup/release_ok``. It starts at ``u_regs/entry_select[4]``, the APB
register that selects the entry whose state the configuration port reads,
and runs through 17 cells: the select of the probe multiplexer
(``probe_entry = release_reading ? release_entry : entry_select`` in
``srl_lookup``; a 13-load OA21 and a 7-load NAND2x2 at 170 ps), the
128-way multiplexer of counts, state and current bit, and the comparison
into ``release_ok``. Its capturing clock arrives 25 ps before the launching
one. The multiplexer is shared by the release check and the configuration
read, so the APB select is timed into ``release_ok`` although only
``release_entry`` matters there while a release reads. A release check
with a multiplexer of its own, selected by ``release_entry`` alone, would
take the APB register and the select stage out of this path; it changes the
RTL and needs the bench, the function checks and a whole run, and has not
been made.

The whole sign-off run on rel4
------------------------------

After the views of ``rel4``'s final database had been copied into the
clone's ``views/`` (``make views-update``; ``make views-check`` passed),
``signoff run signoff/ivrea_srl.toml -j 8`` (own ``--out``, 35 min) gave::

    SIGNOFF FAIL ivrea_srl (not signed off): 26 passed; failed: slack,
      record; open: electrical; not applicable: lock, frozen, antenna,
      levels, faults

- ``slack`` failed only on its pending row, as in the quick run above.
- ``record`` failed on wire length alone: 813,440 um against the 785,690 um
  recorded from ``rel3`` (2% allows 15,700). The clone's
  ``runs/signoff.csv`` held the placement and slack figures that the quick
  run had recorded; a release run records all of them first.
- ``drc`` (3 of 3 items), ``lvs`` (7 of 7) and ``routing`` (6 of 6: no
  open, short or rule violation in 78,554 signal nets) pass on the database
  that went through the patch's session without an edit (fill removed,
  global route opened and closed, fill placed again).
- ``clocks`` passes: port registers within 53.7 ps of their mean at SS
  (at most 62.5), clock slew 38.6 ps at TT. ``ir``: 2.11% on VDD, 1.98% on
  VSS. ``power``: 69.1 mW at TT on the workload (``rel3``: 68.8 mW).
- ``rebuilt``, ``bench``, ``coverage``, ``mutants``, ``rtl``, ``gatesim``,
  ``equiv``, ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``goals``
  and the rest pass.
