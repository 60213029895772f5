Ivrea-SRL integration notes
===========================

Ivrea-SRL is placed once in every GPU core, between the tile scheduler (task
link, south edge), the memory interconnect (AXI, north edge), the execution
cluster (read ports, east edge) and the texture unit, whose return bus crosses
the block from west to east. The APB slave is reached from the core's
configuration bus on the south edge. Ports and protocols are defined in the
interface specification, and the layout in the floorplan note.

Clocks
------

=========  ========  ==============================================
clock      period    use
=========  ========  ==============================================
``clk``    1.25 ns   every unit except the APB slave
``pclk``   10 ns     APB slave, asynchronous to ``clk``
=========  ========  ==============================================

The two clocks may have any phase and frequency relation, and every crossing
between them is inside the block. In the ``shift`` mode both run at 10 ns.
Both clock pins sit in the middle of the south edge. ``clk`` drives a root
buffer at the die centre, from which the block's tree reaches every register
and, on branches one level above the leaves, the SRAM clock pins.

The insertion delay runs from the clock pin to the clock pins of the
registers. It is the latest arrival of the rising edge at each register, with
the 5% derate of the constraints, measured with one corner and its parasitics
loaded. The mean column is the arrival that the port budgets count from.

.. include:: generated/clock_tree.rst

Every register is one cell below a balanced tree (a clone of its clock gate
or a leaf buffer), and each SRAM clock pin has a buffer of its own at the
level of the gates, one cell ahead of the registers. In run ``rel3`` the
port registers lie within 48.5 ps of their mean arrival (the sign-off
command's clocks check), against a window of 62.5 ps (5% of the period) at
every corner.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously, alone or together, in any order. The block synchronises each
in its own domain with two flip-flops. No port accepts a transfer while the
logic behind it is in reset.

=============  ==================  ==================================================
pin            minimum low time    clears
=============  ==================  ==================================================
``rst_n``      20 ``clk`` cycles   the whole ``clk`` domain, SRAM contents excepted
``presetn``    4 ``pclk`` cycles   the APB slave only
=============  ==================  ==================================================

The core reset must be long enough for the APB slave's copy of it, which
crosses into ``pclk`` through two flip-flops, to have risen before the first
``pclk`` edge after ``rst_n`` rises, so that a waiting APB access ends with
PSLVERR and an access set up at that edge has no effect. The APB reset must clear the slave and let the handshake
fall idle. Both lengths are derived in the specification, "Minimum reset
lengths". What the scheduler, the execution cluster and the memory
interconnect must do at a core reset is given in the interface specification,
"Integration rules". The interconnect shares ``rst_n``.

Port budgets
------------

A budget is the part of the clock period that the environment may use outside
the block, in and out alike. It counts from the mean clock arrival at the
block's registers, the mean column of the clock table, not from the clock pin.
An input must therefore be valid at its pin no later than the budget after
the clock edge reaches the block's registers on average, and an output is
valid at its pin no later than the period less the budget after that edge. Budgets hold with a driver no
weaker than ``BUFx4_ASAP7_75t_R`` on every input and a load of 10 fF on every
output.

==========================  =====  ===========  ===========  ==============
ports                       edge   budget       clock        mode
==========================  =====  ===========  ===========  ==============
``task_*``                  south  440 ps       ``clk``      ``func``
``axi_*``                   north  600 ps       ``clk``      ``func``
``rp0_*`` to ``rp3_*``      east   560 ps       ``clk``      ``func``
``tex_in``, ``tex_out``     west,  625 ps       ``clk``      ``func``
                            east
``apb_*``                   south  5 ns         ``pclk``     ``func``
``scan_*``                  south  5 ns         both         ``shift``
==========================  =====  ===========  ===========  ==============

Every output leaves from a register. ``task_in_ready``, ``rpN_ready``,
``axi_rready``, ``axi_arvalid``, ``rpN_rvalid`` and ``task_out_valid`` pass
one further gate, the mask that holds them low in the first cycle of a core
reset. In ``func`` the
scan ports carry no data and are bounded by one core period. In ``shift``
``scan_en`` is bounded by one shift period, its budget included, and its
hold is checked against the clock of each load. The reset pins
end at the synchronisers and are bounded by one core period as well, with no
hold check.

Pins
----

=====  ====================================================================
edge   port groups
=====  ====================================================================
west   ``tex_in``, within the height of the central band
east   ``rp0_*`` and ``rp1_*`` in the top third of the band, ``tex_out`` in
       the middle third, ``rp2_*`` and ``rp3_*`` in the bottom third
north  ``axi_*``, within the width of the centre column
south  ``apb_*`` and ``scan_*`` in the west part of the centre column,
       ``clk``, ``rst_n``, ``pclk`` and ``presetn`` at the die centre,
       ``task_*`` in the east part of the column
=====  ====================================================================

Horizontal pins are on M4 and M6 and vertical pins on M5 and M7. The pin
placer does not keep a bus in bit order (on the east edge, for example,
``rp2_rdata`` runs 9, 8, 7, 6, 63, 62 and so on), so the abstract view is the
pin order that the core must follow. The table below gives where each group
lies.

.. include:: generated/pins.rst

The block is a rectangle of 221.508 x 147.96 um. Its signals use M1 to M7, and
M8 and M9 carry its power straps only.

Timing model
------------

The hand-off views hold an abstract view (LEF) with the pins above and the
obstructions of the block, and one Liberty model for each corner, the slow
corner (SS) for setup and the fast corner (FF) for hold, both in the ``func``
mode.

* Each input has a setup and a hold check against its clock pin, and each
  output a delay from its clock pin. The block's clock insertion delay is
  inside these arcs, so the core times its clock to the block's clock pins
  only.
* The models hold the ``func`` mode alone. The ``shift`` mode is timed from
  the block's netlist, parasitics and shift constraints.
* A model describes one corner. Each must be read in a session of its own, or
  as a corner of its own, because a fast model timed with the slow corner
  loaded hides hold misses at the core.

Power
-----

The block's VDD and VSS pins are its M9 straps, 41 per rail, 1.6 um wide at a
pitch of 5.4 um. The core connects its supply to these straps at bumps, one
per rail in every 50 x 50 um window, on the strap of that rail nearest the
window's centre. That gives 15 bumps per rail.

====  ======================================  ==============
rail  bump x positions (um)                   rows at y (um)
====  ======================================  ==============
VDD   22.96, 76.96, 125.56, 174.16, 211.96    25, 75, 124
VSS   25.76, 74.36, 122.96, 176.96, 209.36    25, 75, 124
====  ======================================  ==============

The block's share of the core's static IR budget is 3% of the supply per rail
(21 mV at 0.7 V), from the bumps on its M9 straps down to its cells, with the
bumps taken as ideal sources. The drop of the core's own supply down to these
bumps adds to it and must fit in the rest of the core's budget. The share
holds with each macro at the power of the kit's macro views at the workload,
about 2.3 mW per bank RAM and 4.4 mW per tag RAM, above the specification's
1.2 and 0.3 mW.

In run ``rel3`` the sign-off command's static check reads 2.10% on VDD and
1.97% on VSS. The macro powers come from the SRAMs' typical-only views, so
these figures are estimates.

Scan
----

=============  ====================================================
mode           settings
=============  ====================================================
``func``       ``scan_en`` held at 0, ``scan_in`` ignored
``shift``      both clocks at 10 ns; ``scan_en`` at 1 while shifting,
               timed by the constraints, not held by case analysis
=============  ====================================================

There are nine chains of mux-D flip-flops, each from ``scan_in[N]`` to
``scan_out[N]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``pclk``, so no chain mixes clocks. ``scan_en`` drives the test enable of
every clock gate, so every flip-flop shifts when it is high. The SRAMs are not
on the chains. The kit's scan flip-flop has an inverted output only, so a
chain with an odd number of flip-flops returns its input inverted.

======  =========  ==============  ==========
chain   clock      flip-flops      inverting
======  =========  ==============  ==========
0       ``clk``    1,320           no
1       ``clk``    1,313           yes
2       ``clk``    1,314           no
3       ``clk``    1,320           no
4       ``clk``    1,317           yes
5       ``clk``    1,316           no
6       ``clk``    1,317           yes
7       ``clk``    1,317           yes
8       ``pclk``   65              yes
======  =========  ==============  ==========

The lengths are those of run ``route6``, read by the project's scan shift
check from its final database. The chains are stitched after placement, so
each run has its own, and the netlist handed over is the one that counts.

Texture pass-through
--------------------

``tex_in`` is registered at the west end of the central band and again at the
east end, and leaves on ``tex_out`` exactly two cycles later, as the cluster's
timing model assumes. The bus has no qualifier that the block can see, so its
registers are neither reset nor gated, and ``tex_out`` carries whatever
``tex_in`` carried two cycles before, in reset too. Both sides have a budget
of 625 ps.

.. include:: generated/passthrough.rst

Estimates
---------

The bank RAMs (``fakeram_256x64``) and the tag RAMs (``fakeregfile_32x46``)
have a typical timing view only. The block's timing derates their instances by
10%, so every figure that involves them is an estimate until characterised
views are available:

* the setup and hold slack of every path into or out of a RAM, among them the
  stages of the read path from the arbitration register to the bank and from
  the bank to the half select,
* the hold buffers on the RAM inputs, sized against the derated hold time,
* the static drop, whose RAM powers are assumed.

Every port is registered inside the block, so no arc of the timing model
passes through a RAM, and the port budgets do not rest on these views.

Hand-off views
--------------

``make views`` builds the views from the final database of a run, by default
the base variant in ``build/flow/results/asap7/ivrea_srl/base``.
``VIEWS_RESULTS`` names another results folder, such as the ``eco``
variant's. The views are written to ``build/views/``.

======================================================  ==============================================  ==========
file                                                    contents                                        committed
======================================================  ==============================================  ==========
``ivrea_srl.v``                                         netlist without fill, tap and decap cells       no
``ivrea_srl_physical.v``                                netlist of every cell, with supply pins         no
``ivrea_srl.gds``                                       layout                                          no
``ivrea_srl.lef``                                       abstract                                        ``views/``
``ivrea_srl_slow.lib``, ``ivrea_srl_fast.lib``          timing model of each corner, max analysis       ``views/``
``ivrea_srl_slow_min.lib``, ``ivrea_srl_fast_min.lib``  timing model of each corner, min analysis       ``views/``
``ivrea_srl_slow.spef``, ``ivrea_srl_fast.spef``        parasitics, extracted with the flow's rules     no
``ivrea_srl_func.sdc``, ``ivrea_srl_shift.sdc``         constraints of each mode against the built      no
                                                        tree, with every reference register resolved
======================================================  ==============================================  ==========

``make views-update`` copies the abstract and the models into ``views/``, and
sign-off compares the committed copies with the views just built. The
committed views are from run ``rel10``.

The abstract obstructs M1 to M8 over the whole outline. M8 is obstructed
because it carries the block's own straps. M9 has no obstruction, and its
straps are the ``VDD`` and ``VSS`` pins. The signal pins are those that the pin
script placed.

Each model is one cell, ``ivrea_srl``, with setup and hold arcs on the inputs
and clock-to-output arcs on the outputs. ``write_timing_model`` leaves out the
derates and keeps only the latest clock-to-output delay of each output, so the
arcs are taken from flat timing of the block at that corner, with the derates
in force. Note that the arcs therefore carry the block's derates, so the top
must not derate the instance again (``set_timing_derate -cell_delay 1.0`` on
the model's cell). A Liberty arc holds one delay, so the earliest
clock-to-output delays are in the ``_min`` file, which is read with
``read_liberty -min``. The clock-to-output delays are exact at the 10 fF load
and follow ``write_timing_model``'s slope at other loads. The models are
written without drivers, so every arc starts at the block's pin. ``rst_n``,
``presetn``, ``scan_in`` and ``scan_out`` are bounded by ``set_max_delay`` in
the block's functional constraints, and ``scan_en`` is held at 0 by case
analysis there. Their arcs are ``write_timing_model``'s own, and the top must
carry these exceptions. The models are of the ``func`` mode only. In
``shift`` the top times the block flat, with the hand-off ``shift``
constraints, which hold no port by case analysis: ``scan_en`` has its 5 ns
budget against each clock, its paths to every scan flip-flop and clock gate
are bounded by one shift period (10 ns, the budget included, clock latency
ignored), and their hold is checked against the clock of each load.

Checks of the views
-------------------

``make views-check`` reads the abstract back and checks that every port of the
RTL top lies on the edge and layers that the pin script plans, that the supply
pins lie on the power grid's pin layer only, and that every lower layer is
obstructed over the outline. It then times each corner twice in the
functional mode with the models' constraints: flat on the final database with
its parasitics, and in OpenSTA with the block as one instance of its model,
where each reference register of the port budgets is replaced by its clock
arrival in the flat timing. The setup and hold slack of every port must agree
within 5 ps. The clock ports and the ports under exceptions or case analysis
are listed and not compared. ``make views-bad-inputs`` runs the timing check
of the fast model against slow flat timing, and the abstract check on a copy
in which ``tex_in[0]`` is moved to the east edge. Both must fail, and do.

======  ===============  ============================
corner  slacks compared  largest difference
======  ===============  ============================
slow    2,488            0.001 ps setup, 0.000 hold
fast    2,488            0.001 ps setup, 0.000 hold
======  ===============  ============================

The figures are from run ``rel10``. Of the 1,267 ports, 1,244 are compared.
The bad inputs were run on the views of run ``route4``: the fast model on slow
timing put 2,371 slacks beyond 5 ps, up to 460 ps (setup, ``rp3_rvalid``).
An early comparison with the raw ``write_timing_model`` arcs differed by up to
68 ps at inputs (``task_in_data``, hold), from the missing derates, and by up
to 540 ps at outputs (``rp1_rvalid``, hold), from the single clock-to-output
delay. ``make views`` takes about 9.5 minutes at two threads,
``make views-check`` about 3, most of it the flat timing of each corner.
