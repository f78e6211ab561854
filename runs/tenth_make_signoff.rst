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

Signoff
-------

The second ECO round repaired six slew misses and two setup endpoints, and
left ``_6393_/Y`` over the limit. The views followed, and the signoff call
ended ``SIGNOFF FAIL`` with 25 checks passed::

  FAIL  rebuilt      1 of 5 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _6393_/Y 0.3386 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst _6393_/Y 0.3386 ns (at most 0.32)
  FAIL  gatesim      24 of 25 items passed
        fail pending/final/*: nothing fails under the pending row chinquapin:gatesim:final/*: remove the row
  PASS  clocks       16 of 16 items passed
  figures: ... setup_slack_ns=0.010217 hold_slack_ns=0.004765 wire_length_um=3.8458e+05 power_mw=31.831

``rebuilt`` compared the ninth run's views. With this run's views committed
(aeb9bd3), ``signoff run --only rebuilt`` passed 5 of 5 on the same build.
The final netlist passed the bench from every power-up state that signoff
draws, so the gate-level row left ``signoff/pending``. The cause recorded in
:doc:`power_up_state` still stands on the RTL and is listed in the README.
``signoff/pending`` is now empty, and the one remaining miss is the port
buffer's slew, which the changed recovery removes from the next run.

Own checks
----------

``make own`` ran after the signoff call in the same clone, on signoff's
parasitics. Every check passed::

  PASS start_utilization: 54.10% (53.5 to 54.5%)
  PASS vt_share: SLVT 5.1% of cells (at most 35%)
  PASS xcheck rtl, xcheck final, scan_shift/balance, scan_shift/chains, idle_gate_capture
  PASS clock_insertion: insertion 328.3 ps (at most 350 ps)
  PASS clock_insertion: skew 66.1 ps (at most 80 ps)
  PASS power_ratio/idle: 10.9% of full load at SS (at most 15%), estimate
  PASS power_ratio/quarter: 23.9% of full load at SS (at most 40%), estimate
  PASS gated_flops: 9163 of 9229 flops (99.3%) are clock-gated (at least 90%)
  PASS view_sdc/func/hold, view_sdc/shift/setup, view_sdc/shift/hold: view and signoff 0.000 ps apart

  SS idle leakage by flavour: RVT 0.121 mW (58933 cells)  LVT 0.404 mW (13949 cells)  SLVT 0.394 mW (3930 cells)  total 0.919 mW
  SS idle dynamic power by clock stage: trunk 0.000  taps 0.000  free_tree 0.054  ungated_flops 0.018  gate_pins 0.014  below_gates 0.137  fabric 0.058  logic 0.000  total 0.280 mW
  standard-cell power at SS: idle 1.199 mW (10.9%), quarter load 2.628 mW (23.9%), full load 10.984 mW (estimate)

The operand isolation check then passed on the RTL and the final netlist at
idle, quarter load and the workload (0 toggles over 322 operand bits while
idle), and ``make own-damaged`` ran through, each of its nine checks failing
its damaged input with every expected line. The README's per-clock table was
taken from this run with ``scripts/clock_timing.sh`` in the same clone.

==========================  =================  =================
figure                      ninth run          tenth run
==========================  =================  =================
setup slack, SS             +11.1 ps           +10.2 ps
hold slack, worst corner    +13.9 ps           +4.8 ps (FF)
clock latency (signoff)     275.3 ps           265.6 ps
clock skew (signoff)        61.1 ps            61.0 ps
port register skew          34.2 ps            34.9 ps
clock-pin slew, TT          62.0 ps (over 60)  31.7 ps
insertion (own, SS)         333.3 ps           328.3 ps
static IR drop              0.89%              0.89%
block power, workload       31.85 mW           31.83 mW
idle, SS                    11.8%              10.9%
quarter load, SS            24.5%              23.9%
SLVT share                  5.9%               5.1%
starting utilization        55.02%             54.10%
wire length                 397,920 um         384,579 um
==========================  =================  =================

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates.

Open
----

- the slew of the ``ahb_hrdata[17]`` port buffer after the leakage recovery
  (fixed in the flow at 665cdcc, not yet through a whole run);
- the power-up state that the locked testbench cannot take, seen on the RTL
  sweep (see :doc:`power_up_state`).
