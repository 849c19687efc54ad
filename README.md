# Ibanda-AGU

Ibanda-AGU is the attention-score unit of one compute cluster. It takes BF16
query and key vectors of 128 elements, aligns each vector to its largest
exponent, rotates it with an exact 128-point integer Walsh-Hadamard transform
and quantizes it to INT4 with a per-token BF16 scale. New keys leave for the
key cache, cached keys come back, and an output-stationary array of 64 queries
by 16 keys, split over eight hardened tiles (`agu_tile`), produces one 64 x 16
block of BF16 scores every 128 cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) at the slow corner, with its own Yosys and OpenROAD flow.

![Routed top level](runs/top_route_01/agu_final.png)

*The routed top level `agu`: eight tiles in two columns, the left column
mirrored, and the centre column with the SRAMs (run top_route_01). The
picture shows mostly the power grid.*

**Status: the unit is not signed off.** The array tile `agu_tile` is routed
to GDS and gives SIGNOFF PASS (run tile_route_01). The top level `agu` is
routed to GDS with no router violation, and its first full `signoff` run
fails on slew, setup, hold and port-register skew (run top_route_01); each
miss stands in `signoff/pending` with its figure. The figures below come from
the runs named, recorded in commit 42e6261.

## Targets and results

SS is 0.63 V and 100 C, with 5% OCV and 30 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns | tile +12.8 ps; top -17.3 ps (19 endpoints), -19.5 ps at two scan outputs | tile_route_01, top_route_01 |
| Hold at FF | >= 0 | tile +7.3 ps; top -18.8 ps (15 endpoints) | tile_route_01, top_route_01 |
| Worst flat slack across the levels | >= 0 | setup -17.3 ps at SS, hold -11.0 ps at FF (register paths, own SPEF of the top); across the tile boundary -0.6 ps setup into u_tile3, -7.0 ps hold into u_tile7 | top_route_01 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks); top FAIL on slack, clocks and electrical, 26 checks passed (DRC, LVS, routing, IR, equivalence, crossings among them) | tile_route_01, top_route_01 |
| Throughput | 8 scores a cycle (8000 a kcycle) | 8000 a kcycle | bench test=workload |
| Key blocks delivered in 120 cycles | 8 scores a cycle | 8000 a kcycle | bench test=keyrate |
| Tile utilization | <= 58% | 55.6% (routed, taps counted) | tile_route_01 |
| Tile outline | about 90 x 83 um | 96.822 x 89.370 um, 8,653 um2 | tile_route_01 |
| Channels between tiles | <= 10 um | 8.022 um, all six (routed top) | top_route_01 |
| Die outline | about 1.5 times taller than wide | 289.536 x 411.750 um, 119,216 um2, 1.42 | top_route_01 |
| Cells | tile 26,000, top 19,000 (estimates) | tile 27,356, top 51,199 synthesized; top 70,802 placed standard cells | first_synthesis, top_route_01 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.23% (1.60 mV); top 1.73% (12.1 mV), SRAMs at 4 and 3 mW | tile_route_01, top_route_01 |
| SLVT share per level | <= 25% | tile 0%, top 0.55% | tile_route_01, top_route_01 |
| Reserved M7 tracks clear | no wire of the unit | clear on the routed top (2,443 signal wire shapes on M7) | top_route_01 |
| Clock skew across the levels | <= 150 ps spread, tiles within 50 ps of the top | 241.5 ps spread at SS (within the top's own registers), tiles 1, 2, 3, 5 and 7 53 to 116 ps late | top_route_01 |
| Mutants caught | 26 of 30 and 14 of 20 | tile 29/30 and 20/20, top 28/30 and 19/20 | mutants_01 |
| Coverage | 90% of lines and branches | tile 100% and 98.0%; top 100% and 99.5% | tile_route_01, top_route_01 |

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
- Constraints for both levels and both modes, and the flow from RTL to GDS
  and hand-off views at both levels.
- The tile: SIGNOFF PASS on its routed layout.
- The top: scan chains (15 on `clk`, one on `ring_clk`), clock trees with the
  SRAMs on the register tree, routing with no violation, GDS, and a full
  `signoff` run. The scan shift simulation passes through all 64 chains of
  the final top with the tile's netlist linked in (55,507 flops), and the
  channel, SLVT and reserved-track checks pass on the routed top.
- CI (`make ci`): function, mutants and coverage at both levels, the tile
  through placement with its floorplan check, the top's netlist, and the
  early sign-off runs of both levels.

Open (`signoff/pending`):

- The top's slew, setup and hold misses, which need a repair pass on the
  routed database (a routed ECO stage exists for long clock wires only).
- The port registers' clock skew (up to 119 ps from their mean at SS against
  47 ps) and the clock skew across the levels: the tiles of the lower rows
  are clocked up to 116 ps after the top's registers, whose own clock spread
  is 241.5 ps at SS. Both need a rework of the top's clock tree.
- Flat timing across the levels: hold misses of a few ps into `u_tile7` and
  inside the top at FF.
- The routed ECO stage measured the clock slews without the extracted
  parasitics in the timer, so it repeated nothing (runs/top_route_01).
- The tile's scan stage still puts each `scan_out` buffer ahead of the last
  flop's functional loads, which the top's stage no longer does. The tile
  meets its timing with it.
- `make signoff` has not been run from a clean checkout. The figures come
  from the stage-by-stage runs named above.
- Three mutants survive, each with its reason (runs/mutants_01).
- The top's cell count is well above the plan, and its centre column is dense
  in the north and sparse in the south (runs/first_synthesis).

Not measured by the project: the SDC sets no clock-path slew limit, so there
is no own clock-slew script; sign-off's clocks check holds every clock pin
to 60 ps at the typical corner, and passed that item on both levels.

RTL freeze is declared from commit 42e6261, which records the top's first
full pass. From there on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message and in runs/.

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
| `make top-final top-gds top-handoff` | the top's scan chains, clock trees, routing, routed ECO, fill, final database, GDS and hand-off views |
| `make signoff` | builds both levels, runs `signoff` on each and every own check, and prints a summary |
| `make flat-timing top-skew` | flat timing and clock skew across the levels, from the sign-off runs' netlists and parasitics |
| `make top-scan-sim top-check-channels top-slvt top-check-m7` | the top's scan shift, channel and utilization, SLVT and reserved-track checks |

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
| `scripts/` | own checks (floorplan, reserved tracks, scan shift, four-state, SLVT) |
| `designs/`, `signoff/` | design descriptions and sign-off configuration |
| `runs/` | run table and records |
