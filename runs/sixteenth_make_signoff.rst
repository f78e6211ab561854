Sixteenth make signoff: release 1.4
===================================

Release 1.3 clears ``m_axis_tvalid`` from the core's port reset, but the
output valid flop sits below the idle gate and the list unit's gate, which
opened on the core reset only. From a power-up state with the flop set and
the list unit's gate enable clear, the flop got no edge before the core reset
opened the gates, so ``m_axis_tvalid`` was still high at the fourth
``clk_core`` edge, at which the core acts on the start-up reset, and a beat
left with ``m_axis_tready`` high. Commit b18db19 connects the port reset to
the reset input of both gates' wrappers, so both open one edge ahead of the
core reset. The fifteenth layout carried the same change and missed the
10 ps setup goal (:doc:`fifteenth_make_signoff`).

RTL runs
--------

The directed test ``power_up_valid`` deposits the power-up state before the
first edge and fails on the RTL of b623f52 and on its damage patch, with::

    ERROR 4.116 ns: synchronizer: m_axis_tvalid 1 at clk_core edge 4 after power-up, at which the core acts on its reset, beat left

and passes on b18db19 (``tests/directed/README.rst``). ``make power-up`` on
b18db19 failed 6 of 300 seeds, all on the fabric side as in
:doc:`power_up_state` (seeds 35, 135, 152, 162, 287 and 296), and seeds 183
and 251 passed. ``make regression`` gave 2,770 cycles a burst at one engine
and 1,406 at three.

The third ECO round
-------------------

In the fifteenth layout the second ECO round's repair read +16.7 ps on the
feedback path of engine 1, and the routed result came out at +7.1 ps. The
repair had sized up two cells on that path, one of them moved in
legalization, and their nets were estimated from placement until the router
gave them longer routes. A third round on that database, run by hand with
the flow's ECO script at 12 threads, found one endpoint under its 16 ps
margin on the new extraction, swapped one cell's flavour, which keeps every
wire, and gave::

    routed at slow: setup 7.1 ps, hold 43.4 ps
    after the eco3 at slow: setup 17.0 ps, hold 43.4 ps
    after the eco3 at fast: setup 326.1 ps, hold 16.5 ps

The flow now has that third round (commit 4eff047). It runs the same script
as the second and estimates from placement, and a round with nothing to
repair changes no wire.

Layout
------

A clean clone of b18db19 with an empty build folder ran ``make route
THREADS=12``. While it routed, the clone was moved on to 459d12f, which adds
the third round and changes no input of the stages up to routing, and it then
ran ``make gds views THREADS=12``. The two took 2 hours 15 minutes together: detailed routing was done after 1 hour 17
minutes, the three ECO rounds after 1 hour 46, 1 hour 57 and 2 hours 8, and
the views after 2 hours 15. The flow's timing lines::

    global route, repaired at slow: setup 22.5 ps, hold 30.2 ps
    routed at slow: setup 54.1 ps, hold 7.6 ps
    after the eco at slow: setup 8.7 ps, hold 43.7 ps
    after the eco2 at slow: setup 9.2 ps, hold 43.7 ps
    after the eco3 at slow: setup 17.5 ps, hold 43.7 ps
    after the eco3 at fast: setup 324.9 ps, hold 17.3 ps

The first round stopped once on three pins without an access point
(DRT-1231) and its second attempt routed every net again with 0 markers. The
second round again sized up a cell on engine 1's feedback path and came out
at +9.2 ps against the +16.1 ps of its estimate, and the third round mended
it with one flavour swap. The new views were committed (commit e653f5b). The
LEF came out equal to release 1.3's.

Signoff and own checks
----------------------

``make signoff THREADS=12`` in the same clone at e653f5b rebuilt no layout
stage and gave::

    PASS  slack        36 of 36 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 784 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS chinquapin: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed, and each of the eleven own checks failed its damaged
input with every expected line. The RTL comparison proved 9,093 of 9,445
registers' next states and found no difference in 64 random runs of 20,000
cycles. ``signoff run signoff/chinquapin.toml --release`` in the same clone
then gave SIGNOFF PASS with 30 checks passed, ``record`` 20 of 20
against the row that ``--record`` had renewed in ``runs/signoff.csv``.

================================  ==============  ==============
figure                            release 1.4     release 1.3
================================  ==============  ==============
setup at SS                       +17.7 ps        +17.3 ps
hold at FF                        +17.3 ps        +17.3 ps
wire length                       385,686 um      387,035 um
placed cells                      79,763          79,833
synthesized cells                 66,328          66,367
starting utilization              54.30%          54.30%
SLVT share                        5.1%            5.4%
insertion, own check              328.3 ps        326.5 ps
skew, own check                   68.9 ps         56.2 ps
skew, signoff                     62.9 ps         51.7 ps
port register skew                32.2 ps         33.1 ps
idle, SS (estimate)               11.1%           11.0%
quarter load, SS (estimate)       24.1%           24.0%
gated flops                       99.3%           99.3%
static IR drop (estimate)         0.89%           0.89%
================================  ==============  ==============

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates, as are the timing figures of paths through the SRAMs. The
skew grew by 12.7 ps in the own check and stays under the limit of 80 ps but
over the specification's target of 60 ps, as release 1.2's 70.5 ps did. Its
cause was not looked into.

Not run
-------

The drill and the ECO stage were not run on this database. The drill's
edits name nets of release 1.2's synthesized netlist, so it stays a release
1.2 drill, run in a clone of 72e4d2e.
