Top on the new tile, branches timed as routed
=============================================

This run placed ``agu`` again on the views of run tile_route_03 and carried
it through the tree stage with the tiles' branches timed as routed, global
routing, detailed routing, one round of the routed repair stage, fill, GDS
and ``signoff run``. The later stages were run by hand in the order that
make runs them (see "How the run was driven").

Tree stage
----------

The root's delay is judged on placement parasitics as before, and stops
within 10 ps of the latest tile (at 20 ps this placement stopped at four
buffers, which would leave the lowest tile row about 50 ps late as routed,
since its branch has no delay to give up). Judging the root as routed too,
tried first, asked for seven buffers and 54 ps more latency on every port
path (run top_place_02). The branches are timed as routed: the tile's
registers at its pin plus the view's insertion (224.1 ps at SS) plus the
view's offset from flat timing (18.5 ps), against the top's mean taken
40 ps early.

.. list-table:: Tree stage, SS, placement parasitics (tiles as routed)
   :header-rows: 1

   * - Figure
     - top_route_02
     - top_route_03
   * - Delay buffers at the root
     - 5
     - 5
   * - Branch delay buffers, tiles 0/4, 1/5, 2/6, 3/7
     - 7, 5, 3, 1
     - 6, 3, 1, 0
   * - Tiles against the top's mean
     - -8.8 to +11.0 ps (not as routed)
     - -9.7 to +14.6 ps
   * - Setup at SS, hold at FF after the stage's repair
     - -1.6 ps, +7.7 ps
     - +5.3 ps, +8.4 ps

Run top_eco_01's repair session had moved run top_route_02's branches to
6, 4, 1 and 0 buffers on the extracted wires; this tree stage chose 6, 3,
1 and 0 on its own.

Global and detailed routing
---------------------------

Global routing removed its overflow in 15 extra iterations (run
top_route_02: 11) and read, before and after its repair: setup -169.8 and
+5.1 ps at SS, hold -8.9 and +9.6 ps at FF, with 37 pins left over the slew
limit (worst 547.8 ps at ``u_qbuf0/place7964/A``; run top_route_02: 101 and
-87.5 ps of setup). 88,434 um2 of cells (75%). Detailed routing ended with
0 violations after 53.7 minutes (21.6 GB at 8 threads).

These figures were read from the stage's log before it was overwritten: a
later ``make`` call, after ``flow/top_cts.tcl`` and ``flow/top_common.tcl``
had changed (two procedures moved between them, nothing else), ran the tree
stage again and started global routing again, and was stopped before it
wrote a database. The routed database above comes from the first run of
both stages.

Routed repair
-------------

On the extracted wires the tiles read -17.2 to +5.6 ps from the top's mean
at SS, so no branch changed. Before repair: setup -31.9 ps at SS, hold
-12.8 ps at FF. The session strengthened 156 drivers of slew misses,
repeated the far loads of 83 nets, and read setup +5.0 ps and hold +10.0 ps
after repair, with 1,045 cells new, moved or resized and 1,956 nets to
route again.

The extraction session first stopped on the parasitics that it had
written (``STA-1670``, a syntax error): the tree stage had named three
clock gates' delay buffers after the gates' escaped names, so those names
kept a backslash before an underscore. Both sessions now rename such cells
before the parasitics are written or read, and the tree stage no longer
makes such names.

The incremental route of the changed nets started from 8,922 violations,
was down to 581 after its first optimization pass, and then stopped on a
pin without access point (``DRT-1231`` at
``u_rotation/u_fwht/g_rows[0].line[791]$_DFF_P_/SI``, a net that the repair
had not touched) after 40 minutes. The stage's second attempt, which takes
the wires off every net and routes the whole block from its global routes,
was running when this record was written; its result, the fill, GDS and
sign-off of this run are not in this record.

How the run was driven
----------------------

Placement, the tree stage, global routing and detailed routing ran through
``make top-route``. The routed repair, fill, final database and GDS ran by
hand with the environment that make gives them (``TOP_ECO_ROUNDS=1``: one
round, where the flow's default is two), so that make's stamps, which the
moved procedures had changed, did not start the tree stage again.
