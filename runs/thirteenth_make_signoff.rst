Thirteenth make signoff: release 1.2
=====================================

The thirteenth run builds release 1.2 from a clean clone of commit a5154a4
with an empty build folder and the locked files beside it. ``make signoff
THREADS=12`` ran on this machine alone. Synthesis was done after 2 minutes,
the clock tree after 10, detailed routing after 1 hour 4 minutes, the two ECO
rounds after 1 hour 46, and the final database after 1 hour 48. The signoff
call ran from 1 hour 52 to 2 hours 2 minutes, and the whole call stopped
after 2 hours 15 on a damaged input (see below).

The flow's own timing reports equal those of the working build
(:doc:`spare_layout`) stage for stage, including the first ECO round's stop
on pins without access points and its second attempt::

    global route, repaired at slow: setup 24.6 ps, hold 30.7 ps
    routed at fast: setup 356.4 ps, hold 12.8 ps
    routed at slow: setup 14.6 ps, hold 46.6 ps
    routed at fast: setup 332.5 ps, hold 17.5 ps

The views came out byte for byte equal to the ones committed in ``views/``,
and the signoff call passed every check::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  rtl          7 of 7 items passed, 629 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS chinquapin: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its 18 recorded figures in ``runs/signoff.csv`` are the working build's to
the last digit (setup +0.016217 ns at SS, hold +0.017498 ns, 386,927 um of
wire, 32.398 mW, 66,731 synthesized cells). ``make own`` then passed every
check with the working build's figures: starting utilization 54.45%, 55
spare clusters as created, SLVT 4.7%, insertion 328.8 ps and skew 70.5 ps,
idle 10.5% and quarter load 23.7% of full load at SS (estimates), 99.3% of
flops gated, and the view constraints within 0.000 ps of signoff.

Damaged inputs
--------------

``make own-damaged`` stopped at the fourth damaged input::

    start_utilization failed its damaged input with exit status 1 and every expected line
    start_utilization_spares failed its damaged input with exit status 1 and every expected line
    spare_cells failed its damaged input with exit status 1 and every expected line
    [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_1_0_inv_0

The SLVT share's damage script swaps every RVT cell to SLVT, and the spares,
which are RVT and ``dont_touch``, refuse the swap. It now leaves
``dont_touch`` cells as they are, as repair does, and the check fails on its
damaged input at 78.8% SLVT (commit 72e4d2e). The damaged inputs after it
had not run on a release 1.2 build before.

``make signoff THREADS=12`` then ran again in the same clone at commit
72e4d2e. It rebuilt no stage, since no stage's inputs had changed, and took
24 minutes: the signoff call gave SIGNOFF PASS with 29 checks passed and the
same recorded figures, ``make own`` passed every check, and ``make
own-damaged`` saw each of its eleven checks fail its damaged input with every
expected line.

Release and drill
-----------------

``signoff run signoff/chinquapin.toml --release`` ran in the same clone on
the same build, at three jobs beside the drill::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chinquapin: 30 passed; not applicable: frozen, antenna, levels, faults

``make drill THREADS=12`` ran in the same clone at commit 72e4d2e, whose ECO
stage also compares each clock net's wire encoding (commit e671a81). It took
46 minutes. The stage gave the working build's lines::

    eco route: 20 nets to route
    eco route: 0 drc markers after detailed route
    eco route: 1440 clock nets keep the release's wiring, 71797 shapes and 443272 words of wire encoding
    after the eco at slow: setup 15.9 ps, hold 46.2 ps
    after the eco at fast: setup 332.4 ps, hold 17.5 ps

and its views equal those committed in ``eco/drill/views/``. Signoff under
``signoff/chinquapin_eco.toml`` in the patched copy gave::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 572 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS chinquapin_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

with cells added, removed, resized and moved all 0, 21 nets rerouted, setup
+16.2 ps at SS and hold +17.5 ps at FF, and the same 18 figures as the
``chinquapin_eco`` rows of ``runs/signoff.csv``. ``lock`` is not applicable
there because the copy has no locked files beside it. The own checks on the
drill's database then passed, with the release's figures and
``spare_cells`` reading masters, ``dont_touch`` and placement as released.

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates, as are the timing figures of paths through the SRAMs.
