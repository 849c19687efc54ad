Ibanda-AGU release notes
========================

Release 1.1
-----------

Release 1.1 replaces release 1.0's hand-off. It is the commit that adds
this section. Its build is one ``make signoff`` on a fresh clone of commit
3ed3d44, run signoff_08; the commits from there to this one change
documents and run records only.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- RTL: ``cache_rd`` checks ``cache_rd_last`` in the cycle after each
  transfer, so status bit 5 is set within 4 cycles of the transfer that
  breaks the framing rule, also while that beat waits in the input register
  for a key-memory slot (run read_framing_01). The testbench's read framing
  test, inside the bench run ``test=arith``, covers it, and every other
  bench run passes as before.
- Interface document: the cycles of a query and of a query block, the
  120-cycle key-block window counted only in cycles with ``cache_rd_ready``
  high, beat 0 of a held key block taken into the input register, the rule
  for when a configuration applies to a query block, both clocks running at
  all times with the range of the ``ring_clk`` period, the latency of each
  status bit, the fresh copy of the configuration after a core reset, and
  the projection stream's depth (five vectors and one beat, 21 beats) behind
  a key that waits on the cache-write stream.
- Flow: the top's placement and tree stages leave out the mirroring step,
  so that the top builds the same layout from every checkout through global
  routing (run repeat_01). The routed repair stage reads the constraints
  again once the parasitics are in, holds the port registers near the
  registers' mean clock arrival, keeps commutative pins and buffers in
  setup repair, repeats the far loads of the drivers it strengthens, gives
  the nets that its own edits change a placement estimate, and runs a
  second round only for a miss left by the first. A threshold-voltage swap
  after its last route (``make top-vt``) closes the last few picoseconds
  without changing a wire.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` on a fresh clone of commit 3ed3d44 with an empty build
folder (run signoff_08) built both levels to GDS and their hand-off views,
signed each off with the ``signoff`` command and ran every own script.

- ``agu_tile``: SIGNOFF PASS, 28 checks; setup +14.7 ps at SS, hold
  +10.5 ps at FF, IR drop 0.23%, 56.7% utilization. ``signoff run
  signoff/agu_tile.toml --release`` on the same build: SIGNOFF PASS.
- ``agu``: SIGNOFF PASS, 30 checks, the record compared (20 of 20).
  Setup +9.4 ps at SS, hold +2.1 ps at FF, no pin over a slew limit (worst
  280.6 ps against 320 ps at SS), clock slew 43.3 ps at TT, port registers
  of ``clk`` within 47.0 ps (SS), 42.5 ps (TT) and 44.0 ps (FF) of their
  mean against 47.15 ps, IR drop 1.73%, DRC and LVS clean, power 185.8 mW
  on the workload. ``signoff run signoff/agu.toml --release`` on the same
  build: SIGNOFF PASS.
- Own scripts, all passing: scan shift through every chain of both final
  netlists, the four-state reset check, SLVT share (tile 0.30%, top
  0.29%), channels (8.022 um) and utilization, the reserved M7 tracks, the
  abstracts against the GDS, flat timing across both levels (register
  paths +9.4 ps setup at SS and +2.1 ps hold at FF; into the tiles +2.5 ps
  hold at FF) and the clock skew across the levels (spread 76.0 ps at SS
  and 76.3 ps at FF, tiles within 17.7 ps of the top's mean).

Sign-off's list of pending misses is empty.

Open items
~~~~~~~~~~

No sign-off item of either level is open. These stand for chip
integration and for the next release:

- The top's margins are small: setup +9.4 ps at SS, hold +2.1 ps at FF
  (the swap's own target), and the port register spread 47.0 ps at SS
  against 47.15 ps. The repair stage's last whole-block route took 30.8 ps
  of setup, and the threshold-voltage swap won it back on 8 cells. Any
  change to the top needs a full sign-off.
- The routed repair stage routes the whole block again in each round
  (about 38 minutes at 14 threads), since its incremental route stops on a
  pin without access point (DRT-1231).
- The top carries about 11,300 hold buffers (the count of the floorplan
  picture's script) and 51,077 synthesized cells (sign-off's size check)
  against the planned 19,000.

The known limitations listed under release 1.0 still apply.

Release 1.0
-----------

Release 1.0 is the first hand-off of Ibanda-AGU, the Hadamard-rotated INT4
attention-score unit, to chip integration. It is the commit that adds these
notes; its figures come from one ``make signoff`` on a fresh clone, run
signoff_01 (see Sign-off).

What is delivered
~~~~~~~~~~~~~~~~~

- RTL of every unit, one module per file, with the ten SRAMs, clock gates
  and synchronizers behind wrappers, frozen from commit 42e6261, and the
  self-checking testbench with its bit-exact Python model and generated
  cases.
- Constraints for both levels in the ``func`` and ``shift`` modes.
- The flow that builds both levels from RTL to GDS: synthesis, scan,
  floorplan, power grid, placement, clock trees, routing, the routed repair
  stage, fill and the hand-off views (``make handoff``): GDS, LEF abstract,
  Liberty at SS, TT and FF, final netlist, SPEF, the SDC of each mode and the
  corner timing reports of ``agu_tile`` and ``agu``, with a checksum
  manifest. Nothing built is kept in the repository.
- The specification, interface, integration notes and design review in
  ``doc/``, and the run records in ``runs/``.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` on a fresh clone of the repository with an empty build
folder (run signoff_01; the first stages at commit 9834940, the routed
repair and everything after it at commit 1092112, which changed nothing that
the first stages read) built both levels to GDS and their hand-off views,
signed each off with the ``signoff`` command and ran every own script.

- ``agu_tile``: SIGNOFF PASS, 28 checks; setup +15.1 ps at SS, hold
  +11.7 ps at FF, IR drop 0.22%, 56.7% utilization. ``signoff run
  signoff/agu_tile.toml --release`` on the same build: SIGNOFF PASS.
- ``agu``: 29 checks pass in ``make signoff``'s own run, and its record
  check failed, since the routed repair stage had moved the setup figure
  from the recorded -16.8 ps to +8.3 ps. ``signoff run signoff/agu.toml
  --record`` on the same build wrote the new figures and gave SIGNOFF PASS
  (29 checks); ``signoff run signoff/agu.toml --release`` then gave SIGNOFF
  PASS (30 checks, the record compared against the new figures). Setup +8.3 ps at SS, hold +5.4 ps at FF, +10.6 ps at SS and
  +12.3 ps at TT in both modes, no pin over a slew limit, clock slew 44.1 ps
  at TT, port registers within 33.7 ps of their mean, IR drop 1.73%, DRC
  and LVS clean, power 186.1 mW on the workload.
- Own scripts, all passing: scan shift through every chain of both final
  netlists, the four-state reset check, SLVT share (tile 0.30%, top
  0.38%), channels (8.022 um) and utilization, the reserved M7 tracks, the
  abstracts against the GDS, flat timing across both levels (register
  paths +9.1 ps setup at SS and +5.4 ps hold at FF; into the tiles +6.4 ps
  hold at FF) and the clock skew across the levels (spread 69.5 ps at SS
  and 61.8 ps at FF, tiles within 20.1 ps of the top's mean).

Sign-off's list of pending misses is empty.

Open items
~~~~~~~~~~

No sign-off item of either level is open. These stand for chip
integration and for the next release:

- ``make signoff`` has not yet given SIGNOFF PASS at the top in a single
  run: in run signoff_01 it failed the record check alone, before the
  record was written again. The next clean run compares against the
  figures of signoff_01.
- The top's margins are small: setup +8.3 ps at SS, hold +5.4 ps at FF (into
  a query SRAM's write data, an estimate), and the worst slew 318.2 ps
  against 320 ps at SS. Any change to the top needs a full sign-off.
- The routed repair stage routes the whole block again (64 minutes at 8
  threads), since its incremental route stopped on a pin without access
  point (DRT-1231) on about 2,000 changed nets.
- The top carries 10,882 hold buffers (4,996 placed by the scan stages on
  scan paths, 5,886 by hold repair) and 51,199 synthesized cells against
  the planned 19,000.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs have typical-only timing views, which both levels use at every
  corner with 10% derating either way; every figure on a path through an
  SRAM, and the SRAMs' share of power and IR drop, is an estimate.
- The kit's SRAMs have no layout: their cells in the GDS are empty, and the
  SRAM layouts of chip integration's library go in at merge.
- The tile's Liberty view reads 16 to 147 ps more setup into the tiles than
  flat timing at SS, since it assumes an ideal input transition; flat
  timing is the reference for those paths (run handoff_01).
- The reserved M7 tracks (x = 0.016 + 0.192k um from the block's origin)
  and the meaning of ``score_last`` are to be confirmed by chip integration
  and by the softmax owner.
- Three mutants survive, each with the reason why no test can catch it
  (run mutants_02).
- The top's own logic is 51,199 cells against the planned 19,000, mostly in
  the rotation path's storage; the north of the centre column is three to
  nine times denser than the south.
- The kit has no antenna rules and no LVS deck: sign-off traces the GDS's
  metal and vias to the cells' pins and extracts no device.
- Power is from a zero-delay workload run, without glitch power.

Found after the release
~~~~~~~~~~~~~~~~~~~~~~~

- A second clean ``make signoff`` of the release commit (run signoff_02)
  did not repeat the released top: the tile came out byte for byte the
  same and passed, but the top's tree stage mirrored two cells the other
  way, the later stages drifted, and the top failed sign-off with setup
  -33.3 ps at SS on one cache-read input path, one pin 1.3 ps over the slew
  limit, and the record check. The released views are those of run
  signoff_01's build, which passed; the release commit's flow does not
  reliably rebuild them.
- The routed repair stage and the global-route stages chose the port
  budgets' reference register before their parasitics were read (15 ps
  early in the routed repair on signoff_02's top). The commit after the
  release reads the constraints again; a clean run of it is still to come.
