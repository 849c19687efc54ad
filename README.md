# Ibanda-AGU

Ibanda-AGU is the attention-score unit of one compute cluster. It takes BF16
query and key vectors of 128 elements, aligns each vector to its largest
exponent, rotates it with an exact 128-point integer Walsh-Hadamard transform
and quantizes it to INT4 with a per-token BF16 scale. New keys leave for the
key cache, cached keys come back, and an output-stationary array of 64 queries
by 16 keys, split over eight hardened tiles (`agu_tile`), produces one 64 x 16
block of BF16 scores every 128 cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) at the slow corner, with its own Yosys and OpenROAD flow.

![Top floorplan](runs/top_eco_01/agu_floorplan.png)

*The top level `agu` of run top_eco_01, routed and repaired: eight tiles in
two columns with their pins on the inner edge, the ten SRAMs, the 8 um
channels, and the centre column's cells coloured by unit, with the clock,
hold and repair buffers apart (drawn by `flow/floorplan_image.py`, `make
top-floorplan-image`). The tile's own floorplan is in
`runs/tile_route_01/agu_tile_floorplan.png`.*

**Status: the unit is not signed off, and release 1.0 is not declared.**
The array tile `agu_tile` gives SIGNOFF PASS on its layout rebuilt with
15 ps of hold margin (run tile_route_03, hold +11.7 ps at FF). The top
level `agu` went through two full `signoff` runs this round. Run
top_route_03 (the top on that tile, its tiles' branches timed as routed,
one round of the routed repair stage) passes 27 checks, among them DRC,
LVS, IR drop, hold at every corner and every slew limit of the cells; it
fails on setup (-16.8 ps at SS on nine cache read inputs) and on the clock
slew at TT (66.8 ps against 60 ps on 8 clock pins), both listed in
`signoff/pending`. Run top_eco_01 (two repair rounds on the older
top_route_02) passed the clocks check and failed on setup (-8.0 ps) and 13
slew pins. Flat timing and the skew script pass on both runs.
The figures below come from the runs named, at commit ba4d5f6 and later on
the main branch.

## Targets and results

SS is 0.63 V and 100 C, with 5% OCV and 30 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns | tile +15.1 ps; top -16.8 ps on 9 cache read input paths (top_eco_01: -8.0 ps on 2) | tile_route_03, top_route_03 |
| Hold at FF | >= 0 | tile +11.7 ps; top met at SS, TT and FF in both modes (+6.2 ps) | tile_route_03, top_route_03 |
| Worst flat slack across the levels | >= 0 | register paths: setup +9.3 ps at SS, hold +1.0 ps at FF, +10.8 ps at TT; into and out of the tiles +11.5 ps setup or better (top_eco_01: +6.4 ps setup, +3.8 ps hold) | top_route_03 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (28 checks); top FAIL (27 pass; clocks fails on clock slew at TT, slack open on setup, electrical only on its emptied pending row) | tile_route_03, top_route_03 |
| Throughput | 8 scores a cycle (8000 a kcycle) | 8000 a kcycle | bench test=workload |
| Key blocks delivered in 120 cycles | 8 scores a cycle | 8000 a kcycle | bench test=keyrate |
| Tile utilization | <= 58% | 57% at global routing | tile_route_03 |
| Tile outline | at most 8,660 um2 | 96.822 x 89.370 um, 8,653 um2 | tile_route_03 |
| Channels between tiles | <= 10 um | 8.022 um, all six (routed top) | top_route_01 |
| Die outline | at most 119,300 um2, about 1.5 times taller than wide | 289.536 x 411.750 um, 119,216 um2, 1.42 | top_route_03 |
| Cells | tile 26,000, top 19,000 (estimates) | tile 27,356, top 51,199 synthesized | first_synthesis |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.23%; top VDD 1.66% (11.6 mV), VSS 1.73% (12.1 mV) | tile_route_02, top_eco_01 |
| Power on the workload | estimate | top 186.0 mW, tile 11.7 mW (SRAM power from their views only) | top_route_03, tile_route_03 |
| SLVT share per level | <= 25% | tile 0.32%, top 0.55% | tile_route_02, top_route_01 |
| Reserved M7 tracks clear | no wire of the unit | clear on the routed top (2,443 signal wire shapes on M7); the top's abstract leaves the reserved lines open | top_route_01, handoff_01 |
| Clock skew across the levels | <= 150 ps spread, tiles within 50 ps of the top, at SS and FF | spread 62.4 ps at SS and 57.2 ps at FF; tiles -16.2 to +4.8 ps from the top's mean at SS, -12.8 to +15.7 ps at FF (top_eco_01: 72.7 and 69.0 ps, tiles up to +27.3 ps) | top_route_03 |
| Mutants caught | 26 of 30 and 14 of 20 | tile 29/30 and 20/20, top 28/30 and 20/20 | mutants_02 |
| Coverage | 90% of lines and branches | tile 100% and 98.0%; top 100% and 99.5% | mutants_02 |
| Gate-level runs | every bench run on both netlists | 24 of 24 items at each level | gatesim_01, top_eco_01 |

The top's own logic came out at 51,199 cells against the planned 19,000,
mostly in the rotation path (about 36,000 cells, 11,700 flops of vector,
transform and quantizer storage). The size check allows 1.5 times the locked
38,000.

## What is closed and what is open

Closed, with the runs above:

- The specification, interface, integration guide and design review table
  (`doc/`), the bit-exact model and its cases, and the full-size RTL of every
  unit with the ten SRAMs, clock gates and synchronizers behind wrappers.
- The testbench: twelve runs, every score checked, eight scores a cycle
  sustained across a query-block switch at 256 key blocks, and the reset
  rules as tests (each reset alone, together, at its minimum length, from a
  random power-up state, and in every cycle of the clock-domain handshakes).
  Every run also passes on the synthesized and final netlists of both
  levels (gatesim_01).
- The tile: SIGNOFF PASS with 11.7 ps of hold at FF (tile_route_03).
- The top's clock tree from the floorplan, its tiles' branches timed as
  routed in the tree stage and timed again on the extracted wires in the
  routed repair stage: tiles within 22 ps of the top's registers on the
  repaired top of run top_eco_01 (the repair stage's reading), port-register
  skew and clock slew pass in sign-off.
- Hold at the top at every corner, every cell slew limit, and flat timing
  and the clock skew across both levels in both modes at SS, TT and FF
  (top_route_03; hold, flat timing and skew also on top_eco_01).
- The routed repair stage (`make top-eco`, two rounds): extraction, branch
  timing, driver strengthening and long-wire repeaters for slew misses,
  repair_design and repair_timing, and an incremental route of the changed
  nets with a whole-block route from the global routes if the router stops
  on a pin without access point (top_eco_01).
- Hand-off: `make handoff` writes GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC and corner timing reports of both levels with a
  checksum manifest; the LEF pins match the GDS (handoff_01).
- Own checks, each with a `-fails` target: scan shift, four-state, flat
  timing (both modes at SS, TT and FF), clock skew across the levels (SS and
  FF), SLVT share, channels and utilization, reserved M7 tracks, abstract
  against GDS; `make signoff`'s summary is tested in CI.
- CI (`make ci`): function, mutants and coverage at both levels, the tile
  through placement with its floorplan check, the top's netlist, the early
  sign-off runs of both levels, and the summary of `make signoff`.

Open (`signoff/pending` and below):

- The top's sign-off. Run top_route_03 fails on setup at SS (-16.8 ps on
  nine `cache_rd_data` inputs: their boundary registers stand about 150 um
  from their ports and are clocked 84 ps before the port budget's reference
  register) and on the clock slew at TT (66.8 ps on 8 clock pins of one
  register-tree leaf after the repair stage's whole-block route). A later
  clock for those boundary registers is the next step. Fixing them in the
  north band instead (run top_place_02) put six hold buffers on each short
  input path and did not route.
- The routed repair stage's incremental route stopped on a pin without
  access point in run top_route_03 and fell back to routing the whole block
  (51 minutes); run top_route_03 ran one round, the flow's default is two,
  and two rounds have not yet run through make.
- `make signoff` has not been run from a clean checkout (it builds both
  levels and signs them off, about five hours), so release 1.0 is not
  declared.
- The tile's Liberty view reads 16 to 147 ps more setup into the tiles than
  flat timing at SS, since it assumes an ideal input transition; flat
  timing is the reference for those paths (handoff_01).
- Three mutants survive, each with its reason (mutants_02).
- The top's cell count is well above the plan; the north of the centre
  column is three to nine times denser than the south.
- The rules that write the hand-off views and the final reports follow file
  dates, so after a fresh checkout they run again (with the same result).

Not measured by the project: the SDC sets no clock-path slew limit, so there
is no own clock-slew script; sign-off's clocks check holds every clock pin
to 60 ps at the typical corner.

RTL freeze is declared from commit 42e6261. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message and in runs/.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which is
the project's sign-off), `yosys` (with `read_slang`), `openroad`, `verilator`
5, `iverilog` 13, `python3` and GNU `make`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; no kit file is kept here.

The test command, which CI runs, is

    make ci

It runs the model's unit tests, re-checks the generated test cases, runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, carries the
tile through global placement and `signoff run --early`, places the tile and
holds it to the floorplan and scan targets, synthesizes the top and runs
`signoff run --early` on its netlist, and runs the four-state reset check. It
ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make tile-place` | tile synthesis, floorplan, scan swap, power grid, placement and picture |
| `make tile-check` | floorplan and scan check of the placed tile |
| `make tile-final tile-gds tile-handoff` | the tile's scan chains, clock tree, routing, fill, final database, GDS and hand-off views |
| `make top-place` | top synthesis, floorplan, power grid and placement, on the routed tile's views |
| `make top-final top-gds top-handoff` | the top's scan chains, clock trees, routing, routed repair, fill, final database, GDS and hand-off views (`TOP_ECO_ROUNDS` sets the repair stage's rounds, one by default; `TOP_ECO_ROUTE=incremental` routes only the changed nets, with the whole block as the fallback, where the default routes the whole block from its global routes; `TOP_ECO=0` fills the routed database without it) |
| `make signoff` | builds both levels, runs `signoff` on each and every own check (the tile's sign-off beside the top's build, the layout checks beside the top's sign-off), and prints a summary |
| `make flat-timing top-skew` | flat timing and clock skew across the levels, from the sign-off runs' netlists and parasitics |
| `make top-scan-sim top-check-channels top-slvt top-check-m7` | the top's scan shift, channel and utilization, SLVT and reserved-track checks |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and corner timing reports of both levels in `build/handoff`, with `manifest.sha256` |
| `make handoff-check handoff-boundary` | the abstracts against the GDS, and the tile's Liberty view against flat timing at its boundary |
| `make top-floorplan-image tile-floorplan-image` | floorplan pictures coloured by unit |
| `make pin-table` | the pin table of the integration guide |

Each own check has a target ending in `-fails` that shows it failing on a
bad input.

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
| `scripts/` | own checks (floorplan, reserved tracks, scan shift, four-state, SLVT, flat timing, skew, abstracts) and the pin table generator |
| `designs/`, `signoff/` | design descriptions and sign-off configuration |
| `runs/` | run table and records |
