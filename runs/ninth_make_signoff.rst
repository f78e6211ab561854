Ninth make signoff: the idle gate and the threshold voltage plan
================================================================

The ninth run built the idle-gate design in a clean clone from an empty build
folder, with ``make signoff THREADS=12`` (layout stages pinned at 12 threads).
The clone was brought forward with ``git pull`` while the run went on, each
time before make reached the stage whose inputs the new commit changed: the
stages up to the clock tree ran on commit 2d73509, repair and routing on
61be467, the ECO rounds on 0c28ff5 and the views on 426882c. Every stage's
inputs are equal by content to those of commit 8ca4966, which also carries the
views that this run wrote, so a ``make signoff`` of that commit reuses this
build. Synthesis was taken, equal by content, from an earlier build of the
same RTL. Floorplan to the views took 3 h 54 min, of which the route stage took
2 h 4 min: its global-route repair now runs setup repair twice, the first
pass with SLVT kept out.

Layout
------

The outline is release 1.0's (189.0 x 127.44 um); the input FIFO takes the
starting utilization to 55.02%. The stage logs::

  outline: cells 9476.5 um2, macros 3032.9 um2, core 184.68 x 123.12 um, starting utilization 55.02%
  always-on branch: 29 loads, 20 of them free registers
  clk_core at slow: insertion 381 ps, skew 56 ps over 9445 registers
  clk_core at slow: always-on mean 353.0 ps over 343 registers, gated mean 357.8 ps over 9102 registers
  repaired at slow: setup -0.0 ps, hold 10.6 ps
  routed at slow: setup 46.3 ps, hold 12.0 ps
  leakage recovery: 12726 cells from SL to L
  leakage recovery: 13191 cells from L to R
  eco: 0 new or resized cells, 15270 cells of another flavour in place
  after the eco at slow: setup -6.5 ps, hold 26.3 ps
  after the eco2 at slow: setup 10.8 ps, hold 26.3 ps

The first ECO round's detailed route took the nets of the 15,270 cells with a
new master as changed, although their pins and wires are the same, so its
first iteration reported 16,720 violations; it converged to none in five
iterations, in about 30 minutes. The second round buffered four nets for
slew and fixed 41 setup endpoints with five flavour swaps.

Signoff
-------

The signoff call ended ``SIGNOFF FAIL`` with 25 checks passed, and failed
``gatesim``, ``clocks`` and ``rebuilt``::

  fail slew/func/TT: 62.038 ps (at most 60), u_sequencer.g_engine[1].address[5]$_SDFFE_PP0P_/CLK; 1 of 9533 pins over
  fail final/test=workload: fails from seed1: BENCH FAIL 1 errors in test workload, after: ERROR 10.000 ns: ahb: hreadyout 1 hresp 1 with no transfer in its data phase, fabric in reset
  figures: ... wire_length_um=3.9792e+05 power_mw=31.851 setup_slack_ns=0.011122 hold_slack_ns=0.013949

``rebuilt`` compared the views that release 1.0 had committed. With this
run's views committed (8ca4966), ``signoff run --only rebuilt`` on the same
build passed 5 of 5. The gate-level failure is one random power-up state:
seed 1 fails all 12 tests of the final netlist at 10 ns, while seeds 2 and 3,
the all-ones start and the synthesized netlist pass. The AHB response
registers have no reset, so a power-up state that starts an ERROR can show
it while the fabric is in reset. The state that starts it was not traced.

==========================  =================  =================
figure                      release 1.0        ninth run
==========================  =================  =================
setup slack, SS             +30.5 ps           +11.1 ps
hold slack, worst corner     +8.4 ps            +13.9 ps
clock latency (signoff)     255.7 ps           275.3 ps
clock skew (signoff)        50.7 ps            61.1 ps
port register skew          32.8 ps            34.2 ps
clock-pin slew, TT          37.1 ps            62.0 ps (over 60)
static IR drop              0.89%              0.89%
block power, workload       32.15 mW           31.85 mW
wire length                 389,138 um         397,920 um
SLVT share                  21.2%              5.9%
starting utilization        54.22%             55.02%
==========================  =================  =================

Power and IR figures rest on the SRAMs' typical-only views and assumed power,
and are estimates.

Power
-----

The own checks of the run had not finished when these results were recorded.
The power check was run on the first ECO round's database instead, with its
netlist written by OpenROAD, the bench's activity dumped from that netlist
(every run passed the bench) and the flow's own extraction at both corners::

  SS idle leakage by flavour: RVT 0.122 mW (59980 cells)  LVT 0.415 mW (14254 cells)  SLVT 0.467 mW (4674 cells)  total 1.005 mW
  SS idle dynamic power by clock stage: trunk 0.000  taps 0.000  free_tree 0.049  ungated_flops 0.018  gate_pins 0.021  below_gates 0.158  fabric 0.058  logic 0.000  total 0.305 mW
  standard-cell power at TT: idle 0.506 mW (3.9%), quarter load 2.433 mW (18.8%), full load 12.931 mW (estimate)
  standard-cell power at SS: idle 1.310 mW (11.8%), quarter load 2.714 mW (24.5%), full load 11.062 mW (estimate)

==============================  ===========  ===========
at SS                           release 1.0  first ECO
                                             round
==============================  ===========  ===========
idle leakage                    2.177 mW     1.005 mW
idle dynamic power              1.134 mW     0.305 mW
idle                            27.0%        11.8%
quarter load                    35.5%        24.5%
full load                       12.258 mW    11.062 mW
==============================  ===========  ===========

The trunk and taps draw nothing at idle, and leakage fell by a factor of 0.46.
The second ECO round changed five cells' flavours and four nets, so the final
figures should lie close, but they come only from the own check on the final
database, which is still to be recorded.

Own checks on the final database
--------------------------------

The own checks (``scripts/own_checks.sh``) were run afterwards on the run's
final database and signoff's parasitics, in the same clone. Every check
passed except the starting utilization, which was listed::

  OPEN  start_utilization (listed in signoff/pending)
  PASS  slvt_share, xcheck_rtl, xcheck, scan_shift, idle_gate_capture
  PASS  activity_idle, activity_quarter, activity_workload, clock_insertion
  PASS  gated_flops, view_sdc, operand_isolation
  PASS  power_ratio/idle: 11.8% of full load at SS (at most 15%), estimate
  PASS  power_ratio/quarter: 24.5% of full load at SS (at most 40%), estimate
  PASS  clock_insertion: insertion 333.3 ps (at most 350 ps)
  PASS  clock_insertion: skew 69.4 ps (at most 80 ps)
  PASS  gated_flops: 9467 of 9533 flops (99.3%) are clock-gated (at least 90%)

The power figures equal those of the first ECO round above to the last digit
printed. The power check listed itself as still pending, so its row was
removed from ``signoff/pending``.

The damaged-input runs (``make own-damaged``) stopped at the gated-flop
check, which passed its damaged input with 94.8% of flops gated. The damage
opened each clock gate onto its own clock input, and every group gate now
sits below the idle gate, which still stopped. The damage now follows each
gate up to the free clock, and the check then fails with 0 of 9,533 flops
gated (commit bc9edeb). With that change ``make own-damaged`` ran through on
the run's database, and each of its nine checks failed its damaged input with
every expected line.

Open
----

- the clock-pin slew miss at TT, one pin;
- the gate-level failure from one power-up state (see
  :doc:`power_up_state`);
- the starting utilization, 55.02% against 54%.
