Clean make signoff
==================

This run built both levels from a fresh clone of the repository, with
``build/`` a link to an empty folder, and signed them off with ``make
signoff``. It ran in two make calls on the same clone, because the routed
repair stage was still being changed while the first stages ran:

1. ``make top-route`` at commit 9834940 (03:21 to 05:49): synthesis of both
   levels, the tile to its final database and views, and the top through
   detailed routing.
2. ``git pull`` to commit 1092112, then ``make signoff`` (from 05:49): the
   tile's GDS, the tile's sign-off beside the top's routed repair, fill,
   final database, GDS and views, the top's sign-off beside the layout
   checks, then flat timing and skew.

Between the two commits only the routed repair stage (``flow/top_eco.tcl``
and its rule in the Makefile) and ``signoff/pending`` changed (``git diff
9834940 1092112`` outside ``runs/``, ``doc/`` and the README), and every
stage is stamped by the content of its inputs, so the second call took the
first call's databases as its own and rebuilt nothing before the repair
stage. Both calls ran at 8 threads.

.. list-table:: Stage times (first call, then second)
   :header-rows: 1

   * - Stage
     - Minutes
   * - tile, synthesis to final database
     - 27
   * - top synthesis, floorplan, grid, placement, scan chains
     - 10
   * - top clock trees
     - 7
   * - top global routing
     - 31
   * - top detailed routing (0 violations, 21.8 GB; paused 7 minutes for memory
       beside another run)
     - 71
   * - top routed repair, one round: extraction 1, repair 4, whole-block
       route 64 (0 violations, 22.6 GB)
     - 69
   * - top fill, final database, GDS, views and corner reports
     - 6

The tile's sign-off ran beside the top's build and the layout checks beside
the top's sign-off, at 6 jobs each, as ``make signoff`` runs them.

Routed repair
-------------

On the extracted wires the tiles read -6.4 to +20.2 ps from the top's mean,
so no branch changed. Before repair: setup -30.4 ps at SS, hold -3.0 ps at
FF. The session split three clock leaves (``clknet_leaf_61``, ``_19`` and
``_30`` of the register tree, 17 clock pins over 51 ps at TT), put 8 delay
buffers on the clocks of 20 ``u_cache_rd`` boundary registers, strengthened
179 drivers of slew misses in one pass (a second pass found none),
repeated the far loads of 90 nets, and read setup +18.6 ps at SS and hold
+10.0 ps at FF after repair, with 942 cells new, moved or resized and 1,730
nets to route again. The whole block was then routed again from its global
routes with no violation.

Sign-off
--------

The summary of ``make signoff`` (``make_signoff.txt``) and each level's
sign-off lines (``signoff_tile.txt``, ``signoff_top.txt``):

- ``agu_tile``: SIGNOFF PASS, 28 checks (setup +15.1 ps at SS, hold +11.7 ps
  at FF, IR drop 0.22%, the figures of run tile_route_03, which this build
  repeats).
- ``agu``: SIGNOFF FAIL, 29 checks pass and only ``record`` fails: setup
  slack at SS came out +8.3 ps against the -16.8 ps that
  ``runs/signoff.csv`` held from run top_route_03, which is more than 2% of
  the period (18.9 ps) apart. Every other check passes, among them slack
  (setup +8.3 ps at SS, hold +5.4 ps at FF, +10.6 ps at SS and +12.3 ps at
  TT, in both modes), electrical (no pin over a slew limit; worst 318.2 ps
  at ``u_cache_rd/_0766_/A`` at SS against 320), clocks (clock slew 44.1 ps
  at TT, port registers within 33.7 ps of their mean at SS against 47.2),
  DRC, LVS, routing and IR drop (1.73% on VSS, 1.66% on VDD).

The figures moved because the repair stage changed, so the record was
written again from this build: ``signoff run signoff/agu.toml --record``
in a run of its own on the same build (the tool refuses ``--record``
together with ``--release``). That run (``signoff_top_record.txt``) gave SIGNOFF PASS, 29 checks,
with the record not compared (``N/A``, 18 figures written);
``runs/signoff.csv`` now holds its figures, which equal those of the make
run. ``signoff run signoff/agu.toml --release`` on the same build then
gave SIGNOFF PASS, 30 checks, with the record compared
(``release_top.txt``); the tile's release run gave SIGNOFF PASS, 28 checks
(``release_tile.txt``).

.. list-table:: Top level, SS unless named
   :header-rows: 1

   * - Item
     - top_route_03
     - top_eco_02
     - signoff_01
   * - setup
     - -16.8 ps, 9 endpoints
     - -15.6 ps, 1 endpoint
     - +8.3 ps (``proj_valid`` to a clock gate's enable)
   * - hold (FF)
     - +6.2 ps
     - +5.8 ps
     - +5.4 ps (into a query SRAM's write data, an estimate)
   * - pins over the slew limit
     - none
     - 2
     - none (worst 318.2 ps)
   * - clock slew at TT (limit 60 ps)
     - 66.8 ps on 8 pins
     - 48.8 ps
     - 44.1 ps
   * - port registers from their mean (limit 47.2 ps)
     - 20.3 ps
     - 27.5 ps
     - 33.7 ps
   * - power on the workload
     - 186.0 mW
     - 186.1 mW
     - 186.1 mW
   * - cell area, wire
     - 10,868 um2, 761,630 um
     - 10,872 um2, 761,324 um
     - 10,853 um2, 764,448 um

Own checks
----------

Every own step of ``make signoff`` passed (``make_signoff.txt``):

- scan shift through the 6 chains of the tile and the 64 chains of the top
  (55,507 flops) on the final netlists; four-state reset check (529
  ``clk`` and 48 ``ring_clk`` cycles, no unknown output);
- SLVT share: tile 0.30% of 31,618 cells, top 0.38% of 67,069;
- channels 8.022 um between all six tile pairs, tile utilization 56.71%
  (limit 58%); reserved M7 tracks clear (2,867 signal wire shapes on M7, none
  on or beside a reserved line); both abstracts match their GDS, and the
  top's leaves the 1,508 reserved lines open;
- hand-off views of both levels with their manifest;
- flat timing (``flat_timing.txt``), both modes at SS, TT and FF:
  register-to-register setup +9.1 ps at SS, hold +5.4 ps at FF, +10.6 ps at
  SS and +12.3 ps at TT; into the tiles hold +6.4 ps at FF and setup
  +173.0 ps at SS; out of them setup +47.4 ps at SS;
- clock skew across the levels (``skew.txt``): spread 69.5 ps at SS and
  61.8 ps at FF, tiles -4.3 to +20.1 ps from the top's mean at SS and -9.8
  to +17.5 ps at FF. The same script at TT, run by hand for the integration
  notes and not judged: the top's registers spread 63.5 ps.

What was left unchecked
-----------------------

- The first make call's databases were taken as the second's: its stages
  before the repair did not run again under commit 1092112, which changed
  none of their inputs.
- The setup margin at the top is small: +8.3 ps at SS, and the worst slew is
  1.8 ps under its limit. A route that moves a long net can take either
  away; the next change to the top needs a full sign-off.
- The hold figures into the SRAMs rest on their typical-only timing views
  with 10% derating.
