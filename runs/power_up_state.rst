Gate-level failure from one power-up state
==========================================

The ninth make signoff failed ``gatesim`` on the final netlist. Every bench
test failed from random power-up seed 1 with one error, while seeds 2 and 3,
the all-ones start and the synthesized netlist passed. The check's lines::

  fail final/test=workload: fails from seed1: BENCH FAIL 1 errors in test workload, after: ERROR 10.000 ns: ahb: hreadyout 1 hresp 1 with no transfer in its data phase, fabric in reset
  ERROR 10.000 ns: ahb: hreadyout 1 hresp 1 with no transfer in its data phase, fabric in reset
  BENCH FAIL 1 errors in test random

Reproduction
------------

The testbench was built on that run's flat final netlist with the check's own
Verilator command, and on the RTL with the same options and the RTL file list
of ``design.json``. A small monitor module was bound into each build to print
the fabric-side AHB state. ``scripts/power_up_sweep.sh`` repeats the RTL part
(``make power-up``) with the monitor in ``tests/cases/power_up/monitor.sv``;
the netlist builds were made by hand in a scratch folder. The RTL assertions were left out of the builds with
a random start, because they fire on the power-up state before the reset has
acted and the netlists carry none. Test ``random`` was run with
``+verilator+rand+reset+2`` and ``+verilator+seed+N``. The final netlist
repeated the error of seed 1 exactly. Its state after power-up and after each
of the first five ``clk_fabric`` edges was as follows (``stage1`` and
``stage2`` are the fabric reset synchronizer, in which 1 means not in reset).

=========  =======  ======  ======  ===========  =========  =====  =======  ==========  ========  ======
edge       time ns  stage1  stage2  core_access  hreadyout  hresp  request  ready sync  ack sync  settle
=========  =======  ======  ======  ===========  =========  =====  =======  ==========  ========  ======
power-up   0        1       1       1            1          0      0        1           0         4
0          1.25     0       1       1            0          0      0        1           1         5
1          3.75     0       0       1            0          0      0        1           0         0
2          6.25     0       0       0            0          1      0        0           0         0
3          8.75     0       0       0            1          1      0        0           0         0
4          11.25    0       0       0            1          0      0        0           0         0
=========  =======  ======  ======  ===========  =========  =====  =======  ==========  ========  ======

Cause
-----

Both synchronizer flops started as not in reset, so the AHB slave first saw
the reset at the third edge (edge 2). The response registers have no reset,
and the start left a core access pending (``core_access`` 1). At edge 0 it
became a waiting access with ``ahb_hreadyout`` low. Neither edge 0 nor edge 1
completed it, because ``request`` was low and the acknowledge counter had not
settled. At edge 2 the reset branch ended it with the two-cycle ERROR
response, which the specification requires for a core access still waiting
when the logic first sees the reset. Its second cycle (``ahb_hreadyout`` 1,
``ahb_hresp`` 1) follows edge 3 and is judged at 10 ns. The testbench judges
the port from the fourth ``clk_fabric`` edge, while the interface
specification promises an idle port only from the fifth rising edge after
``rst_fabric_n`` falls. The netlist is not at fault, since the RTL fails in
the same way from other seeds.

================================================  ===========  =========================================
build                                             seeds        failing runs of test ``random``
================================================  ===========  =========================================
RTL                                               1 to 300     6 (35, 135, 152, 162, 287, 296)
RTL                                               1 to 3000    49, all with this error at 10.000 ns
final netlist                                     1 to 300     9 (1, 77, 100, 140, 150, 202, 227, 234, 288)
RTL without the ERROR for a waiting access        1 to 3000    0, but test ``fabric_reset`` fails
RTL, testbench copy judging from the fifth edge   1 to 3000    0
================================================  ===========  =========================================

The last two rows are trials in scratch copies and were not kept. With
``scripts/power_up_sweep.sh`` on the RTL of commit 3480774, seed 35 of seeds
30 to 40 failed in the same way. Without the
ERROR for a waiting access, test ``fabric_reset`` failed with 18 errors, the
first of them::

  ERROR 5440.000 ns: ahb: transfer waiting when the fabric reset began has hreadyout 1 hresp 0 in the next cycle, expected the first ERROR cycle

Why the RTL is not changed
--------------------------

No RTL change can pass this testbench from every power-up state. The reset pin
reaches the fabric logic only through the second synchronizer flop, so with
both flops starting as not in reset no flop can see the reset at edges 0 and 1.
A core access takes about six fabric cycles, and every flop of the fabric
domain, the handshake synchronizers included, can start in the state of the
first wait cycle of a real access. From that state the access is still
waiting at edge 2, and the fabric's state and inputs there are those of a real
access whose reset pin fell two edges earlier. The ERROR rule then forces the
first ERROR cycle after edge 2, and AHB-Lite forces the second after edge 3.
Clearing the response registers by the reset, or dropping the ERROR for a
waiting access, breaks the rule for real transfers, as the trial above shows.

The testbench is held fixed, so the failure stays listed in
``signoff/pending``. It passes once the testbench starts judging the idle port
at the fifth edge, as the interface specification states.

Not checked
-----------

Only test ``random`` was run from random starts, and only on the RTL and the
final netlist. The synthesized netlist was not swept. The testbench copy that
judges from the fifth edge was run only with random starts of test
``random``, and the trial without the ERROR only with tests ``fabric_reset``,
``random``, ``review``, ``ahb`` and ``core_reset`` from the bench's own start.
The argument above was not model-checked.
