Run rel10
=========

``make signoff`` of commit 2a83c34 in a clean clone with an empty build
folder, at the flow's 12 threads, started at 06:18 UTC on 28 December. Its
flow differs from ``rel9``'s (commit 1d7f875) by the input buffer that
``flow/scripts/place_scan_enable.tcl`` (commit 3e64732) puts on ``scan_en``
at the start of the placement repair; synthesis and global placement gave
the same files byte for byte as ``rel9``'s. The machine ran the same stages
about 1.4 to 1.5 times slower than in ``rel9`` (global route 473 s against
335 s, the tree step's repair 742 s), so the stage times below are not
comparable with ``rel9``'s.

Stages
------

===============================  ===================  ==========================================
stage                            ended (UTC)          figures
===============================  ===================  ==========================================
synthesis                        06:21                66,845 cells
floorplan                        06:24
placement                        06:41                input buffer ``scan_en_input`` before
                                                      10,927 loads (FLW-0953)
clock tree and its repair        06:57                hold repair: 3,496 endpoints, 2,435 hold
                                                      buffers, hold +4.5 ps on its estimate
global route and its repair      08:31 (1 h 34 min)   gate before detailed routing met: setup
                                                      +20.0 ps at SS (target 20), hold +15.0 ps,
                                                      0 slew / 0 load pins; 273 input delay
                                                      cells, 13 clock nets detoured; closing
                                                      passes 1 and 2 read 0 slew pins
detailed routing                 09:32 (58.6 min)     violations 36,846, 6,464, 5,903, 226, 1,
                                                      0 at the 6th iteration; 756,280 um of
                                                      wire; 28.7 GB peak
ECO: flavour swaps               09:41                setup -2.4 to +5.9 ps (4 endpoints below
                                                      0), hold +6.1 ps (ECO's reading); 27
                                                      setup swaps, 0 hold; 22.24% of 76,707
                                                      cells SLVT
ECO: kept-wire patch             09:44                0 endpoints below its 2 ps target, no
                                                      cell, no route
final report, GDS                09:58                worst setup slack 5.9 ps, hold 6.1 ps,
                                                      TNS 0
views                            10:07
===============================  ===================  ==========================================

On the final database the ``scan_en`` port drives one cell, the hold
buffer ``hold12981`` (HB4xp67) that the tree step's hold repair put
between the port and ``scan_en_input``; in ``rel9`` the port drove a hold
buffer and the test enables of ``u_apb.u_request_gate`` and its clone.

make's own whole sign-off run was stopped at 10:10:51 (SIGTERM to its
process), once it had printed ``rebuilt`` failing on the committed views
of ``rel9``, so that the sign-off runs below had the machine. The own
checks and the views check that follow it in the recipe ran
(``--keep-going``) and passed: scan shift through 9 chains (10,620
flops), the scan enable reaching all 12,217 test enables for setup and
hold in the shift mode (worst at FF: setup 3,775.6 ps, hold 44.2 ps), reset
X-check on the RTL and on the netlist, SLVT share 22.24% (at most 32%), the
abstract's pins, and the timing models at both corners (2,488 slacks of
1,267 ports at each, none more than 5 ps from flat timing, largest 0.001
ps).

Sign-off
--------

``signoff run signoff/ivrea_srl.toml --only electrical -j 3`` on the final
database in the ``rel10`` clone (``el10``, 7 minutes): 13 of 14 items
passed; the fourteenth was the pending row of ``port_buffers``, under which
nothing failed any more. Commit 797f8ff removes that row and commits the
timing models of ``rel10`` (the abstract is unchanged).

In the ``rel10`` clone, still at 2a83c34: ``make notes-tables
NOTES_RUN=rel10``, ``make clock-picture`` and ``make flow-reports`` (the
pictures, tables and worst-path excerpts that the project commits). The
first ``make flow-reports`` stopped on a stamp file that the run below was
writing at the same moment in the shared build folder; run again alone, it
passed.

``signoff run signoff/ivrea_srl.toml --record -j 7`` in a clone of
797f8ff on the same build (``rec10``): ``SIGNOFF PASS ivrea_srl: 28
passed``; it wrote ``runs/signoff.csv``. ``make signoff
SIGNOFF_FLAGS=--release`` in another clean clone of 797f8ff (flow stages
taken from their stamps, views rebuilt): 28 passed, ``record`` failed on
one item against ``rel9``'s record, ``excepted_endpoints: 41296, recorded
as 41303``; the release run below compares with the new record.


Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` in a clean clone
of 7214d1e, whose ``runs/signoff.csv`` is ``rec10``'s, on the same build
(``release10``, 15:54 to 17:02 UTC on 28 December): the flow stages were
taken from their stamps, the views were written again from the final
database, one corner a session, and the whole sign-off run read::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ivrea_srl: 29 passed; not applicable: lock, frozen,
      antenna, levels, faults

Its figures equal ``rec10``'s (setup +5.893 ps at SS, hold +6.125 ps at FF,
41,296 excepted endpoints, 69.094 mW). The own checks and the views check
that follow passed as in ``rel10``, and make exited 0. This is release 1.4.

Scan enable tree
----------------

``scripts/scan_enable_depth.tcl`` on the final database: 12,217 test
enables, the deepest behind 46 buffers and inverters (841 nets); on
``rel9``'s final database 35 (609 nets). The own check at SS on the same
database (``se10``: ``SCAN_ENABLE_CORNER=SS``, without wire parasitics):
setup +2,581.7 ps, hold +97.8 ps, 0 of 12,217 test enables not reached.
