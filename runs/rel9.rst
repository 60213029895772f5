Run rel9
========

``make signoff`` of commit 1d7f875 in a clean clone with an empty build
folder, at the flow's 12 threads, started at 01:04 UTC on 28 December. Its
flow differs from ``rel8``'s (commit 2dfc52a) by the RTL of commit 338f4dc
(the core takes a request held across its reset only once it has seen
``req`` low, ``rtl/srl_regs.sv`` and ``rtl/srl_sync.sv``) and by
``flow/scripts/cts_scan_enable.tcl``, which gives ``scan_en`` the shift
mode's minimum input delays in the tree step's hold repair and in the ECO's
swaps and patch. The shift constraints, which no stage of the flow reads,
were changed twice more after it (commits 1d7f875 to 56aa569, below).

An earlier start of commit 338f4dc at 00:34 was stopped during placement,
once an early sign-off run had shown that its shift constraints counted the
scan enable's 5 ns budget into the crossings' one-period bound. Its placed
database (``3_3_place_gp.odb``) is the same file byte for byte as
``rel9``'s.

Stages
------

===============================  ===================  ==========================================
stage                            ended (UTC)          figures
===============================  ===================  ==========================================
synthesis                        01:07                66,845 cells
floorplan                        01:09
placement                        01:19
clock tree and its repair        01:29                hold repair: 3,400 endpoints, 2,274 hold
                                                      buffers, hold +5.0 ps on its estimate
global route and its repair      02:39 (1 h 10 min)   gate before detailed routing met: setup
                                                      +20.5 ps at SS (target 20), hold +15.0 ps,
                                                      0 slew / 0 load pins; 194 input delay
                                                      cells, 16 clock nets detoured; closing
                                                      passes 1 to 3 read 4 / 1 / 0 slew pins
detailed routing                 03:28 (48.5 min)     violations 35,218, 6,413, 5,705, 199, 13,
                                                      then 5 and 2 for twelve iterations, 0 at
                                                      the 18th; 753,054 um of wire; 29.8 GB
ECO: flavour swaps               03:37                setup -29.1 to +5.7 ps, hold +1.1 to +4.4
                                                      ps (ECO's reading); 31 setup and 2 hold
                                                      swaps; 22.45% of 76,104 cells SLVT
ECO: kept-wire patch             03:41                0 endpoints below its 2 ps target, no
                                                      cell, no route
final report, GDS                03:50                worst setup slack 5.7 ps, hold 4.4 ps,
                                                      TNS 0
views                            04:01
===============================  ===================  ==========================================

Against ``rel8`` the global-route stage took 1 h 10 min instead of 2 h 25
min and ended with its gate figures met (``rel8``: setup -86.2 ps), the
routed block has 7% less wire (753,054 um against 811,082), and the swaps
needed 31 setup swaps instead of 911. The RTL change adds 7 flip-flops
(the flag of a request seen low and its 6-bit count) to the request path of
``u_regs``.

make's own whole sign-off run was stopped at 04:01:50 (SIGTERM to its
process, recipe exit 143), once it had printed ``rebuilt`` failing on the
committed views of ``rel8``, so that the record and sign-off runs below had
the machine. The own checks and the views check that follow it in the
recipe ran (``--keep-going``) and passed: scan shift through 9 chains
(10,620 flops), the scan enable reaching all 12,217 test enables for setup
and hold in the shift mode, reset X-check on the RTL and on the netlist,
SLVT share 22.45% (at most 32%), the abstract's pins, and the timing models
at both corners (2,488 slacks of 1,267 ports at each, none more than 5 ps
from flat timing, largest 0.001 ps).

Sign-off
--------

In the ``rel9`` clone, still at 1d7f875: ``make flow-reports``, ``make
notes-tables NOTES_RUN=rel9`` and ``make clock-picture`` (the pictures,
tables and worst-path excerpts that the project commits). Then a second
clone of the later commit d90f4a9, whose build folder is a link to
``rel9``'s: the timing models and abstract copied from ``build/views`` into
``views/`` (the abstract is unchanged), the hand-off ``shift`` constraints
written again from that commit's shift constraints, and on that build
``signoff run signoff/ivrea_srl.toml --record --only
size,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
-j 10`` (``rec9``, 36 minutes):

- ``slack`` passes all 36 items, ``clocks`` 16 of 16, ``sdc``,
  ``constrained``, ``exceptions``, ``routing``, ``power``, ``ir`` and the
  rest of the layout checks pass; ``goals`` errs on the bench figures,
  which that run did not measure.
- ``electrical`` fails one item: ``port_buffers: 1 ports meet logic with
  no buffer or pad between: scan_en``. On the final database the port net
  drives a hold buffer (``hold12348``, HB4xp67, from the tree step's hold
  repair) and the test enables of ``u_apb.u_request_gate`` and its clone.
  On ``3_3_place_gp.odb`` the port net drives every SE pin directly:
  global placement's port buffering, which gave ``rst_n``, ``presetn`` and
  every other input a buffer, left ``scan_en`` alone. Until the shift
  constraints timed it, ``scan_en`` was held constant in both modes and
  this item did not judge it.

The constrained check notes ``timed by set_max_delay alone, with no port
budget: presetn, rst_n, scan_en``: the bound of one shift period covers every
path of ``scan_en``, so the check does not hold its input delays to the
``scan_*`` budget; the budget is in the input delays that the bound counts.

Commit 3e64732 inserts an input buffer on ``scan_en`` at the start of the
placement repair; trial ``pl10`` ran that flow to detailed placement, where
the port drives only that buffer (resized to BUFx8 by the repair). No
routed run has it. ``signoff/pending`` lists the item.

The whole ``--record`` run (``whole9``, ``-j 12``, 37 minutes) on the same
build, in the second clone at commit 3e64732 with that pending row:

    SIGNOFF FAIL ivrea_srl (not signed off): 26 passed; failed: crossings;
      open: electrical; not applicable: lock, frozen, antenna, levels,
      faults, record

``crossings`` failed on the shift mode alone (``unlisted/shift``): with
``scan_en`` free in that mode's constraints the command searches the
functional D inputs too, and found 3,313 crossings from the functional
inputs, the reset pins and the core reset's copy into pclk, with no entry.
The entries for them in ``signoff/ivrea_srl.toml`` (scheme ``other``,
``modes = ["shift"]``) were written from its drafts after the run, and
``signoff run --only crossings -j 2`` on the same build with them (``cross9``,
in a third clone) passed, 11 of 11, listing the entry as taken on its
reason and not verified. ``rtl`` proved 10,760 of 10,775 registers' next
states (15 on the random runs), ``mutants`` caught 30 of 30 and 18 of 20 in
control logic (survivors 108 and 109, the allocator's stamp clamp, as in
``rel8``), ``coverage`` read 99.5% of lines and 98.8% of branches, and
``drc``, ``lvs``, ``gatesim``, ``bench``, ``rebuilt``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` passed. The run wrote
``runs/signoff.csv``.

======================================  ===========================================
sign-off figure (``rel9``)              value
======================================  ===========================================
setup, SS, ``func``                     +5.7 ps
setup, SS ``shift`` / TT / FF           +441.8 / +262.3 / +378.2 ps
hold, FF / TT / SS                      +4.4 / +10.3 / +12.9 ps, both modes
scan enable in ``shift``                hold +14.3 ps at FF and +36.5 ps at SS
                                        (``u_apb.u_request_gate`` clone, on the
                                        port net); its setup paths are not
                                        among the 15 worst of the mode
port registers of ``clk``, SS / TT /    44.7 / 36.7 / 31.5 ps, none outside
FF (window 62.5 ps)
clock slew                              35.9 ps
pins over slew / capacitance            0 / 0
wire                                    753,054 um, 0 router violations
IR drop                                 2.10% VDD (14.7 mV)
power at the workload (TT)              69.0 mW (54.4 mW in the macros, 6.9 mW
                                        in the clock)
cells placed, cell area                 76,104, 10,533.8 um2; 22.45% SLVT
======================================  ===========================================
