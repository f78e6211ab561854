Fifteenth layout: both gates opened by the port reset, setup goal missed
=========================================================================

The fourteenth run's release clears ``m_axis_tvalid`` from the core's port
reset behind the idle gate and the list unit's gate, whose enables open on
the core reset only. From a power-up state with the output valid flop set
and both enables clear, the flop keeps its value up to the fourth
``clk_core`` edge, at which the core acts on the reset, and ``make power-up``
failed seeds 183 and 251 of 300 on it (:doc:`fourteenth_make_signoff`).

The mend tried here connects the core's port reset, in place of the core
reset, to the reset input of the idle gate's wrapper (``u_idle_gate`` in
``chinquapin.sv``) and of the list unit's gate (``u_unit_gate`` in
``chq_list_unit.sv``), so both gates open an edge ahead of the core reset.
On that RTL ``make power-up`` failed 6 of 300 seeds, all on the fabric side
as in :doc:`power_up_state`, and seeds 183 and 251 passed. The bench, the
directed tests, ``make regression``, the mutant check (the same five
survivors) and the four-state check passed.

Layout
------

A clean clone with that RTL and an empty build folder ran ``make gds views
THREADS=12``, beside the fourteenth run's signoff calls and a CI run. It took
2 hours 25 minutes. The flow's timing lines::

    routed at slow: setup 55.0 ps, hold 7.4 ps
    routed at fast: setup 346.9 ps, hold 7.9 ps
    after the eco at slow: setup 8.5 ps, hold 43.4 ps
    after the eco2 at slow: setup 7.1 ps, hold 43.4 ps
    after the eco2 at fast: setup 326.1 ps, hold 16.5 ps

As in the fourteenth run, the first ECO round stopped on a pin without an
access point and routed every net again, which took setup from 55.0 to
8.5 ps. The second round's repair reached +16.7 ps on its estimate, and the
routed result came out at +7.1 ps. Signoff's ``parasitics``, ``slack`` and
``goals`` checks alone (``--only``) then gave::

    setup/func/SS 0.007371 ns (at least 0), g_engine[1].u_engine/feedback_symbol[3]$_DFFE_PP_/QN to g_engine[1].u_engine/feedback[71]$_DFF_P_/D
    fail setup_slack_ns: 0.007371 (at least 0.01)

with hold at +16.5 ps. Every path meets its limit, but the hand-off margin
goal of 10 ps of setup is missed by 2.6 ps on an engine's feedback path,
which the change does not touch. No whole signoff run or own check was run
on this layout, and no further layout was run. The mend is therefore not in
the release, and the power-up case stays a listed weakness.
