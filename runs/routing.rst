First pass through the clock tree and routing
=============================================

Run ``route1`` is ``make signoff`` on the RTL of commit 24d6790 (the same RTL
as run ``place9``), 8 threads, from synthesis on. It is the first run of the
clock tree and routing stages through ``make``. The configuration is that of
run ``cts4`` plus up to 100 rounds of congestion reduction in global route.

Synthesis gave 66,656 cells and placement the same result as ``place9`` (WNS
+35.7 ps before the tree). The clock tree stage repeated ``cts4`` exactly:
setup repair took the worst slack from -62.1 to -2.4 ps and hold repair took
-155.9 ps to +4.6 ps with 2,700 hold buffers (20 minutes of the stage's 31).

Global route
------------

The first routing pass left overflow at the mouths of the two tag RAM pairs,
as on ``cts4``. It cleared in the 15th extra round::

    [INFO GRT-0102] Start extra iteration 15/100
    M2   527602   284200   53.87%   0 / 0 / 0
    M3   721701   328147   45.47%   0 / 0 / 0
    Total   3526837   1312080   37.20%   0 / 0 / 0

With global-route parasitics the slow-corner slack fell from -2.4 to
-302.6 ps, 2,749 endpoints in all. Every one of the worst is a clock gate
enable of the reference counts or the wait buffer (``u_refcount/gen_entry[38]
.u_gate.u_icg/ENA``). An enable must arrive before the gate's own clock, which
is early in the tree, and these enables come from the L2 decision and fan out
to 128 entries spread over the band. Repair brought setup to +0.45 ps and
hold to +5.0 ps with 142 buffers, 136 resized cells and 341 further hold
buffers, in 41 minutes. After the incremental reroute the stage's own report
reads setup -41.5 ps (TNS -528 ps, 45 endpoints) and hold -47.0 ps
(TNS -470 ps, 50 endpoints). Cell area is 10,785 um2, 67% of the rows.

Detailed route
--------------

The router starts from 39,883 violations. Most are end-of-line keep-out and
spacing on M2 and M3 among the dense standard cells::

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
    EOL             0    451      0    101      0     95      0      6
    Metal Spacing  37    129      0    840      0    115      0     19
    Short           0    312      8    190      1    117      0      5
    eolKeepOut      0   1962      0    354      0    434      0     33

=========  ==========  ==========
iteration  violations  minutes
=========  ==========  ==========
0          39,883      29
1          6,965       41
2          5,687       32
3          274         22
4          15          4
5, 6       4           0.4
7          0           3
=========  ==========  ==========

The whole detailed route took 2 hours 11 minutes at 8 threads and 27 GB.
Antenna checking found no violation. Fill, the final report and the GDS took
another 11 minutes. The flow's final report, with one extraction for both
corners, read setup -55.2 ps and hold -35.2 ps.

Sign-off checks on the global-route database
--------------------------------------------

While the router ran, ``signoff run --only
placement,macros,grid,size,structure,crossings,equiv,rtl`` was made on the
global-route database. Placement, macros and size passed. The grid check
listed 31,894 supply pins of cells added by the tree and repair that were not
yet on their supply nets (the finishing stage connects them). The netlist
checks could not read the netlist written from the database, because the clock
root buffer and its output net were both named ``clk_root``::

    ERROR: Cannot add cell `\clk_root' because a signal with the same name
    was already created

The buffer is now ``clk_root_buffer``. With the buffer renamed in a copy of
the database, Yosys reads the netlist.

Whole sign-off run
------------------

The finished database kept the clock root's old name, so a scripted step
(``flow/scripts/eco_root_name.tcl``) renamed the buffer in ``6_final.odb``
before the run. Nothing else was changed. ``signoff run
signoff/ivrea_srl.toml -j 8`` (run ``full1``, 27 minutes) then judged the
database in both modes. The bench, mutant and gate-level runs of ``full1``
used a testbench that was being edited at the time, and their failures are
not the design's. Structure and crossings were judged again after their
entries were added to the configuration (runs ``logic1`` and ``logic2``).

=============  ========================================================
check          outcome
=============  ========================================================
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass (the kit has no antenna rules)
drc            pass, on 69 of 345 windows
lvs            pass, metal and vias traced to the cells' pins
corners        pass, one set of RC rules for both corners
parasitics     pass
power          pass, 87.9 mW on the workload
ir             5.43% on VDD, 4.54% on VSS (limit 3%), at tag RAM 3
slack          setup -55.2 ps (SS), hold -35.2 ps (FF), both modes
clocks         port registers up to 85.7 ps from the mean (limit
               62.5 ps), clock slew up to 139 ps at TT (limit 60 ps)
electrical     79 pins over the slew limit at SS, six scan outputs
               without a port buffer
sdc            pass
constrained    pass
exceptions     pass
equiv          pass, with ``scan_en`` at 0
rtl            pass, 15 of 34,233 points on random cycles
structure      pass after the interface's constant outputs and unread
               inputs were listed
crossings      pass after the APB bridge's crossings were listed
=============  ========================================================

A second whole run (``full2``, with ``--record``) was made after the
testbench and the configuration were complete. It ended ``SIGNOFF OPEN``: 24
checks pass, and the four that miss (ir, slack, clocks, electrical) are
exactly those in ``signoff/pending``, with the figures of ``full1``. Its 18
main figures are in ``runs/signoff.csv``, which the command wrote.

The project's own checks ran on the same database: the scan shift passed
through all nine chains of the routed netlist (10,599 flops, no mismatch),
the four-state reset check passed on the RTL and the synthesised netlist, and
SLVT cells are 22.6% of the standard cells.

The setup misses are in the allocator's stamp logic (``scrub_entry`` to
``stamp``), the same paths that were worst at placement. The hold misses are
scan inputs whose launching and capturing flops sit under different clock
gates of the task queue FIFO, about 96 ps apart at the fast corner::

    228.4   clock network delay (propagated)   gen_entry[10].value[50]/CLK
    324.6   clock network delay (propagated)   gen_entry[8].value[46]/CLK
    -35.2   slack (VIOLATED)

Next
----

* A timing ECO on the routed database: hold buffers on the 68 scan inputs,
  sizing on the setup paths and the slew misses, then incremental routing.
* Port buffers on the scan outputs in the chain stitching.
* The tree's gated against ungated skew at the fast corner, which costs the
  hold buffers and leaves the scan hops across gates short.
* The supply of the tag RAMs, where the drop is worst.
* The router is slow to converge at 67% of the rows, almost all on M2. The
  next run starts on the outline computed at RTL freeze, which is 1.08 um
  wider, and should move wires off M2 in global route and leave the pair
  channels and the tag RAM mouths less dense.
* The clock gate enables of the reference counts, which lost 300 ps at global
  route. An enable that leaves a register near its gate, or a gate clocked
  later in the tree, would take most of it back.
