Protocol models
===============

The task and load protocol of Ivrea-SRL is checked by two Murphi models in
``model/murphi``. ``task_protocol.m`` treats the lookup, the load engine, the
scheduler and the execution cluster as agents that exchange messages.
``lookup_pipeline.m`` steps the lookup pipeline one clock cycle at a time with
every table it reads and writes. Both are explicit-state models for Rumur and
are sized at the smallest configuration in which requests collide on one set,
one entry and one granule.

Size of the models
------------------

Both models use the same reduced configuration.

=======================  ==========  ===============================
item                     design      models
=======================  ==========  ===============================
sets x ways              32 x 4      1 x 2
states (``state_ptr``)   2^24        3, the third two granules long
granules                 256         3
tasks in the block       unbounded   3
wait buffer              8           2
load FIFO                8           2
count limit              255         2
invalidates              unbounded   0 or 1 per run
=======================  ==========  ===============================

A count limit of 2 with three tasks makes the stall at the count limit
reachable. With three granules and a state of two, a miss can find no run
although granules are free, so the reclaim is exercised. The number of
invalidates is fixed by the start state (0 or 1). Invalidate is a software
action, so it must not be what unblocks the block. Allowing any number of
invalidates would let the liveness check escape a deadlock through one.

Task and load protocol model
----------------------------

Every task is a record that moves through the stages queued, entering the wait
buffer, waiting, issuing, running and freeing. The lookup acts on the head of
the task queue in one step (hit on a READY entry, hit on a LOADING entry, miss,
reclaim). The load engine takes requests from the load FIFO, writes the
granules of the load one at a time and ends with done or failed. The done
message is consumed by the lookup as a separate step, and a task that the
lookup has sent to the wait buffer arrives there as a separate step, so a load
may end between the decision on a task and its arrival in the wait buffer.

A message that the receiver does not expect stops the check: a done for an
entry that is not LOADING, a load request for an entry that no longer holds
that load, a free for an entry at count zero, and a granule written or
released that the entry does not own. The cluster never sends a stray free, so
the dropped-free path of the design is not exercised.

The victim of a miss and the reclaim candidate are chosen freely among the
ways that the rules allow, so every recency order is covered. The run is taken
at any free start.

Lookup pipeline model
---------------------

One Murphi rule is one clock edge. Its parameters are the inputs of the cycle:
a task arriving on the task link, a free, the end of the running load (done or
failed), an invalidate, ``task_out_ready`` and the reclaim candidate. Every
combination is explored. The state holds:

===================  =========================================================
part                 contents
===================  =========================================================
task queue           up to 3 tasks, the head is L0
L1, L2               task and the per-way match from the tag compare
tag RAM              tag, base granule and size per way, not reset, kept when
                     the entry is freed
entry flops          state, count, ``current``, base and size per way
recency              least recently used way of the set
occupancy map        one bit per granule
run answer           invalid in the cycle after a change of the map
wait buffer          entry and state per task, in arrival order
output register      ``task_out_*`` with ``task_out_ready`` from the cluster
load FIFO, engine    requests in order, one load running at a time
===================  =========================================================

The L0 stage reads the tag RAM at the start of the cycle. A tag write takes
effect at the edge, so a read of the written set in the same cycle returns the
old word. In its replay form, the model has the bypasses that the plan states
and no others:

* The L2 tag write is forwarded into the L1 compare, also while L1 is held.
* The queue head does not advance in a cycle in which L2 writes its set.
* L2 decides on the present state, count and ``current`` bit of the matched
  way. An invalidate in the same cycle already counts.
* A reclaim commits only while L2 holds a miss that has no run, and only if
  the candidate is READY with count zero at that moment. If the task in L1
  hits the candidate, the reclaim goes ahead and that task is sent back in
  front of the queue head.
* A waiting task is issuable in every cycle in which its entry is not LOADING.
* Issuable waiting tasks leave in arrival order. A READY hit in L2 waits while
  one of them is issuable or the output register stays full.

The reclaim candidate is any entry in every cycle. This covers a recency
answer of any age.

RTL form
~~~~~~~~

The RTL reaches the same outcomes by other means, and the pipeline model can
be switched to them. The check script runs the model once in each form.

==========================  ==================================================
constant                    mechanism when true
==========================  ==================================================
``L1_WRITE_COPY``           in place of the L0 replay, the head advances and
                            L1 takes the written way from a copy of the last
                            tag write
``NO_RECLAIM_REPLAY``       a reclaim that passes a hit in L1 leaves the task
                            in L1, and the state check in L2 makes it miss
``VICTIM_RELEASE_CYCLE``    a miss whose set has no FREE way releases its
                            victim in a held cycle and then allocates the FREE
                            way, and a reclaim is wanted only while a FREE way
                            exists
``RELEASE_ENGINE``          FAILED and invalidated entries at count zero are
                            released one at a time by an engine in the three
                            stages of the RTL, and reclaims go through the
                            same engine one cycle after they are wanted
==========================  ==================================================

The engine follows the RTL stage by stage. In its idle stage it picks an
entry, a FAILED or invalidated entry at count zero ahead of the reclaim
candidate. In the read stage it checks the entry's state, count and
``current`` bit at the start of the cycle. In the check stage it commits, and
a reclaim commits only if L2 wanted a reclaim in the read cycle as well. It
then returns to idle, so it releases at most one entry in three cycles.

The engine and the victim release of L2 share the map's one release port. When
both want it in one cycle the engine commits, and L2 holds its task for that
cycle (``VICTIM_WAITS_FOR_ENGINE``). In the next cycle L2 decides again. The
model has one set, so the engine has then freed a way of that set, and L2
allocates it once a run is found. In the RTL the engine's entry can be in
another set, and L2 then releases its victim in the next cycle. The
check of the read stage is dropped when L2 releases the picked entry as its
victim in the same cycle (``CHECK_DROPPED_BY_VICTIM``). With the engine, a
FAILED or invalidated entry can sit at count zero for a few cycles before it
becomes FREE, and it can be taken as a victim in that time.

Properties
----------

Both models check the same properties.

=========================================  ===================================
property                                   check
=========================================  ===================================
a granule is set in the map exactly when   invariant
a non-FREE entry covers it
no granule is covered by two entries       invariant
count equals the tasks that hold the       invariant (waiting, issued,
entry                                      running, free in flight)
a count of zero only on FREE or on READY   invariant
and current entries
a running task's registers hold its own    invariant on the granule contents
state                                      written by the loads
at most one current live entry per state   invariant
an issued task has its own state, its      assertion at issue
own extent, a finished load, and the
error flag exactly when the load failed
no task issues ahead of an older waiting   assertion at issue
task of the same state
every accepted task issues and is freed    liveness: a state with no task in
                                           the block is reachable from every
                                           reachable state
nothing can move                           Rumur deadlock check
=========================================  ===================================

The pipeline model also checks that the tag word and the entry flops agree for
every non-FREE entry. The invariant on zero counts does not hold with the
release engine and is not checked there. Granule contents are ghost values. A
successful load writes its state number, and a failed load or a release writes
a garbage value.

Each model also contains cover statements for the cases that matter, such as a
reclaim that meets a hit in L1, a load that ends in the cycle of a hit on it, a
tag write forwarded to L1, a victim with granules, a failed entry returning its
granules, the stall at the count limit, an error issue and a full wait buffer.
Rumur counts a cover that is never reached as an error, so a passing run has
reached every one of them.

Results
-------

``make model`` runs ``model/murphi/check_models.sh``, which builds each
verifier with 2 threads, runs it with a limit of 300 s, and then runs the
models again with one rule switched off, where they must fail. A run that
times out, does not build, stops for another reason or misses a cover fails
the check.

=========================================  =========  =========  =====  ========
model                                      states     rules      time   result
=========================================  =========  =========  =====  ========
``task_protocol.m``                        1,019,890  3,533,626  45 s   no error
``lookup_pipeline.m``                      214,578    1,106,222  33 s   no error
``lookup_pipeline.m``, RTL form            358,750    1,450,222  53 s   no error
=========================================  =========  =========  =====  ========

Times are wall-clock times on the project's build machine with 2 threads and
include the liveness check. The whole script takes about 4 minutes.

Larger sizes were also run once, outside ``make model``. None found an error.

=========================================  ==========================  =========  ======
model                                      change                      states     time
=========================================  ==========================  =========  ======
``lookup_pipeline.m``                      4 tasks                     713,108    154 s
``lookup_pipeline.m``, RTL form            4 tasks                     929,282    172 s
``lookup_pipeline.m``                      2 invalidates               363,630    60 s
``lookup_pipeline.m``, RTL form            2 invalidates               638,130    105 s
``lookup_pipeline.m``                      4 granules                  445,533    71 s
``task_protocol.m``                        2 invalidates               1,974,754  105 s
=========================================  ==========================  =========  ======

The two rows of the RTL form were run again with the three-stage release
engine. With 4 granules in the RTL form, no reclaim is ever needed, so that
run, made with the earlier engine and not repeated, missed its reclaim covers
and found no other error.

Rules switched off
------------------

Every rule below is a constant at the top of its model, true as specified.
Rows marked RTL are run in the RTL form.
The check script sets one of them false in a copy of the model. The number of
states explored before the error varies between runs with 2 threads and is
not given.

=========================  ===========================  ================================
model                      rule switched off            result
=========================  ===========================  ================================
``task_protocol``          ``WAKE_EVERY_CYCLE``         task overtook an older task of
                           (wake-up only by the done    its state
                           event)
``task_protocol``          ``VICTIM_NEEDS_ZERO_COUNT``  count differs from its holders
                           (a FAILED or non-current
                           entry may be a victim)
``lookup_pipeline``        ``L2_FORWARD``               two current entries for one
                                                        state
``lookup_pipeline``        ``L0_REPLAY``                two current entries for one
                                                        state
``lookup_pipeline``        ``RECLAIM_PAST_L1_HIT``      deadlock
                           (reclaim dropped on an L1
                           hit)
``lookup_pipeline``        ``WAKE_EVERY_CYCLE``         task overtook an older task of
                                                        its state
``lookup_pipeline``, RTL   ``L1_WRITE_COPY``            two current entries for one
                                                        state
``lookup_pipeline``, RTL   ``VICTIM_WAITS_FOR_ENGINE``  granule set in the map with no
                           (victim released in the      owner
                           cycle of an engine commit)
``lookup_pipeline``, RTL   ``CHECK_DROPPED_BY_VICTIM``  release of a FREE entry
                           (engine commits an entry
                           that L2 released in the
                           read cycle)
``lookup_pipeline``, RTL   ``RECLAIM_PAST_L1_HIT``      liveness violated
=========================  ===========================  ================================

Rumur prints no trace for a liveness violation. The reclaim case in the RTL
form is the same cycle of waits as the one traced below.

Counterexamples and directed tests
----------------------------------

The models with every rule in place found no error. The traces below come
from the runs with one rule switched off. Each one is the case that a directed
test must drive into the RTL. States are numbered 0 to 2 (A, B, C below),
where C is two granules long.

Tag write not forwarded (``L2_FORWARD``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================================================================
edge   event
=====  =====================================================================
1      task A1 enters the queue
2      A1 reads the tags (no match), A2 enters the queue
3      A1 moves to L2, A2 to L1 (no match), A3 enters the queue
4      A1 misses and allocates way 0, writing tag A. A2 moves to L2 with its
       old compare. A3 is held in L0 by the set write.
5      A2 waits for the run answer, and A3 reads tag A in L1
6      A2 misses and allocates way 1 for state A as well
=====  =====================================================================

Directed test, ``+test=lookup_hazards``: three tasks of one new state back to
back. MISS_COUNT and LOAD_COUNT must rise by exactly one and all three tasks
must issue with the same ``task_out_base``.

Set read in the cycle of the tag write (``L0_REPLAY``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================================================================
edge   event
=====  =====================================================================
1      task A1 enters the queue
2      A1 moves to L1
3      A1 moves to L2, A2 enters the queue
4      A1 allocates way 0 and writes tag A. In the same cycle A2 reads the
       set and receives the old word, so it does not match.
5      A2 moves to L2 and waits for the run answer
6      A2 misses and allocates way 1 for state A
=====  =====================================================================

Directed test, ``+test=lookup_hazards``: two tasks of one new state with a gap
of 0, 1, 2 and 3 cycles between them on the task link, with the same checks as
above.

Reclaim dropped on a hit in L1 (``RECLAIM_PAST_L1_HIT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================================================================
edge   event
=====  =====================================================================
1-6    A takes way 0 at granule 0, B takes way 1 at granule 1, both load
7-9    the tasks of A and B issue
10-11  both are freed, so A and B are READY at count zero. C is in L2 and
       needs two adjacent granules. The reclaim takes A, and a new task for B
       enters the queue.
12     the task for B is in L1 and matches B, which is now the only
       candidate. Every reclaim of B is dropped, C waits for a run, the task
       in L1 waits for C, and no free is outstanding.
=====  =====================================================================

Directed test, ``+test=load_pressure``: fill the granule map with states at
count zero, send a state that needs a reclaim, and follow it directly with a
task that hits the least recently used entry. Every task must issue.

Wake-up by the done event only (``WAKE_EVERY_CYCLE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the pipeline model, A1 misses and waits. A2 reaches L2 and hits the LOADING
entry in the cycle in which the load ends (edge 7), so A2 enters the wait
buffer after the only wake-up. A1 issues and is freed, a third task of state A
then hits the READY entry and issues ahead of A2, which never issues. The
protocol model shows the same with the done message consumed between the
lookup's decision on a task and its arrival in the wait buffer.

Directed test, ``+test=lookup_hazards``: a hit on a loading entry placed in
each cycle from two cycles before to two cycles after the load ends. Every
task must issue, and the tasks of one state in arrival order.

Victim release in the cycle of an engine commit (``VICTIM_WAITS_FOR_ENGINE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================================================================
edge   event
=====  =====================================================================
1-9    A takes way 0 at granule 0 and loads, B takes way 1 at granule 1 and
       its load fails, and both tasks issue
10     A's task is freed, so A is READY at count zero
11     B's task is freed, so B is FAILED at count zero, and a new task of B
       enters the queue
12     the engine picks B
13     the engine reads and checks B, and the task of B reaches L2
14     the engine commits B. The task misses (B is FAILED), the set has no
       FREE way, and L2 releases its victim A through the same port, which
       carries B's extent. A becomes FREE, and granule 0 stays set with no
       owner.
=====  =====================================================================

Directed test, ``+test=load_errors``: a failed load and a READY entry at count
zero in one set, and a miss to the failed state that L2 decides 1 to 4 cycles
after the last free of the failed entry. STATUS must return to the granules of
the live entries after the miss.

Engine commit after a victim release (``CHECK_DROPPED_BY_VICTIM``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================================================================
edge   event
=====  =====================================================================
1-6    A takes way 0 at granule 0 and its load fails, B takes way 1 at
       granule 1 and stays LOADING
7-8    A's task issues with the error flag, and a new task of A enters the
       queue
9      A's task is freed, so A is FAILED at count zero
10     the engine picks A, and the new task of A reaches L2
11     the task misses (A is FAILED), the set has no FREE way, and L2
       releases its victim A. The engine reads A in the same cycle, and its
       check passes on the state at the start of the cycle.
12     the engine commits A, which is already FREE, and would release
       granule 0 a second time
=====  =====================================================================

Directed test, ``+test=load_errors``: the same sweep with the other way of
the set LOADING, so that the failed entry itself is the victim. STATUS must
return to the granules of the live entries after the miss.

Victim with a non-zero count (``VICTIM_NEEDS_ZERO_COUNT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Task T1 of state A misses into way 0 and its load fails. T2 of state A misses
again, because a FAILED entry never hits, and takes way 1. T1 issues with the
error flag and still holds a count on way 0. T3 of state B misses and takes
way 0 as its victim, and the count of way 0 is set to 1 for B while T1 still
holds it, so T1's free would take the count of B's entry to zero under a
running task.

Directed test, ``+test=load_errors``: a failed load with a task still running,
then a miss to another state in the same set. ENTRY_INFO of the failed entry
must keep its count and granules until the last free, and STATUS must show the
granules returned after it.

Decisions
---------

The stated rules leave these points open, and the models take the following
choices.

* The wait buffer issues the oldest issuable task. A waiting task whose entry
  is still LOADING does not hold back younger tasks whose entries have ended.
* Tasks of one state issue in arrival order. This holds because loads end in
  the order of their requests. If loads are ever allowed to end out of order,
  a task for a state that was invalidated while loading can be overtaken by a
  later task of the same state.
* An invalidate counts for the L2 decision of the same cycle. The entry that
  L2 allocates in that cycle keeps ``current`` set.
* READY entries at count zero return their granules in the invalidate cycle
  (in the RTL form, through the release engine some cycles later).
* The stall conditions of L2 use the fill levels at the start of the cycle. A
  task leaving the wait buffer in the same cycle does not make room for L2.
* The run answer is taken from the map before the victim's release. A victim's
  granules are therefore not available to the miss that releases them. When no
  other run fits, the reclaim frees granules first (the victim can be its
  candidate). The RTL form releases the victim in a cycle of its own.
* In the RTL form the release engine has the release port ahead of the victim
  release, and L2 holds its task in that cycle.
* The tag word forwarded from L2 to L1 is the whole word (tag, base, size),
  because the issued base comes from it.
* The release of an entry's granules (a free to zero, an invalidate, a
  reclaim) needs the base and size of an entry other than the one L0 reads.
  The model keeps them in flops beside the tag RAM. The RTL reads them from
  the tag RAM in side reads, which the model leaves out.
* A task sent back from L1 by a reclaim goes in front of the queue head, and
  the head does not advance in that cycle.

The RTL form also passes, so the copy of the last tag write and the state
check in L2 reach what the L0 replay and the L1 replay reach. The release engine makes the return of a FAILED or invalidated entry at
count zero take some cycles rather than happen at once. Until then the entry
holds its granules and counts in STATUS, and it may be taken as a victim. The
check that the granules in use equal the live extents must count such an
entry as live.

What the models leave out
-------------------------

* The copy commands, bursts, AXI IDs and the overlap rule of the load engine.
  A load is a request that ends with done or failed after any number of
  cycles, and the end of a load already includes the last write.
* The read ports, the store, the APB crossing and the resets.
* Stray frees and count wrap-around.
* More than one set. Every tag write is to the set of the queue head, so the
  model never shows a read of another set proceeding past a write.
* The recency tree. The pipeline model takes the least recently used of the
  two ways for the victim and any entry as the reclaim candidate. The protocol
  model takes any allowed way for both.
* A run answer that stays invalid for more than one cycle after a change of
  the map. Only L2 allocates, so a longer delay only adds stall cycles.
* The issue skid register and the load request register in front of the load
  FIFO.
* The side reads of the tag RAM for release extents and ENTRY_INFO, after
  which the RTL reads the set of a waiting L1 task again.
* The release engine in the protocol model. It returns granules at once, as
  the pipeline model does in its replay form.
* The validity flag of the recency tree. The reclaim candidate is any entry
  and always valid, which covers a stale answer. An answer that is not valid
  only delays the engine.
* The one-cycle delay between a release and the map. In the RTL the run answer
  from before the release stays valid in the cycle after it, while the model
  treats the answer as not valid in that cycle. Both answers see the released
  granules as used, so the model only misses an allocation that the RTL makes
  one cycle earlier.
* Liveness under fairness. The liveness check shows that the block can always
  empty, not that every schedule empties it.
