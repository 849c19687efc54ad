# Ibanda-AGU

Ibanda-AGU is the attention-score unit of one compute cluster. It takes BF16
query and key vectors of 128 elements, aligns each vector to its largest
exponent, rotates it with an exact 128-point integer Walsh-Hadamard transform
and quantizes it to INT4 with a per-token BF16 scale. New keys leave for the
key cache, cached keys come back, and an output-stationary array of 64 queries
by 16 keys, split over eight hardened tiles (`agu_tile`), produces one 64 x 16
block of BF16 scores every 128 cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) at the slow corner, with its own Yosys and OpenROAD flow.

![Placed array tile](runs/tile_place_01/agu_tile_place.png)

*The array tile `agu_tile` after detailed placement (run tile_place_01).*

**Status: not signed off.** Both levels are built at full size through
placement. No level has been routed or run through a full `signoff` run yet.

## Targets and results

Figures come from the runs named, on the commit that records each run.
SS is 0.63 V and 100 C. A dash means not measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns, WNS >= 0 | tile: WNS 0 (worst +4.9 ps) after placement, ideal clocks | tile_place_01 |
| Hold at FF | >= 0 | - | - |
| Throughput | 8 scores a cycle (8000 a kcycle) | 8000 a kcycle | bench run test=workload |
| Key blocks delivered in 120 cycles | 8 scores a cycle | 8000 a kcycle | bench run test=keyrate |
| Tile utilization | <= 58% | 52.1% (placed) | tile_place_01 |
| Tile outline | about 90 x 83 um | 96.8 x 89.4 um | tile_place_01 |
| Channels between tiles | <= 10 um | - | - |
| Die outline | about 1.5 times taller than wide | - | - |
| Tile cells | 26,000 (estimate) | 27,356 synthesized, 27,558 placed | tile_place_01 |
| Static IR drop | 3% per rail (1% tile, 2% top) | - | - |
| SLVT share per level | <= 25% | tile: 0% after placement | tile_place_01 |
| Reserved M7 tracks clear | no wire of the unit | - | - |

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
| `make top-place` | top synthesis, floorplan, power grid and placement |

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
