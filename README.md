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

The picture is the routed layout of the fourth `make signoff` run after its
first ECO round (commit b62abd7, die 189.0 x 127.44 um). The input SRAMs
stand at the west edge, the engine copies in the second column with the
coefficient SRAM between them, and the leaf SRAMs at the east end of each
engine.

## Status

The design is not signed off. The latest whole signoff run is still that of
the second `make signoff` ([runs/second_make_signoff.rst](runs/second_make_signoff.rst),
RTL and flow of commit e475519), which ended SIGNOFF OPEN with 25 checks
passed and slack, clocks and electrical open. The fourth `make signoff`
(commit b62abd7) was stopped in its second ECO round, and signoff's timing
groups were run on its first round's database: setup and hold pass in `func`
at SS, TT and FF, the clocks check passes, one reset-pin endpoint misses
hold in `shift` by 17.8 ps, and two scan-enable pins are 2 ps over the slew
limit
([runs/fourth_make_signoff.rst](runs/fourth_make_signoff.rst)). The fifth
run (commit 56b31bc) was stopped in its whole signoff run.

Since then the flow has changed at the causes that the runs showed:

- The global-route estimate uses layer values fitted to this block's
  extraction (commit aa42522, [runs/estimate_correlation.rst](runs/estimate_correlation.rst)).
  The fourth `make signoff` (commit b62abd7, clean clone, eight threads)
  routed at +8.7 ps of setup at SS after the route stage's repair had read
  +10.1 ps on the estimate, where the third run went from +12.7 to -49.6 ps.
- The ECO is incremental and runs in two scripted rounds (commit b62abd7,
  [runs/incremental_eco.rst](runs/incremental_eco.rst)). On the third run's
  routed database one round ended at +10.1 ps of setup at SS and +6.8 ps of
  hold at FF with 0 markers, and kept clk_core insertion at 344.3 ps and skew
  at 54.9 ps, where the ECO that rebuilt every wire gave -20.0 ps, -10.9 ps,
  356.1 ps and 75.5 ps.
- Scan chains are walked band by band at global placement and ordered by
  clock branch after the tree (commits 805f164 and 1120eb3,
  [runs/scan_order.rst](runs/scan_order.rst)). Repair's hold endpoints fell
  from 1,825 to 494 in the trial and scan wire by a factor of six. The fifth
  `make signoff` (commit 56b31bc, clean clone, six threads) routed at +46.0 ps
  of setup at SS and +4.9 ps of hold at FF with 0 markers.
- The clock trunk gives each half two buffers (commit 87f525d,
  [runs/tree_trials.rst](runs/tree_trials.rst)), 5 ps less insertion at the
  tree stage. No routed run has it yet.
- Icarus builds the RTL, and its four-state check passes (commit bc298cc).

The RTL was frozen at commit ceb3023, with the die of 189.0 x 127.44 um that
the 54% starting utilization gave. Commits 3ac663b (the list unit's
window-plan tables, for signoff's RTL comparison) and bc298cc (forms that
Icarus reads, shown equivalent module by module) are the RTL changes since.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup passes at SS, TT and FF in signoff's timing of the fourth run after one ECO round (+0.0129 ns at SS in the flow's timing); -0.021 ns in the second run's whole signoff | fourth run, signoff's timing groups; second make signoff |
| fabric clock | 400 MHz (2.5 ns) | within the setup figure above, which the run does not split by clock | second make signoff |
| hold | no violation at FF | `func` passes at every corner; `shift` misses by 0.0178 ns at SS and 0.0080 ns at FF on one endpoint, the reset pin into its synchronizer's first stage | fourth run, signoff's timing groups |
| shift mode | 100 MHz, hold at every corner | setup +0.839 ns, hold -0.005 ns at FF | second make signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 63,323 cells without buffers and ties, 67,279 synthesized | second make signoff |
| starting utilization | 54% | 54.32% | own check, second make signoff |
| clock insertion, clk_core | at most 350 ps | 352.4 ps routed (fourth run); 344.3 ps after the incremental ECO trial on the third run's database | own check |
| clock skew, clk_core | at most 80 ps | 60.7 ps routed (fourth run); 54.9 ps in the ECO trial | own check |
| port register skew | within 59 ps of the mean | 29.9 ps at SS | second make signoff |
| clock-pin slew | at most 60 ps at TT | signoff's clocks check passes (16 of 17 items; the 17th asked to drop the pending row); 40.7 ps worst in the own reading of the third run's ECO database | fourth run, signoff's timing groups |
| SLVT share | at most 35% of cells | 20.7% | own check, second make signoff |
| clock-gated flops | at least 90% | 98.8% (9,177 of 9,287) from the workload's activity | own check, second and third runs |
| idle power | at most 15% of full load | 12.5% (1.770 of 14.114 mW at TT, estimate) | own check on the third run's netlist and ECO extraction |
| quarter-load power | at most 40% of full load | 25.6% (3.610 mW at TT, estimate) | own check on the third run's netlist and ECO extraction |
| operand isolation | no operand toggle while idle | 0 toggles over 322 operand bits, RTL and netlist | own check on the third run's netlist |
| static IR drop | at most 3% per rail | 1.03% (7.2 mV, estimate) | second make signoff |
| routing and DRC | no marker | 0 router markers; 0 DRC markers outside the stock classes in signoff | fourth and fifth runs; second make signoff |
| die area | at most 24,087 um2 | 24,086.7 um2 (189.0 x 127.44 um) | floorplan |
| signoff | SIGNOFF PASS | OPEN: slack, clocks, electrical (25 passed) | second make signoff |

Open, each with its figure and cause in `signoff/pending`: the hold of the
reset pin into its synchronizer in `shift`, slew at two scan-enable pins,
clock
insertion (352.1 ps in the fourth run after one ECO round), and the committed views, which come from the
third run's database until a closing run refreshes them. Power and IR
figures rest on the SRAMs' typical-only views and the specification's
assumed SRAM power, and are estimates. The records of each run are in
[runs/](runs/README.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks and the
model's tests at low priority beside the flow, which goes through synthesis
and placement with `signoff run --early` on the globally placed database and
the floorplan and scan check on the detailed placement, together with that
check's run on a damaged copy. A clean clone took 16 minutes on three cores
at commit c815b97.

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
| `make picture`, `make picture-routed` | `runs/placement.png` and `runs/layout.png` |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

`make views` writes the hand-off views into `build/flow/views/`, one
OpenROAD session a corner. The LEF, the Liberty models and the SDCs are also
committed in `views/`, and signoff's `rebuilt` check compares them with the
ones just built. The committed copies come from the third run's final
database until a closing run refreshes them.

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
