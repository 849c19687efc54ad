First synthesis and the choice of KEYS
======================================

The first full-size syntheses counted the cells of each level and set the
tile's size parameter ``KEYS``. The tile was synthesized with
``flow/synth.tcl`` (LVT logic, 60% delay target, hierarchy kept); the top was
synthesized with the tile as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Cells
     - Flops
   * - agu_tile
     - ``KEYS`` = 16
     - 27,356
     - 5,003
   * - agu_tile
     - ``KEYS`` = 12
     - 20,421
     - 3,931
   * - agu (without tiles)
     - first RTL of the control units
     - 47,891
     - 15,221
   * - agu (without tiles)
     - RTL of top_place_01
     - 51,199
     - 15,483

The planned tile is 26,000 cells. ``KEYS`` = 16 comes nearest (1,356 over,
against 5,579 under for 12), so ``KEYS`` stays at 16 and throughput stays at
eight scores a cycle. The ``KEYS`` = 12 figure is from a scratch synthesis
with the same script; it is not a committed configuration.

The top is 2.7 times its planned 19,000 cells and well above the 25,000 to
30,000 that the design review expected. The rotation path holds about 36,000
of them: ingest, transform and quantizer storage come to 11,700 flops, and
each flop of the kit has an inverting output only. This is within the size
check's 1.5 times the locked 38,000 (57,000). The centre column therefore
carries most of the top's area north of the query SRAMs. The density map of
the first top placement attempt, ``agu_density_first_attempt.png``, shows the
north part of the column at 46 to 59% and the part beside and below the SRAMs
at 6 to 24%. That attempt predates the query loader's register and the west
tile pins, so the map is of that floorplan, not of top_place_01.
