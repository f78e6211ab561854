Idle gate in the clk_core trunk
===============================

The idle gate (``u_idle_gate.u_gate``) stops the whole gated ``clk_core``
tree at idle, and a small always-on branch beside it clocks the logic that
must see work arrive. The clock tree stage was tried on release 1.0's placed
database (the clean build of commit 1453ea5), edited by an odb script outside
the flow into the shape of the new netlist. An ICGx2 named
``u_idle_gate.u_gate`` was placed at the southwest ``clk_core`` pin, clocked
from the port, with its test pin on ``scan_en`` and its enable from the output
of ``u_input_buffer.port_enable``. It took every load of the port except the
always-on set. That set was chosen by name for the trial: the input buffer's
port gate with its registers, the input buffer's ungated registers, the core
reset synchronizer and the core end of the request synchronizer (99
registers). The new RTL's always-on set is larger, since its skid has four
entries, and it will be placed afresh.

Each trial ran ``flow/scripts/cts.tcl`` at four threads in its own folder. The
figures are tree-stage estimates at SS with placement parasitics, clock wires
on M5 and 5% derate. They include the SRAM clock pins, whose Liberty views
are typical only, so they are estimates. Setup and hold are the stage's own
lines before any repair.

Changes to the tree stage
-------------------------

The stage finds the idle gate by name and stops with an error if it is
missing or not on the port. The gate takes the place of the trunk's corner
buffer. The loads that the port reaches without passing it form the always-on
branch, which gets a BUFx2 and a BUFx12f at the pin, its gates left among
their registers and its free registers on one buffer at their centre, with a
tree below. The clock sink walk passes through the idle gate for grouping and
for the insertion report. Balancing first delays the always-on branch as a
whole, with a chain of BUFx2 at the pin, by the lack of its latest group. The
usual per-group chains then follow. The report adds the always-on and gated
mean arrivals.

First trial
-----------

The gate went in as an ICGx8DC, the largest gate cell. At SS, with a 50 ps
input slew, the Liberty gives it 35 ps into 22 fF, against 34.5 ps for the
BUFx12f that it replaces and 56 ps for an ICGx4. The latest group before balancing still moved from 351.8
to 375.1 ps. The stages up to the core centre, before balancing, were
(arrival and slew in ps):

.. code-block:: text

   release 1.0
    56.7   26.0 clock_trunk_corner_buffer/Y (BUFx12f_ASAP7_75t_L) at 21.0 21.9
   130.4   39.3 clock_trunk_centre_buffer/Y (BUFx24_ASAP7_75t_L) at 94.5 63.7
   first trial
    66.7   41.5 u_idle_gate.u_gate/GCLK (ICGx8DC_ASAP7_75t_L) at 21.0 2.2
   153.4   40.5 clock_trunk_centre_buffer/Y (BUFx24_ASAP7_75t_L) at 94.5 63.7

The gate's output came 10 ps later than the corner buffer's. The SDC models
the port's driver as a BUFx2_R, and the port net carried the gate's clock pin
(5.7 fF, against 2.3 fF for a BUFx12f) and the always-on branch's BUFx12f.
Balancing later put a BUFx2 in front of that buffer, and the gate's output
came 7 ps earlier (59.1 ps), but the target had already been taken. The other
13 ps are the wire to the centre. The gate drives it with a 41 ps slew
instead of 26 ps, and the wire is 20 um longer, since the legalizer had put
1.0's corner buffer 20 um north of the pin. The two latest pins were SRAM
clock pins (386.7 and 384.6 ps), up to 12 ps above the target of 375.1 ps,
because the SRAM buffer is one stage below the gate's registers.

Fixes
-----

#. The always-on branch enters through a BUFx2 from the start, so the port
   sees the same load before and after balancing.
#. A group with an SRAM is balanced by its SRAM pin where that is later than
   its registers' mean.
#. A group gate with an output slew over 60 ps after the tree is resized from
   ICGx4 to ICGx8DC and legalized before balancing (36 gates). Such gates set
   the latest groups, both here and in 1.0:

   .. code-block:: text

      256.9   30.5 clock_tap_15_buffer/Y (BUFx24_ASAP7_75t_L) at 158.1 14.3, 13 loads
      313.5   79.4 g_engine\[1\].u_engine/u_list_gate.u_gate_copy5/GCLK (ICGx4_ASAP7_75t_L) at 158.1 12.2, 8 loads

A fourth trial counted the always-on groups as already chained, at 18 ps a
buffer, so that they would land nearer the target. They overshot it, giving
377 ps of insertion and 56 ps of skew, and the change was dropped. That
script ran twice and gave equal figures. The final script's run repeated the
third trial's figures exactly.

Results
-------

================================  =========  =========  ==========  ==========
tree stage, SS                    1.0        idle gate  BUFx2       gates
                                  script                entry,      resized
                                                        SRAM pins   (final)
================================  =========  =========  ==========  ==========
latest group before balancing     351.8 ps   375.1 ps   368.8 ps    363.4 ps
insertion                         356 ps     387 ps     373 ps      367 ps
skew                              42 ps      50 ps      48 ps       46 ps
mean arrival, all registers       333.8 ps   361.1 ps   352.0 ps    345.6 ps
always-on mean (99 registers)     -          354.8 ps   359.1 ps    340.9 ps
gated mean (9,100 registers)      -          361.2 ps   351.9 ps    345.6 ps
port registers about the mean     -16.6 to   -8.5 to    -16.0 to    -8.9 to
                                  +19.4 ps   +15.3 ps   +17.5 ps    +12.5 ps
setup WNS, TNS (ns)               -0.059,    -0.060,    -0.068,     -0.039,
                                  -9.17      -4.17      -7.19       -4.62
hold WNS, TNS (ns)                -0.048,    -0.066,    -0.055,     -0.070,
                                  -3.18      -8.53      -5.53       -8.74
================================  =========  =========  ==========  ==========

The 1.0 column is the release's script on the unedited database, and it
repeats the release's ``cts.log``. The port registers are the 229 ``clk_core``
registers on paths from the data inputs or to the data outputs. The gated
tree with the idle gate ends 11 ps later than 1.0's at this stage. Without
the resized gates it ends 17 ps later, so the gate itself costs far less than
the 45 ps of a plain added ICGx2.

The worst hold paths now run from the always-on skid registers into the input
SRAM's write data. The SRAM pin is 364.8 ps, one of the latest, while the skid
registers are near the mean:

.. code-block:: text

   hold -69.9 u_input_buffer.u_skid.out_data[4]$_SDFFE_PP0P_/QN -> u_input_buffer.u_input_a/u_macro/wd_in[4]

Judgement
---------

The specification's limit is 350 ps, and the tree aims at 335 ps. 1.0's own
tree estimates 356 ps at this stage, while its routed database measured
302.1 ps with the project's insertion script, so a tree-stage figure of
335 ps fails 1.0 itself and cannot decide the question. The gap between the
two has not been steady. It was 54 ps in 1.0 but only 24 ps in the fourth
run (376 against 352.4 ps). With 1.0's gap, 367 ps gives about 313 ps routed,
and adding the 11 to 17 ps above to 302.1 ps gives the same range. With the
fourth run's gap it would be 343 ps. These are estimates, not measurements.
The idle gate stays in the trunk for the next whole run, and that run's
routed insertion from the project's script is the figure to hold against
335 ps. If it is over, the trunk goes back to the corner buffer.

Not run or not checked
----------------------

- Repair, routing, sign-off and the own checks were not run on any trial.
- The trial's always-on set and placement are stand-ins for the new netlist.
- The netlist bench has models for ICGx2 and ICGx4 only
  (``tb/models``, listed in ``design.json``). The ICGx8DC, used by the idle
  gate and the 36 resized gates, needs a model there before any netlist
  simulation.
- DRC and LVS of the ICGx8DC were not run. The cell is in the kit's LVT
  library and GDS.
- ``restitch.tcl`` is unchanged. It walks through the idle gate as it does
  through any gate, and its chains held 1,285 to 1,353 flops.
