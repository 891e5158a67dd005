.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers, records and their timing
.. ----------------------------------------------------------------------------

=====================================
Capture buffer: interface description
=====================================

1 Function seen at the ports
============================

The capture buffer receives four GMII receive streams, one per tapped link
direction, and stores the frames as records in a 4,096-word capture memory of
64-bit words. Records are written in timestamp order across the four ports. A
four-stage trigger and a window controller decide which records are kept, and
the kept records are read out over a 64-bit AXI4-Stream. Control and status
are on APB3.

Every rule that a testbench needs is stated here once. Times in core cycles
mean cycles of ``core_clk``, the internal core clock selected by
``core_clk_sel``.

2 Ports of ``capbuf``
=====================

2.1 Receive ports
-----------------

Each port n (0 to 3) has the following pins, placed on the south edge under
partition n.

=====================  =========  ======  ==================================================
Pin                    Direction  Width   Description
=====================  =========  ======  ==================================================
``gmii{n}_rx_clk``     in         1       receive clock, 125 MHz (gigabit) or 25 MHz (fast Ethernet)
``gmii{n}_rx_rst_n``   in         1       receive reset, active low, asynchronous assertion
``gmii{n}_rxd``        in         8       receive data, sampled on the rising edge
``gmii{n}_rx_dv``      in         1       data valid, qualifies each byte in both modes
``gmii{n}_rx_er``      in         1       receive error
=====================  =========  ======  ==================================================

2.2 Readout, control and clocking ports
---------------------------------------

The following pins are on the east edge (readout and APB), the west edge
(clocking and test), as listed.

=====================  =========  ======  ======  ==================================================
Pin                    Direction  Width   Edge    Description
=====================  =========  ======  ======  ==================================================
``m_axis_aclk``        out        1       east    forwarded core clock, the stream's clock
``m_axis_tdata``       out        64      east    stream data
``m_axis_tvalid``      out        1       east    stream valid
``m_axis_tlast``       out        1       east    last word of a record
``m_axis_tready``      in         1       east    stream ready
``apb_pclk``           in         1       east    APB clock, 50 MHz
``apb_presetn``        in         1       east    APB reset, active low
``apb_paddr``          in         12      east    byte address, bits [1:0] ignored
``apb_psel``           in         1       east    select
``apb_penable``        in         1       east    enable
``apb_pwrite``         in         1       east    write
``apb_pwdata``         in         32      east    write data
``apb_prdata``         out        32      east    read data
``apb_pready``         out        1       east    ready
``apb_pslverr``        out        1       east    error response
``irq``                out        1       east    interrupt, level, ``apb_pclk`` domain
``ref_fast_clk``       in         1       west    fast reference, 115 MHz
``ref_slow_clk``       in         1       west    slow reference, 25 MHz
``core_clk_sel``       in         1       west    0 selects ``ref_fast_clk``, 1 selects ``ref_slow_clk``
``core_rst_n``         in         1       west    core reset, active low
``scan_clk``           in         1       west    scan clock, 20 MHz
``scan_en``            in         1       west    scan shift enable
``test_mode``          in         1       west    1 puts ``scan_clk`` on every clock root
``scan_in``            in         20      west    scan chain inputs
``scan_out``           out        20      west    scan chain outputs
=====================  =========  ======  ======  ==================================================

``test_mode`` and ``scan_en`` are 0 in functional operation. Scan chains 4n
to 4n+3 belong to partition n, and chains 16 to 19 to the top.

3 Clocks and resets
===================

3.1 Clocks
----------

The core clock is taken from ``ref_fast_clk`` in gigabit operation and from
``ref_slow_clk`` in fast-Ethernet operation, through a glitch-free clock mux.
``core_clk_sel`` may change at any time, also during a switch. The core clock
pauses and runs from the selected reference at most 220 ns after the last
change, and a testbench may take it as settled after 240 ns (six cycles of
``ref_slow_clk``). It never has a high or low phase shorter than the shorter
phase of the two references. Both references must run while the mux switches,
because it completes a switch only on edges of both. Nothing else changes at a
switch. Queued frames, records and registers are kept, and the time count goes
on counting core cycles.

After ``core_rst_n`` rises, the first core clock edge comes 17 to 35 ns later
from ``ref_fast_clk`` and 160 to 240 ns later from ``ref_slow_clk``, when
``core_clk_sel`` was unchanged for two ``ref_fast_clk`` cycles before the
release. A later change is a switch counted from the release. Release 1.1
required ``core_clk_sel`` to stay unchanged for 200 ns after each change and
after ``core_rst_n`` rises, and release 1.2 has no such rule.

``m_axis_aclk`` is the core clock as it reaches the readout registers. The
stream ports change after its rising edge and are sampled on its rising edge.
It pauses with the core clock at a switch, and carries ``scan_clk`` when
``test_mode`` is 1.

3.2 Resets
----------

Each clock domain has its own reset input. A reset asserts asynchronously and
is released synchronously to its own clock. Every crossing between two
domains (the descriptor queue, the buffer pointers, the event counters, the
port enable and flush handshake, and the APB handshake) is reset as one unit:
both halves are held in reset while either domain's reset is asserted. The
one exception is a receive reset during a granted record, whose core half
first finishes streaming that record, as the table below states.

In scan (``test_mode`` = 1) the reset pins act directly, without their
synchronizers, and must be held high during shift.

Each reset must be held low for at least 1 us. This covers the two-stage
reset synchronizers and the reset handshake across every crossing at the
slowest clocks (40 ns), with margin. Resets may be asserted in any order and
overlap freely.

The table below gives what each reset does when it is asserted alone.

======================  ==========================================================================
Reset                   Effect
======================  ==========================================================================
``gmii{n}_rx_rst_n``    Port n stops capturing. A record of port n that the merge has already
                        granted is streamed to its end first. Then every queued entry of port n,
                        complete or not, is discarded and counted in ``LOST`` of port n, and the
                        port's buffer is emptied. ``live`` of port n is low until the port has
                        left reset, its receive clock runs and ``PORT_CTRL.ENABLE`` is 1. Its
                        registers and counters are kept.
``core_rst_n``          Every core register returns to its reset value: the capture state is
                        ``IDLE``, every port is disabled, rules and counters are cleared. All
                        four ports' queues and buffers are emptied. The capture memory keeps its
                        contents but no record in it can be read out. ``m_axis_tvalid`` is 0.
                        An APB access during core reset completes with ``apb_pslverr`` = 1 and
                        ``apb_prdata`` = 0. A memory self-test in progress stops at once, and
                        ``MBIST_STATUS`` and every ``MBIST_ADDRESS[u]`` read 0. The access in
                        progress may be cut short, and the memories hold test patterns.
``apb_presetn``         The APB interface returns to idle and ``irq`` is 0. Core registers are
                        kept. An access that was in flight is abandoned. The reset reaches the
                        core two or three core cycles after ``apb_presetn`` falls. A write that
                        the core performs before then is kept and never repeated, and a later
                        one is lost. A write is performed with its data in every register that
                        it loads, or not at all. A memory self-test in progress runs on, and its
                        status is kept.
======================  ==========================================================================

A receive reset has no effect on a memory self-test in progress, since every
port is disabled and idle while it runs.

After a reset ends, a port, the stream and the APB interface accept transfers
only when the logic behind them is out of reset.

* A frame whose SFD arrives before port n is live again is ignored and not
  counted.
* An APB access that starts in the first ``apb_pclk`` cycle after
  ``apb_presetn`` rises is served normally, waiting in ``apb_pready`` = 0
  until the core side of the handshake is out of reset.
* ``m_axis_tvalid`` stays 0 until a readout is started.

4 Frames and records
====================

4.1 Frame reception
-------------------

A byte is received on each rising edge of ``gmii{n}_rx_clk`` with
``gmii{n}_rx_dv`` = 1. In fast-Ethernet operation the MAC leaves every second
cycle without a byte, so the receiver counts valid bytes, never cycles.

* A burst is a run of cycles that ends when ``gmii{n}_rx_dv`` has been 0 for
  two consecutive cycles. A single cycle with ``gmii{n}_rx_dv`` = 0 does not
  end a burst.
* A frame starts at the first valid byte of a burst that equals 0xD5 (the
  SFD). Valid bytes before it are ignored. A burst holds at most one frame.
* The frame's bytes are the valid bytes after the SFD up to the end of the
  burst, from the destination address through the FCS. Byte 0 is the first
  byte after the SFD.
* A frame is closed when its 2,047th byte arrives and is marked truncated,
  even when the burst ends with that byte. The rest of the burst is
  ignored, and the port counts as empty meanwhile.
* A frame is seen only while its port is enabled. A frame in progress when
  the port is disabled completes as a discard marker.

4.2 Stamp, FCS and errors
-------------------------

The frame is stamped with the 32 low bits of the time count as the port sees
it when byte 0 arrives. A frame of 0 bytes is stamped with the time count at
the end of its burst. The time count counts core cycles, and it reaches the
ports with a lag of at most 6 core cycles. The lag holds while each receive
clock runs at the speed of the selected reference (125 MHz with
``ref_fast_clk``, 25 MHz with ``ref_slow_clk``). A 25 MHz receive clock with
the core on ``ref_fast_clk`` gives a lag of up to 15 core cycles, and frames
of that port can then be removed as stale. A pause of the receive clock
within a burst, before byte 0, can make the stamp older by up to its length.
Without such a pause, byte 0 (or the end of the burst of a frame of 0 bytes)
comes less than 32 core cycles after the SFD at every clock ratio, and the
stamp is exactly the time count at byte 0. After a pause that stretches this
gap, the stamp lies between the time counts at the SFD and at byte 0.

The FCS is checked over all bytes of the frame, with the CRC-32 of IEEE 802.3.
A frame passes when the CRC over all its bytes, the FCS included, leaves the
standard residue. A frame shorter than 4 bytes fails. A truncated frame is
not checked and shows no FCS error. ``rx_error`` is set when any byte of the
frame was received with ``gmii{n}_rx_er`` = 1.

4.3 Match rules
---------------

Each port has ``RULES`` rules (12 in this release). A rule hits a frame when
it is enabled, bytes ``OFFSET`` to ``OFFSET``\+3 were all received within the
first 2,047 bytes, and

    ((b[OFFSET+3] << 24 | b[OFFSET+2] << 16 | b[OFFSET+1] << 8 | b[OFFSET]) XOR VALUE) AND MASK = 0

The hit vector has one bit for each rule. The lowest-numbered rule that hits
decides the action. When none hits, the port's default action applies. The
actions are listed below.

======  ===========  ======================================================================
Code    Action       Result
======  ===========  ======================================================================
0       keep         the whole frame is stored
1       drop         no record, the entry completes as a discard marker
2       slice        at most ``SLICE`` data words are stored (``SLICE`` = 0 is taken as 1)
3       keep         as code 0
======  ===========  ======================================================================

4.4 Record format
-----------------

A record is one descriptor word followed by its data words. Byte i of the
frame is in data word i/8 + 1, bits [8(i mod 8)+7 : 8(i mod 8)]. Bytes after
the last stored byte in the last data word are 0.

The descriptor word has the following fields.

=========  ==============  ===================================================================
Bits       Field           Value
=========  ==============  ===================================================================
[31:0]     ``stamp``       time count at byte 0
[33:32]    ``port``        port number
[44:34]    ``length``      bytes in the frame (2,047 for a truncated frame)
[53:45]    ``words``       data words that follow: ceil(length/8), or the slice size if smaller
[54]       ``fcs_error``   the FCS check failed
[55]       ``rx_error``    a byte was received with ``rx_er``
[56]       ``truncated``   the frame was closed at 2,047 bytes
[57]       ``sliced``      the slice action cut the frame (``words`` < ceil(length/8))
[58]       ``rule_hit``    a rule decided the action; 0 when the default applied
[63:59]    ``rule``        index of the deciding rule, 0 when ``rule_hit`` is 0
=========  ==============  ===================================================================

A frame of 0 bytes gives a record of one word.

4.5 Dropped frames
------------------

A frame is dropped, and counted, in these cases.

==================================================  ======================
Case                                                Counter
==================================================  ======================
the deciding rule or the default action is drop     ``DROP_RULE``
no free queue entry at the SFD                      ``DROP_FULL``
the port's frame buffer has no room for a word      ``DROP_FULL``
the port is disabled while the frame is received    ``LOST``
receive clock loss or receive reset                 ``LOST``
==================================================  ======================

Each port queues up to 40 frames and buffers 512 data words. The queue is
sized for a head that waits for three other ports' 2,047-byte frames and
their records while its own port receives minimum-size frames at line rate.

5 Record order
==============

5.1 Release rule
----------------

Records are written to the capture memory in order of their stamps, compared
as serial numbers modulo 2^32 (a stamp a is older than b when
(b - a) mod 2^32 lies in 1 to 2^31 - 1). Equal stamps go in port order, lower
port first. Discard markers take their place in that order and are removed
without a record.

Each frame takes its queue entry at the SFD, so the merge knows it from then
on as an entry that is not complete yet, stamped with the time count at the
SFD. When the frame completes, the entry takes the stamp of byte 0, which is
never older. The oldest entry at the head of any port queue is released when
all of the following hold:

* it is complete (a record or a discard marker);
* every live port whose queue is empty has been empty since before its
  stamp, which is taken to hold when (time - stamp) mod 2^32 exceeds the
  margin M = 16 core cycles.

A port that is not live is left out of the second condition. An entry of a
port that is not live and is not complete is not a candidate and blocks
nothing.

The margin covers the time bus lag into a port (at most 6 core cycles) and
the delay from byte 0 to the entry's arrival at the merge (at most 6 core
cycles), with 4 cycles to spare. The specification derives it (Capture
buffer: specification, section 4.4).

5.2 Stale entries
-----------------

A complete entry (a record or a discard marker) whose stamp is older than
the stamp of the last released record is removed without a record and
counted in ``STALE`` of its port. This
happens only after clock loss, a time count write, a mode switch with a
port out of step, or with 25 MHz receive clocks while the core runs on
``ref_fast_clk``, and the counter stays 0 in normal operation. The last
released stamp is forgotten 2^30 core cycles after its release, so that a
long quiet time cannot make new frames look old.

5.3 Throughput
--------------

The merge writes one word per core cycle while records of two words or more
are waiting. Two performance counters measure this while a capture runs:
``PERF_WORDS`` counts words written to the capture memory, and
``PERF_BUSY`` counts cycles in which a record was releasable or being
written, delayed by the fixed latency from the release to the write of its
first word. A merge without bubbles gives ``PERF_WORDS`` = ``PERF_BUSY``.
A discard marker takes a pick of its own, so a marker removed while records
wait costs two cycles, and the workload that measures the figure keeps every
frame.

6 Capture
=========

6.1 States
----------

The capture runs through the following states, shown in ``STATUS.STATE``.

=====  =============  ========================================================================
Code   State          Meaning
=====  =============  ========================================================================
0      ``IDLE``       after reset, records are discarded
1      ``ARMED``      records are written in a circular buffer, the trigger is active
2      ``TRIGGERED``  the trigger record is written, post-trigger records are written
3      ``FROZEN``     writing has stopped on a record boundary, records are discarded
4      ``READOUT``    the kept records are streamed
5      ``DONE``       the readout has ended
=====  =============  ========================================================================

Records that are released while no capture runs are discarded, so the port
queues keep draining.

6.2 Trigger
-----------

The trigger has four stages, 0 to 3, used in order. A released record
matches stage k when its port's bit is set in ``TRIG_PORTS[k]`` and either
``TRIG_RULES[k]`` is 0 or its hit vector shares a bit with it. Stage k is
passed after ``TRIG_COUNT[k]`` matching records. A stage with a count of 0 is
passed at once, except stage 3, whose count of 0 is taken as 1. The record
that passes stage 3 is the trigger record. A released record counts only
toward the stage in force when it is released. ``CTRL.FORCE`` makes the next
released record the trigger record. The forced trigger record also counts
toward the stage in force.

6.3 Window
----------

``ARM`` sets the write address W to 0. Records are written at consecutive
addresses, wrapping from 4,095 to 0. Before the trigger, older records are
overwritten freely. The trigger record starts at address T.

After the trigger record, up to ``POST_COUNT`` further records are written.
A post-trigger record of n words starting at W is written only if
(W + n - T) mod 4,096 is at most 4,096 - D - 1,024, where D is
``PRE_DEPTH`` (at most 2,560). The 1,024 words keep room for the start rule
below. When the count is reached, or the next record does not fit,
the capture freezes at the record boundary F (the next write address).
``STATUS.POST_SHORT`` is set when the capture froze because a record did not
fit, and ``POST_KEPT`` gives the post-trigger records written. ``CTRL.STOP``
also freezes the capture at the next record boundary, with or without a
trigger.

The readout starts at address S. If the write address never wrapped since
``ARM``, S is 0. Otherwise S is the start of the first record that began in
bank (F/512 + 1) mod 8 during the last pass over that bank. A bank is the
512 words at addresses 512b to 512b+511. This keeps at least D words before
the trigger record whenever that many were written since ``ARM``.

6.4 Readout
-----------

``CTRL.START`` in ``FROZEN`` starts the readout. Every word from S up to
F - 1, wrapping at 4,095, is streamed in address order. ``m_axis_tlast`` is 1
on the last word of each record. A word is transferred on a rising edge of
``m_axis_aclk`` with ``m_axis_tvalid`` and ``m_axis_tready`` both 1. While
``m_axis_tready`` is 0, ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tvalid`` hold. ``m_axis_tvalid`` never falls before its word is
transferred. While ``m_axis_tready`` is 1, the readout sends a word in every
cycle. Once the last word has been transferred, the state is ``DONE``.

7 Registers
===========

7.1 Access
----------

The registers are 32 bits wide and are reached through APB3 on
``apb_pclk``. Every access waits with ``apb_pready`` = 0 until the core side
has performed it, which takes at most 16 core cycles and 4 ``apb_pclk``
cycles. Reads of unmapped addresses return 0 and writes to them are ignored,
with no error. Unused bits read 0.

``apb_pslverr`` is 1, and a write has no effect, in these cases:

* a write to a rule register of a port whose ``PORT_CTRL.ENABLE`` is 1, or
  whose receive side has not yet stopped (``PORT_STATUS.ACTIVE`` = 1);
* a write to the trigger or window registers in ``ARMED`` or ``TRIGGERED``;
* a ``CTRL`` write whose command is not allowed in the current state, or that
  sets more than one command bit;
* an ``MBIST_CTRL.START`` write that the conditions of section 7.5 refuse;
* a write to ``CTRL``, ``MBIST_CTRL``, or any port's ``PORT_CTRL``,
  ``RULE_CTRL``, ``RULE_VALUE`` or ``RULE_MASK`` while
  ``MBIST_STATUS.BUSY`` is 1;
* any access while the core is in reset (the read data is then 0).

7.2 Top registers
-----------------

The top registers are listed below. RW registers reset to 0 unless stated.

=======  ====================  ====  ====================================================================
Offset   Name                  Type  Fields
=======  ====================  ====  ====================================================================
0x000    ``ID``                RO    0x4342_0100
0x004    ``CTRL``              WO    [0] ``ARM`` (in IDLE, FROZEN, DONE), [1] ``START`` (in FROZEN),
                                     [2] ``STOP`` (in ARMED, TRIGGERED), [3] ``FORCE`` (in ARMED)
0x008    ``STATUS``            RO    [2:0] ``STATE``, [5:4] trigger stage in force, held after the
                                     trigger until the next ``ARM``, [8] ``POST_SHORT``,
                                     [15:12] ``live`` of ports 3 to 0
0x00C    ``IRQ_ENABLE``        RW    [0] trigger, [1] freeze, [2] readout done
0x010    ``IRQ_STATUS``        W1C   [0] trigger, [1] freeze, [2] readout done; ``ARM`` leaves it
                                     unchanged
0x014    ``PRE_DEPTH``         RW    [11:0] words, values above 2,560 act and read as 2,560
0x018    ``POST_COUNT``        RW    [15:0] records
0x01C    ``POST_KEPT``         RO    [15:0] post-trigger records written
0x020    ``TIME_LO``           RW    time count [31:0]; a read also holds [47:32] for ``TIME_HI``
0x024    ``TIME_HI``           RW    [15:0] time count [47:32]; a write loads the count with it and the
                                     last value written to ``TIME_LO``
0x028    ``PERF_WORDS``        RO    words written since ``ARM``
0x02C    ``PERF_BUSY``         RO    releasable or writing cycles since ``ARM``, delayed as in 5.3
0x030    ``TRIG_ADDR``         RO    [11:0] T
0x034    ``FREEZE_ADDR``       RO    [11:0] F
0x038    ``START_ADDR``        RO    [11:0] S
0x040    ``TRIG_PORTS[k]``     RW    [3:0] ports, at 0x040 + 0x10k for stage k
0x044    ``TRIG_RULES[k]``     RW    [RULES-1:0] rules
0x048    ``TRIG_COUNT[k]``     RW    [15:0] matching records to pass the stage
0x04C    ``TRIG_SEEN[k]``      RO    [15:0] matching records counted so far
0x080    ``STALE[n]``          RO    [15:0] stale entries removed, at 0x080 + 4n for port n
0x0C0    ``MBIST_CTRL``        WO    [0] ``START``, starts the memory self-test (section 7.5)
0x0C4    ``MBIST_STATUS``      RO    [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL`` (any memory failed),
                                     [31:16] ``FAILED``, bit 16 + m for memory m
0x0D0    ``MBIST_ADDRESS[u]``  RO    [8:0] first failing address, [12] buffer of a port (0 low, 1 high),
                                     [31] ``VALID`` (the unit failed), at 0x0D0 + 4u for unit u
=======  ====================  ====  ====================================================================

``irq`` is 1 while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_ENABLE``.

A write to ``TIME_HI`` is meant for tests. Frames in progress while the count
jumps may get wrong stamps.

7.3 Port registers
------------------

Port n's registers are at 0x800 + 0x200n. Counters are 32 bits and wrap at
2^32. RC: read-only, cleared by any write; a read does not clear it.

=======  ==================  ====  ====================================================================
Offset   Name                Type  Fields
=======  ==================  ====  ====================================================================
0x000    ``PORT_CTRL``       RW    [0] ``ENABLE``, [2:1] default action, [15:8] default ``SLICE``
0x004    ``PORT_STATUS``     RO    [0] ``live``, [1] ``ACTIVE`` (receive side capturing),
                                   [2] receive clock taken as lost (section 7.4), whether the port
                                   is enabled or not, [3] in reset
0x010    ``SEEN``            RC    frames started while enabled
0x014    ``KEPT``            RC    records completed
0x018    ``DROP_RULE``       RC    frames dropped by the action
0x01C    ``DROP_FULL``       RC    frames dropped for a full queue or buffer
0x020    ``FCS_ERRORS``      RC    frames that failed the FCS check, those dropped by the action or
                                   for a full buffer included; frames dropped at the SFD or counted
                                   in ``LOST`` are not checked
0x024    ``LOST``            RC    entries discarded on disable, clock loss or reset
0x080    ``RULE_CTRL[r]``    RW    [0] enable, [2:1] action, [15:8] ``SLICE``, [26:16] ``OFFSET``;
                                   at 0x080 + 0x10r for rule r
0x084    ``RULE_VALUE[r]``   RW    [31:0]
0x088    ``RULE_MASK[r]``    RW    [31:0]
=======  ==================  ====  ====================================================================

7.4 Port enable and live
------------------------

Writing ``PORT_CTRL.ENABLE`` = 1 lets the receive side capture from the next
burst. Writing 0 ends a frame in progress at once as a discard marker,
counted in ``LOST``, and the rest of its burst is ignored. ``live`` is 1 while
the port is enabled, both halves of its crossings are out of reset and its
receive clock runs. It falls when the disable has taken effect behind the port's
last queue entry, or when the receive clock is taken as lost. That happens
once no receive clock edge has been seen for 16 core cycles and no complete
entry waits at the head of the port's queue, and ``PORT_STATUS`` then shows
the clock lost. After a clock loss the entry in progress leaves as a discard
marker, however its burst ends, and is counted in ``LOST`` alone. Completed
entries stay, and the port is live again once its receive side has stopped
at a frame boundary.

7.5 Memory self-test
--------------------

Writing ``MBIST_CTRL.START`` = 1 starts the built-in self-test of all sixteen
memories. It writes and reads every word of each memory with a checkerboard
and a solid March C- and a pass through the write mask. From the core edge
that performs the write to the fall of ``BUSY`` it takes 12,332 core cycles,
107.23 us on ``ref_fast_clk`` and 493.28 us on ``ref_slow_clk`` (Capture
buffer: specification, sections 12.2 and 12.4). A write with ``START`` = 0 has
no effect. The start is accepted only when all of the following hold, and is
otherwise refused with ``apb_pslverr`` and has no effect.

* ``STATUS.STATE`` is ``IDLE`` or ``DONE``.
* The read engine is idle, and the output FIFO and the stream output
  registers are empty, so every word of a readout has been transferred.
* Every port has ``PORT_CTRL.ENABLE`` = 0, ``live`` = 0 and an empty queue.
* No record is granted or streaming between a port and the capture memory.
* ``MBIST_STATUS.BUSY`` is 0.

An accepted start returns the window controller, the trigger and the read
engine to their reset state, so ``STATUS.STATE`` is ``IDLE``, and the records
in the capture memory are lost. The configuration registers and the port
counters are kept. The start clears ``DONE``, ``FAIL``, ``FAILED`` and every
``MBIST_ADDRESS[u]``, and sets ``BUSY``. ``BUSY`` stays 1 until every memory
is switched back to its functional inputs and the results are final, and then
falls as ``DONE`` rises. ``DONE`` is cleared by the next start and by a core
reset.

While ``BUSY`` is 1, writes to ``CTRL``, ``MBIST_CTRL`` and every port's
``PORT_CTRL``, ``RULE_CTRL``, ``RULE_VALUE`` and ``RULE_MASK`` are refused
with ``apb_pslverr``. Other writes and all reads are performed as usual.

The memories are numbered as below. ``FAILED`` bit 16 + m is set when memory m
gave a wrong word on any read, and ``FAIL`` is set when any bit of
``FAILED`` is.

=========  ====================================  =========================================
m          Memory                                Instance
=========  ====================================  =========================================
0 to 7     capture bank m, capture addresses     ``g_bank[m].u_bank`` in the capture memory
           512m to 512m + 511
8 + 2n     port n buffer, word bits [31:0]       ``u_buffer_low`` of partition n
9 + 2n     port n buffer, word bits [63:32]      ``u_buffer_high`` of partition n
=========  ====================================  =========================================

``MBIST_ADDRESS[u]`` gives the first failing read of unit u, where units 0 to 7
are the banks 0 to 7 and units 8 to 11 the ports 0 to 3. The address is the
word address within the memory (0 to 511). A port's two buffers share one
address, that of the earlier failing read, and bit 12 gives its buffer (0 for
the low half, 1 for the high half, and 0 when both failed in the same read).
``VALID`` is set when any memory of the unit failed, and the register reads 0
while it is 0. On a good part ``MBIST_STATUS`` reads 0x0000_0002 after the
test (``DONE`` 1, ``FAIL`` 0, ``FAILED`` 0).

8 Requests that meet
====================

The outcome where two requests meet on one resource is given below.

=========================================================  ===============================================================
Requests                                                   Outcome
=========================================================  ===============================================================
APB write during readout                                   performed; trigger and window registers are not locked in READOUT
``ARM`` during readout                                     rejected with ``apb_pslverr``; the readout goes on
``STOP`` while a record is being written                   the record completes, then the capture freezes
rule write while the port is enabled                       rejected with ``apb_pslverr``, the rule is unchanged
``PORT_CTRL`` write while a frame arrives                  the frame completes under the old action and slice; a disable
                                                           ends it at once (section 7.4)
counter write in the cycle its event arrives               the counter reads 0 or 1 afterwards, the order is free
two ports' entries complete in one cycle                   released in stamp order, ties to the lower port
a record of one port and a discard marker of another       released in stamp order; the merge takes one per pick
``m_axis_tready`` falls in the cycle a record ends          the last word and ``m_axis_tlast`` hold until transferred
``core_clk_sel`` changes during a readout                  the stream pauses with the core clock and goes on
``TIME_HI`` write while frames arrive                      stamps of frames in progress are undefined
``MBIST_CTRL.START`` in ``ARMED``, ``TRIGGERED``,          rejected with ``apb_pslverr``; the capture or readout goes on
``FROZEN`` or ``READOUT``
``MBIST_CTRL.START`` while a port is enabled or live, or   rejected with ``apb_pslverr``; the port goes on
has a queued entry
``MBIST_CTRL.START`` while a record is granted or          rejected with ``apb_pslverr``; the record goes on to its end
streaming
``MBIST_CTRL.START`` while a test runs                     rejected with ``apb_pslverr``; the test goes on
``CTRL`` write during the test, a readout start among      rejected with ``apb_pslverr``; the test goes on
them
``PORT_CTRL`` or rule write during the test                rejected with ``apb_pslverr``; the test goes on
other APB write or any read during the test                performed
``core_rst_n`` during the test                             the test stops at once and its results are cleared
``apb_presetn`` during the test                            the test goes on and its status is kept
``gmii{n}_rx_rst_n`` during the test                       no effect on the test
``core_clk_sel`` changes during the test                   the test pauses with the core clock and goes on at the new
                                                           period
=========================================================  ===============================================================

9 Timing at the ports
=====================

The budgets below are shares of the clock period, counted from the clock as
it reaches the registers at the port. Hold budgets are 0 ns.

=======================================================  ==================  ===========  ===========
Ports                                                    Clock               Input delay  Output delay
=======================================================  ==================  ===========  ===========
``gmii{n}_rxd``, ``gmii{n}_rx_dv``, ``gmii{n}_rx_er``    ``gmii{n}_rx_clk``  45%
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``    ``m_axis_aclk``                  65%
``m_axis_tready``                                        ``m_axis_aclk``     65%
APB inputs                                               ``apb_pclk``        40%
``apb_prdata``, ``apb_pready``, ``apb_pslverr``          ``apb_pclk``                     40%
=======================================================  ==================  ===========  ===========

``ref_fast_clk``, ``ref_slow_clk``, ``core_clk_sel`` and the reset pins are
asynchronous inputs. ``irq`` is a level for the host's interrupt controller.

10 Partition boundary
=====================

10.1 Ports of ``capbuf_port``
-----------------------------

The partition ``capbuf_port`` is hardened once and placed four times. Its
receive pins are on its south edge and every other pin on its north edge.
Every output is driven straight from a register. All north-edge signals but
the clocks, resets and test pins are in the ``core_clk`` domain.

=========================  =========  ============  ==========================================================
Pin                        Direction  Width         Description
=========================  =========  ============  ==========================================================
``gmii_rx_clk``            in         1             receive clock
``gmii_rx_rst_n``          in         1             receive reset, raw from the pin
``gmii_rxd``               in         8             receive data
``gmii_rx_dv``             in         1             data valid
``gmii_rx_er``             in         1             receive error
``core_clk``               in         1             core clock from the top's tree
``core_rst_n``             in         1             core reset, raw from the pin
``port_index``             in         2             port number, tied at the top
``time_gray``              in         32            time count [31:0] in Gray code, registered in the top
``cfg_valid``              in         1             register access, one cycle
``cfg_write``              in         1             write when 1
``cfg_addr``               in         7             word address within the port's 0x200 bytes
``cfg_wdata``              in         32            write data
``cfg_done``               out        1             access performed, one cycle
``cfg_rdata``              out        32            read data, valid with ``cfg_done``
``cfg_error``              out        1             access rejected, valid with ``cfg_done``
``head_valid``             out        1             the head register holds an entry
``head_done``              out        1             the head entry is complete
``head_discard``           out        1             the head entry is a discard marker
``head_desc``              out        64            descriptor of the head entry (stamp and port when not done)
``head_hits``              out        RULES         hit vector of the head entry
``rec_grant``              in         1             stream the head record and advance, one cycle
``rec_pop``                in         1             remove the head entry without a record and advance, one cycle
``rec_valid``              out        1             record word valid
``rec_data``               out        64            record word
``rec_last``               out        1             last word of the record
``live``                   out        1             port live
``enabled``                out        1             the port's rules are locked (enabled, or receive side not stopped)
``mbist_run``              in         1             memory self-test in progress
``mbist_access``           in         1             self-test access in this cycle
``mbist_write``            in         1             self-test write when 1, read when 0
``mbist_masked``           in         1             masked self-test write
``mbist_address``          in         9             self-test word address
``mbist_pattern``          in         2             self-test pattern code
``mbist_fail``             out        2             sticky fail flag of each buffer, bit 0 for the low half
``mbist_fail_address``     out        9             first failing address
``mbist_fail_buffer``      out        1             buffer of the first failure
``scan_clk``               in         1             scan clock
``scan_en``                in         1             scan shift enable
``test_mode``              in         1             test mode
``scan_in``                in         4             chains 0 and 1 on the receive tree, 2 and 3 on the core tree
``scan_out``               out        4             chain outputs
=========================  =========  ============  ==========================================================

10.2 Timing of the head and record signals
------------------------------------------

Edges below are rising edges of ``core_clk``, and cycle k is the cycle that
follows edge k.

* ``rec_grant`` is 1 in one cycle only, for a head that the partition shows
  as valid, done and not a discard marker. The partition samples it at edge
  g. At that same edge the head register takes the next entry, so the head
  outputs change at edge g.
* The record appears on ``rec_valid``, ``rec_data`` and ``rec_last`` in
  cycles g+2 to g+2+w, where w is the descriptor's ``words``. Cycle g+2
  carries the descriptor and each later cycle one data word. ``rec_last`` is
  1 in cycle g+2+w.
* ``rec_pop`` is sampled in the same way and advances the head without a
  record. The head may be a discard marker or a complete record that the
  merge removes as stale. The words that the entry holds in the buffer (the
  descriptor's ``words``, which is 0 for a frame that the receive side
  dropped) are passed over after any record of the port that is still being
  streamed, so the next record of the port starts with its own data.
* The top issues at most one ``rec_grant`` or ``rec_pop`` to all four ports
  together in any two consecutive cycles, and grants a record only when its
  stream starts after the end of the stream before it. Records of two words
  or more can so follow each other without a gap.
* ``cfg_valid`` sampled at edge c gives ``cfg_done`` in cycle c+2, with
  ``cfg_rdata`` and ``cfg_error``. The top issues no further ``cfg_valid`` to
  the port before then.
* A frame's entry is shown as ``head_valid`` within 6 core cycles of the
  receive register that takes its SFD, when the queue ahead of it is empty.
* A self-test command on ``mbist_access``, ``mbist_write``, ``mbist_masked``,
  ``mbist_address`` and ``mbist_pattern`` sampled at edge c is performed on
  the buffers at edge c+1. A read sampled at edge c sets ``mbist_fail`` and,
  when it is the first failure, ``mbist_fail_address`` and
  ``mbist_fail_buffer`` at edge c+3.
* ``enabled`` is 1 while the port's rules are locked: while
  ``PORT_CTRL.ENABLE`` is 1 and until the receive side has seen the disable
  and stopped (``PORT_STATUS.ACTIVE`` = 0). It follows that condition one
  edge later.
