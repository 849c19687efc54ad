Boundary registers fixed in the port bands (dropped)
====================================================

Run top_route_02 missed setup at SS on the cache read stream's inputs
(``cache_rd_data`` to ``u_cache_rd/border_data``), whose boundary registers
placement had left beside the second tile row, about 150 um south of their
ports. The floorplan plans every stream's boundary registers in the 15 um
band along its edge, so this run tried holding them there.

What was run
------------

A step sourced by the power grid stage found each stream port's boundary
register by query (a flop whose ``D`` the port reaches directly or through
up to two cells, or that drives the port so; a port reaching more than four
flops was left to placement) and fixed it on the free site nearest its port,
one site from its neighbours. It found 938 registers (146 cache read, 146
cache write, 515 projection, 130 score and one control flop a port for the
ready inputs); only ``cache_rd_ready`` was left to placement. They stood
3.5 um from their ports on average. The scan stage freed them again for the
later repairs. The run used the tile of run tile_route_03, and its tree
stage judged both the root's delay and the tile branches as routed, which
set seven delay buffers at the root (run top_route_03 keeps five).

The tool's lines and the diagnosis
----------------------------------

Placement and the tree stage ran (``agu_placement.png``: the north of the
centre column is packed, the south sparse). The tree stage ended at
-54.6 ps of setup at SS (``slack cts after repair``) after its last
legalization had moved cells up to 21.9 um and grown the wire length by
10% (``delta HPWL 10 %``). The worst path at the end of the stage, timed on
its own, was an input of the stream now held in the band::

    470.0 1071.0 ^ input external delay
     50.0 1129.4 ^ hold21336/Y (BUFx2_ASAP7_75t_R)
     62.2 1191.6 ^ hold15575/Y (BUFx2_ASAP7_75t_R)
     ...  (six hold buffers on the path in all)
     50.4 1491.9 ^ hold15578/Y (BUFx2_ASAP7_75t_R)
    -30.7   slack (VIOLATED)

At FF the boundary register's clock arrived 87 ps after the port budget's
reference register, so hold asked for about 100 ps on a path that now had
almost no wire, and hold repair put six buffers on it, which cost about
300 ps at SS. With the registers 150 um away, the long input wire had given
that hold for free.

Global routing then ran 19 extra iterations to remove overflow in 35
minutes without converging (run top_route_02 needed 11), and was stopped
there: the registers and their input cones crowd the band under the north
ports, where every north stream's wires enter.

What followed
-------------

The step was taken out of the flow. The cache read inputs are left to the
routed repair stage instead (run top_eco_01), and the port registers'
clock, which sets the hold that the band would need, stays an open item.
