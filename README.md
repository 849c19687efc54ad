# Ibanda-AGU

Ibanda-AGU is the attention-score unit of one compute cluster. It takes BF16
query and key vectors of 128 elements, aligns each vector to its largest
exponent, rotates it with an exact 128-point integer Walsh-Hadamard transform
and quantizes it to INT4 with a per-token BF16 scale. New keys leave for the
key cache, cached keys come back, and an output-stationary array of 64 queries
by 16 keys, split over eight hardened tiles (`agu_tile`), produces one 64 x 16
block of BF16 scores every 128 cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) at the slow corner, with its own Yosys and OpenROAD flow.

![Top floorplan](runs/signoff_08/agu_floorplan.png)

*The top level `agu` of run signoff_08, the build of release 1.1:
eight tiles in two columns with their pins on the inner edge, the ten
SRAMs, the 8 um channels, and the centre column's cells coloured by unit,
with the clock, hold and repair buffers apart (drawn by
`flow/floorplan_image.py`, `make top-floorplan-image`). The tile's own
floorplan is in `runs/tile_route_01/agu_tile_floorplan.png`.*

**Status.** Signed off at both levels. Run signoff_08, one clean
`make signoff` of commit 3ed3d44, gave SIGNOFF PASS at both levels with
every own script passing, and `signoff run --release` on the same build
passed at both levels. Release 1.1 hands off that build (see the release
notes). The table's figures come from the runs named in each row; the
margins are small (top hold +2.1 ps at FF, port register spread 47.0 ps
against 47.15 ps at SS).

## Targets and results

SS is 0.63 V and 100 C, with 5% OCV and 30 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns | tile +14.7 ps, top +9.4 ps | signoff_08 |
| Hold at FF | >= 0 | tile +10.5 ps, top +2.1 ps | signoff_08 |
| Worst flat slack across the levels | >= 0 | setup +9.4 ps at SS, hold +2.1 ps at FF | signoff_08 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS, tile 28 checks, top 30 checks; `--release` passes at both | signoff_08 |
| Throughput | 8 scores a cycle | 8000 a kcycle | bench test=workload |
| Key blocks delivered in 120 cycles | 8 scores a cycle | 8000 a kcycle | bench test=keyrate |
| Tile utilization | <= 58% | 56.7% | signoff_08 |
| Tile outline | at most 8,660 um2 | 96.822 x 89.370 um, 8,653 um2 | signoff_08 |
| Channels between tiles | <= 10 um | 8.022 um | signoff_08 |
| Die outline | at most 119,300 um2, about 1.5 times taller than wide | 289.536 x 411.750 um, 119,216 um2, 1.42 | signoff_08 |
| Cells | tile 26,000, top 19,000 (estimates) | tile 27,356, top 51,199 synthesized | first_synthesis |
| Static IR drop | 1% tile, 2% top | tile 0.23%, top 1.73% | signoff_08 |
| Power on the workload | estimate | top 185.8 mW (SRAMs from their views only) | signoff_08 |
| SLVT share per level | <= 25% | tile 0.30%, top 0.29% | signoff_08 |
| Reserved M7 tracks clear | no wire of the unit | clear | signoff_08 |
| Clock skew across the levels | <= 150 ps spread, tiles within 50 ps of the top | 76.3 ps spread, tiles within 17.7 ps | signoff_08 |
| Clock slew at TT | 60 ps | top 43.3 ps | signoff_08 |
| Port register skew | 47.15 ps | 47.0 ps (SS) | signoff_08 |
| Mutants caught | 26 of 30 and 14 of 20 | top 28 of 30 and 20 of 20 | signoff_08 |
| Coverage | 90% of lines and branches | top 100% and 99.5% | signoff_08 |
| Gate-level runs | every bench run on both netlists | 24 of 24 at each level | signoff_08 |

The top's own logic came out at 51,199 cells against the planned 19,000,
mostly in the rotation path (about 36,000 cells, 11,700 flops of vector,
transform and quantizer storage). The size check allows 1.5 times the locked
38,000. The history of every run is in `runs/index.rst`.

## What is closed and what is open

Closed:

- The specification, interface, integration notes and design review
  (`doc/`), the bit-exact model and its cases, and the full-size RTL of
  every unit, frozen from commit 42e6261.
- The testbench (twelve runs, every score checked, the reset rules as
  tests), passing on the RTL and on the synthesized and final netlists of
  both levels.
- The flow from RTL to GDS and the hand-off views of both levels, with
  every own check and its `-fails` target.
- Two clean `make signoff` runs that passed at both levels: signoff_06,
  and signoff_08, the build of release 1.1, on which `signoff run
  --release` passed at both levels.
- Status bit 5 (cache-read framing) is set within 4 cycles of the transfer
  that breaks the rule (read_framing_01).
- Two fresh clones build the same top through global routing
  (repeat_01); the mirroring step is left out by default. signoff_08's
  final DEF and netlist are byte for byte those of signoff_07's build.

Open:

- The top's margins are small in release 1.1's build (signoff_08): hold
  +2.1 ps at FF, the threshold-voltage swap's own target, and the port
  registers of `clk` within 47.0 ps of their mean at SS against 47.15 ps.
  The repair stage reads that spread higher than sign-off does (52.7 ps
  at SS before its second round).
- The cache-read stream's border registers stand up to 293.5 um from their
  pins (repeat_01's tree stage). `TOP_BORDER_REGISTERS=1` brings that to
  6.9 um, but with it the north band fills to 84 to 95% (hold buffers as
  much as the registers), and global routing then needed
  many more congestion iterations (top_route_04).
- The top has closed by repeated rerouting: detailed routing has lost 30
  to 34 ps of setup against global routing, the routed repair stage
  needed two rounds in every clean run, each with a whole-block route, and
  the last of those routes took 30.8 ps of setup in signoff_07 and
  signoff_08, which the threshold-voltage swap won back (8 cells).
- The incremental route of the repair stage stops on a pin without access
  point (DRT-1231), so the stage routes the whole block by default. With
  `TOP_ECO_ROUTE=incremental` the repair now spaces its new cells from
  their neighbours and clears the other wires over them first, but no
  routed top has tried it.
- The north of the centre column is about four times as full as the
  south (54% against 12% of the free area after repeat_01's tree stage).
  Moving the query SRAM stack south left the freed rows empty and crowded
  the bands beside the stack, where the key broadcast and the query read
  data share the way (top_route_04).
- Detailed routing takes 15 to 63 ps (mean 32 ps) from the twenty worst
  paths of the global-route stage with no longer wires and on the same
  layers; the global-route estimate reads up to 24% less capacitance than
  extraction on M7 nets (route_gap_01, routed top -25.3 ps before repair).
  The estimate is not yet calibrated to the extraction.
- The top carries about 11,300 hold buffers (signoff_08's picture).
- The tile's Liberty view reads 16 to 147 ps more setup into the tiles than
  flat timing at SS (handoff_01); flat timing is the reference there.
- Three mutants survive, each with its reason (mutants_02).
- The rules that write the hand-off views and the final reports follow file
  dates, so after a fresh checkout they run again, with the same result.

The SDC sets no clock-path slew limit, so there is no own clock-slew
script; sign-off's clocks check holds every clock pin to 60 ps at TT.
Every known weakness, with its figures and runs, is listed in
`runs/index.rst`.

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
| `make top-final top-gds top-handoff` | the top's scan chains, clock trees, routing, routed repair, fill, final database, GDS and hand-off views (`TOP_ECO_ROUNDS` sets the most rounds of the repair stage, two by default, the second only if the routed top still misses timing, slew or clock slew; `TOP_ECO_ROUTE=incremental` routes only the changed nets, with the whole block as the fallback, where the default routes the whole block from its global routes; `TOP_ECO=0` fills the routed database without it and without the swap; `ECO_SRAM_HOLD_PS`, unset by default, buffers each SRAM input under that much hold after repair; `make top-vt` swaps cells of the paths left under 5 ps of setup or 2 ps of hold after the last route to another threshold voltage of the same footprint, `TOP_VT_TARGET_PS` setting the setup target) |
| `make signoff` | builds both levels, runs `signoff` on each and every own check (the tile's sign-off beside the top's build, the layout checks beside the top's sign-off), and prints a summary |
| `make flat-timing top-skew` | flat timing and clock skew across the levels, from the sign-off runs' netlists and parasitics |
| `make top-scan-sim top-check-channels top-slvt top-check-m7` | the top's scan shift, channel and utilization, SLVT and reserved-track checks |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and corner timing reports of both levels in `build/handoff`, with `manifest.sha256` |
| `make handoff-check handoff-boundary` | the abstracts against the GDS, and the tile's Liberty view against flat timing at its boundary |
| `make top-floorplan-image tile-floorplan-image` | floorplan pictures coloured by unit |
| `make pin-table` | the pin table of the integration guide |
| `make stage-sums STAGE_SUMS_OTHER=DIR` | SHA-256 of every stage output of both levels, compared stage by stage with another build (DEF and guides where the databases differ) |
| `make column-density port-reach route-gap` | cell and pin density per bin of the top's centre column, the longest pin-to-register distance of each stream, and global against detailed routing on the worst paths |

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
