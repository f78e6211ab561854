First make signoff
==================

``make signoff THREADS=12`` ran in a clean clone of commit aa93265, from an
empty ``build/``. It took synthesis to the routed database in 110 minutes
and stopped in the ECO stage:

.. code-block:: text

   eco: 851 new or resized cells
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: eco.tcl, 59 GRT-0116

Commit f97832d then changed only ``flow/scripts/eco.tcl``: the incremental
global route that closes the repair may end with congestion, and a full
global route, which stops on any overflow, makes the guides for the reroute.
That change was cherry-picked onto the same clone and ``make signoff
THREADS=12`` was started again. The content stamps left synthesis to
routing as they were, and the ECO, the finish, the GDS, the hand-off views,
the whole signoff run and the own checks ran (93 minutes). The figures below
are therefore from the RTL and flow of aa93265 with the ECO stage of
f97832d. They predate the list-unit RTL change of 3ac663b.

Flow
----

.. code-block:: text

   [INFO RSZ-0038] Inserted 1635 buffers in 674 nets.                      (place, 20% margin)
   clk_core at slow: insertion 383 ps, skew 58 ps over 9211 registers      (tree, estimate)
   [INFO RSZ-0032] Inserted 2412 hold buffers.                             (repair)
   repaired at slow: setup -0.2 ps, hold 15.7 ps
   [INFO GRT-0018] Total wirelength: 848600 um
   global route, repaired at slow: setup -22.9 ps, hold 8.2 ps
   route: 0 drc markers after detailed route                               (46 minutes)
   routed at slow: setup -56.6 ps, hold 8.2 ps
   routed at fast: setup 326.7 ps, hold -3.7 ps
   [INFO RSZ-0038] Inserted 260 buffers in 215 nets.                       (eco)
   [INFO RSZ-0032] Inserted 128 hold buffers.
   [INFO GRT-0018] Total wirelength: 858589 um
   eco: 0 drc markers after detailed route                                 (39 minutes)
   after the eco at slow: setup -23.1 ps, hold 5.7 ps
   after the eco at fast: setup 341.7 ps, hold -10.2 ps

Detailed routing reached no marker in both routes, where the first full
pass had stayed at 9 to 15 markers for two hours on the trunk's doubled M5
wires.

Sign-off
--------

The run's own signoff call ended SIGNOFF FAIL only because five rows of
``signoff/pending`` no longer had anything under them:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 307 s
           fail pending/*: nothing fails under the pending row chinquapin:parasitics: remove the row
   OPEN  electrical   9 of 13 items passed, 308 s
           fail slew/func/SS: 107 pins over; worst g_engine[1].u_engine/list_metric[29]$_DFFE_PP_/SI 0.3957 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 317 s
           fail setup/func/SS: -0.023086 ns (at least 0), u_tap_tables/taps[129]$_DFF_P_/QN to g_engine[0].u_engine/feedback[17]$_DFF_P_/D; 13 of 19136 endpoints miss
           fail hold/func/FF: -0.010211 ns (at least 0), u_list_unit/g_ring[0].u_ring.u_leaves.read_data[14]$_DFFE_PP_/QN to u_tap_tables/taps[468]$_DFF_P_/SI; 36 of 19092 endpoints miss
   FAIL  power        4 of 5 items passed, 716 s
   OPEN  clocks       14 of 16 items passed, 728 s
           fail slew/func/TT: 74.028 ps (at most 60), u_coefficients.u_sram.read_data[20]$_DFFE_PP_/CLK; 7 of 9299 pins over
   FAIL  routing      5 of 6 items passed, 884 s
   FAIL  ir           2 of 3 items passed, 969 s
   FAIL  drc          3 of 4 items passed, 994 s
   OPEN  rtl          5 of 6 items passed, 1141 s
           fail registers: 171 of 9555 registers' next states differ from the RTL: u_list_unit.beat[0] ...
   SIGNOFF FAIL chinquapin (not signed off): 19 passed; failed: routing, power, ir, drc, parasitics; open: rtl, slack, clocks, electrical

The own checks stopped in the power-ratio script, which could not read the
bare port name ``ahb_htrans[0]`` in the annotation report, so ``make
own-damaged`` did not run:

.. code-block:: text

   FAIL power_ratio: the idle session stopped: Error: power_ratio.tcl, 25 cannot read the parasitic annotation line ' ahb_htrans[0]'
   FAIL clock_insertion: insertion 389.7 ps (at most 350 ps)
   PASS clock_insertion: skew 77.9 ps (at most 80 ps)
   PASS gated_flops: 9189 of 9299 flops (98.8%) are clock-gated (at least 90%)

Commit 57fecfd lists the remaining misses and lets the power script read a
bare port. With that ``signoff/pending`` and script copied into the clone,
the whole signoff run was repeated on the same build (``signoff run
signoff/chinquapin.toml -j 8 --record --out build/signoff/rerun``), and
``make own own-damaged THREADS=6`` ran on the first run's parasitics.

Diagnosis
---------

- **Slack.** The ECO repairs on the extracted parasitics and then reroutes
  every wire, which moves the parasitics again: setup went from -57 to
  -23 ps and hold at FF from -4 to -10 ps. A second round, or an ECO that
  keeps the unchanged wires, is the next step.
- **Electrical.** 107 pins at SS, down from 1,369 in the first full pass;
  the worst are again SDFHx1 outputs and scan inputs. The three TT items are
  the loads of the ``test_mode`` net, which repair leaves alone because case
  analysis holds it in the flow.
- **Clock-pin slew.** The coefficient SRAM's clock pin hangs on its gate
  tree's nearest leaf, 24.9 um from the leaf buffer, which also drives 15
  registers. The free registers' trees, new in this run, cleared the 58
  pins of the first full pass.
- **Clock insertion.** 389.7 ps at SS on signoff's parasitics, against 350.
  signoff's mean arrival is 325 ps and the spread 78 ps, so the mean is
  near the plan's 320 ps target but the balancing to the latest group lifts
  the latest registers over the limit (runs/tree_trials.rst).
- **RTL comparison.** The list unit's ROM folding; fixed in 3ac663b after
  this run started, and shown there on the synthesized database only.

Repeated signoff and own checks
-------------------------------

.. code-block:: text

   SIGNOFF OPEN chinquapin (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   standard-cell power: idle 1.568 mW, quarter load 3.429 mW, full load 14.017 mW
   PASS power_ratio/idle: 11.2% of full load (at most 15%)
   PASS power_ratio/quarter: 24.5% of full load (at most 40%)
   OPEN  xcheck_rtl (listed in signoff/pending)
   PASS  xcheck
   OPEN  clock_insertion (listed in signoff/pending)
   gated_flops failed its damaged input with exit status 1 and every expected line

Every own check failed on its damaged input as expected (``make
own-damaged``), and ``runs/signoff.csv`` holds the repeated run's figures.
The powers are standard-cell power at TT from the bench's idle, quarter-load
and workload runs on the final netlist, with signoff's parasitics. They rest
on the SRAMs' typical-only views for the activity around them, as do
signoff's power (32.9 mW with the specification's SRAM power) and its IR
drop (1.27%, 8.9 mV), so all are estimates.

Figures
-------

==================================  ====================  ==================
figure                              value                 limit or goal
==================================  ====================  ==================
synthesized cells                   67,132                about 49,000
placed cells                        75,151
standard-cell area                  10,335 um2
utilization after routing           59.2%
wire length                         736,672 um, 824,750
                                    vias
setup slack, func SS                -0.023 ns             0
hold slack, func FF                 -0.010 ns             0
clk_core mean arrival at SS         325 ps
clk_core latest arrival at SS       389.7 ps              350 (insertion)
clk_core skew at SS                 68 ps (signoff),      80
                                    77.9 ps (own)
port register skew, clk_core SS     34 ps                 59
clock-pin slew at TT                74 ps                 60
router markers                      0                     0
DRC markers outside stock rules     0                     0
static IR drop                      1.27%                 3%
==================================  ====================  ==================

The changes that followed from this run are commits 88cb208 (a buffer for
each SRAM clock pin, test_mode repaired at placement) and e475519 (the ECO's
margins). Neither has been through a whole run yet.
