Second clean make signoff
=========================

This run built both levels from a fresh clone of commit 57f1488 (release
1.0), with ``build/`` a link to an empty folder, in one ``make signoff``
call at 8 threads (09:16 to 14:03). It is the repeat that run
signoff_01 asked for: one ``make signoff`` that passes at both levels
against the record that signoff_01 wrote. It did not pass at the top.

Result
------

The summary of ``make signoff`` is in ``make_signoff.txt``, each level's
sign-off lines in ``signoff_tile.txt`` and ``signoff_top.txt``.

- ``agu_tile``: SIGNOFF PASS, 28 checks, with the figures of run
  signoff_01 (setup +15.1 ps at SS, hold +11.7 ps at FF). The tile
  repeated exactly: its synthesized netlist, final DEF and its three Liberty
  views are byte for byte those of signoff_01.
- ``agu``: SIGNOFF FAIL, 27 checks pass and three fail:

  - ``slack``: setup -33.3 ps at SS in ``func``, one of 33,628 endpoints
    (``cache_rd_data[6]`` to ``u_cache_rd/border_data[6]``); hold +5.8 ps
    at FF;
  - ``electrical``: one pin over the slew limit at SS in both modes,
    ``eco_repeat_2922194/A`` at 321.3 ps against 320;
  - ``record``: setup slack -33.3 ps against the recorded +8.3 ps, more
    than the 18.9 ps allowed.

  Clocks (clock slew 49.2 ps at TT), DRC, LVS, routing, IR drop (1.73%),
  power (186.1 mW) and the rest pass.
- Own checks: every own step of ``make signoff`` passed: scan shift at
  both levels, four-state, SLVT share, channels, reserved M7 tracks, the
  hand-off views and their check, flat timing in both modes at SS, TT and
  FF (``flat_timing.txt``: register paths setup +8.6 ps at SS, hold +3.2 ps
  at FF into the tiles; the port paths, which it leaves to the top's
  sign-off, read -29.8 ps flat), and the skew across the levels
  (``skew.txt``: spread 62.0 ps at SS and 57.3 ps at FF, tiles -16.1 to
  +3.2 ps from the top's mean at SS and -12.9 to +14.2 ps at FF).

Where the top left run signoff_01
---------------------------------

The flow stamps each stage by the content of its inputs and pins 8
threads, and the tile and the top up to the scan stage repeated byte for
byte. The top's clock tree stage did not: its last detailed placement
mirrored two cells the other way (``u_qbuf_write/hold16270`` and
``u_qbuf_write/merged[34]``, of 64,796; the DEFs of the two tree stages
differ in those two lines only, and the log's wire length after mirroring
by 0.1 um). From there the runs drifted apart:

.. list-table:: Top level, setup and hold at SS and FF as each stage reports them
   :header-rows: 1

   * - Stage
     - signoff_01
     - signoff_02
   * - clock trees, after repair (setup SS / hold FF)
     - +5.3 / +8.4 ps
     - +5.3 / +8.4 ps
   * - global routing, after repair
     - +1.7 / +9.9 ps
     - +5.1 / +9.6 ps
   * - detailed routing, extracted, before the routed repair (on the
       repair session's early reference, see below)
     - -30.4 / -3.0 ps
     - -31.9 / -12.8 ps
   * - routed repair, after repair (before its route)
     - +18.6 / +10.0 ps
     - +4.7 / +10.0 ps
   * - sign-off of the final layout
     - +8.3 / +5.4 ps
     - -33.3 / +5.8 ps

The failing path has the same cells before and after the routed repair,
and lost 50.7 ps in the repair's whole-block route. Timed at SS on the
extracted wires of the routed top (before the repair) and of the final
layout, each with the constraints read after the parasitics::

    before the repair:  place8430/Y  21.2 fF  99.6 ps; _0982_/Y  74.0 ps;  slack +17.4 ps
    final layout:       place8430/Y  29.8 fF 111.3 ps; _0982_/Y 102.1 ps;  slack -33.3 ps

The register stands at y = 142 um, under the query SRAMs, and its port on
the north edge at y = 411 um: ``u_cache_rd`` is placed south of the SRAM
stack (``agu_floorplan.png``, purple), so each cache-read input crosses
about 270 um through three buffers. The whole-block route takes the wires
off every net and routes it again from its global routes, so a long net
can come out longer than the repair timed it; here the last 113 um net went
from 21.2 to 29.8 fF. In signoff_01 the same stage cost the worst path
10.3 ps.

The repair also timed the input paths against the wrong reference. The
port budgets count from the register whose clock arrives closest to the
mean when the constraints are read (``at_mean_arrival``). The repair
session read the constraints before the extracted parasitics, so its
reference register stood at 522.2 ps where sign-off's stands at 537.5 ps
(``u_rotation/u_fwht/g_rows[0].line[884]``): every input path read 15 ps
better for setup and 15 ps worse for hold than sign-off reads it. Timed
so, with the constraints before the parasitics, the path above read
+32.0 ps on the routed top before the repair, above the repair's 20 ps
setup margin, so the repair left it alone. Hold repair saw every input
path 15 ps worse than sign-off does; it repaired 786 hold endpoints with
820 buffers (signoff_01: 604 and 634), how many of them for input paths
was not counted. The session's report after repair reads the constraints
again, so its +4.7 ps was already on sign-off's reference.

Fix and trial
-------------

``flow/top_eco.tcl`` now reads the constraints again once the extracted
parasitics are in, before it reports and repairs. Run top_eco_03
(``runs/top_eco_03``) tried it as a second repair round on this run's
final routing: the repair read setup -34.0 ps at SS before repair (sign-off
of the filled layout: -33.3 ps, where the old session read -24.0 ps) and
+20.4 ps after it; the incremental route of its 455 nets stopped on
DRT-1231 after 35 minutes and the whole block was routed again, after
which sign-off's slack and electrical checks alone (SIGNOFF PARTIAL) read
setup +2.7 ps at SS and hold +2.6 ps at FF, the worst setup path again a
cache-read input of ``u_cache_rd``. The fix
puts the repair on sign-off's reference; the whole-block route still
takes 10 to 50 ps from long input paths, and is the cause left open.

What was left unchecked, and what is open
-----------------------------------------

- The top is not signed off from a clean checkout at commit 57f1488: the
  layout of run signoff_01 passed sign-off (``--record`` and ``--release``),
  and the same commit built again gave this failing layout. Release 1.0's
  hand-off views are those of signoff_01's build.
- The fix above has not been through a clean ``make signoff``; the next one
  must run from an empty build folder (about five and a half hours).
- The top's global-route stage (``flow/top_global_route.tcl``) and the
  tile's (``flow/global_route.tcl``) read the constraints before any
  parasitics and repair hold against that reference; both read them again
  before the last setup recovery. Not changed here, and not measured.
- The whole-block route of the repair stage is the largest source of drift
  (50.7 ps on one path here). The incremental route stopped on DRT-1231
  again in run top_eco_03.
- The tree stage's detailed placement does not repeat exactly at 8 threads.
