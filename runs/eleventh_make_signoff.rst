Eleventh make signoff: the slew-bounded leakage recovery
=========================================================

The eleventh run builds commit cb3ecd5, whose layout inputs differ from the
tenth run's only in the ECO scripts. The leakage recovery now leaves cells on
no timed path alone and sends back every swapped cell whose output slew rises
over 288 ps (commits a4f7c60 and 665cdcc). ``make signoff THREADS=12`` ran in
a clean clone with an empty build folder, on a new machine of the same kind.
It took 2 hours 40 minutes: the repair stage was done after 11 minutes,
detailed routing after 58, the two ECO rounds after 1 hour 44, the signoff
call after 2 hours 7 and the own checks after 2 hours 26.

Layout
------

Every stage figure up to the routed database equals the tenth run's, so the
pinned thread count gives the same layout on another machine::

  repaired at slow: setup 2.1 ps, hold 16.1 ps
  repaired at fast: setup 356.4 ps, hold 8.3 ps
  global route at slow: setup -58.9 ps, hold -17.0 ps
  routed at slow: setup 45.6 ps, hold 16.9 ps
  routed at fast: setup 368.7 ps, hold 10.9 ps

The first ECO round ran the changed recovery::

  [INFO RSZ-0034] Found 1 slew violations.
  leakage recovery: 13009 cells from SL to L
  leakage recovery: 13334 cells from L to R
  eco: 1 new or resized cells, 15559 cells of another flavour in place

Its first detailed route stopped on a pin without an access point, as in the
tenth run, and the second attempt ended with 0 violations and 384,557 um of
wire. The second round started at setup +4.5 ps at slow, buffered three nets
for slew and resized five cells for setup::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
  final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   10.967 | ...

Signoff
-------

The signoff call failed only ``rebuilt``, which compared the tenth run's
Liberty models (27 and 29 entries differ, port capacitances and the reset
pins' constraints)::

  PASS  electrical   13 of 13 items passed, 260 s
  PASS  clocks       16 of 16 items passed, 520 s
  PASS  gatesim      24 of 24 items passed, 607 s
  FAIL  rebuilt      3 of 5 items passed, 0 s
  figures: ... setup_slack_ns=0.011339 hold_slack_ns=0.00484 wire_length_um=3.8456e+05 power_mw=31.831
  SIGNOFF FAIL chinquapin (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The slew of ``_6393_/Y`` that failed ``electrical`` in the tenth run is gone.
This run's Liberty models were committed (a0e5089), and ``signoff run --only
rebuilt`` on the same build then passed 5 of 5 items.

Own checks
----------

``make own`` ran after the signoff call on its parasitics, and every check
passed::

  PASS start_utilization: 54.10% (53.5 to 54.5%)
  PASS vt_share: SLVT 5.2% of cells (at most 35%)
  PASS xcheck rtl, xcheck final, scan_shift/balance, scan_shift/chains, idle_gate_capture
  PASS clock_insertion: insertion 328.3 ps (at most 350 ps)
  PASS clock_insertion: skew 66.2 ps (at most 80 ps)
  PASS power_ratio/idle: 10.9% of full load at SS (at most 15%), estimate
  PASS power_ratio/quarter: 24.0% of full load at SS (at most 40%), estimate
  PASS gated_flops: 9163 of 9229 flops (99.3%) are clock-gated (at least 90%)
  PASS view_sdc/func/setup, view_sdc/func/hold, view_sdc/shift/setup, view_sdc/shift/hold: 0.000 ps apart
  PASS operand_isolation (RTL and final netlist at idle, quarter load and the workload)

  SS idle leakage by flavour: RVT 0.120 mW (58780 cells)  LVT 0.406 mW (14062 cells)  SLVT 0.396 mW (3963 cells)  total 0.922 mW
  SS idle dynamic power by clock stage: trunk 0.000  taps 0.000  free_tree 0.054  ungated_flops 0.018  gate_pins 0.014  below_gates 0.137  fabric 0.058  logic 0.000  total 0.280 mW
  standard-cell power at SS: idle 1.203 mW (10.9%), quarter load 2.632 mW (24.0%), full load 10.988 mW (estimate)
  standard-cell power at TT: idle 0.461 mW (3.6%), quarter load 2.388 mW (18.5%), full load 12.904 mW (estimate)

``make own-damaged`` followed, and each own check failed its damaged input
with every expected line. ``scripts/clock_timing.sh`` in the same clone gave
the README's per-clock table.

==========================  =================  =================
figure                      tenth run          eleventh run
==========================  =================  =================
setup slack, SS             +10.2 ps           +11.3 ps
hold slack, worst corner    +4.8 ps (FF)       +4.8 ps (FF)
worst slew over the limit   338.6 ps (1 pin)   none
clock latency (signoff)     265.6 ps           265.5 ps
clock skew (signoff)        61.0 ps            61.0 ps
port register skew          34.9 ps            35.0 ps
clock-pin slew, TT          31.7 ps            31.7 ps
insertion (own, SS)         328.3 ps           328.3 ps
static IR drop              0.89%              0.89%
block power, workload       31.83 mW           31.83 mW
idle, SS                    10.9%              10.9%
quarter load, SS            23.9%              24.0%
SLVT share                  5.1%               5.2%
wire length                 384,579 um         384,565 um
cell area                   10,358 um2         10,358 um2
==========================  =================  =================

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates, as are the timing figures of paths through the SRAMs.

Open
----

- the power-up state that the locked testbench cannot take, seen on the RTL
  sweep (see :doc:`power_up_state`);
- the hold margin at FF is 4.8 ps, thinner than release 1.0's 8.4 ps;
- signoff's mutant check passes with five survivors that it notes (19, 21,
  22, 26 and 94), which no test kills yet.
