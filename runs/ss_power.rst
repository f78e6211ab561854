Power of release 1.0 at SS
==========================

Release 1.0 budgeted idle power at TT, while the specification states every
target at SS (0.63 V, 100 C). The power check now judges the ratios at SS and
gives TT beside them. It was run on release 1.0's final netlist (the eighth
``make signoff``, commits 1453ea5 and 9f2c24b) with signoff's SS and TT
parasitics of that run and the bench activity that the own checks dumped from
the same netlist::

  standard-cell power at TT: idle 1.707 mW (12.9%), quarter load 3.424 mW (25.9%), full load 13.228 mW (estimate)
  standard-cell power at SS: idle 3.311 mW (27.0%), quarter load 4.356 mW (35.5%), full load 12.258 mW (estimate)
  FAIL power_ratio/idle: 27.0% of full load at SS (at most 15%), estimate
  PASS power_ratio/quarter: 35.5% of full load at SS (at most 40%), estimate

Every figure is an estimate, because the SRAMs' typical-only views load and
drive the cells around them.

Leakage at SS
-------------

Leakage at 100 C depends on the state that the activity leaves in each cell,
so it is given for the idle run and for the sustained workload.

=========  ======  ================  ====================
flavour    cells   idle (mW)         full load (mW)
=========  ======  ================  ====================
RVT        46,443  0.089             0.058
LVT        14,129  0.412             0.371
SLVT       16,318  1.676             1.073
total      76,890  2.177             1.502
=========  ======  ================  ====================

An SLVT cell leaks about 100 nW at idle, an LVT cell about 29 nW and an RVT
cell about 2 nW. The LVT cells are mostly the flip-flops and clock cells,
which the flow keeps in LVT.

Idle dynamic power by clock stage at SS
---------------------------------------

Each cell is placed in the first stage that a walk from the clock ports
reaches it in: the trunk buffers, the tap buffers, the buffers below the taps
that lead to free registers and to the balance chains in front of the gates,
the free registers themselves, the clock gates, everything below a gate, and
the ``clk_fabric`` tree with its registers.

========================================  ==========
stage                                     idle (mW)
========================================  ==========
trunk buffers                             0.104
tap buffers                               0.358
buffers below the taps, balance chains    0.333
free registers                            0.057
clock gates                               0.081
below the gates                           0.143
``clk_fabric`` tree and registers         0.058
logic outside the clock network           0.000
total                                     1.134
========================================  ==========

About 0.88 mW of the 1.134 mW is the free-running ``clk_core`` network above
the gates, which an idle gate at the root stops. Leakage, at 2.177 mW, is the
larger part, and 1.676 mW of it is SLVT. Both are needed to reach 15%: with
the trunk running, the idle ratio stays above 15% unless leakage falls to a
quarter.

The breakdown is printed by ``scripts/power_ratio.sh`` (``make own``), whose
SS sessions also write each stage and flavour line into their logs.
