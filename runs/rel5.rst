Run rel5 and the patch's drop step
==================================

Trial drop1: a patch route that is not clean
--------------------------------------------

The kept-wire patch of the ECO stage drops its edit when its route does not
end clean (``flow/scripts/eco_patch_route.tcl``: violations, unrouted nets
or a stop after the last attempt), and the stage's recipe in
``flow/eco.mk`` then takes the swapped database unchanged. Trial ``drop1``
ran that step on a bad input: the edit of trial ``patch2``
(``runs/rel4.rst``: one HB2 delay cell on ``drt2``'s routed block) with the
router held to its first iteration (``DETAILED_ROUTE_END_ITERATION=0``),
which in ``patch2``'s route left 14 violations before the second iteration
cleared them. The script was the committed one, at 4 threads; the recipe's
drop lines were run after it by a shell script, with ``drt2``'s routed
database standing in for the swapped one.

======================================  =========================================
figure                                  ``drop1``
======================================  =========================================
attempt 1                               stopped on DRT-1231 at the SE pin of
                                        ``u_store/u_arbiter/gen_bank[5].
                                        data_register[49]``, as in ``patch2``
                                        (2,016 s); its net lost its wire
attempt 2                               iteration 0 only: 14 violations
                                        (2 shorts, 1 metal spacing, 3
                                        end-of-line keep-out, 1 end-of-line
                                        spacing, 7 recheck; M2 and M3), 2,077 s
script's verdict                        ``[WARNING FLW-0990] Patch dropped: the
                                        route ended with 14 violations
                                        (6_eco_patch_drc.rpt)``, exit 0, no
                                        database written
recipe                                  printed ``eco_patch_dropped.txt``,
                                        copied the swapped database to
                                        ``6_1_fill.odb``; the two files compare
                                        equal
wall time, peak memory                  1 h 8 min 43 s, 27.1 GB
======================================  =========================================

So a patch whose route is not clean is dropped and the flow goes on with the
swapped database, as the stage says. The other two ways to a drop (unrouted
nets; a stop in the fourth attempt, or one with no pin to release) have not
been run on a bad input.
