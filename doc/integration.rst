Ibanda-AGU integration notes
============================

Ibanda-AGU is a hardened block, one for each compute cluster and sixteen on
the die. It contains eight placed instances of the hardened array tile
``agu_tile`` and the top level ``agu`` around them, with ten SRAMs. These
notes tell you what you receive, how to place, power and time the block, and
how to bring it up. The ports and their behaviour are given in the Ibanda-AGU
interface document.

Release 1.1 of the block is signed off at both levels. The views described
here come from run signoff_08, one ``make signoff`` on a fresh clone of
commit 3ed3d44, and every figure below is from that run unless the text
says otherwise. The items under Open items
need your side.


Views handed over
-----------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/agu`` and ``build/handoff/agu_tile``, and lists every
file with its SHA-256 checksum in ``build/handoff/manifest.sha256``. Check a
copy with ``sha256sum -c manifest.sha256`` in the folder where it lands.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents and use
   * - ``agu.gds``
     - layout for the chip merge, with the tiles' layout merged in. The
       kit's SRAMs have no layout, so their ten cells are empty, and you
       must place the SRAM layouts of your own library at merge.
   * - ``agu.lef``
     - abstract for placement and routing: the pins, an obstruction over
       each of M1 to M6, M8 and M9, and M7 covered on the block's own tracks
       only (see Placement)
   * - ``agu_SS.lib``, ``agu_TT.lib``, ``agu_FF.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written in a session with that corner alone, from the
       shift-mode constraints without driving cells, so the arcs hold the
       scan paths as well and count no driver of yours
   * - ``agu.v``
     - final netlist after routing, without tap and fill cells. The tiles
       appear as instances of ``agu_tile``, whose netlist is ``agu_tile.v``
   * - ``agu.spef``
     - extracted parasitics of the top level
   * - ``agu_func.sdc``, ``agu_shift.sdc``
     - the constraints of each mode as the timer read them, with every
       name resolved
   * - ``agu_MODE_setup_SS.rpt``, ``agu_MODE_hold_FF.rpt``,
       ``agu_MODE_hold_TT.rpt``
     - corner timing reports of each mode: slack by path group, clock
       arrival at the sinks and the worst 20 paths
   * - ``agu_tile.*``
     - the same views of the tile. You need them only to time or check the
       block flat.

The flow extracts parasitics with the kit's single rule set, so it has one
RC corner, and the one SPEF of each level serves SS, TT and FF alike.
Sign-off's own extraction gives the same values, in an identical file for
each corner.

The SRAMs have a typical-only timing view, which the block uses at every
corner with 10% derating either way. Every timing figure on a path through
an SRAM, in the reports and in the Liberty views, is therefore an estimate.


Outline and pins
----------------

The block is 289.536 um wide and 411.750 um tall (119,216 um2), with its
origin at the lower left corner. The streams enter and leave on M5 at the
centre of the north edge, the scores leave on M5 at the south edge, and the
ring, the scan enable and most scan chains are on M6 on the west edge. The
scan chains of the right tile column are on M6 on the east edge.

The table below gives every pin. First and Last are the centres of the first
and last pin of a run, along the edge: x on the north and south edges and
for the M9 straps, and y on the west and east edges. North pins reach the
edge at y = 411.750, south pins at y = 0, west pins at x = 0 and east pins at
x = 289.536. The M9 straps run from y = 0.531 to y = 411.219. Each signal
pin lies on the kit's M5 or M6 track grid, counted from the block's origin.
The table is generated from the block's LEF by ``scripts/pin_table.py``
(``make pin-table``).

.. include:: agu_pins.inc


Placement
---------

Every third M7 track is reserved for the chip's network-on-chip. In the
block's own frame the M7 tracks lie at x = 0.016 + 0.064n um, and the
reserved ones are those whose number n is divisible by 3:

   x = 0.016 + 0.192k um, for k = 0, 1, 2 and so on.

The block has no signal or power wire within 0.048 um of these lines, so you
can route a minimum-width (0.032 um) M7 wire along each of them. A wider M7
wire needs 0.072 um of spacing and does not fit. The LEF shows this: M7 is
covered by one 0.032 um obstruction on each of the block's own tracks, full
height, and each reserved line stays open.

The reserved lines stay on the chip's network tracks, and the pins on the
chip's M5 and M6 tracks, only for the origins below. The rules assume that
your tracks use the kit's offsets from the chip's origin and that your
reserved M7 tracks are at x = 0.016 + 0.192k um. You must confirm both before
you place the first instance.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Orientation
     - Origin x
     - Origin y
     - Note
   * - R0
     - a multiple of 0.192 um
     - a multiple of 0.064 um
     -
   * - MX
     - a multiple of 0.192 um
     - 0.058 um above a multiple of 0.064 um
     - mirrors y, M7 untouched
   * - MY, R180
     - not allowed
     -
     - no origin puts both mirrored grids on yours: M7 needs x 0.032 um
       above a multiple of 0.064 um, M5 0.024 um above a multiple of
       0.048 um

The block routes signals on M1 to M7 and uses M8 and M9 for its supply only.
Apart from the reserved M7 tracks, no chip wire may cross the block.


Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are 27 M9
straps for each net, 0.8 um wide, 10.8 um apart and nearly full height,
``VSS`` first at x = 2.54 um and ``VDD`` 1.4 um to its right. Below them the
block's grid runs M8 straps (0.8 um every 8.64 um), minimum-width M7 straps on
free tracks every 2.88 um, M6 pairs every 4.32 um, M5 straps every 5.4 um and
the M1 and M2 rails. Each tile has its own grid on M1 to M5, with its supply
pins on M5, joined from the top's M6.

The static IR budget is 3% of the supply on each rail for the whole block,
shared as 2% for the top's grid and 1% inside a tile, because the drops of
the two levels add. The figures below were computed at TT (0.7 V) with every
M9 strap held at the ideal supply along its whole length. The 3% is the
block's own, from its M9 straps down, so the drop between your bumps and the
straps belongs to your budget. No bump pattern was analysed with the block.
M9 is thin, so feeding the straps only at bump points adds drop along them
that these figures do not contain. Bring the supply onto the straps along
their length, or add that drop to your own analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - power on the workload, TT, whole block
     - 185.8 mW (an estimate, see below)
     -
   * - power of one tile on the same workload
     - 11.70 mW
     -
   * - static drop in the top's grid, VSS / VDD
     - 12.1 mV (1.73%) / 11.6 mV (1.66%)
     - 2%
   * - static drop inside a tile
     - 1.58 mV (0.23%)
     - 1%

The drop analysis charges each single-port SRAM 4 mW and each two-port SRAM
3 mW, 38 mW for the ten, the specification's figures in place of a measured
SRAM power. The power and drop figures of the top rest on these values and
are estimates.


Clocks
------

``clk`` runs at 1.06 GHz (0.943 ns) and is timed at SS, 0.63 V and 100 C,
with hold also at FF and TT, 30 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% OCV. ``ring_clk`` runs at 100 MHz and is asynchronous to
``clk``, so treat the two as asynchronous clock groups. The crossings between
them are synchronized inside the block. In the ``shift`` mode every clock runs
at 100 MHz.

The block builds its own clock trees from the ``clk`` and ``ring_clk`` pins.
The table gives the insertion delay from each pin to the registers, taken at
each register clock pin as the mean of its early and late arrival. The top's
own registers set the port budgets below. For the tiles the table gives the
range of the eight tiles' means, and each tile's registers lie within 17.2 ps
of each other. The figures are those of run signoff_08, from the project's
skew script, which times both levels flat with each level's own
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 16 16 14

   * - Clock, registers
     - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk``, top
     - SS
     - 509.7
     - 484.7
     - 560.7
     - 76.0
   * - ``clk``, top
     - TT
     - 381.1
     - 361.1
     - 434.0
     - 72.9
   * - ``clk``, top
     - FF
     - 307.2
     - 290.0
     - 360.6
     - 70.6
   * - ``clk``, tiles
     - SS
     - 496.3 to 521.2
     - 489.3
     - 531.0
     - 41.7
   * - ``clk``, tiles
     - TT
     - 365.1 to 392.4
     - 359.7
     - 403.3
     - 43.6
   * - ``clk``, tiles
     - FF
     - 289.5 to 320.4
     - 284.3
     - 332.4
     - 48.1
   * - ``ring_clk``
     - SS
     - 205.7
     - 158.0
     - 239.5
     - 81.4
   * - ``ring_clk``
     - TT
     - 157.2
     - 119.9
     - 183.3
     - 63.4
   * - ``ring_clk``
     - FF
     - 129.3
     - 98.0
     - 151.3
     - 53.3

The worst slew at a register clock pin is 43.3 ps at TT. The ``clk`` pin expects a
driver at least as strong as a ``BUFx8_ASAP7_75t_R``, and so does
``ring_clk``.


Port budgets
------------

Each stream's budget applies to all of its ports, the ready included. For an
input it is the time that your side may take from its clock edge to the
port, and for an output the time that your side needs from the port to its
capturing register, setup included. Both count from the clock edge as it
arrives, on average, at the block's own registers, which is the mean
insertion delay above (509.7 ps at SS). A chip clock that reaches your
registers at the ports much earlier or later than that moves every budget by
the difference. If you time the interface with the Liberty view, which holds
the insertion delay in its arcs, your clock at the ``clk`` pin is all that
you need. Every input and output is registered at the boundary, and no path
runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 14 28

   * - Ports
     - Edge
     - ``func`` (ps)
     - ``shift`` (ps)
     - Against
   * - ``proj_*``
     - north
     - 425
     - 425
     - ``clk``
   * - ``cache_rd_*``, ``cache_wr_*``
     - north
     - 470
     - 470
     - ``clk``
   * - ``score_*``
     - south
     - 380
     - 380
     - ``clk``
   * - ``ring_shift``, ``ring_din``, ``ring_update``, ``ring_dout``
     - west
     - 4,000
     - 4,000
     - ``ring_clk``
   * - ``scan_en``, ``scan_in[62:0]``, ``scan_out[62:0]``
     - west and east
     - 377
     - 4,000
     - ``clk``
   * - ``scan_in[63]``, ``scan_out[63]``
     - west
     - 4,000
     - 4,000
     - ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - north, west
     - asynchronous
     - asynchronous
     -

Each budget is a maximum. The minimum is 0 in every case: an input may change
as early as the clock edge, and an output changes no earlier than the clock
edge, so your capturing register may need no more hold time than that. In
the ``func`` mode ``scan_en`` is held at 0 and not timed. The block was closed
with the drivers and loads below at its ports. Your drivers must be at least
as strong, and your loads no larger.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Assumed
   * - every data input
     - driven by a ``BUFx4_ASAP7_75t_R`` at the edge
   * - ``clk``, ``ring_clk``
     - driven by a ``BUFx8_ASAP7_75t_R``, a leaf of your clock tree
   * - every output
     - 4.5 fF, one register input (about 1 fF) and about 20 um of wire

``rst_n`` and ``ring_rst_n`` each enter a two-flop synchronizer of their own
clock, so they have no budget.


Scan
----

The block has 64 scan chains and one scan enable. Every flop is a scan flop,
each chain stays within one clock domain and one tile, and chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 14 28

   * - Chains
     - Part
     - Clock
     - Flops
     - Ports
   * - 0 to 23
     - tiles 0 to 3, six each
     - ``clk``
     - 833 or 834
     - west, in the channel under each tile
   * - 24 to 47
     - tiles 4 to 7, six each
     - ``clk``
     - 833 or 834
     - east, in the channel under each tile
   * - 48 to 62
     - top
     - ``clk``
     - 1,026 or 1,027
     - west, north end
   * - 63
     - configuration ring
     - ``ring_clk``
     - 85
     - west, north end

``scan_en`` is 1 during a shift and 0 in functional operation, and it also
opens every clock gate through its test enable. In the ``shift`` mode all
clocks run at 100 MHz, so the longest chain loads in 1,027 cycles, 10.27 us.
A chain can return its data inverted, because the kit's scan flop has only an
inverting output. ``make top-scan-sim`` shifts a pattern through every chain
of the final netlist and reports each chain's length and polarity.


Bring-up
--------

Bring the block up in this order.

1. Run both clocks. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
   ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles.
2. Release both resets, in either order.
3. Shift the 32-bit configuration into the ring, bit 0 first, and give one
   ``ring_update``. Without it the block uses 256 key blocks per query block.
4. Wait for ``proj_ready`` and ``cache_rd_ready``. The core raises them once
   it has a fresh copy of the configuration, within 70 ``clk`` cycles and 12
   ``ring_clk`` cycles after both resets are high.
5. Start the projection and cache-read streams at a vector boundary.

A core reset alone in mid-traffic discards all partial vectors, keys and
score blocks, and the block then counts queries and keys from zero, so the
projection engine, the key cache and the softmax unit must drop what they
hold of the block's partial transfers. A ring reset alone disturbs neither
the traffic nor the core's configuration.


Neighbouring units
------------------

The projection engine must send every new key that a query block scores
before the queries of the block after next, or the block can deadlock. The
key cache must deliver each key block's 64 beats within 120 cycles, counting
only the cycles in which ``cache_rd_ready`` is high, for the block to keep
eight scores a cycle. Back-pressure on ``score_ready`` stalls
the whole block.

``score_last`` is 1 only on beat 127 of the last key block of each query
block. It therefore marks the end of one query block's scores against all of
its keys, not the end of a score block or of a key block. The owner of the
softmax unit must confirm that this is the boundary that the softmax unit
needs.


Open items
----------

No sign-off item of either level is open on the delivered build (run
signoff_08). The block's margins at the top are small: setup +9.4 ps at SS,
hold +2.1 ps at FF, and the port registers of ``clk`` within 47.0 ps of
their mean at SS against the specification's 47.15 ps. A
view from a later build is therefore a new delivery; take only the
delivered views, whose checksums the hand-off manifest lists. The items
below need your side.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Item
     - Figure
     - What you must allow for
   * - SRAM layouts
     - the ten SRAM cells of the GDS are empty
     - the SRAM layouts at merge
   * - SRAM timing
     - typical-only views, derated 10% either way at every corner
     - every figure on an SRAM path is an estimate
   * - reserved M7 tracks
     - offsets and orientation rules above, and M7's end-of-line rule next
       to the block's wire ends beside each reserved line
     - confirm with your grid and check the merged layout for DRC
   * - ``score_last``
     - meaning above
     - confirmation by the softmax unit's owner
   * - the tiles' Liberty view
     - reads more setup slack into a tile than flat timing (below)
     - time paths across a tile's edge flat

The top's sign-off times each tile through the tile's Liberty view, which
gives every input a single setup and hold value, taken at an ideal input
transition. The top's wires reach the tiles with slow edges, so that view
reads 16 to 147 ps more setup slack into a tile than flat timing at SS, and
at some inputs up to 18 ps more hold slack (run record handoff_01, on an
earlier build). Flat timing of both levels is therefore the reference for
every path across a tile's edge, and the top's own Liberty view carries the
same error on its scan paths, which run through the tiles. In run
signoff_08 flat timing met every path into and out of the tiles in both
modes at SS, TT and FF (the worst: +2.5 ps hold into the tiles at FF and
+48.5 ps setup out of them at SS).
