Third make signoff
==================

``make signoff THREADS=8`` ran in a clean clone of commit 1344a19, which
changed the clock-tree stage and the clock routing layers
(``runs/tree_trials.rst``). The clone took the synthesis to placement
databases of the second run, whose inputs are the same, so the content
stamps started it at the tree. Before the route and ECO stages started, the
clone was brought to commits 142178e (30 ps of setup and 20 ps of hold margin
in the route stage's repair) and 23d4f27 (the route stage's layers in the
ECO); the stages before them do not read those files. It shared the machine
with the second run's ECO and sign-off, so its stage times are long.

Flow
----

.. code-block:: text

   clock taps: 27 at 8 sites                                               (tree)
   root buffers bypassed behind 218 clock gates
   clk_core at slow: insertion 361 ps, skew 42 ps over 9199 registers      (estimate)
   after the tree at slow: setup -60.6 ps, hold -30.7 ps
   [INFO RSZ-0032] Inserted 2083 hold buffers.                             (repair)
   repaired at slow: setup 1.0 ps, hold 11.1 ps
   [INFO GRT-0018] Total wirelength: 858325 um                             (route, clock nets on M5 to M7)
   global route at slow: setup -63.8 ps, hold -7.8 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 125 hold buffers.
   global route, repaired at slow: setup -17.7 ps, hold 27.4 ps
   route: 0 drc markers after detailed route                               (58 minutes)
   routed at slow: setup -49.6 ps, hold 23.0 ps
   routed at fast: setup 336.7 ps, hold 8.9 ps
   [INFO RSZ-0038] Inserted 563 buffers in 368 nets.                       (eco)
   [INFO RSZ-0032] Inserted 1684 hold buffers.
   eco: 3059 new or resized cells
   [INFO GRT-0018] Total wirelength: 872116 um

The setup repair at global route reached +12.7 ps of its 30 ps margin, and
legalizing it and the incremental global route took that to -17.7 ps. The
detailed route then took it to -49.6 ps, so the margin did not carry
through, while hold came out positive at both corners after the route.

Routed clock insertion
----------------------

The own insertion script ran on the routed database with the route stage's
own extraction, before the ECO, the same way as for the second run:

.. code-block:: text

   clk_core at slow, parasitics extracted, from build/flow/route.spef, over 9199 registers and 7 sram clock pins
   latest 343.2 ps at g_engine[1].u_engine/entry_metric[621]$_DFF_P_/CLK
   earliest 288.8 ps at u_tap_tables/value[1]$_SDFFE_PP0N_/CLK
   PASS clock_insertion: insertion 343.2 ps (at most 350 ps)
   PASS clock_insertion: skew 54.5 ps (at most 80 ps)

=====================================  ===============  ===============
routed, route stage's extraction       second run       third run
=====================================  ===============  ===============
clk_core latest arrival at SS          424.1 ps         343.2 ps
clk_core skew at SS                    98.3 ps          54.5 ps
=====================================  ===============  ===============

The ECO then finished:

.. code-block:: text

   eco: 0 drc markers after detailed route
   Design area 13887 um^2 61% utilization.
   after the eco at slow: setup -20.0 ps, hold 10.8 ps
   after the eco at fast: setup 323.1 ps, hold -10.9 ps

and the own insertion script on the ECO's database and extraction gave:

.. code-block:: text

   latest 356.1 ps at u_prefilter/tie_q[0][0]$_DFF_P_/CLK
   earliest 280.6 ps at u_tap_tables/value[1]$_SDFFE_PP0N_/CLK
   FAIL clock_insertion: insertion 356.1 ps (at most 350 ps)
   PASS clock_insertion: skew 75.5 ps (at most 80 ps)

The ECO rebuilds every wire, the clock nets' too, and that alone took the
latest arrival from 343.2 to 356.1 ps and the skew from 54.5 to 75.5 ps, as
it took setup from +12 ps (repaired) back to -20.0 ps. The run went on
to the final database and the GDS and was stopped while it wrote the
hand-off views, so its sign-off and own checks were not run. The next step for slack, slew and insertion alike is
an ECO that keeps the routed clock nets and the global route's guides and
rebuilds only the wires of the nets that it changes.

Read later from its databases
-----------------------------

The worst setup paths after the ECO all start at
``g_engine[1].u_engine/top_metric[47]`` and end at that engine's
``list_path`` registers, inside engine 1. The tap tables' path into engine
1's feedback sum, the worst in the second run, is no longer among them, so
the tap set was left where it is. The path has about 25 logic stages, and
two causes stand out:

.. code-block:: text

   317.5   clock network delay (propagated)
   28.8 fF, slew 370.3, delay 198.8  top_metric[47]/QN (SDFHx1_ASAP7_75t_L)
   255.4   clock network delay (propagated), capture
   -20.0   slack (VIOLATED)

The launching SDFHx1 drives 28.8 fF, part of it a long scan net, at a slew
above the Liberty limit, and the capture clock arrives 62 ps before the
launch clock. The scan order of ``runs/scan_order.rst`` shortens that net,
and the incremental ECO of ``runs/incremental_eco.rst`` repairs the slew and
keeps it.

Clock-pin slew at TT was read with OpenSTA on the ECO's database and
extraction, with the TT libraries, over the clock pins of all 9,294 edge-
triggered registers. The worst was 40.7 ps
(``u_control.u_ahb_slave.request_data[22]``), against the limit of 60 ps and
the second run's 88 ps, so the tree of commit 1344a19 removed that miss. This
is the project's own reading, not signoff's check, which did not run on this
database.
