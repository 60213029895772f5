Release run rel8
================

``make signoff`` of commit 2dfc52a in a clean clone with an empty build
folder, at the flow's 12 threads. It started at 10:43 UTC on 27 December;
a stop of the session ended it inside the global-route stage at about
11:31, and it was started again at 11:55 with the same command in the same
clone. The stamps, which hash each stage's inputs and outputs, kept
synthesis to the tree step, which the same commit had written; the
global-route stage ran again from its start. No stage came from another
commit and no stamp was set by hand.

Its flow is the one that ``rel6`` ran (commit cf90178) with the changes of
``runs/rel7.rst``: the ECO's wider legalisation for the patch (85a15f8),
the patch's hold target of 2 ps (510ebf8), the detour reroutes in the
source but switched off (``ROUTE_DETOUR_REROUTE = 0``), and separate stamps
for global route and detailed routing (2dfc52a).

Stages
------

===============================  ===================  ==========================================
stage                            ended (UTC)          figures
===============================  ===================  ==========================================
synthesis                        10:47
floorplan                        10:50
placement                        11:10
clock tree                       11:23                databases of floorplan, placement and tree
                                                      step byte for byte as ``rel6``'s
global route and its repair      14:20 (2 h 25 min    gate before detailed routing: setup
                                 from the restart)    -86.2 ps at SS (target 20), hold +15.0 ps,
                                                      0 slew / 0 load pins, 391 input delay
                                                      cells, 14 clock nets detoured; the first
                                                      repair's table as ``rel6``'s line for
                                                      line, global-route wire 921,997 um
detailed routing                 15:07 (47 min)       violations 39,889, 7,238, 6,228, 281, 5,
                                                      0 over six iterations, as in ``rel6``;
                                                      811,082 um of wire
ECO: flavour swaps               15:22                setup -92.1 to +8.2 ps, hold +1.3 to +3.7
                                                      ps (ECO's reading); 911 setup and 4 hold
                                                      swaps; 23.51% of 76,846 cells SLVT
ECO: kept-wire patch             15:25                0 endpoints below its 2 ps target, no
                                                      cell, no route
final report, GDS                15:32                worst setup slack 8.19 ps, TNS 0
views                            15:41
===============================  ===================  ==========================================

make's own whole sign-off run was stopped (SIGTERM to its process, recipe
exit 143) so that the record and release runs had the machine; the own
checks and the views check that follow it in the recipe ran (``--keep-going``)
and passed: scan shift through 9 chains (10,613 flops), reset X-check on the
RTL and on the netlist, SLVT share 23.51% (at most 32%), the abstract's
pins, and the timing models at both corners (2,488 slacks of 1,267 ports at
FF, none more than 5 ps from flat timing).

Sign-off
--------

Then, in the clone: ``make views-update`` (the timing models into
``views/``), the two rows of ``signoff/pending`` (``clocks``,
``electrical``) removed, and on the same build ``signoff run
signoff/ivrea_srl.toml --record --only
placement,routing,slack,electrical,clocks,power,constrained,exceptions
-j 5`` (8 passed, 26 min, 12 figures written), then the whole ``--record``
run and a ``--release`` run side by side (``-j 4`` each), each with its
own ``--out``.

- The whole ``--record`` run (about 47 min) read ``SIGNOFF PASS ivrea_srl: 28
  passed; not applicable: lock, frozen, antenna, levels, faults, record``
  and wrote ``runs/signoff.csv``.
- The ``--release`` run beside it failed ``rtl``; it was stopped after
  ``rtl`` had printed, with ``mutants``, ``faults``, ``goals``, ``levels``
  and ``record`` not yet printed. Its ``rtl`` folder shows that it read the
  RTL twice: the first reading (the one that the record run, ``rel6b``
  and ``rel5``'s runs used) was followed 35 minutes later by a second,
  optimising one, and the comparison on that reading (with a SAT effort of
  100 conflicts, against 3,000 on the first) left 5 RTL registers without
  a partner (``load_state_ptr[3:0]``, ``load_entry[6]``) and 40 registers'
  next states different. The record run on the same build and RTL, at the
  same time, proved 10,753 of 10,768 registers on the first reading (15
  points on the random runs, as in ``rel6b``); it reached its SAT step at
  16:49, four minutes after the release run had switched. Why the command
  switched is not shown in its logs; the machine was running both whole
  runs then.
- A second ``--release`` run (``-j 8``) was started alone once the record
  run had ended.

The second ``--release`` run (``-j 8``, alone, 26 min) read::

    SIGNOFF PASS ivrea_srl: 29 passed; not applicable: lock, frozen,
      antenna, levels, faults

======================================  ===========================================
sign-off figure (``rel8``)              value
======================================  ===========================================
setup, SS, ``func``                     +8.2 ps
setup, SS ``shift`` / TT / FF           +475.1 / +258.1 / +357.5 ps
hold, FF / TT / SS                      +3.6 / +15.5 / +29.1 ps
port registers of ``clk``, SS / TT /    54.9 / 51.9 / 50.4 ps, none outside
FF (window 62.5 ps)
clock slew                              36.5 ps
pins over slew / capacitance            0 / 0 (worst slew 0.3106 ns at FF)
wire                                    811,082 um, 0 router violations, 0 DRC
IR drop                                 2.11% VDD, 1.98% VSS
power at the workload (TT)              69.1 mW
cells placed, cell area                 76,846, 10,608.5 um2; 23.51% SLVT
rtl                                     10,753 of 10,768 registers proved, 15
                                        of 34,275 points on the random runs
mutants                                 30 of 30; 18 of 20 in control logic
                                        (survivors 108 and 109, the
                                        allocator's stamp clamp)
======================================  ===========================================

``rtl`` on this run read the RTL once, as the record run did. ``lock`` is
not applicable because the clone has no locked copy beside it.
