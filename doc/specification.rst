Ibanda-AGU specification
========================

Ibanda-AGU computes INT4 attention scores for one compute cluster, and the die
carries sixteen of them. Query and key vectors of 128 BF16 elements (head
dimension 128) arrive on the projection stream. Each vector is aligned to its
largest exponent as 16-bit fixed point, rotated by an exact 128-point integer
Walsh-Hadamard transform and quantized to INT4 with a per-token BF16 scale. New
keys leave on the cache-write stream, and cached keys come back on the
cache-read stream to be scored. An output-stationary array of 64 queries by 16
keys, split over eight hardened tiles, produces one 64 by 16 block of scores
every 128 cycles, which is eight scores a cycle. The scores leave as BF16 on
the score stream to the softmax unit, whose back-pressure stalls the whole
unit.

The unit is built in ASAP7 for a core clock of 1.06 GHz. It consists of eight
instances of one array tile of about 26,000 cells and a top level of about
19,000 cells with ten SRAMs, about 227,000 cells placed in all. Its results
match the Python reference model bit for bit. The ports, stream formats,
numerics and register map are given in the Ibanda-AGU interface document. This
document describes how the unit is built.


Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level and its module
     - ``agu``
   * - Array tile, hardened, eight instances
     - ``agu_tile``, instances ``u_tile0`` to ``u_tile7``
   * - Core clock, 0.943 ns
     - ``clk``
   * - Configuration ring clock, 10 ns, asynchronous to ``clk``
     - ``ring_clk``
   * - Core reset, active low, asynchronous input
     - ``rst_n``
   * - Ring reset, active low, asynchronous input
     - ``ring_rst_n``
   * - Modes
     - ``func`` (functional) and ``shift`` (scan shift, all clocks at 100 MHz)
   * - Keys per tile
     - parameter ``KEYS``

``KEYS`` is planned at 16. Trial synthesis may set it anywhere from 12 to 16,
and the throughput then falls in proportion. This document and the interface
document describe ``KEYS`` = 16.


Data path
---------

A vector enters ``proj_ingest``, which collects its four beats and finds the
largest exponent among its elements. ``align`` converts eight elements a cycle
to 16-bit signed fixed point at that exponent, and ``fwht`` applies the
transform in 23-bit arithmetic. ``quant`` finds the largest output magnitude,
forms the scale and compares each output against seven thresholds, so no
divider is needed and the result is exact. A key then goes to ``cache_wr`` and
leaves on the cache-write stream. A query goes to ``qbuf_write``, which writes
it into the query buffer being loaded and sends its scale to the tile that will
hold the query. Keys from the projection stream are not scored directly. The
array scores only keys from the cache-read stream, so the two key sources do
not meet at the key memories.

Cached keys enter through ``cache_rd``, which writes them into the two-port key
memories and their scales into the key-scale banks. ``key_turn`` reads the key
memories one 16-element group at a time into a 16 by 16 nibble transposer and
emits a 64-bit key column, one dimension a cycle. The query buffer supplies the
matching 256-bit query column. Each tile multiplies its 8 queries by the 16 keys
of the column and adds the products into 16-bit accumulators. At the end of a
key block the sums are copied to shadow registers, and the tile's epilogue
scales each sum by its query and key scales in FP32, rounds it to BF16 and
emits one score a cycle. ``score_out`` collects the scores of the eight tiles in
the score buffer and sends them on the score stream.

.. list-table::
   :header-rows: 1
   :widths: 16 10 52 22

   * - Unit
     - Level
     - Job
     - Rate
   * - ``proj_ingest``
     - top
     - holds one BF16 vector and finds its largest exponent
     - 4 beats a vector
   * - ``align``
     - top
     - BF16 to 16-bit signed fixed point at the vector's exponent
     - 8 elements a cycle
   * - ``fwht``
     - top
     - exact 128-point integer Walsh-Hadamard transform, 23-bit results
     - one vector every 16 cycles
   * - ``quant``
     - top
     - largest magnitude, BF16 token scale, INT4 values by threshold comparison
     - 8 elements a cycle
   * - ``cache_wr``
     - top
     - packs new keys into four beats with their scale
     - one beat a cycle
   * - ``qbuf_write``
     - top
     - read-modify-write of one query into the loading query buffer, query
       scale to its tile
     - 209 cycles a query
   * - ``cache_rd``
     - top
     - writes cached keys into the key memories and their scales into the
       key-scale banks
     - one beat a cycle
   * - ``key_turn``
     - top
     - corner turner from the key memories to 64-bit key columns
     - one column a cycle
   * - ``key_scale``
     - top
     - four banks of 16 key scales
     - one scale a cycle to the tiles
   * - ``sched``
     - top
     - block schedule, buffer ownership and block-boundary stalls
     -
   * - ``score_out``
     - top
     - score buffer and the score stream
     - one beat a cycle
   * - ``ring``
     - top
     - configuration ring on ``ring_clk`` and its crossings
     -
   * - array
     - ``agu_tile``
     - 8 queries by 16 keys of INT4 multiply and 16-bit accumulate, with
       shadow sums
     - one column a cycle
   * - epilogue
     - ``agu_tile``
     - sum times both token scales in FP32, rounded to BF16
     - one score a cycle

The rotation path takes one vector every 16 cycles. A query block with 64 new
keys is 128 vectors, and at 256 key blocks it lasts 32,768 cycles, so the
average need is one vector every 256 cycles and the margin covers bursts from
the projection engine. Loading a query takes 209 cycles, and 64 queries load
in about 13,400 cycles, about 41% of that query block's time, so the eight
scores a cycle still hold.


Memories
--------

Each macro sits behind a wrapper (``sram_64x256``, ``sram_128x64`` and
``regfile_128x64``) and is simulated with a behavioral model of the project's
own, because the kit's models are empty or have other ports.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 18 32

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - query buffers
     - ``fakeram7_64x256``
     - 4
     - 33.25 by 46.80
     - two ping-pong buffers, each a left and a right SRAM
   * - key memories
     - ``fakeregfile_128x64``, two-port
     - 2
     - 8.36 by 33.60
     - even and odd 16-element groups, two key blocks in flight
   * - score buffer
     - ``fakeram7_128x64``
     - 4
     - 16.72 by 21.60
     - two places, on each side an even-address and an odd-address SRAM

Query ``n`` of a query block (0 to 63) is held by tile ``t = n mod 8`` in row
``r = n div 8``. Tiles 0 to 3 form the left column and tiles 4 to 7 the right.
Buffer A is SRAMs 0 (left) and 1 (right), and buffer B is SRAMs 2 and 3. Word
``a`` of a side's SRAM holds dimension ``2a`` in bits 127:0 and dimension
``2a+1`` in bits 255:128. Within each half, tile ``t mod 4`` has bits
``32(t mod 4)+31`` to ``32(t mod 4)`` and row ``r`` of that tile has the nibble
at ``4r+3:4r``. A read every other cycle therefore supplies two columns. The
macros have no write mask, so a query is written by read-modify-write of all
64 words at three cycles each: read, merge into a register, write. The register is there because the query
SRAMs stand on both sides of the centre column. A query then takes 209
cycles, 192 for the read-modify-write and 17 to hand over the next query from
the rotation path, and a query block loads in about 13,400 cycles, well inside
the 32,768 cycles of 256 key blocks.

Beat ``m`` of key ``j`` in a key block carries dimensions ``32m`` to
``32m+31``. Its bits 63:0 go to the even key memory and bits 127:64 to the odd
one, both at address ``slot*64 + j*4 + m``, so one beat is written each cycle.
``key_turn`` reads the 16 words of one group, one a cycle, into the transposer
and emits that group's 16 columns while the next group fills.

The left score SRAMs take the 16-bit scores of tiles 0 to 3 (tile ``t`` in bits
``16t+15:16t``) and the right ones those of tiles 4 to 7 (tile ``t`` in bits
``16(t-4)+15:16(t-4)``). Drain step ``i`` is written to the even SRAM of a side
when ``i`` is even and to the odd one when it is odd, at address
``{place, i[6:1]}``. Each SRAM is thus written every other cycle, and
``score_out`` reads it in the free cycles, trailing the drain by an odd number
of cycles.


Schedule
--------

A key block is 16 keys, accumulated over 128 cycles at one dimension a cycle.
At its end the sums are copied to the shadow registers (the dump), and the
epilogue drains them over the next 128 cycles while the array accumulates the
following block. The dump travels down the column pipeline with the first
column of the next block, so each accumulator copies its finished sum and
starts the new one in the same cycle and back-to-back blocks leave no gap. When
no next block is ready, ``sched`` sends a lone dump, so finished scores never
wait for more keys. Stalls happen only at block boundaries, so no per-cycle
stall signal reaches the tiles.

Score block ``b`` is drained into score place ``b mod 2``. The dump rule
protects that place. The dump of block ``b``, alone or with the next block's
first column, is issued only when score block ``b-2`` has been completely read
out by ``score_out``. Until then the sums of block ``b`` stay in the
accumulators and the next block cannot start. Under steady traffic the rule
holds about 120 cycles before it is needed, so it costs no throughput. Under
back-pressure from the score stream it holds the array at the next block
boundary, and the held sums lose nothing.

A block commits (its first query-buffer address is issued) when its query
buffer is loaded, its 64 key beats are all in the key memories and, if it
carries a dump, the dump rule holds. The storage is owned as follows.

- Query block ``p`` uses buffer ``p mod 2``. The buffer is free for reading
  after the last column of the block's last key block has been read, but the
  loading of query block ``p+2`` waits until the last drain of block ``p`` has
  finished, because that drain still uses the query scales in tile bank
  ``p mod 2``.
- Key block ``k`` uses key-memory slot ``k mod 2``. A slot is reused only after
  ``key_turn`` has read its last group.
- Key block ``k`` uses key-scale bank ``k mod 4``. A bank is reused only after
  the drain of its block has finished.
- Score block ``b`` uses score place ``b mod 2``, reused under the dump rule.

Four key-scale banks are needed because a drain ends about 150 cycles after its
slot's last read. With three banks the scales of block ``k+3`` could not be
written before block ``k`` finished draining, which would leave about 105
cycles to load a key block instead of 120. With four banks the slot, not the
bank, limits the load, and a key block's 64 beats may take up to 120 cycles
without loss of throughput.

From a query-buffer read address to every tile's multiplier operand registers
takes at most 5 cycles: the address register, the SRAM, the read data
register, a repeater register beside the tile and the tile's input register.
The key column is aligned to the same cycle. This path cannot be pipelined
further, because the block-switch schedule allows no more.

The number of key blocks per query block comes from the ring field
``key_blocks``, and at least 256 (4,096 keys) is needed for full throughput. A
new value takes effect at the next query-block boundary. Throughput is 1,024
scores every 128 cycles. It needs ``score_ready`` high and each key block's
64 beats delivered within 120 cycles, counting only the cycles in which
``cache_rd_ready`` is high. That is a little more than half the beat rate, so
``cache_rd`` accepts one beat every cycle. Back-pressure from the score
stream holds the next dump, then fills the key memories and lowers
``cache_rd_ready``.

The projection stream is handled in order. A query that waits for a free
query buffer holds every vector behind it, so the projection engine must send
every new key that a query block scores before the queries of the block after
next.


Clocks and resets
-----------------

All core flops are clocked by ``clk``, and the ring flops by ``ring_clk``.
Configuration crosses into the core as held data with a four-phase request and
acknowledge handshake. Both ends of the handshake reset to idle, so a reset of
one side can neither create nor lose a transfer. The status byte crosses back
the same way, together with a refresh bit. Single-bit crossings use
``cdc_sync`` (two flops, no reset).

Each reset is synchronized where it enters by ``reset_sync`` (two flops, no
reset). All core flops use synchronous reset, because ASAP7 scan flops have no
asynchronous reset. Datapath registers have no reset. The core reset takes
effect two edges after ``rst_n`` is sampled low and reaches the tiles through
at most two further register stages. Only valid flags, counters and handshake
states are reset. The minimum length of 16 ``clk`` cycles covers the
synchronizer, the distribution stages and the tiles' pipelines with margin.
The ring reset needs 4 ``ring_clk`` cycles, two to synchronize and two in
reset.

After its reset the core asks the ring for a fresh copy of the configuration
and keeps its ready outputs low until the copy arrives. A reset of the ring
alone leaves the core's configuration unchanged. The behaviour of each reset
at the ports is given in the interface document.


Clock gating and scan
---------------------

Clock gating uses ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with
its test enable on ``scan_en``. The gated groups are each tile row's
accumulators (enabled while columns or a dump are in flight), the shadow
registers (enabled on a dump), the query-scale banks (enabled on a write) and
the top's idle pipelines. Flops that are reset must see a clock edge during
reset, so a gated group that holds a valid flag keeps its gate open while the
reset is asserted.

All flops are scan flops. A chain holds at most about 1,200 flops, stays
within one clock domain and one tile, and has its own top-level ports. The
chains are stitched after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Chains
     - Count
     - Ports
     - Sizing
   * - tile ``k`` (``clk``)
     - 6 a tile
     - ``scan_in[6k+5:6k]``
     - room for 7,200 flops. The accumulators and shadow sums alone are
       4,096 flops, and operand, scale and epilogue registers add a few
       hundred.
   * - top (``clk``)
     - 15
     - ``scan_in[62:48]``
     - room for 18,000 flops. The first synthesis of the top gave about
       16,900 ``clk`` flops, nearly twice the 9,000 of the first estimate.
   * - ring (``ring_clk``)
     - 1
     - ``scan_in[63]``
     - the chain, configuration, status and handshake registers, under 100
       flops.

``scan_out`` uses the same numbering. Shift mode runs all clocks at 100 MHz.


Floorplan
---------

The first floorplan follows. It is resized from the first synthesis, and none
of its figures has been measured yet.

The outline is a rectangle about 1.5 times taller than wide. Two columns of
four tiles flank a centre column. Tiles 0 to 3 stand in the left column from
top to bottom, mirrored (MY) so that their ports face the centre, and tiles 4
to 7 stand in the right column in R0. Each tile has its pins on its inner edge
on M4, with the clock pin at mid-height.

The centre column holds, from north to south, the rotation path
(``proj_ingest``, ``align``, ``fwht``, ``quant``, ``cache_wr`` and
``qbuf_write``) under the north pins, the four query SRAMs stacked at
mid-height, and the key path (key memories, ``key_turn`` and ``key_scale``)
beside the four score SRAMs above the south pins. ``cache_rd`` data runs down
the column to the key memories, and the key broadcast runs back up it with a
repeater register at each tile row. Query SRAMs that serve the left column
face left (R0) and those that serve the right column face right (MY), with
13 um logic bands on both sides for their read and write pipelines. The score
SRAMs follow the same rule. Macros get halos and soft blockages over their
channels.

The projection and cache streams, ``clk`` and ``rst_n`` enter on the north
edge at the centre column. The scores leave on the south edge. The ring, the scan
enable, the top's own chains and the left tile column's chains are on the
west edge, and the right tile column's chains on the east edge. Each tile's
chain ports sit in the channel under its row, next to the tile.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Item
     - Size (um)
     - Derivation
   * - tile
     - 90 by 82.89
     - 26,000 cells at about 0.165 um2 after scan and repair need 7,400 um2 at
       58%. Height is 307 rows of 0.27 um, giving 57.5% before taps.
   * - tile pin edge
     - 82.89
     - 170 signal pins against 1,726 M4 tracks at 0.048 um pitch.
   * - channel between tiles
     - 8
     - at most 10.
   * - centre column
     - 80 wide
     - a query SRAM (33.25) with two 13 um bands is 59.25, leaving about
       10 um on each side for wiring and the repeater registers beside the
       tiles.
   * - query SRAM stack
     - 187.2 tall
     - four SRAMs of 46.8, leaving about 86 um north for the rotation path and
       86 um south for the score SRAMs and the key path.
   * - north and south bands
     - about 15 tall
     - full width, boundary registers and port buffers of the streams.
   * - die
     - about 260 by 390
     - width 2 times 90 plus 80. Height 4 tiles (331.56), 3 channels (24)
       and two bands (30) is 385.56, rounded up.

The top's logic is planned at 19,000 cells, but its storage alone
(ingest vector, transform and quantizer registers, transposer, boundary
registers) is about 9,000 flops, and each ASAP7 SRAM input needs about five
hold buffers. Expect 25,000 to 30,000 cells at the first synthesis, which then
sets the width of the centre column.

Tiles use M1 to M5 for signals and their grid, with power pins on M5. The top
routes signals on M1 to M7, and only on M6 and M7 over the tiles. M8 and M9
carry power only, and the top's supply pins are M9 straps.

Every third M7 track is reserved for the chip's network-on-chip. In the
block's own frame the M7 tracks lie at x = 0.016 + 0.064n um, counted from
track 0 at x = 0.016 um, and the reserved ones are those whose number ``n`` is
divisible by 3. They lie at

   x = 0.016 + 0.192k um, for k = 0, 1, 2, and so on.

No signal or power wire of the unit may lie on them. Across the 260 um width
there are about 4,060 M7 tracks and 1,355 of them are reserved. Over the
80 um centre column that leaves about 830 of 1,250 tracks for the column's
vertical wiring. Because M7 wires wider than 0.032 um need 0.072 um spacing,
M7 carries power only as minimum-width wires or via landings on the free
tracks. The tracks stay on the chip's network tracks only when the block is
placed with its origin on a multiple of 0.192 um in x, in R0 or MX
orientation. Chip integration must confirm that offset.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Budget
     - Value
     - Derivation or note
   * - core clock
     - 0.943 ns at SS, 0.63 V, 100 C
     - hold also at FF. Setup uncertainty 30 ps, hold 8 ps, 5% OCV.
   * - ring clock
     - 10 ns, asynchronous to the core
     -
   * - cells
     - tile 26,000, top 19,000, about 227,000 in all
     - the top is expected at 25,000 to 30,000 (see Floorplan).
   * - tile utilization
     - 58%
     - 57.5% planned before taps.
   * - channel between tiles
     - at most 10 um
     - 8 um planned.
   * - static IR drop
     - 3% per rail
     - shared out as 1% inside a tile and 2% in the top grid, because the
       drops of the two levels add. At the 0.7 V typical supply that is
       21 mV, 7 mV and 14 mV.
   * - SRAM power for IR
     - 4 mW per single-port macro, 3 mW per two-port macro
     - eight single-port and two two-port macros give 38 mW, about 54 mA at
       0.7 V, drawn from the top grid at mid-height and at the south end of
       the centre column.
   * - SLVT
     - at most 25% of cells at each level
     - at most 6,500 cells in a tile at its planned size. LVT is
       unrestricted.
   * - query path
     - 5 cycles
     - from a query-buffer read address to every tile's operand registers.
   * - clock skew across the levels
     - at most 150 ps over every ``clk`` register, the tiles' included, at
       SS and at FF. Each tile's mean register arrival within 50 ps of the
       top's mean at both corners.
     - the tile's port budgets count from its own registers' mean arrival
       and the top's from the top's, so an offset between the two moves
       every budget at the tile's edge by that much. 50 ps is about an
       eighth of the 377 ps input budget. Flat timing judges each path.

The port budgets are given in the Ibanda-AGU integration notes.
