Constraints read on the parasitics: trials on run signoff_02
=============================================================

Run signoff_02 (a clean ``make signoff`` of commit 57f1488) failed at the
top with setup -33.3 ps at SS on ``cache_rd_data[6]`` to
``u_cache_rd/border_data[6]``. Its record found that the routed repair
stage had read the constraints before the extracted parasitics, so that
the port budgets' reference register, which ``at_mean_arrival`` chooses
when the constraints are read, stood 15 ps before sign-off's. Commit b81c79d
reads the constraints again once the parasitics are in, in the routed
repair stage (``flow/top_eco.tcl``) and in the global-route stages of both
levels (``flow/top_global_route.tcl``, ``flow/global_route.tcl``). This run
tried each change on copies of signoff_02's databases, at 8 threads, in
build folders of their own. None of it is a clean build.

The reference, measured
-----------------------

On signoff_02's final layout, one SS session that reads the constraints
before the parasitics and one that reads them again after, the same path:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register's clock at SS
     - Slack of the failing path
   * - constraints before the parasitics (as the repair stage read them)
     - 522.2 ps
     - -18.0 ps
   * - constraints again after the parasitics
     - 537.5 ps
     - -33.3 ps (sign-off: -33.3 ps, reference ``u_rotation/u_fwht/g_rows[0].line[884]`` at 537.5 ps)

On signoff_02's global-routed top with placement estimates the reference
chosen on no wires stood at 564.6 ps, the one chosen on the estimates at
577.5 ps (12.9 ps). The same path on signoff_02's routed top before the
repair, with the constraints read after the parasitics, had +17.4 ps.

Second repair round on the final routing
----------------------------------------

The repair stage's extraction, repair and route sessions of
``flow/top_eco.tcl`` at commit b81c79d ran outside make as a second round, from
signoff_02's ``5_2_eco_r1.odb`` (its first round's routed top):

- Extraction: no register clock pin over 51 ps at TT (worst clock pin of any
  kind 87.5 ps, at ``u_key_scale/g_bank[1].u_gate/wire9779/A``, a buffer
  input that sign-off's clock slew item does not hold).
- Repair, before: setup -34.0 ps at SS (sign-off on the filled layout:
  -33.3 ps), hold +8.6 ps at SS and +5.8 ps at FF, one slew miss
  (``eco_repeat_2922194/A``, 321.3 ps). After: setup +20.4 ps at SS, hold
  +10.6 ps at SS and +10.0 ps at FF, shift mode +162.7 ps setup; 14 drivers
  strengthened, 143 hold buffers; 232 cells new, moved or resized and 455
  nets to route again. The same round with the old stage (constraints
  before the parasitics) read setup -24.0 ps before repair and was stopped
  once the cause was found.
- Route: the incremental route of the 455 nets stopped after 35 minutes on
  DRT-1231 (``u_rotation/u_proj_ingest/slot2[99]/SE`` has no access point),
  as in run top_route_03, and the stage fell back to the whole block.
  The whole-block route ended with no violation (58 minutes, 22.1 GB).
  Fill and the final database followed outside make with the flow's scripts,
  and the flow's final report at SS (``flow/final_report.tcl``, which reads
  the constraints after the parasitics) gives setup +2.7 ps and hold
  +10.4 ps at SS::

      slack final func slow: setup WNS 2.7 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps

  The route took 17.7 ps from the repair's +20.4 ps, again on a cache-read
  input path of ``u_cache_rd`` (``cache_rd_data[107]``: two BUFx16f
  repeaters, the last driving 30.1 fF, and 131.3 ps in the AND2 behind
  it). The same report lists 19 clock pins of any kind over 60 ps at SS
  (worst 93.3 ps at the buffer input named above), which sign-off's clock
  slew item, held at TT on register and macro clock pins, does not judge.
  ``agu_floorplan.png`` is this trial's final top.
  Sign-off ran on this trial's final database with ``--only
  slack,electrical`` (its own output folder, 8 jobs)::

      PASS  electrical   13 of 13 items passed, 421 s
      PASS  slack        36 of 36 items passed, 422 s
      figures: period_ns=0.943 setup_slack_ns=0.002673 hold_slack_ns=0.002575
      SIGNOFF PARTIAL agu (not signed off): 2 passed; not run: lock, design, ...

  Setup +2.7 ps at SS, hold +10.4 ps at SS and +2.6 ps at FF (a register
  path inside ``u_rotation/u_proj_ingest``, which the repair had left at
  +10.0 ps before its route). No other check ran on it: no GDS was written,
  so DRC, LVS, clocks, IR and the rest are unchecked, and the trial is no
  sign-off.

Global-route stages
-------------------

Each stage ran once more with the new script from the tree stage's
database of signoff_02 (``4_3_cts.odb`` of each level), beside other runs.
The reports after repair read the constraints again in both versions, so
they compare directly; the reports before repair are on each version's own
reference.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_02 (constraints on no wires)
     - this trial (read again on the estimates)
   * - top, before repair: hold at SS / FF
     - -2.0 / -8.9 ps (TNS -132.7 ps at FF)
     - -2.0 / -7.1 ps (TNS -84.1 ps at FF)
   * - top, hold buffers of the functional repair
     - 558
     - 395
   * - top, after repair: setup at SS, hold at SS / FF
     - +5.1, +10.8 / +9.6 ps
     - +5.2, +10.8 / +6.0 ps
   * - tile, before repair: hold at SS / FF
     - +11.4 / +5.7 ps
     - +14.9 / +7.2 ps
   * - tile, hold buffers
     - 1,374
     - 1,364
   * - tile, after repair: setup at SS, hold at SS / FF
     - +5.5, +30.5 / +14.5 ps
     - +5.5, +30.5 / +14.5 ps

At the top the new stage placed 163 fewer hold buffers for the same setup,
but ended with 3.6 ps less hold at FF (+6.0 against +9.6 ps, still inside
the 10 ps that the routed repair asks again); why the last setup recovery
took more hold here was not traced. The tile changed little.

What was not run
----------------

- No clean ``make signoff`` of commit b81c79d; the changes to the
  global-route stages change both levels from that stage on, so the next
  clean run rebuilds them all.
- The trials ran beside other runs; their times are not comparable with the
  clean runs'.
