Twelfth make signoff: release 1.1
=================================

The twelfth run builds commit a0e5089, which adds the eleventh run's Liberty
models to that run's design. ``make signoff THREADS=12`` ran in a clean clone
with an empty build folder, this time with signoff's ``lock`` check in force, on the same
machine as the eleventh run and partly at the same time. It took 2 hours 35
minutes: detailed routing was done after 1 hour 10 minutes, the signoff call
after about 2 hours 15, and the own checks and their damaged inputs at the
end.

Every stage figure equals the eleventh run's, from the floorplan to the second
ECO round, including the first ECO route's stop on a pin without an access
point and its second attempt. The signoff call passed every check::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 161 s
  PASS  clocks       16 of 16 items passed, 440 s
  PASS  gatesim      24 of 24 items passed, 471 s
  PASS  mutants      2 of 2 items passed, 550 s
  PASS  rtl          7 of 7 items passed, 696 s
  SIGNOFF PASS chinquapin: 29 passed; not applicable: frozen, antenna, levels, faults, record

It recorded the same 18 figures in ``runs/signoff.csv`` as the eleventh run
(setup +0.011339 ns at SS, hold +0.00484 ns, 384,565 um of wire, 31.831 mW).
``make own`` passed every check with the eleventh run's figures (SLVT 5.2%,
insertion 328.3 ps, skew 66.2 ps, idle 10.9% and quarter load 24.0% of full
load at SS, estimate, 99.3% of flops gated), and ``make own-damaged`` saw
each of its nine checks fail its damaged input with every expected line.

``signoff run --release`` then ran in the same clone on the same build and
with the recorded figures::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS chinquapin: 30 passed; not applicable: frozen, antenna, levels, faults

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates, as are the timing figures of paths through the SRAMs.
