Runs
====

Each row is one run that decided something. In the DRC column, 1 marks a
run whose sign-off ``drc`` failed (``rel1``: on a database that had lost its
wires' patches; passed once the swaps were applied afresh). WNS and TNS are at the slow corner
in ``func``, with ideal clocks before the clock tree and propagated
clocks after it, where hold is at the fast corner. Hold before the tree is
not meaningful and is repaired after it. Records of the runs are in this
folder.

===========  =========================  =========  ========  =========  ========  ===  ===============  =======================
run          stage reached              WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC  cell area (um2)  record
===========  =========================  =========  ========  =========  ========  ===  ===============  =======================
synth-banks  synthesis, 12/14/16 banks  not timed  -         -          -         -    -                ``first_synthesis.rst``
place5       detailed placement         -7.7       -19       -          -         -    -                ``placement.rst``
place8       detailed placement         +19.1      0         -12.6      -         -    -                ``placement.rst``
place9       detailed placement         +35.7      0         -12.7      0, trial  -    9,419            ``placement.rst``
cts1         clock tree, stopped        -          -         -          -         -    -                ``clock_tree.rst``
cts2         clock tree, hold stopped   +2.7       0         -84.2      -         -    +0.4%            ``clock_tree.rst``
cts3         clock tree, stopped        -114.0     -         -223.5     -         -    -                ``clock_tree.rst``
cts4         clock tree                 -2.4       -2.4      +4.6       -         -    +3.1%            ``clock_tree.rst``
route1       routed, GDS, whole         -55.2      -5,056    -35.2      0         0    10,785           ``routing.rst``
             sign-off run
route2       global route, stopped      +2.0       0         +1.0       362       -    -                ``closure.rst``
eco1         ECO repair, route stopped  +5.0       0         +5.0       -         -    -                ``closure.rst``
eco2         ECO repair, route stopped  +5.0       0         +5.0       -         -    -                ``closure.rst``
route3       global route, stopped      -12.95     -35       +0.81      129       -    -                ``route4.rst``
route4       routed, GDS, whole         -375.9     -343,700  -244.7     0         0    10,762           ``route4.rst``
             sign-off run
ir-grid1     grid analysis on route1    -          -         -          -         -    -                ``power_grid.rst``
ir-grid2     grid analysis on route4    -          -         -          -         -    -                ``power_grid.rst``
ctsx-C7      tree step alone, trials    -152.3     -         -          -         -    -                ``route5.rst``
route5       global route and repair    -33.4      -238      -0.05      0         -    -                ``route5.rst``
route6       routed, ECO, GDS, whole    -234.3     -4,748    -8.8       0         0    10,207           ``route6.rst``
             sign-off run
route7       ECO again, GDS, whole      -75.1      -15,250   -6.5       0         0    10,207           ``route7.rst``
             sign-off run
eco3         kept-wire ECO, stopped     +0.1       -         +3.8       -         -    -                ``eco3.rst``
rel1         VT ECO, GDS, release run   -7.2       -7        -15.5      0         1    10,120           ``rel1.rst``
wire_rc      study of rel1's wires      -          -         -          -         -    -                ``wire_rc.rst``
rel2         VT ECO, GDS, release 1.0   +13.2      0         -5.2       0         0    10,317           ``rel2.rst``
keptwire     kept-wire ECO on rel1,     -4.8       -         -          -         -    -                ``keptwire.rst``
             route stopped
tail1        closing passes on rel2's   +12.6      -         -17.9      0         -    -                ``rel3.rst``
             global route, trial
rel3         VT ECO, GDS, release 1.1   +6.7       0         -3.6       0         0    10,288           ``rel3.rst``
loop1        closing passes on rel3's   +20.1      -         +5.0       -         -    -                ``rel3.rst``
             global route, trial
drt2         loop2 routed, ECO's read   +17.4      0         -4.9       0         -    -                ``rel3.rst``
patch1       kept-wire patch on drt2,   -          -         -          -         -    -                ``rel4.rst``
             65 shorts left
patch2       kept-wire hold patch on    +17.4      0         +4.1       0         0    -                ``rel4.rst``
             drt2, sign-off groups
rel4         closing passes, ECO with   +13.5      0         +4.0       0         0    10,620           ``rel4.rst``
             patch (no edit), whole
             sign-off run
tail5        slew pass after rel4's     +20.3      -         +13.0      -         -    -                ``rel4.rst``
             closing passes, trial
drop1        patch2's edit routed with  -          -         -          -         -    -                ``rel5.rst``
             one iteration, dropped
rel5         release run: slew pass,    +8.0       0         +4.4       0         0    10,623           ``rel5.rst``
             ECO with patch (3 cells),
             whole sign-off runs
skew1        study of rel5's clock net  -          -         -          -         -    -                ``rel6.rst``
             and enable net
tail6        tail5 with the tree held,  +18.4      -         +14.8      -         -    -                ``rel6.rst``
             trial
se6          enable split on rel5's     -53.8      -         -4.1       -         -    -                ``rel6.rst``
             global route, trial
rel6         routed, swaps (ECO's       +8.2       0         +3.7       0         -    -                ``rel6.rst``
             reading); patch stopped
             (DPL-0036), no sign-off
pt6          patch legalisation with    -          -         -          -         -    -                ``rel6.rst``
             the wider reach, trial
grt7         whole global route again   -165.9     -15,285   -43.5      -         -    -                ``rel6.rst``
             on rel6's repaired block
reroute1     clock nets routed again    -          -         -          0         -    -                ``rel7.rst``
             on rel6's first global
             route, trial
reroute2     detoured nets of failing   +12.6      0         -4.5       -         -    -                ``rel7.rst``
             paths routed again on
             rel6's global route,
             trial
rel6b        ECO stage again on rel6's  +8.2       0         +3.6       0         0    10,609           ``rel7.rst``
             build, whole sign-off run
route8       reroutes in the global-    -27.5      -225      +13.3      0         -    -                ``rel7.rst``
             route stage, from rel6's
             tree step
rel8         release run of rel6's      +8.2       0         +3.6       0         0    10,609           ``rel8.rst``
             flow from an empty build,
             whole sign-off runs
rel9         make signoff of 1d7f875    +5.7       0         +4.4       0         0    10,534           ``rel9.rst``
             from an empty build,
             sign-off runs at 3e64732
pl10         detailed placement, input  -          -         -          -         -    -                ``rel9.rst``
             buffer on scan_en, trial
rel10        make signoff of 2a83c34    +5.9       0         +6.1       0         0    10,572           ``rel10.rst``
             from an empty build,
             sign-off runs on it
rel11        make signoff of 5787064    +5.9       0         +6.1       0         -    -                ``rel11.rst``
             from an empty build,
             gatesim on it
===========  =========================  =========  ========  =========  ========  ===  ===============  =======================

Figures before detailed routing
-------------------------------
Detailed routing should start with setup at SS at least the 20 ps margin of
the repair after global route, hold at least 0 at both corners of the flow
and no pin over its slew or capacitance limit, on the global-route estimate
(``reports/5_1_grt_gate.txt`` from ``rel2`` on). The flow reports them and
goes on.

======  ===============  ==============  =========================
run     setup SS (ps)    hold (ps)       pins over slew / load
======  ===============  ==============  =========================
rel1    -75.1            -8.1            103 / 0
rel2    +18.9            -10.1           51 / 0
rel3    -54.1            +5.0            0 / 0
loop1   +20.1            +5.0            0 / 0
loop2   +20.1            +14.7           0 / 0
rel4    +20.3            +14.8           31 / 0
tail5   +20.3            +13.0           0 / 0
rel5    -53.9            -4.4            0 / 0
tail6   +18.4            +14.8           0 / 0
se6     -53.8            -4.1            0 / 0
rel6    -86.2            +15.0           0 / 0
route8  -27.5            +13.3           6 / 0
rel8    -86.2            +15.0           0 / 0
rel9    +20.5            +15.0           0 / 0
rel10   +20.0            +15.0           0 / 0
rel11   +20.0            +15.0           0 / 0
======  ===============  ==============  =========================

