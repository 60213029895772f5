Ivrea-SRL specification
=======================

Ivrea-SRL is the shared-register loader of one GPU core. It takes tasks from the
tile scheduler, looks up the register state that each task needs, loads missing
state from memory over AXI into a banked register store, and issues a task once
its state is resident. Four execution-cluster read ports read the store through
a crossbar with per-bank arbitration. The 272-bit texture return bus crosses
the block in two fixed register stages. Configuration, status and event
counters sit behind an APB slave.

The block is one flat level in ASAP7 with 16 single-port bank RAMs
(``fakeram_256x64``) and 4 two-port tag RAMs (``fakeregfile_32x46``). The
first synthesis gave 66,346 standard cells, of which 51,231 are neither
inverters nor buffers. The core clock ``clk`` runs at 800 MHz and the APB
clock ``pclk`` at 100 MHz, asynchronous to it. Ports, the task word, the copy
command and the registers are defined in the interface specification, which
also gives the outcome of every collision seen at the ports.

Block structure
---------------

A task enters the 16-entry task queue and passes the three-stage lookup
pipeline. A hit on a resident state issues the task at once. A miss allocates
granules in the store, writes the tag and sends a load request to the load
engine (DMA), which fetches the state's load program and copies the state from
memory into the store. Tasks that wait for a load are held in an 8-entry wait
buffer and issue when the load ends. A free from the execution side returns one
reference on the entry that a task was issued with.

The cell counts below come from the first synthesis at 16 banks, with the
estimates of the plan beside them.

=====================  ==============================================  ==========  =======
unit                   function                                        cells       planned
=====================  ==============================================  ==========  =======
``srl_task_queue``     16-entry task FIFO (``srl_flop_fifo``)          3,296       2,000
``srl_lookup``         tag RAMs, lookup pipeline, issue decision,      36,374      22,000
                       entry states, wait buffer
                       (``srl_wait_buffer``), and the two units below
``srl_refcount``       128 counts of 8 bits, one-cycle                 8,513       4,000
                       read-modify-write
``srl_alloc``          256-bit occupancy map, run search               not given   12,000
                       (``srl_run_search``, 2,421 cells), last-use
                       stamps, recency tree (``srl_lru_tree``, 5,506
                       cells)
``srl_dma``            load FIFO, program fetch, copy commands, 32     8,547       8,000
                       reads outstanding, write beats
``srl_store``          port queues, bank arbitration, bank RAMs,       14,536      14,000
                       two-level read crossbar, write lanes
``srl_feedthrough``,   pass-through stages, APB slave (``pclk``),      3,613       4,600
``srl_apb``,           registers and counters (``clk``), reset
``srl_regs``           synchronisers
=====================  ==============================================  ==========  =======

The counts and the allocator are instantiated inside ``srl_lookup``, and both
the figure and the plan of ``srl_lookup`` include them. The synthesis report
does not give the allocator as a whole. About 10,400 of the inverters follow a
flip-flop, because the kit's flip-flop has an inverted output only, so the
count without inverters and buffers (51,231) is the one to compare with the
plan's 51,000. The block has 10,407 flip-flops. The counts, the recency tree
and the run search are larger than planned, and the task queue holds 1,024
bits of storage that the plan did not count. The hold buffers on the RAM
inputs are added in placement and come on top.

The other modules are ``srl_pair_decode``, ``srl_row_decode``,
``srl_request_queue``, ``srl_bank_arbiter``, ``srl_read_crossbar`` and
``srl_half_select`` in the store, and ``srl_program_buffer``,
``srl_read_tracker``, ``srl_burst_split`` and ``srl_overlap_check`` in the load
engine. SRAMs, clock gates and synchronisers are used only through the wrappers
``srl_bank_ram``, ``srl_tag_ram``, ``srl_clock_gate``, ``srl_sync`` and
``srl_reset_sync``.

``NUM_BANKS`` sets the store size. It is even, from 12 to 16. The whole design
was synthesised at 12, 14 and 16 banks and gave 66,449, 66,488 and 66,346
cells. Fewer banks remove arbitration and read-select logic, but a bank count
that is not a power of two needs a division by 12 or 14 in the bank and row
decode of every port and write lane, which costs about as much. ``NUM_BANKS``
is therefore 16, which gives the lowest count and the full store of 8,192
registers. Every figure below is for 16 banks.

Lookup and issue
----------------

The table has 32 sets of 4 ways (128 entries). The set index is
``state_ptr[4:0]`` and the tag is ``state_ptr[23:5]``. The entry index is
``{set, way}``. Each way of the table is one tag RAM, whose word holds the tag,
the base granule and ``granules_m1`` of the entry. The entry state, the
``current`` bit, the reference count and the last-use stamp of every entry are
kept in flip-flops, because the RAMs are not reset.

=====  ============================================================
stage  work
=====  ============================================================
L0     the next task's set is read from the four tag RAMs
L1     the four tags are compared with the task's tag
L2     hit or miss is decided, the count is updated, the task is
       issued, put into the wait buffer, or held
=====  ============================================================

The task for L0 comes from the queue head or from an input hold register. The
head is taken into the hold register when L0 cannot take it, so the queue's
``head_ready`` is a flip-flop output and does not depend on the L2 decision.
While the pipeline flows the hold register is bypassed and adds no cycle.

A hit is a tag match on an entry that is READY or LOADING and whose
``current`` bit is set.

* A hit on a READY entry increments the count and issues the task with the
  entry's base register (``base_granule * 32``).
* A hit on a LOADING entry increments the count and puts the task into the wait
  buffer. This is the reader stall on writes in flight, applied to tasks whose
  state is still loading.
* A miss takes a victim way in the set. The victim must have count zero and
  must not be LOADING. The lowest-numbered FREE way is taken first, otherwise the least recently
  used of the READY, FAILED or non-current ways. If the victim still holds
  granules, they are released. The miss then allocates a run of
  ``granules_m1 + 1`` granules, writes the tag, marks the entry LOADING with
  count 1 and ``current`` set, queues a load request and puts the task into the
  wait buffer.

Hits issue one task per cycle. A waiting task becomes issuable whenever its
entry is no longer LOADING, which is evaluated in every cycle, so a task that
enters the buffer in the cycle its load ends still issues. The wait buffer
issues the oldest issuable task. A task whose entry is still LOADING does not
hold back younger tasks whose loads have ended. Issuable waiting tasks go out
ahead of new hits, and a READY hit in L2 waits while any waiting task is
issuable. Tasks of one state still issue in arrival order, because loads end in
the order of their requests. A task whose entry failed to load issues with
``task_out_error`` set.

L2 holds its task back when:

* the wait buffer is full (for a LOADING hit or a miss),
* the load request register is occupied (for a miss), which is the case while
  the load FIFO is full,
* the set has no victim, the miss releases its victim in this cycle, or the
  victim release waits because the release engine commits in this cycle,
* no run of granules is free, or the run answer is not valid,
* the entry's count is 255 (for a hit),
* the issue skid register is occupied or a waiting task is issuable (for a
  READY hit).

The conditions use the fill levels at the start of the cycle, so a task that
leaves the wait buffer in the same cycle does not make room for L2. Each held
cycle is counted in STALL_COUNT. The issue register has a skid register behind
it, so ``task_out_ready`` does not reach the L2 decision.

A miss whose set has no FREE way first releases its victim. The victim becomes
FREE in one held cycle, and its granules reach the occupancy map one cycle
later. The miss then takes the FREE way with the run answer of the map as it
was before the release, so the victim's granules are not available to the
miss that releases them until the run search has swept the new map.

Bypasses
~~~~~~~~

The tag RAM returns the old word for a read on the edge that writes the same
set, and the L2 decision acts on a word read two cycles earlier. Three
mechanisms keep back-to-back tasks of one set consistent, and no task is sent
back to L0.

* The word that L2 writes (tag, base and size) is forwarded into the L1
  compare of the same cycle when L1 holds a task of the written set.
* A register holds the set, way and word of the last tag write. When the L1
  task's set and a way agree with it, L1 takes that way's word from the
  register in place of the RAM output. This corrects an L0 read made on the
  edge of the write.
* L2 reads the state flip-flops, the counts and the ``current`` bits again
  before it acts, so an entry that was reclaimed, released or that left
  LOADING after L1 is judged by its present state.

With these, tasks of one new state that arrive back to back cause exactly one
allocation and one load.

The tag RAM read port is shared with side reads, which fetch the extent of an
entry for the release engine and, after each change of ENTRY_SELECT, for
ENTRY_INFO. ENTRY_INFO keeps a copy of the selected entry's base and size. The
side read fills the copy after a change of ENTRY_SELECT, and every tag write of
L2 to the selected entry loads it again from the written word, so the copy
follows a new allocation of the entry without a write to ENTRY_SELECT. A side
read takes the port ahead of L0, and no new task enters L0 in that cycle. A task that waits in L1
while a side read replaces the RAM output reads its own set again before it
moves to L2.

Reference counts
~~~~~~~~~~~~~~~~

The count of an entry rises only in L2, on a hit or on the miss that allocates
it, and falls only by a free. A free is valid only if the count is non-zero at
the start of the cycle. Otherwise it is dropped and counted in
STRAY_FREE_COUNT. An increment and a valid free on one entry in one cycle leave
the count unchanged. An issue from the wait buffer does not change the count.
The read-modify-write of a count (select, 8-bit add or subtract, zero detect,
write enable) completes in one cycle, so a free is seen by the L2 decision of
the next cycle.

Entry states
~~~~~~~~~~~~

=========  ======================================================  ==========
state      meaning                                                 can hit
=========  ======================================================  ==========
FREE       holds no granules                                       no
LOADING    granules allocated, load in progress                    if current
READY      loaded                                                  if current
FAILED     load failed, granules held until the count is zero      no
=========  ======================================================  ==========

A load that ends turns LOADING into READY or FAILED. A FAILED entry, and a
READY entry whose ``current`` bit is clear, returns its granules and becomes
FREE once its count is zero. These releases go through the release engine
(see "Allocation and reclaim") and take at least three cycles from the cycle
in which the count is zero, longer while the engine is busy with other
entries. Until then the entry holds its granules, is counted in STATUS and
shown in ENTRY_INFO, and can be taken as a victim by a miss in its set, which then
releases it in L2.

Invalidate
~~~~~~~~~~

A write of 1 to CONTROL.INVALIDATE clears the ``current`` bit of every entry in
one cycle, the cycle in which the register write takes effect in the core.
Tasks that reach L2 in that cycle or later do not hit the old entries and load
their state again. A miss decided in L2 in that cycle allocates an entry whose
``current`` bit is set. Tasks already waiting or issued are not affected. A
LOADING entry finishes its load and its waiting tasks issue normally. Old entries
return their granules when their counts reach zero. This is the only way to
discard cached state without a reset.

Allocation and reclaim
----------------------

The occupancy map holds one bit per 32-register granule, 256 bits for 16 banks.
Granule ``g`` covers registers ``g * 32`` to ``g * 32 + 31``. With fewer banks
the granules at or beyond ``NUM_BANKS * 16`` are marked used at reset and never
change. An allocation sets the bits of its run at the end of the cycle of the
miss. A release clears them one cycle after it is committed, and until then
the granules look used.

The run search sweeps the map in 16 steps of 16 granules, one step per cycle,
and keeps for every run length from 1 to 16 the lowest free start found so
far. No run wraps past the top of the map. Every change of the map restarts
the sweep, and the answers are valid again 16 cycles later, so L2 reads a
ready answer but cannot allocate more than once in 17 cycles. A miss waits
while the answers are not valid.

Reclaim
~~~~~~~

When a FREE way exists but no run fits, L2 wants a reclaim. The candidate is
the least recently used entry in the whole table that is READY, current and at
count zero. Recency is counted in allocations. Every use of an entry (a hit or
its allocation) stamps it with the number of allocations made before it, in 6
bits. A sweep reads one entry's stamp per cycle and, in the next cycle, moves
it to exactly 16 allocations old if it is older than that, so such entries
count as equally old and no stamp ages past half its range. The move is left
out when the entry was used in the cycle of the read, since its stamp is then
new; a use in the cycle of the move takes precedence over it. Among equally old candidates the
lowest entry index is taken. The recency tree registers the eligible entries
and compares the stamps over two further register stages, so the candidate is
up to three cycles old.

The release engine returns the granules of one entry at a time. It takes an
entry in one cycle, reads the entry's base and size from its tag RAM in a side
read in the next, checks the entry's present state, count and ``current`` bit
in the same cycle, and commits in the third. FAILED and non-current entries
at count zero go first, and a reclaim is taken only when none of them is
waiting. A reclaim starts one cycle after L2 wants it and commits only if L2
has held the same miss since the cycle before, so no hit in L2 can meet it.
The check is dropped if L2 takes the entry as its victim in the check cycle.
The engine and the victim release of L2 share the map's release port. When
both want it in one cycle the engine commits, and the victim release of L2
waits one cycle.

A reclaim does not look at the task in L1. If that task matched the candidate,
its L2 check of the state flip-flops finds the entry FREE, so it misses and
loads its state again. Were the reclaim to wait for that task instead, the task
would wait for the miss ahead of it and the miss for the reclaim, and the
pipeline would deadlock. The outcome is the same as sending the L1 task back
to L0.

The granules in use always equal the sum of the extents of the entries that
are not FREE, including entries that wait for the release engine. STATUS
reports this sum, which follows the map within one cycle.

Load engine
-----------

L2 places a load request in a register at the end of the cycle of the miss,
and the request moves from there into an 8-entry FIFO inside ``srl_dma``. The
head of the FIFO is the load being run. A request carries the entry,
``program_ptr``, ``state_ptr``, the base granule and ``granules_m1``. Every
pending load keeps its missing task in the wait buffer, and a miss waits while
the request register is occupied, so the FIFO never overflows.

Loads run one at a time, in the order of the FIFO. A load first fetches its
program as one 16-beat INCR burst of 128-bit beats at byte address
``program_ptr * 256``, always on AXI ID 0. Beat ``i`` is copy command ``i``. A
command is decoded and checked in two cycles as soon as its beat has arrived,
so the first copy can start before the whole program is in. The commands run
in order until the first one with its last bit set, or after command 15. Each
copy reads ``length_m1 + 1`` beats from byte address
``state_ptr * 256 + src_offset`` (32-bit wrap) and writes them to registers
from ``base_granule * 32 + dest_offset``, four registers per beat. The command
format is given in the interface specification, "Copy commands".

A copy is split into INCR bursts of at most 16 beats that never cross a 4 KB
boundary. Each burst takes the lowest free AXI ID. Each of the 32 IDs carries
at most one outstanding burst, so at most 32 bursts are outstanding. A table
per ID holds the destination of its next beat, so beats of different IDs may
arrive interleaved. Every data beat (four registers, pairs ``p`` and ``p + 1``
with ``p`` even) passes through a 2-entry buffer to the store's write lane.
``axi_rready`` is the buffer's registered space flag, gated with the
synchronised reset. A beat whose ID has no outstanding burst is taken and
dropped.

A copy whose destination range meets the span from the lowest to the highest
register of earlier copies of the same load that still have reads outstanding
waits until those reads have landed. Overlapping copies therefore leave the
contents that program order gives, while disjoint copies overlap in flight.

A load fails on any of these:

* ``rresp`` other than OKAY on any beat of the program or of a copy,
* ``src_offset`` not a multiple of 16 bytes, or ``dest_offset`` not a multiple
  of 4,
* a copy whose destination runs beyond ``(granules_m1 + 1) * 32`` registers.

A failing command issues no read, and no later command of the load is issued.
A beat with an error response is not written. Beats of the same load that
return without error are written, so the contents of a failed state are
undefined.

A load ends when every read issued for it has returned its last beat and every
accepted write beat has been written into the banks. The engine waits for
three cycles with no read outstanding and no beat in its own registers, so
that the last beat has reached the store's queues, and then for the store's
``wr_idle``. Only then does it report the end with the entry and the error
flag, and only then does the entry leave LOADING. A failed load therefore
never releases granules that reads still in flight would write. LOAD_COUNT and
LOAD_ERROR_COUNT count the loads that ended and failed.

Register store and read crossbar
--------------------------------

Register ``a`` belongs to pair ``p = a[12:1]``, held in bank
``p % NUM_BANKS`` at row ``p / NUM_BANKS``. A read returns the aligned pair
``{reg[a | 1], reg[a & ~1]}``. Pairs at or beyond ``NUM_BANKS * 256`` read
zero and are counted, for all ports together, in RANGE_READ_COUNT.

Each read port has a 4-entry request queue next to the arbiter, and
``rpN_ready`` is registered from its fill level and gated with the
synchronised reset. In every cycle each bank is
granted to one of its five requesters (four ports and the write lane) in round
robin, so a requester waits at most four cycles for a bank. Requests of one
port are served in order and its responses return in request order. Read data
returns through a two-level crossbar. Each half of the store (banks 0 to 7 in
the west, 8 to 15 in the east, ``NUM_BANKS / 2`` each for fewer banks) selects
the granted bank for every port, and the port output register selects the
half.

====  ====================================================  ===================
edge  register                                              place
====  ====================================================  ===================
0     port input                                            between the east
                                                            edge and the arbiter
1     arbitration and request, driving the SRAM inputs      just east of the
                                                            control units
2     SRAM read                                             bank
3     half select                                           the half's part of
                                                            the band
4     port output, selecting the half                       east edge
====  ====================================================  ===================

Latency is counted from the edge that samples ``rpN_valid`` to the edge that
samples ``rpN_rvalid``, as for the two pass-through registers. Without a bank
conflict it is therefore 5 cycles for every port and every bank, against the
limit of 6. A bank request register in the pair channel is held in reserve for
placed timing and would make the latency 6 for every bank. Each conflict round
adds at most 4 cycles.

The write lane takes one beat at a time. It writes pair ``p`` to bank
``p % NUM_BANKS`` and pair ``p + 1`` to bank ``(p + 1) % NUM_BANKS`` in the
same row. Because ``NUM_BANKS`` is even, the two halves always go to one even
and one odd bank. Each half has its own 2-entry queue and competes for its
bank like a port, so the two halves may be written in different cycles. The
write lane is ready when both queues have room. ``wr_idle`` is high when no
accepted beat is left unwritten.

A read port decodes the bank before its input register, from the residues of
4-bit slices of the pair number so that no divider sits on the input path. The
row is decoded behind the queue, where it has until the end of arbitration.
The head of the queue is the port input register while no request waits
behind it. An out-of-range request takes no bank. It passes the pipeline with
a zero result and the usual latency.

Texture pass-through
--------------------

``tex_in`` is registered at the west end of the central band and again at the
east end, and leaves on ``tex_out`` exactly two cycles later. The bus has no
qualifier that the block can see, so its registers are neither reset nor
gated. The stage between them crosses about 210 um (see "Stage budgets").

Configuration and the APB crossing
----------------------------------

The registers and counters live in the ``clk`` domain (``srl_regs``). The APB
slave (``srl_apb``, ``pclk`` domain) passes one access at a time across a
four-phase handshake.

#. At the end of the setup phase the slave raises ``req`` with address, write
   data and direction, and holds them while ``req`` is high.
#. The core sees ``req`` through a two-flop synchroniser, performs the access
   in the next cycle and raises ``ack`` with the read data and error flag
   held.
#. The slave sees ``ack`` through its own two flip-flops, drops ``req`` and
   ends the access with ``apb_pready``.
#. The core sees ``req`` low and drops ``ack``. The slave starts no new
   request until its synchronised ``ack`` is low.

An access to an idle core therefore ends after three wait states. An access
that follows at once waits longer, until the previous acknowledge has fallen.
The held buses need no synchroniser, because the level that qualifies them
passes two flip-flops after they have settled. The core's read-data holding
register has no reset, so that an acknowledge already on its way to the slave
when the core is reset still returns the value read.

After a core reset the core takes a request only once it has seen ``req``
low. Its request synchroniser resets to a held request, so that its own reset
hides none. A request that the slave raised before the reset ended is
therefore never performed after it, and the holding register, which is loaded
only when the core takes a request, never changes while the slave may still
sample it: the slave samples it at the edge at which it drops ``req``, and the
core takes the next request only after seeing that fall through its two
flip-flops. A request still held 64 cycles after the reset is taken all the
same. At the minimum reset length the slave has dropped a held request long
before, so this serves only a core reset too short for the slave to see,
whose access would otherwise never end.

The slave also sees the core reset through two flip-flops of its own. While
that copy is high, every access ends at once with PSLVERR and read data 0,
including one that was waiting for ``ack`` when the reset began. The core
may still see a request dropped this way high when it leaves reset, and does
not take it. The slave raises a new request only while its synchronised
``ack`` is low, so an acknowledge raised before the reset is never taken for
the acknowledge of the next access. The copy falls two or
three ``pclk`` edges after ``rst``. The first access that is served normally
after a core reset is derived in the interface specification, "Resets". Neither of the slave's
synchronisers is reset, so after an APB reset the slave still sees an
acknowledge that the core holds high.

The slave's request fields (address, write data, direction) and its read-data
register are loaded through clock gates, at the start of an access and at its
response. The core's read-data holding register is gated in the same way and
loaded in the cycle of the access.

Every event reaches its counter through two register stages, one in the unit
that raises it and one in ``srl_regs``, which keeps the counters off the
lookup's paths. A counter therefore changes two cycles after the cycle of its
event.

Clocks and resets
-----------------

=========  ========  ============  ================================
clock      period    uncertainty   use
=========  ========  ============  ================================
``clk``    1.25 ns   40 ps setup   every unit except the APB slave
``pclk``   10 ns     300 ps setup  APB slave
=========  ========  ============  ================================

Hold uncertainty is 8 ps on both clocks. In the ``shift`` mode both clocks run
at 10 ns. The clocks are asynchronous to each other, and only the request and
acknowledge handshake, the core-reset copy and the reset pins cross between
them.

Both reset pins are active low and asynchronous. Each is synchronised in its
own domain by ``srl_reset_sync``, two flip-flops that sample the pin as data
and drive an active-high reset (``rst`` for ``clk``, ``prst`` for ``pclk``).
Every other register uses a synchronous reset from these, because no scan
flip-flop of the kit has an asynchronous reset. Registers behind a clock gate
see the reset because ``rst`` forces the gate's enable. The synchronised reset
asserts two edges after the pin falls and releases two edges after it rises.

A core reset alone clears the whole ``clk`` domain: queue, lookup, counts,
allocator map, DMA state and outstanding-read tracking, write lane, the request
queues of the read ports, the read pipeline (arbitration, SRAM read, half
select and output registers), registers and counters. SRAM contents are kept.
Read requests in the port queues or the read pipeline when the reset starts
are dropped and never return, like the frees of tasks issued before it. The
integration rules of the interface specification cover both. An APB reset alone clears the APB slave
only. The core finishes any access it had already received and completes the
handshake by itself. Either reset may be asserted alone or with the other, at
any time, in any order. The outcome of each reset at every point of an APB
access is given in the interface specification.

No port accepts a transfer while the logic behind it is in reset. The
registers behind ``task_in_ready``, ``rpN_ready``, ``axi_rready``,
``axi_arvalid``, ``rpN_rvalid`` and ``task_out_valid`` clear at the first edge on which ``rst`` is
high, one cycle too late for the first cycle of the reset. Each of these
outputs is therefore its register ANDed with the inverse of ``rst``, one gate
after the register, and is low in every cycle in which ``rst`` is high. The
store's ``wr_ready`` is masked in the same way. So no task is issued in any
cycle of a core reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The pin is sampled asynchronously, so the first edge after it falls may miss
it. A pin held low for ``N`` cycles of its clock is therefore seen low by at
least ``N - 1`` edges, and the synchronised reset is high for at least
``N - 1`` cycles.

The core reset must clear:

=======================================  ================================
what                                     time needed with ``rst`` high
=======================================  ================================
every ``clk`` register with a reset,     1 cycle
gated groups included
the core side of the handshake (``req``  1 cycle
synchroniser set to a held request,
``ack`` and the flag of a request seen
low cleared)
the APB slave's copy of the core reset   two ``pclk`` edges that sample
(two ``pclk`` flops), risen before the   ``rst`` high before ``rst_n``
first ``pclk`` edge after ``rst_n``      rises: more than two ``pclk``
rises                                    periods (20 ns) plus the flop's
                                         aperture
=======================================  ================================

The slave's copy sets the length. Without it a waiting access cannot end with
PSLVERR, and an access whose setup phase the first ``pclk`` edge after the
rise of ``rst_n`` samples must find the copy high, so that it ends with
PSLVERR without wait states and has no effect. The copy rises at the second
``pclk`` edge that samples ``rst`` high, so two such edges must come before
``rst_n`` rises. ``rst`` takes up to three ``clk`` edges (3.75 ns) to rise,
and two ``pclk`` edges need more than two ``pclk`` periods (20 ns) plus the
aperture, so ``rst_n`` must be low for at least **20 clk cycles** (25 ns).

With a shorter reset the copy can rise after that first edge, and an access
set up at it can be performed by the core and still end with PSLVERR. Below
10 cycles ``rst`` can be high for no more than one ``pclk`` period (10 ns),
which can fall between two ``pclk`` edges. The slave then misses the reset, and the core
performs a request that the slave holds 64 cycles after the reset ends, so
that the access ends normally.

The APB reset must clear the slave and leave the handshake idle, so that an
access in the first cycle after the reset starts its request at once:

========================================  ==================================
what                                      time needed with ``prst`` high
========================================  ==================================
every slave register (``req`` drops)      1 edge
the core sees ``req`` low (up to 3        less than 1 ``pclk`` period
``clk`` edges, two flops and the
aperture) and drops ``ack`` at the next
edge, 4 ``clk`` cycles (5 ns) in all
the slave's two ``ack`` flip-flops pass   2 edges
the low level
========================================  ==================================

The first edge of ``prst`` drops ``req``. ``ack`` is low 5 ns later, well
before the second edge, which samples it into the first flip-flop, and the
third edge passes it to the second. ``prst`` must be high for these 3 edges,
so ``presetn`` must be low for at least 3 + 1 = **4 pclk cycles** (40 ns).
A shorter APB reset that a ``pclk`` edge samples is still safe, because the
slave waits for ``ack`` to be low, but the first access after it then waits.

Clock tree
~~~~~~~~~~

Every register of ``clk`` is exactly one cell below a balanced tree: either a
clock gate or a leaf buffer. The flow builds the tree as follows.

* A root buffer at the die centre takes every load off the ``clk`` pin, which
  lies in the middle of the south edge.
* Each clock gate of the RTL is cloned once for every group of its registers
  that fits in 15 um (half-perimeter) and holds at most 16 registers. Each
  clone stands at the centre of its group, shares the gate's enable and test
  enable, and drives the group directly. Registers without a gate get a leaf
  buffer in groups of the same size.
* Gates and leaf buffers take the low Vt of the registers and clock buffers,
  and a size chosen from the group's register count for about 30 ps at SS, so
  that gated and free registers arrive together at every corner.
* Clock tree synthesis builds only the root nets (``clk_root`` and ``pclk``),
  with the gates and leaf buffers as its sinks, in leaves of at most six
  within 15 um, so that no tree is built below a gate. A sink that the builder
  leaves one level short gets one more buffer.
* Each SRAM clock pin gets a buffer of its own beside the pin, hung where the
  nearest last buffer of the tree is. The SRAMs are therefore clocked with the
  gates, one cell ahead of the registers, which leaves their 50 ps input hold
  time to the registers that feed them.
* Clock nets are routed on M4 and above without a non-default rule.

Its targets, judged at global route with ``scripts/clock_quality.tcl`` at SS,
TT and FF before detailed routing, and by the sign-off command afterwards:

===========================================  ===========  ===========
figure                                       SS           FF
===========================================  ===========  ===========
insertion delay at the registers (mean)      at most 400  at most 250
                                             ps           ps
port registers from their mean arrival       62.5 ps      62.5 ps
clock slew at any register clock pin         60 ps at TT  60 ps at TT
===========================================  ===========  ===========

An enable reaches every clone of its gate, so the clock-gating check of a
gate with a wide group of registers is a fan-out path, and a gate's clock
arrives one cell ahead of its registers.

Test
----

The block has full scan with mux-D flip-flops (SDFH), swapped in and stitched
by the project's own scripts after placement. There are nine chains: chains 0
to 7 on ``clk`` and chain 8 on ``pclk``, so no chain mixes clocks. The first
placement holds 10,335 scan flip-flops. A ``clk`` chain holds about 1,280 of
them, and the ``pclk`` chain holds the APB slave and its reset synchroniser,
about 90. Until the chains are stitched, ``scan_in`` is left unconnected and
``scan_out`` is tied to 0 in the RTL.

===========  ===========  ==========================================
mode         ``scan_en``  clocks
===========  ===========  ==========================================
``func``     0            ``clk`` 1.25 ns, ``pclk`` 10 ns
``shift``    1            both 10 ns (100 MHz)
===========  ===========  ==========================================

The tester holds ``scan_en`` at 1 while the chains shift. The constraints of
the ``shift`` mode do not hold it by case analysis but time it: its 5 ns
budget counts against each clock, its paths are bounded by one shift period
(10 ns, the budget included, clock latency ignored), and their hold is
checked against the clock of each load. The functional constraints hold it at 0.

Every register group of eight or more bits with a common load enable is
clocked through an ``srl_clock_gate`` instance, whose integrated clock gate
takes ``scan_en`` on its test enable, so every gated flip-flop shifts in the
``shift`` mode. Gates are coarse, one per register bank or entry. Single bits,
the pass-through stages and the SRAM clocks are not gated.

Floorplan
---------

The outline was first derived from the estimated cell count, as below, and
then sized again from the synthesised netlist.

The RTL is frozen at the revision of run ``route1`` (recorded in the runs
folder). Later RTL changes need a reason from a report, a review finding or a
failing test. The outline for every run from the freeze on is computed from
the netlist that this RTL synthesises to:

======================================  ===============================  ============
item                                    arithmetic                       value
======================================  ===============================  ============
standard cells, synthesised             Yosys area less the macros       8,396 um2
rows needed at 52%                      8,396 / 0.52                     16,146 um2
rows of the previous outline            4,002 sites by 532 rows          15,994 um2
rows still needed                       16,146 - 15,994                  152 um2
added width                             152 / 143.64 um of row height    1.06 um
core, rounded up to whole sites         4,022 x 0.054 by 532 x 0.27      217.188 x 143.64 um
die, with the 2.16 um margin            core + 2 x 2.16                  221.508 x 147.96 um
die area                                221.508 x 147.96                 32,774 um2
======================================  ===============================  ============

Width added to the core goes to the centre column, whose rows span the whole
core height, so the rows grow by 143.64 um2 for each micrometre. The height
stays at 532 rows (8k + 4, so that the macro rows keep their rails), and the
outline is 1.50 wide. The rows then hold 16,149 um2, a starting utilization of
52.0%. Run ``route1`` itself was made on the previous outline of 220.428 x
147.96 um (4,002 sites, 52.5%), computed from the same netlist before the tag
RAM channel was widened.

Area and outline
~~~~~~~~~~~~~~~~

=======================================  ===========================  ==========
item                                     arithmetic                   area (um2)
=======================================  ===========================  ==========
16 bank RAMs, 16.72 x 42.0 um            16 x 702.2                   11,236
4 tag RAMs, 6.08 x 16.8 um               4 x 102.1                    409
2 um halos                               16 x 250.9 + 4 x 107.5       4,444
standard cells, about 7,900 um2 at 52%   7,900 / 0.52                 15,200
core                                                                  31,300
=======================================  ===========================  ==========

A halo adds ``4 * (w + h) + 16`` um2 to a macro of ``w`` by ``h``. For a 3:2
rectangle the width is ``sqrt(31,300 * 1.5)`` = 217 um and the height 144 um.
Macros take 37% of the outline, and 51% with their halos. The cell area is
about 51,000 cells of 0.155 um2 on average, so at 52% every cell needs about
0.3 um2 of placement area.

The macros fix the outline as well. The banks sit in two rows of eight, flush
with the north and south edges. Each row is split into a west and an east
quadrant of two mirrored pairs, and in a pair the pin edges face a 10 um
channel.

* Width: four pairs of 16.72 + 10 + 16.72 = 43.44 um, 4 um of halos between
  the two pairs of each quadrant and a centre column of 35 um give
  4 x 43.44 + 2 x 4 + 35 = 217 um.
* Height: two rows of 42 um, their 2 um halos and a central band of 56 um give
  2 x 42 + 2 x 2 + 56 = 144 um.

The south row is placed unflipped and the north row mirrored about the
horizontal axis, so that the address, enable and clock pins (near one end of
each macro's pin edge) sit next to the band and the read data pins sit
farther out in the channel.

Regions
~~~~~~~

The space left for standard cells is the band (217 x 56 = 12,150 um2), the
north and south columns (2 x 31 x 44 = 2,730 um2 inside their halos) and the
pair channels (8 x 6 x 42 = 2,020 um2 inside their halos), less the tag RAMs
with their halos (840 um2). That is about 16,000 um2 for 15,200 um2 of
placement area, so every region is nearly full and the band is mostly control
logic. Each region is sized from its cells at about 0.3 um2 a cell.

===============================  ================================  =======  ==========
region                           holds                             cells    area (um2)
===============================  ================================  =======  ==========
band middle (about 140 um of     tag RAMs (two by two at the       28,000   8,400
its length) and south column     south edge of the band middle),
                                 queue, lookup, counts,
                                 allocator, APB
north side of the band's         DMA                               8,000    2,400
middle third and north column
band just east of the control    port queues, arbiter              4,000    1,200
units
band ends and pair channels      half selects, write-lane          10,600   3,200
                                 registers, port registers at the
                                 east end, pass-through stages at
                                 both ends
===============================  ================================  =======  ==========

The control units face the task link and APB pins on the south edge, and the
DMA faces the AXI pins on the north edge. A pair channel holds the hold
buffers of the RAMs' inputs and the write-lane registers of both of its banks,
and the reserve bank request register if it is needed.

Farthest-bank path
~~~~~~~~~~~~~~~~~~

The arbiter sits about 188 um from the west edge, in the band just east of the
control units. The farthest bank is the outer bank of the west quadrant, whose
channel lies about 22 um from the west edge. The request path therefore runs
about 166 um along the band and about 15 um into the channel, about 180 um in
all. The read data of the west half is selected in the west part of the band,
within about 50 um of every west bank, and the half-select register is then
about 170 um from the port output registers at the east edge. Apart from the
pass-through, no stage crosses more than about 180 um.

Wires at the cuts
~~~~~~~~~~~~~~~~~

At either cut beside the centre column these horizontal wires pass:

=====================================================  =====
signals                                                wires
=====================================================  =====
pass-through bus                                       272
read data of one half, 4 ports x 64                    256
bank requests of one half, 8 x (row 8, enable, write)  80
bank grants of one half, 8 x 3                         24
write lane (128 data, row, valids)                     140
total                                                  about 770
=====================================================  =====

The band offers 56 / 0.048 = 1,166 horizontal tracks on M4 and
56 / 0.064 = 875 on M6, 2,041 in all. Taking about two thirds of them for
through wires after the power straps and the band's own connections leaves
about 1,390 tracks, so the cut is filled to about 55%. A flat crossbar would
need about 1,000 wires at the cut.

Pins and layers
~~~~~~~~~~~~~~~

=====  ==============================================  =====  ======
edge   ports                                           pins   layers
=====  ==============================================  =====  ======
west   ``tex_in``                                      272    M4, M6
east   ``rp0_*`` to ``rp3_*`` (4 x 80), ``tex_out``    592    M4, M6
north  ``axi_*``                                       190    M5, M7
south  task link, free, APB, clocks, resets, scan      213    M5, M7
=====  ==============================================  =====  ======

The east and west pins sit within the band's height. At every second track
the band's 56 um holds 583 pins on M4 and 437 on M6, 1,020 places for 592
pins. The north and south pins sit in the centre column's 35 um, which holds
364 pins on M5 and 273 on M7 at every second track.

On the east edge ``rp0_*`` and ``rp1_*`` take the top third of the band,
``tex_out`` the middle third and ``rp2_*`` and ``rp3_*`` the bottom third, so
that each read port's pins lie near its own output registers. On the south
edge the APB and scan pins take the west part of the centre column, the clocks
and resets its middle, under the clock trunk, and the task link its east part.
The pin placer orders the pins within each of these regions, and the abstract
view records the result.

Signals are routed on M1 to M7. M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps, and M8 and
M9 straps. The RAMs have their own grids, which join their M4 supply pins
through M5. Sign-off feeds each rail at assumed bumps on the M9 straps, one per
rail in every 50 x 50 um, which gives about 12 bumps per rail on the outline.

Static drop must stay within 3% of the supply on each rail, 21 mV at the
typical supply of 0.7 V. The grid is sized for an average of about
1.1 W/mm2, about 34 mW on 0.0313 mm2. Of this the macros take
16 x 1.2 + 4 x 0.3 = 20.4 mW. At 0.7 V the block draws about 49 mA per rail,
about 4 mA per bump. The 21 mV are allotted as follows when the straps are
sized:

=====================================  ==========
part of the grid                       allotment
=====================================  ==========
M8 and M9 straps from the bumps        4 mV
M5 and M6 straps and the macro grids   7 mV
M1 and M2 rails and their via stacks   10 mV
=====================================  ==========

The cell power is taken from the workload run on the routed netlist, so the
drop is known only from the first routed run. The macro powers are assumed
values, and the drop is an estimate until then.

Timing targets
--------------

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners, in both modes, with extracted parasitics and 5% on-chip
variation on cells and nets. The SRAMs have a typical view only. Their
instances are derated by 10%, which makes the clock to output 240 ps and the
setup and hold 55 ps, and figures that rest on these views are estimates.
SLVT cells make up at most 32% of all cells.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Ports are driven
by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

==========================  ===========  =======================================
ports                       budget       left inside the block (period less
                            (in, out)    budget and uncertainty)
==========================  ===========  =======================================
``task_*``                  440 ps       770 ps
``axi_*``                   600 ps       610 ps
``rp*``                     560 ps       650 ps
``tex_*``                   625 ps       585 ps
``apb_*``                   5 ns         4.7 ns
``scan_in``, ``scan_out``   5 ns         4.7 ns
(``shift``)
``scan_en`` (``shift``)     5 ns         5 ns, the bound of its paths
                                         (10 ns) less the budget
==========================  ===========  =======================================

Every output leaves from a register, through at most the reset mask of
``task_in_ready``, ``rpN_ready``, ``axi_rready``, ``axi_arvalid``,
``rpN_rvalid`` and ``task_out_valid`` (see "Clocks and resets"). Inputs reach their first register
through little logic. The longest such paths are the read-port bank decode
ahead of the port input register and the free, whose entry decode, 8-bit
decrement and zero test complete in the cycle the free arrives. Port registers
at all four edges must lie within the port-skew window of 5% of the period
(62.5 ps) of the mean clock arrival at every corner. The sign-off command
measures this skew on the routed design.

Stage budgets
~~~~~~~~~~~~~

The long stages are estimated at the slow corner with 60 ps clock to output
and 30 ps setup for a flip-flop and 1.1 ps/um for buffered wire on M4 to M7,
with the 5% derate applied and the 40 ps setup uncertainty added.

===================================  ========  ========  =========
stage                                distance  estimate  slack
===================================  ========  ========  =========
arbitration register to the          180 um    400 ps    850 ps
farthest bank (request, address,
data, hold buffer, SRAM setup)
SRAM read to the west half select    50 um     460 ps    790 ps
(SRAM output, 8:1 bank select)
half select to the port output       170 um    360 ps    890 ps
register (2:1 half select)
pass-through stage 1 to stage 2      210 um    400 ps    850 ps
lookup L1 compare to L2 decision               900 ps    350 ps
===================================  ========  ========  =========

The read path closes with a wide margin, which is why the reserve bank request
register is not planned. The lookup decision is the tightest stage, because
the compare, the count read-modify-write and the allocator's answer all feed
the issue decision in one cycle.

The first placement, with setup repair before legalisation, reached a worst
slack of -7.7 ps and a total negative slack of -19 ps at the slow corner in
``func``, at 65% utilization of the rows. These figures come before clock tree
synthesis and routing, and paths through the SRAMs rest on their typical view,
so they are estimates.

Crossings
~~~~~~~~~

Every path between ``clk`` and ``pclk`` starts at a register and ends at a
synchroniser or at a register that a synchronised level qualifies. Each keeps
a bound of 1.25 ns (one core period) with ``set_max_delay
-ignore_clock_latency`` and has its hold check removed, so that the held buses
settle before the qualifying level has passed its two flip-flops. The reset
pins end at the reset synchronisers and keep the same bound.

The clock tree is described under "Clock tree".

Verification plan
-----------------

The testbench is self-checking, is written from this specification and the
interface specification, and checks the block against the transaction-level
reference model (``srl_ref_model``) in its scoreboard. It reaches the block at
its ports only. Its runs are:

==========================  ========================================================
run                         what it covers
==========================  ========================================================
``+test=workload``          sustained hits offered every cycle, back-to-back issue
                            of one entry against frees, then mixed traffic with
                            reads on every port, giving the activity for power
``+test=latency``           every port to every bank without conflicts, and four
                            ports on four banks in one cycle
``+test=lookup_hazards``    three tasks of a new state back to back in a full set
                            and a second state behind them, a set with no victim,
                            alternating new states with the issue side stalled, a
                            hit swept from 16 cycles before to 4 cycles after the
                            end of its load, a stray free swept across a hit, a
                            free against wait-buffer issues, a hit at count 255,
                            a free that reaches a loading entry, invalidate with
                            tasks issued, waiting and in flight, reclaims against
                            a hit on their candidate 0 to 8 cycles later
``+test=load_errors``       SLVERR on the program and on a copy, a misaligned
                            source and destination, a copy outside its allocation,
                            an error while a copy is held and while it is still
                            issuing, each with three tasks waiting and followed by
                            a miss in the same set, and a failing load with slow
                            reads whose run is loaded again
``+test=load_pressure``     twelve misses to new states against slow memory, one
                            program for several states, overlapping copies whose
                            first copy is slow, 32 bursts outstanding, interleaved
                            beats with address and data back-pressure
``+test=reset_core``        every counter 0 after the first reset, core resets at
                            the minimum length in mid-traffic, a task, a read on
                            every port and an APB read in the first cycle after
                            each, APB accesses during a long core reset, a core
                            reset at every cycle of an APB read and of an APB
                            write, and a core reset begun 0 to 16 cycles before a
                            good and a failing load's task would issue, after
                            each of which every counter must read 0
``+test=reset_apb``         an APB reset at every cycle of a read and of a write
                            with the core busy, and an access held on the bus
                            through the APB reset
``+test=reset_both``        both resets, alone and together, from random traffic
                            at their minimum lengths, and both at every ``pclk``
                            cycle of an APB read
``+test=apb_regs``          every register, unmapped and unaligned offsets, every
                            counter moving and clearing, a read and a clear while
                            a counter counts every cycle, STALL_COUNT, ENTRY_INFO
                            and STATUS during a load, invalidate
``+test=conflicts``         every port on one bank and on one pair in one cycle,
                            streams into one bank, the write lane against reads of
                            every bank, stray frees
``+test=random +seed=1``    random tasks, frees, reads, APB reads and invalidates
                            against the reference model, with failing states and
                            states that share a program
``+test=random +seed=2``    the same with another seed
==========================  ========================================================

Resets of the minimum length are driven one edge short, as when the first edge
misses the fall of the pin. A monitor checks in every cycle of a core reset,
from the second edge after the synchronised reset rises, that no port takes or
presents a transfer. The load FIFO is inside the block and is not observed.
Its bound is covered by the misses of ``+test=load_pressure``, which must all
issue. The granules in use (STATUS) are compared with the live extents of the
reference model at the end of every case. No out-of-range read can be made
with 16 banks, so the range-read path is not exercised.

The testbench prints these figures, which are judged against the
specification's limits:

====================================  =============================  ==========  ========
figure                                run                            limit       measured
====================================  =============================  ==========  ========
``FIGURE hit_issue_rate``             workload                       1.0         1.0
``FIGURE read_latency_max_cycles``    latency, every port and bank,  at most 6   5
                                      also printed as a table
``FIGURE passthrough_cycles``         workload, latency              exactly 2   2
``FIGURE refcount_update_cycles``     workload, lookup_hazards       at most 1   1
====================================  =============================  ==========  ========

Results
~~~~~~~

``make function`` (``signoff run --only lock,design,bench,coverage,mutants``)
has been run on the RTL and bench of this revision (run ``fn10``). The bench
check passes with all 16 of its items, every one of the 12 runs above
included. Coverage passes with 99.5% of lines (804 of 808) and 98.8% of
branches (343 of 347) against a limit of 90%. The mutant check passes with
30 of 30 mutants caught, and 18 of 20 in control logic; the two survivors lie
in the allocator's clamp of an old recency stamp. The sign-off command's
gatesim check, which repeats the runs on the synthesised and the final
netlist, passes with the runs of this revision on the netlists of run
``rel11`` (run ``gatesim11``: 24 of 24 items, each run from three random
starts and from all ones).

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol at the smallest size at which requests
collide: one set of two ways, three states (one of them two granules long),
three granules, three tasks, a wait buffer and a load FIFO of two each, and
counts up to 2. ``make model`` runs them, and they pass. Their sizes, results
and counterexamples are given in the protocol models document.

* ``task_protocol.m`` models the messages between the scheduler, the lookup,
  the load engine and the execution side (task, hit, miss, reclaim, wait,
  issue, free, load start, write, end and failure, invalidate). A message that
  a state does not expect is an error.
* ``lookup_pipeline.m`` models L0, L1 and L2 cycle by cycle with the tag RAM,
  the entry flops, the counts, the occupancy map, the wait buffer and the load
  FIFO, and with only the stalls and bypasses stated above. It runs once in
  the form of the plan (an L0 replay and an L1 replay) and once in the form of
  the RTL (the copy of the last tag write, no L1 replay, the victim release
  cycle, and the release engine in its three stages with the release port
  ahead of the victim release).

Both check that a granule belongs to at most one live entry and to exactly its
own, that a count equals the tasks holding the entry, that a running task
keeps its registers, that one state has at most one current live entry, and
that every accepted task issues and is freed. The pipeline model also checks
that the tag RAM agrees with the entry flops.

The rules leave some points open, and the models and the RTL take these
choices:

* The wait buffer issues the oldest issuable task. A task whose entry is still
  LOADING does not hold back younger ones.
* The stall conditions of L2 use the fill levels at the start of the cycle.
* An invalidate counts for the L2 decision of the same cycle, and the entry
  that L2 allocates in that cycle keeps ``current`` set.
* The run answer is taken from the map before a victim's release, so the miss
  that releases a victim cannot use its granules in the same search.
* The word forwarded from L2 to L1 is the whole tag word (tag, base, size).

Every counterexample of the models is to become a directed test, and the
protocol models document lists them. Two are not yet in the testbench in the
form given there: two tasks of one new state with gaps of 0 to 3 cycles (only
back-to-back tasks and alternating states are sent), and a miss to a failed
state decided 1 to 4 cycles after the last free of its entry, in a set whose
other ways are READY at count zero or LOADING.

The models leave out the AXI IDs, bursts and copy commands (a load writes its
granules one at a time, in any order), the read ports, the APB crossing and
the resets. Recency is reduced to the least recently used of the two ways, the
run answer is invalid for one cycle after a change of the map rather than 16,
and the side reads of the tag RAM are not modelled.

Own checks
~~~~~~~~~~

The sign-off command measures the skew at port registers with its own clock
check on the routed design, so the project has no script for it. The
project's own scripts cover what the command does not measure.

=================================  ==============================================
script                             check
=================================  ==============================================
``scripts/scan_shift.sh``          a shift simulation through every chain of the
                                   placed database or a netlist
``scripts/reset_xcheck.sh``        a four-state simulation in Icarus, of the RTL
                                   and of the synthesised netlist, in which no
                                   control output may be unknown after reset
``scripts/vt_share.py``            the SLVT share, at most 32% of the standard
                                   cells
``scripts/check_floorplan.tcl``    outline and aspect, starting and placed
                                   utilization, macro rows, mirroring and halos,
                                   pin sides and layers, routing layers, scan
                                   chains and their clocks
=================================  ==============================================

The floorplan check measures the utilization of all rows together, not of each
region. The first placement has 65% utilization of the rows.
