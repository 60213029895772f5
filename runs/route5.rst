Clock tree down to cloned gates (trials ctsx and run route5)
=============================================================

Run ``route4`` lost most of its timing in the clock tree: gated branches
arrived up to 420 ps apart, the lookup's load gate stood 88 um from its own
tree, and the leaf split hung its twins on the level above the leaves. The
trials below rebuilt the tree on ``route4``'s placed database, each with the
tree step alone (no repair), and measured it with placement parasitics at SS.
Run ``route5`` then took the chosen tree through the flow to global route.

Trials
------

The tree builder treats every clock gate as a macro sink: it clusters up to
four of them within 84 um on one leaf, builds a tree of its own below each
gate and balances the two kinds with delay buffers (175 in ``route4``). In
trial ``A`` the gates were only moved to the centre of their registers and
given the low Vt. The gated groups then spread from 416 to 504 ps, across 11
to 14 levels, against 468 to 488 ps for 90% of the free registers.

Trial ``C1`` cloned every gate once for each group of its registers within
15 um (at most 16 registers), placed each clone at its group's centre and
built the tree with ``-clk_nets`` on the root nets only, so that each clone
drives its registers directly. Insertion fell to about 300 ps, but the
clones hung on the macro tree and the free registers on their own register
tree, and some clones came 130 ps late: a leaf buffer of the macro tree stood
at the end of a long wire (163 ps for one buffer stage). Trials ``C3`` and
``C4`` gave the free registers leaf buffers of their own as well, so that the
builder sees gates and leaf buffers alike as the sinks of one tree. The
builder's own clustering then took up to 30 sinks within 50 um for a leaf,
and the eight tag RAM clock pins, hung on one leaf net, loaded it with
108 fF. Trials ``C5`` to ``C8`` sized the gates and leaf buffers by their
number of registers, gave every macro clock pin a buffer of its own, and set
the leaf clustering.

=====  =================================  ============  ==============  =========
trial  tree                               gated groups  free registers  setup WNS
                                          (mean, ps)    (10-90%, ps)    (ps)
=====  =================================  ============  ==============  =========
A      stock, gates moved, low Vt         416 to 504    468 to 488      -37.3
C1     clones, two trees                  337 to 511    352 to 371      -141.4
C3     clones and leaf buffers, one tree  349 to 459    377 to 393      -149.4
C5     as C3, sized, macro buffers        351 to 461    377 to 391      -152.3
C7     as C5, leaves of 6 within 15 um    311 to 408    361 to 380      -152.3
=====  =================================  ============  ==============  =========

The setup misses of the clone trials are the enables of the cloned gates,
which now reach every clone; the tree step's repair after the tree is meant
for them. ``C7`` is the flow's tree (``flow/scripts/cts_gates.tcl``,
``cts_leaf_groups.tcl``, ``cts_finish.tcl`` and ``CTS_ARGS`` in
``flow/backend.mk``).

Run route5
----------

``route5`` is a clone of commit 1753443 that took ``route4``'s synthesis,
floorplan and placement databases (the stage inputs differ only in the make
rules of ``flow/flow.mk``), and ran the tree step and global route.

The tree step took 7 minutes (``route4``: 20). It cloned 307 gates into 1,666,
added 329 leaf buffers, and the tree builder built 594 buffers over 7 levels.
Repair after the tree buffered the gate enables (179 buffers on 59 nets),
took setup from -21.7 to +10.8 ps and placed 1,898 hold buffers (``route4``:
1,725), all legalised within 18.7 um. With placement parasitics,
``scripts/clock_quality.tcl`` read:

======================================  ===========  ===========
figure                                  SS           FF
======================================  ===========  ===========
insertion at registers (min/mean/max)   276/329/345  161/193/206
port registers outside +-62.5 ps        0 of 2,406   0 of 2,406
port-register spread from the mean      43.3 ps      25.3 ps
clock pins over 60 ps slew              0            0
======================================  ===========  ===========

Global route converged in 21 rounds (``route4``: 23) with 911,924 um of
wire. With global-route parasitics the slow corner read setup -213.5 ps
(TNS -112.7 ns) and hold -31.5 ps before repair. The worst path ran from a
reference count through the lookup's way state, the least-recently-used
choice and the increment decode to the enable of a reference-count gate
clone, which hung one level above the leaves (clocked at 280 ps against
410 ps for the launching register)::

    clkbuf_5_5_0_clk_root/Y (BUFx12_ASAP7_75t_L)   1524.5
    u_lookup/u_refcount/gen_entry[101].u_gate.u_icg_clone1/CLK   1530.4
    ...
    -282.4   slack (VIOLATED)

(this excerpt is from a global route of ``route5``'s tree database in a
session of its own, without the flow's slew repair). The repair after global
route, now run by ``flow/scripts/route_repair.tcl``, inserted 98 buffers for
67 slew misses, then 156 buffers and 310 resizes for setup, and legalised
every change (no DPL-0036). It took 24 minutes:

=====================  ==================  ==================
figure                 before repair       after repair
=====================  ==================  ==================
setup WNS, SS          -213.5 ps           -33.4 ps
setup TNS, SS          -112.7 ns           -0.24 ns
hold WNS               -31.5 ps            -0.05 ps
=====================  ==================  ==================

The clock measured on the saved global route (``make clock-quality``):

======================================  =========  =========  =========
figure                                  SS         TT         FF
======================================  =========  =========  =========
insertion at registers (min/mean/max)   290/363/   223/275/   187/226/
                                        412 ps     315 ps     264 ps
SRAM clock pins (mean)                  330 ps     249 ps     204 ps
port-register spread from the mean      58.5 ps    43.7 ps    35.3 ps
port registers outside +-62.5 ps        0          0          0
worst register clock-pin slew           57.8 ps    38.1 ps    27.9 ps
worst gate group offset                 -67.8 ps   -47.1 ps   +41.7 ps
hold buffers                            2,305
======================================  =========  =========  =========

Against ``route4`` at the same stage (309.9 ps and 619 port registers
outside at SS, 17 clock pins over 60 ps at TT), the port registers now fit
the window at every corner and no clock pin is over the slew limit, with
4.5 ps to spare at SS. The one-level-short gates got a buffer each in the
tree step afterwards (commit b2bc465), and the reference-count decode was
restructured in the RTL (commit 5968774); both went into run ``route6``.

``route5``'s detailed route was left running while ``route6`` went through
the tree and global route, as a fallback routed database.
