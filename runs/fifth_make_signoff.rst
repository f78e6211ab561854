Fifth make signoff
==================

``make signoff THREADS=6`` ran in a clean clone of commit 56b31bc, beside the
fourth run. It adds the band sort of the global stage's scan walk and the
reorder of the chains by clock branch after the tree (``runs/scan_order.rst``),
and CI's shorter schedule.

Stages
------

=======================  ==================  =================  ==================
stage                    setup at SS         hold at FF         notes
=======================  ==================  =================  ==================
place                                                           257 slew repairs,
                                                                733 buffers
tree                     -57.7 ps            -32.4 ps           estimate 376 ps,
                                                                skew 45 ps
repair                   +3.6 ps             +9.3 ps            549 hold
                                                                endpoints, 1,044
                                                                buffers
global route             -57.3 ps            +8.7 ps            fitted estimate
global route, repaired   +24.5 ps            +15.1 ps           128 buffers on 56
                                                                nets, 5,299 hold
                                                                buffers
routed (extraction)      +46.0 ps            +4.9 ps            0 markers, 13,537
                                                                um2 of cells
=======================  ==================  =================  ==================

The reorder left 8,360 of 9,274 links on a shared leaf net:

.. code-block:: text

   restitch: neighbours sharing a leaf net 8360, a gate or free buffer 694, a tap 193, a site 19, only the trunk 8

Against the fourth run, the place stage repaired a third of the slews and the
tree stage's repair half the hold endpoints. The route stage's hold margin of
20 ps then took 5,299 hold buffers, because the scan paths between neighbours
on one leaf net are short and sit between 0 and 20 ps of hold slack, and the
detailed route still lost 10 ps of hold at FF against the estimate. Setup came
out 37 ps better than in the fourth run.

ECO
---

The first round found one slew violation and one hold endpoint, added one
buffer and routed two nets again. The second round changed no cell, but one
net was found without a wire and the round routed it, which cost another
whole pass of the router (26 minutes):

.. code-block:: text

   eco: 1 new or resized cells
   eco: 2 nets to route again, 0 wires removed, 0 of them leaf clock nets
   after the eco at slow: setup 46.0 ps, hold 30.4 ps
   after the eco at fast: setup 376.0 ps, hold 5.5 ps
   eco: 0 new or resized cells
   eco route: 1 nets to route
   after the eco2 at slow: setup 46.0 ps, hold 30.4 ps
   after the eco2 at fast: setup 376.0 ps, hold 5.0 ps

Which net lost its wire in the second round was not traced.

Signoff's timing groups
-----------------------

The run was stopped in its whole signoff run. ``signoff run --only
parasitics,slack,clocks,electrical`` then ran on its final database (after
both ECO rounds) in the clean clone of commit 56b31bc:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 471 s
           fail pending/*: nothing fails under the pending row chinquapin:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 474 s
   OPEN  slack        35 of 36 items passed, 475 s
           fail hold/shift/SS: -0.00538 ns (at least 0), rst_core_n to u_control.u_core_reset_sync.stage1$_DFF_P_/D; 1 of 19070 endpoints miss
   FAIL  clocks       16 of 17 items passed, 831 s
           fail pending/*: nothing fails under the pending row chinquapin:clocks: remove the row

=====================  ==========  ==========  ==========
figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +46.2 ps    +312.1 ps   +374.7 ps
hold, func             +22.9 ps    +19.8 ps    +5.0 ps
setup, shift           +838.2 ps   +950.2 ps   +1010.1 ps
hold, shift            -5.4 ps     +3.3 ps     +5.0 ps
=====================  ==========  ==========  ==========

Every slew, capacitance and clock item passes, so the second ECO round
cleared the two scan-enable pins that the fourth run's first round had left
at 0.322 ns. signoff reads a clk_core skew of 64.8 ps. The own insertion
script on the final database with the second round's extraction reads

.. code-block:: text

   latest 323.0 ps at u_list_unit/g_ring[1].u_ring.write_data[5]$_DFF_P_/CLK
   earliest 268.3 ps at u_prefilter/quotient_i[0][0]$_DFF_P_/CLK
   PASS clock_insertion: insertion 323.0 ps (at most 350 ps)
   PASS clock_insertion: skew 54.6 ps (at most 80 ps)

The one miss is the reset pin into the core synchronizer's first stage in
``shift``, where the pin is timed at a minimum delay of 0 against clk_core.
The functional constraints give the reset pins no hold requirement, and the
flow repaired only those. Commit 4935549 keeps the reset pins' hold check in
the flow's constraints, so that the flow's hold repair meets it too.

The layout groups of a later signoff call on the same database (``--only``
every check but the bench, coverage, mutant, RTL, timing and view checks)
passed size, structure, placement, grid, lvs, crossings, routing, macros,
equiv, exceptions, constrained, sdc, power, ir and gatesim. drc failed on six
markers of M6.W.3 and M7.W.3 at the ends of short trunk pieces
(``runs/trunk_width.rst``), and goals failed only because that call ran no
bench to give ``bench_burst_cycles``.
