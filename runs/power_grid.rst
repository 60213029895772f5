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

Grid for the sign-off drop check (run ir-grid2)
===============================================

The sign-off ``ir`` check judges the grid at the power that the kit's fakeram
Liberty gives each macro at the workload (about 2.29 mW per bank RAM and
4.43 mW per tag RAM), with each rail fed at the fifteen bumps of the sign-off
configuration. On ``route4`` it reads 4.44% on VDD (31.1 mV at tag RAM 1) and
3.86% on VSS (27.0 mV at tag RAM 0). Run ``ir-grid2`` looked for the smallest
change of the grid that brings both rails to about 2.5% or less.

Every grid was built on a copy of ``route4``'s final database. The special
wires of VDD and VSS and their pins were removed, pdngen ran with a changed
copy of ``flow/scripts/power_grid.tcl``, and ``signoff run
signoff/ivrea_srl.toml --only ir`` judged the result, with the sources moved
onto the new M9 straps where these had moved. Cells and signal wires stayed as
routed, and signal wires that cross the new straps were ignored. Rebuilding the
unchanged grid and judging it with the former limits, which added macro power,
gave 5.03% and 4.27%, the figures that ``route4`` itself read under them.

Cause
-----

Two places decide the drop. A tag RAM draws about twice the power of a bank RAM
on a seventh of its area, and the core grid crosses its M4 supply bars with a
single M5 pair. The rows in the channel between the two tag RAMs of a pair
(x = 79 to 85 um for ways 0 and 1) meet a regular M5 strap only near their east
end, at 83.4 um, because the strap at 78.0 um lies in the RAM's halo, where
there are no rails to tie it to. A BUFx12 clock buffer at the west end of that
channel (``clkbuf_5_0__f_clk_root_regs`` at (79.5, 60.2) um, 73 uW) reads as
much drop as the tag RAMs, 31.0 mV on ``route4``. The M9 straps at 10.8 um
pitch add their part everywhere, as in ``ir-grid1``.

Grids tried
-----------

M5 tracks are the share of M5 tracks outside macros that the grid blocks, as in
``ir-grid1``. Worst locations are those on VDD.

==================================================  =======  =======  ======================  =========
grid                                                VDD %    VSS %    worst location          M5 tracks
==================================================  =======  =======  ======================  =========
``route4``                                          4.44     3.86     tag RAM 1               6.3%
M8 and M9 at 5.4 um pitch                           3.41     3.17     tag RAM 0               6.3%
M8/M9 at 5.4 and M5 over x 102 to 181 (ir-grid1)    3.41     3.17     tag RAM 0               9.3%
M8/M9 at 5.4 and one M5 pair in each channel        3.41     3.17     tag RAM 0               6.5%
M8/M9 at 5.4 and tag RAM straps at 1.08 um          3.28     2.71     channel clock buffer    6.3%
tag RAM straps and channel pairs, M8/M9 as before   3.31     2.74     channel clock buffer    6.5%
M8/M9 at 5.4, tag RAM straps and channel pairs      2.22     1.98     channel clock buffer    6.5%
the same without the small V5 arrays                2.33     1.98     tag RAM 0               6.5%
the same with tag RAM straps at 2.16 um             2.32     2.29     tag RAM 0               6.5%
the same at 2.16 um and without those arrays        2.57     2.29     tag RAM 0               6.5%
==================================================  =======  =======  ======================  =========

The seventh grid is now in ``flow/scripts/power_grid.tcl``, because it leaves
the most margin for a new placement. M8 and M9 run at 5.4 um pitch with 1.0 um
between the VDD and VSS straps. Each tag RAM has a macro grid of its own with
M5 pairs at 1.08 um, tied to its M4 bars and to the core M6 straps, in place
of the core pair over it. Each channel between the tag RAMs of a pair gets one
more M5 pair, halfway between two regular ones (x = 80.7 and 140.1 um), which
the script finds from the placed RAMs. The small V5 arrays are described under
Spacing. On ``route4`` the clock buffer falls from 31.0 to 15.5 mV and tag
RAM 0 from 30.8 to 14.7 mV:

::

    fail drop/VDD: 4.4433 % (at most 3), 31.1 mV at u_lookup/gen_tag_ram[1].u_tag_ram/u_ram (90, 54.72)
    fail drop/VSS: 3.8621 % (at most 3), 27 mV at u_lookup/gen_tag_ram[0].u_tag_ram/u_ram (73.92, 53.952)
    pass drop/VDD: 2.218 % (at most 3), 15.5 mV at clkbuf_5_0__f_clk_root_regs (79.542, 60.21)
    pass drop/VSS: 1.9796 % (at most 3), 13.9 mV at u_lookup/gen_tag_ram[0].u_tag_ram/u_ram (73.92, 53.952)

The halving of the M8 and M9 pitch moves the VDD straps and half of the VSS
straps, so the sources in ``signoff/ivrea_srl.toml`` were moved by the same
rule as before (the strap of the rail nearest each window centre). VDD is fed
at x = 22.96, 76.96, 125.56, 174.16 and 211.96 um and VSS at x = 25.76, 74.36,
122.96, 176.96 and 209.36 um, each at y = 25, 75 and 124 um.

The grid blocks no more of M2 to M4, M6 or M7 outside the macros than before
(22.1%, 0.6%, 0.8%, 14.3% and 11.4%). Over the tag RAMs, M5 goes from 5.5% to
37.9% of its tracks (19.0% with straps at 2.16 um). M8 and M9 carry no signals.
On ``route4``, 397 M5 segments of 333 signal nets lie on or within 0.072 um of
the new M5 straps (290 of 256 nets at 2.16 um), so they will route differently
once the flow builds this grid before routing.

Spacing
-------

Checked against the technology LEF by reading, not by a deck:

- M8 and M9 straps are 1.6 um wide with gaps of 1.0 and 1.2 um. The LEF asks
  1.0 um between wires of 1.0 um and wider over a parallel run of 1.8 um. The
  width stays under the two-cut width (1.805 um) and the maximum (2.0 um), and
  the M7-M8 and M8-M9 vias keep their cut pitch of 0.114 um.
- The tag RAM straps are 0.12 um wide, a width of the M5 table, 0.072 um apart
  within a pair, as the core pairs are, and 0.768 um between pairs. They keep
  0.128 um from the RAM's east edge and 0.24 um from its west edge, and the
  RAMs' signal pins are 0.024 um squares on M4 at the pin edge.
- Where a tag RAM's VDD strap starts on the M6 VDD strap that crosses the RAM's
  south edge, pdngen puts a 3 by 2 array of small V5 cuts (``VIA56_3_2_66_58``,
  24 in all). Its cuts are 34 nm apart (the deck asks 33 nm) and enclosed by
  19 nm of M5, but they do not span the M6 strap, which rule V5.M6.AUX.2 of the
  deck asks. ``route4`` already has 9,116 markers of that rule in the windows
  that the deck ran on, and the sign-off counts it among the stock rules and
  does not judge it. ``-dont_use_vias VIA56.*`` on the tag grid's M5 to M6
  connection leaves those 24 vias out, for 0.11% more drop on VDD.

Not done
--------

- No routing, DRC deck, router check or LVS was run on the new grid, and the
  flow itself was not run with it. The script was run in a session on
  ``route4``'s database and gave the same shapes as the tested copy.
- The drop after a new placement and route with this grid is not known.
- M3 straps, M7 at 5.4 um and wider M5 straps over the tag RAMs were not tried.
