Ivrea-SRL interface
===================

This is what is seen at the ports and registers of ``ivrea_srl``. All ports
except the APB slave are in the ``clk`` domain. Every valid/ready pair
transfers in a cycle in which both are high at the rising edge of its clock,
and a source holds its payload stable while valid is high and ready is low.
The behaviour inside the block is described in the Ivrea-SRL specification.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ==============================================
port             dir   width  function
===============  ====  =====  ==============================================
``clk``          in    1      core clock, 1.25 ns
``rst_n``        in    1      core reset, active low, asynchronous
``pclk``         in    1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``      in    1      APB reset, active low, asynchronous
``scan_en``      in    1      0 in the ``func`` mode, 1 in ``shift``
``scan_in``      in    9      chain inputs, chains 0 to 7 on ``clk``, chain
                              8 on ``pclk``
``scan_out``     out   9      chain outputs, same chains
===============  ====  =====  ==============================================

Task link
~~~~~~~~~

===================  ====  =====  ===========================================
port                 dir   width  function
===================  ====  =====  ===========================================
``task_in_valid``    in    1      a task is offered
``task_in_ready``    out   1      the task queue has room
``task_in_data``     in    64     task word
``task_out_valid``   out   1      a task is issued
``task_out_ready``   in    1      the issue is taken
``task_out_id``      out   12     ``task_id`` of the task word
``task_out_base``    out   13     first register of the task's state
``task_out_entry``   out   7      table entry, ``{set, way}``, to be freed
``task_out_error``   out   1      the state failed to load
``task_free_valid``  in    1      a free, taken in every cycle
``task_free_entry``  in    7      entry to be freed
===================  ====  =====  ===========================================

=========  ===============  =======================================================
bits       field            meaning
=========  ===============  =======================================================
[63:52]    ``task_id``      returned on ``task_out_id``
[51:48]    ``granules_m1``  size of the state in 32-register granules, less 1
[47:24]    ``program_ptr``  load program address in 256-byte units
[23:0]     ``state_ptr``    state address in 256-byte units, the lookup key
=========  ===============  =======================================================

``state_ptr[4:0]`` selects the set and ``state_ptr[23:5]`` is the tag.
``task_out_base`` is ``base_granule * 32``. A free carries the
``task_out_entry`` of an issued task and has no ready.

AXI read master
~~~~~~~~~~~~~~~

==================  ====  =====  ============================================
port                dir   width  function
==================  ====  =====  ============================================
``axi_arvalid``     out   1      read address valid
``axi_arready``     in    1      read address ready
``axi_araddr``      out   32     byte address
``axi_arid``        out   5      ID, 0 to 31
``axi_arlen``       out   8      beats less 1, at most 15
``axi_arsize``      out   3      always ``3'b100`` (16 bytes)
``axi_arburst``     out   2      always ``2'b01`` (INCR)
``axi_rvalid``      in    1      read data valid
``axi_rready``      out   1      read data ready
``axi_rdata``       in    128    read data
``axi_rid``         in    5      ID of the beat
``axi_rresp``       in    2      response, OKAY is ``2'b00``
``axi_rlast``       in    1      last beat of a burst
==================  ====  =====  ============================================

Read ports (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ================================================
port             dir   width  function
===============  ====  =====  ================================================
``rpN_valid``    in    1      read request
``rpN_ready``    out   1      the port's request queue has room
``rpN_addr``     in    13     register number
``rpN_rvalid``   out   1      read data valid, no back-pressure
``rpN_rdata``    out   64     ``{reg[a | 1], reg[a & ~1]}``
===============  ====  =====  ================================================

Texture pass-through
~~~~~~~~~~~~~~~~~~~~

============  ====  =====  ==================================================
port          dir   width  function
============  ====  =====  ==================================================
``tex_in``    in    272    texture return bus from the west
``tex_out``   out   272    ``tex_in`` delayed by exactly two ``clk`` cycles
============  ====  =====  ==================================================

APB slave
~~~~~~~~~

=================  ====  =====  ==============================================
port               dir   width  function
=================  ====  =====  ==============================================
``apb_psel``       in    1      APB3 select
``apb_penable``    in    1      access phase
``apb_pwrite``     in    1      write
``apb_paddr``      in    12     byte address, word aligned
``apb_pwdata``     in    32     write data
``apb_prdata``     out   32     read data, valid with ``apb_pready``
``apb_pready``     out   1      access ends
``apb_pslverr``    out   1      access failed, valid with ``apb_pready``
=================  ====  =====  ==============================================

Task link
---------

A task is taken when ``task_in_valid`` and ``task_in_ready`` are high.
``task_in_ready`` comes from a register through the reset mask (see "Resets").
It is low in reset and when the 16-entry queue is full.

Tasks are looked up in arrival order, and a task whose state is resident
issues in the order it arrived relative to other hits. Tasks whose loads have
ended leave the wait buffer ahead of new hits, oldest first, and a waiting
task whose load has not ended does not hold back younger ones. Tasks of one
state issue in arrival order, but the issue order is not the arrival order in
general.

Sustained hits issue one task per cycle while ``task_out_ready`` is high. A
task issued with ``task_out_error`` set carries the entry and base of a state
whose contents are undefined, and it must still be freed.

Every issued task takes one reference on ``task_out_entry``, and the execution
side returns it with exactly one free of that entry. A free changes the count
at the end of the cycle in which ``task_free_valid`` is high, so the lookup
decision of the next cycle sees the new count.

Copy commands
-------------

A load program is 16 commands of 128 bits at byte address
``program_ptr * 256``, fetched as one 16-beat burst. Beat ``i`` is command
``i``.

==========  ===============  =================================================
bits        field            meaning
==========  ===============  =================================================
[31:0]      ``src_offset``   byte offset from ``state_ptr * 256``, a multiple
                             of 16
[44:32]     ``dest_offset``  register offset from the state's first register,
                             a multiple of 4
[55:48]     ``length_m1``    beats less 1 (1 to 256 beats of 4 registers)
[63]        ``last``         last command of the program
others                       ignored
==========  ===============  =================================================

Beat ``i`` of a copy is read from byte address
``state_ptr * 256 + src_offset + 16 * i``, modulo 2\ :sup:`32`, and written to
the four registers from ``base_granule * 32 + dest_offset + 4 * i``. Register
``k`` of the four takes ``rdata[32 * k + 31 : 32 * k]``. The program ends at
the first command with ``last`` set, or after command 15.

A load fails, and no further command of it is issued, when

* a beat of the program or of a copy returns ``rresp`` other than OKAY,
* a command has ``src_offset[3:0]`` or ``dest_offset[1:0]`` non-zero,
* ``dest_offset + 4 * (length_m1 + 1)`` exceeds ``(granules_m1 + 1) * 32``.

A failing command issues no read. A load ends, with or without an error, only
when every read issued for it has returned its last beat and every beat taken
has been written into the store.

AXI use
-------

Only the read channels are used. Every burst is INCR with 16-byte beats, has
at most 16 beats and never crosses a 4 KB boundary. The program fetch is one
burst of 16 beats. A copy goes out in address order, in bursts of 16 beats
except where the copy ends or a 4 KB boundary comes first.
Each ID carries at most one outstanding burst, so at most 32 bursts are
outstanding. The program fetch uses ID 0, and each data burst takes the
lowest free ID. An ID is free again once the last beat of its burst has left
the beat buffer. Beats of different IDs may be
interleaved, and the beats of one ID must arrive in order with ``axi_rlast``
on the last. ``axi_rready`` is low in reset and while the engine's two-entry
beat buffer is full, which happens when the store's write lane holds back.
``axi_arvalid`` is low in reset. The interconnect shares ``rst_n``,
so reads outstanding at a core reset are dropped on both sides.

Read ports
----------

A request is taken when ``rpN_valid`` and ``rpN_ready`` are high.
``rpN_ready`` comes from a register driven from the fill level of the port's
4-entry queue, through the reset mask. It is low in reset. A port takes one request per cycle while
it is ready.

Every request returns exactly one ``rpN_rvalid`` cycle with ``rpN_rdata``, in
request order, and there is no back-pressure. Register ``a`` returns
``{reg[a | 1], reg[a & ~1]}``. Without a bank conflict the data is sampled 5
cycles after the request: a request sampled at edge ``t`` returns
``rpN_rvalid`` sampled at edge ``t + 5``, for every port and every bank. Each
conflict round on a bank adds at most 4 cycles. ``rpN_rvalid`` is low in
reset.

Register ``a`` lives in bank ``(a >> 1) % NUM_BANKS``, at row
``(a >> 1) / NUM_BANKS``. Registers at or beyond ``NUM_BANKS * 512`` return
zero with the usual latency and are counted in RANGE_READ_COUNT. With 16 banks
every register number is in range.

Registers
---------

Registers are 32 bits at word-aligned byte offsets. An access to an idle core
ends after three wait states (``apb_pready`` is sampled high in the fourth
cycle of the access phase). One idle ``pclk`` cycle after the previous access
is enough. An access that follows at once waits longer, until
the previous access's acknowledge has fallen. ``apb_prdata`` is 0 for writes
and for failed accesses. Outside an APB reset it changes only in the cycle in
which ``apb_pready`` rises, and it holds the last response between accesses.

==========  ====================  ==========  =================================================
offset      name                  access      content
==========  ====================  ==========  =================================================
``0x000``   ID                    RO          ``32'h5352_4C01``
``0x004``   CONFIG                RO          [4:0] ``NUM_BANKS``, [15:8] entries less 1
                                              (127), [23:16] wait buffer depth (8)
``0x008``   CONTROL               WO          [0] INVALIDATE, write 1 to invalidate every
                                              entry, reads 0
``0x00C``   STATUS                RO          [8:0] granules held by entries, [16] DMA busy,
                                              [24:20] wait buffer fill
``0x010``   ENTRY_SELECT          RW          [6:0] entry shown in ENTRY_INFO
``0x014``   ENTRY_INFO            RO          [7:0] count, [9:8] state (0 FREE, 1 LOADING,
                                              2 READY, 3 FAILED), [10] current,
                                              undefined for a FREE entry,
                                              [23:16] base granule, [27:24] ``granules_m1``,
                                              both 0 for a FREE entry
``0x020``   HIT_COUNT             RO, W clr   hits in L2, on READY or LOADING entries
``0x024``   MISS_COUNT            RO, W clr   misses that allocated an entry
``0x028``   ISSUE_COUNT           RO, W clr   tasks issued, with or without error
``0x02C``   FREE_COUNT            RO, W clr   valid frees
``0x030``   STRAY_FREE_COUNT      RO, W clr   dropped frees
``0x034``   LOAD_COUNT            RO, W clr   loads ended
``0x038``   LOAD_ERROR_COUNT      RO, W clr   loads failed
``0x03C``   RANGE_READ_COUNT      RO, W clr   out-of-range reads of all ports
``0x040``   STALL_COUNT           RO, W clr   cycles in which L2 held a task back
==========  ====================  ==========  =================================================

With 16 banks CONFIG reads ``32'h0008_7F10``. ENTRY_INFO always shows the
present extent of the selected entry. When that entry is allocated again, the
new base and size appear without a new write to ENTRY_SELECT.

STATUS counts the granules of every entry that is not FREE, including a FAILED
or invalidated entry at count zero that waits for its release, which takes at
least three cycles. It does not count the granules beyond the store that fewer
banks leave unused. DMA busy is high while a load runs or waits in the load
FIFO.

The counters are 32 bits and wrap. A write of any value to a counter clears
it. A counter changes two cycles after the cycle of its event. RANGE_READ_COUNT
can rise by up to 4 in one cycle.

Reads of unused bits and of CONTROL return 0. A write to ID, CONFIG, STATUS or
ENTRY_INFO is ignored and ends without error. An access to any other offset,
or with ``apb_paddr[1:0]`` not zero, has no effect and ends with PSLVERR.

Collisions and their outcome
----------------------------

Task path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - An L2 increment and a valid free on one entry in one cycle.
     - The count is unchanged.
   * - A free to an entry whose count is zero at the start of the cycle (a
       stray free).
     - The free is dropped and counted in STRAY_FREE_COUNT. A hit on the entry
       in the same cycle still raises the count to 1.
   * - An issue from the wait buffer and a free on one entry in one cycle.
     - The free lowers the count. The issue does not change it.
   * - A hit on a LOADING entry in the cycles around the end of its load.
     - The task issues exactly once, after the load has ended, with
       ``task_out_error`` set if the load failed.
   * - A hit on the reclaim candidate in L2 before the reclaim commits.
     - The count is no longer zero, so the reclaim is dropped and the
       allocator picks again.
   * - A free and a reclaim of one entry in one cycle.
     - A reclaimed entry has count zero, so the free is stray and is dropped.
   * - A miss waits for a run, and the task in L1 matches the reclaim
       candidate.
     - The reclaim proceeds. The task in L1 finds the entry FREE in L2,
       misses and loads its state again.
   * - Back-to-back tasks of one new state.
     - One allocation and one load. Every task waits for that load.
   * - A task whose entry has count 255.
     - L2 holds the task until a free lowers the count.
   * - A free for an entry that is LOADING.
     - The free is valid if the count is non-zero, and the entry stays LOADING.
       Correct use never sends one, because no task of the entry has issued.
   * - ``task_out_ready`` low with a task issued.
     - The issue register holds the task, and L2 and the wait buffer hold
       theirs.
   * - A miss in a set whose FAILED or invalidated entry has reached count
       zero but is not yet released.
     - The entry may be taken as the victim. The miss releases it in L2, and
       the pending release of the entry is dropped.

Invalidate
~~~~~~~~~~

INVALIDATE takes effect in one core cycle, before the APB write ends with
``apb_pready``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - tasks
     - outcome
   * - In the queue, or entering the block after the write has ended.
     - They miss old entries and load their state again.
   * - In L0 or L1 while the write is in flight.
     - Hit or miss, free order. A task that reaches L2 in the cycle of the
       invalidate or later misses.
   * - Waiting for a load.
     - Unaffected. The load finishes and they issue normally.
   * - Issued.
     - Unaffected. Their frees are valid, and old entries return their granules
       at count zero.
   * - A miss in L2 in the cycle of the invalidate.
     - The entry it allocates is current.

Integration rules
~~~~~~~~~~~~~~~~~

Tasks with equal ``state_ptr`` must carry equal ``program_ptr`` and
``granules_m1``. If they differ, the values of the task that missed are used,
and every task that hits that entry gets that extent and those contents.

Frees for tasks issued before a core reset must not arrive after it. The core
reset sets every count to zero, so such a free is dropped as stray if its
entry is still unused, but it would take a reference from a new task if the
entry has been allocated again.

Read requests that are outstanding on a read port when the core reset starts
return nothing. These are the requests taken before the reset whose
``rpN_rvalid`` cycle has not come by the first cycle of the reset, without a
bank conflict those taken in the last five cycles before it. The execution
cluster must therefore be reset with the block, or discard its outstanding
reads at a core reset. Requests taken after the reset return normally.

Load engine
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Copies of one load whose destinations overlap.
     - The later copy waits until the reads of the earlier copies have landed,
       so the registers hold what program order gives.
   * - Copies of one load whose destinations are disjoint.
     - Their reads may be outstanding together and land in any order.
   * - A load fails with reads outstanding.
     - The entry stays LOADING until every outstanding read has returned and
       every taken beat has been written, and then becomes FAILED. Its granules
       are released at count zero.
   * - Beats of a failing load.
     - A beat with an error response is not written. Other beats are written,
       so the contents of a failed state are undefined.
   * - A beat whose ``axi_rid`` has no burst outstanding.
     - The beat is taken and dropped. A correct interconnect never sends one.

Store
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Two or more ports on one bank in one cycle.
     - Round robin per bank. A request waits at most 4 cycles per round, and
       every port keeps its own request order. The requesters are numbered
       from port 0 to port 3, with the write lane fifth. A bank grants the
       lowest-numbered request above its last winner, or if there is none,
       the lowest-numbered request, so the last winner comes last.
   * - The write lane and a port on one bank.
     - The write lane takes part in the round robin like a port.
   * - The write lane and a port on one pair.
     - The order is the grant order, so the read returns the old or the new
       data, free order. Correct use never reads a loading state, because its
       tasks have not issued.
   * - The two halves of one write beat.
     - Written in the same cycle or in different cycles, free order.
   * - A read of a register beyond the store.
     - Zero with the usual latency, and RANGE_READ_COUNT rises by 1.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A counter read in a cycle in which the counter changes.
     - The value before the change.
   * - A counter write in a cycle in which the counter changes.
     - The counter is 0 afterwards, and the event is lost.
   * - An ENTRY_INFO read while the entry changes.
     - The entry as it was at least one cycle before the core took the read,
       and several cycles before while granules are being released, free
       order.

Resets
------

A core reset alone clears the ``clk`` domain. Counts, entry states and the
occupancy map are cleared. Tags and store contents are kept but unreachable,
because every entry is FREE. An APB reset alone clears the APB slave only.

A domain is in reset while its synchronised reset is high. That is from the
second edge after the pin falls (the third if the fall comes too close to an
edge) to the second edge after the pin rises. In every cycle of that time the
ports behave as follows. ``task_in_ready``, ``rpN_ready``, ``axi_rready``,
``axi_arvalid``, ``rpN_rvalid`` and ``task_out_valid`` are each a register
ANDed with the inverse of the synchronised reset, so they are low from the
first cycle of the reset. ``task_in_ready``, ``rpN_ready`` and ``axi_rready``
are also low in the first cycle after the reset, because their registers rise
only at its first edge.

=================================  ===========================================
port                               during its domain's reset
=================================  ===========================================
``task_in_ready``, ``rpN_ready``,  low, nothing is taken
``axi_rready``
``axi_arvalid``, ``rpN_rvalid``    low
``task_out_valid``                 low, nothing is issued
``task_free_valid``                ignored
``apb_pready``                     low from the first edge of the APB reset
                                   on. During a core
                                   reset every access ends with PSLVERR. Once
                                   the slave's copy of the reset has risen it
                                   ends without wait states, with
                                   ``apb_pready`` high in the first cycle of
                                   the access phase
``tex_out``                        keeps passing ``tex_in``, neither stage is
                                   reset
=================================  ===========================================

The minimum lengths are 20 ``clk`` cycles (25 ns) low for ``rst_n`` and 4
``pclk`` cycles low for ``presetn``. They are derived in the Ivrea-SRL specification,
"Minimum reset lengths". Either reset may come alone or with the other, in
any order, and an access may start in the first cycle after each reset ends.

A core reset meets an APB access with these outcomes. The slave sees the core
reset through two ``pclk`` flip-flops, and at the minimum length its copy has
risen before the first ``pclk`` edge after ``rst_n`` rises. After its reset
the core takes a request only once it has seen ``req`` low, so it never
performs a request that the slave raised before the reset ended.

=========================================  ==========================================
point of the access                        outcome
=========================================  ==========================================
setup phase while the slave sees the core  the access ends at once, without wait
reset                                      states, with PSLVERR, and has no effect
request raised, acknowledge not yet seen   PSLVERR with read data 0, and no effect:
by the slave                               the core does not perform the request
                                           after the reset. An effect from before
                                           the reset is cleared by it
acknowledge seen by the slave              the access ends normally, and a read
                                           returns the value read before the
                                           reset. A write performed before the
                                           reset is cleared by it
access already ended                       no effect
=========================================  ==========================================

An APB reset meets an access with these outcomes.

=========================================  ==========================================
point of the access                        outcome
=========================================  ==========================================
setup phase                                the access is abandoned and never reaches
                                           the core
request raised (from the end of the setup  the access is abandoned on the APB side.
phase on)                                  The core performs it, so a write takes
                                           effect, and it closes the handshake by
                                           itself
access already ended                       no effect
an access held on the bus through the      served after the reset ends
reset
=========================================  ==========================================

``apb_pready`` is low from the first edge of the APB reset on, and nothing is
accepted. With both resets the access is abandoned, and whatever it did in the
core is cleared by the core reset. A read never ends with OKAY and a value
that the register did not hold: the core's read-data holding register is not
reset, and it is loaded only when the core takes a request, never while the
slave may still sample it.

A core reset shorter than the minimum can fall between two ``pclk`` edges, so
that the slave does not see it. The core then performs a request that the
slave holds 64 ``clk`` cycles after the reset ends, and the access ends
normally.

After a core reset the slave answers PSLVERR until its copy of the reset has
fallen. An access sees the copy as it was just before the ``pclk`` edge that
samples its setup phase. ``rst`` falls at the second ``clk`` edge after
``rst_n`` rises, or at the third if the rise comes too close to an edge, so it
falls within 2.5 ns of the rise. The copy falls at the second ``pclk`` edge
after ``rst`` falls, or at the third if the first of them comes too close to
the fall. Because 2.5 ns is shorter than one ``pclk`` period, at most one
``pclk`` edge comes between the rise of ``rst_n`` and the fall of ``rst``.

Counting the ``pclk`` edges from the rise of ``rst_n``, the copy falls at the
third edge when the first edge comes before the fall of ``rst`` and still
samples the core in reset. When the first edge comes after the fall, the copy
falls at the second edge, or at the third if the first edge is too close to the
fall. An access has this outcome according to the edge that samples its setup
phase.

==========================  ==================================================
edge of the setup phase     outcome
==========================  ==================================================
first or second             PSLVERR without wait states, read data 0, no
                            effect
third                       as for the second edge if the first edge came
                            before the fall of ``rst``, served normally if it
                            came after it, either near the fall
fourth or later             served normally
==========================  ==================================================

In general the copy has fallen at most 2 ``clk`` periods plus 2 ``pclk``
periods after ``rst_n`` rises, plus flip-flop delays (22.5 ns here), and an
access is served normally when its setup phase is sampled by a later ``pclk``
edge. The fourth edge comes more than 30 ns after the rise, so it always
qualifies. If the slave had dropped a request for the reset, its next request
waits until the acknowledge that it sees is low. After an APB
reset of at least the minimum length, an access in the first cycle raises its
request at once.
