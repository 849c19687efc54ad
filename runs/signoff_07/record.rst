Seventh clean make signoff: the cache-read framing fix, and a threshold-voltage swap after the last route
=========================================================================================================

This run started ``make signoff`` on a fresh clone of commit 698d7a5, with
``build/`` a link to an empty folder (17:52). Commit 698d7a5 carries the
cache-read framing fix of run read_framing_01 (status bit 5 taken at the
transfer: three flops and a few gates in ``cache_rd``) and the head's flow,
which leaves the mirroring step out. ``signoff/pending`` was empty.

Tile
----

``agu_tile``: tile build 2,278 s; SIGNOFF PASS, 28 checks, 978 s
(``signoff_tile.txt``), setup +14.7 ps at SS, hold +10.5 ps at FF, the
figures of signoff_06. ``signoff run signoff/agu_tile.toml --release`` on
the same build gave SIGNOFF PASS (``release_tile.txt``).

Top, clean build of 698d7a5
---------------------------

The tree stage left setup +5.2 ps at SS and hold +7.6 ps at FF (repeat_01:
+4.6 ps). The global-route stage read setup -152.2 ps before its repair and
-44.6 ps after it, on one endpoint, the cache-read input
``cache_rd_data[93]`` to ``u_cache_rd/border_data[93]`` (repeat_01: +5.1
ps), and listed 18 pins over the slew limit, the worst at
``u_query_fetch`` (646.6 ps). Its border register stands far from the pin,
behind a 136.7 ps wire in the global-route estimate. Detailed routing took
2,219 s at 14 threads (23.7 GB, no violation).

Round 1 of the routed repair read setup -22.9 ps at SS and hold -10.5 ps at
FF, strengthened 129 drivers, repeated the far loads of 57 nets, and left::

    slack routed after repair slow: setup WNS 25.1 ps TNS 0.0 ps, hold WNS 14.0 ps TNS 0.0 ps
    slack routed after repair fast: setup WNS 162.9 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco: 1015 new, moved or resized cells, 1926 nets to route again

Its whole-block route took 2,300 s. Round 2 read +9.6 ps of setup at SS,
hold -0.3 ps at FF, and the port registers 52.7 ps (SS) and 42.4 ps (FF)
from their mean::

    eco: round 2 repairs 3 misses: func fast hold slack -0.3 ps; shift fast hold slack -0.3 ps; port registers 52.7 ps (SS) and 42.4 ps (FF) from the mean

It strengthened 14 drivers and left setup +30.6 ps and hold +10.0 ps
(146 cells, 289 nets to route again); its whole-block route took 2,326 s.
The top build passed after 10,444 s, and the flow's final report read::

    slack final func slow: setup WNS -0.2 ps TNS -0.2 ps, hold WNS 15.2 ps TNS 0.0 ps

so the last route took 30.8 ps of setup. The top's sign-off agreed to the
tenth of a picosecond (``signoff_top_clean.txt``)::

    fail setup/func/SS: -0.00023 ns (at least 0), u_qbuf_write/sram_address[2]$_DFF_P_/QN to u_qbuf_write/merged[127]$_DFFE_PP_/D; 1 of 33634 endpoints miss, by 0.00023 ns in all
    fail hold/func/FF: -0.000602 ns (at least 0), u_cache_rd/beat[0]$_SDFFE_PN0P_/QN to u_cache_rd/border_data[78]$_DFFE_PP_/SI; 2 of 33628 endpoints miss, by 0.000694 ns in all
    fail hold/shift/FF: -0.000602 ns (at least 0), u_cache_rd/beat[0]$_SDFFE_PN0P_/QN to u_cache_rd/border_data[78]$_DFFE_PP_/SI; 2 of 49140 endpoints miss, by 0.000694 ns in all

The other 16 checks that had ended passed. The make was stopped at 22:05,
with the top's sign-off still in its clock, DRC and routing checks, so
that the cores could go to the resumed build below
(``make_signoff_clean.txt``: every own check that had ended passed, and
the hand-off step was cut off in its last timing report). Before that, a
study step (``make port-reach`` on the global-route database) wrote
``build/agu/port_reach.txt`` into the build folder, a file that no stage
reads: the longest stream reach was ``cache_rd_valid`` at 292.7 um.

Cause and fix
-------------

The repair stage's last whole-block route has no repair after it, and
took 30.8 ps here (11.2 ps in signoff_06, 17.5 ps in signoff_05). The
misses are small and lie on paths whose cells have other threshold-voltage
flavors of the same footprint. Commit ad5bdab adds a stage between the
repair stage and the row fill (``flow/top_vt_swap.tcl``, ``make top-vt``):
it extracts the routed wires as the repair stage does, swaps the slowest
cell of the worst setup path to its SLVT twin until setup reaches 5 ps at
SS, and a cell of the worst hold path to its RVT twin until hold reaches
2 ps, undoing any swap that costs the other check below its target. No
wire changes. On this run's routed top::

    slack routed before swap slow: setup WNS -0.2 ps TNS -0.2 ps, hold WNS 15.2 ps TNS 0.0 ps
    slack routed before swap fast: setup WNS 168.7 ps TNS 0.0 ps, hold WNS -0.6 ps TNS -0.7 ps
    vt: setup -0.2 to 9.4 ps: u_qbuf_write/_5998_ from AO32x2_ASAP7_75t_L to AO32x2_ASAP7_75t_SL (stage 64.9 ps)
    vt: hold -0.6 to -0.1 ps: u_cache_rd/beat[0]$_SDFFE_PN0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    ...
    slack routed after swap slow: setup WNS 9.4 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps
    slack routed after swap fast: setup WNS 168.7 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps
    vt: swapped 8 cells

A first version of the script read the next worst path straight after a
swap, and the timer then reported setup -1224.2 ps; a full slack query after
each swap gives the figures above, and report_checks on the swapped path
agreed (+13.3 ps on ``merged[127]``).

Resumed build at ad5bdab
------------------------

A copy of the clean build, in a fresh clone moved to ad5bdab, ran ``make
signoff`` again from 22:03. Make redid the swap (``vt_swap.txt``), fill,
final database, reports, GDS and views of the top; the tile's views and
reports were rewritten from their unchanged databases, since those rules
follow file dates. The flow's final report read setup +9.4 ps at SS. Every
step passed but the top's sign-off (``make_signoff_resumed.txt``): tile
SIGNOFF PASS; top 29 checks passed and the record failed on the wire
length alone (``signoff_top_resumed.txt``)::

    fail wire_length_um: 7.4302e+05, recorded as 7.6445e+05 (within 1.53e+04)

The top's own figures: setup +9.4 ps at SS, hold +2.1 ps at FF, power
185.8 mW; every slack, clock, electrical, IR, DRC, LVS and routing item
passed. Flat timing and the skew script passed (spread 76.0 ps at SS). The
top is a new layout without the mirroring step, with 2.8% less wire than
signoff_01's recorded figure, so ``signoff run --only routing --record`` on
this build wrote the new wire length into ``runs/signoff.csv`` (commit
59195b7). ``signoff run signoff/agu.toml --release`` on this build at
09ecd66 then gave SIGNOFF PASS, 30 checks, record 20 of 20
(``release_top.txt``).

The hand-off manifest of this build is ``manifest.sha256`` (its SHA-256:
86b53fcca2b9e8548530f62ef8c230a279cf240dab9ac81b26ce7d58b1c6480e).

Left unchecked
--------------

- No fresh clone of ad5bdab or later has been built: the resumed build
  reuses the clean build of 698d7a5 up to the repair stage, and detailed
  routing has never been repeated from two clones.
- Hold at FF is +2.1 ps, the swap's own target; the margins are small.
- The DRC deck's markers file was not examined.

