First synthesis and the bank count
==================================

Run ``synth-banks`` synthesised the whole design three times from the same
sources (commit 16dbc88), once for each even bank count that the
specification allows, with the flow's synthesis settings (Yosys with the
slang front end, hierarchical, no ABC adder map, LVT, RVT and SLVT cells, the
slow corner). Only ``NUM_BANKS`` changed between the three runs.

=========  ======  =====================  ======
NUM_BANKS  cells   without INV and BUF    flops
=========  ======  =====================  ======
12         66,449  51,848                 10,171
14         66,488  51,620                 10,331
16         66,346  51,231                 10,407
=========  ======  =====================  ======

The count hardly moves with the bank count. Fewer banks remove arbitration
and read-select logic, but a bank count that is not a power of two needs a
bank and row decode (a division by 12 or 14) at every port and write lane,
which costs about as much again. ``NUM_BANKS`` therefore stays at 16, which
gives the lowest count and the full store of 8,192 registers.

The planned size was about 50,000 cells before buffers. The design has
66,346. About 10,400 of the inverters come from the kit's flip-flop, whose
only output is inverted (DFFHQN), so one inverter follows almost every
register. Without inverters and buffers the count is 51,231, close to the
plan. By unit (16 banks):

======================================  ======  ======
unit                                    cells   plan
======================================  ======  ======
lookup with counts and allocator        36,374  22,000
store and crossbar                      14,536  14,000
load engine                             8,547   8,000
task queue                              3,296   2,000
registers and APB slave, resets,        3,613   4,600
pass-through
======================================  ======  ======

The lookup is over its estimate. The reference counts (8,513 cells for 128
eight-bit counters with a one-cycle update from two sides), the recency tree
(5,506) and the run search (2,421) are each larger than the plan assumed. The
task queue holds 1,024 bits of storage, which the plan's figure did not
cover. No function was removed or added to reach a size.
