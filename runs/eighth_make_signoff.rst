Eighth make signoff
===================

``make signoff THREADS=12`` ran in a clean clone of commit 1453ea5 with an
empty build folder, and built every stage from synthesis to the hand-off
views. It is the release run of 1.0: the seventh run had reused a build
folder from an earlier commit, and this one shows that the committed files
alone rebuild the block. Synthesis took 5 minutes and the floorplan to the
views 3 hours 3 minutes, of which the route stage took 110 minutes and the
two ECO rounds 47.

Its signoff call failed one check, ``rebuilt``, on the Liberty models
committed from the seventh run:

.. code-block:: text

   FAIL  rebuilt      3 of 5 items passed, 0 s
           fail views/chinquapin_fast.lib: 97 entries differ from build/flow/views/chinquapin_fast.lib: chinquapin/ahb_hready/capacitance (1.2904 against 1.2021), chinquapin/ahb_hreadyout/capacitance (0.5603 against 0.6275), ...
           fail views/chinquapin_slow.lib: 89 entries differ from build/flow/views/chinquapin_slow.lib: ...
   SIGNOFF FAIL chinquapin (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The two models were committed from this run's views (commit 9f2c24b; the LEF
and both SDCs were equal already), and ``make signoff THREADS=12`` ran again
in a clean clone of 9f2c24b with this build folder. Every stage has the same
inputs by content in both commits, so make ran only the signoff call, the
own checks and their damaged-input runs.

Why the routing differs between clean runs
------------------------------------------

Synthesis gave the same netlist as the seventh run apart from the source
paths in its attributes, and the floorplan, grid and scan databases were
equal byte for byte. The globally placed database was not: 48 bytes
differed, at offsets that hold object numbers, while the logs of every stage
up to repair were equal line for line. Detailed routing was the first stage
whose log differed:

.. code-block:: text

   this run       [INFO DRT-0186] Done with 29752 vertical wires in 7 frboxes and 59503 horizontal wires in 5 frboxes.
   seventh run    [INFO DRT-0186] Done with 29755 vertical wires in 7 frboxes and 59510 horizontal wires in 5 frboxes.

The global stage removes the tie cells and nets that held ``scan_out`` low
once the chains drive those ports, and it takes them in ``lsort -unique``
order of their Tcl handles. A handle is the object's address written byte by
byte from the lowest, so the sort follows low address bits that
address-space randomization moves from one process to the next. The freed
net and instance numbers go to the buffers that later stages create, and the
router's order follows those numbers. Two runs of the global stage on this
run's scan database at twelve threads gave databases equal to this run's.
The same stage with the removal order reversed gave one that differs at the
same offsets (96 bytes), and the seventh run's differs from this run's at
those offsets as well.

The change is to remove the nets in order of their names. It moves every
stage after global placement, so it needs a whole clean run of its own, and
it is not in this release. Until then, two clean runs can differ by a few
tenths of a picosecond in slack and by a few percent in port capacitance,
and the committed Liberty models match only the build that they came from.

Figures
-------

Every stage up to global routing repeated the seventh run's figures. After
detailed routing:

=======================  ======================  ======================
figure                   seventh run             this run
=======================  ======================  ======================
routed, setup at SS      +30.3 ps                +30.3 ps
routed, hold at FF       +8.5 ps                 +8.4 ps
ECO rounds               1 slew buffer each      1 slew buffer each
setup at SS, signoff     +30.525 ps              +30.527 ps
hold at FF, signoff      +8.508 ps               +8.441 ps
hold at TT, signoff      +15.9 ps                +16.3 ps
wire length              389,129 um              389,138 um
power, signoff           32.1497 mW              32.1499 mW
=======================  ======================  ======================

The signoff call of the clean clone of 9f2c24b:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  rtl          7 of 7 items passed, 1174 s
           note: not a full proof: 452 of 28616 compare points rest on 20000 random cycles (g_engine[0].u_engine.child_metric[0], g_engine[0].u_engine.child_metric[10], g_engine[0].u_engine.child_metric[11] and 449 more)
   SIGNOFF PASS chinquapin: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed as well, and every figure equals the first call's
on the same build. signoff reads a clk_core latency of 255.7 ps at SS, a skew
of 50.7 ps, a clock-pin slew of 37.1 ps, a port skew of 32.8 ps, a static IR
drop of 6.25 mV (0.89%, an estimate, since it rests on the specification's
assumed SRAM power) and 0 DRC markers outside the classes that stock blocks
break (21,347 there).

Own checks
----------

``make own`` ran after the signoff call, on its parasitics, and every figure
equals the seventh run's:

.. code-block:: text

   PASS start_utilization: 54.22% (53.5 to 54.5%)
   PASS vt_share: SLVT 21.2% of cells (at most 35%)
   PASS xcheck rtl
   PASS xcheck final
   PASS scan_shift/balance: clk_core chains of 1291 to 1326 flops, ratio 1.027 (at most 1.10)
   PASS scan_shift/chains: every chain gave the pattern back after its length, with its inversion
   PASS clock_insertion: insertion 302.1 ps (at most 350 ps)
   PASS clock_insertion: skew 48.0 ps (at most 80 ps)
   standard-cell power: idle 1.707 mW, quarter load 3.424 mW, full load 13.228 mW (estimate)
   PASS power_ratio/idle: 12.9% of full load (at most 15%), estimate
   PASS power_ratio/quarter: 25.9% of full load (at most 40%), estimate
   PASS gated_flops: 9177 of 9287 flops (98.8%) are clock-gated (at least 90%)
   PASS operand_isolation/netlist/idle: no multiplier or squarer input toggles while its unit is idle (12 registers, 322 bits, 0 toggles with work)

``make own-damaged`` followed, and each of the eight own checks failed its
damaged input with every expected line.

``signoff run --release`` ran afterwards in the same clone and on the same
build, with ``runs/signoff.csv`` as the signoff call had recorded it:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chinquapin: 30 passed; not applicable: frozen, antenna, levels, faults

The run's own-damaged step in the first clone was stopped once its own checks
had passed, since the second clone ran both again on the same build.
