Design review
=============

The plan was reviewed before design work for faults in ordinary operation, at
its limits, on errors and on mode changes, and against its budgets. Each
finding below gives the failing case, its severity, the fix that the
specification now carries and the test or run that covers it. R14 to R16 were
found while the specification was written, by working the same kind of
cases through it. R17 to R22 came from a second reading of the plan, with the
cases worked through the reference model. R20 and R22 showed no fault, and
their rows record the directed tests for rules that were already specified.
R23 came from measuring release 1.0 at the specification's corner, and R24 to
R28 from a reading of the idle-gate revision of the clocking and power plan
against the requirements. R29 to R33 came from a reading of the spare-cell,
metal-only ECO and hand-off margin revision against the requirements and
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One engine: the segment is 156 words and half a copy was 128, so the
       prefilter, a burst ahead, overwrote positions 128 to 155 before they
       were searched.
     - high
     - Each copy is a 256-word ring. The prefilter never writes a word that an
       unfinished window still reads.
     - Ring assertion in ``chq_engine_copy``. Back-to-back bursts at
       ``ENGINES`` = 1 in ``scripts/rtl_regression.sh``, bit-exact, with
       ``burst_cycles`` at most 5,200.
   * - R2
     - One engine: the window at 140 took its start state from positions 140
       to 143 and positions 140 to 143 were sent twice (160 LLRs).
     - high
     - The start state comes from the previous best leaf at the four
       positions before the window. An overlapped position takes its LLR from
       the earlier window only.
     - Bench run ``test=isi`` (noise-free, strong taps 1 to 4) at two engines,
       and at one and three engines in the regression.
   * - R3
     - Three engines: four windows of 80 x 6 + 16 cycles plus 40 cycles of
       table build come to 2,024 cycles against 2,000.
     - high
     - Two tap-table sets built a burst ahead. A window starts from the best
       leaf while the other seven are written back, so 4 x 488 = 1,952.
     - ``burst_cycles`` of the workload at ``ENGINES`` = 3 (at most 2,000)
       and 2 (at most 2,700).
   * - R4
     - A gate's enable was busy AND group enable. During a synchronous reset
       busy is 0, so gated flops kept their power-up values.
     - high
     - ``chq_clock_gate`` opens on enable OR reset.
     - Gate-level runs from random and all-ones starts (signoff gatesim).
   * - R5
     - A one-cycle fabric reset during a core read left the acknowledge high,
       so the next read ended at once with old data.
     - high
     - The core acknowledges only while its synchronized request is high.
       Each side waits for the other's signal to be low after its own reset.
       The core holds a ready level, and the fabric answers ERROR while it is
       low.
     - Bench run ``test=fabric_reset`` and ``test=core_reset``.
   * - R6
     - A write sampled in the first cycle after ``rst_fabric_n`` rises got
       OKAY and was lost.
     - high
     - The transfer is held with ``ahb_hreadyout`` low and served when the
       reset ends (see R15). Replaced by the fix of R19.
     - Bench run ``test=fabric_reset``, accesses in the first three cycles
       after the pin rises.
   * - R7
     - The sub-channel changed under the list unit while engine 1's leaves
       of the previous burst waited.
     - high
     - Ratio, radius and sub-channel travel with their burst. The list unit
       keeps each held burst's sub-channel.
     - Bench run ``test=backpressure`` with the sub-channel alternating and
       ``m_axis_tready`` low for 1,000 cycles at a burst end.
   * - R8
     - With every AHB port registered, the data phase showed the previous
       transfer, and IDLE needed a wait state.
     - high
     - Address-phase inputs are decoded into the registered outputs, which
       leaves 2.5 - 1.25 - 0.075 = 1.175 ns.
     - Bench run ``test=ahb``.
   * - R9
     - From the south-west pin to the north-east registers is about 237 um.
       In RVT at SS the clock path came to about 390 ps against 350.
     - high
     - LVT clock buffers and gates, clock wires on M5 to M7, every gated net
       listed to the tree builder, a 320 ps insertion target.
     - Trial clock tree on the placed database, then signoff's
       ``clock_latency_ns``, ``clock_skew_ns`` and ``port_skew_ns``, and the
       own insertion script on the routed database. The first and second
       ``make signoff`` runs measured 389.7 and 413.1 ps of insertion, so
       insertion is still open. The tree of commit 1344a19, with every clock
       net on M5 to M7, measured 343.2 ps and 54.5 ps of skew on the routed
       database of the third run, before its ECO.
   * - R10
     - Engine 1's first window gives 12 LLRs, so windows do not align to
       beats, and 156 LLRs leave half a beat undefined.
     - medium
     - Contiguous packing, 20 beats, ``tlast`` on beat 19 with its bytes 4 to
       7 zero.
     - Every bench run checks beats against the model's vectors.
   * - R11
     - The prefilter writes a copy word every 8 cycles and the engine reads
       every 6, so writes meet reads on the single-port SRAM.
     - medium
     - Engine reads win. The prefilter holds its word for the next free cycle.
     - Assertions in ``chq_engine_copy`` that no word is lost and no read is
       delayed, and the bit-exact results.
   * - R12
     - The coefficient SRAM between the south macros and a 14 um rule left
       53% density east of the copy column and 27% west.
     - medium
     - Coefficient SRAM in the central band, copy column at about x = 41 to
       58 um, tap cells at every row end.
     - Density by region after global placement, the tap rule in
       ``signoff run --early``.
   * - R13
     - About 200 toggling gates, the tree above them and 250 ungated flops
       came to 20% of full-load power at idle.
     - medium
     - About one gate per unit stage group, near the trunk taps. SRAM clocks
       behind their unit's gate. Idle budget 10% at TT.
     - Idle and full-load power from the project's power script with the
       testbench's activity.
   * - R14
     - If only expansions counted as visits, a window could make 80
       expansions plus a backtrack and up to four leaf steps after each deep
       one, about 80 x 6 + 64 x 5 = 800 cycles, against 488.
     - high
     - Every step of the search is a visit. A backtrack or a leaf takes one
       cycle and an expansion six, so 80 visits take at most 480 cycles.
     - ``burst_cycles`` of the workload, whose windows all reach the cap.
   * - R15
     - ``ahb_hreadyout`` was to stay high during the fabric reset, but the
       pin reaches the logic only through the two-flop synchronizer. A
       transfer sampled one edge after the pin rises cannot then be told
       from one sampled while the pin was low.
     - high
     - A transfer sampled during the reset gets wait states until the
       synchronizer shows the pin's level at that edge. It is dropped with
       OKAY if the pin was low, and served if it had risen. Replaced by the
       fix of R19.
     - Bench run ``test=fabric_reset``.
   * - R16
     - ``s_axis_tready`` is registered behind a two-entry skid buffer, so up
       to two beats of the next burst were taken before its bank was known to
       be armed.
     - medium
     - The skid buffer's ready is computed for the next cycle. The input
       buffer lowers it with the burst's last beat when the next bank is not
       armed.
     - Bench run ``test=ahb`` (a burst waits for its bank).
   * - R17
     - Taps 1 and 0.9 on both antennas, no noise, radius 1.2. Engine 1's
       first window started from child 0 at positions 72 to 75. When
       position 75 holds another symbol, every leaf of that window lies
       outside the radius, so positions 80 to 91 were lost.
     - high
     - Bank word 29 gives the start state of the first window of engines 1
       and 2, each with its own given bit. With the bit clear the window
       starts from the zero state as before.
     - Bench run ``test=review``, bursts 0 and 1. Model tests
       ``test_case_1_engine_one_needs_its_start_state`` and
       ``test_word_29_*``.
   * - R18
     - A window without a leaf handed the zero state to the next window.
       With strong taps 1 to 4 and engine 0's first window under
       interference, all five windows of engine 0 found no leaf.
     - high
     - The first descent of every window ignores the radius, and its leaf
       path is kept as the fallback path. A window without a valid leaf
       hands on the fallback path. It still counts as empty and gives LLR 0.
       When the window itself started from a wrong state, the fallback path
       can be wrong at the positions it hands on, so one more window can be
       lost.
     - Bench run ``test=review``, burst 2. Model tests ``test_case_2_*``,
       one of which shows the second lost window.
   * - R19
     - A write sampled while ``rst_fabric_n`` was low ended OKAY with no
       effect, so the master took a lost write for a done one.
     - high
     - Every transfer sampled while the logic sees the fabric reset gets the
       two-cycle ERROR response and has no effect. A core register transfer
       still waiting on the handshake when the reset arrives ends the same
       way. The response registers have no reset, so that they can answer.
     - Bench run ``test=fabric_reset``.
   * - R20
     - A core reset after 100 beats of a burst, then the remaining 56 beats
       with ``tlast`` on the last.
     - none
     - No change. The short burst waits for bank 0, is dropped and counts in
       BADBURST, and bank 0 stays armed. The interface now states this case.
     - Bench run ``test=core_reset``: the fragment, then a full burst with
       bank 0's coefficients, bit-exact, and BADBURST = 1.
   * - R21
     - A minimum-phase prefilter has its main tap late, and the causal sum
       delayed the output by that tap's index. With tap 1 alone and samples
       one position late, ``y[n]`` was the channel output of ``n - 2``.
     - high
     - Output ``n`` sums ``c_a[k] x_a[n + k]``, with zero samples beyond
       position 155.
     - Bench run ``test=review``, burst 3. Model tests ``test_case_5_*``.
   * - R22
     - A window whose leaves all hold the same value of a bit, and a window
       with no valid leaf.
     - none
     - No change. The LLR is +127 or -127 for a missing value, and 0 at
       every output of an empty window.
     - Bench run ``test=review``, burst 4. Model test ``test_case_6_*``.
   * - R23
     - Release 1.0 budgeted idle power at TT (12.9%), while the specification
       states every target at SS. At SS the same netlist draws 27.0% of full
       load at idle (3.311 of 12.258 mW), since leakage at 100 C is 2.177 mW
       at idle, 1.676 mW of it SLVT.
     - high
     - Every power figure is judged at SS, with TT beside it. An idle gate
       ahead of the trunk and a threshold voltage plan in the flow.
     - The own power check at SS (``scripts/power_ratio.sh``), with its
       breakdown in ``runs/ss_power.rst``. Directed test ``idle_count``, which
       holds the trunk's stop to the 16th edge after the last work.
   * - R24
     - A burst arrives at idle: beat 0 is seen at edge 0, the idle enable sets
       at edge 1, the trunk's first edge is edge 2 and the writer first takes
       a beat at edge 3, so a two-entry skid fills and ``s_axis_tready``
       falls at the start of every burst from idle, and a skid that pops on
       the writer's held ready level loses a beat when the enable falls.
     - high
     - A four-entry input FIFO on the always-on branch, popped only on edges
       that the idle gate passes.
     - ``scripts/directed_tests.sh idle_burst``: bursts from idle with
       ``tvalid`` held and with gaps, bit-exact, with ``s_axis_tready`` never
       low in a burst's first beats. The FIFO's assertion that it never holds
       ``s_axis_tready`` low, in every bench run.
   * - R25
     - A core register write at idle: the fabric's request falls 8 to 11 core
       cycles after the acknowledge rose. If the idle count expires first, the
       acknowledge logic gets no edge and every later core access hangs.
     - high
     - The idle gate stays on while the synchronized request differs from the
       acknowledge.
     - ``scripts/directed_tests.sh idle_register_access``, with
       ``clk_fabric`` at 2.5 and at 10 ns: core register reset values,
       writes and reads at idle, back to back and spaced past the idle count,
       and ``rst_fabric_n`` alone for 1 and 3 cycles at 10 phases of a core
       access at idle, then an access at the third edge after the pin rises.
   * - R26
     - An idle gate forced open by ``test_mode`` hides its own enable from
       scan: a stuck-at-0 enable stops the trunk in function and the part
       still passes scan.
     - medium
     - The idle gate takes ``scan_en`` on its test pin, like the group gates.
     - The scan shift simulation through every chain, and
       ``scripts/directed_tests.sh idle_gate_capture`` on the final netlist,
       a capture cycle that loads ``u_idle.gate_enable``.
   * - R27
     - With one gate level release 1.0 measured 302 ps of insertion, and an
       LVT clock gate adds about 45 ps at SS, so a plain added gate gives
       about 348 ps against 350.
     - high
     - The idle gate, as an ICGx8DC, takes the place of the trunk's first
       buffer, so it adds about 11 to 17 ps, and the target stays 335 ps.
     - The clock tree stage's report and the own insertion and skew check at
       SS on the final database.
   * - R28
     - An idle budget of 10% needs leakage at most 0.28 of release 1.0's at
       D = 0.5 mW of idle dynamic power, which the plan itself called
       unreachable.
     - medium
     - Idle is budgeted at 13% of full load at SS, which needs leakage at
       most about 0.55 of release 1.0's with the trunk stopped.
     - The own power check at SS.
   * - R29
     - A spare flop hung on the nearest unit's group gate sees only that
       unit's edges. Beside the register block that gate opens only when an
       AHB request is captured, so a sticky bit built on it would keep its
       power-up value through the core reset.
     - high
     - Every spare flop hangs on its tap's free net below the idle gate
       (``clk_fabric``'s tree for the clusters among the fabric registers),
       which runs with any work, reset or register access. An ECO builds an
       enable as a hold multiplexer of spare gates.
     - The drill's bench in its copy sets and clears the flag on the spare
       flop, on the ECO's netlist too (gate simulation). The gated-flop
       check counts the spare flops.
   * - R30
     - Release 1.1 signed off at +4.8 ps of hold at FF and +11.3 ps of setup
       at SS. Signoff's bar is 0 ps, and a metal-only ECO may not resize or
       re-flavour a cell, so no margin can be added after release.
     - high
     - Goals of at least 10 ps on ``hold_slack_ns`` and ``setup_slack_ns``
       in the release's and the ECO's configuration. The last repair rounds
       work to 16 ps of hold and setup margin, and leakage recovery keeps
       16 ps of setup.
     - Signoff's goals check in the release run and in the drill's run.
   * - R31
     - The detailed router moves untouched wires, clock trunks among them,
       and ``[frozen]`` with base layers, ports, pins and outline passes any
       change of wiring. A whole signoff run judges neither insertion and
       skew against 350 and 80 ps nor the power ratios.
     - high
     - ``[frozen]`` also keeps the clock tree. The ECO stage routes only the
       touched nets around the kept wires and fails if any clock net's wires
       or vias differ from the release's. The own checks run on the ECO's
       database.
     - The drill's signoff run and own checks, and the stage failing on an
       edit list that moves a spare flop to another clock net.
   * - R32
     - An ECO stage that wrote only its database, netlist and GDS would leave
       the views to be read from the release's database, so ``rebuilt``
       would compare release views with release views.
     - medium
     - The ECO stage writes its views from its own database, one session a
       corner, and the ECO configuration's ``rebuilt`` entries name views
       committed for the ECO.
     - The drill's ``rebuilt`` check against ``eco/drill/views``.
   * - R33
     - A cluster takes 1.414 um2, so 80 clusters would add 113 um2 and take
       the starting utilization from 54.10% to 54.60%, over the band, while
       the own check read only the synthesized netlist.
     - medium
     - About 55 clusters on an 18 um grid, outside macro halos and
       channels, counted in the starting utilization.
     - The own starting utilization check with the spares counted, seen to
       fail with their area doubled.
