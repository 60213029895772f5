Closing run (route7)
====================

Run ``route7`` is ``make signoff`` at commit 172d58b in a clone that took
``route6``'s stages up to the routed database (their stage hashes are the
same at 172d58b), so that only the timing ECO and the steps after it ran
again. It is the closing run of the flow as committed.

Timing ECO
----------

The ECO now bars the flow's don't-use cells and repairs setup once more after
hold repair. On the extracted routed block (setup -100.3 ps, TNS -40.3 ns,
hold -1.6 ps at the slow corner):

======================  ===============================================
step                    result
======================  ===============================================
slew                    34 nets, 26 buffers, 1 resize
setup, 1,129 endpoints  -100.3 ps to +5.6 ps: 73 resizes (61 Vt swaps),
                        27 pin swaps, 1 buffer
hold, 89 endpoints      90 hold buffers
setup after hold        no endpoint below the 5 ps margin
end of repair           setup +5.6 ps, hold +5.0 ps (old wires)
changed                 183 cells; 9,267 nets lost their wires
======================  ===============================================

The whole block was then routed again from its guides and ended with no
violation. The finishing step's report of the rerouted block read setup
-75.1 ps at SS (TNS -15.3 ns) and hold -6.5 ps at FF, with 37 pins over the
slew limit, worst 362.9 ps. The worst path runs, as before the ECO, from the
allocator's scrub pointer through a fan-out of 49 to the recency stamps::

    u_lookup/u_alloc/place11020/Y (BUFx5_ASAP7_75t_SL)    151.9   774.6
    u_lookup/u_alloc/_10421_/Y (OA211x2_ASAP7_75t_SL)     148.9   923.5
    ...
    u_lookup/u_alloc/stamp[98][4]$_DFFE_PP_/D                    1601.3
    -75.1   slack (VIOLATED)

So the repair on the old wires does not survive a new detailed route of the
whole block: what it gains, the new wiring of the long nets takes back, by up
to 80 ps. An ECO that keeps the untouched wires is what it needs, and that
failed in ``route6`` (1.5 million violations in the router's first pass).

Sign-off
--------

The views, the whole sign-off run in both modes and the own checks followed::

    SIGNOFF FAIL ivrea_srl (not signed off): 24 passed; failed: clocks, rebuilt,
      record; open: slack, electrical; not applicable: lock, frozen, antenna,
      levels, faults

=========================  ===================  ===================  ===================
figure                     ``route4``           ``route6``           ``route7``
=========================  ===================  ===================  ===================
setup WNS, SS, ``func``    -375.9 ps            -234.3 ps            -75.1 ps
setup TNS, SS, ``func``    -343.7 ns            -4.75 ns             -15.25 ns
hold WNS, FF               -244.7 ps            -8.8 ps              -6.5 ps
slew pins over, SS         468                  62                   37
capacitance pins over, SS  1                    11                   0
port registers off window  905                  0                    0
port-register spread, SS   321.1 ps             29.1 ps              29.2 ps
clock-pin slew, TT         61.9 ps              34.1 ps              33.2 ps
static drop VDD / VSS      5.03 / 4.27%         2.11 / 1.98%         2.11 / 1.98%
placed cells               77,304               72,626               72,625
cell area                  10,762 um2           10,207 um2           10,207 um2
wire length                819,287 um           748,420 um           748,211 um
power at the workload, TT  88.9 mW              69.0 mW              69.0 mW
=========================  ===================  ===================  ===================

``route4``'s static drop was judged with the macro power of the old limits
added. ``clocks`` passed every item and failed only because
``signoff/pending`` still held its row. ``rebuilt`` and ``record`` compared
``route4``'s views and figures. The row was removed and the views were copied
from ``route7`` into ``views/``; ``signoff run --only rebuilt`` on them then
passed 5 of 5. ``runs/signoff.csv`` was recorded again with ``signoff run
--record --only slack,placement,power,size,constrained,routing`` (31 minutes);
``excepted_endpoints`` is outside those groups and still holds ``route4``'s
4,191 against ``route7``'s 4,727.

Own checks: scan shift through all nine chains (10,599 flops, no mismatch), the reset X-check on the RTL and the netlist, SLVT share 24.65%, and the views check (abstract on its planned edges; both timing models within 0.001 ps of flat timing on 2,488 slacks) passed.

What is left and why: the ECO's repair does not survive its own full
reroute (see above), and the hold miss is one scan input that the ECO had
repaired on the old wires. Keeping the untouched wires in the ECO's route, and
finding why the router then reported 1.5 million violations, is the next
step; a second repair round on the rerouted block would meet the same
limit. No release run (``signoff run --release``) was made.
