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

The picture is the routed layout of the sixth `make signoff` run (commit
bdbc4c7, die 189.0 x 127.44 um). The input SRAMs stand at the west edge, the
engine copies in the second column with the coefficient SRAM between them,
and the leaf SRAMs at the east end of each engine.

## Status

The design is not signed off. The sixth `make signoff` (commit bdbc4c7,
[runs/sixth_make_signoff.rst](runs/sixth_make_signoff.rst)) routed to GDS
with two ECO rounds and ran the whole signoff and every own check on its
final database. It ended SIGNOFF FAIL with 27 checks passed, among them
slack, electrical, clocks, drc, lvs, ir, power, gatesim and equiv. Two items
stand open, both from the RTL forms of commit bc298cc, which let Icarus build
the RTL:

- signoff's RTL comparison finds 260 of 9,527 registers without a proved
  partner, all in the prefilter's two-element arrays. Synthesis names the
  bits of both elements under element 0, so the comparison pairs them with
  the wrong RTL bits. The bench on the final netlist and the equivalence of
  the synthesized and final netlists pass.
- The starting utilization is 54.55% against 54% (53.5 to 54.5%), because
  that commit's indexing in the engines added 547 cells.

Both need RTL changes and a rebuild from synthesis, which no run has made
yet. The committed views in `views/` come from the sixth run's final
database.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup +0.0478 ns at SS, +0.305 ns at TT, +0.377 ns at FF | sixth make signoff |
| fabric clock | 400 MHz (2.5 ns) | within the setup figure above, which signoff does not split by clock | sixth make signoff |
| hold | no violation at SS, TT and FF | +0.0100 ns at FF, +0.0200 ns at SS | sixth make signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.839 ns, hold +0.0100 ns at FF, +0.0152 ns at SS | sixth make signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | bench `test=workload`, sixth make signoff |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 63,692 cells without buffers and ties, 67,684 synthesized | sixth make signoff |
| starting utilization | 54% | 54.55% (open) | own check, sixth make signoff |
| clock insertion, clk_core | at most 350 ps | 319.1 ps | own check, sixth make signoff |
| clock skew, clk_core | at most 80 ps | 55.2 ps (own check), 65.4 ps (signoff) | sixth make signoff |
| port register skew | within 59 ps of the mean | 43.6 ps at SS | sixth make signoff |
| clock-pin slew | at most 60 ps at TT | 41.0 ps | sixth make signoff |
| slew, capacitance | Liberty limits | no pin over at SS, TT or FF | sixth make signoff |
| SLVT share | at most 35% of cells | 21.1% | own check, sixth make signoff |
| clock-gated flops | at least 90% | 98.8% (9,177 of 9,287) from the workload's activity | own check, sixth make signoff |
| idle power | at most 15% of full load | 14.1% (1.907 of 13.489 mW at TT, estimate) | own check, sixth make signoff |
| quarter-load power | at most 40% of full load | 27.0% (3.635 mW at TT, estimate) | own check, sixth make signoff |
| operand isolation | no operand toggle while idle | 0 toggles over 322 operand bits, RTL and netlist, idle, quarter and full load | own check, sixth make signoff |
| static IR drop | at most 3% per rail | 0.89% (6.3 mV, estimate) | sixth make signoff |
| routing and DRC | no marker | 0 router markers; 0 DRC markers outside the stock classes | sixth make signoff |
| die area | at most 24,087 um2 | 24,086.7 um2 (189.0 x 127.44 um) | floorplan |
| RTL comparison | every register proved | 260 of 9,527 registers unpaired or differing (open) | sixth make signoff |
| signoff | SIGNOFF PASS | FAIL: rtl (27 passed) | sixth make signoff |

The open items stand in `signoff/pending` with their figures and causes.
Power and IR figures rest on the SRAMs' typical-only views and the
specification's assumed SRAM power, and are estimates, as are the timing
figures of paths through the SRAMs. The records of each run are in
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
ones just built. The committed copies come from the sixth run's final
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
