Top placement, first full-size run
==================================

This run took ``agu`` from RTL through detailed placement with ``make
top-place``, on the commit that adds this record, with the eight tiles as
macros. The tile views came from the placed tile with its scan chains
stitched (``make tile-scan``, then ``make tile-views
TILE_VIEW_DB=build/agu_tile/4_2_scan.odb``), so they have ideal clocks.

Two earlier attempts decided the flow.

- The first placement of the top, before the query loader was changed, missed
  by 190 ps (TNS -14,118 ps, 367 endpoints), all at the query SRAM inputs. The
  path ran from the outputs of the four query SRAMs through the merge of
  ``qbuf_write`` to the write inputs of SRAMs about 70 um away across the
  centre column. The loader now merges into a register and takes three
  cycles a word.
- The next run, with that fix, reported WNS -870 ps and TNS -5,911 ns after
  detailed placement. Twelve of the worst twenty paths started at
  ``scan_en``: ``flow/place.tcl`` lifted its case analysis for the whole
  stage so that repair would buffer it, and the 15,000-sink enable then became
  a serial buffer chain that global placement chased and the reports timed at
  the functional clock. The case analysis is now lifted only around
  ``repair_design``; global placement and the reports keep it, as sign-off's
  functional mode does. The chain is timed in shift mode at 10 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
     - This run
   * - WNS at SS after detailed placement (ideal clocks)
     - -190.1 ps
     - -870.2 ps
     - 0, worst slack +36.4 ps
   * - TNS
     - -14,118 ps
     - -5,910,855 ps
     - 0
   * - Synthesized cells (top only)
     - 50,094
     - 51,199
     - 51,199 (15,483 flops)
   * - Die
     - 289.536 x 411.750 um
     - same
     - same, 1.42 times taller than wide

The worst path now runs from ``cache_rd_valid`` to ``cache_rd_ready``
(``worst_path.txt``). The left tile column stands mirrored (MY) and the right
in R0 (``floorplan.txt``), with 8.02 um channels between tiles. The
reserved-track check passed on the placed database: 202 M7 power stripes and
28,886 via landings, none on or beside a reserved track
(``check_reserved_m7.txt``).

Not checked in this run: clock trees, hold (the score SRAM inputs showed
-9.6 ps of hold before any tree in the first attempt), routing, IR drop on the
final grid, and the centre column's balance. The north part of the column is
three to nine times denser than the south.
