Release run for 1.1 (rel3)
==========================

Run ``rel3`` is ``make signoff`` in a clean clone of commit b82cd42 with an
empty build folder, end to end: no stage was carried over and no stamp was
set by hand. Against release 1.0 (``rel2``, commit 2714560) the commit
changes only the repair after global route (``flow/scripts/route_repair.tcl``):

- the input-hold step reads a port's minimum input delay from a line of its
  own with ``-min`` or from one line with neither ``-min`` nor ``-max``, so
  the scan inputs are now looked at (549 inputs of ``clk``, 49 of ``pclk``);
- its allowance on top of the measured offset of the port budgets'
  reference register drops from 25 to 10 ps;
- after the setup repair that follows legalisation, hold is repaired once,
  and then slew and load are repaired, the changed nets routed and judged
  again on their global-route estimate, at least twice and up to four
  times, until no pin is over its limit.

The flow took 3 h 32 min at the flow's 12 threads, from 05:27 to 08:59 UTC,
when its sign-off run began. All stages up to the clock tree gave the same
figures as ``rel2`` (the same synthesised netlist, 2,244 hold buffers after
the tree, -288.2 ps at global route before repair).

The sign-off run inside ``make signoff`` failed ``rebuilt`` in its first
seconds, since the committed timing models were ``rel2``'s, and was then
stopped, so that the record and release runs had the machine; the own
checks and the views check that ``make signoff`` runs after it ran and
passed. The models that this run built were copied into ``views/`` of the
clone, and ``signoff run --record`` and ``signoff run --release`` ran side by
side on the same build, each with its own ``--out`` and six cores, 36 min
each. The release commit adds the new models, ``runs/signoff.csv`` and the
records to b82cd42; no flow input differs.

Flow to the routed database
---------------------------

=====================================  ========================  ========================
step                                   ``rel2``                  ``rel3``
=====================================  ========================  ========================
before repair after global route       -288.2 ps                 -288.2 ps
timing repair                          -8.4 ps on its estimate   -8.4 ps on its estimate
                                       (45 min)                  (52 min)
input-hold step                        +21.2 ps offset, target   +21.2 ps offset, target
                                       51.2 ps, 630 cells        36.2 ps, 436 cells
                                                                 (scan inputs included)
setup repair after legalisation        -26.7 to +18.9 ps         -39.8 to +20.3 ps
                                                                 (11 min)
hold repair after it                   not run                   -14.6 to +5.0 ps
                                                                 (28 buffers)
slew and load passes                   one, 60 nets              10, 2, 0 pins over
gate figures before detailed route     setup +18.9 ps, hold      setup -54.1 ps, hold
                                       -10.1 ps, 51 slew pins    +5.0 ps, 0 slew pins,
                                                                 0 load pins
detailed route                         0 violations (45 min)     0 violations (41 min)
routed, extracted, before the swaps    -17.5 ps (1 endpoint),    -58.1 ps (1 endpoint),
                                       hold -11.8 ps (28)        hold -11.3 ps (16)
after the swaps (ECO's read)           +14.0 ps, hold -6.6 ps    +6.7 ps, hold -3.6 ps
                                       (3), 106 swaps            (2), 76 swaps
=====================================  ========================  ========================

The global-route stage took 1 h 51 min. The gate before detailed route
(``reports/5_1_grt_gate.txt``) was not met on setup alone: one endpoint,
``u_lookup/release_ok``, went from +20.3 ps after the setup repair to
-54.1 ps at the gate, while the passes took slew from 10 pins to none. The
path is the one that release 1.0's issue list names: from
``u_lookup/release_phase[2]`` through the select of the probe entry, a chain
of wire buffers (``wire11234``, ``wire14289``, 28 loads) and 73.6 ps of wire
to ``u_lookup/place9001`` (223.8 ps of slew at its input), and a 128-way read
of the counts to the register. The swaps after routing took it to +6.7 ps
with 9 cells in the fastest flavour.

Sign-off
--------

    SIGNOFF FAIL ivrea_srl (not signed off): 26 passed; failed: rtl, slack,
      electrical; not applicable: lock, frozen, antenna, levels, faults

The record run read ``SIGNOFF FAIL`` (25 passed; failed: rtl; open: slack,
electrical) and wrote its figures to ``runs/signoff.csv``. In both runs
``rtl`` proved or ran every item (7 of 7, 15 of 34,275 compare points on the
random cycles) and failed only on its pending item: nothing failed under the
``rtl`` row that ``rel2`` had left, so the row is removed. Passed in the
release run: rebuilt, placement, size, structure, grid, design, equiv,
crossings, lvs, parasitics, corners, macros, bench, coverage, routing, power,
ir, drc, gatesim, mutants, clocks, constrained, exceptions, sdc, goals,
record.

- ``slack``: setup passes in every mode and corner (+6.7 ps at SS in
  ``func``). Hold misses at FF by 3.6 ps on two endpoints in both modes:
  ``u_store/u_arbiter/gen_bank[2].data_register[51]`` through an
  ``INVx1_ASAP7_75t_R`` to ``wd_in[51]`` of bank 2's RAM (-3.6 ps, the same
  path and figure as in ``rel2``), and ``u_lookup/l2_set_onehot[13]`` to
  ``u_lookup/state[75][1]`` (-3.1 ps). The hold repair before detailed route
  left the RAM inputs at its 5 ps margin; the inverter and the register are
  already in the slowest flavour, so the swap-only ECO had nothing to slow.
  No scan input misses hold.
- ``electrical``: one pin over the 0.32 ns slew limit at SS
  (``u_store/u_crossbar/u_half_west/_3304_/A``, 0.3208 ns) and seven at FF
  (worst ``u_lookup/_17379_/A``, 0.3241 ns); none at TT and no pin over its
  capacitance limit. The ECO read eleven before its swaps and swapped three
  drivers to the fastest flavour.

=============================  ==========================  =========================
figure                         ``rel2``                    ``rel3``
=============================  ==========================  =========================
setup SS / TT / FF (``func``)  +13.2 / +232.5 / +313.1 ps  +6.7 / +237.4 / +319.4 ps
hold SS / TT / FF              +6.2 / +1.8 / -5.2 ps       +14.3 / +7.6 / -3.6 ps
slew pins SS / TT / FF         67 / 67 / 67                1 / 0 / 7
capacitance pins               0                           0
cell area                      10,317 um2                  10,288 um2
placed cells                   73,790                      73,569
routed wire                    787,427 um                  785,692 um
port registers, clock slew     48.7 ps, 39.4 ps            48.5 ps, 38.3 ps
IR drop VDD / VSS              2.10% / 1.97%               2.10% / 1.97%
power at TT                    68.9 mW                     68.8 mW
SLVT share                     23.27%                      23.28%
=============================  ==========================  =========================

Own checks (in ``make signoff``, after its stopped sign-off run): scan shift
through all nine chains (10,613 flops), reset X-check on the RTL and the
netlist, SLVT share 23.28% and the views check pass.

Trials on the global-route databases
------------------------------------

Both trials load a finished global-route database in a session of their own
at three threads (``make run`` of the flow with a scratch script); the
global-route data is restored from the database, and the loaded ``rel3``
database read the gate's figures exactly (-54.12 ps, +5.02 ps).

- ``tail1``, on ``rel2``'s ``5_1_grt.odb`` after a fresh global route (which
  read -130.0 ps, not the flow's +18.9 ps, since its detours differ): the
  input-hold step with the new parser placed 43 cells; the closing passes as
  in b82cd42 took slew from 23 pins to 1 and then none, and took the scan
  input ``u_lookup/state[58][0]/SI`` from +2.1 ps after hold repair to
  -17.9 ps: repairing slew takes load off a register's output, so the scan
  input that it also drives sees hold afresh. ``rel3`` was already running;
  it repaired hold before its slew passes as this trial did, and its gate
  hold was +5.0 ps.
- ``loop1``, on ``rel3``'s own ``5_1_grt.odb``: each closing pass repairs slew
  and load, then setup (no cloning) and hold, routes the changed nets and
  judges all four. The first pass's setup repair (93 s: 20 cells resized, 1
  buffer, 5 pin swaps) took ``u_lookup/release_ok`` from -54.1 ps to
  +20.1 ps; after two passes setup was +20.1 ps, hold +5.0 ps and no pin was
  over its slew or load limit, which meets the gate. This order is the
  commit after release 1.1; it has not yet run end to end.

What was not done
-----------------
No ECO with buffers ran on this database, so the two hold endpoints and the
eight slew pins stand. The RAM input path lost at least 8.6 ps of hold from
the global-route estimate (where no endpoint was below +5.0 ps) to the
routed block (-3.6 ps), and ``rel2`` read the same -3.6 ps on it; a larger
hold margin for the repair before detailed route was not tried in a run.

Read again on ``rel3``'s global-route database in a session of its own, the
pins that sign-off found furthest over the slew limit read 249 ps
(``u_store/u_crossbar/u_half_west/_3304_/A`` at SS) and 230 ps
(``u_lookup/_17379_/A`` at FF), against 320.8 and 324.1 ps on the routed
block: 1.29 and 1.41 times, where the 15% margin allows 1.18. The two hold
endpoints read +5.3 ps (``wd_in[51]`` of bank 2) and +6.8 ps
(``u_lookup/state[75][1]`` SI) at FF, 8.9 and 9.9 ps above sign-off. The
commit 9c1df52 sets the closing passes' margins to 30%
for slew and 15 ps for hold from these figures; it has not run.

``loop2`` and ``drt2`` are the closing passes with those margins on
``rel3``'s global-route database (as ``loop1``), then the flow's detailed
route and the ECO's read, in a scratch folder. The passes added 3,386 cells
(2,937 hold buffers, 440 slew buffers) and met the gate in two passes: setup
+20.1 ps, hold +14.7 ps, no pin over its slew or load limit. Detailed route
took 47 min to 0 violations. The ECO's read of the extracted block (not a
sign-off run) was setup +17.4 ps with no endpoint below 0, hold -4.9 ps on
one endpoint at FF, and 7 pins over the slew limit by at most 1.25 ps
(``u_dma/u_program_buffer``, one in ``u_store/u_crossbar``); its swaps were
not applied to a final database and sign-off did not run on it.
