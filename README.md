# Ibanda-AGU

Ibanda-AGU is the attention-score unit of one compute cluster. It takes BF16
query and key vectors of 128 elements, aligns each vector to its largest
exponent, rotates it with an exact 128-point integer Walsh-Hadamard transform
and quantizes it to INT4 with a per-token BF16 scale. New keys leave for the
key cache, cached keys come back, and an output-stationary array of 64 queries
by 16 keys, split over eight hardened tiles (`agu_tile`), produces one 64 x 16
block of BF16 scores every 128 cycles. It is built in ASAP7 for 1.06 GHz
(0.943 ns) at the slow corner, with its own Yosys and OpenROAD flow.

![Top floorplan](runs/signoff_06/agu_floorplan.png)

*The top level `agu` of run signoff_06, the clean `make signoff` build:
eight tiles in two columns with their pins on the inner edge, the ten
SRAMs, the 8 um channels, and the centre column's cells coloured by unit,
with the clock, hold and repair buffers apart (drawn by
`flow/floorplan_image.py`, `make top-floorplan-image`). The tile's own
floorplan is in `runs/tile_route_01/agu_tile_floorplan.png`.*

**Status: run signoff_06, one `make signoff` on a fresh clone of commit
0829c37 with an empty build folder, gave SIGNOFF PASS at both levels with
every own script passing (runs/signoff_06).** Tile: 28 checks, setup
+14.7 ps at SS, hold +10.5 ps. Top: 30 checks, setup +19.6 ps at
SS, hold +4.4 ps at FF, the clocks check (port register skew among its 16
items) and electrical passing. Scan shift at both levels, four-state, SLVT
share, channels, M7 tracks, the hand-off views and their check, flat timing
and the skew across the levels passed in the same make. Commit 0829c37
gives the nets whose pins the routed repair stage's own edits change a
placement estimate before repair times them, the cause of signoff_05's
hold miss (runs/top_eco_06), and runs the top's detailed routes at 14
threads and the top's sign-off at 12 cores; the run took 4 h 54 min.
Later commits add `TOP_ECO_ESTIMATE`, whose default keeps 0829c37's flow,
and the records. Release 1.0 (commit 57f1488) still hands off signoff_01's
build; no release has been made from signoff_06.

Earlier clean runs: signoff_01 passed at the tile and, once its record was
written, at the top (`signoff run --record`, then `--release`); signoff_02
(the release commit built again) failed the top's setup, slew and record;
signoff_03 (d342637) stopped in the top's repair stage and, resumed,
failed the clocks check's port register skew; signoff_04 (2b42f82) failed
the top's setup by 33.9 ps on one cache-read input path after a pin swap
in the repair stage's second round; signoff_05 (f05f063) failed the top's
hold at FF by 1.9 ps on two SRAM inputs, timed by the repair session on a
repeated net's stale parasitics. The top still does not build the same
layout twice (the mirroring step, top_place_03), so each clean run is a new
draw of the top. The table below gives run signoff_06's figures (commit
0829c37) where it measured them and run signoff_01's otherwise.

## Targets and results

SS is 0.63 V and 100 C, with 5% OCV and 30 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 0.943 ns | signoff_06: tile +14.7 ps, top +19.6 ps (+94.0 ps at TT, +136.0 ps at FF). Earlier: signoff_01 tile +15.1 ps, top +8.3 ps; signoff_02 -33.3 ps on one input path, fails; signoff_03 top +23.8 ps; signoff_04 -33.9 ps on `cache_rd_data[7]`, fails; signoff_05 top +12.6 ps in the flow's final report | signoff_06 |
| Hold at FF | >= 0 | signoff_06: tile +10.5 ps; top +4.4 ps at FF, +13.1 ps at SS, +15.2 ps at TT, both modes. Earlier: signoff_01 top +5.4 ps at FF; signoff_03 +4.3 ps; signoff_04 +8.3 ps; signoff_05 -1.9 ps on two SRAM inputs, fails | signoff_06 |
| Worst flat slack across the levels | >= 0 | signoff_06, inside `make signoff`: register paths setup +17.3 ps at SS, hold +4.4 ps at FF, +13.1 ps at SS, +15.2 ps at TT; into the tiles hold +5.6 ps at FF, out of them setup +43.1 ps at SS; both modes at SS, TT and FF (signoff_01: setup +9.1 ps, hold +5.4 ps) | signoff_06 |
| Sign-off | SIGNOFF PASS at both levels | signoff_06, one `make signoff` from a clean checkout: tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks, its record compared). Earlier: signoff_01 passed at the top only once its record was written; signoff_02 to signoff_05 failed at the top | signoff_06 |
| Throughput | 8 scores a cycle (8000 a kcycle) | 8000 a kcycle | bench test=workload |
| Key blocks delivered in 120 cycles | 8 scores a cycle | 8000 a kcycle | bench test=keyrate |
| Tile utilization | <= 58% | 56.7% at sign-off | signoff_01 |
| Tile outline | at most 8,660 um2 | 96.822 x 89.370 um, 8,653 um2 | signoff_01 |
| Channels between tiles | <= 10 um | 8.022 um, all six | signoff_01 |
| Die outline | at most 119,300 um2, about 1.5 times taller than wide | 289.536 x 411.750 um, 119,216 um2, 1.42 | signoff_01 |
| Cells | tile 26,000, top 19,000 (estimates) | tile 27,356, top 51,199 synthesized | first_synthesis |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.22% (signoff_01); top VSS 1.73% (12.1 mV), VDD 1.66% (11.6 mV) | signoff_01, signoff_06 |
| Power on the workload | estimate | top 185.8 mW, tile 11.7 mW (SRAM power from their views only) | signoff_06 |
| SLVT share per level | <= 25% | tile 0.30%, top 0.38% | signoff_01 |
| Reserved M7 tracks clear | no wire of the unit | clear on the final top (2,867 signal wire shapes on M7, none on or beside a reserved line); the top's abstract leaves the reserved lines open | signoff_01 |
| Clock skew across the levels | <= 150 ps spread, tiles within 50 ps of the top, at SS and FF | signoff_06: spread 96.5 ps at SS and 79.5 ps at FF; tiles -12.3 to +11.1 ps from the top's mean at SS, -16.6 to +15.0 ps at FF (signoff_01: 69.5 and 61.8 ps) | signoff_06 |
| Clock slew at TT | 60 ps | tile 27.9 ps (signoff_01); top 45.0 ps, port registers within 37.0, 35.5 and 35.1 ps of their mean at SS, TT and FF against 47.15 ps | signoff_01, signoff_06 |
| Mutants caught | 26 of 30 and 14 of 20 | tile 29/30 and 20/20 (signoff_01), top 28/30 and 20/20 | signoff_01, signoff_06 |
| Coverage | 90% of lines and branches | tile 100% and 98.0%; top 100% and 99.5% | signoff_01 |
| Gate-level runs | every bench run on both netlists | 24 of 24 items at each level | signoff_01 |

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
  levels (gatesim in sign-off, signoff_01).
- One `make signoff` on a fresh clone with an empty build folder
  (signoff_06, commit 0829c37): SIGNOFF PASS at the tile (28 checks) and
  at the top (30 checks, its record compared), and every own script passed
  in the same make: scan shift at both levels, four-state, SLVT share,
  channels and utilization, reserved M7 tracks, the hand-off views and
  their check, flat timing and the skew across the levels.
- An earlier `make signoff` on a fresh clone with an empty build folder
  (signoff_01): SIGNOFF PASS at the tile, and at the top every check but
  the record, which failed because the repair stage had moved the setup
  figure (+8.3 ps against the recorded -16.8 ps); `signoff run --record`
  on the same build then wrote the new figures and gave SIGNOFF PASS. Every
  own script passed in that run: scan shift at both levels, four-state,
  SLVT share, channels and utilization, reserved M7 tracks, the abstracts
  against the GDS, flat timing and the skew across the levels.
- The top's clock tree from the floorplan, its tiles' branches timed as
  routed in the tree stage and again on the extracted wires in the routed
  repair stage, which also splits clock leaves near the clock slew limit
  (top_eco_02, signoff_01).
- The routed repair stage (`make top-eco`): extraction, branch
  timing, split clock leaves, port registers moved to leaves (or a twin
  leaf buffer one stage higher) near the registers' mean clock arrival at
  SS and FF (6e7519b, top_eco_05), later clocks for the boundary registers
  of slow input paths, driver strengthening and long-wire repeaters for
  slew misses (also on the far-reaching register-driven inputs of the
  strengthened cells, 0c2e35e), placement estimates for the nets whose
  pins those edits change (0829c37, top_eco_06), repair_design and
  repair_timing (setup at a 30 ps margin), and a
  route of the whole block from its global routes (or, with
  `TOP_ECO_ROUTE=incremental`, of the changed nets only, with the whole
  block as the fallback). A second round runs only when the first round's
  route leaves a timing, slew or clock slew miss on the extracted wires
  (commit d342637; its check passes and fails as it should on two earlier
  layouts, top_eco_04).
- Hand-off: `make handoff` writes GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC and corner timing reports of both levels with a
  checksum manifest; the LEF pins match the GDS (handoff_01, signoff_01).
- Own checks, each with a `-fails` target: scan shift, four-state, flat
  timing (both modes at SS, TT and FF), clock skew across the levels (SS and
  FF), SLVT share, channels and utilization, reserved M7 tracks, abstract
  against GDS; `make signoff`'s summary is tested in CI.
- CI (`make ci`): function, mutants and coverage at both levels, the tile
  through placement with its floorplan check, the top's netlist, the early
  sign-off runs of both levels, and the summary of `make signoff`.

Open and known weaknesses:

- Only one clean `make signoff` (signoff_06) has passed at both levels;
  the five before it did not (signoff_01 failed only the top's record
  check, since the repair stage had moved the setup figure; signoff_02 to
  signoff_05 failed at the top, see the status above and their records).
  The top is a new draw each time (the mirroring step), and the repair
  stage's last whole-block route has no repair after it: it took 11.2 ps
  of setup in signoff_06, 17.5 ps in signoff_05, 53 ps in signoff_04.
- The routed repair stage's placement estimates (0829c37) are set up
  before slew and setup repair, and from there on the resizer estimates
  every net of a cell that it resizes at its placement: setup repair then
  reads long routed nets short. In a trial of round 1 on signoff_05's route
  (top_eco_06) it stopped `u_cache_rd/place8414` at BUFx5 where signoff_05,
  on the extracted wires, had gone to BUFx12f; the session read +30.6 ps
  and that round's route -3.6 ps on `u_cache_rd/border_data[68]`.
  `TOP_ECO_ESTIMATE=hold` (8dd84a9) gives the estimates before hold repair
  only and repeats signoff_05's slew and setup repair exactly in repair
  sessions, but no route or clean run has tried it; the default is still
  0829c37's.
- The port registers' clock spread is measured by the repair stage at SS
  and FF only (its session loads those two corners), with the typical
  corner taken to lie between them, as it did in signoff_03; its FF
  reading stands about 5% above sign-off's. The tree stage itself still
  puts long-wire repeaters on some branches and not on their twins
  (`wire9786` in signoff_03 and signoff_04), which the repair stage then
  works around; it moves only late registers to a twin leaf buffer.
- The repair stage's first round has always left work for a second
  (signoff_03, top_eco_05, signoff_04), which costs about an hour: slew
  misses on register-driven nets that also reach a scan input far away,
  once a neighbouring inverter was strengthened (repeaters added for this
  case in 0c2e35e, not yet routed), and hold at FF on SRAM inputs whose
  detoured nets the whole-block route shortens (about 18 ps on
  `u_qbuf2/u_macro/wd_in[89]`; a step behind `ECO_SRAM_HOLD_PS` is off,
  since no route has tried it).
- One clean `make signoff` takes about five hours (signoff_06: tile build
  38 minutes, top build 3 h 34 min with two repair rounds and its routes
  at 14 threads, the top's sign-off 36 minutes at 12 cores; signoff_05
  took 5 h 56 min to the end of the top's build at 8 threads).
- The top does not build the same layout twice: its tree stage's detailed
  placement mirrored two of 64,796 cells the other way in signoff_02, and
  the stages after it drifted (setup at sign-off +8.3 ps in signoff_01,
  -33.3 ps in signoff_02); in signoff_05 the detailed placement mirrored
  four flops differently from signoff_04's on the same global placement.
  The mirroring step is the cause (run top_place_03: without it the top's
  placement, stitching and tree stages repeat byte for byte);
  `TOP_MIRRORING=0` leaves it out, but the default keeps it, and no build
  beyond the tree stage has run without it.
- The routed repair stage's whole-block route moves long nets: it cost the
  worst path 10.3 ps in signoff_01, one 270 um cache-read input path
  50.7 ps in signoff_02 (coupling to a neighbouring cache-read net that the
  repair had upsized and global routing then moved from M7 to M5,
  top_eco_04), 26.7 ps and 6.7 ps in signoff_03's two rounds, and in
  signoff_04's second round 53 ps on `cache_rd_data[7]` (+19.1 ps read
  before that round, -33.9 ps after it), whose net from `wire21026` went
  from 130.1 um with 66.5 um on M6 to 154.5 um on M2 to M5 once that
  round's setup repair had swapped the inputs of `u_cache_rd/_0980_` (the
  net's pins changed, so global routing laid it again from scratch; the
  first reading of that run missed the swap). The routed repair keeps
  pins and buffers since f05f063, but a net whose cell it resizes still
  gets a new global route, and the last round's route has no repair after
  it.
  `u_cache_rd` sits south of the query SRAMs, about 270 um from its ports
  on the north edge; placing its boundary registers nearer their ports or
  a wider spacing rule on those nets would take the cause away, and
  neither has been tried.
- The global-route stages of both levels and the repair stage now read the
  constraints again on their parasitics (b81c79d); the port budgets'
  reference register had been chosen 13 to 15 ps early. No clean
  `make signoff` has yet run through all of it to a verdict (signoff_03
  resumed after the repair stage's error).
- The top's margins are small: setup +8.3 ps at SS in signoff_01, hold +5.4
  ps at FF (on an SRAM input, an estimate), and the worst slew 318.2 ps
  against 320 ps.
- The incremental route of the repair stage stops on a pin without access
  point (DRT-1231): after 38 minutes on about 2,000 changed nets (run
  top_route_03), and after 35 minutes on 455 nets (run top_eco_03), so the
  stage routes the whole block by default.
- The top carries 10,882 hold buffers (4,996 placed by the scan stages on
  scan paths, 5,886 by hold repair), and its cell count is well above the
  plan (51,199 synthesized against 19,000); the north of the centre column
  is three to nine times denser than the south.
- The tile's Liberty view reads 16 to 147 ps more setup into the tiles than
  flat timing at SS, since it assumes an ideal input transition; flat
  timing is the reference for those paths (handoff_01).
- Three mutants survive, each with its reason (mutants_02).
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
| `make top-final top-gds top-handoff` | the top's scan chains, clock trees, routing, routed repair, fill, final database, GDS and hand-off views (`TOP_ECO_ROUNDS` sets the most rounds of the repair stage, two by default, the second only if the routed top still misses timing, slew or clock slew; `TOP_ECO_ROUTE=incremental` routes only the changed nets, with the whole block as the fallback, where the default routes the whole block from its global routes; `TOP_ECO=0` fills the routed database without it; `ECO_SRAM_HOLD_PS`, unset by default, buffers each SRAM input under that much hold after repair) |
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
