Ivrea-SRL integration notes
===========================

Ivrea-SRL is placed once in every GPU core, between the tile scheduler (task
link, south), the memory interconnect (AXI, north), the execution cluster
(read ports, east) and the texture unit, whose return bus crosses the block
from west to east. The APB slave is reached from the core's configuration bus
on the south edge. These notes cover what the surrounding design must provide
and what it can rely on. Ports and protocols are defined in the interface
specification.

Clocks
------

``clk`` (1.25 ns) and ``pclk`` (10 ns) are independent and may have any phase
and frequency relation. All crossings between them are inside the block. Both
pins sit together in the middle of the south edge, under the centre of the
block, where the clock tree's trunk starts. In the ``shift`` mode both clocks
run at 10 ns.

Every port budget counts from the mean clock arrival at the block's port
registers. The environment must keep its own part of each path within the
budget, with a driver no weaker than ``BUFx4_ASAP7_75t_R`` and a load of about
10 fF per output. Every output leaves from a register. ``task_in_ready``,
``rpN_ready``, ``axi_rready``, ``axi_arvalid`` and ``rpN_rvalid`` pass one
further gate, the mask that holds them low during a core reset.

==========================  ===========  ==========
ports                       budget       clock
==========================  ===========  ==========
``task_*``                  440 ps       ``clk``
``axi_*``                   600 ps       ``clk``
``rp*``                     560 ps       ``clk``
``tex_*``                   625 ps       ``clk``
``apb_*``                   5 ns         ``pclk``
``scan_*``                  5 ns         both, ``shift`` only
==========================  ===========  ==========

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously, alone or together, in any order. The block synchronises each
in its own domain.

=============  ==================  ==================================================
pin            minimum low time    clears
=============  ==================  ==================================================
``rst_n``      10 ``clk`` cycles   the whole ``clk`` domain, SRAM contents excepted
``presetn``    4 ``pclk`` cycles   the APB slave only
=============  ==================  ==================================================

The memory interconnect must be reset by ``rst_n`` as well, so that reads
outstanding at a core reset are dropped on both sides. The APB bridge is
expected to share ``presetn``.

The execution side must not send a free, after a core reset ends, for a task
that was issued before the reset began. This includes a task taken from
``task_out_*`` at the first edge of the reset, because ``task_out_valid`` is
cleared by that edge and is not masked before it. A core reset sets every count to zero,
and a late free could take the reference of a new task. The scheduler should
also drop any tasks it believes to be outstanding in the block, because the
task queue, the wait buffer and the issue register are cleared.

Task rules
----------

Tasks with equal ``state_ptr`` must carry equal ``program_ptr`` and
``granules_m1``. The block keys its table on ``state_ptr`` alone and loads with
the values of the task that missed.

Every issued task must be freed exactly once with its ``task_out_entry``, also
when ``task_out_error`` is set. Frees that find the count at zero are dropped
and counted in STRAY_FREE_COUNT, which should stay at zero in a correct
system.

When the memory behind a ``state_ptr`` changes, the cached copy must be
discarded with a write to CONTROL.INVALIDATE once the new contents are in
memory. Tasks sent after that APB write has ended load the new contents. Tasks
sent while it is in flight may get the old or the new contents.

Scan
----

=============  ====================================================
mode           settings
=============  ====================================================
``func``       ``scan_en`` held at 0, ``scan_in`` ignored
``shift``      ``scan_en`` held at 1, both clocks at 10 ns
=============  ====================================================

There are nine chains of mux-D flip-flops. Chains 0 to 7 are clocked by
``clk`` and hold about 1,280 flip-flops each in the first placement, and chain
8 is clocked by ``pclk`` and holds the APB slave, about 90 flip-flops. ``scan_en`` drives the test enable of every
clock gate, so every flip-flop shifts when it is high. The SRAMs and the tag
RAMs are not on the chains. Chain lengths are final only after scan stitching
in the layout, and the exact figures come with the netlist.

SRAMs
-----

The bank RAMs (``fakeram_256x64``) and tag RAMs (``fakeregfile_32x46``) have a
typical timing view only. Sign-off derates their instances by 10%, so every
timing figure that involves them is an estimate until characterised views
are available. Their 50 ps hold time, derated, needs hold buffers on the RAM
inputs at the fast corner, about 1,400 inputs in all. These buffers are placed
in the pair channels and next to the tag RAMs. The RAM clock pins are joined to
the register clock tree after it is built, so their insertion delay follows
the registers that drive them.

RAM contents are not reset. After power-up the store holds unknown data,
which no task sees, because every entry starts FREE.

Physical view
-------------

The block is a rectangle of 221.508 x 147.96 um, sized at RTL freeze for a
starting utilization of 52% (derived in the specification). Signals use M1 to M7. M8 and M9 carry the block's power straps
only, and the chip connects its supply to the M9 straps. The block's
static-drop budget of 3% per rail assumes an ideal supply at one bump per rail
in every 50 x 50 um on those straps, so the chip must budget its own drop down
to the M9 straps on top of it.

Pins are placed by edge as follows. Within each group the order is the one in
the abstract view.

=====  ===================================================================
edge   groups, in order along the edge
=====  ===================================================================
west   ``tex_in``, across the height of the central band
east   ``rp0_*`` and ``rp1_*`` in the top third of the band, ``tex_out``
       in the middle third, ``rp2_*`` and ``rp3_*`` in the bottom third
north  ``axi_*``, within the width of the centre column
south  ``apb_*`` and ``scan_*`` in the west part of the centre column,
       ``clk``, ``rst_n``, ``pclk`` and ``presetn`` in its middle,
       ``task_*`` in its east part
=====  ===================================================================

Horizontal pins are on M4 and M6 and vertical pins on M5 and M7.

Hand-off views
--------------

``make`` builds the views handed to core assembly from the signed-off
database: GDS, an abstract LEF with the pin placement above, a Liberty timing
model for core assembly, the netlist, SPEF and the SDC of each mode. None of
them has been built yet. Until then the port budgets and pin edges above are
the agreed boundary.
