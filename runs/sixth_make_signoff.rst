Sixth make signoff
==================

``make signoff THREADS=12`` ran in a clean clone of commit 1f01288. It adds
the reset pins' hold check to the flow's constraints (commit 4935549) and the
trunk of two buffers a half (commit 87f525d) to the fifth run. It reached the
first ECO round when signoff's drc check on the fifth run's database showed
the W.3 markers of the double-width trunk (``runs/trunk_width.rst``) and the
routed database showed one SRAM enable that the ECO's repair read as met
while the extraction had it at -0.5 ps at FF. The run was stopped, and
``make signoff THREADS=12`` went on in a clean clone of commit bdbc4c7 with
the stopped run's build folder. Every stage up to routing has the same inputs
in both commits, so make found them up to date by content and ran both ECO
rounds, the finish, GDS, the views, the whole signoff run and the own checks.

Stages
------

=======================  ===========  ==========  =============================
stage                    setup at SS  hold at FF  notes
=======================  ===========  ==========  =============================
place                                             257 slew repairs, 733 buffers
tree                     -50.5 ps     -29.4 ps    estimate 371 ps, skew 49 ps
repair                   +3.9 ps      +8.3 ps     589 hold endpoints, 993
                                                  buffers
global route             -42.9 ps     +8.7 ps     no overflow
global route, repaired   +20.8 ps     +15.8 ps    128 buffers on 56 nets,
                                                  5,448 hold buffers
routed (extraction)      +50.3 ps     -0.5 ps     0 markers, 13,552 um2 of
                                                  cells
ECO, first round         +47.5 ps     +9.9 ps     1 hold buffer, 294 trunk nets
                                                  routed again, 0 markers
ECO, second round        +47.5 ps     +9.9 ps     no change, no net routed
=======================  ===========  ==========  =============================

The figures are the flow's own, on its extraction. The route stage took 99
minutes at twelve threads, the first ECO round 18 and the second 3.

The one hold miss after routing was the enable of an input SRAM:

.. code-block:: text

   u_prefilter/issue_beyond$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   u_prefilter/_09346_/Y (AND3x1_ASAP7_75t_R)
   _4116_/Y (OR2x2_ASAP7_75t_SL)
   u_input_buffer.u_input_b/u_macro/ce_in (fakeram_256x64)     -0.51 slack (VIOLATED), fast

In the stopped run's first ECO round ``repair_timing -hold`` found this
endpoint, changed nothing and ended at +8.4 ps, because its estimate of the
nets that it had tried replaced their extraction. The fifth run's second
round had lost the wire of the net on ``issue_beyond``'s output without
changing a cell, and paid a whole router pass for it; an undone try of the
same kind is the likely cause, which was not traced further. The ECO now gives every endpoint
that misses hold on the extraction a buffer before its pin ahead of repair
(commit bdbc4c7); here that was one BUFx2, and the second round found nothing
to change or route.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 666 s
   PASS  drc          3 of 3 items passed, 1027 s
   FAIL  rtl          5 of 6 items passed, 1179 s
           fail registers: 260 of 9527 registers' next states differ from the RTL: u_prefilter.accumulator_imaginary_carry[0][10], u_prefilter.accumulator_imaginary_carry[0][11], u_prefilter.accumulator_imaginary_carry[0][12], u_prefilter.accumulator_imaginary_carry[0][13], u_prefilter.accumulator_imaginary_carry[0][14] and 255 more
   SIGNOFF FAIL chinquapin (not signed off): 27 passed; failed: rtl; open: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, placement, size, structure, bench, coverage,
design, grid, parasitics, crossings, corners, macros, lvs, constrained,
exceptions, sdc, equiv, gatesim, routing, power, mutants, ir and goals.
``rebuilt`` was open on its pending row, since the committed views came from
the third run.

=====================  ==========  ==========  ==========
figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +47.8 ps    +305.0 ps   +377.5 ps
hold, func             +20.0 ps    +22.3 ps    +10.0 ps
setup, shift           +839.1 ps   +950.6 ps   +1010.2 ps
hold, shift            +15.2 ps    +19.2 ps    +10.0 ps
=====================  ==========  ==========  ==========

signoff reads a clk_core latency of 269.0 ps at SS, a skew of 65.4 ps, a
clock-pin slew of 41.0 ps, a port skew of 43.6 ps, a static IR drop of
6.3 mV (0.89%, an estimate, since it rests on the specification's assumed
SRAM power) and 0 DRC markers outside the classes that stock blocks break
(20,925 markers there).

The RTL comparison paired every register of the second make signoff. Since
commit bc298cc the prefilter copies its two-element arrays element by
element, so that Icarus builds them, and synthesis now names the bits of both
elements under element 0:

.. code-block:: text

   \accumulator_real_carry[0][1]$_DFF_P_ ... \accumulator_real_carry[0][65]$_DFF_P_
   \tie_i[0][0]$_DFF_P_  \tie_i[0][1]$_DFF_P_
   only in the RTL: u_prefilter.tie_i[0]
   only in the final netlist: u_prefilter.tie_i[0][0]

The comparison then pairs element 0's RTL bits with netlist bits of the other
element, and every register fed from them differs. The bench on the final
netlist (gatesim, 24 of 24) and the equivalence of the synthesized and final
netlists pass on the same run. The fix is in the RTL, written so that
synthesis keeps each element's name, and it needs a rebuild from synthesis.

Own checks
----------

``make own`` ran after the signoff call, on its parasitics:

.. code-block:: text

   FAIL start_utilization: 54.55% (53.5 to 54.5%)
   PASS vt_share: SLVT 21.1% of cells (at most 35%)
   PASS xcheck rtl
   PASS xcheck final
   PASS scan_shift/balance: clk_core chains of 1290 to 1349 flops, ratio 1.046 (at most 1.10)
   PASS scan_shift/chains: every chain gave the pattern back after its length, with its inversion
   latest 319.1 ps at u_input_buffer.u_input_b/u_macro/clk
   earliest 263.9 ps at u_sequencer.loading$_SDFFE_PP0P_/CLK
   PASS clock_insertion: insertion 319.1 ps (at most 350 ps)
   PASS clock_insertion: skew 55.2 ps (at most 80 ps)
   standard-cell power: idle 1.907 mW, quarter load 3.635 mW, full load 13.489 mW (estimate)
   PASS power_ratio/idle: 14.1% of full load (at most 15%), estimate
   PASS power_ratio/quarter: 27.0% of full load (at most 40%), estimate
   PASS gated_flops: 9177 of 9287 flops (98.8%) are clock-gated (at least 90%)
   PASS operand_isolation/netlist/idle: no multiplier or squarer input toggles while its unit is idle (7 registers, 322 bits, 0 toggles with work)
   FAIL  clock_insertion passes but is still listed in signoff/pending

The utilization miss comes from the same commit: its one-level indexing in
the engines added 547 cells (engine 0 from 16,696 to 16,868, engine 1 from
16,491 to 16,866 without buffers and ties, ``scripts/cells_by_unit.py``),
and the die stays at the specification's 24,087 um2. Idle power rose from
12.5% of full load in the third run to 14.1%, within the 15% limit. Because
``make own`` failed, ``make own-damaged`` did not run in this call.
