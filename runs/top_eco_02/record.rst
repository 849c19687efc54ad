Routed repair with split clock leaves and later boundary clocks
===============================================================

This run takes run top_route_03's routed top (``5_2_route.odb``, before
that run's repair) through one round of the routed repair stage as
committed in 35f14b8, then fill, final database, GDS, ``signoff run`` and
the project's flat timing and skew scripts. The stages were run by hand in
the order and with the environment that make gives them (see "How the run
was driven"), on a copy of the build, so that the repair could be judged
before the clean ``make signoff``.

Causes
------

Run top_route_03 failed sign-off on two items.

- Clock slew at TT, 66.8 ps against 60 ps on 8 register clock pins of
  ``u_qbuf_write``. Its record put this down to the repair stage's
  whole-block route. Read again here on the routed database before any
  repair, with its extracted wires at TT, the same leaf
  ``clknet_leaf_61_clk_regs`` (a BUFx8 driving 17 ``u_qbuf_write``
  registers around the query SRAMs) gave 67.8 ps at its far loads and
  29.6 ps at its driver: the tree stage left a leaf whose wire is too long,
  and the driver is not the cause. One more leaf (``clknet_leaf_30``, one
  ``u_ring`` register) read 58.3 ps.
- Setup at SS, -16.8 ps on 9 ``cache_rd_data`` input paths. Their budget
  counts from the port budget's reference register, whose late arrival
  stands 84 ps after the boundary register's early-derated capture arrival,
  and the wire from the north ports to ``u_cache_rd``'s boundary registers
  takes about 150 ps. Those registers' own output paths have more than
  550 ps of setup to spare, and their input paths 43 to 91 ps of hold at
  FF.

Fixes
-----

Both are in the repair stage (``flow/top_eco.tcl``), where the routed wires
are known:

- The extraction session lists every register clock pin over 51 ps (85% of
  the limit) at TT, with its net and driver. The repair session gives each
  listed leaf a twin of its driver, fed from the same parent net and placed
  at the centre of the leaf's slower half of loads, so that those loads keep
  their depth in the tree. Here: ``clknet_leaf_61_clk_regs`` (13 of 16
  loads to the twin) and ``clknet_leaf_30_clk_regs`` (1 of 16).
- Each boundary register with less than 10 ps of setup on an input port path
  at SS takes its clock through a BUFx4 delay buffer (one for the chosen
  loads of each leaf, by ``insert_buffer -load_pins``), where its output
  paths keep 10 ps more setup than the delay (30 ps taken), its input keeps
  10 ps more hold than the delay at FF (60% of 30 ps), and its clock stays
  within 35 ps of the registers' mean at SS. Here: 8 buffers for 17
  ``u_cache_rd/border_data`` registers; the worst input path went from
  -13.7 ps to +8.4 ps in the session (before the other repairs), and no
  register was kept back.

The flow's defaults changed with them: one repair round (run top_route_03's
one round had left hold met and no slew miss), and the whole-block route
from the global routes kept in the database (``TOP_ECO_ROUTE=full``), since
the incremental route of about 2,000 nets had stopped on ``DRT-1231`` after
38 minutes there.

Repair stage
------------

.. list-table:: Repair session on the extracted wires
   :header-rows: 1

   * - Figure
     - top_route_03 (one round)
     - top_eco_02 (one round)
   * - Setup at SS before repair
     - -31.9 ps
     - -31.9 ps (same database)
   * - Hold at FF before repair
     - -12.8 ps
     - -12.8 ps
   * - Tiles against the top's mean (no branch changed)
     - -17.2 to +5.6 ps
     - -17.2 to +5.6 ps
   * - Clock leaves split, boundary clock delay buffers
     - none
     - 2, 8
   * - Drivers strengthened, long wires repeated
     - 156, 83
     - 156, 83
   * - Setup at SS, hold at FF after repair
     - +5.0 ps, +10.0 ps
     - +4.9 ps, +10.0 ps
   * - Cells new, moved or resized; nets to route again
     - 1,045; 1,956
     - 1,090; 2,025

The whole block was routed again from its global routes: 25,401 violations
after the first pass, 0 after 52.7 minutes (21.9 GB at 8 threads, beside
other runs).

Sign-off
--------

``signoff run`` (``signoff_full.txt``, with ``--record``): SIGNOFF FAIL, 26
checks pass (DRC, LVS, IR drop, routing, hold, power among them); clocks
failed only on its pending row, electrical on two slew pins, and slack is
open on one setup endpoint.

.. list-table:: Sign-off, SS unless named
   :header-rows: 1

   * - Item
     - top_route_03
     - top_eco_02
   * - setup
     - -16.8 ps, 9 endpoints
     - -15.6 ps, 1 endpoint (``cache_rd_data[31]``)
   * - hold, every corner and mode
     - +6.2 ps
     - +5.8 ps (FF)
   * - pins over the slew limit
     - none
     - 2 at SS (``place6700/A`` 347.8 ps, ``place6708/A`` 344.1 ps)
   * - clock slew at TT (limit 60 ps)
     - 66.8 ps on 8 pins
     - 48.8 ps, none over
   * - port registers from their mean at SS (limit 47.2 ps)
     - 20.3 ps
     - 27.5 ps
   * - power on the workload
     - 186.0 mW
     - 186.1 mW

The split leaf cleared the clock slew item, so its pending row was removed.
The boundary registers that the repair clocked later all met setup; the
miss is on ``border_data[31]``, which had +12.9 ps in the repair session,
above the 10 ps target, and lost 28 ps in the whole-block route. Both slew
misses stand behind buffers that the repair had strengthened to BUFx12f
(``place6700`` from BUFx2): the larger input pin slowed the 125 um wire into
it from a BUFx3, which read 167 ps before the repair.

Flat timing and the skew script ran on this sign-off run and both pass
(``flat_timing.txt``, ``skew.txt``): register-to-register setup +12.9 ps at
SS and hold +2.8 ps at FF in the functional mode, every path into and out
of the tiles met at SS, TT and FF in both modes (the worst +17.9 ps setup
out of the tiles at SS; +2.8 ps hold into them at FF); spread 63.3 ps at SS
and 56.7 ps at FF, tiles -16.3 to +3.1 ps from the top's mean at SS.

Both were then fixed in the flow (f8c4812): the boundary-register target is
30 ps of setup, and the driver strengthening runs again on the new pin
loads until a pass changes nothing. Those fixes were judged by the clean
``make signoff``, not by another round on this database.

How the run was driven
----------------------

On a copy of run top_route_03's build, with the environment of the
Makefile's repair rule (``DESIGN=agu``, 8 threads, the SRAM and tile views
of run tile_route_03, ``constraints/agu_func.sdc`` and
``constraints/agu_shift.sdc``): ``flow/top_eco.tcl`` with ``ECO_STEP``
``extract``, then ``repair``, then ``route`` with ``ECO_FULL_ROUTE=1``,
from ``5_2_route.odb``; then ``flow/top_fill.tcl``, ``flow/finish.tcl`` and
the GDS merge as ``make top-gds`` runs them, ``signoff run
signoff/agu.toml --record`` at 7 jobs, ``make flat-timing`` and ``make
top-skew``. Four repair sessions came before the one of this run: three
stopped (an instance looked up by the timer's name, which lacks the
database's escapes; a timer query that freed the path ends still being read,
so the path ends are now read first; a buffer name to which
``insert_buffer`` had added a number, so the buffer is now found as the
loads' driver), and the fourth ran through with the hold room at FF taken
as the whole 30 ps delay and was stopped, with its route, for the 60% share. The tile's sign-off run is run tile_route_03's.

Left unchecked: the repair fixes of f8c4812 on this database (judged on the
clean run instead); the hand-off views of this run were not written.
