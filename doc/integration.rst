Ibanda-AGU integration notes
============================

Ibanda-AGU is a hardened block, one for each compute cluster and sixteen on
the die. It contains eight placed instances of the hardened array tile
``agu_tile`` and the top level ``agu`` around them. These notes tell you what
you receive, how to place and time the block, and how to bring it out of reset
and configure it. The ports and their behaviour are given in the Ibanda-AGU
interface document.


Views handed over
-----------------

Make builds the views of the tile and of the top from a clean checkout with
the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - layout for the chip merge
   * - LEF
     - abstract for chip placement and routing, with the pins, the blockages
       and the M9 supply straps
   * - Liberty
     - timing model at the slow corner for setup and the fast corner for hold
   * - netlist
     - final Verilog netlist after routing
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The corner timing reports of both levels come with the views. The top's views
already contain the eight tiles. You need the tile's views only if you time or
check the unit flat.


Clocks and port budgets
-----------------------

``clk`` runs at 1.06 GHz (0.943 ns) and is timed at SS, 0.63 V and 100 C, with
hold also at FF, 30 ps setup uncertainty, 8 ps hold uncertainty and 5% OCV.
``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``, so treat the two
as asynchronous clock groups. The crossings between them are synchronized
inside the block. In the ``shift`` mode all clocks run at 100 MHz. ``rst_n``
and ``ring_rst_n`` are asynchronous inputs and have no budget.

Each stream's budget applies to all of its ports, the ready included. For an
input it is the delay that the chip may spend outside the block before the
port, and for an output the delay that it may spend after the port, both
against ``clk`` at the block boundary. All ports are registered at the
boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Interface
     - Ports
     - Edge
     - Budget (``func``)
   * - core clock and reset
     - ``clk``, ``rst_n``
     - north, at the centre column
     - clock, and an asynchronous reset
   * - projection stream
     - ``proj_*``
     - north
     - 425 ps both ways
   * - cache-write stream
     - ``cache_wr_*``
     - north
     - 470 ps both ways
   * - cache-read stream
     - ``cache_rd_*``
     - north
     - 470 ps both ways
   * - score stream
     - ``score_*``
     - south
     - 380 ps both ways
   * - configuration ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_din``,
       ``ring_update``, ``ring_dout``
     - west
     - 4 ns each way against ``ring_clk``
   * - scan
     - ``scan_en``, ``scan_in[63:0]``, ``scan_out[63:0]``
     - west, and east for chains 24 to 47 (tiles 4 to 7)
     - used in the ``shift`` mode only


Placement
---------

The planned outline is about 260 um wide and 390 um tall, and it is resized
from the first synthesis. Take the final size from the LEF.

Every third M7 track is reserved for the chip's network-on-chip. In the
block's frame the reserved tracks lie at x = 0.016 + 0.192k um, for k = 0, 1,
2 and so on. The block keeps all of its signal and power wires off them. They
stay on the chip's network tracks only when you place the block with its
origin on a multiple of 0.192 um in x and in R0 or MX orientation, because MY
and R180 mirror x. Confirm the offset of the chip's network tracks against
these coordinates before you place the first instance.

The block routes signals on M1 to M7 and carries only power on M8 and M9. Its
supply pins are M9 straps, and your grid connects to them. Chip signals can
cross the block only on the reserved M7 tracks. The block's static IR budget
is 3% per rail inside the block, so the chip grid must deliver the supply to
the M9 straps within the chip's budget.


Reset and configuration
-----------------------

Bring the block up in this order.

1. Run both clocks. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
   ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles.
2. Release both resets, in either order.
3. Shift the 32-bit configuration into the ring, bit 0 first, and give one
   ``ring_update``. Without it the block uses 256 key blocks per query block.
4. Wait for ``proj_ready`` and ``cache_rd_ready``. The core raises them once
   it has a fresh copy of the configuration, within 16 ``ring_clk`` cycles
   after both resets are high.
5. Start the projection and cache-read streams at a vector boundary.

You can change ``key_blocks`` at any time with a new update, and it takes
effect at the next query block. Space updates at least 8 ``ring_clk`` cycles
apart. An update also loads the configuration, so shift in the configuration
that you want to keep each time that you read the status.

A core reset alone in the middle of traffic discards all partial vectors, keys
and score blocks, and the block then counts queries and keys from zero. The
projection engine, the key cache and the softmax unit must therefore drop
what they hold of the block's partial transfers and restart at a boundary.
A ring reset alone disturbs neither the traffic nor the ring's copy of the
status.


Neighbouring units
------------------

The projection engine must send every new key that a query block scores
before the queries of the block after next, or the block can deadlock. The key
cache must deliver each key block's 64 beats within 120 cycles for the block
to keep eight scores a cycle.

``score_last`` is 1 only on beat 127 of the last key block of each query
block, so it marks the end of one query block's scores against all of its
keys. The owner of the softmax unit must confirm that this is the boundary
that the softmax unit needs. Back-pressure from the softmax unit on
``score_ready`` stalls the whole block.


What is not yet measured
------------------------

No layout figures exist yet. All sizes, cell counts, power and IR figures in
these documents are planning estimates until the first synthesis and placement
are recorded in the run records. The reserved-track check on the layout comes
with routing. The chain lengths are known only after stitching, and the scan
ports' budget in the ``shift`` mode has not been fixed.
