Clock tree with taps and gate copies
====================================

The trial tree of :doc:`registered_taps` reached 434 ps of ``clk_core``
insertion at SS against the limit of 350 ps. It had one trunk buffer at the
die centre and let the tree builder reach all 83 clock gates and the free
registers from there, so every gated path crossed four tree levels above its
gate and two to four below it. The gates with many registers (the tap-table
sets with 640 each, the prefilter coefficients with 448) set the insertion,
and every other group was padded up to them.

The figures below are from ``flow/scripts/cts.tcl`` on the placed database,
with placement parasitics, the clock wires estimated on M5, the late derate
of 5%, and propagated clocks. They are estimates of the routed figures, which
signoff reads from extracted parasitics. Each trial ran at four threads on a
copy of the same ``place.odb`` (commit 1d7ceb2 RTL) in its own folder.

Changes tried
-------------

#. Gate copies. A gate with more than 48 registers is copied once for each
   group of 48, the groups found by k-means on the registers' places. All
   copies share the enable, so there is still one gate level. 83 gates became
   218. With the tree builder still building the top from the centre, the
   latest group fell from 413.7 to 374.8 ps, but the builder put the 216 gate
   clock pins on a macro tree of depth 4 with an average sink wire of 111 um.
#. Taps. The trunk was drawn by the script: a buffer at the south-west pin,
   one at the core centre, one in each half, and four taps in each half, one
   in the centre of each quarter of the half. Each gate hangs on its nearest
   tap and is placed there, so below the taps only the gates' clock pins
   toggle at idle. The first run measured 495 ps.
#. The tree builder moved every gate back among its registers. A check after
   the trunk's legalization showed the gate of ``g_entry_gate[13]`` at the
   tap (117.6, 93.7 um). After ``clock_tree_synthesis`` it was back at
   (125.9, 117.2 um), 31 um away:

   .. code-block:: text

      before dpl 117585 94500 PLACED
      after dpl 117612 93690
      g_engine\[0\].u_engine/g_entry_gate\[13\].u_entry_gate.u_gate 125928 117180 PLACED clk=clock_tap_5

   The gates are now set FIRM before the tree is built.
#. Balancing. An early group gets a chain of BUFx2 in front of its gate.
   Counting the chain from an assumed 25 ps a buffer, and rounding up,
   overshot the target. When the target was instead taken as each round's
   latest group, the overshoot raised the target in every round, and the run
   diverged to 551 ps:

   .. code-block:: text

      balance round 0: target 356.6 ps, 170 groups delayed
      balance round 3: target 436.0 ps, 185 groups delayed
      balance round 7: target 482.4 ps, 78 groups delayed

   The target is now the latest group before balancing. A chain is counted
   from below, with 35 ps for its first buffer (which also drives the wire
   from the tap) and 18 ps for each further one.
#. The free registers of each tap hang on one BUFx6f at the tap, so that the
   tap drives the gates and one pin. The trunk buffers are BUFx24 from the
   centre down.

Results
-------

======================================  ============  =========  =========
trial                                   latest group  insertion  skew
                                        (ps)          (ps)       (ps)
======================================  ============  =========  =========
registered tap sets (before)            413.7         434        56
gate copies, built top                  374.8         416        54
taps, gates moved back by the builder   375.6         495        128
taps, gates kept at the taps            356.6         404        57
moving balance target                   356.6         551        76
fixed target, counted chains, BUFx24    361.1         393        68
the same on the review-case RTL         364.5         384        59
======================================  ============  =========  =========

The last row is the flow's run on the RTL of commit ff4ce4b. The latest groups
are the entry gates of engine 1 and the tap-table copies, at taps that drive
about 40 gates each (tap 6 carried 86.8 fF, with an 85 ps slew at the gates'
clock pins and 50 ps through each gate):

.. code-block:: text

   40   86.8   84.9   69.0  229.4 ^ clock_tap_6_buffer/Y (BUFx16f_ASAP7_75t_L)
    1    6.6   46.3   50.7  280.1 ^ g_engine[1].u_engine/g_entry_gate[2].u_entry_gate.u_gate/GCLK (ICGx2_ASAP7_75t_L)

Before balancing, the latest group is still about 15 ps over the limit in
this estimate. The trunk's double-width wires on M5 to M7 are estimated at
single width, so its routed delay should come out lower. The routed figure is
signoff's ``clock_latency_ns`` and the project's own
``scripts/clock_insertion.tcl`` on the extracted parasitics.

Left to try: splitting the taps that drive 40 gates, larger clock gates where
a gate drives a long wire to its registers, and a trunk that takes the south
edge toward the south-east, since the latest gates lie there and the centre
route costs about 90 um of extra wire to reach them.
