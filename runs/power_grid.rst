Power grid analysis (run ir-grid1)
==================================

Run ``ir-grid1`` looked for the cause of the static drop that the own check
(``scripts/ir_static.sh``) reads on run ``route1``: 4.63% on VDD and 4.18% on
VSS at the allocator's LRU tree, against the specification's 3%. It worked on
copies of ``route1``'s final database. Every grid below was built by removing
the routed grid (special wires and supply pins) and running pdngen again with
a changed copy of ``flow/scripts/power_grid.tcl``, each in a session of its
own. Rebuilding the unchanged grid reproduced ``route1``'s figures. Figures
marked "check" come from ``scripts/ir_static.tcl`` on the rebuilt database;
those marked "solve" from the grid's network written by ``write_pg_spice``
and solved with ngspice, which matched the check within 1% on three grids.

Two findings, neither acted on yet.

Activity
--------

With 0.1 input activity propagated by OpenSTA, ten cells of the LRU tree
(AO21x2, NAND3x2) toggle 33 to 46 times a cycle and draw 40 to 95 uW each,
about fifty times an average cell. The square of 5.4 um around the worst
node draws 0.040 mA/um2, thirteen times the die's average of 0.0031 mA/um2.
Capping every output other than a clock at one transition a cycle took the
design from 71.2 to 60.8 mW and the drop on ``route1``'s grid to 1.96% VDD
and 1.51% VSS, with the worst node moving to the tag RAMs. The check's
activity assumption therefore decides its result more than the grid does.
An activity from a simulation of the workload, or a cap, is the next step for
the check.

Grid
----

Split of the drop at the worst node on ``route1``'s grid (solve):

=====================================  ============  ============
segment                                VDD mV (%)    VSS mV (%)
=====================================  ============  ============
feed point to M7 (M9, M8, M7, vias)    13.8 (42)     9.0 (31)
M6 and M5 straps                       4.7 (14)      4.9 (17)
M5-to-M2 via stack                     5.2 (16)      9.4 (32)
M2 and M1 rails                        8.8 (27)      5.9 (20)
total                                  32.5          29.2
=====================================  ============  ============

The feed points sit on M9 straps 1.6 um wide at 10.8 um pitch, and that part
alone costs about 9 mV (1.3%) everywhere on the die. Grids tried, with the
share of each layer's tracks outside macros that the grid blocks:

==========================================  =======  =======  ======  ============
grid                                        VDD %    VSS %    from    M5 tracks
==========================================  =======  =======  ======  ============
``route1``                                  4.63     4.18     check   6.1%
M5 at 2.7 um pitch everywhere               3.55     3.17     solve   13.3%
M5 at 2.7 um pitch for x 102 to 181 um      3.57     3.19     solve   9.1%
M5 0.216 um wide                            4.07     3.34     check   9.6%
M6 at 2.7 um pitch                          4.27     3.81     check   6.1%
M7 at 5.4 um pitch                          4.38     3.97     solve   6.1%
M8 and M9 at 5.4 um pitch                   3.58     3.46     check   6.1%
M8/M9 at 5.4 um and M5 over x 102 to 181    2.52     2.51     check   9.1%
the same and M7 at 5.4 um                   2.35     2.39     check   9.1%
==========================================  =======  =======  ======  ============

The smallest change that meets 3% with some margin is M8 and M9 at 5.4 um
pitch (1.0 um spacing) and a second set of M5 straps between the regular ones
over the band from x = 102 to 181 um. It takes no signal track below M6
outside that band, and M5 there goes from 6.3 to 13.4% of its tracks. The
feed points of the sign-off configuration stay on straps.

Not done
--------

- No global route, DRC or LVS was run on any new grid, so its effect on
  congestion and its spacing on M8 and M9 (1.0 um, the technology LEF's value
  for straps of 1 um and wider) are unproven.
- Signal wires that cross the added straps were ignored.
- M3 straps and a denser M2-to-M5 cut pitch were not tried.
- The grid in ``flow/scripts/power_grid.tcl`` is unchanged. Run ``route3``
  was already under way with it.
