# Ibanda-AGU

Ibanda-AGU is the attention-score unit of one compute cluster. It takes BF16
query and key vectors of 128 elements, aligns each vector to its largest
exponent, rotates it with an exact 128-point integer Walsh-Hadamard transform
and quantizes it to INT4 with a per-token BF16 scale. New keys leave for the
key cache, cached keys come back, and an output-stationary array of 64 queries
by 16 keys, split over eight hardened tiles (`agu_tile`), produces one 64 x 16
block of BF16 scores every 128 cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) at the slow corner, with its own Yosys and OpenROAD flow.

![Placed top level](runs/top_place_01/agu_place.png)

*The top level `agu` after detailed placement: eight tiles in two columns, the
left column mirrored, and the centre column with the SRAMs (run
top_place_01). The picture shows mostly the power grid.*

**Status: the unit is not signed off.** The array tile `agu_tile` is routed
to GDS and gives SIGNOFF PASS (run tile_route_01). The top level `agu` is
built at full size through detailed placement and meets the clock there, but
has no clock tree, routing or full `signoff` run yet. Issue-level status and the open items are listed below; the
figures come from the runs named, recorded at or before the commit that adds runs/tile_route_01.

## Targets and results

SS is 0.63 V and 100 C, with 5% OCV and 30 ps setup uncertainty. A dash
means not measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns | tile: +10.2 ps routed and extracted; top: +36.4 ps after placement (ideal clocks) | tile_route_01, top_place_01 |
| Hold at FF | >= 0 | tile: +5.8 ps | tile_route_01 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile_route_01 |
| Throughput | 8 scores a cycle (8000 a kcycle) | 8000 a kcycle | bench test=workload |
| Key blocks delivered in 120 cycles | 8 scores a cycle | 8000 a kcycle | bench test=keyrate |
| Tile utilization | <= 58% | 55.1% (routed) | tile_route_01 |
| Tile outline | about 90 x 83 um | 96.822 x 89.370 um | tile_route_01 |
| Channels between tiles | <= 10 um | 8.02 um (floorplan) | top_place_01 |
| Die outline | about 1.5 times taller than wide | 289.536 x 411.750 um, 119,216 um2, 1.42 | top_place_01 |
| Cells | tile 26,000, top 19,000 (estimates) | tile 27,356, top 51,199 synthesized | tile_place_01, top_place_01 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.22% (1.53 mV); top not measured | tile_route_01 |
| SLVT share per level | <= 25% | 0% at both levels after placement | tile_place_01, top_place_01 |
| Reserved M7 tracks clear | no wire of the unit | clear on the placed top (202 stripes, 28,886 via landings) | top_place_01 |
| Mutants caught | 26 of 30 and 14 of 20 | tile 29/30 and 20/20, top 28/30 and 19/20 | mutants_01 |

The top's own logic came out at 51,199 cells against the planned 19,000,
mostly in the rotation path (about 36,000 cells, 11,700 flops of vector,
transform and quantizer storage). The size check allows 1.5 times the locked
38,000.

## What is closed and what is open

Closed, with the runs above:

- The specification, interface, integration notes and design review table
  (`doc/`), the bit-exact model and its cases, and the full-size RTL of every
  unit with the ten SRAMs, clock gates and synchronizers behind wrappers.
- The testbench: twelve runs in about 21 s, every score checked, eight scores
  a cycle sustained across a query-block switch at 256 key blocks.
- Constraints for both levels and both modes, and the flow through detailed
  placement at both levels, meeting 0.943 ns at SS with ideal clocks.
- CI (`make ci`): function and mutants at both levels, the tile through
  placement with its floorplan check, the top's netlist, and the early
  sign-off runs of both levels.

Open:

- The top's clock tree, routing, GDS, hand-off views and full `signoff` run.
  The tile was rebuilt from placement with the committed flow and passed
  again (setup +12.8 ps, hold +7.3 ps); a build from a clean checkout has not
  been run.
- The project's own checks for flat timing, clock-tree slew, skew at the top
  and channel widths are not written yet, and the scan shift simulation has
  not run on a final netlist (`signoff/pending`).
- Three mutants survive, each with its reason (runs/mutants_01).
- Coverage is not in CI yet; it joins at RTL freeze, which has not been
  declared.
- The top's cell count is well above the plan, and its centre column is dense
  in the north and sparse in the south (runs/first_synthesis).

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which is
the project's sign-off), `yosys` (with `read_slang`), `openroad`, `verilator`
5, `iverilog` 13, `python3` and GNU `make`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; no kit file is kept here.

The test command, which CI runs, is

    make ci

It runs the model's unit tests, re-checks the generated test cases, runs
`signoff run --only lock,design,bench,mutants` at both levels, carries the
tile through global placement and `signoff run --early`, places the tile and
holds it to the floorplan and scan targets, synthesizes the top and runs
`signoff run --early` on its netlist, and runs the four-state reset check. It
ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make tile-place` | tile synthesis, floorplan, scan swap, power grid, placement and picture |
| `make tile-check` | floorplan and scan check of the placed tile |
| `make top-place TILE_VIEW_DB=build/agu_tile/4_2_scan.odb` | top synthesis, floorplan, power grid and placement, on tile views of the stitched tile |
| `make tile-scan` | scan chains of the placed tile |
| `make tile-final tile-gds` | clock tree, routing, fill, final database and GDS of the tile |
| `make tile-signoff` | full `signoff` run of the tile |

Build results go to `build/`, which is not kept in the repository. Each stage
is redone when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/` | testbench (`agu_tb.sv`) and the four-state check bench |
| `tests/cases/` | generated test vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts |
| `scripts/` | own checks (floorplan, reserved tracks, scan shift, four-state, SLVT) |
| `designs/`, `signoff/` | design descriptions and sign-off configuration |
| `runs/` | run table and records |
