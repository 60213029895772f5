Release run for 1.0 (rel2)
==========================

Run ``rel2`` is ``make signoff`` in a clean clone of commit 2714560 with an
empty build folder, end to end: no stage was carried over and no stamp was
set by hand. The commit changes the flow after placement: the tree step's
and global route's repair use wire values fitted on run ``rel1``'s routed
block (``runs/wire_rc.rst``), slew and load are repaired once more after
timing repair, input paths short of hold at the fast corner get delay cells,
setup is repaired again after legalisation, and the timing ECO reads the
constraints after the routed parasitics. The whole run took 3 h 22 min at
the flow's 12 threads, from 00:07 to 03:29 UTC, when its sign-off run began.

The sign-off run of ``make signoff`` failed ``rebuilt``, since the committed
timing models were ``rel1``'s. The models that this run built were then
copied into ``views/`` of the clone (the abstract was unchanged), and
``signoff run --record`` and ``signoff run --release`` ran on the same build,
each with its own ``--out``, beside the first. With the three and a kept-wire
ECO trial (``runs/keptwire.rst``) on the machine, the kernel's out-of-memory
killer ended that trial's router and then, 2,024 s in, the sign-off run of
``make signoff``; its own checks and the views check ran after it and
passed. The record and release runs completed. The release commit adds the
new models and ``runs/signoff.csv`` to 2714560; no flow input differs.

Flow to the routed database
---------------------------

=====================================  ======================  ======================
step                                   ``rel1``                ``rel2``
=====================================  ======================  ======================
repair after the tree (placement       setup +3.2 ps, hold     setup +1.0 ps, hold
estimate)                              +4.6 ps, 1,953 hold     +3.8 ps, 2,244 hold
                                       buffers                 buffers (fitted RC)
global route                           0 overflow, 919,658 um  0 overflow, 921,997 um
before repair after global route       -376.1 ps, TNS          -288.2 ps, TNS
                                       -390.5 ns               -195.5 ns
timing repair, then legalisation       -75.1 ps                -26.7 ps
setup repair after legalisation        not run                 +18.9 ps (17 min)
gate figures before detailed route     setup -75.1 ps, hold    setup +18.9 ps, hold
                                       -8.1 ps, 103 slew pins  -10.1 ps, 51 slew pins,
                                                               0 load pins
detailed route                         0 violations (47 min)   0 violations (45 min)
routed, extracted, before the swaps    -109.8 ps (413          -17.5 ps (1 endpoint),
                                       endpoints), hold -6.9   hold -11.8 ps (28
                                       ps in the ECO's read    endpoints, read as
                                                               sign-off reads)
after the swaps (ECO's read)           -7.2 ps, hold +2.7 ps   +14.0 ps, hold -6.6 ps
                                       (848 swaps)             (3 endpoints, 106 swaps)
=====================================  ======================  ======================

The gate before detailed route (``reports/5_1_grt_gate.txt``) was not met:
setup was 1.1 ps short of its 20 ps margin, hold -10.1 ps and 51 pins over
the slew limit. The flow reports it and goes on.

Global route's repair took 101 minutes: 45 for the timing repair, which
ended at -8.4 ps on its own estimate, and 17 for the setup repair after
legalisation, which took -26.7 ps to +18.9 ps. The input step read the
reference register of the port budgets 21.2 ps after the mean at the fast
corner on the global-route estimate (``FLW-0972``), and with the 25 ps
allowance for the routed tree it aimed at 51.2 ps and placed 630 delay cells.
The allowance had been sized on ``rel1``'s tree-step estimate, which put the
same register near the mean; on the global-route estimate the offset is
already seen, so the two count it twice. On the routed block, with
sign-off's FF extraction, that register was 16.6 ps after the mean, so an
allowance of a few ps on top of the measured offset would have served.

The slew repair after timing repair found 25 nets and the last one 60, and
each time the pins came back over the limit once the new buffers' nets were
routed: 51 pins at the gate, the same net of ``u_dma/u_load_fifo`` (33
pins) and the ``u_lookup/u_alloc`` nets that sign-off then found. The repair
judges a new net on its Steiner estimate, which the routes exceed by about
1.4 times on these nets (``runs/wire_rc.rst``).

Sign-off
--------

    SIGNOFF FAIL ivrea_srl (not signed off): 26 passed; failed: rtl, slack,
      electrical; not applicable: lock, frozen, antenna, levels, faults

The record run read ``SIGNOFF OPEN`` (26 passed; open: slack, electrical)
and wrote 18 figures to ``runs/signoff.csv``; the release run's ``record``
then passed 20 of 20 against them. Passed in the release run: rebuilt,
placement, size, structure, grid, design, crossings, lvs, equiv, macros,
parasitics, corners, coverage, bench, power, routing, ir, clocks,
constrained, exceptions, sdc, gatesim, drc, mutants, goals, record.

- ``rtl``: its registers item failed: 40 registers of ``u_dma/u_load_fifo``
  unmatched, and five RTL registers (``load_state_ptr[3:0]``,
  ``load_entry[6]``) without a partner. The record run on the same build
  passed ``rtl`` 7 of 7, and ``rel1``'s release run passed it on a
  synthesised netlist that is identical byte for byte. The cause was not
  found.
- ``slack``: setup passes in every mode and corner. Hold misses at FF by
  5.2 ps on three endpoints in both modes, the worst from ``scan_in[2]`` to
  ``u_regs/gen_counter[1].value[26]/SI``. The input step parsed only
  minimum input delays written on lines of their own, and the written
  constraints give the scan inputs one line for both, so it never looked at
  them.
- ``electrical``: 67 pins over the slew limit at SS, TT and FF (worst
  0.471 ns at SS at ``u_dma/u_load_fifo/_2260_/C``): 33 on one net of
  ``u_dma/u_load_fifo``, 16 in ``u_lookup/u_alloc``, 17 elsewhere in
  ``u_lookup``, 1 at the top. No pin is over its capacitance limit.

=============================  =========================  =========================
figure                         ``rel1``                   ``rel2``
=============================  =========================  =========================
setup SS / TT / FF (``func``)  -7.2 / +242.0 / +342.3 ps  +13.2 / +232.5 / +313.1 ps
hold SS / TT / FF              +13.0 / -3.3 / -15.5 ps    +6.2 / +1.8 / -5.2 ps
slew pins SS / TT / FF         112 / 79 / 91              67 / 67 / 67
capacitance pins               2                          0
cell area                      10,120 um2                 10,317 um2
routed wire                    776,560 um                 787,427 um
port registers, clock slew     44.8 ps, 37.5 ps           48.7 ps, 39.4 ps
IR drop VDD / VSS              2.09% / 1.97%              2.10% / 1.97%
power at TT                    68.5 mW                    68.9 mW
SLVT share                     24.60%                     23.27%
=============================  =========================  =========================

Own checks (after the killed sign-off run, in ``make signoff``): scan shift
through all nine chains (10,613 flops), reset X-check on the RTL and the
netlist, SLVT share 23.27% and the views check pass.

What was not done
-----------------
No ECO with buffers ran on this database, so the slew pins stand. The
kept-wire ECO was tried on ``rel1``'s routed block (``runs/keptwire.rst``)
and did not finish its route.
