Run rel11
=========

``make signoff`` of commit 5787064 in a clean clone with an empty build
folder, at the flow's 12 threads, started at 01:06 UTC on 29 December. Its
RTL, constraints and flow are those of ``rel10`` (commit 2a83c34); only the
bench differs, whose ``+test=reset_core`` now reads every counter after the
first reset and ends with core resets around the end of a load. The run was
made so that the sign-off command's gatesim check runs the new bench on the
synthesised and the final netlist.

Stages
------

===============================  ===================  ==========================================
stage                            ended (UTC)          figures
===============================  ===================  ==========================================
synthesis                        01:11
placement                        01:31
clock tree and its repair        01:46
global route and its repair      03:19 (1 h 33 min)   gate before detailed routing met: setup
                                                      +20.0 ps at SS (target 20), hold +15.0 ps,
                                                      0 slew / 0 load pins; 273 input delay
                                                      cells, 13 clock nets detoured
detailed routing                 04:48                violations 226, 1, 0 in its last three
                                                      iterations
ECO, final report, GDS           05:13                27 flavour swaps, no kept-wire patch;
                                                      worst setup slack 5.89 ps, hold 6.1 ps,
                                                      TNS 0
===============================  ===================  ==========================================

The gate figures, the swap count and the final slacks are those of
``rel10``. The run's own whole sign-off had passed ``rebuilt`` (the views
written from this run equal the committed views of ``rel10``), placement,
size, structure, grid, design, equivalence and crossings by 05:33, and had
not ended when the records below were committed; its verdict is not
recorded here.

Gatesim
-------

``signoff run signoff/ivrea_srl.toml --only gatesim -j 5 --out
build/signoff/gatesim11`` on this run's build (``gatesim11``), 05:17 to
05:27:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 584 s

Each of the 12 bench runs passed on the synthesised and on the final
netlist, from the random starts seed1, seed2 and seed3 and from all ones.
