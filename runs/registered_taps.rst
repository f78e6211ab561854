Registered tap sets
===================

The first placement (:doc:`first_placement`) missed setup by 19.6 ps on a
path from the sequencer's tap-set select through the 640-bit tap mux into an
engine's feedback sum. Commit 1d7ceb2 registers each engine's selected set in
the tap tables while the engine's window command waits, behind a clock gate
that opens only then. The engine first reads the set two cycles after it
takes the command, so no cycle is lost. The bench and the one- and
three-engine regression passed unchanged. The flow was rerun with
``make cts check`` at six threads.

.. code-block:: text

   worst slack max -81.10      (before repair, was -333.54)
   tns max -15258.12
   worst slack max -0.71       (after repair, was -19.63)
   tns max -0.71
   worst slack min -11.53
   Design area 12583 um^2 55% utilization.
   clk_core at slow: insertion 434 ps, skew 56 ps over 9189 registers
   clk_fabric at slow: insertion 304 ps, skew 30 ps over 98 registers

=====================================  ===========  =================
figure                                 first run    registered taps
=====================================  ===========  =================
synthesized cells                      64,237       67,156
placed standard cells                  65,135       68,133
tap tables, placed cells               6,687        9,230
core (um)                              181.44 x     184.68 x
                                       120.96       123.12
WNS at placement (ns)                  -0.020       -0.001
TNS at placement (ns)                  -0.127       -0.001
hold at placement (ns)                 -0.010       -0.012
SLVT share of placed cells             30.1%        27.3%
clk_core insertion, trial tree (ps)    434          434
clk_core skew, trial tree (ps)         77           56
=====================================  ===========  =================

The 1,280 new flops cost 2,543 placed cells and 2.2 um of core height. The
remaining setup miss after repair is one path of 0.7 ps. The clock tree is
unchanged in insertion, which the large gated groups still set, and the
skew fell because the new registers sit near the engines' own taps of the
tree. After the tree, with no repair, setup is -45.5 ps and hold -29.8 ps.

In this run no channel between macros or to the core edge was narrower than
10 um, so the floorplan made no soft blockages. The floorplan check's damaged
copy now also moves the coefficient SRAM to 10 um under the north engine
copy, so that its channel item still has a case to fail on.

Routing, hold repair and sign-off's timing were not run.
