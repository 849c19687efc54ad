Routed repair: the nets that the stage's own edits change are estimated before repair
=====================================================================================

Run signoff_05's top failed sign-off on hold at FF in both modes, by 1.9 ps
on two SRAM inputs (``u_qbuf_write/merged[10]`` to
``u_qbuf1/u_macro/wd_in[10]``, and ``merged[21]`` to ``u_qbuf3``). Its
second repair round had put a slew repeater (``eco_repeat_623020``) before
the far scan-input load of merged[10]'s QN net ``u_qbuf_write/_0030_``, and
hold repair then read that net on its extracted parasitics from before the
edit: 18.8 fF of wire for the 7 um that the net kept, 128 ps of slew at FF
where the routed net has 31 ps, +36.9 ps of hold on the path where sign-off
read -1.9 ps (runs/signoff_05).

Diagnosis
---------

The repair session reads the extracted SPEF of the routed top and then
edits the netlist itself before it calls the resizer: tile branch delay
buffers, split clock leaves, port registers moved to other leaves, later
clocks for boundary registers, stronger drivers and long-wire repeaters
(``flow/top_eco.tcl``). The estimator was never set up in that session
(``est::have_estimated_parasitics`` reads 0 after the SPEF, and each resizer
command warned EST-0027, "no estimated parasitics"), so:

- a net whose pins an edit changed kept the extracted network of its old
  pins (``_0030_``: 20.8 fF in all with the far load gone);
- a new net had no wire at all;
- the nets that the resizer itself changed were not estimated again either.

A session set up as the repair session, on signoff_05's round-2 edit
database (``5_2_eco_edit.odb``) with round 1's extracted SPEF, read the
same +36.84 ps on the path; after ``est::estimate_parasitic_net`` on
``_0030_`` the net read 1.19 fF of wire (3.2 to 4.0 fF in all). Estimating
a net alone stops the session (signal 11 in
``EstimateParasitics::computeAverageCutResistance``) unless a full
``estimate_parasitics -placement`` has set the estimator up first, and with
the estimator set up before the edits, the next ``insert_buffer`` after the
Tcl edits stops on EST-0104 ("inconsistent parasitics state"; seen in a
trial of round 2). A stand-alone estimate does not mark the timing stale,
so the session calls ``sta::delays_invalid`` after it.

Fix
---

Commit 0829c37, after the edits and before ``repair_design``: a placement
estimate of every net, the extracted SPEF read again at both corners, then
a placement estimate for each net whose pins differ from the routed
database's (the stage's own net signature), and the delays marked stale.
From there on the resizer estimates the nets that it changes for their
placement (the estimator's source is placement), while every net that no
edit touched keeps its extracted parasitics. The same commit runs the
top's detailed routes at 14 threads (the router used 7.2 of 8 threads in
signoff_05) and the top's sign-off at 12 cores (its 244 one-core DRC
windows set its length, about an hour at 6 cores in signoff_04), for
run time only.

What was run
------------

The extraction and repair sessions of 0829c37's working tree, outside
make, at 4 threads, in a trial folder, on signoff_05's databases (none of
it a clean build):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets estimated
     - Hold at FF after the edits
     - Hold buffers in the database
     - After repair (SS setup, FF hold)
   * - round 1 on ``5_2_route.odb``, signoff_05 (before the fix)
     - 0
     - not reported
     - 915
     - +30.2 ps, +10.0 ps
   * - round 1 on ``5_2_route.odb``, 0829c37
     - 200
     - -24.6 ps (TNS -1,544.6 ps; -1,210.0 ps before the edits)
     - 872
     - +30.6 ps, +10.0 ps
   * - round 2 on round 1's ``5_2_eco_r1.odb``, signoff_05 (before the fix)
     - 0
     - not reported
     - 240
     - +30.1 ps, +10.0 ps
   * - round 2 on round 1's ``5_2_eco_r1.odb``, 0829c37
     - 81
     - -6.1 ps (+0.4 ps before the edits)
     - 252
     - +30.1 ps (before the route), +10.0 ps

In the fixed round 2 the path to ``u_qbuf1/u_macro/wd_in[10]`` has two more
hold buffers (``hold23051`` and ``hold23052`` on either side of
``hold17977``; OpenDB, walked back from the SRAM pin). The hold buffer
counts are the new ``hold*`` instances in each database against its
input: this build's resizer prints only the last pass's count on its
closing line with the estimator set up (163 and 47 here), and the commit
message of 0829c37 quotes the 163 by mistake.

Route of the fixed round 1
--------------------------

The fixed round 1's edit database (``5_2_eco_edit.odb`` of the trial,
2,210 nets to route again) was routed as the flow does (whole block from
its global routes, ``ECO_FULL_ROUTE=1``) at 6 threads beside signoff_06's
first stages: 5,486 s, 21.3 GB, no violation. Its extraction and the round
check of round 2 then read::

    slack routed before repair slow: setup WNS -3.6 ps TNS -3.6 ps, hold WNS 11.1 ps TNS 0.0 ps
    slack routed before repair fast: setup WNS 141.2 ps TNS 0.0 ps, hold WNS -0.4 ps TNS -0.4 ps
    eco: round 2 repairs 3 misses: func slow setup slack -3.6 ps; func fast hold slack -0.4 ps; shift fast hold slack -0.4 ps

(signoff_05's round 1 route, before the fix: setup +16.0 ps, hold +0.4
ps). The setup miss is ``cache_rd_data[68]`` to
``u_cache_rd/border_data[68]``, a path that stood at +121.9 ps after
signoff_05's round 1 route. Its cells differ (OpenDB)::

                             routed (5_2_route)   signoff_05 round 1   fixed round 1 (trial)
    u_cache_rd/place8415     BUFx3_SL             BUFx4f_SL            BUFx3_SL
    u_cache_rd/place8414     BUFx4f_SL            BUFx12f_SL           BUFx5_SL
    u_cache_rd/_0844_        AND2x2_L             AND2x2_SL            AND2x2_L

and the trial's route reads 140.8 ps through ``place8414`` (BUFx5, 32.8 fF
on the 150 um net to ``_0844_``) where signoff_05's reads 70.1 ps
(BUFx12f, 20.4 fF). With the estimator set up before ``repair_design``,
the resizer estimates every net of a cell that it resizes for its
placement, so setup repair read the long routed nets around a resized
buffer at their Steiner length and stopped at BUFx5; in signoff_05's
session, whose resized nets kept their extracted parasitics, it went on
to BUFx12f. So 0829c37 mends the nets whose pins change and spoils the
nets whose cells are resized: a weakness of the commit that signoff_06
builds.

Estimate before hold repair only
--------------------------------

Commit 8dd84a9 makes the place of the estimate a choice,
``TOP_ECO_ESTIMATE`` (``ECO_ESTIMATE`` in the session): ``edits``, the
default, is 0829c37's; ``hold`` gives the estimates after setup repair,
before hold repair, so that ``repair_design`` and setup repair run on the
extracted wires as in signoff_05 and only hold repair (which inserted
buffers and resized nothing in every round so far) runs with the estimator
set up. The same sessions at 2 threads, with ``hold``:

.. list-table::
   :header-rows: 1

   * - Session
     - Slew repair
     - Setup repair
     - Setup at SS after the estimate
     - Hold buffers in the database
     - After repair (SS setup, FF hold)
   * - round 1 on ``5_2_route.odb``
     - 7 buffers in 11 nets (signoff_05: the same)
     - 71 resized, 21 up, 50 VT (signoff_05: the same; ``place8414``
       BUFx12f, ``place8415`` BUFx4f, ``_0844_`` SL, as in signoff_05)
     - +24.4 ps (213 nets estimated)
     - 873
     - +24.4 ps, +10.0 ps
   * - round 2 on ``5_2_eco_r1.odb``
     - 4 buffers in 7 nets (the same)
     - 17 resized (the same)
     - +30.1 ps (89 nets estimated); hold -17.3 ps at FF
     - 253
     - +30.1 ps, +10.0 ps

Round 2's path to ``u_qbuf1/u_macro/wd_in[10]`` again gets two more hold
buffers (``hold23054``, ``hold23055``). In round 1 the estimate lowers the
setup figure that setup repair had reached (+30 ps) to +24.4 ps: the nets
of the stage's own edits read longer on their estimates than on their
stale parasitics, and nothing repairs setup after the estimate. Neither
session was routed. Round 2 was run again on 8dd84a9 in both settings
(2 threads): ``edits`` gave 0829c37's figures (81 nets estimated, hold
-6.1 ps at FF after the edits, 94 of its 98 resized cells to another
threshold voltage, 252 hold buffers, 815 nets to route again) and
``hold`` the figures above (253 hold buffers, 630 nets).

Left unchecked
--------------

- Placement estimates are not routed wires: a net that an edit changed is
  timed on its Steiner length at the kit's layer values until the next
  round's extraction, and the last round's route has no repair after it.
- The clean run signoff_06 builds this commit from an empty folder; the
  trial databases above are signoff_05's, not signoff_06's.
- The port registers' spread that the session prints after repair still
  says "new clock nets without parasitics"; the clock nets changed by the
  edits now carry placement estimates, and the new nets of hold repair
  carry the resizer's own.
- Whether the router's result depends on its thread count, and whether a
  route at 14 threads repeats byte for byte, were not measured.
