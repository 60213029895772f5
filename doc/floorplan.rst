Ivrea-SRL floorplan
===================

Ivrea-SRL is one flat rectangle in ASAP7. Its 16 bank RAMs stand in two rows
of eight along the north and south core edges. The central band between the
rows carries the read crossbar, the texture pass-through and most of the
control logic. A centre column splits each bank row into a west and an east
quadrant and joins the band to the AXI pins on the north edge and to the task
link, APB, clock and reset pins on the south edge. The four tag RAMs stand in
two pairs at the south edge of the band, one pair on each side of the column.

Every table below that comes from the layout is written by
``scripts/floorplan_tables.tcl`` from the final database and names the run
that made it. ``make notes-tables NOTES_RUN=NAME`` writes them again into
``doc/generated`` (see "Regenerating the tables").

Outline
-------

The die is 221.508 x 147.96 um, and the core inside its 2.16 um margin is
217.188 x 143.64 um (4,022 sites by 532 rows). The outline was fixed at RTL
freeze from the synthesised netlist.

* The standard cells of that netlist take 8,396 um2, which needs 16,146 um2 of
  rows for the specification's starting utilization of 52%.
* The height is set by the macros: two bank rows of 42 um, their 2 um halos
  and a central band. It stays at 532 rows, a count of 8k + 4, so that the
  rows beside the macros keep their rails.
* The width was grown from the previous 4,002 sites by the 1.06 um that the
  missing 152 um2 of rows need. The added width goes to the centre column,
  whose rows run the full core height.

The outline is 1.50 wide, and its rows hold 16,149 um2 at the start, 52.0% of
them filled. The full arithmetic is in the specification, "Floorplan".

Macros
------

``flow/scripts/floorplan_macros.tcl`` finds the macros by master and places
them by index.

* Banks 0 to 7 (the west half of the store) fill the west quadrants, and banks
  8 to 15 the east quadrants. In each half the pairs are placed from the outer
  core edge inwards, north row first.
* Banks 2k and 2k + 1 form a mirrored pair whose pin edges face a shared 10 um
  channel. Every pin of the macro is on one edge, on M4.
* The south row is placed as R0 and MY, and the north row as MX and R180, so
  that the address, enable and clock pins, near one end of the pin edge, lie
  next to the band.
* The tag RAMs of ways 0 and 1 stand west of the centre column and those of
  ways 2 and 3 east of it, 2 um above the south bank row, each pair mirrored
  around a 10 um channel.

Every macro is placed FIRM. The flow keeps a 2 um halo around each
(``MACRO_PLACE_HALO``), and the rows are cut back by 2 um around every macro
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``). The database holds no halo
of its own, so the table gives the clearance measured from each side of the
macro to the nearest row or macro. It is 2 um where the macro faces rows, 4 um
where two halos meet between pairs, and ``edge`` where the macro stands on the
core edge. The lower left corner is the one that ``place_macro`` takes.

.. include:: generated/macros.rst

Band, column and channels
-------------------------

The regions are found from the bank positions. The band lies between the top
of the south bank row and the bottom of the north one, the column between the
inner banks of the west and east quadrants, and a pair channel between the
two banks of each pair. The band is split at the column into a west part, a
middle and an east part.

.. include:: generated/regions.rst

The regions follow the data flow.

* Everything that crosses the block from west to east runs in the band: the
  272-bit pass-through, the read data of the west half on its way to the port
  output registers at the east edge, the bank requests and the write lanes.
  About 770 wires pass the cuts beside the column against about 1,390 free
  tracks on M4 and M6 (specification, "Wires at the cuts").
* The west half of the store is selected in the west part of the band, within
  reach of every west bank, and the east half in the east part. Only one
  64-bit word a port then crosses the middle.
* The control units face the task link and APB pins, so they take the band's
  middle and the south column. The DMA faces the AXI pins and takes the north
  column and the north side of the band's middle.
* Banks 2k and 2k + 1 take the two writes of one beat, one even and one odd
  pair, so a pair channel holds the write data registers and the hold buffers
  on the RAM inputs of both banks. A bank request register for the reserve
  read stage would go there as well. It has not been needed.
* The tag RAMs sit beside the lookup at the south edge of the band and leave
  the column open to the south pins.

In run ``rel3`` the cells of ``u_lookup``, which holds the counts and the
allocator, are the largest share of the band's west and east parts too, and
the pair channels are 67 to 88% full, so the regions hold more than the plan
gave them.

Pins
----

``flow/scripts/floorplan_pins.tcl`` gives each port group a range on its edge,
and the pin placer sets the pins inside it. Horizontal pins (west and east)
are on M4 and M6, and vertical pins (north and south) on M5 and M7. All pins
are then fixed.

=====  ==================================================================
edge   range of each group
=====  ==================================================================
west   ``tex_in`` within the band, 1 um in from its top and bottom
east   the band in thirds: ``rp0_*`` and ``rp1_*`` in the top third,
       ``tex_out`` in the middle third, ``rp2_*`` and ``rp3_*`` in the
       bottom third
north  ``axi_*`` within the column, 1 um in from its sides
south  ``apb_*`` and ``scan_*`` from the west side of the column to 3 um
       west of the die centre, ``clk``, ``rst_n``, ``pclk`` and
       ``presetn`` within 3 um of the centre, under the clock root,
       ``task_*`` from 3 um east of the centre to the east side of the
       column
=====  ==================================================================

Each read port's pins thus lie near its own input and output registers, the
pass-through enters and leaves at the band's height, and the AXI and task link
pins lie at the ends of the column that leads to their units. The placer does
not keep a bus in bit order, so only the abstract view gives the order of the
pins inside a group.

.. include:: generated/pins.rst

Power grid
----------

``flow/scripts/power_grid.tcl`` builds one grid for the core and one for the
macros.

* M1 and M2 carry the rails of the standard-cell rows. M5 and M6 straps run at
  a 5.4 um pitch, and M7, M8 and M9 straps at 10.8 um.
* The stacks join M1 to M2, M2 to M5, and each layer from M5 up to the next.
  The connections above M6 are given an explicit cut pitch (0.078 um from M6
  to M7, 0.114 um above), because the default via arrays break the kit's cut
  spacing.
* The macros bring their supply as M4 bars across their full width. The core
  M5 straps run over the macros and are tied down to those bars, with a 2 um
  halo around each macro.
* The block's VDD and VSS pins are its M9 straps, 20 per rail.

.. include:: generated/power_grid.rst

Sign-off feeds each rail at assumed bumps on its M9 straps, one per rail in
every 50 x 50 um window, on the strap of that rail nearest the window's
centre. That gives 15 bumps per rail in three rows at y = 25, 75 and 124 um.

====  ============================================
rail  bump x positions (um)
====  ============================================
VDD   28.96, 72.16, 126.16, 180.16, 212.56
VSS   25.76, 79.76, 122.96, 176.96, 209.36
====  ============================================

Static drop must stay within 3% of the 0.7 V supply on each rail (21 mV). The
sign-off command's ``ir`` check feeds the rails at these bumps and draws the
power of the kit's macro views from each macro (about 2.3 mW per bank RAM and
4.4 mW per tag RAM at the workload).

.. note::

   Figures of run ``rel3`` (sign-off ``ir`` check). VDD drops 14.7 mV
   (2.10%) and VSS 13.8 mV (1.97%), within the 3% limit, both worst at tag
   RAM 0 (``u_lookup/gen_tag_ram[0].u_tag_ram/u_ram``).
   The macro powers come from the SRAMs' typical-only views, so these
   figures are estimates.

Clock structure
---------------

``clk`` enters in the middle of the south edge and drives one root buffer at
the die centre. Every register hangs one cell below a balanced tree: each
clock gate of the RTL is cloned for every group of its registers within
15 um (at most 16), and each clone stands at its group's centre and drives it
directly; registers without a gate get a leaf buffer in groups of the same
size. Clock tree synthesis builds only the root nets, with the clones and
leaf buffers as its sinks, in leaves of at most six within 15 um. Each SRAM
clock pin has a buffer of its own beside the pin, at the level of the gates,
so the SRAMs are clocked one cell ahead of the registers. ``pclk`` has its
own small tree from its pin to the APB slave. The specification's "Clock
tree" gives the plan and its targets, and ``doc/clock_tree.png`` shows the
tree.

.. include:: generated/clock_parts.rst

The insertion delay is the latest arrival of the rising edge at each clock
pin, with the 5% derate of the constraints, measured with one corner loaded
and that corner's parasitics. Skew is the spread of these arrivals over the
registers of one clock. The SRAM clock pins are given apart, since they are
hung on the tree by hand.

.. include:: generated/clock_tree.rst

In run ``rel3`` the sign-off command's clocks check holds the port registers
within 48.5 ps of their mean arrival, against a window of 62.5 ps, and no
register clock pin is over 38.3 ps of slew.

Farthest-bank path
------------------

A read passes five registers, all in ``srl_store``. The port's request is
sampled at edge 0, and the cluster samples ``rpN_rvalid`` with the data at
edge 5, so the conflict-free latency is 5 cycles for every port and bank
against the specification's limit of 6. The bank request register held in
reserve in the pair channel would add the sixth.

====  ========================  ===============================================
edge  register                  RTL name, place
====  ========================  ===============================================
0     port input                head register of ``gen_port[N].u_queue``
                                (``srl_request_queue``), between the east edge
                                and the arbiter
1     arbitration and request   ``row_register`` and ``bank_enable`` of
                                ``gen_bank[B]`` in ``u_arbiter``
                                (``srl_bank_arbiter``), driving the RAM pins
2     SRAM read                 the bank RAM (``srl_bank_ram``)
3     half select               ``data_register`` of ``gen_port[N]`` in
                                ``u_half_west`` or ``u_half_east``
                                (``srl_half_select``)
4     port output               ``data_register`` and ``response_valid`` of
                                ``gen_port[N]`` in ``u_crossbar``
                                (``srl_read_crossbar``), at the east edge
====  ========================  ===============================================

The farthest bank of a port is the one whose signal pins lie farthest, in
Manhattan distance, from the middle of the port's pins. For each stage from
the port to that bank and back, the script takes the path with the least
setup slack at SS, with only the slow corner and its parasitics loaded. The
span is the distance from the launching pin to the capturing pin, and the wire
is the sum of the pin-to-pin distances along the path, buffers included. The
stages that start or end at the RAM rest on its typical view, derated by 10%,
so their slacks are estimates. The first and the last stage include the
port budget of 560 ps.

.. include:: generated/read_path.rst

In run ``rel3`` every stage of the farthest read meets setup at SS in one
cycle, with at least 310.4 ps to spare, so the latency that the testbench
measures, 5 cycles, holds in the layout as well.

The pass-through is measured the same way. Its middle stage crosses the whole
band from the west stage to the east stage.

.. include:: generated/passthrough.rst

Regenerating the tables
-----------------------

``make notes-tables NOTES_RUN=NAME`` reads the final database, its SDC and its
SPEF from ``NOTES_RESULTS`` (by default the flow's results folder in
``build``) and writes every table above. One openroad session reads the slow
corner and writes the layout tables, the read and pass-through stages and the
slow clock figures, and a second reads the fast corner for its clock figures.
Each uses two threads, and both take about 2.5 minutes together. ASAP7 has one
set of extraction rules, so both corners read the flow's one SPEF unless
``NOTES_SPEF_SS`` or ``NOTES_SPEF_FF`` names another. The tables are copied to
``doc/generated`` only when both sessions pass.

The script fails when the database lacks a macro that the RTL instantiates or
holds one that it does not, when a read stage finds no path, or when a pin,
rail or clock is missing. ``make notes-bad-inputs`` shows the first two on
copies of the database (``tests/cases/floorplan_bad_db.tcl``), one without
bank 4 and one whose bank 4 has its read data disconnected.
