# Chinquapin-SD

Chinquapin-SD is the joint AQPSK detector of a handset modem's VAMOS
receiver. It takes a 156-sample two-antenna burst on a 64-bit AXI4-Stream
input, filters it to a minimum-phase channel with an 8-tap complex FIR,
searches the symbol-pair tree with two depth-first sphere-decoding engines and
sends 8-bit max-log LLRs of one sub-channel on a 64-bit AXI4-Stream output.
Coefficients, amplitude ratio, radius and sub-channel are set over AHB-Lite.
The block is one flat ASAP7 hard macro, `chinquapin`, with seven SRAMs, a
core clock of 850 MHz and a fabric clock of 400 MHz.

<img src="runs/layout.png" width="450" alt="routed chinquapin: SRAMs in dark grey, M2 blue, M3 green, M4 orange">

The picture is the routed layout of the tenth `make signoff` (commit
0d10425, die 189.0 x 127.44 um). The
input SRAMs stand at the west edge, the engine copies in the second column
with the coefficient SRAM between them, and the leaf SRAMs at the east end of
each engine.

## Status

Release 1.0 passes signoff but does not meet the idle-power target at the
specification's corner. The specification states every target at SS
(0.63 V, 100 C), and at SS release 1.0 draws 27.0% of full-load
standard-cell power at idle against the limit of 15% (3.311 of 12.258 mW,
estimate). Quarter load is 35.5%, within its 40%. Release 1.0 had budgeted
power at TT, where the same netlist gives 12.9% and 25.9%. At 100 C leakage
is 2.177 mW at idle, 1.676 mW of it in the SLVT cells, and most of the
1.134 mW of idle dynamic power is the free-running clock trunk and taps
([runs/ss_power.rst](runs/ss_power.rst)). Release 1.1 below brings idle
to 10.9% at SS.

Release 1.1, which this commit carries but which is not yet signed off, adds
the fix and the hand-off corrections:

- an idle gate at the root of `clk_core` with a small always-on branch
  (input port, four-entry input FIFO, request and reset synchronizers, wake
  logic), which stops the trunk 16 cycles after the last work; the locked
  testbench passes unchanged (16 of 16, 1,389 cycles a burst), and directed
  tests cover bursts and register accesses at idle and a scan capture of the
  gate's enable ([doc/design_review.rst](doc/design_review.rst), R23 to R28);
- the idle gate in place of the trunk's first buffer, which a trial on
  release 1.0's placement put at 367 ps of insertion and 46 ps of skew at the
  clock tree stage, against 356 and 42 for release 1.0's own tree there
  ([runs/idle_gate_tree.rst](runs/idle_gate_tree.rst));
- a threshold voltage plan: setup repair in LVT before SLVT, RVT hold
  buffers, and a leakage recovery in the first ECO round that took release
  1.0's routed leakage at SS from 1.340 to 0.633 mW, with SLVT from 21.2% to
  5.1% of cells ([runs/threshold_plan.rst](runs/threshold_plan.rst));
- plain hand-off SDCs and an own check that times each mode from them within
  1 ps of signoff, a power check that judges SS with TT beside it, the
  `scan_out` tie cells removed in name order (two runs of the global stage
  gave equal databases) and the layout stages pinned at 12 threads.

The input FIFO and the wake logic added about 180 um2 of cells, which took
the starting utilization to 55.02% in the outline held at release 1.0's
189.0 x 127.44 um (the specification caps the die at 24,087 um2). Redundant
storage has since been removed (commit 3480774: 15-bit tap table values, no
beat address in the FIFO entries, no stack entry for depth 15, 56-bit engine
copy read registers), and synthesis now gives 54.10%. The committed views
come from the tenth run.

The tenth `make signoff` built commit 0d10425 (smaller RTL, always-on tap
buffer, far-register leaf buffer) in a clean clone from an empty build folder
([runs/tenth_make_signoff.rst](runs/tenth_make_signoff.rst)). Its signoff call
ended SIGNOFF FAIL with 25 checks passed. Every own check passed, and each
failed its damaged input (`make own-damaged`). The three signoff fails:

- `electrical`: the port buffer of `ahb_hrdata[17]`, a constant read-data
  bit, has 338.6 ps of slew at SS against 320 in both modes. The leakage
  recovery had moved it to RVT, since it lies on no timed path. The recovery
  now leaves such cells alone and bounds every swapped cell's slew at 288 ps
  (commit 665cdcc; a trial on this run's routed database left no cell over
  288 ps), which takes effect from the next run;
- `gatesim` failed only on its pending row, since the final netlist passed
  from every power-up state that signoff draws; the row has left
  `signoff/pending`. The cause seen on the RTL stays listed below;
- `rebuilt` failed on the ninth run's views, then passed once this run's
  views were committed (aeb9bd3).

`signoff/pending` is empty. Release 1.1 is not signed off until a whole run
with commit 665cdcc or later gives SIGNOFF PASS.

A weakness stays listed: the locked testbench judges the AHB port idle from
the fourth `clk_fabric` edge of the reset, while a core access that a random
power-up state leaves waiting must end with a two-cycle ERROR whose second
cycle comes at the fourth edge. No RTL change can tell such a state from a
real access. Test random fails this way from 49 of 3,000 RTL seeds
(`make power-up`, [runs/power_up_state.rst](runs/power_up_state.rst)).

| target at SS | limit | tenth run | release 1.0 |
|---|---|---|---|
| setup slack, 850 and 400 MHz | 0 or more | +0.0102 ns | +0.0305 ns |
| hold slack, worst corner | 0 or more | +0.0048 ns (FF) | +0.0084 ns |
| clock insertion (own check) | 350 ps (target 335) | 328.3 ps | 302.1 ps |
| clock skew (own check) | 80 ps (target 60) | 66.1 ps | 48.0 ps |
| clock latency and skew (signoff) | | 265.6 ps, 61.0 ps | 255.7 ps, 50.7 ps |
| port register skew | 59 ps | 34.9 ps | 32.8 ps |
| clock-pin slew at TT | 60 ps | 31.7 ps | 37.1 ps |
| slew, capacitance | Liberty limits | **one pin at 338.6 ps** at SS, open | none over |
| idle power | 15% of full load (budget 13%) | 10.9% (1.199 of 10.984 mW, estimate) | **27.0%** |
| quarter-load power | 40% of full load | 23.9% (2.628 mW, estimate) | 35.5% |
| SLVT share | 35% of cells | 5.1% | 21.2% |
| clock-gated flops | 90% | 99.3% | 98.8% |
| starting utilization | 54% | 54.10% | 54.22% |
| static IR drop | 3% per rail | 0.89% (estimate) | 0.89% (estimate) |
| signoff | SIGNOFF PASS | FAIL (electrical, gatesim row, rebuilt) | PASS |

`make signoff THREADS=12` in a clean clone of commit 1453ea5 built release
1.0 from an empty build folder ([runs/eighth_make_signoff.rst](runs/eighth_make_signoff.rst)),
and with its Liberty models committed (9f2c24b) gave SIGNOFF PASS with 29
checks passed, every own check as they then stood, and SIGNOFF PASS with
`--release`. The figures below are release 1.0's.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup +0.0305 ns at SS, +0.316 ns at TT, +0.377 ns at FF | signoff |
| fabric clock | 400 MHz (2.5 ns) | setup +0.738 ns at SS (per-clock table below) | own script |
| hold | no violation at SS, TT and FF | +0.0084 ns at FF, +0.0199 ns at SS | signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.841 ns, hold +0.0084 ns at FF, +0.0156 ns at SS | signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 63,129 cells without buffers and ties, 67,090 synthesized, 76,890 placed | signoff |
| starting utilization | 54% | 54.22% | own check |
| clock insertion, clk_core | at most 350 ps | 302.1 ps | own check |
| clock skew, clk_core | at most 80 ps | 48.0 ps (own check), 50.7 ps (signoff) | own check, signoff |
| port register skew | within 59 ps of the mean | 32.8 ps at SS | signoff |
| clock-pin slew | at most 60 ps at TT | 37.1 ps | signoff |
| slew, capacitance | Liberty limits | no pin over at SS, TT or FF | signoff |
| SLVT share | at most 35% of cells | 21.2% | own check |
| clock-gated flops | at least 90% | 98.8% (9,177 of 9,287) from the workload's activity | own check |
| idle power | at most 15% of full load at SS | **27.0%** (3.311 of 12.258 mW, estimate), open; 12.9% at TT | own check |
| quarter-load power | at most 40% of full load at SS | 35.5% (4.356 mW, estimate); 25.9% at TT | own check |
| operand isolation | no operand toggle while idle | 0 toggles over 322 operand bits, RTL and netlist | own check |
| static IR drop | at most 3% per rail | 0.89% (6.25 mV, estimate) | signoff |
| routing and DRC | no marker | 0 router markers; 0 DRC markers outside the stock classes | signoff |
| die area | at most 24,087 um2 | 24,086.2 um2 (189.0 x 127.44 um) | signoff |
| RTL comparison | every register matches | 9,084 of 9,536 registers' next states proved, the other 452 with 0 differences in 64 random runs of 20,000 cycles | signoff |
| signoff | SIGNOFF PASS | PASS (29 passed), and PASS with `--release` | signoff |

Every figure comes from the eighth `make signoff` (commits 1453ea5 and 9f2c24b)
except the throughput at one and three engines, which `make regression` measures on the
RTL, and the power at SS, which the power check of this commit measured on
that run's final netlist, parasitics and activity. Power and IR figures rest on the SRAMs' typical-only views and the
specification's assumed SRAM power, and are estimates, as are the timing
figures of paths through the SRAMs. The records of each run are in
[runs/](runs/README.rst).

Worst slack of each clock, by capturing clock, from the tenth run's final
netlist, signoff's parasitics and the plain view SDCs (`make clock-timing`,
run in that run's clone), in ns:

| mode | corner | `clk_core` setup | `clk_core` hold | `clk_fabric` setup | `clk_fabric` hold |
|---|---|---|---|---|---|
| func | SS | +0.0102 | +0.0301 | +0.556 | +0.0300 |
| func | FF | +0.321 | +0.0087 | +0.840 | +0.0048 |
| func | TT | +0.213 | +0.0230 | +0.738 | +0.0154 |
| shift | SS | +1.030 | +0.0301 | +0.926 | +0.0300 |
| shift | FF | +1.104 | +0.0087 | +1.051 | +0.0048 |
| shift | TT | +1.078 | +0.0230 | +1.006 | +0.0154 |

The reset pins' max-delay paths have no capturing clock; their worst setup
slack in `func` is +0.708 ns at SS. At TT a port path can read up to 1.5 ps
away from signoff's own figure, since one view SDC names one reference
register for the mean clock arrival where signoff picks one at each corner.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks, the
model's tests and the directed tests of the idle gate at low priority beside
the flow, which goes through synthesis and placement with `signoff run
--early` on the globally placed database and the floorplan and scan check on
the detailed placement, together with that check's run on a damaged copy. A
clean clone took 17 minutes on three cores at commit 426882c, beside a flow
run on the other cores.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis with the project's settings |
| `make place` | floorplan, grid, scan swap, global and detailed placement |
| `make cts`, `make repair` | clock trunk, taps, gate copies and trees, then setup and hold repair |
| `make route`, `make eco` | global and detailed routing; two incremental ECO rounds on the routed database |
| `make gds` | fillers, final database, netlist and GDS (`FINISH_FROM=route` skips the ECO) |
| `make views` | hand-off views: LEF, SS and FF Liberty, netlist, SPEF, SDC, GDS |
| `make signoff` | everything to GDS, the views, a whole signoff run with `--record`, the own checks |
| `make own`, `make own-damaged` | the own checks, and each of them on a damaged input |
| `make early` | `signoff run --early` on the globally placed database |
| `make check` | floorplan, pin, macro, chain and layer targets on the placed database |
| `make bench`, `make mutants`, `make coverage` | signoff's bench, mutant and coverage checks |
| `make regression` | the bench at one and three engines |
| `make directed`, `make directed-netlist` | directed tests of the idle gate on the RTL, and its scan capture on the final netlist |
| `make power-up` | the bench on the RTL from 300 random power-up states (fails from some seeds, see [runs/power_up_state.rst](runs/power_up_state.rst)) |
| `make clock-timing` | worst setup and hold of each clock in each mode and corner |
| `make picture`, `make picture-routed` | `runs/placement.png` and `runs/layout.png` |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

`make views` writes the hand-off views into `build/flow/views/`, one
OpenROAD session a corner. The LEF, the Liberty models and the SDCs are also
committed in `views/`, and signoff's `rebuilt` check compares them with the
ones just built. The committed copies come from the tenth run's final
database.

| view | file | committed |
|---|---|---|
| layout | `chinquapin.gds` | no |
| abstract | `chinquapin.lef` | `views/` |
| timing model, SS | `chinquapin_slow.lib` | `views/` |
| timing model, FF | `chinquapin_fast.lib` | `views/` |
| netlist | `chinquapin.v` | no |
| parasitics | `chinquapin_slow.spef`, `chinquapin_fast.spef` | no |
| constraints | `chinquapin_func.sdc`, `chinquapin_shift.sdc` | `views/` |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chinquapin` |
| `tb/` | self-checking testbench, simulation models of the SRAMs and the clock gate |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests; generated vectors and the own checks' damaged inputs in `tests/cases/` |
| `flow/` | constraints by mode, ORFS settings, the Tcl stages |
| `signoff/` | signoff configuration, the specification's locked limits, the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | committed hand-off views (LEF, Liberty, SDC), generated by `make views` |
| `runs/` | table of runs, run records, pictures |
| `scripts/` | own checks and report scripts |

`ENGINES` on the top is 2. One engine would come nearer the planned cell
count and meets its own goal of 5,200 cycles a burst (2,770 measured), but the
block is specified with seven SRAMs, an engine copy and a leaf SRAM for each of
two engines, and its quarter-load point (one burst per 10,800 cycles) is four
times the two-engine burst period.
