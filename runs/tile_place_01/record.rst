Tile placement, first full-size run
===================================

This run took ``agu_tile`` at ``KEYS`` = 16 from RTL through detailed
placement with ``make tile-place``, on the RTL and flow of the commit that
adds this record. It decided the tile's synthesis settings and its first
outline.

Earlier attempts on the same RTL missed the clock by 239 ps at global
placement. The worst paths were the array's 16-bit sums and the epilogue
multiply. Three causes were found in the paths: ABC was given the whole
period as its delay target, so it left no room for wires; with LVT and RVT
offered together it put about half of the logic on RVT; and ``scan_en`` was
left unbuffered. The logs of those attempts were not kept. The fixes were a
delay target of 60% of the period, LVT for the synthesized logic (RVT only
through repair), removal of synthesis buffers before placement, and letting
placement buffer ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - WNS at SS after placement (ideal clocks, 5% OCV, 30 ps uncertainty)
     - -239 ps (global placement)
     - 0 ps, worst slack +4.9 ps
   * - TNS
     - not kept
     - 0
   * - Synthesized cells
     - 27,356
     - 27,356 (5,003 flops, 32 clock gates)
   * - Placed cells, taps and endcaps aside
     - not kept
     - 27,558
   * - Utilization of the core
     - not kept
     - 52.1%
   * - Die
     - 90 x 82.89 um planned
     - 96.822 x 89.370 um

The worst path runs through the epilogue's 8 x 16 partial product, about 20
logic levels (``worst_path.txt``). The array's sums have +57.9 ps. The tile is
larger than the plan's 90 x 82.89 um because the plan left no room for growth
after scan: the outline allows 12% from the scan netlist to routing. The
floorplan check passed every item (``check_floorplan.txt``).

Not checked in this run: clock tree, hold, routing, and anything after
placement. The +4.9 ps margin is thin for the clock tree and will need repair
or an extra epilogue stage.
