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

The picture is the routed layout of release 1.2 (die 189.0 x 127.44 um). The
input SRAMs stand at the west edge, the engine copies in the second column
with the coefficient SRAM between them, and the leaf SRAMs at the east end of
each engine.

## Status

Release 1.2 is signed off. `make signoff THREADS=12` in a clean clone with an
empty build folder built commit a5154a4's layout to GDS and views and gave
SIGNOFF PASS with 29 checks passed and both margin goals met, and every own
check passed ([runs/thirteenth_make_signoff.rst](runs/thirteenth_make_signoff.rst)).
That call stopped on the SLVT share's damaged input, whose script refused
the `dont_touch` spares. With that script mended (commit 72e4d2e), `make
signoff` again in the same clone rebuilt no stage, passed signoff and every
own check, and saw each own check fail its damaged input. `signoff run
--release` then passed there, and so did `make drill` at commit 72e4d2e.
The figures below come from that clone, and the later commits change only
documents and the table of runs.

Release 1.2 keeps release 1.1's function and adds spare cells for metal-only
changes, a metal-only ECO stage with a drill that proves it, and 10 ps of
setup and hold margin for flat chip timing. The drill is a drill, and the
released RTL, testbench and function do not carry it. Nothing stands in
`signoff/pending`.

| target at SS | limit | release 1.2 (thirteenth run) | release 1.1 (twelfth run) | source |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns), 5% OCV | setup +0.0162 ns (+0.247 at TT, +0.339 at FF) | +0.0113 ns | signoff |
| hand-off margins | setup and hold at least +0.010 ns (goals) | setup +0.0162 ns, hold +0.0175 ns | +0.0113, +0.0048 | signoff goals |
| fabric clock | 400 MHz (2.5 ns) | setup +0.558 ns (per-clock table below) | +0.557 ns | own script |
| hold | no violation at SS, TT and FF | +0.0175 ns at FF, +0.0272 at TT, +0.0372 at SS | +0.0048 ns at FF | signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.926 ns, hold +0.0175 ns at FF | +0.926 ns, +0.0048 ns | signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 (RTL unchanged) | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 62,783 cells without buffers and ties, 66,731 synthesized, 79,914 placed | 62,783, 66,731, 76,805 | signoff |
| starting utilization | 54% | 54.45% with the spares | 54.10% | own check |
| spare cells | about 60 clusters, kept as created | 55 clusters, 660 cells, all as created | none | own check |
| clock insertion, clk_core | at most 350 ps (target 335) | 328.8 ps | 328.3 ps | own check |
| clock skew, clk_core | at most 80 ps | 70.5 ps (own check), 64.3 ps (signoff) | 66.2 ps, 61.0 ps | own check, signoff |
| port register skew | within 59 ps of the mean | 34.9 ps | 35.0 ps | signoff |
| clock-pin slew | at most 60 ps at TT | 34.1 ps | 31.7 ps | signoff |
| slew, capacitance | Liberty limits | no pin over at SS, TT or FF | none over | signoff |
| SLVT share | at most 35% of cells | 4.7% | 5.2% | own check |
| clock-gated flops | at least 90% | 99.3% (9,216 of 9,284, with the 55 spare flops, 53 of them gated) from the workload's activity | 99.3% | own check |
| idle power | at most 15% of full load (budget 13%) | 10.5% (1.203 of 11.441 mW, estimate); 3.4% at TT | 10.9% | own check |
| quarter-load power | at most 40% of full load | 23.7% (2.711 mW, estimate); 18.5% at TT | 24.0% | own check |
| operand isolation | no operand toggle while idle | 0 toggles over 322 operand bits, RTL and netlist | 0 | own check |
| static IR drop | at most 3% per rail | 0.89% (6.25 mV, estimate) | 0.89% | signoff |
| routing and DRC | no marker | 0 router markers; 0 DRC markers outside the stock classes | the same | signoff |
| die area | at most 24,087 um2 | 24,086 um2 (189.0 x 127.44 um) | the same | signoff |
| RTL comparison | every register matches | 9,080 of 9,443 registers' next states proved, every output, clock and reset, and 0 differences in 64 random runs of 20,000 cycles | 9,044 of 9,413 | signoff |
| signoff | SIGNOFF PASS | SIGNOFF PASS (29 passed), and PASS with `--release` (30 passed) | PASS (29 passed), and PASS with `--release` | signoff |

The release 1.2 figures come from signoff and the own checks of the
thirteenth run, except the throughput at one and three engines, which `make
regression` measured on the same RTL for release 1.1. Release 1.1's come
from its twelfth run. Power and IR figures rest on the SRAMs' typical-only
views and the specification's assumed SRAM power, and are estimates, as are
the timing figures of paths through the SRAMs. The records of each run are
in [runs/](runs/README.rst).

Worst slack of each clock, by capturing clock, from the final netlist of
release 1.2 in the thirteenth run's clone, signoff's parasitics and the plain view SDCs (`make
clock-timing`), in ns:

| mode | corner | `clk_core` setup | `clk_core` hold | `clk_fabric` setup | `clk_fabric` hold |
|---|---|---|---|---|---|
| func | SS | +0.0162 | +0.0368 | +0.558 | +0.0536 |
| func | FF | +0.339 | +0.0175 | +0.839 | +0.0234 |
| func | TT | +0.248 | +0.0272 | +0.739 | +0.0353 |
| shift | SS | +1.030 | +0.0362 | +0.926 | +0.0536 |
| shift | FF | +1.104 | +0.0175 | +1.052 | +0.0234 |
| shift | TT | +1.078 | +0.0272 | +1.007 | +0.0353 |

The reset pins' max-delay paths have no capturing clock; their worst setup
slack in `func` is +0.716 ns at SS.

## Release 1.2

- 55 spare clusters of twelve cells on an 18 um grid (660 cells, 77.8 um2),
  created after global placement, with the combinational spares
  `dont_touch` and RVT, each flop on its tap's free net below the idle gate
  (two on `clk_fabric`) and on its domain's scan chain. The own check
  `spare_cells` finds every spare on the final database with its master,
  `dont_touch`, open outputs and clock as created ([runs/spare_cells.rst](runs/spare_cells.rst)).
  The starting utilization counts them: 54.45%, where release 1.1 read 54.10%.
- goals of at least 10 ps on `hold_slack_ns` and `setup_slack_ns`, which
  signoff judges, and the layout stages' repair and leakage recovery working
  to 16 ps (`signoff/chinquapin_common.toml`, the specification's Hand-off
  margins section). The second ECO round of the release flow estimates from
  placement, since a net rerouted in the first round kept guides that miss a
  pin and stopped `repair_design` (RSZ-0074).
- a metal-only ECO stage (`make eco-views`, `make eco-signoff`): edits by
  instance, pin and net on the release's final database, only the touched
  nets routed again, the stage failing if any clock net's shapes or wire
  encoding (patches included) differ from the release's, and the views
  written from the ECO's own database ([runs/eco_clock_hold.rst](runs/eco_clock_hold.rst)).

The drill adds STATUS bit 4, a sticky flag of a dropped malformed burst, on
ten spare gates in two clusters and one spare flop, with its RTL, testbench
and documents as patches in `eco/drill/` ([eco/drill/README.rst](eco/drill/README.rst)).
In the clean clone of the thirteenth run, `make drill` routed 20 nets with
no router marker and every clock net's shapes and wire encoding unchanged,
and signoff under `signoff/chinquapin_eco.toml` in its patched copy gave
SIGNOFF PASS with 29 checks passed: no cell added, removed, resized or
moved, no change of base layers, ports, pins, outline or clock tree, setup
+16.2 ps at SS and hold +17.5 ps at FF, equivalence with the patched RTL's
netlist, the patched testbench on the drill's netlist, and `rebuilt`
against `eco/drill/views`. The own checks on the drill's database passed
([runs/drill.rst](runs/drill.rst)). `make eco-damaged`, whose edits move a
spare flop to another clock net, makes the stage fail on `2 clock nets
differ from the release's wiring` in the same clone.

Listed weaknesses: the locked testbench judges the AHB port idle from the
fourth `clk_fabric` edge of the reset, while a core access that a random
power-up state leaves waiting must end with a two-cycle ERROR whose second
cycle comes at the fourth edge, and test random fails this way from 49 of
3,000 RTL seeds (`make power-up`, [runs/power_up_state.rst](runs/power_up_state.rst)).
Signoff's mutant check passes and notes five surviving mutants (19, 21, 22,
26 and 94), since it runs only the bench. Each is killed outside the bench
(the directed tests `idle_count`, `list_fifo` and `sram_wrapper`, the RTL
operand isolation check, and a proof for 94, whose last step is reasoned
from the RTL; the specification's Verification section gives each case).
The ECO stage's failure on a change to a router patch alone has not been
produced on an input; its damaged input moves a spare flop between clock
nets. The layout holds 55 spare clusters where the specification plans
about 60, because 15 of the 70 grid points fall in keep-outs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks, the
model's tests, the directed tests on the RTL, the operand isolation check on
the RTL's power workloads and the proof of the done counter's mutant at low
priority beside the flow, which goes through synthesis and placement with
`signoff run --early` on the globally placed database and the floorplan and
scan check on the detailed placement, together with that check's run on a
damaged copy. A
clean clone with an empty home folder took 16 minutes on three cores shared
with two layout runs at commit 0632602 (10 minutes on three free cores at
commit 4f73169).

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
| `make directed`, `make directed-netlist` | directed tests on the RTL (idle gate, sub-channel fifo, SRAM wrappers), and the idle gate's scan capture on the final netlist |
| `make operand-isolation` | no multiplier or squarer input moves while its unit is idle, in the RTL's workload, quarter-load and idle runs |
| `make proofs` | the done counter's mutant proved equivalent, and the same proof failing on a damaged mutant |
| `make power-up` | the bench on the RTL from 300 random power-up states (fails from some seeds, see [runs/power_up_state.rst](runs/power_up_state.rst)) |
| `make clock-timing` | worst setup and hold of each clock in each mode and corner |
| `make picture`, `make picture-routed` | `runs/placement.png` and `runs/layout.png` |
| `make eco-views ECO=NAME` | the metal-only ECO stage on the release's final database with `eco/NAME/edits.tcl`, then its GDS and views, in `build/eco/NAME` |
| `make eco-signoff ECO=NAME`, `make drill` | a whole signoff of the ECO in its patched copy under `signoff/chinquapin_eco.toml`, then the own checks on its database; `make drill` is the drill's |
| `make eco-damaged` | the ECO stage on the drill's edits with a spare flop moved to another clock net, which must fail on the clock wiring |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

`make views` writes the hand-off views into `build/flow/views/`, one
OpenROAD session a corner. The LEF, the Liberty models and the SDCs are also
committed in `views/`, and signoff's `rebuilt` check compares them with the
ones just built. The committed copies come from release 1.2's final
database, and the drill's own views are committed in `eco/drill/views/`.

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
Verilator 5, Icarus Verilog 13, SymbiYosys with ABC's PDR engine, KLayout,
and Python 3 with pytest.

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
| `eco/` | metal-only ECOs on the released layout: each one's patches, edits and views |
| `scripts/` | own checks and report scripts |

`ENGINES` on the top is 2. One engine would come nearer the planned cell
count and meets its own goal of 5,200 cycles a burst (2,770 measured), but the
block is specified with seven SRAMs, an engine copy and a leaf SRAM for each of
two engines, and its quarter-load point (one burst per 10,800 cycles) is four
times the two-engine burst period.
