Second make signoff
===================

``make signoff THREADS=12`` ran in a clean clone of commit e475519 and
built synthesis, the floorplan, scan, placement, the clock tree and the
repair, and was stopped while it routed. A new
clone of commit 2a0a2ad, whose RTL, flow and checks are those of e475519
(the commits between change documents only), took a copy of that build
folder, and ``make signoff THREADS=12`` went on there. The content stamps
kept synthesis to repair as they were, and the route, the ECO, the finish,
the GDS, the hand-off views, the whole signoff run and the own checks ran.
Tree trials and the first stages of the next run shared the machine with it,
so its stage times are longer than the first run's.

This is the first layout of the list unit's RTL change (3ac663b), of the
SRAM clock buffers and the ``test_mode`` repair (88cb208), and of the wider
ECO margins (e475519).

Flow
----

.. code-block:: text

   [INFO RSZ-0038] Inserted 1538 buffers in 627 nets.                      (place, 20% margin)
   clk_core at slow: insertion 395 ps, skew 62 ps over 9199 registers      (tree, estimate)
   [INFO RSZ-0032] Inserted 2365 hold buffers.                             (repair)
   repaired at slow: setup 1.8 ps, hold 18.7 ps
   [INFO GRT-0018] Total wirelength: 841001 um
   global route, repaired at slow: setup -15.4 ps, hold 17.4 ps
   route: 0 drc markers after detailed route                               (52 minutes)
   routed at slow: setup -41.6 ps, hold -0.0 ps
   routed at fast: setup 349.2 ps, hold -7.8 ps
   [INFO RSZ-0038] Inserted 562 buffers in 387 nets.                       (eco)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 4151 hold buffers.
   eco: 7650 new or resized cells
   [INFO GRT-0018] Total wirelength: 862993 um
   eco: 0 drc markers after detailed route
   after the eco at slow: setup -20.7 ps, hold 24.8 ps
   after the eco at fast: setup 353.7 ps, hold -4.7 ps

The ECO's setup repair stopped at +4.0 ps, short of its 35 ps margin, and
its 25 ps hold margin took 4,151 buffers (3.5% of area), since most scan
paths lie within 25 ps of their hold limit at FF. The reroute of every wire
then took setup to -20.7 ps and FF hold to -4.7 ps.

Sign-off
--------

The run's own signoff call ended SIGNOFF FAIL only because the RTL
comparison now passes, so the pending row ``chinquapin:rtl`` had nothing
under it:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1432 s
           fail pending/*: nothing fails under the pending row chinquapin:rtl: remove the row
   OPEN  electrical   11 of 13 items passed, 608 s
           fail slew/func/SS: 51 pins over; worst u_list_unit/u_output.skid_data[33]$_DFFE_PP_/SI 0.3683 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 617 s
           fail setup/func/SS: -0.020743 ns (at least 0), u_tap_tables/taps[881]$_DFF_P_/QN to g_engine[1].u_engine/feedback[35]$_DFF_P_/D; 3 of 19112 endpoints miss
           fail hold/func/FF: -0.004657 ns (at least 0), g_engine[0].u_engine/entry_metric[390]$_DFF_P_/QN to u_tap_tables/taps[1156]$_DFF_P_/SI; 1 of 19068 endpoints miss
   OPEN  clocks       14 of 16 items passed, 1089 s
           fail slew/func/TT: 88.096 ps (at most 60), u_list_unit/peek_pointer[0]$_SDFFE_PP0P_/CLK; 12 of 9287 pins over
   SIGNOFF FAIL chinquapin (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

With that row removed and the other rows brought to these figures, signoff
ran again on the same build (``signoff run signoff/chinquapin.toml -j 8
--record --out build/signoff/rerun``). It ended:

.. code-block:: text

   SIGNOFF OPEN chinquapin (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures.

Own checks
----------

``make own own-damaged`` ran as part of ``make signoff``, on the first
signoff call's parasitics:

.. code-block:: text

   PASS start_utilization: 54.32% (53.5 to 54.5%)
   PASS vt_share: SLVT 20.7% of cells (at most 35%)
   FAIL xcheck rtl: icarus cannot build it
   PASS xcheck final
   PASS scan_shift/balance: clk_core chains of 1312 to 1313 flops, ratio 1.001 (at most 1.10)
   PASS scan_shift/chains: every chain gave the pattern back after its length, with its inversion
   latest 413.1 ps at u_tap_tables/taps[881]$_DFF_P_/CLK
   earliest 323.8 ps at u_prefilter/product_real[97]$_DFF_P_/CLK
   FAIL clock_insertion: insertion 413.1 ps (at most 350 ps)
   FAIL clock_insertion: skew 89.3 ps (at most 80 ps)
   standard-cell power: idle 1.681 mW, quarter load 3.569 mW, full load 14.329 mW
   PASS power_ratio/idle: 11.7% of full load (at most 15%)
   PASS power_ratio/quarter: 24.9% of full load (at most 40%)
   PASS gated_flops: 9177 of 9287 flops (98.8%) are clock-gated (at least 90%)

The powers are standard-cell power at TT from the bench's idle,
quarter-load and workload runs on the final netlist, with signoff's
parasitics. They rest on the SRAMs' typical-only views, as do signoff's
power (33.2 mW with the specification's SRAM power) and IR drop (1.03%,
7.2 mV), so all are estimates.

Figures
-------

==================================  ====================  ==================
figure                              second run            first run
==================================  ====================  ==================
setup at SS                         -0.021 ns (3)         -0.023 ns (13)
hold at FF                          -0.005 ns (1)         -0.010 ns (36)
slew over the limit at SS           51 pins               107 pins
clock-pin slew at TT                88 ps (12 pins)       74 ps (7 pins)
clk_core latest arrival at SS       413.1 ps              389.7 ps
clk_core skew at SS                 89.3 ps (own)         77.9 ps (own)
port register skew, clk_core SS     29.9 ps               34 ps
cell area                           10,832 um2            10,335 um2
synthesized cells                   67,279                67,132
static IR drop                      1.03%                 1.27%
idle and quarter-load power         11.7% and 24.9%       11.2% and 24.5%
router and DRC markers              0 and 0               0 and 0
==================================  ====================  ==================

Routed clock insertion
----------------------

The own insertion script also ran on the routed database with the route
stage's own extraction, before the ECO:

.. code-block:: text

   latest 424.1 ps at u_tap_tables/g_set[1].values[511]$_DFF_P_/CLK
   earliest 325.8 ps at u_prefilter/product_imaginary[189]$_DFF_P_/CLK
   FAIL clock_insertion: insertion 424.1 ps (at most 350 ps)
   FAIL clock_insertion: skew 98.3 ps (at most 80 ps)

The tree stage had estimated 395 ps and 62 ps. Most of the trunk was routed
on M4 at minimum width (``runs/tree_trials.rst``), and the routed tree came
out later and wider than the estimate. The next run, of commit 23d4f27, has
the new tree and the clock nets on M5 to M7 (``runs/third_make_signoff.rst``).

Diagnosis
---------

- **RTL comparison.** Closed by 3ac663b, now shown on the final database.
- **Slack and slew.** One ECO round that repairs on extracted parasitics
  and then rebuilds every wire does not converge: each reroute moves the
  worst paths by 20 to 35 ps. The next step is an ECO that keeps the global
  route's guides and rebuilds only the changed nets' wires.
- **Clock-pin slew.** 12 registers of the list unit at up to 88 ps at TT.
  The cause was not traced, because the tree that made it has been replaced.
- **Clock insertion.** 424.1 ps routed, over the limit, see above.
