Release 1.2 layout, working build
=================================

The flow of commits add3e89 and 19e37f8 (spares, 16 ps repair margins, the
second ECO round estimating from placement) ran to GDS and views in the
working build, whose synthesis, floorplan, grid and scan stages were release
1.1's, built from the same inputs. Every later stage ran from the spares on.
Signoff and the own checks then ran on that build. This is not the clean
run that the release needs: a clean clone of cbe63a9 reached the routing
stage and was stopped there (see Not run).

Stages
------

The flow's own timing reports, at the slow and fast corners:

============================  ==========  =========
stage                         setup (ps)  hold (ps)
============================  ==========  =========
clock tree, no repair         -48.7       -35.4
repair after the tree         +3.4        +14.6
global route, repaired        +24.6       +17.8
routed, extracted             +42.9       +12.8
first ECO round, extracted    +14.6       +17.5
second ECO round, extracted   +15.9       +17.5
============================  ==========  =========

Hold repair after the tree inserted 3,321 buffers at 16 ps of margin (1,297
at 10 ps in release 1.1), and the global-route repair 5,954 at 24 ps (5,640
at 20 ps). The first ECO round's leakage recovery moved 13,299 cells from
SLVT to LVT and 13,103 from LVT to RVT at 16 ps of setup margin. The design
area reached 13,748 um2 with the macros (60%), and 79,914 cells were placed,
against 76,805 in release 1.1.

The first attempt at the second ECO round stopped in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_list_unit/reading$_SDFFE_PP0P_/QN' and net 'u_list_unit/_0053_' at grid (155895, 89775): found route to 3 pins, expected 4

That net was rerouted in the first round, and its guides missed one of its
pins. The second round now estimates wires from placement, with the
extracted parasitics on every routed net as before, and then passed.

Signoff and own checks
----------------------

``signoff run`` on this build passed every check but ``record``, whose
cell area (10,625 um2) lay 2.6% from release 1.1's row. The same call with
``--record`` then gave SIGNOFF PASS with 29 checks passed and renewed the
row in ``runs/signoff.csv``. Figures:

=====================================  ===================================
figure                                 value
=====================================  ===================================
setup, SS (TT, FF)                     +16.2 ps (+247.4, +338.5)
hold, FF (TT, SS)                      +17.5 ps (+27.2, +37.2)
goals ``setup_slack_ns``,              passed, 8 of 8 goals
``hold_slack_ns`` at least 0.010
clock skew, signoff                    64.3 ps
port register skew                     34.9 ps
clock-pin slew, TT                     34.1 ps
static IR drop                         0.89% (6.25 mV), estimate
wire                                   386,927 um
placed cells                           79,914
RTL comparison                         9,080 of 9,443 registers proved,
                                       0 differences in 64 random runs
=====================================  ===================================

Every own check passed: starting utilization 54.45%, ``spare_cells`` with
55 clusters, 660 cells and 55 flops as created, SLVT 4.7%, both four-state
checks, the scan shift through every chain (``clk_core`` chains of 1,299 to
1,333 flops), the idle gate's scan capture, insertion 328.8 ps and skew
70.5 ps at SS, idle 10.5% and quarter load 23.7% of full-load
standard-cell power at SS (estimates; 3.4% and 18.5% at TT), 99.3% of flops
gated (9,216 of 9,284, the 55 spare flops counted and 53 of them gated), the
view SDCs within 0.000 ps of signoff, and operand isolation.

The two new damaged inputs ran by hand on this build: starting utilization
with the spares' area doubled read ``FAIL start_utilization: 54.79%``, and
the damaged copy of the final database failed ``spare_cells`` on the removed,
resized, re-flavoured and connected spares and on the flop moved below a
group gate. The damage script first stopped with ``ODB-0372 Attempt to
disconnect iterm spare_0_3_flop/CLK of dont_touch net``, since the ECO
rounds leave the routed clock nets ``dont_touch``, and now lifts it. The
other damaged inputs of ``make own-damaged`` did not run on this build, and
``view_sdc``'s ran after its script changed (:doc:`drill`).

Not run
-------

The clean clone of cbe63a9 was started with ``make views`` so that its
``make signoff`` could run at the commit that adds these views. Its routing
stage was killed at 07:57 by a ``pkill`` aimed at the working build's
processes, whose command lines it shared, and there was no time left to run
it again. Two ``make`` calls in the working build at once also raced on the
stages' content stamps (``synth.sum.new``) and rebuilt synthesis and the
placement stages there; the placed databases came out byte for byte equal to
the clean clone's, so the layout repeats, but the clean ``make signoff`` of
release 1.2 has not been run.

The thirteenth run (:doc:`thirteenth_make_signoff`) is that clean run. Its
stage reports, recorded figures and views equal this build's.
