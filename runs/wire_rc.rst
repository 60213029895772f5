Wire parasitics of run rel1 (wire_rc)
=====================================

In run ``rel1`` setup at SS was +3.2 ps after the clock tree with the
placement estimate, -376.1 ps at global route before repair, -75.1 ps after
that repair and -109.8 ps on the extracted routed block. This study measured
where the loss comes from, on ``rel1``'s own databases, and gave the wire
values that the tree step's and global route's repair now use
(``flow/scripts/cts_wire_rc.tcl``, commit 2714560). The scripts are in
``scripts/wire_rc``; each reads the run's results folder from ``RESULTS`` and
the flow from ``FLOW_HOME``.

Wire R and C per layer
----------------------
Routed length per layer and via counts came from ``drt::route_layer_lengths``
on each wire of the final database (``routed_layer_lengths.tcl``), total
resistance and capacitance of each net from sign-off's SS extraction
(``spef_net_rc.py``), and a least-squares fit without intercept gave R and C
per um (``fit_layer_rc.py``, 71,458 signal and 2,211 clock nets). The
extraction's own cut resistance was taken off before R was fitted; fitted
freely, the cuts came out within 6% of it.

=====  ===============  =================  ===============  =================
layer  R (ohm/um)       platform R         C (fF/um)        platform C
=====  ===============  =================  ===============  =================
M2     30.8             46.2               0.203            0.185
M3     31.8             36.3               0.159            0.154
M4     18.3             20.3               0.227            0.189
M5     19.0             19.3               0.175            0.172
M6     11.9             11.9               0.197            0.176
M7     12.5             12.5               0.170            0.147
=====  ===============  =================  ===============  =================

R fits with r2 0.9999 (median error 2.4%), C with r2 0.987 (median 10%,
since coupling depends on the neighbours). The placement estimate multiplies
one value per um by the Steiner length, and routed wire is 1.13 times that
length on average, so the values for it were fitted against the Steiner
length (``steiner_rc.py``): signal R 35.4 ohm/um and C 0.223 fF/um, clock
44.9 and 0.178, against the platform's 32.3 and 0.173, 51.4 and 0.145.

The worst hundred endpoints
---------------------------
On ``5_1_grt.odb`` (after repair, with its global routes stored) the worst
path to each of the hundred worst endpoints at SS was timed with each
estimate (``path_wire_delay.tcl``, ``compare_paths.py``). All are inside
``u_lookup``; 76 end at ``u_alloc/used``.

=========================  =========  ============  =========================
mean over the hundred      placement  global route  extracted (routed block)
=========================  =========  ============  =========================
slack (ps)                 +80.7      -42.4         -50.5
worst slack (ps)           +14.5      -75.1         -109.8
summed wire delay (ps)     137.2      219.8         182.0
summed cell delay (ps)     928.3      974.8         1,025.3
=========================  =========  ============  =========================

The clock moved 80 ps at both ends and cancels. Timing the same global routes
with the layer values changed one at a time (``rc_variants.tcl``) split the
123 ps of mean loss into detour (routes longer than the Steiner tree, -140
ps), via resistance (-34 ps), the layers given (+50 ps, since about half of
the critical wire is on M4 to M7) and the platform's per-um values (-16 ps).
The 24 nets of these paths longer than 50 um were routed 1.42 times their
Steiner length; global route gave 49.8% of their length to M2 and M3, and
detailed route 41.8%.

The worst routed path's 233.6 ps stage is the wire of ``u_lookup/net11233``:
a BUFx16f at x = 96 um drives 29 loads, the furthest (``place9001``) 68 um
to the west, over 219 um of route and 224 vias (40.6 fF, 8.4 kohm, of which
3.6 kohm in vias). The slew reaches 474 ps at ``place9001/A``. The placement
estimate saw 150 um, 26 fF and 4.9 kohm and gave 138 ps for the stage; global
route gave 227 ps. The pin was one of the 103 over the slew limit that the
repair after global route left behind (``reports/5_1_grt_electrical.rpt`` of
``rel1``), since the timing repair that followed its slew repair cloned
cells onto this net.

On ``4_cts.odb`` with the placement estimate, worst setup at SS was -3.8 ps
with the platform's values (13 endpoints), -35.3 ps with the values per
routed um and -130.9 ps (1,167 endpoints, TNS -40.6 ns) with the values per
Steiner um, against -376.1 ps at global route. The fitted values bring out a
third of the worst-slack loss; the rest sits on a few nets routed 1.4 to 2.7
times their Steiner length, which no per-um value predicts.

What followed
-------------
Commit 2714560 uses the values per Steiner um in the tree step's repair and
the per-layer values in global route's repair, repairs slew and load again
after timing repair, and repairs setup once more after legalisation.
Buffering the wide ``u_lookup`` fan-out nets by location was not done.
