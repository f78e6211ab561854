First full pass
===============

The RTL of commit ff4ce4b (the review cases R17 to R22) was taken from
synthesis to a routed database and a GDS, and signoff ran whole on it in the
``func`` and ``shift`` modes at SS, TT and FF. The stages ran with make at
eight threads in the working checkout, one after another: ``make place``,
``make repair``, ``make route`` and ``make gds FINISH_FROM=route``. The ECO
stage was not run, so the final database is the routed one with fillers. The
whole run was ``signoff run signoff/chinquapin.toml -j 8 --record`` with the
scripts of commit 7cc343a (``FINISH_FROM`` came in the commit after it), and the project's own checks followed with
``scripts/own_checks.sh``. This was not ``make signoff`` from a clean
checkout.

Flow
----

.. code-block:: text

   [INFO RSZ-0032] Inserted 2225 hold buffers.                    (repair)
   global route at slow: setup -70.5 ps, hold 9.1 ps
   global route, repaired at slow: setup -11.8 ps, hold 12.9 ps
   global route, repaired at fast: setup 336.1 ps, hold 2.4 ps
   [INFO GRT-0018] Total wirelength: 845656 um
   route: 9 drc markers after detailed route
   routed at slow: setup -48.1 ps, hold 13.2 ps
   routed at fast: setup 326.3 ps, hold -2.9 ps

Global routing had no overflow. Detailed routing took 64 iterations and about
two hours at eight threads. It reached 26 markers at the third iteration and
then stayed between 9 and 15 in its stubborn-tile passes, on the trunk's
double-width M5 wires.

Sign-off
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.048146 ns, u_tap_tables/taps[928]$_DFF_P_/QN to g_engine[1].u_engine/feedback[17]$_DFF_P_/D; 182 of 19136 endpoints miss
           fail hold/func/FF: -0.013179 ns, ahb_hwdata[1] to u_control.u_ahb_slave.request_data[1]$_DFF_P_/D; 26 of 19092 endpoints miss
   FAIL  electrical   slew/func/SS: 1369 pins over; worst g_engine[0].u_engine/entry_metric[286]$_DFF_P_/SI 0.4753 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 113.31 ps (at most 60), u_control.u_core_registers.u_request_sync.data_out$_DFF_P_/CLK; 58 of 9299 pins over
   FAIL  parasitics   5 of 72957 loaded nets have no or partial parasitics: ahb_htrans[0], ahb_hwdata[28], ahb_hwdata[29], ahb_hwdata[30], ahb_hwdata[31]
   ERROR power        the parasitics do not fit the layout (instance input_buffer_ahb_htrans\[0\]225:A not found)
   FAIL  routing      rules/Rect_Only/M5: 9, clock_trunk_west at 26.934 31.324 um and 8 more
   FAIL  drc          rule/M5.W.3: 12 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (116.22, 33.54) and 11 more
   FAIL  rtl          171 of 9555 registers' next states differ from the RTL: u_list_unit.beat[0] ...
   SIGNOFF FAIL chinquapin (not signed off): 19 passed; failed: rtl, routing, power, ir, drc, parasitics, slack, clocks, electrical

The pending list did not exist when the run started. Every failure is now a
row of ``signoff/pending`` with its figure and cause, and the same run repeated
on the same database with that list ended ``SIGNOFF OPEN chinquapin (not signed off): 19 passed; open: rtl,
routing, power, ir, drc, parasitics, slack, clocks, electrical``. That run
started before the outline goals were added, so its goals check held only
the throughput goal.

Diagnosis
---------

- **Setup, hold and slew.** These are the misses that the ECO stage is for. It
  repairs on the extracted parasitics, which read worse than the global-route
  estimate (-48 against -12 ps of setup, and the scan-input slews). Trials of
  the ECO stage ran on the database of commit 1d7ceb2 at five and six threads.
  Rerouting only the changed nets stopped on DRT-1231 (a pin with no access
  point), and a second route in the same session left 423 markers. The
  committed stage destroys every signal wire, keeps the guides and routes
  again: 84 minutes, 0 markers, setup -13.1 ps at SS and hold +4.5 ps at FF,
  with scan-input slews still up to 367 ps. It does not close in one round.
- **Parasitics, power and IR drop.** The placement stage puts an input buffer
  on every input that ``buffer_ports`` skips. That is meant for ``scan_en``
  and ``test_mode``, which case analysis holds, but it also caught the five
  unread AHB inputs. Their buffers drive nothing, and their bracketed names
  (``input_buffer_ahb_htrans[0]225``) do not match the extracted SPEF, so
  signoff's power and IR checks and the project's insertion script stop.
  Unread inputs must stay unbuffered.
- **Routing and DRC.** The trunk's non-default rule doubles the width on M5
  to M7. ASAP7 forbids an M5 width that is an even multiple of the minimum
  (M5.W.3), and the doubled wires also leave Rect_Only markers. The rule must
  use an odd multiple or keep M5 at the minimum width.
- **Clock-pin slew.** Each tap's free registers hang on one BUFx6f with no tree
  below it, so the farthest ones see 113 ps of slew at TT.
- **RTL comparison.** All 171 registers are in the list unit. Yosys turns
  the window-plan tables, indexed by ``window_index`` and ``read_window``,
  into ROMs and folds those index registers into them, which leaves six
  registers that the RTL does not have; 19 bits of ``pack_mask`` and
  ``read_engine[1]`` are merged away as copies or constants, and the
  differences spread through ``beat`` into the output skid buffer. An
  earlier reading of this record blamed Yosys's FSM pass, which a test run
  did not confirm. Commit 3ac663b decodes the tables by compare; the check
  then passed on the synthesized, scan-swapped database (not yet through
  layout). The comparison of the final netlist with the synthesized one
  (``equiv``) passes.

Figures
-------

==================================  ====================  ==================
figure                              value                 limit or goal
==================================  ====================  ==================
synthesized cells                   67,132                about 49,000
placed cells (fill, taps aside)     73,096
standard-cell area                  10,111 um2
die                                 189.0 x 127.44 um
core                                184.68 x 123.12 um
utilization after routing           58.2%
wire length                         736,969 um, 810,733
                                    vias
setup slack, func SS                -0.048 ns             0
hold slack, worst corner            -0.013 ns             0
clk_core mean arrival at SS         322 ps                350 (insertion)
clk_core skew at SS                 71 ps                 80
port register skew, clk_core SS     33 ps                 59
clock-pin slew at TT                113 ps                60
router markers                      9                     0
DRC markers outside stock rules     12                    0
==================================  ====================  ==================

Own checks on the same database, with signoff's parasitics:

==============================  ==============================  ==========
check                           result                          limit
==============================  ==============================  ==========
starting utilization            54.27%                          54%
SLVT share of cells             22.3%                           35%
scan shift, 8 chains            pass, 92 and 1,314 to 1,315     10%
gated flops (workload)          9,189 of 9,299, 98.8%           90%
idle power                      1.470 mW, 10.6% of full load    15%
quarter-load power              3.329 mW, 24.0% of full load    40%
full-load power                 13.899 mW                       (estimate)
four-state reset, netlists      AHB outputs unknown at          none
                                edges 3 and 4
four-state reset, RTL           Icarus cannot build the RTL
clock insertion and skew        could not run (SPEF mismatch)
==============================  ==============================  ==========

The powers are standard-cell power at TT from the testbench's idle, quarter
and workload runs on the final netlist, SRAMs left out. They rest on the
SRAMs' typical-only timing views for the activity around them and are
estimates. signoff's own power and IR-drop figures are missing because its
power check could not run.
