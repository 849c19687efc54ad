Routed repair of top_route_02, two rounds
=========================================

This run carried run top_route_02's routed top (tile_route_02's views)
through the rewritten routed repair stage (``flow/top_eco.tcl``) twice, each
round extracting the routed wires, repairing on them and routing the changed
nets, then fill, GDS and ``signoff run``. The stage's sessions were run by
hand on a copy of the build, in the order that ``make top-eco`` runs them,
so that the build's other stages were left as they were.

Tile branches timed on the extracted wires
------------------------------------------

Run top_route_02's sign-off left the tiles 39 to 87 ps after the top's
registers at SS, because the tree stage had timed their branches on
placement parasitics. The repair session now reads each tile's pin arrival
on the extracted wires, adds the view's insertion delay and the view's
offset from flat timing (18.5 ps, from run top_route_02's flat skew against
its view-based figures), and takes a branch delay buffer out (or puts one
in) while the tile stands more than half a stage from the top's mean:

.. list-table:: First round, SS, extracted wires (the repair session's own reading)
   :header-rows: 1

   * - Tile
     - Before
     - Buffers
     - After
   * - u_tile0 / u_tile4
     - +37.9 / +38.2 ps
     - -1 / -1
     - -10.3 / -9.1 ps
   * - u_tile1 / u_tile5
     - +43.7 / +47.7 ps
     - -1 / -1
     - -8.2 / -8.7 ps
   * - u_tile2 / u_tile6
     - +87.8 / +82.9 ps
     - -2 / -2
     - -4.1 / -4.2 ps
   * - u_tile3 / u_tile7
     - +59.8 / +62.2 ps
     - -1 / -1
     - +11.2 / +11.3 ps

The "after" column is optimistic: a net whose pins changed loses its
extracted parasitics in that session. On the first round's routed wires the
second round read the tiles at +7.4 to +21.9 ps (u_tile1 at -10.2 ps after
a buffer out and back in; a tile now moves one way only).

First round
-----------

The first round repaired with margins of 5 ps (setup) and 10 ps (hold):
78 slew misses found, 34 buffers inserted, 497 hold buffers, setup -4.8 ps
and hold +10.0 ps in its own reading, 581 cells new, moved or resized and
1,133 nets to route again. The incremental route ended with 0 violations
after 38.7 minutes (22.1 GB at 8 threads), with no pin left without an
access point. ``signoff run`` on the filled layout then read:

.. list-table::
   :header-rows: 1

   * - Item
     - top_route_02 (no repair)
     - top_eco_01, first round
   * - setup at SS
     - -27.0 ps, 9 endpoints
     - -20.4 ps, 44 endpoints (``cache_rd_data[20]``)
   * - hold at FF
     - -31.7 ps, 152 endpoints (scan inputs into tiles 2 and 6)
     - -4.9 ps, 2 endpoints (``u_qbuf_write/merged[190]`` to an SRAM input)
   * - pins over the slew limit at SS / TT / FF
     - 104 / 34 / 20
     - 49 / 21 / 12 (worst 605.6 ps, ``u_qbuf_write/_7184_/A``)

The scan inputs' hold misses into the tiles went with the tiles' clock. The
first round's sign-off run lost its DRC, IR, macros, routing and mutants
items: its output folder was moved away while it ran, so those items
stopped on a missing file and are not recorded; the items above had been
written before.

The worst setup path, at SS::

    0.4700  0.9876 v input external delay
    0.0215  1.0135 v input41/Y (BUFx6f_ASAP7_75t_SL)
    ...
    0.1812  1.2882 v u_cache_rd/wire21238/Y (BUFx12f_ASAP7_75t_SL)
    0.0687  1.3569 v u_cache_rd/_0950_/Y (AND2x4_ASAP7_75t_SL)
    0.0210  1.3779 v u_cache_rd/_0951_/Y (AO21x1_ASAP7_75t_SL)
   -0.0204   slack (VIOLATED)

The boundary register's clock arrives 55 ps before the port budget's
reference register at SS (early against late, 5% OCV on a 517 ps tree), and
the input wire of about 150 um still has one 181 ps stage. The repair
session had read the worst setup at -4.8 ps; on the routed result the
second round's extraction read -11.5 ps and sign-off -20.4 ps, so about
7 ps came from the nets routed again (timed on estimates in the session)
and about 9 ps lie between the stage's extraction and sign-off's.

Of the 49 slew misses left, 39 sit behind BUFx2 to BUFx5 or INVx1 to INVx3
cells that drive long wires around the query SRAMs (the three worst nets
span 47 x 55 um, 72 x 33 um and 34 x 49 um; ``u_qbuf_write/place8345`` is
a BUFx3 driving 14 loads).
repair_design had found them on the extracted wires and judged them fixed.

Second round
------------

Changes from the first round: each buffer or inverter that drives a pin over
85% of the slew limit at SS is first made the strongest of its kind
(BUFx12f, INVx8, same threshold voltage), while every net still has its
extracted parasitics; setup is repaired to a 20 ps margin. A hold margin of
15 ps was tried too and asked for 7,280 hold buffers and 13,851 nets to
route again; it was stopped before routing and hold kept its 10 ps.

The second round read the first round's routed top on its extraction at
-11.5 ps of setup and -4.9 ps of hold at FF (the hold figure as sign-off's),
strengthened 157 drivers; repair_design then found 27 slew misses and
inserted 2 buffers, and hold repair 98 buffers; it and read +12.2 ps of setup and +10.0 ps of hold after
repair. It left 280 cells new, moved or resized and 552 nets to route. The
incremental route started from 4,168 violations (the strengthened cells
moved their neighbours' pin access) and ended with 0 after 36 minutes. The
router process then began a second pin-access pass after writing its
database, and was stopped; the database that it had written was used.

.. list-table:: Sign-off, SS unless named
   :header-rows: 1

   * - Item
     - First round
     - Second round
   * - setup
     - -20.4 ps, 44 endpoints
     - -8.0 ps, 2 endpoints (``cache_rd_data[20]``)
   * - hold at FF
     - -4.9 ps, 2 endpoints
     - met at every corner and in both modes
   * - pins over the slew limit, SS / TT / FF
     - 49 / 21 / 12
     - 13 / 7 / 6 (worst 507.0 ps, ``u_qbuf_write/_7184_/A``)
   * - port-register skew, clock slew (clocks)
     - not reached
     - pass (16 of 16)
   * - verdict
     - not reached (see above)
     - SIGNOFF FAIL: 27 checks pass (DRC, LVS, IR, clocks, gatesim,
       mutants among them); slack and record fail, electrical open
       (``signoff_full.txt``)

The 13 slew misses left sit at the far end of long routes: three loads of
``u_qbuf_write/place8345`` (now a BUFx12f) 93 um away beyond the query
SRAMs, two nets driven by INVx8, four from AND2x2 and OA21x2 gates, a
register output and a scan input in ``u_repeat2``, and the cache read
input wire above. A strong driver does
not help where the wire's own RC sets the slew; the stage now repeats those
wires (``flow/top_eco.tcl``, after the strengthening), which was tried as a
repair session on the second round's routed result and repeated 68 nets,
but was not routed or signed off in this run.

Clock skew across the levels and flat timing
--------------------------------------------

Both were run on the second round's sign-off (``make flat-timing top-skew``,
the tile by tile_route_02's own sign-off run), and both pass.

``skew.txt``: the spread over every ``clk`` register is 72.7 ps at SS and
69.0 ps at FF (run top_route_02: 117.7 and 84.6 ps), and the tiles stand
+10.4 to +23.4 ps from the top's mean at SS (were +39.1 to +86.9 ps) and
-2.5 to +27.3 ps at FF. The repair session's own reading of the tiles
(+7.4 to +21.9 ps at SS) was within 3 ps of these.

``flat_timing.txt``: register-to-register setup +6.4 ps at SS, hold
+3.8 ps at FF (inside a tile, whose own sign-off reads +5.5 ps) and
+10.6 ps at SS, and every path into and out of the tiles met in both modes
at SS, TT and FF. Flat timing leaves the port paths to the top's sign-off,
which times them against the streams' budgets; flat timing reads the
worst of them at -22.0 ps at SS (sign-off: -8.0 ps), reports it and does
not judge it. Why the two readings differ by 14 ps was not looked into.

The record item failed on the hold figure, which moved from the recorded
-18.8 ps to +7.8 ps; ``runs/signoff.csv`` now carries this run's figures.

What was not checked
--------------------

The first round's DRC, IR drop, macros, routing and mutants items (the run
was cut short, see above). The stage's sessions were run by hand in the
order of ``make top-eco``, not through make. The tile in this run is
tile_route_02's (hold +5.5 ps at FF); the new tile of run tile_route_03
went into run top_route_03.
