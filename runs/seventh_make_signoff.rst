Seventh make signoff
====================

``make signoff THREADS=12`` ran on a new machine with an empty build folder,
in the checkout of commit 4137768, whose prefilter declares each antenna's
registers in its own generate block (``runs/prefilter_lanes.rst``). Its
synthesis is the trial of that record that reached 54.22% starting
utilization, moved into the build folder with the same content stamp. Once
``make views`` had written the hand-off views, the run was stopped in its
signoff call, which failed ``rebuilt`` on the Liberty models committed from
the sixth run. The new models went into commit c072671 with an empty pending
list, and ``make signoff THREADS=12`` ran again in a clean clone of that
commit with the build folder moved in. Every stage has the same inputs by
content in both commits, so make found them up to date and ran the whole
signoff call and the own checks.

Stages
------

=======================  ===========  ==========  =============================
stage                    setup at SS  hold at FF  notes
=======================  ===========  ==========  =============================
place                                             256 slew repairs, 767 buffers
tree                     -58.7 ps     -34.3 ps    clk_core estimate 356 ps,
                                                  skew 42 ps
repair                   +1.6 ps      +7.4 ps     546 hold endpoints, 925
                                                  buffers
global route             -52.3 ps     +8.7 ps     no overflow
global route, repaired   +3.1 ps      +16.4 ps    140 buffers on 63 nets,
                                                  5,578 hold buffers
routed (extraction)      +30.3 ps     +8.5 ps     0 markers, 13,490 um2 of
                                                  cells (59%)
ECO, first round         +30.2 ps     +8.5 ps     1 slew buffer, 171 trunk
                                                  nets routed again, 0 markers
ECO, second round        +30.2 ps     +8.5 ps     1 slew buffer, 2 nets
                                                  routed again, 0 markers
=======================  ===========  ==========  =============================

The figures are the flow's own, on its extraction. From the floorplan to the
views the run took 3 hours 7 minutes at twelve threads, of which the route
stage took 110 minutes and the two ECO rounds 48.

Sign-off
--------

The signoff call of the clean clone, with the lock beside it:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  gatesim      24 of 24 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1230 s
           note: not a full proof: 452 of 28616 compare points rest on 20000 random cycles (g_engine[0].u_engine.child_metric[0], g_engine[0].u_engine.child_metric[10], g_engine[0].u_engine.child_metric[11] and 449 more)
   SIGNOFF PASS chinquapin: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed as well: lock, size, structure, placement,
coverage, bench, design, crossings, grid, lvs, macros, electrical,
parasitics, corners, equiv, power, ir, routing, exceptions, clocks,
constrained, sdc, mutants and goals. The RTL comparison now pairs every
prefilter register by name. It proved 9,084 of 9,536 registers' next states
and found no difference on the rest in 64 random runs of 20,000 cycles. The
three mutant survivors are the ones that the specification lists.

=====================  ==========  ==========  ==========
figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +30.5 ps    +316.4 ps   +376.7 ps
hold, func             +19.9 ps    +15.9 ps    +8.5 ps
setup, shift           +841.5 ps   +946.0 ps   +1004.6 ps
hold, shift            +15.6 ps    +15.1 ps    +8.5 ps
=====================  ==========  ==========  ==========

signoff reads a clk_core latency of 255.7 ps at SS, a skew of 50.7 ps, a
clock-pin slew of 37.1 ps, a port skew of 32.8 ps, a static IR drop of
6.25 mV (0.89%, an estimate, since it rests on the specification's assumed
SRAM power), 32.1 mW of block power at the workload (an estimate) and 0 DRC
markers outside the classes that stock blocks break (21,346 markers there,
in the 50 windows that the deck drew).

``signoff run --release`` ran afterwards in the same clone and on the same
build, with ``runs/signoff.csv`` as the first call had recorded it, and
``record`` then compared the figures with it:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chinquapin: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

``make own`` ran after the signoff call, on its parasitics:

.. code-block:: text

   PASS start_utilization: 54.22% (53.5 to 54.5%)
   PASS vt_share: SLVT 21.2% of cells (at most 35%)
   PASS xcheck rtl
   PASS xcheck final
   PASS scan_shift/balance: clk_core chains of 1291 to 1326 flops, ratio 1.027 (at most 1.10)
   PASS scan_shift/chains: every chain gave the pattern back after its length, with its inversion
   latest 302.1 ps at u_list_unit/u_output.skid_data[17]$_DFFE_PP_/CLK
   earliest 254.1 ps at u_prefilter/g_lane[1].accumulator_imaginary_carry[27]$_DFF_P_/CLK
   PASS clock_insertion: insertion 302.1 ps (at most 350 ps)
   PASS clock_insertion: skew 48.0 ps (at most 80 ps)
   standard-cell power: idle 1.707 mW, quarter load 3.424 mW, full load 13.228 mW (estimate)
   PASS power_ratio/idle: 12.9% of full load (at most 15%), estimate
   PASS power_ratio/quarter: 25.9% of full load (at most 40%), estimate
   PASS gated_flops: 9177 of 9287 flops (98.8%) are clock-gated (at least 90%)
   PASS operand_isolation/netlist/idle: no multiplier or squarer input toggles while its unit is idle (12 registers, 322 bits, 0 toggles with work)

Against the sixth run, setup at SS fell from +47.8 to +30.5 ps with the new
synthesis, and clk_core insertion fell from 319.1 to 302.1 ps. Idle power
fell from 14.1% to 12.9% of full load.

``make own-damaged`` followed, and each of the eight own checks (starting
utilization, SLVT share, clock insertion, four-state simulation, scan shift,
power ratios, gated flops and operand isolation) failed its damaged input
with every expected line.
