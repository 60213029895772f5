Run rel5 and the patch's drop step
==================================

Trial drop1: a patch route that is not clean
--------------------------------------------

The kept-wire patch of the ECO stage drops its edit when its route does not
end clean (``flow/scripts/eco_patch_route.tcl``: violations, unrouted nets
or a stop after the last attempt), and the stage's recipe in
``flow/eco.mk`` then takes the swapped database unchanged. Trial ``drop1``
ran that step on a bad input: the edit of trial ``patch2``
(``runs/rel4.rst``: one HB2 delay cell on ``drt2``'s routed block) with the
router held to its first iteration (``DETAILED_ROUTE_END_ITERATION=0``),
which in ``patch2``'s route left 14 violations before the second iteration
cleared them. The script was the committed one, at 4 threads; the recipe's
drop lines were run after it by a shell script, with ``drt2``'s routed
database standing in for the swapped one.

======================================  =========================================
figure                                  ``drop1``
======================================  =========================================
attempt 1                               stopped on DRT-1231 at the SE pin of
                                        ``u_store/u_arbiter/gen_bank[5].
                                        data_register[49]``, as in ``patch2``
                                        (2,016 s); its net lost its wire
attempt 2                               iteration 0 only: 14 violations
                                        (2 shorts, 1 metal spacing, 3
                                        end-of-line keep-out, 1 end-of-line
                                        spacing, 7 recheck; M2 and M3), 2,077 s
script's verdict                        ``[WARNING FLW-0990] Patch dropped: the
                                        route ended with 14 violations
                                        (6_eco_patch_drc.rpt)``, exit 0, no
                                        database written
recipe                                  printed ``eco_patch_dropped.txt``,
                                        copied the swapped database to
                                        ``6_1_fill.odb``; the two files compare
                                        equal
wall time, peak memory                  1 h 8 min 43 s, 27.1 GB
======================================  =========================================

So a patch whose route is not clean is dropped and the flow goes on with the
swapped database, as the stage says. The other two ways to a drop (unrouted
nets; a stop in the fourth attempt, or one with no pin to release) have not
been run on a bad input.

Run rel5: make signoff from an empty build at f3df2d2
------------------------------------------------------

``make signoff`` in a clean clone of commit f3df2d2 with an empty build
folder, started at 17:17 (12 threads in the flow). Synthesis, placement and
the clock tree were hash-identical to ``rel4``'s, and the four closing passes
after global route gave ``rel4``'s figures exactly (pass 4: 31 pins over the
slew limit, setup +20.3 ps, hold +14.8 ps).

- The slew and load pass after the closing passes (commit e1151c0) made the
  same edits as trial ``tail5`` (13 buffers, 3 resizes; legalisation moved
  cells 590.2 um in all, at most 26.4 um) and left no pin over. But its
  judge read setup -53.9 ps (at ``u_lookup/u_alloc/stamp[109][3]``, TNS
  -710 ps) and hold -4.4 ps (at a clock-gate clone's ENA in
  ``u_task_queue.u_fifo``), where ``tail5``, which started from the saved
  global-route database in a new session, read +20.3 ps and +13.0 ps. The
  session of the stage had routed those nets incrementally five times;
  the cause of the 74 ps was not looked into further in this run.
  Gate figures (``5_1_grt_gate.txt``): setup -53.9 ps, hold -4.4 ps,
  0 / 0 pins; not met, and detailed routing went on.
- Global route stage 2 h 43 min; detailed route 51 min 55 s, 0 violations,
  30.3 GB, 814,460 um of wire.
- ECO: before the swaps setup -46.0 ps (51 endpoints), hold +0.1 ps on the
  extracted routed block; 144 setup, 3 slew and 7 hold swaps took them to
  setup +8.0 ps and hold +3.3 ps.
- Kept-wire patch: 3 endpoints below its 4 ps hold target (+3.3, +3.6 and
  +3.7 ps) got an HB1 delay cell each. Attempt 1 of the route stopped on
  DRT-1231 at the SE pin of ``u_dma/u_beat_fifo.gen_entry[1].value[72]``, a
  net that the patch had not touched (511 s); attempt 2 ended with 0
  violations (1,195 s). 78,475 nets kept their wires unchanged, 1 lost it
  for pin access, none changed.
- ``eco.done`` at 22:18 (the ECO stage 53 min), views by 22:28. make
  signoff's own whole sign-off run was stopped so that the record and
  release runs had the machine; the stop also ended the recipe, so the own
  checks and the views check were run after it by ``make own-checks
  views-check`` on the same build.

Quick sign-off (``--record --only placement,routing,slack,electrical``,
own ``--out``): placement and routing pass; ``slack`` passes every one of
its 36 timing items (setup +8.0 ps at SS, hold +4.41 ps at FF) and failed
only on its stale pending row, which is removed; ``electrical`` passes at
SS and TT and has 14 pins over the 0.32 ns slew limit at FF in ``func``
and ``shift``, worst 0.3336 ns. All 14 are SE pins of clock-gate clones in
``u_dma/u_program_buffer`` on one net, ``net11740``: 72 loads on
``load_slew11741``, a BUFx16f that repair_design made, already in the
fastest flavour, so the swaps cannot help. The pending row carries it.

Record and release runs (``--record`` and ``--release``, -j 6 each, own
``--out``, side by side on the same build, 22:30 to 23:08):

- ``--record``: ``SIGNOFF FAIL ivrea_srl (not signed off): 26 passed;
  failed: clocks; open: electrical``; ``runs/signoff.csv`` written.
- ``--release``: ``SIGNOFF FAIL ivrea_srl (not signed off): 27 passed;
  failed: clocks, electrical; not applicable: lock, frozen, antenna,
  levels, faults``. ``slack`` 36 of 36 items, ``record``, ``drc``, ``lvs``,
  ``routing``, ``ir`` (2.11% VDD), ``power`` (69.1 mW), ``gatesim``,
  ``equiv``, ``rtl``, ``bench``, ``coverage`` and ``mutants`` pass.
- ``clocks`` failed on port-register skew of ``clk`` in ``func``: 69.0 /
  66.2 / 64.9 ps at SS / TT / FF against 62.5 ps (16, 16 and 22 of 2,406
  port registers over), latest ``u_task_queue.u_fifo/gen_entry[4].value[17]``
  at 415.2 ps against a mean of 346.2 ps at SS. ``rel4``'s tree-step
  database is the same file and its check passed at 53.7 ps, so the clock
  of entry 4 moved after the tree: most likely in the slew pass after the
  closing passes, whose legalisation moved cells by up to 26.4 um and whose
  judge read hold -4.4 ps at entry 4's clock-gate clones. Not yet confirmed
  on the database.
- Own checks (``make own-checks views-check``): scan shift through 9
  chains (10,613 flops), reset X-check on RTL and netlist, SLVT share
  22.46% and both views checks pass.

The ECO's reading against sign-off's, on rel5
---------------------------------------------

``make eco-compare`` (``scripts/eco_signoff_compare.tcl``) reads ``rel5``'s
final database as the timing ECO reads a database (both corners of the flow
loaded, parasitics extracted from the routed wires and read for each corner,
constraints read after them, scan_en free, each pin's slack its worst over
the loaded corners) and lists, beside it, the slack that the release run's
``slack`` check wrote for the same endpoints (its ``sta.tsv`` facts of
``func`` at SS and at FF). The whole table is ``runs/eco_signoff_rel5.txt``.

=========================  ===========================================
the 100 worst endpoints    ECO's reading minus sign-off's
=========================  ===========================================
setup at SS                0.00 ps on every endpoint
hold at FF                 0.05 ps on average; 92 endpoints equal, 8
                           read 0.63 to 0.64 ps better by the ECO
=========================  ===========================================

The eight are the paths from inputs (``axi_rdata`` into
``u_dma/u_beat_fifo``, and the scan input into
``u_regs/gen_counter[0].value[22]``), among them the worst hold endpoint
(+4.41 ps in sign-off's reading, +5.04 ps in the ECO's). The 0.63 ps was not
traced further. In ``rel1`` the ECO had read these inputs 18 ps better than
sign-off; since then it reads the constraints after the routed parasitics,
so that the port budgets count from the register nearest the mean on the
routed tree (``flow/scripts/eco_vt.tcl``). This comparison was not made on
``rel1``'s to ``rel4``'s databases.
