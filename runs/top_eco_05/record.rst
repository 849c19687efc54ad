Routed repair: port registers held near the registers' mean clock arrival
========================================================================

Run signoff_03's top failed one sign-off item: the clocks check's port
register skew, which holds every register on a port path within 5% of the
period (47.15 ps) of the registers' mean clock arrival at every corner::

    port_skew/func/SS/clk  pass  0.042418 ns (at most 0.04715), u_rotation/u_cache_wr/cache_wr_last$_SDFFE_PN0P_/CLK at 0.5305, mean 0.4881; 0 of 997 port registers over
    port_skew/func/TT/clk  fail  0.047422 ns (at most 0.04715), u_rotation/u_cache_wr/cache_wr_last$_SDFFE_PN0P_/CLK at 0.4127, mean 0.3653; 4 of 997 port registers over
    port_skew/func/FF/clk  fail  0.049937 ns (at most 0.04715), u_rotation/u_cache_wr/cache_wr_last$_SDFFE_PN0P_/CLK at 0.3447, mean 0.2947; 8 of 997 port registers over

Diagnosis
---------

The clock path of ``cache_wr_last`` is the same in every database of the
run from the tree stage on (``4_3_cts.odb`` to ``6_final.odb``, read by
OpenDB)::

    clknet_leaf_44_clk_regs  16 loads  clkbuf_leaf_44_clk_regs  BUFx8   (169.2, 379.1)
    net9786                   7 loads  wire9786                 BUFx12 (SLVT) (189.2, 356.1)
    clknet_3_7_1_clk_regs     3 loads  clkbuf_3_7_1_clk_regs    BUFx12  (171.5, 334.0)

``wire9786`` is a repeater that the tree stage's long-wire repair
(``repair_clock_nets -max_wire_length 80``) put on one branch of the
register tree and not on its twins, so the seven leaves behind it stand a
stage late. The timer, with sign-off's slow-corner parasitics and the
repair session's setup (slow and fast corners loaded), read along the path
(arrival at SS, in brackets the offset from the registers' mean at SS and
at FF, the fast reading scaled from the early derate to the late one)::

    clkbuf_3_7_1_clk_regs/A     440.5 ps  (-80.8, -26.2)
    wire9786/A                  477.5 ps  (-43.9,  -2.9)
    wire9786/Y                  506.2 ps  (-15.1, +14.4)
    clkbuf_leaf_44_clk_regs/A   518.6 ps  ( -2.8, +25.9)
    cache_wr_last/CLK           564.2 ps  (+42.8, +52.7)

The eight u_cache_wr port registers on ``clknet_leaf_44_clk_regs`` stood
+41.9 to +42.8 ps from the mean at SS and +51.9 to +52.7 ps at FF in this
reading; the next port registers out were u_score_out's ``score_data``
at +39.7 ps (SS) and +37.1 ps (FF). Sign-off read +42.4 ps and +49.9 ps for
``cache_wr_last``: the session's SS reading stands 0.4 ps high and its
scaled FF reading about 5% high. Every free-tree leaf within 60 um of the
register stood +14.5 to +48.8 ps late at SS (the nearest one near the
mean, ``clknet_leaf_49_clk_regs`` at -5.3 ps, is 65.7 um away); the u_cache_wr leaves nearby
are on the beat and send clock gates' branches, which a free-running
register may not join. The session found 998 port registers on the clock
``clk``, sign-off 997.

Fix
---

Commit 6e7519b adds a step to the repair session (``flow/top_eco.tcl``,
procedures in ``flow/top_common.tcl``), ahead of the boundary registers'
clock delays and of timing repair:

- every edge-triggered register of ``clk`` on a path from an input port or
  to an output port is read against the mean clock arrival of all the
  clock's registers, late at SS and early at FF (scaled by 1.05 / 0.95);
- one further than 40 ps at SS or 44 ps at FF moves to the nearest leaf of
  its own branch (same clock gate, or the free tree) within 25 um whose
  registers average within 20 ps of the mean at both corners, at most four
  to a leaf;
- a late register that finds no such leaf moves, with the others of its
  leaf, to a twin of the leaf's buffer fed from the net above the leaf's
  parent buffer, so that they skip one stage of the tree, if the twin's
  reading (parent input arrival plus the leaf buffer's own delay) stands
  within 30 ps of the mean at both corners;
- the boundary registers' clock delays also keep each register's FF offset
  within their 35 ps limit;
- from the second round on, a port register over 43 ps (SS) or 47 ps (FF)
  in the session's reading asks for another round.

What was run
------------

Both sessions of the stage (extraction, repair) of commit 6e7519b's
working tree ran outside make, at 4 threads, in a trial build folder on
signoff_03's databases.

Round 1 on signoff_03's detailed route (``5_2_route.odb``), the database
that the clean run's repair stage started from::

    slack routed before repair slow: setup WNS -28.7 ps TNS -171.5 ps, hold WNS 1.1 ps TNS 0.0 ps
    eco: 998 port registers, mean clock arrival 520.8 ps at SS and 274.9 ps early at FF, furthest 37.2 ps at SS and 48.6 ps at FF
    eco: port register u_rotation/u_cache_wr/cache_wr_last$_SDFFE_PN0P_/CLK at +37.2 ps (SS) and +48.6 ps (FF) from the mean: no leaf of port clk within 25 um
    ...
    eco: 8 late port registers on clknet_leaf_44_clk_regs to clkbuf_leaf_44_clk_regs_port, fed from clknet_3_7_1_clk_regs above wire9786, at (168.8, 386.6): read -5.3 ps (SS) and +18.2 ps (FF) from the mean
    eco: moved 8 port registers to leaves near the mean
    slack routed after repair slow: setup WNS 30.2 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps
    slack routed after repair fast: setup WNS 155.1 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco: 917 new, moved or resized cells, 1678 nets to route again

(signoff_03's own first round: +30.2 ps, 901 cells, 1,655 nets.)

The round check on a bad input: signoff_03's final routed top
(``5_2_eco.odb``, the layout that failed sign-off's port register skew),
as a second round::

    slack routed before repair slow: setup WNS 23.8 ps TNS 0.0 ps, hold WNS 13.9 ps TNS 0.0 ps
    slack routed before repair fast: setup WNS 146.4 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps
    eco: 998 port registers, furthest 42.8 ps from the mean at SS and 52.7 ps at FF
    eco: round 2 repairs 1 misses: port registers 42.8 ps (SS) and 52.7 ps (FF) from the mean
    eco: 8 late port registers on clknet_leaf_44_clk_regs to clkbuf_leaf_44_clk_regs_port, fed from clknet_3_7_1_clk_regs above wire9786, at (168.8, 386.6): read -0.7 ps (SS) and +21.6 ps (FF) from the mean
    eco: 998 port registers after repair, furthest 39.7 ps from the mean at SS and 37.1 ps at FF (new clock nets without parasitics)
    eco: 103 new, moved or resized cells, 206 nets to route again

Before the step, the same session had found no leaf within 25 um near the
mean and moved nothing, and with the twin's limit at 20 ps it kept the
eight registers (+21.6 ps at FF); the limit is 30 ps since.

The route of the trial's first round
-----------------------------------

The first round's edits were routed as the stage routes them (the whole
block from its global routes), at 6 threads: 4,043 s, 21.4 GB, no
violation after the last pass. The extraction and the round check of a
second round then read::

    slack routed before repair slow: setup WNS 4.9 ps TNS 0.0 ps, hold WNS 15.6 ps TNS 0.0 ps
    slack routed before repair fast: setup WNS 137.2 ps TNS 0.0 ps, hold WNS -7.8 ps TNS -13.1 ps
    eco: 998 port registers, furthest 37.3 ps from the mean at SS and 35.9 ps at FF
    eco: round 2 repairs 3 misses: func fast hold slack -7.8 ps; shift fast hold slack -7.8 ps; 6 slew misses

The port registers stand within 37.3 ps (SS) and 35.9 ps (FF, about
34 ps in sign-off's reading) of the mean as routed, against 42.8 and
52.7 ps on signoff_03's layout: the step does what it is for. The round
check still asks for a second round, as it did in signoff_03, for two
other causes found in the trial:

- Slew. The six misses are on two nets, both the QN of a register that
  also reaches a scan input 86 um away: ``u_repeat0/tile_query_right[18]``
  (433.9 ps in signoff_03's second round, 415.3 ps here, at
  ``u_repeat2/tile_query_left[24]/SI``) and ``u_repeat2/tile_valid``
  (at ``u_qbuf_write/merged[10]/SI``). The first round strengthened the
  inverter beside each QN (``u_repeat0/_245_`` from INVx2 to INVx8, for
  423.1 ps at ``u_tile4/col_query[18]``; ``u_repeat2/_301_`` from INVx3);
  the larger input pin and the net's new global route did the rest: the
  first net came back 138.5 um long on M2 to M6, against 87.7 um on M6
  before (OpenDB, both databases).
- Hold at FF. ``u_qbuf2/u_macro/wd_in[89]`` (-7.8 ps) and ``u_qbuf3``'s
  (-5.4 ps), SRAM inputs that need 50 ps of hold. The first round had
  left them near its 10 ps margin; the net of ``hold16954``, the
  BUFx12f on that path, had been routed 211.2 um long and came back
  106.5 um long, so the path lost about 18 ps.

Two changes to the stage (``flow/top_eco.tcl``, in the commit that adds this record):

- The inputs of the strengthened buffers and inverters whose driver is
  not a buffer or inverter (a register output) and that reach further
  than 30 um get a BUFx12f before their far loads, a fifth of the way from
  the driver. In a repair session on signoff_03's detailed route it
  placed 8 such repeaters, both nets above among them, beside 78 for the
  remaining slew misses.
- With ``ECO_SRAM_HOLD_PS`` set, each SRAM input under that much hold
  after hold repair gets a BUFx2 of its own. At 20 ps a repair session
  on the same database put 262 buffers beside the SRAMs' pin rows. It is
  off by default: no route has shown what those buffers do to the pin
  rows, or that they save the second round.

What is not checked here
------------------------

- The readings after repair leave out the twin's own wires (the new net
  has no parasitics in the repair session); the route above includes them.
- Sign-off's clocks check was not run on a trial layout; a clean run is
  its test.
- The step moves only late registers to a twin; an early outlier (none
  beyond -18.7 ps at SS in signoff_03) is listed and kept.
- The repeaters for strengthened cells' inputs were not routed; whether a
  first round then leaves no slew miss after its route is untested.
