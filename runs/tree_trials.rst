Scan-input slew and tree trials
===============================

The first ``make signoff`` from a clean checkout (commit 4513da0, twelve
threads) was stopped after the clock-tree stage, because the placed database
showed why the scan-input slews of the first full pass had survived repair.
Three trials of the tree stage then ran on the placed database of the next
clean run (commit aa93265) at three threads, beside that run.

Scan-input slew
---------------

At the placed database every scan input sat just under the Liberty limit of
320 ps at SS, and a few were over it:

.. code-block:: text

   g_engine[0].u_engine/entry_metric[569]$_DFF_P_/SI  320.00  320.11  -0.11 (VIOLATED)
   SI 315.615875 {g_engine[1].u_engine/child_metric[44]$_DFF_P_/SI}
   SI 315.468384 {u_prefilter/product_real[162]$_DFF_P_/SI}

        6   24.260  306.947  178.843  178.843 ^ g_engine[1].u_engine/parent_metric[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    320.113   35.698  214.542 ^ g_engine[0].u_engine/entry_metric[569]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

An SDFHx1 output reaches 307 ps of slew at 24 fF, and ``repair_design``
without a margin stops exactly at the limit, so the routed wires took the
scan inputs over it (up to 475 ps in the first full pass). The placement and
global-route repairs now run with a slew and capacitance margin of 20%. On
the placed database of commit aa93265 that repair found 817 slew and 63
capacitance violations and inserted 1,635 buffers in 674 nets, against 578
buffers in 197 nets without the margin.

Clock insertion
---------------

The stopped run's tree stage estimated 384 ps of clk_core insertion, with the
latest group of registers at a mean of 364.5 ps before balancing. The
latest path through the trunk, with placement parasitics at SS:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    6.1   51.3   24.4   24.4 ^ clk_core (in)
        1   21.9   25.2   31.6   56.0 ^ clock_trunk_corner_buffer/Y (BUFx12f_ASAP7_75t_L)
        2   21.2   25.6   68.6  124.6 ^ clock_trunk_centre_buffer/Y (BUFx24_ASAP7_75t_L)
        4   34.5   34.4   43.6  168.2 ^ clock_trunk_east_buffer/Y (BUFx24_ASAP7_75t_L)
       45   97.9   77.0   69.1  237.3 ^ clock_tap_6_buffer/Y (BUFx24_ASAP7_75t_L)
        1    8.1   55.3   55.7  292.9 ^ u_tap_tables/g_engine[1].u_gate.u_gate_copy13/GCLK (ICGx2_ASAP7_75t_L)
        8   21.8   31.5   39.9  332.8 ^ clkbuf_0_u_tap_tables/g_engine[1].engine_clock_copy13/Y (BUFx12f_ASAP7_75t_L)
        8    5.6   12.4   27.4  360.2 ^ clkbuf_3_0__f_u_tap_tables/g_engine[1].engine_clock_copy13/Y (BUFx12f_ASAP7_75t_L)

The trials changed only the trunk and the gates:

=====================================  ==============  =========  ======
tree stage, placement of aa93265       latest group    insertion  skew
                                       before balance
=====================================  ==============  =========  ======
as committed                           364.5 ps        383 ps     58 ps
centre drives the eight taps directly  358.2 ps        392 ps     72 ps
as above, gates resized to ICGx4       351.1 ps        stopped    -
=====================================  ==============  =========  ======

Without the half-level buffers the centre buffer's load slowed the near taps
less than the far ones, and the balancing did not converge in its eight
rounds, so insertion and skew grew. The larger gates did not fit around the
taps: ``[ERROR DPL-0033] detailed placement checks failed``. Neither change
was taken. These estimates use the M5 resistance for every clock wire, while
the trunk is routed with double width on M6 and M7: in the first full pass
signoff's mean clk_core arrival on extracted parasitics was 322 ps, about
40 ps below the tree stage's estimate. Insertion is therefore judged on the
routed database by the project's own insertion script.

Second series: taps, gate drive and clock layers
------------------------------------------------

Six more trials of the tree stage ran at three threads on the placed database
of commit e475519, beside the run of that commit. The tree stage had
estimated 395 ps of insertion there, with the latest group at a mean of
368.9 ps before balancing. Three causes were read from its paths:

- The tap buffers drove up to 45 gates and 98 fF, at 69 ps.
- Below each gate the tree builder put a root buffer (about 30 ps) in front
  of the leaf buffers.
- The latest pins were SRAM clock pins: the input SRAM's buffer stood beside
  the leaf driver and drove 15 um of wire to the pin, 20.5 ps after the
  buffer.

.. code-block:: text

   tap sites split into taps of at most 12 loads, root buffers kept:
     4   13.7   87.6   52.9  357.4 ^ u_prefilter/g_entry_gate[0].u_gate.u_gate_copy1/GCLK (ICGx2_ASAP7_75t_L)
   the same with the gates sized to ICGx4:
     4   10.9   39.6   36.6  320.7 ^ u_list_unit/u_llr/u_leaf_gate.u_gate/GCLK (ICGx4_ASAP7_75t_L)

=============================================  ==============  ============  ======
tree stage, placement of e475519               latest group    insertion     skew
                                               before balance
=============================================  ==============  ============  ======
as in e475519                                  368.9 ps        395 ps        62 ps
taps of at most 12 loads                       361.6 ps        387 ps        61 ps
as above, root buffers removed, ICGx2 gates    395.6 ps        406 ps        46 ps
as above, gates sized to ICGx4 after the tree  355.2 ps        stopped       -
as above, resized gates legalized              355.3 ps        360 ps        41 ps
quarter buffers in place of half buffers       360.0 ps        365 ps        42 ps
committed in 1344a19 (ICGx4 from the start)    355.2 ps        361 ps        42 ps
=============================================  ==============  ============  ======

The ICGx2 gates were too weak to drive the first tree level themselves. The
ICGx4 trial stopped on ``[ERROR DPL-0033] detailed placement checks failed``
because the gates are FIRM during the tree and were swapped in place, so 46
overlapped their neighbours; the first series' ICGx4 trial most likely failed
the same way. Swapped before the gates are legalized at their taps, they fit.
Quarter buffers shortened the tap wires but lengthened the centre's, and the
latest group came out later.

The routed trunk of the first ``make signoff`` run was read back from its
final database, as wire length by layer:

.. code-block:: text

   clock_trunk_corner  M4 72  M5 41
   clock_trunk_centre  M4 92  M5 4
   clock_trunk_west    M4 15  M5 64  M6 77
   clock_trunk_east    M4 86  M5 61

Most of the trunk was on M4 at minimum width, not on M5 to M7 as specified,
because the clock nets were allowed M4 to M7. Global route of the repaired
database of e475519 with clock nets on M5 to M7 had no overflow, put the
trunk guides on M5 and M6, and raised the total wire length from 841,001 to
867,321 um. Commit 1344a19 takes the taps of at most 12 loads, the ICGx4
gates without root buffers, the SRAM buffers at the pin and the M5 to M7
clock layers. These figures are all tree-stage estimates with M5's resistance
for every clock wire; the routed insertion comes from the whole run of that
commit.

Third series: after the fitted estimate
---------------------------------------

With the fitted layer values of ``runs/estimate_correlation.rst``, the tree
stage of commit b62abd7 estimated 376 ps of insertion and 45 ps of skew, and
the fourth run's routed database measured 352.4 ps and 60.7 ps with the
project's script on the route stage's extraction, 9 ps later than the third
run's 343.2 ps. The latest register was ``u_list_unit/read_subchannel`` at the
northeast corner. The latest clock path of the incremental ECO trial
(``runs/incremental_eco.rst``) was read stage by stage, as the capture path
at SS:

.. code-block:: text

   14.9  clk_core (in)
   23.8  clock_trunk_corner_buffer  BUFx12f
   52.8  clock_trunk_centre_buffer  BUFx24
   40.9  clock_trunk_east_buffer    BUFx24, fanout 16, 83.2 fF, slew 67.6
   78.4  clock_tap_21_buffer        BUFx24, fanout 21, 32.6 fF
   43.8  g_engine[1]... u_entry_gate.u_gate  ICGx4
   31.2  leaf buffer                BUFx12f
    4.9  wire to the register

Each half buffer drives 16 tap buffers, and the slew it gives them makes the
tap stage the slowest one. Two trials of the tree stage ran at one thread on
the fifth run's placement (commit 56b31bc):

=============================================  ============  ======
tree stage, placement of 56b31bc               insertion     skew
=============================================  ============  ======
as in 56b31bc                                  376 ps        45 ps
tap buffers BUFx12 (half the input pin load)   375 ps        45 ps
gate copies of at most 24 registers, not 48    386 ps        49 ps
two buffers in each half, north and south      371 ps        49 ps
=============================================  ============  ======

Smaller tap buffers changed nothing, so the tap stage is not set by their
pin load. Smaller gate groups gave 404 gate copies instead of 218, more taps
on each half buffer and a later tree. Neither was taken. Two buffers in each
half, at three and five eighths of the core height, each driving the taps of
its side's two sites, gained 5 ps at the tree stage and are taken. Unlike
the quarter buffers of the second series, they leave the centre buffer's
wires as short as before. The gain was not yet measured on a routed
database.
