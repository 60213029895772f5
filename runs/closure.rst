Closure work after the first routed run
========================================

This record covers the causes found in the routed database of run ``route1``,
the flow changes made for them, run ``route2`` (``make flow-route`` in a clean
clone of commit 42194a3, 8 threads) and runs ``eco1`` and ``eco2`` (the timing
ECO on ``route1``'s routed database, 6 and 14 threads).

Causes in route1
----------------

Hold buffers. Of the 5,787 hold buffers in the final database, 4,002 drive a
scan input, 370 a data input and the rest other hold buffers. The stitching
ordered registers by location only, so most chain hops go between registers
behind different clock gates, whose branches reach them up to about 100 ps
apart at the fast corner. The 68 endpoints that still missed hold at sign-off
are such hops in the task queue FIFO.

Clock slew. The tree builder stops each gated branch at up to 15 sinks
(``CTS-0032``) and places the leaf buffers on an H-tree over the branch's
bounding box. The registers of one load FIFO entry span 129 x 30 um, and the
leaf buffer of ``u_dma/u_load_fifo/gen_entry[3]`` stood at (99.7, 119.1) um
while six of its eight registers lay near (23, 130) um. At TT with the routed
parasitics the buffer's output slew was 14.8 ps and the far clock pins saw
134.5 ps. ``-sink_clustering_size``, ``-sink_clustering_max_diameter``,
``-sink_buffer_max_cap_derate`` and ``-distance_between_buffers`` left the
gated branches unchanged (162 clock pins over 60 ps at TT, estimated on
``route1``'s placement, with or without them).

Static IR drop. The sign-off command adds the specification's macro power
(1.2 mW per bank RAM, 0.3 mW per tag RAM) to what the kit's fakeram Liberty
already gives each macro at the workload, 2.29 mW per bank RAM and 4.43 mW per
tag RAM. Macros drew 74.8 of the 87.9 mW, and the drop is worst at the four
tag RAMs (38 mV). Away from them the worst VDD drop was 2.6% and the worst VSS
drop 1.8%. The ``ir`` row in ``signoff/pending`` therefore carries a
``tool:`` reason, and ``scripts/ir_static.sh`` stands in for it: PDNSim on
the final database, the same feed points, each macro at exactly the
specification's figure, cells at TT with 0.1 input activity and propagated
clocks. On ``route1`` it reads 32.4 mV (4.63%) on VDD and 29.3 mV (4.18%) on
VSS, at the allocator's LRU tree near (130.7, 76.4) um, where the M1 and M2
rails run 5.4 um between the M2-to-M5 via columns. Elsewhere VDD stays at
20.7 mV (2.96%). The check fails both rails.

Changes
-------

- The chains keep the registers behind one clock gate together when they lie
  within 80 um, and add a port buffer in front of each ``scan_out``
  (``flow/scripts/scan_stitch.tcl``). ``route2`` ran with every group kept
  whole.
- Clock leaves wider than 15 um are split into twin buffers on the same input
  net (``flow/scripts/cts_leaf_split.tcl``). On ``route1``'s placement the
  estimated count over 60 ps at TT fell from 162 to 4 (to 25 at 25 um).
- A timing ECO (``make flow-eco``: ``flow/eco.mk``,
  ``flow/scripts/eco_timing.tcl``) reads the routed base database, extracts
  it, repairs slew, setup and hold with every unchanged cell locked, reroutes
  the changed nets, and writes the ``eco`` variant, which its own finishing
  steps and GDS use.
- The ``ir`` item of sign-off is pending with a ``tool:`` reason, and the own
  check ``scripts/ir_static.sh`` runs in ``make signoff``.

Run route2
----------

Synthesis took 3 minutes. The stitching kept all 305 gated groups whole, and
hops between differently gated registers fell to 302 of 10,590 on the
placement of that stage. The tree stage split 1,179 leaves and took 21 minutes
(``route1``: 31). Hold repair after the tree found 3,550 endpoints and placed
904 hold buffers (``route1``: 2,700), ending at setup +2.0 ps and hold
+1.0 ps. Estimated at TT on the tree database, no clock pin was over 60 ps
(worst 59.4 ps).

Global route did not converge in time. Overflowing gcells fell from 893 to
736, 353, 318 and 335 at rounds 10 to 50, each round taking about 1.7 minutes,
where ``route1`` cleared in 15 rounds. After round 52 the router dropped the
non-default rule of a clock net (``GRT-0273``) and started again, with 715,
662 and 362 gcells over at its rounds 10 to 30. The run was stopped there,
2 hours 40 minutes after it started, since its detailed route could not have
ended in this session.

The half-perimeter of the nets that feed scan inputs was 121.5 mm in
``route2`` against 66.3 mm in ``route1`` (clock nets 39.8 against 44.0 mm,
all nets 695.7 against 625.2 mm), read on the two tree databases. Whole
gated groups spread across the band (a FIFO entry spans up to 129 um), and the
chain runs back and forth through them. On ``route2``'s placement the
stitching gave:

============================  ============  ===========
gated group kept whole when   hops between  scan input
its half-perimeter is         gates         wiring (mm)
============================  ============  ===========
never (location only)         6,085         79.1
at most 20 um                 4,777         74.5
at most 40 um                 3,895         73.3
at most 80 um                 2,835         77.8
always                        411           121.2
============================  ============  ===========

The flow now keeps a group whole up to 80 um. That rule was measured at
placement only; no run has taken it through the tree and routing.

Run eco1
--------

The extraction in the ECO session read exactly the sign-off figures of
``route1``: setup -55.2 ps, hold -35.2 ps, worst slew 512.6 ps at
``u_store/u_arbiter/_3464_/A``. Repair then made these changes:

=======================  =============================================
step                     result
=======================  =============================================
slew                     29 nets, 24 buffers, 2 cells resized
setup, 271 endpoints     -55.2 ps to +5.0 ps (5 ps margin), 79 cells
                         resized (67 Vt swaps), 6 pin swaps, 1 buffer,
                         8 minutes
hold, 5 ps margin        192 endpoints, 190 hold buffers
rerouted                 659 nets
=======================  =============================================

A first attempt stopped in legalisation (``DPL-0033``): upsized cells kept
their lock and overlapped their neighbours. The ECO now unlocks every cell
whose master changed. At a 10 ps margin hold repair placed 989 buffers.

The detailed route of the ECO was not incremental in effect. Its first pass
covers the whole die, and it took about as long as the first route:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          5,215       45
1          2,420       40
2          stopped     5
=========  ==========  =======

The third pass stopped on pins that had lost their access points, on nets
that the ECO had not touched::

    [ERROR DRT-1231] Pin u_lookup/gen_tag_ram\[0\].u_tag_ram/u_ram/rdata_out[7] does not have access point
    [ERROR DRT-1231] Pin u_lookup/gen_tag_ram\[0\].u_tag_ram/u_ram/wen_in does not have access point
    [ERROR DRT-1231] Pin u_regs/gen_counter\[7\].value\[26\]$_SDFF_PP0_/D does not have access point

The ECO now also takes the wires off every net of a cell within 1 um of a
changed one. In ``eco2`` (the same repair, read from ``eco1``'s extraction)
that was 13,596 nets around 292 changed cells.

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          34,196      25
1          4,842       26
2          stopped     5
=========  ==========  =======

At 14 threads the two passes took 51 minutes against 85 in ``eco1``, though
the first had far more to route. The third pass reported the same three pins
(and a scan input of the crossbar) without access points, so the cause is not
the wires that had been kept. Whether a new or resized cell stands beside each
of these pins was not checked; it is the likely cause, since the base route
had accessed them. ``eco2`` was stopped by hand at the point where ``eco1``
had stopped.

Because of this, ``make signoff`` finishes the base routed database again,
and the ECO runs as ``make flow-eco`` into the ``eco`` variant until it has
routed clean on a full run.

Not done
--------

- No run had gone from a clean checkout through the flow of this record to a
  routed database. ``route2`` stopped in global route. Runs ``route3`` and
  ``route4`` (``route4.rst``) later took the flow, with two more changes,
  to a routed database and a whole sign-off run.
- Port-register skew and clock slew after routing were not measured on any
  database of the present flow; the estimate on ``route2``'s tree is the only
  figure.
- The grid was not changed. The own IR check fails at the LRU tree with the
  assumed activity of 0.1, and the pitch of the M2-to-M5 connections there is
  the next thing to change.
- The ECO's detailed route needs a cheaper form (routing only the changed
  nets' regions, or fewer changes), and the cause of the lost access points
  has to be found and kept out of legalisation (padding, or a pin-access check
  before routing).
- In the table of runs, ``route2``'s slack is that after the tree and
  ``eco1``'s that of the ECO's repair, before its routing.
