Chinquapin-SD interface
=======================

This page gives what is seen at the ports and registers of ``chinquapin``. The
function behind them is in :doc:`specification`.

Ports
-----

Every output comes straight from a flip-flop. The sample stream enters a
four-entry FIFO and the LLR stream leaves through a two-entry skid buffer, so
``s_axis_tready`` and ``m_axis_tvalid`` are registered.

==================  ===  =====  ============  ==========================================
port                dir  width  clock         use
==================  ===  =====  ============  ==========================================
``clk_core``        in   1                    core clock, 850 MHz
``clk_fabric``      in   1                    fabric clock, 400 MHz, asynchronous to core
``rst_core_n``      in   1      asynchronous  core reset, active low
``rst_fabric_n``    in   1      asynchronous  fabric reset, active low
``s_axis_tdata``    in   64     clk_core      samples, one burst position a beat
``s_axis_tvalid``   in   1      clk_core
``s_axis_tlast``    in   1      clk_core      last beat of a burst
``s_axis_tready``   out  1      clk_core
``m_axis_tdata``    out  64     clk_core      LLRs, eight a beat
``m_axis_tvalid``   out  1      clk_core
``m_axis_tlast``    out  1      clk_core      last beat of a burst
``m_axis_tready``   in   1      clk_core
``ahb_hsel``        in   1      clk_fabric    AHB-Lite slave select
``ahb_haddr``       in   12     clk_fabric    byte address
``ahb_htrans``      in   2      clk_fabric
``ahb_hsize``       in   3      clk_fabric
``ahb_hwrite``      in   1      clk_fabric
``ahb_hready``      in   1      clk_fabric
``ahb_hwdata``      in   32     clk_fabric
``ahb_hrdata``      out  32     clk_fabric
``ahb_hreadyout``   out  1      clk_fabric
``ahb_hresp``       out  1      clk_fabric    1 for ERROR
``scan_en``         in   1      static        0 in functional mode
``test_mode``       in   1      static        0 in functional mode
``scan_in``         in   8      shift         chain inputs
``scan_out``        out  8      shift         chain outputs
==================  ===  =====  ============  ==========================================

The handshakes between the clock domains count fixed numbers of cycles of one
clock, such as the 16 quiet ``clk_core`` cycles before the core's ready level
rises after a core reset and the seven ``clk_fabric`` cycles of low
acknowledge that the fabric waits for after its own reset. The crossings and
the wait-state figures on this page are therefore specified for the nominal
clocks above, at any phase between them.

Sample stream
-------------

A beat is taken on a rising ``clk_core`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. ``s_axis_tready`` is low while the core is in
reset, while no input SRAM is free, and, before the first beat of a burst,
until the burst's coefficient bank is armed. Within a burst, once the first
beat is taken, ``s_axis_tready`` stays high, so a burst can arrive at one beat
a cycle.

The port, its burst framing and the input FIFO are clocked by ``clk_core``
ahead of the block's idle gate, so they take beats while the rest of the core
is stopped. A beat wakes the core, and the FIFO holds the beats that arrive
while it starts (at most three), so ``s_axis_tready`` behaves the same whether
the core was idle or not. Malformed bursts are defined in
:doc:`specification`.

LLR stream
----------

A beat leaves on a rising ``clk_core`` edge with ``m_axis_tvalid`` and
``m_axis_tready`` both high. ``m_axis_tdata`` and ``m_axis_tlast`` hold while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. Back-pressure of any
length loses nothing. It stalls the list unit, then the engines once their
leaf SRAMs are full, then the prefilter and the sample stream. Bursts come
out in the order they went in.

AHB-Lite register port
----------------------

Only word transfers are served. A transfer with ``ahb_hsize`` other than
``3'b010``, with ``ahb_haddr[1:0]`` not zero, or to an address that the map
does not list, gets a two-cycle ERROR response and has no effect. IDLE and
BUSY transfers, and cycles with ``ahb_hsel`` low or ``ahb_hready`` low, get
no wait and an OKAY response.

Fabric registers answer with no wait state. A read that directly follows a
write to the same register returns the written value's effect. Core registers
are reached through a request and acknowledge handshake across the clock
domains. A core register transfer holds ``ahb_hreadyout`` low for five or six
``clk_fabric`` cycles, and for five if it is a read or an ARM write. A core
register access that finds the core idle wakes it and reaches the core one
``clk_core`` cycle later, so it may take one more cycle. An access whose
address phase comes directly after another core register access, or one cycle
after it, first waits for the previous acknowledge to fall. It may take two
more cycles directly after it and one more one cycle after it, eight at most.
The core stays awake until its acknowledge has fallen again, so every access
completes.
While the core domain is in reset or not yet ready, a core register transfer
gets an ERROR response and has no effect. If the core is reset during the
transfer, the transfer ends with ERROR and a write may or may not have taken
effect.

A transfer that is refused at its address phase, for its size, alignment or
address, because the core is in reset or not ready, or in a fabric reset, gets
its two ERROR cycles right after the address phase, with no wait state first.
A coefficient write to an armed bank is refused by the core, so its ERROR
cycles follow the wait states of the handshake.

Register map
~~~~~~~~~~~~

=============  ========  ====  ===========  ================================================
address        name      side  access       contents
=============  ========  ====  ===========  ================================================
0x000          ID        fab   read         0x43485344
0x004          FABSTAT   fab   read         bit 0: core ready, see below
0x008          ERRADDR   fab   read, write  bits 11:0: address of the last ERROR response
                                            outside fabric reset, bit 31: valid. A write of
                                            any value clears it.
0x100 - 0x1FC  COEF      core  write        coefficient bank words, see below. Reads return 0.
0x200          ARM       core  read, write  write: a 1 in bit 0 or 1 arms that bank.
                                            read: bits 1:0 armed banks, bit 8 the bank
                                            that the next burst takes
0x204          STATUS    core  read         bits 3:0: work in the core, see below
0x208          BURSTS    core  read         bursts accepted, 16 bits, wraps
0x20C          DONE      core  read         bursts whose last LLR beat has left, 16 bits
0x210          BADBURST  core  read         malformed bursts dropped, 16 bits
0x214          EMPTY     core  read         windows that found no leaf, 16 bits
0x218          CAPPED    core  read         windows ended by the 80-visit cap, 16 bits
=============  ========  ====  ===========  ================================================

Unlisted bits read as 0 and writes to read-only registers are ignored with
OKAY. Core counters are cleared by the core reset only. BURSTS and BADBURST
count a burst by the fourth ``clk_core`` edge after the handshake of the beat
that completes or breaks it, and DONE by the second edge after the handshake
of its last LLR beat.

FABSTAT shows the core's ready level through a two-flop synchronizer. A fabric
reset does not clear it, so it follows the ready level throughout.

STATUS shows these states of the core, each one or two ``clk_core`` cycles
late, because the register samples them:

===  ======================================================================
bit  high
===  ======================================================================
0    from a burst's first beat to its last, dropped beats included
1    while the prefilter has work
2    while an engine searches a window or writes back its leaves
3    from the end of a burst's bank load until its last LLR beat has left
===  ======================================================================

Coefficient word ``i`` of bank ``k`` (``i`` = 0 to 31) is at
``0x100 + 4 (32 k + i)``, in bits 27:0 of the data. Writing a word of an armed
bank gets ERROR and changes nothing. A bank's words should be written while it
is not armed and then the bank armed. An arm serves only the next burst that
takes the bank.

Colliding requests
------------------

=========================================  =====================================================
case                                       outcome
=========================================  =====================================================
coefficient write to an armed bank         ERROR, the word is unchanged
ARM of a bank that is already armed        no effect, OKAY
burst arrives before its bank is armed     ``s_axis_tready`` stays low until it is armed
prefilter write and engine read on one     the engine read goes first, the prefilter word waits
engine copy in one cycle                   for the next free cycle, no word is lost
prefilter ahead of an unfinished window    the prefilter waits, it never overwrites a ring word
                                           that an unfinished window still reads
leaf SRAM full                             the engine waits before its write-back until the
                                           list unit has read a window
output back-pressure                       everything upstream waits, nothing is lost
two AHB transfers in flight                AHB-Lite pipelining: the address phase of the next
                                           transfer is taken when ``ahb_hreadyout`` is high
fabric reset while a core register         ERROR response as given under Resets at the ports,
transfer waits on the handshake            and a write may or may not have reached the core
=========================================  =====================================================

Resets at the ports
-------------------

The synchronized core reset changes at the third rising ``clk_core`` edge
after a change of ``rst_core_n``, because the core takes it from a register
behind its two-flop synchronizer. The core logic therefore acts on the reset
at the edges from the fourth after the pin falls to the third after it rises.

While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low
and the core's ready level toward the fabric is low. The two stream port
registers are cleared one edge ahead of the rest of the core, so both stream
outputs are first sampled low at the fourth rising ``clk_core`` edge after
``rst_core_n`` falls, and no beat is taken or leaves at an edge at which the
core logic acts on the reset. This holds for the start-up reset from any
power-up state of the flip-flops. A beat taken at an earlier edge belongs to a
burst in flight and is dropped with it. On the LLR stream the rest of that
burst never leaves, so its last beat with ``tlast`` is not sent. After the
core reset ends, the core serves no register access until it has seen the
fabric's request low, and then raises its ready level.

A core reset drops the burst being received. If the sender then delivers the
remaining beats of that burst with ``tlast`` on the last, they form a burst
of fewer than 156 beats. Its first beat waits, like any first beat, until
bank 0 is armed. The short burst is then dropped and counted in BADBURST, and
bank 0 stays armed for the next burst.

The synchronized fabric reset changes at the second rising ``clk_fabric`` edge
after a change of ``rst_fabric_n``, so the logic sees the reset at the edges
from the third after the pin falls to the second after it rises. A transfer
whose address phase is sampled at one of these edges (``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high) gets the two-cycle ERROR response
and has no effect, and ERRADDR does not record it. A core register transfer
that is still waiting with ``ahb_hreadyout`` low at the first of these edges
also ends with the two-cycle ERROR response, which starts in the next cycle. A
transfer whose address phase is sampled at the third edge after the pin rises
is served as usual, but the fabric starts no core access until it has seen
the core's acknowledge low, so a core register transfer may wait longer
than usual.

The response registers are not cleared by the reset, because they must answer
during it. A core register transfer still waiting at the first edge at which
the logic sees the reset ends with the two-cycle ERROR response at that edge
and the next, and an unknown start after power-up can look like one. With no
transfer pending, ``ahb_hreadyout`` is therefore high and ``ahb_hresp`` low,
in reset as out of it, from the third edge at which the logic sees the reset
(the fifth rising ``clk_fabric`` edge after ``rst_fabric_n`` falls).
