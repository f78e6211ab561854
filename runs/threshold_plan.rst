Threshold voltage plan
======================

Release 1.0 leaks most of its idle power at SS through its SLVT cells.
Synthesis maps with all three flavours, and the VT swap of ``repair_timing``
moves a cell to SLVT wherever that helps a path, so after the tree 15,137
logic cells (21.6%) were SLVT. Nothing moved them back once timing was met.
The flops, clock gates and clock buffers are LVT by design, and the R and SL
flops stay ``dont_use``.

Leakage here is the slow corner's figure from ``report_power`` and
``sta::instance_power`` without activity, so it is averaged over states as
the tool gives it. It reads lower than the idle-state leakage of
``runs/ss_power.rst`` (1.27 mW against 2.18 mW for about the same netlist),
so the factor on leakage is what carries over. Timing before routing uses
``estimate_parasitics -placement``, and on the routed database the release's
own extraction. Every figure comes from databases of release 1.0's eighth
``make signoff`` (commit 1453ea5), run at four threads on a machine shared
with other jobs, so run times are rough.

Change
------

``flow/scripts/threshold.tcl`` holds the dont_use sets and two procedures
that the repair, route and ECO stages share. ``repair_setup`` repairs with
every SLVT cell ``dont_use``, so that the VT swaps of the first pass go to
LVT, then once more with SLVT allowed. ``repair_hold`` keeps the LVT and SLVT
buffers out, so that hold buffers are RVT. This is all of the plan that the
flow carries so far.

Two further steps were trialled and are not in the flow:

- a flavour assignment after the tree: every logic cell RVT, the cells whose
  slack then stays under 20 ps LVT, and those still under 20 ps SLVT;
- a recovery pass, ``recover_leakage``, which moves each SLVT logic cell to
  LVT, then each LVT logic cell to RVT, where the setup slack at its output
  stays above a margin, in batches from the largest slack down, with the
  cells of a failed batch tried again one at a time.

A logic cell here is any cell of the three flavours other than flops, clock
gates and ties that has no pin on a clock net. The three flavours of a cell
differ only in their implant layers (all 212 cells of the kit's LEFs
compared), so a change of flavour keeps every pin and wire.

A swap made through odb drops the estimated parasitics of the cell's nets,
and the timer then falls back to wire load models. In one trial this read
-419 ps of setup on a database at +1.6 ps, and ``repair_timing`` stopped with
``EST-0104 inconsistent parasitics state``. Every swap must therefore
estimate the cell's nets again.

Trials
------

RVT everywhere, as first planned, cannot be repaired in a stage's time. With
every logic cell RVT, setup at SS fell to -678.8 ps with 2,738 failing
endpoints, led by the engines' ``child_metric`` and ``feedback`` registers.
After 23 minutes of repair with SLVT ``dont_use`` it stood at -247.8 ps
(TNS -393.8 ns), and the run was stopped. With every logic cell LVT, setup
fell to -257.7 ps with 1,141 failing endpoints, and that run was stopped in
favour of the assignment by slack, which starts repair at -32.4 ps with 22
failing endpoints.

``repair_timing -recover_power 100`` on the routed database ran 682 s. It
changed 1,997 cells: 1,215 by flavour alone, and 782 to a smaller size
(``INVx2`` to ``INVx1`` and the like), which would need legalization and new
wires. Leakage fell by 7% and setup slack from 30.3 to 7.0 ps.

The assignment and the recovery ran as a repair stage on the release's tree
database. The first lines are the stage's own; the first ``repair_timing`` is
the pass without SLVT, and the second found nothing left:

.. code-block:: text

   after the tree at slow: setup -58.7 ps, hold -43.3 ps
   threshold voltages: 32474 logic cells rvt, 8670 lvt, 17545 slvt
   threshold voltages at slow: setup -32.4 ps, hold -32.5 ps
   threshold voltages at fast: setup 348.6 ps, hold -31.5 ps
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0051] Resized 18 instances: 18 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 433 endpoints with hold violations.
   leakage recovery: 15949 cells from SL to L, 7833 tried one at a time

The recovery's first pass moved 15,949 of the 17,545 SLVT cells to LVT, and
14,866 of 16,318 on the release's routed database with a 10 ps margin. On the
shared machine that pass alone took about 35 minutes in the stage and 23 on
the routed database. All three runs were stopped during the LVT to RVT pass,
to free the machine for the whole run of the idle gate, so the table has no
row after recovery. Most of the time goes
to the cells tried one at a time: a query after a swap costs the timer an
incremental update of about 40 ms, against 0.02 ms for a query with no
change.

Leakage is in mW at SS, cells are counted without taps, and slack is in ps
(setup at SS, hold at FF). The rows from the tree onward were timed with
placement estimates, the routed ones on the release's extraction.

=====================================  ======  ======  ======  =====  =====  =====  =====  ======  =====
database and step                      LVT     RVT     SLVT    LVT    RVT    SLVT   total  setup   hold
                                       cells   cells   cells   mW     mW     mW     mW
=====================================  ======  ======  ======  =====  =====  =====  =====  ======  =====
1.0 after the tree                     13,964  41,060  15,137  0.336  0.044  0.882  1.262  -58.7   -34.3
1.0 repaired                           13,980  41,863  15,249  0.337  0.045  0.888  1.270  1.6     7.4
1.0 routed                             14,129  46,441  16,318  0.341  0.049  0.950  1.340  30.3    8.4
tree, all logic RVT                    11,182  58,731  248     0.306  0.069  0.014  0.388  -678.8  -31.5
tree, all logic LVT                    69,871  42      248     0.774  0.000  0.014  0.788  -257.7  -34.3
tree, flavours by slack                19,487  33,127  17,547  0.368  0.038  0.954  1.359  -32.4   -31.5
then setup and hold repair             19,489  33,993  17,545  0.368  0.039  0.954  1.360  0.7     10.0
1.0 routed, ``-recover_power 100``     13,814  48,218  14,856  0.334  0.051  0.865  1.251  7.0     8.4
=====================================  ======  ======  ======  =====  =====  =====  =====  ======  =====

The rows "flavours by slack" and "then setup and hold repair" come from a
trial script with the assignment described above and one setup pass with
every flavour allowed. The 248 SLVT cells in the first trials are the tree's
dummy loads, which the trial stage made RVT. The flops,
clock gates and ties (9,692 LVT cells, 0.255 mW after repair) and the clock
buffers take no part, so they set a floor under every row.

Recovery in the ECO round
-------------------------

Without the cells tried one at a time, the recovery is fast enough for the
flow. On release 1.0's final routed database (``eco2.odb`` with its
extraction), at four threads, it ran 228 s::

  recovery SL to L above 320 ps: 7957 swapped, 0 back
  recovery SL to L above 80 ps: 4280 swapped, 972 back
  recovery SL to L above 10 ps: 3704 swapped, 3704 back
  leakage recovery: 12366 cells from SL to L
  leakage recovery: 12201 cells from L to R
  VT   SLVT    3952 cells   5.1%  0.229 mW
  VT   std cells 76890, leakage 0.633 mW
  VT   setup slow WNS -8.1 ps TNS -8.1 ps | hold fast WNS 8.4 ps

=====================  ======  ======  ======  =======  ======  =====
database               LVT     RVT     SLVT    leakage  setup   hold
                       cells   cells   cells   (mW)     (ps)    (ps)
=====================  ======  ======  ======  =======  ======  =====
1.0 final, routed      14,129  46,443  16,318  1.340    30.2    8.4
after the recovery     14,294  58,644  3,952   0.633    -8.1    8.4
=====================  ======  ======  ======  =======  ======  =====

Leakage falls by a factor of 0.47, and the SLVT share from 21.2% to 5.1%.
The recovery leaves eight slew misses of under 6 ps at 320 ps, on nets whose
driver went to RVT, and one endpoint at -8.1 ps, since each cell is judged by
its own output slack while several swapped cells can share a path.

The first ECO round with the recovery ahead of its repair stopped in
``repair_design`` with ``EST-0104 inconsistent parasitics state``. A test on
release 1.0's ``route.odb`` showed the same stop after 1,215 swaps made with
``replace_cell`` as with ``swapMaster``, before or after
``global_route -start_incremental``, and after reading the extraction again.
A repair after flavour swaps in the same session is therefore avoided: the
first ECO round runs the recovery after its repair, and the second round,
in a fresh session on a fresh extraction, repairs what the recovery leaves.
The first round's placed database from release 1.0's ``route.odb``, timed on
the routed extraction, showed one endpoint at -8.4 ps and the same eight slew
misses, with hold at FF unchanged at 8.4 ps. The timing that the round
itself prints after the recovery (-400 ps) is not valid, since the swapped
nets then carry estimates of the session's incremental state, so the round
prints none.

Unchecked
---------

- The recovery in the repair stage, with the cells tried one at a time, was
  not finished; only the faster recovery in the first ECO round is in the
  flow.
- No stage after ``repair`` ran with the assignment or the recovery. One ECO
  round with the recovery on the release's routed database was stopped in
  it, so the ECO router's handling of the swapped cells rests on the LEF
  comparison alone.
- The recovery's run time, about 35 minutes for its first half in a stage,
  is too long for the flow as it stands; most of it is the cells tried one at
  a time.
- Leakage at idle state and the power ratios were not measured; that needs
  ``scripts/power_ratio.sh`` on a finished database.
- Hold at TT is not loaded in the flow and was not checked.
- Synthesis still maps with all three flavours (``flow/config.mk`` is
  unchanged).
