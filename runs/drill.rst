ECO drill on release 1.2
========================

The drill adds STATUS bit 4, a sticky flag of a dropped malformed burst, as
a metal-only ECO on release 1.2's final database in the working build
(:doc:`spare_layout`), with ``eco/drill/edits.tcl`` of commit f4007d8. Its
patches, mapping and bench are described in ``eco/drill/README.rst``. The
stage and the signoff run were the Makefile's ``eco-views`` and
``eco-signoff`` recipes, run by hand in that build, because two ``make``
calls there had disturbed the stages' dates.

First mapping
-------------

The first mapping rebuilt the core reset from the reset synchronizer's
second stage and the test-mode bypass with three more spare gates. Its route
was clean, but the extraction read::

    after the eco at slow: setup 4.1 ps, hold 31.6 ps

against +15.9 ps before the ECO. The worst path ran from that second stage
through the reset tree to a list-unit clock gate's enable, and the new load
on the stage's QN net (3.0 fF, 75 ps) took 12 ps of it. The reset tree has
leaves with hundreds of picoseconds of slack, and one of them (``_1708_``,
480 ps) ends a micron from cluster 3,5, so the second mapping takes the reset
there and leaves the other three gates on their tie.

Result
------

The stage edited 33 pins, made 10 nets, removed the wires of 10 and routed
20 nets again::

    eco route: 20 nets to route
    eco route: 0 drc markers after detailed route
    eco route: 1440 clock nets keep the release's wiring, 71797 shapes
    after the eco at slow: setup 15.9 ps, hold 46.2 ps
    after the eco at fast: setup 332.4 ps, hold 17.5 ps

``signoff run signoff/chinquapin_eco.toml`` in the patched copy gave
SIGNOFF PASS with 29 checks passed, ``lock`` not applicable since the copy
has no locked files beside it, and ``record`` not applicable since the
configuration had no row yet (its figures were written then).

====================================  ==============  ==============
figure                                drill           release 1.2
====================================  ==============  ==============
cells added, removed, resized, moved  0, 0, 0, 0
nets rerouted (signoff)               21
``frozen`` items                      0 changes each
setup, SS                             +16.2 ps        +16.2 ps
hold, FF                              +17.5 ps        +17.5 ps
equivalence, registers                9,373 of 9,373
RTL comparison, registers             9,081 of 9,443  9,080 of 9,443
gate simulation                       24 of 24 runs   24 of 24 runs
goals                                 12 of 12        8 of 8
``rebuilt``                           5 of 5
wire                                  387,016 um      386,927 um
====================================  ==============  ==============

The ``frozen`` items are base layers, ports, pins, outline and clock tree,
equivalence is against the patched RTL's netlist, and the RTL comparison
found no difference in 64 random runs. The gate simulations run the patched testbench on the drill's netlist, so
the spare flop is set by a malformed burst and cleared by the core reset
there.

The own checks then ran on the drill's database, with ``spare_cells`` in its
ECO mode against the release's final database. All passed but one on the
first run: starting utilization 54.45%, ``spare_cells`` with masters,
``dont_touch`` and placement as released, SLVT 4.7%, both four-state checks,
the scan shift through every chain, insertion 328.8 ps and skew 70.5 ps,
idle 10.5% and quarter load 23.7% of full load at SS (estimates), the gated
flops and operand isolation. ``view_sdc`` failed with::

    FAIL view_sdc: /var/cache/chinquapin/s8/build/signoff/chinquapin_eco/report.json times another database than /var/cache/chinquapin/s8/build/eco/drill/final.odb

The script looked up ``build/flow/final.odb`` in signoff's report, which in
the ECO's run is the frozen start. It now finds the database by its path from
the project's root. Run again on the drill's database it passed its four
items (worst hold +17.498 ps at FF in both modes, 0.000 ps from signoff),
and it passed on the release's build and failed on its damaged input as
before.

Damaged input
-------------

``make eco-damaged`` appends ``tests/cases/eco_clock/edits.tcl`` to the
drill's edits, which moves ``spare_9_6_flop`` from its leaf clock net to a
neighbour's, and runs the stage at four threads. It failed as it must::

    eco route: 0 drc markers after detailed route
    eco route: 2 clock nets differ from the release's wiring, first clknet_1_1__leaf_clock_free_28
    eco_clock failed its damaged input with exit status 1 and every expected line

It ran by hand with the target's commands, like the drill.

Clean run
---------

``make drill`` ran again in the clean clone of the thirteenth run
(:doc:`thirteenth_make_signoff`), on that run's final database, with the
stage's wire encoding comparison added. The stage's lines, the drill's views
and its signoff figures equal the ones above, and its signoff run and own
checks passed.

``make eco-damaged`` ran in that clone too, with the encoding comparison,
and failed as it must::

    eco route: 2 clock nets differ from the release's wiring, first clknet_1_1__leaf_clock_free_28, 0 of them in patches or encoding only
    eco_clock failed its damaged input with exit status 1 and every expected line
