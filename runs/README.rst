Runs
====

One row for each run that decided something. Slack is at the SS corner with
5% derate and the specification's uncertainty, in ns. Hold is the worst hold
slack. Overflow and DRC count are blank until a run reaches global and
detailed routing. Area is the standard-cell area reported at that stage,
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first full-size placement
     - 766552e
     - detailed placement
     - -0.020
     - -0.127
     - -0.010
     -
     -
     - 8,964
     - :doc:`first_placement`
   * - trial clock tree
     - 766552e
     - clock tree, no repair
     - -0.043
     - -5.404
     - -0.032
     -
     -
     -
     - :doc:`first_placement`
   * - registered tap sets
     - 1d7ceb2
     - detailed placement
     - -0.001
     - -0.001
     - -0.012
     -
     -
     - 9,550
     - :doc:`registered_taps`
   * - trial clock tree, registered tap sets
     - 1d7ceb2
     - clock tree, no repair
     - -0.045
     - -2.860
     - -0.030
     -
     -
     -
     - :doc:`registered_taps`
   * - clock tree with taps and gate copies, review-case RTL
     - ff4ce4b
     - clock tree, no repair
     - -0.045
     - -5.455
     - -0.046
     -
     -
     -
     - :doc:`clock_tree`
   * - first full pass
     - ff4ce4b
     - routed, GDS, whole signoff
     - -0.048
     - -1.783
     - -0.013
     - 0
     - 9
     - 10,111
     - :doc:`first_full_pass`
   * - first make signoff, clean checkout, stopped after the tree
     - 4513da0
     - clock tree, no repair
     - not read
     - not read
     - not read
     -
     -
     -
     - :doc:`tree_trials`
   * - tree trials on the placement of aa93265
     - aa93265
     - clock tree, no repair
     - -0.045
     - -4.954
     - -0.042
     -
     -
     -
     - :doc:`tree_trials`
   * - first make signoff, clean checkout (ECO stage of f97832d)
     - aa93265
     - ECO, GDS, views, whole signoff, own checks
     - -0.023
     - -0.131
     - -0.010
     - 0
     - 0
     - 10,335
     - :doc:`first_make_signoff`
   * - second make signoff (synthesis to repair in a clone of e475519, the rest in one of 2a0a2ad, same flow)
     - e475519
     - ECO, GDS, views, whole signoff, own checks
     - -0.021
     - -0.025
     - -0.005
     - 0
     - 0
     - 10,832
     - :doc:`second_make_signoff`
   * - tree trials, second series, on the placement of e475519 (last row: the tree as committed)
     - 1344a19
     - clock tree, no repair
     - -0.061
     - -7.800
     - -0.038
     -
     -
     -
     - :doc:`tree_trials`
   * - third make signoff, new tree (stopped while it wrote the views)
     - 23d4f27
     - ECO, GDS
     - -0.020
     - -0.488
     - -0.011
     - 0
     - 0
     - 10,854
     - :doc:`third_make_signoff`
   * - estimate correlation on the third run's routed database (global-route estimate against extraction, before and after the fitted layer values)
     - aa42522
     - global route again on the routed database
     - -0.041
     -
     - 0.013
     -
     -
     -
     - :doc:`estimate_correlation`
   * - incremental ECO, one round, on the third run's routed database
     - b62abd7
     - ECO
     - 0.010
     - 0.000
     - 0.007
     -
     - 0
     -
     - :doc:`incremental_eco`
   * - scan order by clock branch, tree and repair on the placement of the third run (control against reordered)
     - 1120eb3
     - repair
     - 0.003
     -
     - 0.009
     -
     -
     - 13,073
     - :doc:`scan_order`
   * - fourth make signoff, clean clone (stopped in its second ECO round; signoff's timing on the first round's database)
     - b62abd7
     - ECO, one round
     - 0.013
     - 0.000
     - -0.018
     - 0
     - 0
     - 13,711
     - :doc:`fourth_make_signoff`
   * - fifth make signoff, clean clone, scan order by clock branch (stopped in its whole signoff run; signoff's timing and layout groups run on its final database)
     - 56b31bc
     - ECO, two rounds, GDS
     - 0.046
     - 0.000
     - -0.005
     - 0
     - 6 (W.3, signoff's drc)
     - 13,537
     - :doc:`fifth_make_signoff`
   * - trunk at minimum width, first ECO round on the fifth run's final database
     - 19f35d3
     - ECO, one round
     - 0.045
     - 0.000
     - 0.006
     -
     - 0 (router)
     -
     - :doc:`trunk_width`
   * - sixth make signoff, clean clone of 1f01288 to routing, then of bdbc4c7 with that build folder from the ECO on; whole signoff run and own checks
     - bdbc4c7
     - signoff
     - 0.048
     - 0.000
     - 0.010
     - 0
     - 0
     - 13,552
     - :doc:`sixth_make_signoff`
   * - synthesis trials of the prefilter lanes and the sort, four full syntheses to the floorplan
     - 4137768
     - floorplan
     -
     -
     -
     -
     -
     -
     - :doc:`prefilter_lanes`
   * - seventh make signoff, release 1.0: commit 4137768 to the views, then a clean clone of c072671 with that build folder; whole signoff run, own checks and ``--release``
     - c072671
     - signoff
     - 0.031
     - 0.000
     - 0.009
     - 0
     - 0
     - 13,490
     - :doc:`seventh_make_signoff`
   * - eighth make signoff, release 1.0: clean clone of 1453ea5 from an empty build folder to the views and a signoff call that failed only ``rebuilt``, then a clean clone of 9f2c24b (the new Liberty models) with that build folder; whole signoff run, own checks and ``--release``
     - 9f2c24b
     - signoff
     - 0.031
     - 0.000
     - 0.008
     - 0
     - 0
     - 13,490
     - :doc:`eighth_make_signoff`
   * - idle gate in the trunk, trial on release 1.0's placement edited to carry the gate
     - 2d73509
     - clock tree, no repair
     - -0.039
     - -4.620
     - -0.070
     -
     -
     -
     - :doc:`idle_gate_tree`
   * - threshold voltages by slack and repair with SLVT kept out first, on release 1.0's tree
     - 61be467
     - repair
     - 0.001
     - 0.000
     - 0.010
     -
     -
     -
     - :doc:`threshold_plan`
   * - leakage recovery on release 1.0's final routed database
     - d1b1083
     - routed, recovery only
     - -0.008
     - -0.008
     - 0.008
     -
     -
     -
     - :doc:`threshold_plan`
   * - ninth make signoff: idle gate, LVT-first repair and leakage recovery; clean clone brought forward from 2d73509 to 8ca4966 by content; signoff FAIL on gatesim (one power-up seed), one clock-pin slew at TT and rebuilt (then passed)
     - 8ca4966
     - signoff
     - 0.011
     - 0.000
     - 0.014
     - 0
     - 0
     - 10,623
     - :doc:`ninth_make_signoff`
   * - clock tree trial of the always-on tap buffer and the far-register leaf buffer, on the ninth run's placement
     - e2dcd15
     - clock tree, no repair
     - -0.067
     - -3.812
     - -0.050
     -
     -
     -
     - :doc:`ninth_make_signoff`
   * - testbench from random power-up states, RTL seeds 1 to 3,000 and the ninth run's final netlist, seeds 1 to 300
     - 44fb675
     - simulation
     -
     -
     -
     -
     -
     -
     - :doc:`power_up_state`
   * - tenth make signoff, first attempt on e2dcd15; machine replaced after the signoff call, build and logs lost
     - e2dcd15
     - signoff
     - 0.046
     -
     - 0.011
     - 0
     - 0
     -
     - :doc:`tenth_make_signoff`
   * - tenth make signoff: smaller cells, always-on tap buffer, far-register leaf buffer; clean clone of 0d10425; signoff FAIL on one port buffer's slew, the gate-level pending row (then removed) and rebuilt (then passed)
     - 0d10425
     - signoff
     - 0.010
     - 0.000
     - 0.005
     - 0
     - 0
     - 10,358
     - :doc:`tenth_make_signoff`
   * - leakage recovery with the slew bound and untimed cells kept, on the tenth run's routed database, before the ECO route
     - 665cdcc
     - ECO placement
     - 0.006
     -
     - 0.011
     -
     -
     -
     - :doc:`tenth_make_signoff`
   * - eleventh make signoff: leakage recovery with the slew bound; clean clone of cb3ecd5 on a new machine; signoff FAIL on ``rebuilt`` only, which passed once the run's Liberty models were committed (a0e5089)
     - cb3ecd5
     - signoff
     - 0.011
     - 0.000
     - 0.005
     - 0
     - 0
     - 10,358
     - :doc:`eleventh_make_signoff`
   * - twelfth make signoff, release 1.1: clean clone of a0e5089 from an empty build folder, lock check in force; SIGNOFF PASS (29 passed), own checks and their damaged inputs, then SIGNOFF PASS with ``--release`` (30 passed)
     - a0e5089
     - signoff
     - 0.011
     - 0.000
     - 0.005
     - 0
     - 0
     - 10,358
     - :doc:`twelfth_make_signoff`
   * - spare clusters on release 1.1's placement inputs: four short runs of the global, placement and clock tree stages, each stopped on one fault
     - add3e89
     - clock tree
     -
     -
     -
     -
     -
     -
     - :doc:`spare_cells`
   * - clock nets held as special nets in an ECO route on release 1.1's final database, three trials
     - 0632602
     - ECO detailed route
     -
     -
     -
     -
     - 224
     -
     - :doc:`eco_clock_hold`
   * - release 1.2 layout in the working build: spares and 16 ps margins, second ECO round from placement estimates; signoff passed but ``record``, then SIGNOFF PASS with ``--record`` (29 passed); every own check passed; not the clean run
     - 19e37f8
     - signoff
     - 0.016
     - 0.000
     - 0.017
     - 0
     - 0
     - 10,625
     - :doc:`spare_layout`
   * - ECO drill, STATUS bit 4 on ten spare gates and a spare flop, on release 1.2's final database in the working build; first mapping +4.1 ps of setup, second SIGNOFF PASS under ``chinquapin_eco.toml`` (29 passed) with no cell changed
     - f4007d8
     - signoff
     - 0.016
     - 0.000
     - 0.017
     - 0
     - 0
     - 10,625
     - :doc:`drill`
   * - thirteenth make signoff, release 1.2: clean clone of a5154a4 from an empty build folder; SIGNOFF PASS (29 passed) and every own check, stopped on the SLVT share's damaged input; again at 72e4d2e with no stage rebuilt, every damaged input failing as expected; then SIGNOFF PASS with ``--release`` (30 passed)
     - a5154a4
     - signoff
     - 0.016
     - 0.000
     - 0.017
     - 0
     - 0
     - 10,625
     - :doc:`thirteenth_make_signoff`
   * - ECO drill in the thirteenth run's clone, clock nets also compared by wire encoding; SIGNOFF PASS under ``chinquapin_eco.toml`` (29 passed) with no cell changed, own checks on its database
     - 72e4d2e
     - signoff
     - 0.016
     - 0.000
     - 0.017
     - 0
     - 0
     - 10,625
     - :doc:`drill`
   * - fourteenth make signoff, release 1.3 (core reset's port lead): clean clone of f15c4b3 from an empty build folder to GDS and views; ``make signoff`` at 76f44f0 passed signoff (29 passed) but stopped on the operand isolation check's flop name; at 9f4b537 with no stage rebuilt SIGNOFF PASS (29 passed), every own check and every damaged input failing as expected; then SIGNOFF PASS with ``--release``
     - f15c4b3
     - signoff
     - 0.017
     - 0.000
     - 0.017
     - 0
     - 0
     - 10,615
     - :doc:`fourteenth_make_signoff`
   * - fifteenth layout: idle gate and list unit's gate opened by the core's port reset, which mends the power-up case of ``m_axis_tvalid``; signoff's slack and goals checks only: setup +7.4 ps against the 10 ps goal, not released
     - f15c4b3 with two gate resets changed
     - final database
     - 0.007
     - 0.000
     - 0.017
     - 0
     - 0
     -
     - :doc:`fifteenth_make_signoff`
   * - third ECO round trial on the fifteenth layout's second-round database, by hand with the flow's ECO script: one flavour swap, setup +7.1 to +17.0 ps
     - f15c4b3 with two gate resets changed
     - ECO round
     - 0.017
     - 0.000
     - 0.017
     - 0
     - 0
     -
     - :doc:`sixteenth_make_signoff`
   * - sixteenth make signoff, release 1.4 (gates opened by the port reset, third ECO round): clean clone of b18db19 routed, moved on to 459d12f for the ECO rounds, views at e653f5b; ``make signoff`` with no stage rebuilt: SIGNOFF PASS (29 passed), every own check and every damaged input failing as expected; then SIGNOFF PASS with ``--release`` (30 passed)
     - b18db19
     - signoff
     - 0.018
     - 0.000
     - 0.017
     - 0
     - 0
     - 10,610
     - :doc:`sixteenth_make_signoff`
