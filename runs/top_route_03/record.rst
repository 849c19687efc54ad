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
had not touched) after 40 minutes. The stage's second attempt took the
wires off all 67,688 nets and routed the whole block from its global
routes: 25,417 violations after the first pass, 0 after 51.3 minutes
(22.0 GB at 8 threads). Fill, final database and GDS followed.

Sign-off
--------

``signoff run`` (``signoff_full.txt``): SIGNOFF FAIL, 27 checks pass
(DRC, LVS, IR drop, routing, macros, gatesim, mutants, record among them).

.. list-table:: Sign-off, SS unless named
   :header-rows: 1

   * - Item
     - top_eco_01 (second round)
     - top_route_03 (one round)
   * - setup
     - -8.0 ps, 2 endpoints
     - -16.8 ps, 9 endpoints (``cache_rd_data[107]``)
   * - hold, every corner and mode
     - met (+7.8 ps)
     - met (+6.2 ps)
   * - pins over the slew limit
     - 13 at SS
     - none at any corner
   * - clock slew at TT (limit 60 ps)
     - met
     - 66.8 ps on 8 of 15,483 clock pins (``u_qbuf_write/merged[62]/CLK``)
   * - power on the workload
     - 184.9 mW
     - 186.0 mW

The electrical item failed only on its pending row, which had nothing left
to hold: the slew repair (strengthened drivers and the long-wire repeaters)
cleared every slew miss. The clock-slew miss is new, and the repair stage no
longer repeats far clock loads; it is a pending row. This record first put
it down to the whole-block route. That was wrong: run top_eco_02 read the
same leaf (``clknet_leaf_61_clk_regs``) at 67.8 ps at TT on this run's
routed database before any repair, so the tree stage left it so.

Flat timing and the skew script ran on this sign-off run (``make
flat-timing top-skew``) and both pass. ``skew.txt``: spread 62.4 ps at SS
and 57.2 ps at FF, tiles -16.2 to +4.8 ps from the top's mean at SS and
-12.8 to +15.7 ps at FF. ``flat_timing.txt``: register-to-register setup
+9.3 ps at SS, hold +1.0 ps at FF and +10.8 ps at TT, every path into and
out of the tiles met in both modes at SS, TT and FF (the worst: +11.5 ps
setup out of the tiles at SS).

The worst setup path at SS::

    0.4700  1.0078 v input external delay
    0.0456  1.0554 v input9/Y (BUFx3_ASAP7_75t_R)
    0.0572  1.1126 v u_cache_rd/place8443/Y (BUFx3_ASAP7_75t_SL)
    0.0507  1.1633 v u_cache_rd/wire21190/Y (BUFx16f_ASAP7_75t_R)
    0.0500  1.2133 v u_cache_rd/wire21189/Y (BUFx16f_ASAP7_75t_R)
    0.1259  1.3392 v u_cache_rd/_0758_/Y (AND2x4_ASAP7_75t_SL)
    0.0268  1.3660 v u_cache_rd/_0759_/Y (AO21x1_ASAP7_75t_L)
   -0.0168   slack (VIOLATED)

The port budget's reference register is clocked at 537.8 ps (late) and the
boundary register at 453.7 ps (early, 1.3967 - 0.943 ns), so 84 ps of the
period go to the clock before the 358 ps of the path. The same registers
stood 55 ps early in run top_eco_01. The next step is a delay on these
registers' clock (a buffer ahead of their leaf, in the tree stage or the
repair stage), which their long input wire can afford on hold; it was not
tried in this session.

How the run was driven
----------------------

Placement, the tree stage, global routing and detailed routing ran through
``make top-route``. The routed repair, fill, final database and GDS ran by
hand with the environment that make gives them (``TOP_ECO_ROUNDS=1``: one
round, where the flow's default is two), so that make's stamps, which the
moved procedures had changed, did not start the tree stage again.
