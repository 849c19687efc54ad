Sixth clean make signoff: the repair stage estimates the nets whose pins its edits change
========================================================================================

This run started ``make signoff`` on a fresh clone of commit 0829c37, with
``build/`` a link to an empty folder (09:44). Commit 0829c37 gives the nets
whose pins the routed repair stage's own edits change a placement estimate
before repair times them (signoff_05's hold miss, runs/top_eco_06), runs
the top's detailed routes at 14 threads and the top's sign-off at 12
cores; every other stage runs at 8 threads as before. ``signoff/pending``
was empty. Commits after 0829c37 (``TOP_ECO_ESTIMATE``, whose default keeps
0829c37's flow, and the records) were not part of this run.

Tile
----

``agu_tile``: tile build 2,287 s; SIGNOFF PASS, 28 checks, 1,261 s
(``signoff_tile.txt``), setup +14.7 ps at SS, hold +10.5 ps. Its final DEF
and SS view are byte for byte signoff_05's (``cmp``).

Top
---

The tree stage ended at 10:47; the global-route stage left setup -13.6 ps
at SS and hold +9.7 ps at FF (signoff_05: -37.0 ps); detailed routing at
14 threads took 2,765 s (24.2 GB, no violation; 3,266 to 3,728 s at 8
threads in signoff_04 and signoff_05).

Round 1 of the routed repair read the routed top at setup -43.3 ps (SS)
and hold -2.6 ps (FF), moved the eight late port registers to a twin leaf
as in signoff_04 and signoff_05, strengthened 156 drivers, repeated the far
loads of 81 nets, estimated the 200 nets whose pins those edits changed
(setup -29.5 ps, hold -21.1 ps at FF on the estimates), and put in 611 hold
buffers (OpenDB, new ``hold*`` cells)::

    slack routed after repair slow: setup WNS 30.1 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps
    slack routed after repair fast: setup WNS 155.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco: 919 new, moved or resized cells, 1701 nets to route again

Its whole-block route took 2,771 s (23.8 GB, no violation). Round 2 read
it at setup -1.0 ps (SS, ``u_qbuf_write/merged[253]``) and hold +3.4 ps
(FF), port registers within 38.5 ps (SS) and 36.6 ps (FF) of the mean, and
ran for that setup miss alone::

    eco: round 2 repairs 1 misses: func slow setup slack -1.0 ps

It resized 23 cells (2 up, 21 to another threshold voltage) and put in 137
hold buffers::

    slack routed after repair slow: setup WNS 30.8 ps TNS 0.0 ps, hold WNS 13.9 ps TNS 0.0 ps
    slack routed after repair fast: setup WNS 158.5 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco: 204 new, moved or resized cells, 411 nets to route again

Its whole-block route took 2,327 s (23.7 GB, no violation). The top build
passed after 12,814 s (signoff_05: 15,585 s at 8 threads); the flow's final
report (``6_report_func_slow``) reads, at SS::

    slack final func slow: setup WNS 19.6 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps
    slack final shift slow: setup WNS 181.4 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps

so the last route took 11.2 ps from the +30.8 ps that round 2 had left.
``agu_floorplan.png`` is this run's final top, drawn by
``flow/floorplan_image.py`` from ``6_final.odb``.

Sign-off of the top
-------------------

``signoff run`` of the top at 12 cores took 2,141 s (signoff_04: 3,576 s
at 6 cores): SIGNOFF PASS, 30 checks passed, not applicable frozen,
antenna, rebuilt and faults (``signoff_top.txt``). Figures from its report
(``build/signoff/agu/report.json``):

- slack: setup +19.6 ps at SS, +94.0 ps at TT, +136.0 ps at FF; hold +13.1
  ps at SS, +15.2 ps at TT, +4.4 ps at FF, both modes (worst of each
  corner's reports);
- clocks, all 16 items: port register skew 37.0, 35.5 and 35.1 ps at SS,
  TT and FF against 47.15 ps (``u_score_out/score_data[107]``), clock slew
  45.0 ps at TT against 60 ps;
- electrical: no pin over; worst slew 273.6 ps at SS against 320 ps;
- IR drop: VDD 1.66% (11.6 mV), VSS 1.73% (12.1 mV) against 2%;
- power 185.8 mW on the workload; mutants 28 of 30 and 20 of 20;
  routing no open, short or router rule violation;
- DRC passed its three items (no wire or cell differs between the GDS and
  the database, the deck's 258 rules ran); the deck's markers file holds
  115,517 markers (V4.M5.AUX.2, V7.M8.AUX.2 and M1.S.2 the most), which
  this record did not examine (signoff_04's, on its own layout:
  115,571 lines);
- record: 20 of 20 items within their windows of the recorded figures
  (setup 0.019585 ns against the recorded 0.008299 ns, within 0.0189 ns).

Own checks
----------

Every step of ``make signoff`` passed (``make_signoff.txt``, and its
console output in ``make_signoff_log.txt``; the summary
was written at 14:38, 4 h 54 min after the start): scan shift at both
levels, four-state, SLVT at both levels, channels, M7 tracks, the hand-off
views and their check, flat timing (417 s) and the skew across the levels
(313 s).

- Flat timing (``flat_timing.txt``), both netlists with each instance's
  SPEF, both modes at SS, TT and FF: register setup +17.3 ps at SS, hold
  +4.4 ps at FF (+13.1 ps at SS, +15.2 ps at TT), into the tiles hold +5.6
  ps at FF, out of them setup +43.1 ps at SS; no endpoint under 0 ps. The
  port paths are left to the top's sign-off, as before.
- Clock skew (``skew.txt``): spread 96.5 ps at SS and 79.5 ps at FF against
  150 ps; the tiles' registers -12.3 to +11.1 ps from the top's mean at SS
  and -16.6 to +15.0 ps at FF against 50 ps.

Left unchecked
--------------

- The run is one draw of the top: the mirroring step makes each clean
  build a new layout (run top_place_03), and this commit's repair stage
  reads the nets of resized cells at their placement (runs/top_eco_06), so
  another clean run of 0829c37 may come out differently.
- Hold at FF is +4.4 ps at sign-off and in flat timing: the last route
  took most of the 10 ps that the repair stage aims at.
- The DRC deck's markers file was not examined (see above).
- Release 1.0's hand-off is signoff_01's build; this build's views were
  written and checked by ``make handoff`` and ``handoff-check`` inside the
  run, but no release was made from them.
