Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. A dash means the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `first_synthesis <first_synthesis/record.rst>`_
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - tile 27,356 cells, top 51,199 cells
   * - `mutants_01 <mutants_01/record.rst>`_
     - both
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - `tile_place_01 <tile_place_01/record.rst>`_
     - agu_tile
     - detailed placement
     - 0 (+4.9)
     - 0
     - -
     - -
     - -
     - 4,406 um2 placed, 52.1% of 95.7 x 88.3 um
   * - `top_place_01 <top_place_01/record.rst>`_
     - agu
     - detailed placement
     - 0 (+36.4)
     - 0
     - -
     - -
     - -
     - 289.5 x 411.8 um die, 51,199 cells synthesized
   * - `tile_route_01 <tile_route_01/record.rst>`_
     - agu_tile
     - GDS, full sign-off (PASS)
     - +10.2
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 4,624 um2 of cells, 55.1% of 95.7 x 88.3 um
   * - `top_route_01 <top_route_01/record.rst>`_
     - agu
     - GDS, full sign-off (FAIL)
     - -17.3
     - -107.5
     - -18.8 (FF)
     - 0
     - 0
     - 88,680 um2 of cells at global routing, 289.5 x 411.8 um die
   * - `tile_route_02 <tile_route_02/record.rst>`_
     - agu_tile
     - GDS, full sign-off (PASS)
     - +15.4
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 96.8 x 89.4 um die, 55.6% utilization
   * - `mutants_02 <mutants_02/record.rst>`_
     - both
     - RTL, with the reset tests
     - -
     - -
     - -
     - -
     - -
     - -
   * - `gatesim_01 <gatesim_01/record.rst>`_
     - both
     - synthesized and final netlists of tile_route_01 and top_route_01
     - -
     - -
     - -
     - -
     - -
     - -
   * - `handoff_01 <handoff_01/record.rst>`_
     - both
     - hand-off views of tile_route_01 and top_route_01, checked
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top_route_02 <top_route_02/record.rst>`_
     - agu
     - detailed routing (0 violations); repair on a copy not routed
     - -87.5 (global routing)
     - -87.5
     - -2.3 (FF, global routing)
     - 0
     - -
     - 88,408 um2 of cells at global routing
   * - `tile_route_03 <tile_route_03/record.rst>`_
     - agu_tile
     - GDS, full sign-off (PASS)
     - +15.1
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 96.8 x 89.4 um die, 4,760.5 um2 of cells, 57% at global routing
   * - `top_place_02 <top_place_02/record.rst>`_
     - agu
     - global routing, stopped (not converging)
     - -30.7 (tree stage, own timing)
     - -
     - -
     - 19 extra iterations, not removed
     - -
     - 88,295 um2 of cells at the tree stage (75%)
   * - `top_eco_01 <top_eco_01/record.rst>`_
     - agu
     - two routed repair rounds on top_route_02, GDS, full sign-off (FAIL), flat timing and skew (PASS)
     - -8.0
     - -14.8
     - +7.8 (FF)
     - 0
     - 0
     - 10,813 um2 of cells, 750,780 um of wire
   * - `top_route_03 <top_route_03/record.rst>`_
     - agu
     - one routed repair round, GDS, full sign-off (FAIL), flat timing and skew (PASS)
     - -16.8
     - -76.7
     - +6.2 (FF)
     - 0
     - 0
     - 10,868 um2 of cells, 761,630 um of wire
   * - `top_eco_02 <top_eco_02/record.rst>`_
     - agu
     - one round of the new routed repair (split clock leaves, later boundary clocks) on top_route_03's routed top, GDS, full sign-off (FAIL), flat timing and skew
     - -15.6
     - -15.6
     - +5.8 (FF)
     - 0
     - 0
     - 10,872 um2 of cells, 761,324 um of wire
   * - `signoff_01 <signoff_01/record.rst>`_
     - both
     - clean make signoff on a fresh clone: both levels to GDS and views, sign-off (tile PASS; top PASS once its record was written), every own script passing
     - +8.3 (top), +15.1 (tile)
     - 0
     - +5.4 (top, FF), +11.7 (tile, FF)
     - 0
     - 0
     - top 10,853 um2 of cells, 764,448 um of wire; tile 4,760.5 um2
   * - `signoff_02 <signoff_02/record.rst>`_
     - both
     - second clean make signoff of the release commit on a fresh clone: both levels to GDS and views, sign-off (tile PASS; top FAIL on slack, electrical and record), every own script passing
     - -33.3 (top), +15.1 (tile)
     - -33.3 (top)
     - +5.8 (top, FF), +11.7 (tile, FF)
     - 0
     - 0
     - top 10,873 um2 of cells, 761,078 um of wire; tile 4,760.5 um2
   * - `top_eco_03 <top_eco_03/record.rst>`_
     - both
     - trials on signoff_02's databases of the constraints read again on the parasitics: a second routed repair round, the global-route stages of both levels
     - +2.7 (top; sign-off slack and electrical only, PARTIAL)
     - 0
     - +2.6 (top, FF)
     - 0 (router violations)
     - -
     - -
   * - `top_eco_04 <top_eco_04/record.rst>`_
     - agu
     - trials on signoff_02's and top_eco_03's routed tops of the routed repair's round check (seen to pass on a layout that meets timing and to fail on one that does not) and of a 30 ps setup margin; nothing routed
     - +30.2 (top, repair session, before any route)
     - 0
     - +10.0 (top, FF, repair session)
     - -
     - -
     - -
   * - `signoff_03 <signoff_03/record.rst>`_
     - both
     - clean make signoff of d342637: tile SIGNOFF PASS; the top's repair stage stopped on its own script; resumed in the same build folder after the fix (not a clean run): top SIGNOFF FAIL, 29 checks pass, the clocks check's port register skew fails at TT and FF
     - tile +14.7; top +23.8
     - 0
     - tile +10.5; top +4.3 (FF)
     - 0 (router violations)
     - 0
     - top 10,847 um2 of cells, 760,020 um of wire; tile 4,759.8 um2
   * - `top_eco_05 <top_eco_05/record.rst>`_
     - agu
     - trials on signoff_03's routed tops of the routed repair's port register step (eight u_cache_wr registers behind a tree repeater moved to a twin leaf buffer) and of its round check on the layout that failed the port register skew
     - +30.2 (top, repair session, before the route)
     - 0
     - +10.0 (top, FF, repair session)
     - -
     - -
     - -
   * - `signoff_04 <signoff_04/record.rst>`_
     - both
     - clean make signoff of 2b42f82: tile SIGNOFF PASS; top built with two repair rounds (port registers held near the mean), top SIGNOFF FAIL (28 checks pass, the clocks check among them) on slack and record; the second round's setup repair swapped the inputs of the gate at the end of the missing path
     - tile +14.7; top -33.9
     - -33.9 (top)
     - tile +10.5; top +8.3 (FF)
     - 0 (router violations)
     - 0
     - top 10,848 um2 of cells, 759,454 um of wire; tile 4,759.8 um2
   * - `top_place_03 <top_place_03/record.rst>`_
     - agu
     - repeatability of the top's detailed placement and tree stages with and without the mirroring step (trial folders, from signoff_05's global placement)
     - +4.6 (top, tree stage, without the step)
     - 0
     - +10.0 (top, tree stage, SS)
     - -
     - -
     - half-perimeter wire 496,401 um without the step, 492,552 um with it
   * - `signoff_05 <signoff_05/record.rst>`_
     - both
     - clean make signoff of f05f063 (setup repair keeps pins and buffers): tile SIGNOFF PASS; top built with two repair rounds, no pin swapped; the top's sign-off fails slack on hold at FF (two SRAM inputs), its other checks had not all ended when this row was written
     - tile +14.7; top +12.6 (flow's final report), setup items pass at sign-off
     - 0 (top, flow's final report)
     - tile +10.5; top -1.9 (FF, sign-off)
     - 0 (router violations)
     - -
     - tile 4,759.8 um2
   * - `top_eco_06 <top_eco_06/record.rst>`_
     - agu
     - trials on signoff_05's databases of the repair stage's placement estimates for the nets whose pins its edits change (0829c37, and TOP_ECO_ESTIMATE=hold of 8dd84a9); one round 1 routed: -3.6 ps setup after its route, from setup repair reading resized nets at their placement
     - +30.6 (repair session, round 1, 0829c37); -3.6 (after that round's route); +24.4 (repair session, hold setting)
     - -3.6 (after the route)
     - +10.0 (FF, repair sessions); -0.4 (FF, after the route)
     - 0 (router violations)
     - -
     - -
   * - `signoff_06 <signoff_06/record.rst>`_
     - both
     - clean make signoff of 0829c37 (placement estimates for the nets whose pins the repair stage's edits change; top routes at 14 threads, top sign-off at 12 cores): tile SIGNOFF PASS (28 checks); top built with two repair rounds, SIGNOFF PASS (30 checks); every own script passed (flat timing: register setup +17.3 ps, hold +4.4 ps at FF; skew 96.5/79.5 ps, tiles -16.6..+15.0 ps); 4 h 54 min
     - tile +14.7; top +19.6
     - 0
     - tile +10.5; top +4.4 (FF)
     - 0 (router violations)
     - 0 (sign-off's drc check)
     - top 10,846 um2 of cells, 758,760 um of wire; tile 4,759.8 um2
   * - `repeat_01 <repeat_01/record.rst>`_
     - both
     - two fresh clones of 3d8f2bc (mirroring step left out) through the top's global routing: every stage the same byte for byte, or as DEF and guides where access point numbering differs
     - +5.1 (top, global-route stage)
     - 0
     - +9.6 (top, FF, global-route stage)
     - 0
     - -
     - half-perimeter wire 496,401 um placed
   * - `top_route_04 <top_route_04/record.rst>`_
     - agu
     - trials to global routing on repeat_01's tile: border registers under their pins, placement density, pin spacing, query SRAM stack position, global-route margins; none routed
     - +10.6 to -29.0 (tree stage)
     - -
     - -
     - see record
     - -
     - cache-read pin-to-register distance 293.5 um to 6.9 um
   * - `route_gap_01 <route_gap_01/record.rst>`_
     - agu
     - repeat_01's second clone routed (head's default top flow); twenty worst paths compared net by net with the global-route stage: 14.9 to 62.5 ps lost, mean 32.0 ps, with no longer wires and the same layers; extracted capacitance up to 24% above the estimate on M7 nets
     - -25.3 (routed, before repair)
     - -
     - -
     - 0
     - 0 (router violations)
     - -
   * - `read_framing_01 <read_framing_01/record.rst>`_
     - agu
     - RTL and bench: status bit 5 taken at the cache-read transfer; the read framing test, inside bench run test=arith, fails on the previous cache_rd (status 0x00 for 0x20) and passes on 698d7a5
     - -
     - -
     - -
     - -
     - -
     - -
   * - `signoff_07 <signoff_07/record.rst>`_
     - both
     - clean make signoff of 698d7a5: tile SIGNOFF PASS (28 checks) and --release PASS; top built with two repair rounds, sign-off failed setup by 0.23 ps at SS and hold by 0.60 ps at FF after the last route (30.8 ps lost); the same build resumed at ad5bdab with the threshold-voltage swap (8 cells): every own script passed, record failed on wire length only, recorded again, then --release SIGNOFF PASS (30 checks)
     - tile +14.7; top -0.2 (clean), +9.4 (resumed)
     - 0
     - tile +10.5; top -0.6 (clean), +2.1 (resumed, FF)
     - 0 (router violations)
     - 0 (sign-off's drc check, resumed)
     - top 743,020 um of wire; tile 4,759.8 um2
   * - `signoff_08 <signoff_08/record.rst>`_
     - both
     - clean make signoff of 3ed3d44 (the threshold-voltage swap after the last route): tile SIGNOFF PASS (28 checks); top built with two repair rounds, the last route leaving -0.2 ps setup and -0.6 ps hold, the swap (8 cells) +9.4/+2.1 ps; top SIGNOFF PASS (30 checks, record 20 of 20); every own script passed; --release PASS at both levels; final DEF and netlist byte for byte signoff_07's resumed build; 4 h 27 min; release 1.1
     - tile +14.7; top +9.4
     - 0
     - tile +10.5; top +2.1 (FF)
     - 0 (router violations)
     - 0 (sign-off's drc check)
     - top 10,828 um2 of cells, 743,022 um of wire; tile 4,759.8 um2

Clean runs
----------

Each clean run is one ``make signoff`` on a fresh clone with an empty build
folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tile
     - Top
   * - signoff_01
     - 9834940, 1092112 from the routed repair on
     - SIGNOFF PASS
     - every check but the record, which failed because the repair stage
       had moved the setup figure; SIGNOFF PASS after ``signoff run
       --record`` on the same build, then ``--release`` (release 1.0)
   * - signoff_02
     - 57f1488 (release 1.0)
     - SIGNOFF PASS, views byte for byte signoff_01's
     - SIGNOFF FAIL: setup -33.3 ps on ``cache_rd_data[6]``, one pin over
       the slew limit, and the record
   * - signoff_03
     - d342637
     - SIGNOFF PASS
     - stopped in the repair stage; resumed, SIGNOFF FAIL on the port
       register skew (47.4 ps at TT, 49.9 ps at FF)
   * - signoff_04
     - 2b42f82
     - SIGNOFF PASS
     - SIGNOFF FAIL: setup -33.9 ps on ``cache_rd_data[7]`` after the
       second repair round's whole-block route
   * - signoff_05
     - f05f063
     - SIGNOFF PASS
     - SIGNOFF FAIL: hold -1.9 ps at FF on two SRAM inputs
   * - signoff_06
     - 0829c37
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks; every own script passed
   * - signoff_07
     - 698d7a5, ad5bdab from the threshold-voltage swap on
     - SIGNOFF PASS, the figures of signoff_06; ``--release``
       PASS
     - SIGNOFF FAIL: setup -0.23 ps at SS, hold -0.60 ps at FF; resumed at
       ad5bdab with the swap, every check but the record (wire length);
       SIGNOFF PASS after ``signoff run --only routing --record``, then
       ``--release``
   * - signoff_08
     - 3ed3d44 (release 1.1)
     - SIGNOFF PASS; ``--release`` PASS
     - SIGNOFF PASS, 30 checks; every own script passed; ``--release``
       PASS
   * - (not kept)
     - 6a6ed40, the flow of 0829c37
     - the figures of signoff_06 (setup +14.7 ps, hold +10.5 ps)
     - a different top: flow final report setup -3.9 ps at SS from
       ``cache_rd_data[7]`` to ``u_cache_rd/border_data[7]``, hold +11.9 ps
       at SS; its databases and sign-off verdict are not in this
       repository

Until commit 3d8f2bc the top's mirroring step made each clean run a new
layout of the top (top_place_03), so the runs before signoff_07 are
separate draws. signoff_08's final DEF and netlist are byte for byte those
of signoff_07's resumed build.

Known weaknesses
----------------

- The repair stage's placement estimates (0829c37) are set up before slew
  and setup repair, and from there on the resizer estimates every net of a
  cell that it resizes at its placement, so setup repair reads long routed
  nets short. In a trial of round 1 on signoff_05's route (top_eco_06) it
  stopped ``u_cache_rd/place8414`` at BUFx5 where signoff_05, on the
  extracted wires, had gone to BUFx12f; that round's route read -3.6 ps on
  ``u_cache_rd/border_data[68]``. ``TOP_ECO_ESTIMATE=hold`` gives the
  estimates before hold repair only, but no route or clean run has tried
  it.
- The repair stage's last whole-block route has no timing repair after it,
  only the threshold-voltage swap of ad5bdab, which changes no wire: it took
  30.8 ps of setup in signoff_07 and signoff_08, 11.2 ps in signoff_06, 17.5 ps in signoff_05 and 53 ps in
  signoff_04 (a cache-read net laid again from M6 onto M2 to M5 after a pin
  swap), and in signoff_02 a neighbouring net's new global route coupled
  12.3 fF onto a cache-read input (top_eco_04).
- The port registers' clock spread is measured by the repair stage at SS
  and FF only, with TT taken to lie between them; its FF reading stands
  about 5% above sign-off's. The tree stage puts long-wire repeaters on
  some branches and not on their twins (``wire9786`` in signoff_03 and
  signoff_04), which the repair stage works around by moving late
  registers to a twin leaf buffer.
- The repair stage's first round has always left work for a second: slew
  misses on register-driven nets that also reach a far scan input, and
  hold at FF on SRAM inputs whose detoured nets the whole-block route
  shortens (about 18 ps on ``u_qbuf2/u_macro/wd_in[89]``). The repeaters
  of 0c2e35e and the SRAM input step behind ``ECO_SRAM_HOLD_PS`` (off)
  have no routed result.
- The incremental route of the repair stage stops on a pin without access
  point (DRT-1231): after 38 minutes on about 2,000 changed nets
  (top_route_03) and after 35 minutes on 455 nets (top_eco_03), so the
  stage routes the whole block by default.
- The top carries about 11,000 hold buffers (about 5,000 placed by the scan
  stages on scan paths), and its cell count is well above the plan
  (51,199 synthesized against 19,000).
- The tile's Liberty view reads 16 to 147 ps more setup into the tiles than
  flat timing at SS, since it assumes an ideal input transition; flat
  timing is the reference for those paths (handoff_01).
- Three mutants survive, each with its reason (mutants_02).
- The rules that write the hand-off views and the final reports follow file
  dates, so after a fresh checkout they run again, with the same result.
- One clean ``make signoff`` takes four and a half to five hours
  (signoff_08: 4 h 27 min, tile build 44 minutes, top build 2 h 55 min
  with two repair rounds, the top's sign-off 38 minutes at 12 cores).
- Release 1.1's top (signoff_08) meets hold at FF by +2.1 ps, the swap's
  own target, and the port registers of ``clk`` within 47.0 ps of their
  mean at SS against 47.15 ps. The repair stage read that spread as
  52.7 ps before its second round, above sign-off's figure, so its round
  check is not a close guide to sign-off's.
- The stages that run the pin access step (both levels' global-route and
  detailed-route stages) write databases that differ from build to build
  in the numbering of their access points, with the same DEF and guides
  (repeat_01); a byte comparison of those databases says nothing, and
  ``scripts/stage_sums.sh`` compares them as DEF and guides.
- About 2,300 of the top's hold buffers stand in the north band after the
  tree stage (repeat_01), about three for each port there, and with the
  border registers under their pins the band fills to 84 to 95%
  (top_route_04). Clocking the input border registers earlier, or delay
  cells in place of BUFx2 chains, would need fewer cells; neither has been
  tried.
- The head's trial options (``TOP_BORDER_REGISTERS``,
  ``TOP_PLACE_DENSITY``, ``TOP_PIN_TRACKS``, the global-route margins and
  the incremental repair route's clearing step) have reached global routing
  at most, and none has been routed (top_route_04).
