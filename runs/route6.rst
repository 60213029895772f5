Closing run (route6)
====================

Run ``route6`` is ``make signoff`` in a clean clone. It started at commit
5968774 (the reference-count decode restructured in the RTL, the new power
grid, the tree of ``route5``), was stopped in the tree step to take commit
b2bc465 (one more buffer for sinks that the tree builder leaves a level
short), and went on from the tree step. The synthesis, floorplan and
placement stages of that first start have the same stage hashes at
b2bc465, so the run is that of b2bc465.

Tree step
---------

The gates were cloned from 307 into 1,716 and the free registers got 321
leaf buffers. The tree builder built the root nets, and four sinks one level
short got a buffer each::

    [INFO FLW-0915] Cloned 307 clock gates into 1716, each at the centre of its registers.
    [INFO FLW-0916] Added 4 buffers so that every gate and leaf buffer is 7 buffers below the clock pin.

Repair after the tree buffered the gate enables (203 buffers on 66 nets),
took setup from -175.4 to +2.2 ps and placed 2,200 hold buffers, ending at
hold +1.6 ps. The step took 7 minutes.

Global route
------------

Global route converged in 11 rounds (4.4 minutes, 891,284 um). The repair
after it took 25 minutes:

=====================  ==================  ==================
figure                 before repair       after repair
=====================  ==================  ==================
setup WNS, SS          -298.4 ps           -3.8 ps
setup TNS, SS          -159.4 ns           -4.3 ps
hold WNS               -26.5 ps            +2.6 ps
=====================  ==================  ==================

Before repair the misses were the reference counts: 69 count registers and
42 gate enables among the 200 worst endpoints, on the path from a count
through the lookup's zero test, way state, least-recently-used choice and
victim way back to the increment of a count. It runs through 22 cells in one
cycle. The clock on the saved global route (``make clock-quality``):

=====================================  ==========  ========  ========
figure                                 SS          TT        FF
=====================================  ==========  ========  ========
insertion at registers (min/mean/max)  339/374/    251/277/  200/224/
                                       413 ps      315 ps    261 ps
SRAM clock pins (mean)                 349 ps      259 ps    210 ps
port-register spread from the mean     30.0 ps     30.4 ps   30.5 ps
port registers outside +-62.5 ps       0           0         0
worst register clock-pin slew          49.4 ps     32.6 ps   23.8 ps
worst gate group offset                +40.1 ps    +39.4 ps  +38.9 ps
clock buffers, gates                   750, 1,712
hold buffers                           2,495
=====================================  ==========  ========  ========

The picture of the tree is ``doc/clock_tree.png``.

Detailed route
--------------

Detailed route took 33 minutes at 12 threads and ended with no violation
(34,195 after the first pass, 6,360 after the second). Extracted, the routed
block read setup -100.3 ps at SS (TNS -40.3 ns), hold -1.6 ps and 172 pins
over the slew limit, 96 ps worse in setup than global route had estimated.
The worst paths were the allocator's recency stamps, from the scrub pointer
through a fan-out of 49 whose wire alone took 167 ps::

    u_lookup/u_alloc/place11020/Y (BUFx5_ASAP7_75t_SL)    138.1   766.1
    u_lookup/u_alloc/_09860_/Y (OA211x2_ASAP7_75t_L)      166.9   933.0
    ...
    u_lookup/u_alloc/stamp[71][3]$_DFFE_PP_/D                    1632.2
    -100.3   slack (VIOLATED)

Timing ECO
----------

The ECO's repair on the routed and extracted block (``flow/scripts/eco_timing.tcl``,
every unchanged cell locked) took 6 minutes:

======================  ============================================
step                    result
======================  ============================================
slew                    34 nets, 27 buffers, 1 resize
setup, 1,129 endpoints  -100.3 ps to +5.6 ps (5 ps margin): 73 resizes
                        (61 Vt swaps), 25 pin swaps, 1 buffer
hold, 89 endpoints      90 hold buffers, +5.0 ps
changed                 185 cells; 9,257 nets on them and their
                        neighbours lost their wires
======================  ============================================

Its detailed route failed twice before it ran:

* The first session stopped at once on a quoting fault of the script
  (``list element in braces followed by "$drt_args"``), in the capture of the
  router's log that served the retry on pins without access points.
* With the wires of the 9,257 nets destroyed and all others kept, the
  router's first pass stood at 1.5 million violations at 70% of the die after
  17 minutes (``marker bloat 4x width but could not find two grids`` on M3,
  over and over). It was stopped.

The ECO now destroys every signal wire and routes the whole block again from
its global-route guides, which every one of the 74,025 nets kept, with the
router settings of the flow's routing step.

The whole block routed again in 33 minutes with no violation (35,126
violations after the first pass). The finishing steps, views, the sign-off
command and the own checks followed::

    SIGNOFF FAIL ivrea_srl (not signed off): 24 passed; failed: clocks, rebuilt,
      record; open: slack, electrical; not applicable: lock, frozen, antenna,
      levels, faults

* ``clocks`` passed every item and failed only because ``signoff/pending``
  still held a row for it: port registers within 29.1 / 28.1 / 28.4 ps of
  their mean at SS / TT / FF (0 of 2,406 outside 62.5 ps), worst clock-pin
  slew 34.1 ps at TT.
* ``ir`` passed: 2.11% on VDD and 1.98% on VSS, worst at tag RAM 0.
* ``slack``: setup -234.3 ps at SS in ``func`` (333 endpoints, TNS
  -4.75 ns), hold -8.8 ps at FF on one scan input; +180.7 ps setup at TT.
* ``electrical``: 62 pins over the slew limit and 11 over capacitance at SS.
* ``rebuilt`` compared the views of ``route4`` in ``views/`` with those just
  built, and ``record`` the figures of ``route4``.
* Own checks: scan shift through all nine chains, the reset X-check on the RTL
  and the netlist, SLVT share 24.65%, and the views check (abstract, and both
  timing models within 0.001 ps of flat timing) passed.

The worst setup path and the worst slew pins ran through buffers that the
ECO had added, named ``wire145xx`` and mapped to the delay cell HB1xp67::

    u_lookup/place8436/Y (BUFx2_ASAP7_75t_L)       28.5  1121.0
    u_lookup/wire14521/Y (HB1xp67_ASAP7_75t_R)    243.9  1365.0
    u_lookup/_13667_/Y (OA211x2_ASAP7_75t_SL)     198.1  1563.1

None of them was in the routed database before the ECO. The ECO's session
loaded the design without the flow's list of barred cells, so its slew repair
buffered long wires with the weakest delay cell of the kit. The ECO now bars
them at its start and repairs setup once more after hold repair (commits
6bc442f and 172d58b); run ``route7`` took that ECO on ``route6``'s routed
database.
