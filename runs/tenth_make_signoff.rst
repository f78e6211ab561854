Tenth make signoff: the smaller cells and the clock tree guards
================================================================

The tenth run builds commit 0d10425, which adds three changes to the ninth
run's design: the cell area cut of commit 3480774 (starting utilization
54.10%), the always-on tap buffer and far-register leaf buffer of commit
e2dcd15, and nothing else that reaches the layout. It ran twice.

The first attempt ran ``make signoff THREADS=12`` in a clean clone of commit
e2dcd15 (layout stages pinned at 12 threads). It reached the signoff call,
and its machine was replaced before the results were recorded, so its build
folder and logs are gone. The figures below were read from its make log while
it ran, and nothing else of it was kept::

  outline: starting utilization 54.10%
  clk_core at slow: insertion 368 ps, skew 49 ps (clock tree stage, placement estimate)
  repaired at slow: setup 2.1 ps, hold 16.1 ps; at fast: hold 8.3 ps
  routed at slow: setup 45.6 ps, hold 16.9 ps; at fast: hold 10.9 ps; 0 DRC
  leakage recovery: 13045 cells from SL to L, 13486 from L to R
  signoff: electrical 11 of 13 items, clocks 16 of 17, gatesim 24 of 25,
           rebuilt failed (views of the ninth run), every other check passed

Which items of ``electrical`` and ``clocks`` failed was not read before the
machine went. The second attempt builds the same layout inputs from commit
0d10425 (the commits between change only documents), in a clean clone with
an empty build folder, to find them.

Second attempt
--------------

Floorplan to the repair stage took 22 minutes. The stage logs::

  outline: cells 9269.0 um2, macros 3032.9 um2, core 184.68 x 123.12 um, starting utilization 54.10%
  always-on branch: 29 loads, 20 of them free registers, tap buffer at (34.3, 111.0) um
  always-on branch: latest of 11 groups at 241.9 ps, 6 buffers at the pin
  clk_core at slow: insertion 368 ps, skew 49 ps over 9141 registers
  clk_fabric at slow: insertion 337 ps, skew 57 ps over 95 registers
  clk_core at slow: always-on mean 351.2 ps over 311 registers, gated mean 347.8 ps over 8830 registers
  repaired at slow: setup 2.1 ps, hold 16.1 ps
  repaired at fast: setup 356.4 ps, hold 8.3 ps
  global route at slow: setup -58.9 ps, hold -17.0 ps
  global route at fast: setup 354.3 ps, hold -6.5 ps

The stage figures equal the first attempt's wherever both were read. The
repair stage leaves 85 slew misses at the enable pins of the group gates and
their copies (up to 719 ps against 320 ps), since the copies are made in the
clock tree stage and the enable nets are buffered only by the route stage's
``repair_design``.
The route stage ended with setup +45.6 ps and hold +16.9 ps at slow, hold
+10.9 ps at fast, and no DRC violation, as in the first attempt.

Signoff's ``clocks`` and ``electrical`` checks were run on the route stage's
database in a scratch copy of the project (``signoff run --only
clocks,electrical``, its final database linked to ``route.odb``)::

  PASS  electrical   13 of 13 items passed, 335 s
  FAIL  clocks       16 of 17 items passed, 1082 s
        fail pending/slew/*: nothing fails under the pending row chinquapin:clocks:slew/*: remove the row
  figures: clock_latency_ns=0.26546 clock_skew_ns=0.060076 port_skew_ns=0.035039 clock_slew_ps=31.91

The worst clock-pin slew at TT fell from 62.0 ps in the ninth run to 31.9 ps,
so the far-register leaf buffer closed that item, and its row left
``signoff/pending``. The only failing item of ``clocks`` in the first attempt
was most likely this same row, which the first attempt still carried. Its two
``electrical`` misses do not appear on the routed database, so they come from
the ECO rounds or the finish stage.

ECO rounds
----------

The first ECO round moved 13,045 cells from SLVT to LVT and 13,486 from LVT
to RVT, and routed again in 60 minutes (its first detailed route stopped on a
pin without an access point and was started again). Signoff's
``electrical`` check on its database (``signoff run --only electrical`` in
the scratch copy) found the two misses of the first attempt::

  FAIL  electrical   11 of 13 items passed, 391 s
        fail slew/func/SS: 1 pins over; worst _6393_/Y 0.3387 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst _6393_/Y 0.3387 ns (at most 0.32)

``_6393_`` is the port buffer of ``ahb_hrdata[17]``, a read-data bit that is
always 0, whose input is a tie cell. It lies on no timed path, so its output
slack is unbounded and the leakage recovery moved it to RVT, which cannot
drive the wire to the pin within 320 ps. The second round's
``repair_design`` reported the pin at the start and found six slew misses,
and the first attempt shows that the pin stayed over. The flow was read on
the same database in a separate session (flow's extraction, both corners):
four cells lie over 288 ps, 90% of the limit, all of them RVT after the
recovery (``_6393_`` at 338.7 ps, three others from 305 to 310 ps).

The recovery now also sends back every cell whose output slew rises over
288 ps, the margin that ``repair_design`` keeps (commit a4f7c60). This
run keeps the ECO scripts it started with, so the fix is first seen in the
next run, and this run's signoff is expected to fail ``electrical`` on the
one pin.
