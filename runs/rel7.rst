Detours of the global route, and run route8
===========================================

Study detour1: what the congestion rounds do to the clock tree
--------------------------------------------------------------

``runs/rel6.rst`` left ``clocks`` open on one clock net,
``clknet_5_22_0_clk_root``, which kept the detour of its initial global
route. Trial ``reroute1`` ran the flow's global route again on ``rel6``'s
tree-step database in a scratch folder (the pin access and
``global_route`` arguments of the stage, the clock nets' non-default rule
taken off as ``flow/scripts/route_clock_rules.tcl`` does, 12 threads, about
21 minutes) and saved the result before any repair. It reproduced the
stage's route exactly: 312.9 um of guides on that net, as in ``rel6``.

The router put the clock nets first, as it does, but its 22 rounds that
removed overflow ripped them up and routed them again like any other net.
A net's wire was read from its guides (each guide box is one gcell wide
across its run, so its longer side less its shorter one is the run's
length, and a via stack counts nothing) and set against its pins' half
perimeter (the box). Of the 2,209 clock nets with two pins or more, 14 had
more wire than 1.3 times their box plus 15 um:

====================================  ==========  =========  ============
net                                   wire (um)   box (um)   after reroute
====================================  ==========  =========  ============
``clknet_0_clk_root`` (the root)      188.7       70.1       under limit
``clknet_5_22_0_clk_root``            189.8       78.7       under limit
``clknet_1_0_0_clk_root``             146.5       59.7       under limit
``clknet_5_29_0_clk_root``            118.6       58.2       118.0
``clknet_3_1_0_clk_root``             124.3       66.2       under limit
``clknet_leaf_25_clk_root``           66.1        21.9       under limit
====================================  ==========  =========  ============

``clknet_5_22_0_clk_root`` ran from its driver right of RAM bank 15 down to
the core's lower edge, under the bank, along the edge and up over the bank
on M5 to its leaves on the bank's left side.

The global route's incremental mode routes a changed net again only when
one of its pins has moved to another gcell; a cell moved and moved back
before ``global_route -end_incremental`` keeps its nets' routes, which is
why the trial of ``runs/rel6.rst`` that did so saw no change. So each
detoured net's driver was moved by 3 um and the nets routed, then the
drivers moved back and the nets routed again from their own pins, against
every other net's usage. After one such round 8 nets were over the limit
(the worst ``clknet_5_29_0_clk_root``, 118.0 um for 58.2 um), each with 11
to 19 pins, whose Steiner trees exceed 1.3 times their box; a second round
gave them the same routes, so the flow makes one. Clock wire fell from
24,769.9 to 24,282.6 um.

``make clock-quality`` on the two saved databases (global-route
parasitics, SS):

=========================================  =============  ==============
figure                                     as routed      routed again
=========================================  =============  ==============
port registers of ``clk``: spread          67.1 ps        30.0 ps
(limit 62.5 ps), registers outside         37             0
mean clock arrival at the registers        375.4 ps       336.2 ps
latest register                            443.9 ps       383.0 ps
worst gated group's offset                 69.6 ps        45.8 ps
(groups outside)                           (22)           (0)
worst slew inside the tree                 249.8 ps       151.5 ps
=========================================  =============  ==============

The tree step had balanced the tree on its own wire estimate; the
congestion rounds' detours, not the tree, made ``rel5``'s and ``rel6``'s
port skew.

Trial reroute2: detoured nets on failing paths
----------------------------------------------

The same rounds detour signal nets. On ``rel6``'s saved global-route
database after all its repairs (setup -86.3 ps, TNS -20.5 ns, hold
+15.0 ps in a new session, as the stage had read), the 1,000 worst setup
endpoints below 0 ran through 35 nets over the same limit, most of them in
``u_lookup/u_refcount`` (``u_lookup/net19299``: 182.4 um for a 59.9 um
box; ``u_lookup/u_refcount/net8052``: 147.1 um for 45.2 um), and the two
clock nets above. Routed again in the same way, 30 came under the limit,
and setup read +12.6 ps, TNS 0, hold -4.5 ps; read again from the saved
database in a new session, the same.

A caution on such trials: one that routed the clock nets again in a new
session on a saved database read setup +212.0 ps in that session, and
-290.6 ps when its saved database was read in another one. A new session
that runs ``global_route -start_incremental`` on a saved database can time
the changed block on a partial estimate, so this record takes trial
figures only from a saved database read again.

Commits 207290a and dc7f9e0 put both into the repair after global route
(``flow/scripts/route_repair.tcl``):

- right after the global route, the clock nets over the limit are routed
  again once as above;
- after that, and before each closing pass, the nets over the limit on the
  1,000 worst setup paths below the setup margin (20 ps) are routed again,
  and the stage reports the setup and hold that follow;
- before detailed routing the clock nets over the limit are counted
  (``clock_nets_detoured`` in ``reports/5_1_grt_gate.txt``), not routed
  again, since hold has had its last repair by then.

Run rel6b: the ECO stage again on rel6's build
-----------------------------------------------

``make signoff`` at commit b7001ca in ``rel6``'s clone and build folder
(started at 05:57 UTC). Only the ECO stage's inputs had changed since ``rel6``
(the patch's wider legalisation, 85a15f8), so only that stage and the
views ran again; this is not a release run, since the stages before it come
from cf90178.

- The flavour swaps repeated ``rel6``'s exactly: 911 setup and 4 hold
  swaps, setup -92.1 to +8.2 ps and hold +3.7 ps in the ECO's reading,
  23.51% of cells SLVT.
- The patch took the two endpoints left at 3.70 ps (target 4 ps). The
  first legalisation failed as in ``rel6`` and the second placed both
  cells. Its route stopped twice on a pin without an access point
  (DRT-1231, 752 s and 957 s; on nets that the patch had not touched, whose
  wires were then taken off too) and the third ended with 30 violations
  (1,564 s), so the patch was dropped and the swapped block went on.
- The whole sign-off run (``-j 8``, 2,582 s) read ``SIGNOFF FAIL``: 26
  passed; failed: ``clocks``, ``electrical``, ``rebuilt``. ``clocks`` and
  ``electrical`` failed only on their pending rows, which no longer cover a
  failure ("nothing fails under the pending row"): every other item of both
  passed. ``rebuilt`` failed on the committed timing views, which are
  ``rel5``'s. ``slack`` passed 36 of 36 and ``record`` 20 of 20.

======================================  ===========================
sign-off figure (rel6b)                 value
======================================  ===========================
setup, SS, ``func``                     +8.2 ps
hold, FF, ``func``                      +3.6 ps
port registers of ``clk`` (limit        54.9 ps
62.5 ps)
clock skew                              110.4 ps
pins over slew / capacitance            0 / 0
wire                                    811,082 um, 0 router
                                        violations, 0 DRC
IR drop                                 2.11%
======================================  ===========================

So the routed block of ``rel6`` is within every limit once the swaps are
applied: the scan enable's split mended ``electrical``, and the port
registers, 67.1 ps apart on the global route, came out at 54.9 ps on the
extracted block. It leaves two things: its clock nets keep their detours
(the margin to the port-skew limit, 7.6 ps, rests on them), and the 55
minutes of the patch's failed routes, which commit 510ebf8 removes by
setting the patch's hold target (2 ps) below the swaps' own (3 ps).

Run route8: the reroutes in the whole global-route stage
---------------------------------------------------------

``make signoff`` at commit dc7f9e0 (both reroutes, the patch's hold target
still 4 ps) in a clean clone whose build folder held ``rel6``'s databases
up to the tree step (the stages' inputs are the same files, so only global
route and what follows ran), started at 07:08 UTC at the flow's 12 threads.
A make signoff from an empty build of commit 510ebf8 (the same route stage)
started at 08:17 repeated ``route8``'s figures to the last digit through the
first repair after global route and was then stopped, since ``route8``
showed its course two hours ahead. ``route8``'s global-route stage took
3 h 32 min (``rel6``: 2 h 34 min); its detailed routing was stopped
unfinished (at 60% of the first iteration) to leave the machine to the
release run ``rel8``.

===============================  ===========================  ============================
step                             ``rel6``                     ``route8``
===============================  ===========================  ============================
first global route               1,238 s                      1,161 s, the same route
clock nets routed again          -                            14, 9 left over the limit;
                                                              clock wire 24,769.9 to
                                                              24,375.5 um
detoured path nets routed again  -                            43 (25 left): setup
                                                              -287.7 to -237.4 ps, TNS
                                                              -218.0 to -103.5 ns, hold
                                                              -14.9 ps
first timing repair              1,631 s                      1,795 s
input delay cells                391                          258
setup after that legalisation,   -98.2 ps (9 endpoints),      -109.3 ps (112 endpoints),
and its repair                   331 s                        2,871 s
closing pass 1 (slew pins,       67, -41.6, +6.8              52, -128.2, +9.3
setup, hold)
before pass 2: path nets         -                            29 (26 left): setup
routed again                                                  -128.2 to -154.0 ps, hold
                                                              -1.2 ps
pass 2                           10, -3.0, +14.3              9, +14.8, +14.1
pass 3                           45 (and 1 load pin),         25 (and 1 load pin),
                                 -37.4, +15.0                 -69.6, +15.0
before pass 4: path nets         -                            2 (0 left): setup -69.6
routed again                                                  to +7.0 ps
pass 4                           4, -86.2, +15.0              8 (and 1 load pin), +3.4,
                                                              +15.0
slew and load passes after       1: 0, -86.2, +15.0           1: 7, -72.0, +14.6;
them                                                          2: 10, -161.1, +12.6;
                                                              3: 6, -27.5, +13.3
gate figures before              setup -86.2 ps (TNS          setup -27.5 ps (TNS
detailed routing                 -20.5 ns), hold +15.0 ps,    -0.23 ns), hold +13.3 ps,
                                 0 slew / 0 load pins         6 slew / 0 load pins; 9
                                                              clock nets over the limit
port registers of ``clk`` at     67.1 ps (37 outside)         26.8 ps (0 outside)
SS on the global route
(``make clock-quality``)
===============================  ===========================  ============================

What this run shows:

- The clock reroute holds through the whole stage: the port registers of
  ``clk`` spread 26.8 ps at SS on the final global route, against 67.1 ps
  in ``rel6`` (gated groups: worst offset 44.9 ps, none outside).
- The path reroute helps where a pass's legalisation and incremental route
  have just detoured a few nets (before pass 4: two nets, setup -69.6 to
  +7.0 ps) and hurts where many nets cross crowded gcells (before pass 2:
  29 nets, 26 still over the limit, setup -128.2 to -154.0 ps). The
  legalisation and incremental route of every pass and slew pass still
  cost tens of ps (pass 4 ended at +3.4 ps, the slew passes after it at
  -72.0, -161.1 and -27.5 ps), and the slew passes have no reroute after
  them.
- The stage took an hour longer, mostly in the setup repair after the
  input delay cells (2,871 s, against 331 s).

Before detailed routing ``route8`` read setup -27.5 ps and 6 pins over the
slew limit; ``rel6`` read -86.2 ps and none, and its routed block met every
limit of sign-off after the swaps (``rel6b``). Commit 2dfc52a therefore
switches both reroutes off in the release flow (``ROUTE_DETOUR_REROUTE =
0`` in ``flow/config.mk``), so that the stage runs as in ``rel6``, and
keeps them for a later run: routing the detoured nets again after the
last slew pass too, and a reroute limited to nets that come under the
limit, are the next steps for them.

Commit 2dfc52a also gives global route and detailed routing a stamp each:
together they take about 3.5 hours, and a run stopped during detailed
routing now goes on from the saved global route.
