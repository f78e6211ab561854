Fourteenth make signoff: release 1.3
=====================================

Release 1.3 clears ``s_axis_tready`` and ``m_axis_tvalid`` one ``clk_core``
edge ahead of the core's reset (commit f15c4b3). Before it, the core domain
acted on its reset at the third edge after ``rst_core_n`` fell while both
port registers still showed the level registered at the second, so a sample
beat offered then was taken and cleared with the input FIFO in the same edge,
and a held LLR beat left as the list unit was reset. The core domain now
takes its reset from a third register behind the synchronizer, and the two
port registers are cleared from the second stage. The directed test
``reset_ports`` fails on the earlier RTL at edge 3 of every case and passes
on f15c4b3 (``tests/directed/README.rst``).

Layout
------

A clean clone of f15c4b3 with an empty build folder and the locked files
beside it ran ``make gds views THREADS=12`` on this machine, beside the
project's CI run on three cores. Synthesis was done after 3 minutes, the
clock tree after 11, detailed routing after 1 hour 10 minutes, the two ECO
rounds after 1 hour 44 and 1 hour 55, the final database after 1 hour 57 and
the views after 2 hours 1 minute. The flow's timing lines::

    global route, repaired at slow: setup 14.0 ps, hold 25.7 ps
    routed at slow: setup 45.1 ps, hold 15.2 ps
    routed at fast: setup 341.5 ps, hold 12.3 ps
    after the eco at slow: setup 11.0 ps, hold 38.9 ps
    after the eco2 at slow: setup 16.3 ps, hold 38.9 ps
    after the eco2 at fast: setup 326.4 ps, hold 17.3 ps

As in release 1.2, the first ECO round stopped on a pin without an access
point (DRT-1231, a scan enable pin in the prefilter) and its second attempt
routed every net again, with 0 markers, which took setup from 45.1 to 11.0
ps. The second round repaired it to 16.3 ps. The new views were committed
(commit 76f44f0). The LEF came out equal to release 1.2's.

Signoff and own checks
----------------------

``make signoff THREADS=12`` in the same clone at 76f44f0 rebuilt no layout
stage and gave SIGNOFF PASS with 29 checks passed. ``make own`` then failed
one check::

    FAIL operand_isolation/netlist/idle: build/flow/own/activity/idle.vcd has no u_control.u_core_reset_sync.stage3

Synthesis names the third stage's flop after the ``settled`` level that it
drives, and the check had looked it up as ``stage3``, which only the RTL dump
holds. It now looks up ``settled``, which both dumps hold (commit 9f4b537).
The four-state check had been mended before the run (commit b219fb4). It
sampled the core's outputs from the third edge of the start-up
reset, where ``m_axis_tlast``, cleared by the core reset, is now still
unknown, and samples them from the fourth, the first at which the core acts
on the reset.

``make signoff THREADS=12`` again at 9f4b537 rebuilt no stage and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 441 s
    PASS  rtl          7 of 7 items passed, 638 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS chinquapin: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed, and each of the eleven own checks failed its damaged
input with every expected line. The RTL comparison proved 9,075 of 9,443
registers' next states in this call and 9,278 in the first one on the same
build (the count varies between calls), and found no difference in 64
random runs of 20,000 cycles in either. ``signoff run signoff/chinquapin.toml
--release`` in the same clone then gave SIGNOFF PASS with 30 checks passed,
``record`` 20 of 20 against the row that ``--record`` had renewed in
``runs/signoff.csv``.

================================  ==============  ==============
figure                            release 1.3     release 1.2
================================  ==============  ==============
setup at SS                       +17.3 ps        +16.2 ps
hold at FF                        +17.3 ps        +17.5 ps
wire length                       387,035 um      386,927 um
placed cells                      79,833          79,914
synthesized cells                 66,367          66,731
starting utilization              54.30%          54.45%
SLVT share                        5.4%            4.7%
insertion, own check              326.5 ps        328.8 ps
skew, own check                   56.2 ps         70.5 ps
port register skew                33.1 ps         34.9 ps
idle, SS (estimate)               11.0%           10.5%
quarter load, SS (estimate)       24.0%           23.7%
gated flops                       99.3%           99.3%
static IR drop (estimate)         0.89%           0.89%
================================  ==============  ==============

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates, as are the timing figures of paths through the SRAMs.

Power-up states
---------------

``make power-up`` on the RTL of f15c4b3 ran test ``random`` from 300 random
power-up seeds, outside signoff, and 8 of them failed. Six failed on the
fabric side as in release 1.2 (``runs/power_up_state.rst``). Seeds 183 and
251 failed in a new way::

    ERROR 3.528 ns: m_axis_tvalid high while the core is in reset

The output valid flop sits behind the idle gate and the list unit's gate,
whose enables open on the core reset. From a power-up state with the flop set
and both enables clear, the port reset clears it at no edge before the core
reset opens the gates, so ``m_axis_tvalid`` is still high at the fourth
edge, at which the core acts on the reset. A running core never reaches that
state, since a valid beat holds both enables. Signoff's gate-level runs from
three random seeds and the all-ones start passed.

Not run
-------

The drill was not run on this database. Its edits name nets of release
1.2's synthesized netlist, and the same names belong to other nets here
(``_1219_``, release 1.2's next state of STATUS response bit 4, feeds bit 5),
so it stays a release 1.2 drill, run in a clone of 72e4d2e.
