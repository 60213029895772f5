Clock tree and timing repair after it
=====================================

All four runs started from the placed database of run ``place9`` (RTL of
commit 46e48c5) and ran the clock tree stage alone, with 8 threads. The
``clk`` tree starts at a BUFx12 placed at the die centre (``clk_root``),
which takes every load off the port net. Below it the stock tree builder
builds and balances every branch, gated ones included. An own trunk with
``-clk_nets`` was not tried, because the builder leaves gated branches
unbalanced with that list and the design has 305 clock gates. The 24 macro
clock pins are taken off the clock net before the tree and hung on an
ungated branch after it. Clock wires are estimated on M5. The constraints are
then read again with the tree built, the scan enable is freed so that hold
repair covers the shift paths, and setup and hold are repaired at both
corners.

Run ``cts1`` stopped in the post hook on a dummy load of the tree builder,
a buffer without an output net (``invalid command name "NULL"``). The hook
now skips such buffers.

Run ``cts2`` hung each macro on the nearest ungated leaf net. Setup repair
took the worst slack from -62 ps to +2.7 ps (65 endpoints, all clock gate
enables of the reference counts and the wait buffer). Hold repair found 9,288
endpoints below the 15 ps margin and had placed 1,213 buffers in 4 minutes
with the worst slack stuck at -84 ps, so the run was stopped::

    [INFO RSZ-0046] Found 9288 endpoints with hold violations.
         0 |  0 |    0 | 0 | +0.0% | -99.363 | -148433.266 | u_store/gen_bank[4].u_bank/u_ram/wd_in[20]
       610 |  0 | 1213 | 0 | +0.4% | -84.236 | -136957.125 | u_store/gen_bank[4].u_bank/u_ram/wd_in[20]

The cause is skew between gated and ungated branches at the fast corner. The
builder balances at the slow corner, where the bank 4 data register (gated)
and the bank 4 macro clock (ungated leaf) both arrive at about 453 ps. At
the fast corner the gated register is clocked at 231 ps and the macro at
326 ps. The ungated branch carries a chain of nine delay buffers, whose delay
falls less from slow to fast than that of the clock gate (an RVT cell) and
of the long gated nets. Of the endpoints with negative slack, 1,229 were
macro inputs (worst -99 ps), 2,560 scan inputs and 1,503 flop data inputs.
The macros have setup slack to spare (tag RAM inputs +192 ps, outputs
+544 ps, bank inputs +822 ps, outputs +632 ps, output hold +218 ps).

Run ``cts3`` hung the macros three levels above the leaf nets, to clock them
earlier. Those taps are upper nets of the tree, each then loaded with up to
five 50 um branches. The register latency rose from 539 to 682 ps and the
worst hold slack fell to -223 ps, so the run was stopped.

Run ``cts4`` hangs each macro one level above its nearest leaf net, lowers the
hold margin to 5 ps and lets hold repair use the kit's delay cells (HB1xp67
to HB4xp67, barred by the platform with every other xp cell). HB4xp67 gives
about 29 ps at the fast corner, against 11 ps for BUFx2.

=========================  ============  ============  ============
figure                     cts2          cts3          cts4
=========================  ============  ============  ============
macro clock tap            leaf net      3 levels up   1 level up
hold margin                15 ps         5 ps          5 ps
latency, slow, worst flop  539 ps        682 ps        621 ps
setup WNS before repair    -62.0 ps      -114.0 ps     -62.0 ps
setup WNS after repair     +2.7 ps       not reached   -2.4 ps
hold WNS before repair     -99.4 ps      -223.5 ps     -155.9 ps
hold endpoints to repair   9,288         not reached   6,495
hold after repair          -84.2 ps      not reached   +4.6 ps
hold buffers               1,213, stop   not reached   2,700
=========================  ============  ============  ============

In ``cts4`` hold repair took the total from -141.5 ns to 0 with 2,700
buffers (3.1% of area) in 19 minutes. The last endpoint to close was a scan
input of the lookup state (``u_lookup/state[60][0]``), which stayed at
-113 ps for about 6,000 iterations. After legalisation the database reads::

    tns max -2.37
    worst slack max -2.37
    worst slack min 4.56

so one setup endpoint is left at -2.4 ps for global route repair. The whole
stage took 25 minutes.

Port registers were measured on the ``cts2`` tree before repair (own query:
latest arrival at the slow corner and earliest at the fast corner, against the
mean over the 10,534 flops on ``clk``, clock gates and macros left out). Every
group lies within the 62.5 ps window (5% of the period):

============  =========  ==================  ==================
ports         registers  slow (ps)           fast (ps)
============  =========  ==================  ==================
task_in       1,036      -36.6 to +40.3      -22.0 to +27.0
task_out      32         -5.3 to +25.9       -3.1 to +19.9
axi           314        -17.2 to +25.9      -9.3 to +19.9
rp0 to rp3    484        -24.6 to +38.6      -14.8 to +23.8
tex_in        272        +5.9 to +23.4       +9.8 to +19.9
tex_out       272        +27.2 to +30.7      +19.1 to +21.8
============  =========  ==================  ==================

Global route was started on the ``cts4`` database (stock layer adjustment of
0.25 from M2 to M7). Its congestion reports listed 30 overflowing gcells
after five extra iterations and one after ten, each over by one track, all
horizontal and at the mouths of the two tag RAM pairs on the south side of
the band (x 86 to 93 um and x 131 to 133 um, y 42 to 61 um), where the lookup
and reference count logic crowds around macros that block M1 to M4. Its end,
the timing repair at global route and the layout pictures were not reached
here.

Not done: detailed routing, GDS and the whole sign-off run. The runs were made in a work area of their own (build/flow2, with the same configuration), not through ``make flow-cts``. The
gated against ungated skew at the fast corner is the next work. Clocking the
macros from a branch of their own early in the tree, built as a buffered
spur rather than by loading an upper net, and letting the tree builder balance
on cells of one flavour (an LVT clock gate) should remove most of the hold
buffers.
