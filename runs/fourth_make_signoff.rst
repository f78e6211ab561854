Fourth make signoff
===================

``make signoff THREADS=8`` ran in a clean clone of commit b62abd7, the first
with the fitted estimate (``runs/estimate_correlation.rst``), the incremental
ECO in two rounds (``runs/incremental_eco.rst``), the RTL in forms that Icarus
reads, the clock layers M5 to M7 from the floorplan on, and the operand
isolation check. Its scan chains still came from the global stage's x-first
walk, since the band sort and the reorder by clock branch came after it.

Stages
------

=======================  ==================  =================  ==================
stage                    setup at SS         hold at FF         notes
=======================  ==================  =================  ==================
place                                                           755 slew repairs,
                                                                1,468 buffers
tree                     -54.3 ps            -32.2 ps           estimate 376 ps,
                                                                skew 45 ps
repair                   +0.5 ps             +8.5 ps            1,825 hold
                                                                endpoints, 2,233
                                                                buffers
global route             -66.7 ps            -4.3 ps            fitted estimate
global route, repaired   +10.1 ps            +13.0 ps           779 buffers on 445
                                                                nets, 222 hold
                                                                buffers
routed (extraction)      +8.7 ps             +5.8 ps            0 markers, 13,711
                                                                um2 of cells
=======================  ==================  =================  ==================

The estimate now tracks the extraction: the repair's +10.1 ps came out at
+8.7 ps after the detailed route, where the third run went from -17.7 ps (the
platform's values, after legalization) to -49.6 ps. The project's insertion
script on the route stage's extraction gave:

.. code-block:: text

   latest 352.4 ps at u_list_unit/read_subchannel$_DFFE_PP_/CLK
   earliest 291.7 ps at u_prefilter/accumulator_imaginary_sum[0][46]$_DFF_P_/CLK
   FAIL clock_insertion: insertion 352.4 ps (at most 350 ps)
   PASS clock_insertion: skew 60.7 ps (at most 80 ps)

That is 9 ps later than the third run's routed tree. The tree stage now
estimates clock wires with the fitted M5 capacitance, 12% above the
platform's, and balanced to 366.7 ps where the third run balanced to
355.2 ps.

ECO
---

The first round repaired 113 nets for slew, resized one cell for setup and
added four hold buffers, 230 new or resized cells in all, and routed 456 nets
again, 39 of them leaf clock nets of resized registers:

.. code-block:: text

   eco: 1405 clock nets kept as routed
   eco: 230 new or resized cells
   eco: 456 nets to route again, 0 wires removed, 39 of them leaf clock nets
   [ERROR DRT-1231] Pin u_tap_tables/taps\[407\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped on 1 pins without access, routing again
   eco route: 1 more wires removed for pin access
   eco route: 457 nets to route

The stop on a kept pin without an access point came after 14 minutes of pin
access, and the second attempt went on with that pin's net unrouted, as the
stage intends.

The second attempt stopped in the router's third pass on another kept pin
(``[ERROR DRT-1231] Pin u_coefficients.radius\[7\]$_DFFE_PP_/SI does not have
access point``), and the third attempt routed clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco route: 0 drc markers after detailed route
   after the eco at slow: setup 12.9 ps, hold 31.2 ps
   after the eco at fast: setup 378.4 ps, hold 7.6 ps

and the project's insertion script on the round's extraction:

.. code-block:: text

   latest 352.1 ps at u_list_unit/read_subchannel$_DFFE_PP_/CLK
   FAIL clock_insertion: insertion 352.1 ps (at most 350 ps)
   PASS clock_insertion: skew 60.4 ps (at most 80 ps)

The round kept the routed tree (352.4 ps before it) and moved setup by
+4.2 ps and hold at FF by +1.8 ps, as repaired. The two failed attempts cost
about 50 minutes of the round's 90.

Signoff on the first round
--------------------------

The session's time ran out before the second round and the whole signoff
run. The first round's database was finished as it stood (fillers, final
database, netlist) in a clone of the same commit, and signoff's timing
groups were run on it with ``--only parasitics,slack,clocks,electrical``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        33 of 36 items passed
           fail hold/shift/SS: -0.01778 ns, rst_core_n to u_control.u_core_reset_sync.stage1$_DFF_P_/D; 1 of 19070 endpoints miss
           fail hold/shift/TT: -0.010523 ns, same endpoint
           fail hold/shift/FF: -0.008021 ns, same endpoint
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_tap_tables/g_set_gate[0].u_gate.u_gate_copy13/SE 0.3223 ns (at most 0.32)
           fail slew/shift/SS: the same 2 pins
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row chinquapin:clocks: remove the row

Setup and hold in ``func`` pass at SS, TT and FF, and setup in ``shift``. The
one hold miss is the reset pin into its synchronizer's first stage in
``shift``, where the pins are timed against their own clock. The flow
repairs only the functional constraints, in which the reset pins have no
hold requirement, so nothing repaired it. The two slews over the limit are on
the scan enable's distribution to two clock-gate copies, 2 ps over. Every
item of the clocks check passed, clock-pin slew at TT among them, so its
pending row was removed.
