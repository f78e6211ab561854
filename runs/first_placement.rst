First full-size placement and trial clock tree
==============================================

The first run took the whole design, with ``ENGINES`` = 2, from RTL through
synthesis, floorplan, power grid, scan, placement and a trial clock tree with
``make cts check`` at eight threads, on commit 766552e. Routing was not run.

Size
----

Synthesis gave 64,237 cells and 11,101 um2 with the seven macros (3,033 um2),
against about 49,000 cells planned. A flat synthesis was smaller (60,432
cells) but placed 17 ps worse and merged 179 registers, so the hierarchical
netlist was kept. Placed standard cells by unit, from
``scripts/cells_by_unit.py build/flow/place.odb`` (taps excluded; cells that
synthesis named without a module prefix count under top):

===================================  ========  ==========
unit                                 placed    estimate
===================================  ========  ==========
engine 0                             17,399    13,000
engine 1                             18,008    13,000
engine copies                        768
prefilter                            14,565    7,000
tap tables and feedback              6,687     5,000
list unit                            4,145     6,000
input buffer, coefficients,          1,150     5,000
sequencer and control
top, ports, clock tree and repair    2,413
total                                65,135    49,000
===================================  ========  ==========

The engines and the prefilter carry the excess. Each engine's metric trees
are about 2,000 cells after sharing them over two cycles, and the prefilter's
eight 16 x 14 multipliers take about 7,000 cells on their own. One engine would
bring the block to about 47,000 cells, nearer the plan. This record first
compared the one-engine bench figure (2,780 cycles a burst) with the
two-engine goal of 2,700; the goal for one engine is 5,200, which it meets.
``ENGINES`` stays at 2 for the reasons that the specification's Size section
gives.

Floorplan
---------

The outline came to a core of 181.44 x 120.96 um from 8,733 um2 of cells with
scan flops and the macros at 54%. All macros are mirrored with their pins
east. The copy column stands at x = 41 um, and global placement put 45.5% of
the area west of it and 48.7% east. 7,995 flops were swapped to scan flops,
with five synchronizer first stages left out. Chain 0 holds 95 ``clk_fabric``
flops and chains 1 to 7 hold 1,128 or 1,129 ``clk_core`` flops each.

Timing at placement
-------------------

Before repair the worst path missed by 333.5 ps. After repair, at SS with
ideal clocks:

.. code-block:: text

   worst slack max -19.63
   tns max -127.24
   worst slack min -10.04
   Design area 11997 um^2 55% utilization.

The worst path runs from the sequencer's tap-set select through the 640-bit
tap mux in the tap tables into the feedback sum of an engine:

.. code-block:: text

   Startpoint: u_sequencer.g_engine[0].slot$_SDFFE_PP0P_
   Endpoint: g_engine[0].u_engine/feedback[17]$_DFF_P_
        10   52.2  121.0 v u_tap_tables/_5428_/Y (BUFx5_ASAP7_75t_SL)
        10   73.6  194.6 v u_tap_tables/_6450_/Y (BUFx2_ASAP7_75t_SL)
         7   26.7  336.9 ^ g_engine[0].u_engine/_19411_/Y (BUFx3_ASAP7_75t_SL)
                 1126.6   data arrival time
                 1107.0   data required time
                  -19.6   slack (VIOLATED)

The select fans out to 640 mux bits per engine, which costs about 270 ps
before the feedback adders start. Registering each engine's tap set in the
tap tables, loaded when a window starts, removes that part of the path. The
worst hold misses (-10 ps) are SRAM write-data pins, whose Liberty hold is
50 ps at every corner; hold was not repaired in this run.

Trial clock tree
----------------

.. code-block:: text

   clk_core at slow: insertion 434 ps, skew 77 ps over 7909 registers
   clk_fabric at slow: insertion 297 ps, skew 29 ps over 98 registers

The insertion misses the 350 ps limit by 84 ps, and the skew is 3 ps inside
its 80 ps limit. Before the balancing step the tree was 436 ps and 230 ps of
skew. The latest branches are the large gated groups (tap tables, the
prefilter accumulator and the engine copies), and the balancing step pulls
every other branch up to them. The SRAM clock pins arrive about 100 ps before
the flops. The next tree needs stronger or relocated gates for the large
groups, the SRAM clock pins moved onto the register tree, and the trunk held
to M5 to M7 at routing. After the tree, with no repair, setup was -42.6 ps and
hold -32 ps.

Not run
-------

Routing, extraction, hold repair, power, IR drop and sign-off's timing checks
were not run. The tree's figures come from the flow's own estimate with
placement parasitics.
