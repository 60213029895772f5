Kept-wire ECO with buffers on run rel1 (keptwire)
=================================================

This trial repaired slew on run ``rel1``'s routed block with buffers and
routed only the changed nets, keeping every other wire. Unlike ``eco3`` and
``route6``, the session that edited and routed never extracted parasitics,
which drops the wires' patches from the database. The repair was judged on
sign-off's SPEF files (``read_spef -corner``), with the constraints read after
them. It ran outside the flow, on 4 threads, beside release run ``rel2``.

Steps: ``rel1``'s 848 threshold-voltage swaps applied to ``5_route.odb``
(its wires are those of the signed-off block), ``repair_design`` with 10%
margins (98 buffers), a BUFx6f after each of 21 drivers whose routed wires
carry 36 to 47 fF (119 new buffers in all, no resize; hold cells held
unchanged), unchanged cells LOCKED around ``detailed_placement``, the wires
of the 112 changed nets destroyed inside ``global_route -start_incremental``
and ``-end_incremental``, then ``detailed_route``.

===========================  ===================  ======================  ==============
figure                       ``rel1`` sign-off    repaired, not routed    after route
===========================  ===================  ======================  ==============
slew pins SS / FF            112 / 91             4 / 0                   not reached
capacitance pins SS / FF     2 / 2                2 / 2                   not reached
setup SS                     -7.2 ps              -4.8 ps                 not reached
hold FF                      -15.5 ps             -15.5 to -44.6 ps       not reached
kept nets with their wires   73,669               73,557 of 73,557        not checked
===========================  ===================  ======================  ==============

The figures before routing charge each split net either its old wire or
none, so hold lies between the two readings. With no wire on the changed
nets the worst hold is -44.6 ps at FF through new buffer ``wire14766`` into
``u_store/gen_bank[3].u_bank/u_ram/addr_in[0]``: the slow arbiter-to-RAM
wires had given those paths the delay that their hold relied on, so hold
repair belongs in the same round.

The kept nets were compared by a checksum of each net's wire data between
``rel1``'s database and the one written after the edits and global route:
all 73,557 were unchanged. The router's first attempt found an access point
for every pin, then stopped at 30% of its first iteration (1,313 violations)
with::

    [ERROR DRT-1231] Pin u_dma/u_program_buffer/gen_command\[8\].value\[30\]$_DFF_P_/D does not have access point

That pin's net had not been touched. Its wire was destroyed and the route
started again; at 20% of the first iteration the kernel's out-of-memory
killer ended it (25.7 GB), while ``rel2``'s three sign-off runs held the rest
of the machine. The same event ended the sign-off run inside ``rel2``'s
``make signoff``. No route of the trial completed, so there is no routed
result, no DRC count and no check of the kept wires after routing. The first
iteration of this router visits the whole block even for 112 nets: about 21
minutes and 25 GB at 4 threads.
