Ivrea-SRL design review
=======================

The plan was reviewed before design work, from the statement of work and the
plan alone and apart from the design work. The review worked concrete
cases through it by reading and arithmetic, recomputed its budgets, and
reported only faults that they could show with a failing case (R1 to R12). A
second review of the corrected plan, made in the same way, found cases 1 to 5.
The plan and the specification have been corrected for every finding. Each
row names the test or run that covers it. The status column is updated from
the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 20 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The read path had six registers (input, arbitration, bank request,
       SRAM, half select, output). Counted as the pass-through is counted,
       that is 6 cycles, and the planned reserve stage would have made 7.
     - serious
     - The arbitration register drives the SRAM inputs. The latency is 5
       cycles, and a bank request register is the reserve that would make 6.
     - ``+test=latency`` (``FIGURE read_latency_max_cycles`` and the table
       per port and bank), placed timing of the arbiter to farthest-bank path
       in the first placement
     - ``+test=latency`` passes, with 5 cycles for every port and bank. On the
       routed database of run ``rel3`` every stage of the read from each
       port to its farthest bank and back meets setup at the slow corner with
       at least +310.4 ps (the arbiter to the bank RAM inputs +771.9 ps), in the
       floorplan note's table of the farthest-bank path.
   * - R2
     - Three tasks of one new state in one set arrive back to back. The first
       misses and writes way w in L2 while the second holds the old tags in L1
       and the third reads them in L0. Both miss again, so the state gets
       three ways and three loads, and a task whose victim was w can issue
       with the extent of another state.
     - serious
     - The L2 tag write is forwarded into the L1 compare. A read on the edge
       that writes the same set is corrected in L1 from a copy of the last tag
       write. L2 checks the state flops again before it acts.
     - ``model/murphi/lookup_pipeline.m`` with these bypasses only,
       ``+test=lookup_hazards`` (three same-set tasks of a new state, a
       second state whose victim is the written way, and two tasks of one
       new state 0 to 3 cycles apart)
     - ``lookup_pipeline.m`` passes in the plan's form and in the RTL's form.
       ``+test=lookup_hazards`` passes.
   * - R3
     - Six misses to distinct states while AXI is slow. The engine holds one
       load and the 4-entry FIFO four, so the sixth load had no place and
       caused no stall, and its task waited for ever.
     - serious
     - The load FIFO is 8 deep, as deep as the wait buffer, and a full FIFO
       stalls L2.
     - ``+test=load_pressure`` (twelve misses to new states against slow
       memory, every task must issue)
     - ``+test=load_pressure`` passes. The FIFO bound itself is not observed.
   * - R4
     - A task hits a loading entry in L2 in the cycle its load ends. It enters
       the wait buffer after the entry's only wake-up, never issues, and the
       count never returns to zero.
     - serious
     - A waiting task is issuable whenever its entry is no longer loading,
       evaluated in every cycle.
     - ``model/murphi/task_protocol.m``, ``+test=lookup_hazards`` (hit swept
       from 16 cycles before to 4 cycles after the end of the load, timed
       from the program fetch so that a miss held for the run search does
       not move the sweep)
     - ``task_protocol.m`` passes. ``+test=lookup_hazards`` passes, with the hit
       swept from 16 cycles before to 4 cycles after the end of the load.
   * - R5
     - A load fails with three tasks waiting. The entry was made invalid at
       count 3, and the next miss in the set took it as a victim. The old
       frees then drove the new count to zero under a running task, and the
       failed extent's granules leaked until the map was full.
     - serious
     - Entries are FREE, LOADING, READY or FAILED. A victim has count zero
       and is not loading. A failed entry never hits and returns its granules
       at count zero.
     - ``+test=load_errors``, with the granules in use (STATUS) checked
       against the live extents of the reference model after each case
     - ``+test=load_errors`` passes, including the STATUS check after every
       case.
   * - R6
     - The centre column was given the tag RAMs, the control units and the
       DMA, about 28,000 cells, in about fourteen times too little room.
     - serious
     - Regions are sized from their cells at 52%, and the distances are
       derived again (farthest bank about 180 um from the arbiter).
     - first placement (utilization per region, layout picture, placed
       arbiter to farthest-bank path)
     - Covered by run ``rel3``: the design placed and routed with no
       overflow and no routing violation, layout and congestion pictures in
       the documents, farthest-bank path as in R1, and utilization per region
       in the floorplan note (band 50 to 61%, columns 78 to 80%, pair
       channels 67 to 88%).
   * - R7
     - The reclaim candidate comes from a pipelined recency tree some cycles
       old. A hit takes its count from 0 to 1 while the allocator reclaims it
       on the old answer, and the new load overwrites registers in use.
     - serious
     - A reclaim commits only while L2 holds a miss that found no run, so no
       hit in L2 can meet it, and it checks the candidate's present state and
       count. A task in L1 that matched the candidate finds it FREE in L2 and
       misses.
     - ``model/murphi/lookup_pipeline.m`` with reclaim,
       ``+test=lookup_hazards`` (a hit on the least recently used zero-count
       entry in the cycle a reclaim picks it, a reclaim of the top run of the
       map, and a full map at rest, in which nothing is reclaimed)
     - ``lookup_pipeline.m`` passes in both forms. ``+test=lookup_hazards``
       passes, with the candidate's task right behind the reclaiming miss and
       2 to 8 cycles after it, and both outcomes seen.
   * - R8
     - The core raises the APB acknowledge with read data, the slave's
       synchroniser catches it, and the core is then reset. Data and
       acknowledge clear, and the slave completes with zero data and OKAY.
     - serious
     - The core's read-data holding register has no reset. After a core
       reset the core takes a request only once it has seen ``req`` low, so
       it never reloads that register for a request that the slave still
       holds.
     - ``+test=reset_both``, whose last part runs alone as
       ``+test=reset_held_access`` (reads of ENTRY_SELECT holding 6d across a
       core reset falling 6 to 14 ns after the setup edge, ``rst_n`` low for
       10, 11, 19 and 20 ``clk`` cycles: 6d with OKAY or 0 with PSLVERR,
       never another value with OKAY), ``+test=reset_core`` (a core reset in
       each cycle of a read of ID)
     - ``+test=reset_held_access`` fails on the RTL without the rule that
       ``req`` must be seen low (a read ends OKAY with 0) and passes on the
       present RTL; ``+test=reset_core`` passes (run ``fn9``).
   * - R9
     - The count rules disagreed at zero. A stray free meeting a hit on an
       idle entry left count 0 under a running task, and an issue from the
       wait buffer could cancel a real free.
     - minor
     - A free is valid only if the count is non-zero at the start of the
       cycle. The count rises only in L2, never at issue from the wait buffer.
     - ``+test=lookup_hazards`` (a stray free in the cycle of a hit, a
       wait-buffer issue in the cycle of a free), counts checked against the
       reference model
     - ``+test=lookup_hazards`` passes, with the stray free swept from 0 to 10
       cycles after the hit.
   * - R10
     - The pass-through stage crosses about 210 um, beyond the plan's bound
       of 160 um for any stage. It still closes in about 400 ps at the slow
       corner.
     - minor
     - The bound is corrected and the span stated.
     - first placement (placed timing from stage one to stage two)
     - Covered by run ``rel3``: the stage from the first to the second
       pass-through register crosses 218 um (411 um of wire) and has
       +621.1 ps of setup slack at the slow corner after routing.
   * - R11
     - The allocator's search for every run length and its recency tree come
       to at least 11,000 cells against 8,000 planned, with the hold buffers
       of the RAM inputs on top.
     - minor
     - The allocator is carried at 12,000 cells and the total at about
       51,000 before buffers. The outline is sized from the first synthesis.
     - first synthesis (cells per module, ``NUM_BANKS`` set from it)
     - Done. 66,346 cells, 51,231 without inverters and buffers, per unit in
       the specification. ``NUM_BANKS`` stays 16.
   * - R12
     - A hand-built trunk leaves the branches behind clock gates unbalanced
       (84 ps with 72 gates on this kit), and the ungated pass-through
       registers, which are port registers, fall outside the 62.5 ps
       port-skew window.
     - minor
     - Clock tree synthesis builds and balances every branch below the centre
       trunk. Port-register skew is measured at every corner.
     - first clock tree run, port-register skew at the slow and fast
       corners from the sign-off command's own clock check
     - Closed by run ``route7``. The tree now puts every register one cell
       below a balanced tree of cloned gates and leaf buffers (the
       specification's "Clock tree"). After routing, the sign-off command's
       clocks check holds all 2,406 port registers within 29.2 ps (SS),
       27.8 ps (TT) and 28.2 ps (FF) of the mean arrival, against the 62.5 ps
       window. Run ``route4``, with the tree builder's own gated branches,
       had 905 outside at SS, up to 321 ps.
   * - 1
     - A miss in L2 waits for a run, and the only reclaim candidate is the
       least recently used entry, which the next task in L1 hits. The hit
       blocks the reclaim and the waiting miss blocks the task, so the
       pipeline deadlocks.
     - serious
     - The reclaim does not wait for the task in L1. That task finds the
       entry FREE when it reaches L2, misses and loads its state again.
     - ``model/murphi/lookup_pipeline.m`` (deadlock check),
       ``+test=lookup_hazards``
     - ``lookup_pipeline.m`` passes. With the reclaim made to wait for the L1
       hit it fails (deadlock, and liveness in the RTL form).
       ``+test=lookup_hazards`` passes.
   * - 2
     - A load fails on one beat while other reads of it are still
       outstanding. The entry leaves LOADING at once, reaches count zero and
       releases its granules, and a new load allocated there is overwritten
       by the late beats.
     - serious
     - A load ends only when every read issued for it has returned and every
       taken beat has been written. Only then does the entry leave LOADING.
     - ``model/murphi/task_protocol.m``, ``+test=load_errors``
     - ``task_protocol.m`` passes. ``+test=load_errors`` passes.
   * - 3
     - The copy command carried a source address with no stated base. Read as
       absolute, the data loaded depends on the program alone and not on
       ``state_ptr``, the lookup key, so one program cannot serve several
       states and a state's key does not name its data.
     - minor
     - The source is a byte offset from ``state_ptr * 256``, with a 32-bit
       wrap.
     - ``+test=load_pressure``, every loaded register checked against the
       reference model
     - ``+test=load_pressure`` passes.
   * - 4
     - Two copies of one load write overlapping registers. Their reads are
       outstanding on different IDs and the interconnect returns the later
       copy's data first, so the earlier copy's data is left in the
       registers.
     - serious
     - A copy whose destination meets the span of earlier copies with reads
       outstanding waits until those reads have landed.
     - ``+test=load_pressure`` (overlapping copies whose first copy is slow)
     - ``+test=load_pressure`` passes.
   * - 5
     - State in memory behind a ``state_ptr`` changes, and entries that hold
       the old contents keep hitting. Only a core reset discards them.
     - serious
     - A write to CONTROL.INVALIDATE clears the ``current`` bit of every
       entry in one cycle. Later lookups miss old entries, which return
       their granules at count zero.
     - ``+test=lookup_hazards`` (invalidate against tasks in the queue, the
       pipeline, the wait buffer and issued), ``+test=apb_regs``
     - ``+test=lookup_hazards`` and ``+test=apb_regs`` pass.

Second review of the implemented plan
-------------------------------------

The plan as implemented was reviewed again in the same way, from the
statement of work and the plan alone, and the faults A1 to A4 were found.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 20 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - ``rst_n`` rises and an APB access follows in the next ``pclk`` cycles.
       The slave's copy of the core reset falls two or three ``pclk`` edges
       after ``rst``, which itself falls two ``clk`` edges after the pin, so
       the access ends with PSLVERR although the core has left reset.
     - serious
     - The slave keeps answering PSLVERR while its copy is high, because a
       waiting access must end at once during a core reset. The interface
       gives the outcome by the ``pclk`` edge that samples the setup phase:
       PSLVERR at the first and second edge after ``rst_n`` rises, either
       outcome at the third, and normal service from the fourth. An access
       answered with PSLVERR has no effect.
     - ``+test=reset_core`` (a read and a write set up on each of the first
       four ``pclk`` edges after ``rst_n`` rises, with PSLVERR, no wait states
       and no effect up to the edge at which the slave's copy falls, and
       normal service after it. That edge is derived from the simulated
       ``clk`` and ``pclk`` edges, and the third edge is taken once with each
       outcome)
     - ``+test=reset_core`` passes (run ``full2``).
   * - A2
     - ENTRY_SELECT names an entry, which is released and allocated again for
       another state with no new write to ENTRY_SELECT. As the plan was
       worded, the extent is fetched only after a change of ENTRY_SELECT, so
       ENTRY_INFO would show the base and size of the old allocation.
     - minor
     - The fault is in the wording only. The RTL loads its copy of the
       selected extent from the L2 tag write whenever L2 allocates the
       selected entry. The specification and the interface now state this.
     - RTL as built, ``+test=apb_regs`` (ENTRY_INFO of the selected entry
       before and after it is allocated again, with no write to ENTRY_SELECT
       between)
     - Fixed in the specification. ``+test=apb_regs`` passes with the
       directed case (run ``full2``).
   * - A3
     - The protocol models document and the RTL form of the pipeline model
       gave the release port to the victim release of L2, while the
       specification and the RTL let the release engine commit first and
       defer the victim release one cycle. The model did not check the
       design as built.
     - minor
     - The RTL form of ``model/murphi/lookup_pipeline.m`` follows the RTL.
       The engine has three stages (pick, read with the state check,
       commit), it commits ahead of the victim release, L2 holds its task in
       that cycle, and the check is dropped when L2 takes the picked entry as
       its victim in the read cycle.
     - ``make model``, with ``VICTIM_WAITS_FOR_ENGINE`` and
       ``CHECK_DROPPED_BY_VICTIM`` each switched off in the RTL form,
       ``+test=load_errors`` (a miss swept from 4 cycles before to 6 cycles
       after the last free of a failed entry that is the only idle way of
       its set)
     - ``lookup_pipeline.m`` passes in the RTL form (358,750 states, 53 s).
       Each rule switched off is caught. ``+test=load_errors`` passes with
       the directed sweep (run ``full2``).
   * - A4
     - The execution cluster sends read requests in the last cycles before a
       core reset. The reset clears the port queues and the read pipeline, so
       those requests never return, and a cluster that waits for them hangs.
     - minor
     - An integration rule beside the one for frees: read requests
       outstanding when the core reset starts return nothing, and the cluster
       is reset with the block or discards them. The specification lists the
       port queues and the read pipeline among what a core reset clears.
     - ``+test=reset_core`` (the bench's read ports drop their outstanding
       requests while ``rst_n`` is low and fail on a response with no request
       outstanding)
     - Fixed in the specification and the interface. ``+test=reset_core``
       passes (run ``full2``).

Runs behind the status
----------------------

The testbench rows rest on the whole sign-off run ``full2`` on the frozen RTL,
repeated with the same figures in the whole sign-off run of ``route4``,
in which every one of the 12 bench runs passed, the bench check passed all 16
of its items, coverage reached 99.5% of lines and 98.8% of branches, and the
figures were ``hit_issue_rate`` 1, ``read_latency_max_cycles`` 5,
``passthrough_cycles`` 2 and ``refcount_update_cycles`` 1. The model rows rest on ``make model``, in
which both Murphi models pass, the pipeline model in both forms, and every rule
switched off is caught. It was run again with the three-stage release engine
of A3, with the same outcome.

The first synthesis covers R11. Run ``route1`` took the frozen RTL through
the clock tree, routing and GDS, and the whole sign-off run was made on it.
Run ``route7`` (``make signoff`` of the committed flow, on the routed database
of ``route6``) did the same with the reference-count decode restructured in
the RTL. Its sign-off run passed the bench, coverage, mutants, gate-level
simulation, equivalence, crossings, clocks, routing, DRC, LVS and ir, so the
rows that rest on them stand on it as well. R1, R6 and R10 rest on its routed
timing of the stages named there, which meets setup with the margins given,
although the block as a whole still misses setup elsewhere (the allocator's
recency stamps). R12 is closed by its clock tree. The release run ``rel3``
passed the bench, coverage, mutants, gate-level simulation, equivalence,
the rtl check's seven items, crossings, clocks, routing, DRC, LVS and ir again, and R1, R6
and R10 above cite its figures.

The RTL reaches the outcomes of R2 and case 1 without the L0 and L1 replays
that the plan states. It corrects a read made on the edge of a tag write from
a copy of the last write, and it lets the L2 check of the state flip-flops make
the L1 task miss. The pipeline model was run in this form as well, and the
specification describes it.
