Eighth clean make signoff: SIGNOFF PASS at both levels with the threshold-voltage swap
======================================================================================

This run started ``make signoff`` on a fresh clone of commit 3ed3d44, with
``build/`` a link to an empty folder (04:00). Commit 3ed3d44 carries the
cache-read framing fix of run read_framing_01 and the threshold-voltage
swap after the repair stage's last route (ad5bdab); the commits after
ad5bdab up to 3ed3d44 change run records, the recorded wire length in
``runs/signoff.csv`` (which the record check reads), the README, the
release notes and ``signoff/pending`` only. ``signoff/pending`` held the row
``clean_make_signoff``, which this run answers. Every step passed
(``make_signoff.txt``); the run took 4 h 27 min.

Tile
----

``agu_tile``: tile build 2,636 s; SIGNOFF PASS, 28 checks, 1,103 s
(``signoff_tile.txt``): setup +14.7 ps at SS, hold +10.5 ps at FF, power
11.7 mW, IR drop 0.23% (1.58 mV), utilization 56.70% (channel script).
``signoff run signoff/agu_tile.toml --release --out
build/signoff/agu_tile_release -j 6`` on the same build gave SIGNOFF PASS,
record 19 of 19 (``release_tile.txt``).

Top
---

Top build 10,470 s. Every stage printed the slacks of run signoff_07's
clean build: global-route stage -44.6 ps setup at SS after its repair (on
``cache_rd_data[93]``); detailed routing 37 min 43 s at 14 threads (peak
22.8 GB); repair round 1 from -22.9 ps to +25.1 ps (1,015 cells, 1,926
nets routed again); round 2 for hold -0.3 ps at FF and the port registers
52.7 ps (SS) and 42.4 ps (FF) from their mean (146 cells, 289 nets); the
last route left setup -0.2 ps at SS and hold -0.6 ps at FF. The swap
(``vt_swap.txt``) then changed 8 cells, one to SLVT on the setup path and
seven registers to RVT on hold paths::

    slack routed after swap slow: setup WNS 9.4 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps
    slack routed after swap fast: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps

The final DEF and the final netlist are byte for byte those of signoff_07's
resumed build (``sha256sum``); the GDS and SPEF differ in their date
stamps alone (``diff`` of the SPEF: the ``*DATE`` line).

Top sign-off: SIGNOFF PASS, 30 checks, 2,303 s, the record compared, 20
of 20 (``signoff_top.txt``). Setup +9.4 ps at SS, hold +2.1 ps at FF;
worst data slew 280.6 ps against 320 ps at SS; clock slew 43.3 ps at TT
against 60 ps; port registers of ``clk`` within 47.0 ps (SS), 42.5 ps
(TT) and 44.0 ps (FF) of their mean against 47.15 ps; IR drop 1.73% on
VSS and 1.66% on VDD; power 185.8 mW on the workload; wire 743,022 um;
DRC, LVS and routing clean. ``signoff run signoff/agu.toml --release
--out build/signoff/agu_release -j 12`` on the same build gave SIGNOFF
PASS, 30 checks, record 20 of 20, 2,030 s (``release_top.txt``).

Own scripts
-----------

All passed inside the make: scan shift through the 64 chains of the top's
final netlist (55,510 flops; top chains 1,026 or 1,027 flops, ring chain
85) and the tile's, the four-state reset check, SLVT share (tile 0.30%,
top 0.29%), channels (8.022 um) and tile utilization, the reserved M7
tracks, the hand-off views and their check, flat timing in both modes at
SS, TT and FF (register setup +9.4 ps at SS, hold +2.1 ps at FF; into the
tiles hold +2.5 ps at FF and setup +101.9 ps at SS; out of them setup
+48.5 ps at SS, hold +14.1 ps at FF; ``flat_timing.txt``) and clock skew
at SS and FF (spread 76.0 ps and 76.3 ps, tiles -17.7 to +13.2 ps from
the top's mean; ``skew.txt``). The skew script was also run at TT on the
same sign-off outputs, outside make, for the integration notes' clock
table (``skew.txt``).

The hand-off manifest of this build is ``manifest.sha256``.

Left unchecked and margins
--------------------------

- Hold at FF is +2.1 ps, the swap's own target, and the port register
  spread at SS is 47.0 ps against 47.15 ps: the margins are small. The
  repair stage's own reading of the port registers (52.7 ps at SS before
  round 2) stands above sign-off's.
- The DRC deck's markers file was not examined.
