Ibanda-AGU interface
====================

Ibanda-AGU has four valid/ready streams on the core clock ``clk``, a
configuration ring on its own clock ``ring_clk``, and scan ports. This document
gives everything that you can see at those ports and in the ring register,
enough to verify the unit from. It is written for 16 keys per tile
(``KEYS`` = 16). A cycle is a ``clk`` cycle unless the text says otherwise.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``proj_valid``
     - in
     - 1
     - ``clk``
     - projection stream valid
   * - ``proj_ready``
     - out
     - 1
     - ``clk``
     - projection stream ready
   * - ``proj_data``
     - in
     - 512
     - ``clk``
     - 32 BF16 elements a beat
   * - ``proj_query``
     - in
     - 1
     - ``clk``
     - 1 for a query, 0 for a key, sampled on beat 0
   * - ``proj_last``
     - in
     - 1
     - ``clk``
     - 1 on beat 3 of a vector
   * - ``cache_wr_valid``
     - out
     - 1
     - ``clk``
     - cache-write stream valid
   * - ``cache_wr_ready``
     - in
     - 1
     - ``clk``
     - cache-write stream ready
   * - ``cache_wr_data``
     - out
     - 128
     - ``clk``
     - 32 INT4 values a beat
   * - ``cache_wr_scale``
     - out
     - 16
     - ``clk``
     - BF16 token scale of the key
   * - ``cache_wr_last``
     - out
     - 1
     - ``clk``
     - 1 on beat 3 of a key
   * - ``cache_rd_valid``
     - in
     - 1
     - ``clk``
     - cache-read stream valid
   * - ``cache_rd_ready``
     - out
     - 1
     - ``clk``
     - cache-read stream ready
   * - ``cache_rd_data``
     - in
     - 128
     - ``clk``
     - 32 INT4 values a beat
   * - ``cache_rd_scale``
     - in
     - 16
     - ``clk``
     - BF16 key scale, sampled on beat 0
   * - ``cache_rd_last``
     - in
     - 1
     - ``clk``
     - 1 on beat 3 of a key
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - score stream valid
   * - ``score_ready``
     - in
     - 1
     - ``clk``
     - score stream ready
   * - ``score_data``
     - out
     - 128
     - ``clk``
     - 8 BF16 scores a beat
   * - ``score_last``
     - out
     - 1
     - ``clk``
     - 1 on the last beat of a query block's scores
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the ring chain
   * - ``ring_din``
     - in
     - 1
     - ``ring_clk``
     - serial data into the chain
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - load the configuration and capture the status
   * - ``ring_dout``
     - out
     - 1
     - ``ring_clk``
     - serial data out of the chain
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 64
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     -
     - scan chain outputs

A transfer happens at a rising ``clk`` edge at which valid and ready are
both 1. All inputs are registered at the boundary and all outputs come from
flops, so no combinational path runs from an input port to an output port. The
ready outputs come from skid buffers and do not depend on the valid inputs of
the same cycle. Once the unit raises an output valid, the valid and the data,
scale and last outputs that go with it stay unchanged until the transfer,
unless the core reset takes effect first. The unit looks at an input stream
only at its transfers, so you may change an input valid and its data freely
between transfers.


Stream formats
--------------

Projection stream
~~~~~~~~~~~~~~~~~

A vector of 128 BF16 elements is four beats. Beat ``m`` (0 to 3) carries
elements ``32m`` to ``32m+31``, and element ``32m+j`` is in bits
``16j+15:16j`` of ``proj_data``. ``proj_query`` is sampled on beat 0 and is 1
for a query and 0 for a key. Its value on beats 1 to 3 is ignored. ``proj_last``
must be 1 on beat 3 and 0 on beats 0 to 2. The unit counts the beats itself,
so every vector is four transfers from the first transfer after the core
reset, and a ``proj_last`` on the wrong beat or a missing one only sets sticky
bit 4.

The rotation path takes one vector every 16 cycles, and a query then takes 209
cycles to load into the query buffer, so 64 queries load in about 13,400
cycles. A sender that is faster sees ``proj_ready`` low.

Cache-write stream
~~~~~~~~~~~~~~~~~~

Each key of the projection stream leaves on the cache-write stream as four
beats, in the order in which the keys arrived. Beat ``m`` carries dimensions
``32m`` to ``32m+31``, and dimension ``32m+j`` is in bits ``4j+3:4j`` of
``cache_wr_data`` as INT4 two's complement. The values lie between -7 and 7.
``cache_wr_scale`` carries the key's BF16 token scale, the same value on all
four beats, and ``cache_wr_last`` is 1 on beat 3 only. Queries do not appear on
this stream.

Cache-read stream
~~~~~~~~~~~~~~~~~

A key on the cache-read stream has the same four-beat format as on the
cache-write stream. ``cache_rd_scale`` is sampled on beat 0 and ignored on
beats 1 to 3. ``cache_rd_last`` must be 1 on beat 3 and 0 on beats 0 to 2. The
unit counts the beats itself, so a ``cache_rd_last`` on the wrong beat or a
missing one only sets sticky bit 5. A nibble of 1000 is taken as -8. The array
scores only keys from this stream.

Score stream
~~~~~~~~~~~~

A score block is 128 beats and holds the scores of the 64 queries of a query
block against the 16 keys of one key block. Beat ``i`` carries the scores of
queries ``8r`` to ``8r+7`` against key ``c``, where ``i = 16r + c``. The score
of query ``8r+t`` is in bits ``16t+15:16t`` of ``score_data`` as BF16. Query
``n`` is the ``n``-th query of its query block in projection order, and key
``c`` is the ``c``-th key of its key block in cache-read order.

``score_last`` is 1 only on beat 127 of the last key block of each query
block, and 0 on every other beat.


Query blocks and key blocks
---------------------------

Queries are grouped into query blocks of 64 in arrival order since the core
reset. Keys on the cache-read stream are grouped into key blocks of 16 keys
(64 beats) in arrival order since the core reset. Query block ``p`` is scored
against the next ``KB`` key blocks after those of query block ``p-1``, where
``KB`` is the ring field ``key_blocks`` (0 means 65,536) as held by the core
when query block ``p`` starts. A query block starts only when all 64 of its
queries have been loaded. Score blocks leave in key-block order, one for each
key block.

For example, with ``key_blocks`` = 2, score blocks 0 and 1 hold query block 0
against key blocks 0 and 1, with ``score_last`` on beat 127 of score block 1.
Score blocks 2 and 3 hold query block 1 against key blocks 2 and 3.

The unit places two rules on its senders.

- The projection engine must send every new key that a query block scores
  before the queries of the block after next. Query block ``p+2`` is loaded
  into the buffer of query block ``p`` only after the last score of ``p`` has
  been computed, and its first query holds every vector behind it until then.
- For full throughput, the cache-read stream must transfer the 64 beats of
  each key block within 120 cycles, counting only the cycles in which
  ``cache_rd_ready`` is high, from the first such cycle in which beat 0 of that
  block is the next beat due.

With ``score_ready`` high, ``key_blocks`` of 256 or more and the cache-read
stream at that rate, the unit sustains one score block every 128 cycles, which
is 1,024 scores every 128 cycles or eight scores a cycle, measured over whole
score blocks in steady traffic.


Numerics
--------

The Python reference model implements exactly the rules below, and the unit
matches it bit for bit.

BF16 fields
~~~~~~~~~~~

A BF16 word has the sign ``s`` in bit 15, the exponent ``e`` in bits 14:7 and
the fraction ``f`` in bits 6:0. For ``1 <= e <= 254`` the significand is
``sig = 128 + f`` and the value is ``(-1)^s * sig * 2^(e-134)``.

Alignment
~~~~~~~~~

- An element with ``e = 0`` (zero or subnormal) counts as zero.
- An element with ``e = 255`` (Inf or NaN) makes the whole token nonfinite.
  All 128 INT4 values are then 0, the scale is 0x0000 and sticky bit 0 is set.
  The token sets no other status bit.
- ``emax`` is the largest ``e`` among the elements with ``1 <= e <= 254``. If
  there is none, the vector is zero (see the quantizer).
- Each element becomes ``v_i = (-1)^s_i * RNE(sig_i * 2^7 / 2^(emax - e_i))``,
  where RNE rounds the exact quotient to the nearest integer with ties to
  even. A shift of 16 or more gives 0, and ``|v_i| <= 32640``. The vector then
  stands for ``x_i = v_i * 2^(emax - 141)``.

Transform
~~~~~~~~~

For ``k`` = 0 to 127 the transform gives
``y_k = sum over i = 0..127 of (-1)^popcount(i & k) * v_i``. This is the
unnormalized transform in Sylvester order with natural indices.
``|y_k| < 2^22``, so it fits in 23-bit signed arithmetic.

Quantizer
~~~~~~~~~

- ``amax`` is the largest ``|y_k|``. If ``amax`` = 0, all INT4 values are 0,
  the scale is 0x0000 and no status bit is set.
- ``s`` is ``amax / 7`` rounded to 8 significant bits with ties to even,
  written ``s = Ms * 2^Es`` with ``128 <= Ms <= 255`` and an integer ``Es``
  that may be negative.
- ``q_k = sign(y_k) * min(7, RNE(|y_k| / s))``. Equivalently ``|q_k|`` is the
  number of thresholds ``(2j-1) * s``, for ``j`` = 1 to 7, that ``2|y_k|``
  exceeds, where a tie passes threshold ``j`` only when ``j`` is even. The
  values are INT4 two's complement between -7 and 7.

Token scale
~~~~~~~~~~~

The transform's normalization 1/sqrt(128) equals sqrt(2) * 2^-4, and sqrt(2)
is taken as the 16-bit constant 46341 / 2^15 (46341 is sqrt(2) * 2^15 rounded).

- ``P = Ms * 46341``, an integer below 2^24.
- The scale is ``S = P * 2^(Es - 15) * 2^(emax - 141) * 2^-4``.
- ``P`` is rounded to 8 significant bits with ties to even. A result of 256 is
  renormalized to 128 with the exponent raised by 1. ``S`` is then written as
  ``Mt * 2^Et`` with ``128 <= Mt <= 255``, and its biased exponent is
  ``b = Et + 134``.
- If ``b >= 255``, ``S`` saturates to 0x7F7F and sticky bit 1 is set.
- If ``b <= 0``, ``S`` is flushed to 0x0000 and sticky bit 2 is set. The INT4
  values are still output.
- Otherwise ``S = {1'b0, b[7:0], Mt[6:0]}``.

The token scale is never negative, subnormal, Inf or NaN.

Epilogue
~~~~~~~~

A score starts from ``acc``, the 16-bit signed sum of ``q_query[d] *
q_key[d]`` over ``d`` = 0 to 127. Quantized keys keep ``|acc|`` at or below
6,272, and a key nibble of -8 from the cache raises the bound to 7,168.

A scale with ``e = 0`` is zero, and the sign bit of a scale is ignored. A scale
with ``e = 255`` is read as an ordinary number, ``(128 + f) * 2^121``, so its
nonzero scores saturate.

- If ``acc`` = 0 or either scale is zero, the score is 0x0000.
- Otherwise ``R = |acc| * sig_q * sig_k * 2^(e_q - 134) * 2^(e_k - 134)``,
  exactly and without an exponent limit.
- ``R`` is rounded to 24 significant bits with ties to even, as FP32 would,
  and that result is rounded to 8 significant bits with ties to even, as BF16.
  The double rounding is deliberate.
- If the result is ``2^128`` or more, the score is 0x7F7F for a positive
  ``acc`` and 0xFF7F for a negative one, and sticky bit 3 is set.
- If the result is below ``2^-126``, the score is 0x0000 for either sign.
- Otherwise the score is the normal BF16 value with the sign of ``acc``.

Examples
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Input
     - Result
   * - 128 elements of 0x7F7F
     - ``q_0`` = 7, all other values 0, ``b`` = 255, scale 0x7F7F, bit 1
   * - element 0 is 0x0080 (2^-126), all others 0
     - all 128 values 7, ``b`` = -6, scale 0x0000, bit 2
   * - element 0 is 0x3F80 (1.0), all others 0
     - all 128 values 7, scale 0x3C4E
   * - ``acc`` = 4590, query scale 0x3FBE, key scale 0x3F99
     - 0x45FE (a single rounding to BF16 would give 0x45FF)
   * - ``acc`` = -1, both scales 0x7F7F
     - 0xFF7F, bit 3


Status
------

The core keeps a byte of sticky status bits, which you read through the ring.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - a token had an Inf or NaN element
   * - 1
     - a token scale saturated
   * - 2
     - a token scale was flushed to zero
   * - 3
     - a score saturated
   * - 4
     - ``proj_last`` was 1 on beat 0, 1 or 2 of a vector, or 0 on beat 3
   * - 5
     - ``cache_rd_last`` was 1 on beat 0, 1 or 2 of a key, or 0 on beat 3
   * - 7:6
     - not used, read as 0

A framing error never changes how data is handled. The bits are cleared by a
core reset and by a configuration transfer with ``status_clear`` = 1 when it
lands in the core. A bit that is set and cleared in the same cycle ends set.

Bits 4 and 5 are set within 4 cycles of the transfer that breaks the rule.
Bits 0 to 2 are set when the token is quantized, before a key's first beat on
the cache-write stream and before a query's block starts. Bit 3 is set no later
than the transfer of the saturated score.

The core sends its sticky byte to the ring whenever the byte differs from the
last one sent and no status transfer is in flight. The ring's copy follows a
change of the core's byte within 13 ``ring_clk`` cycles.


Configuration ring
------------------

The ring is a 32-bit chain on ``ring_clk``. The ring registers
``ring_shift`` and ``ring_update`` at each rising ``ring_clk`` edge and acts on
them at the next edge.

- If ``ring_shift`` is sampled 1 at edge ``P``, the chain shifts at edge
  ``P+1``, ``chain <= {ring_din, chain[31:1]}``, taking ``ring_din`` as it is
  sampled at ``P+1``. ``ring_update`` sampled at ``P`` is then ignored.
- If ``ring_update`` is sampled 1 and ``ring_shift`` 0 at edge ``U``, then at
  edge ``U+1`` the configuration register takes ``chain[16:0]``, a
  configuration transfer to the core starts, and ``chain[31:24]`` captures the
  ring's copy of the status byte. ``chain[23:0]`` keeps its value.
- Otherwise the chain holds.

To shift in ``N`` bits, hold ``ring_shift`` at 1 for the edges ``P`` to
``P+N-1`` and present bit ``k`` of the new contents on ``ring_din`` at edge
``P+1+k``. ``ring_dout`` is ``chain[0]`` itself, so the next unit of a daisy
chain, which shares ``ring_shift``, takes it at the same edges, and every unit
is 32 bits long. To write the configuration, shift in 32 bits with bit 0 first
and then give one edge with ``ring_update`` = 1. ``ring_update`` may be raised
at the edge right after the last ``ring_shift`` edge. To read the status, give
an update. ``ring_dout`` then shows bit 0 of the chain, and after the ``k``-th
following shift it shows bit ``k``. The next configuration can be shifted in
while the status is shifted out. An update always loads the configuration
register, so shift in the configuration that you want to keep before an update
that only reads the status.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 12 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 15:0
     - ``key_blocks``
     - written, read back
     - 256
     - key blocks per query block, 0 means 65,536
   * - 16
     - ``status_clear``
     - written, read back
     - 0
     - 1 clears the core's sticky bits once, when the transfer of this
       update lands
   * - 23:17
     - reserved
     - written, read back
     - 0
     - no effect
   * - 31:24
     - ``status``
     - read only
     - 0
     - the ring's copy of the sticky byte, captured at each update over
       whatever was shifted in

A clear is sent once for each update that writes ``status_clear`` as 1. A
refresh after a core reset does not repeat it.

A configuration transfer lands in the core within 2 ``ring_clk`` cycles and 4
``clk`` cycles after the edge that samples the update, when no transfer is in
flight and the core is not in reset.
Updates at least 8 ``ring_clk`` cycles apart each land. An update that comes
while a transfer is in flight still loads the configuration register at once,
and the register is sent when the handshake is idle again. Closer updates may
therefore merge. The last ``key_blocks`` value then lands, and a clear is sent
if any of the merged updates asked for one. A transfer started while the core is
in reset lands after the core reset ends.

A configuration takes effect at the start of the next query block after it
lands. It applies from query block ``p+1``, and not to ``p``, when it lands
after the first beat of query block ``p``'s scores has been transferred and
before beat 0 of the last key block of query block ``p`` has been transferred
on the cache-read stream. It applies to query block ``p`` when it lands before
the later of two transfers: ``p``'s 64th query and beat 63 of ``p``'s first key
block. Outside that window it may apply from either of the two neighbouring
query blocks.


Resets
------

Both clocks must run at all times. The cycle bounds in this document hold
while the ``ring_clk`` period is at least 10 ``clk`` periods and at most 24 ns,
which the rated clocks meet. A reset of one domain alone leaves
the other domain running. At power-up, assert ``ring_rst_n`` no later than
``rst_n``, with ``ring_clk`` running.

Core reset
~~~~~~~~~~

Let ``E`` be the first rising ``clk`` edge at which ``rst_n`` is sampled low.
The reset takes effect at edge ``E+2``. Transfers that complete at edges
``E``, ``E+1`` and ``E+2`` are the last before the reset. The unit discards
those it received. Those it sent are ordinary transfers, but the vector, key
or score block that they belong to is not completed. From edge ``E+2`` until
the reset ends, ``proj_ready``, ``cache_rd_ready``, ``cache_wr_valid`` and
``score_valid`` are 0. The data, scale and last outputs carry no meaning while
their valid is 0.

``rst_n`` must stay low for at least 16 ``clk`` cycles. Let ``H`` be the first
edge at which it is sampled high. The core leaves reset at edge ``H+2`` and
asks the ring for a fresh copy of the configuration. The first configuration
transfer that lands after the core leaves reset counts as the fresh copy, also
one that the ring sent before or during the reset. For 63 cycles after it leaves reset the
core starts no crossing, so that a transfer cut short by the reset has settled
on the ring side. It keeps ``proj_ready`` and ``cache_rd_ready`` at 0 until
that copy has landed, which happens within 70 ``clk`` cycles and 12
``ring_clk`` cycles (about 190 ns) after ``rst_n`` and ``ring_rst_n`` are both
high. The core repeats its request until a configuration lands, so a ring
reset during the request only delays it. An
access in the first cycle after the reset ends is therefore held until the
readies rise.

After a core reset the unit starts afresh.

- Queries, query blocks, keys and key blocks are counted from 0. The first
  projection transfer is beat 0 of a vector, and the first cache-read transfer
  is beat 0 of key 0 of key block 0.
- The first score beat is beat 0 of a new score block.
- Scores not yet sent, keys not yet written to the cache and vectors not yet
  complete are lost.
- The sticky bits are 0, and the refresh transfer sets the ring's copy to 0.
- The core uses the ring's configuration register as it stands when the
  copy is sent.

The ring keeps shifting and updating during a core reset.

Ring reset
~~~~~~~~~~

Let ``E`` be the first rising ``ring_clk`` edge at which ``ring_rst_n`` is
sampled low. The reset takes effect at edge ``E+2``, and a shift or update at
``E`` or ``E+1`` is lost, except that a configuration transfer that it started
still lands whole or not at all. ``ring_rst_n`` must stay low for at least 4
``ring_clk`` cycles. The ring samples ``ring_shift`` and ``ring_update`` from the
third edge at which ``ring_rst_n`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ring state
     - Value after the ring reset
   * - chain
     - 0x0000_0100
   * - configuration register
     - ``key_blocks`` = 256, ``status_clear`` = 0
   * - status copy
     - unchanged
   * - ``ring_dout``
     - 0
   * - handshakes
     - idle

A ring reset alone leaves the core's configuration unchanged. A configuration
transfer in flight at the reset lands whole or not at all, so the core never
takes a mix of two configurations. The ring's configuration register is sent
to the core only when the core asks for a refresh after a core reset, or when
a new update is given.

The status copy has no reset, so a ring reset alone keeps the last status
that the core sent. After power-up the copy is undefined until the core's
first status transfer lands, which happens before the core's readies first
rise.

Both resets
~~~~~~~~~~~

When both resets are asserted together, each domain behaves as above. Once
both have ended, the ring answers the core's refresh with its configuration
register (256 and 0 unless an update has come since), and the core's readies
rise.


Back-pressure
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stream
     - What holds it, and what follows
   * - projection
     - ``proj_ready`` is 0 during a core reset and until the configuration
       arrives, while the rotation path is busy, while a key waits for the
       cache-write stream, while a query waits for ``qbuf_write``, and while a
       query of block ``p+2`` waits for the buffer of block ``p``. The
       rotation path holds up to five vectors, the waiting one included, and
       its input register one beat more, 21 beats in all, so ``proj_ready``
       falls once they have been taken. A key's beats count until they have
       left on the cache-write stream.
   * - cache-write
     - With ``cache_wr_ready`` at 0 the key stays on the port. The rotation
       path stops behind it, and then ``proj_ready`` falls.
   * - cache-read
     - ``cache_rd_ready`` is 0 during a core reset and until the configuration
       arrives. While the key-memory slot of the next block is still being
       read, or its key-scale bank still serves a drain, beat 0 of that block
       is taken into the input register, and the later beats wait, with
       ``cache_rd_ready`` at 0, until the slot and the bank are free.
       Back-pressure on the score stream fills the key memories and so holds
       this stream too.
   * - score
     - With ``score_ready`` at 0 the beat stays on the port. The next dump
       waits under the dump rule, the array stops at the next block boundary,
       the key memories fill and ``cache_rd_ready`` falls. Query loading goes
       on until both query buffers are taken, and then ``proj_ready`` falls.

Back-pressure never changes a value or the order of the scores.


Shared resources and ordering
-----------------------------

Each internal store is owned by one side at a time. Query block ``p`` uses
query buffer ``p mod 2`` and query-scale bank ``p mod 2`` in the tiles. Key
block ``k`` uses key-memory slot ``k mod 2`` and key-scale bank ``k mod 4``.
Score block ``b`` uses score place ``b mod 2``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Store
     - Filled by
     - Free again when
   * - query buffer and its query-scale bank
     - the 64 queries of a query block
     - the last drain of that query block has finished
   * - key-memory slot
     - the 64 beats of a key block
     - ``key_turn`` has read the block's last group
   * - key-scale bank
     - the 16 scales of a key block
     - the drain of that block has finished
   * - score place
     - the drain of a score block
     - the block has been read out to the score stream

The next table gives the outcome wherever two requests can meet on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a query buffer is loaded while the other is read
     - The buffers are separate SRAMs, so both go on at full rate.
   * - query block ``p+2`` arrives while block ``p`` holds its buffer
     - Its loading waits until the last drain of block ``p`` has finished,
       because that drain uses the query scales of the same bank. The query
       holds the projection stream meanwhile.
   * - key block ``k+2`` arrives while key block ``k`` holds the key-memory
       slot
     - Beat 0 is taken into the input register, and the later beats wait,
       with ``cache_rd_ready`` at 0, until ``key_turn`` has read the last group
       of block ``k``. A key memory is not read and
       written at one address in the same cycle.
   * - key block ``k+4`` arrives while key block ``k`` holds the key-scale
       bank
     - Beat 0 is taken into the input register, and the later beats wait,
       with ``cache_rd_ready`` at 0, until the drain of block ``k`` has
       finished.
   * - score block ``b`` is ready while score block ``b-2`` holds the score
       place
     - The dump of block ``b`` waits until block ``b-2`` has been read out
       completely (the dump rule). The sums stay in the accumulators, and the
       next block does not start.
   * - a ring update arrives in the middle of a query block
     - It applies from the next query block, within the window given under
       Configuration ring.
   * - a status bit is set and cleared in the same cycle
     - The bit ends set.
   * - ``ring_shift`` and ``ring_update`` are 1 at the same edge
     - Only the shift happens.
   * - two updates less than 8 ``ring_clk`` cycles apart
     - They may merge. The last ``key_blocks`` value lands, and a clear is sent
       if either update asked for one.
   * - an update during a core reset
     - It lands after the core reset ends, and counts as the fresh copy.
   * - a reset of either domain during a crossing
     - The transfer lands whole or not at all, and none is created.


Scan ports
----------

``scan_en`` must be 0 in functional operation. In shift mode all clocks run
at 100 MHz, ``scan_en`` is 1, and ``scan_en`` also opens all clock gates.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Bits
     - Clock
     - Chains
   * - 47:0
     - ``clk``
     - tile chains, tile ``k`` on bits ``6k+5`` to ``6k``
   * - 62:48
     - ``clk``
     - top chains, 15
   * - 63
     - ``ring_clk``
     - ring chain

The chain lengths are known once the chains have been stitched after
synthesis, and each is at most about 1,200 flops.
