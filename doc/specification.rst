.. ----------------------------------------------------------------------------
.. specification.rst  Capture buffer design, clocking and floorplan
.. ----------------------------------------------------------------------------

=============================
Capture buffer: specification
=============================

1 Design
========

1.1 Function
------------

The capture buffer is the capture path of a four-port Ethernet tap analyzer,
placed between the four receive MACs and the host DMA engine. Each port
stamps its frames with a core time count, checks the FCS and applies its
match rules. The kept frames are written as records into a 32 KB capture
memory in timestamp order across the four ports. A four-stage trigger and a
window controller decide which records are kept, and the kept records are
read out over a 64-bit AXI4-Stream. The design is built in IHP SG13G2 with a
115 MHz core clock.

The ports, registers, record format and partition boundary are defined in
Capture buffer: interface description. This document gives the design behind
them and derives its sizes, margins and budgets. Sizes marked as estimates
were set before the first synthesis, and measured figures are given beside
them where a run has produced them.

1.2 Levels
----------

The design is hardened at two levels, listed below. The partition is hardened
once and placed four times in R0, so its port number is an input
(``port_index``, tied at the top).

===============  ============================  ==========================================================
Module           Instances                     Contents
===============  ============================  ==========================================================
``capbuf_port``  ``u_port0`` to ``u_port3``    receive path, match rules, port buffer of two 512x32
                                               two-port SRAMs, descriptor queue, head registers, port
                                               registers and counters, memory self-test end of the
                                               port buffer
``capbuf``       top                           clock mux, time counter, merge, trigger, window
                                               controller, eight 512x64 banks, readout, APB, memory
                                               self-test sequencer and bank ends
===============  ============================  ==========================================================

1.3 Size
--------

The planned sizes are given in the following table.

=======================  ===============  ==================================================
Item                     Size             Note
=======================  ===============  ==================================================
port partition           17,000 cells     estimate, placed four times
top, own logic           14,000 cells     estimate
whole design             82,000 cells     estimate, placed standard cells
SRAM macros              16               two in each partition, eight in the top
match rules (RULES)      12               set after the first synthesis, 12 to 20 accepted
=======================  ===============  ==================================================

Each rule holds 86 register bits (enable, action, ``SLICE``, ``OFFSET``,
``VALUE`` and ``MASK``) and a four-byte comparator, so ``RULES`` sets most of
the partition size. It is chosen after the first synthesis to bring the
partition nearest 17,000 cells, with the 40-entry descriptor queue of
section 4.3 included.

The first synthesis gave 16,311 mapped cells at 12 rules, 17,792 at 16 and
19,530 at 20, and placement adds about 26% in buffers and resized cells
(run record "Partition size and the number of rules"). Even 12 rules place
about 20,500 cells, so 12 is the setting nearest 17,000.

2 Clocks and modes
==================

2.1 SDC clocks
--------------

The design has four timed modes on one layout and one set of clock trees:
gigabit (``gbe``), fast Ethernet (``fe``), scan shift (``shift``) and scan
capture (``capture``). The SDC clocks of each mode are listed below, with
periods in ns.

===========================  ==========================================  ==============  ==============  ============  ============
SDC clock                    Source                                      ``gbe``         ``fe``          ``shift``     ``capture``
===========================  ==========================================  ==============  ==============  ============  ============
``rx_clk0`` to ``rx_clk3``   pin ``gmii{n}_rx_clk``, in the partition    8.0             40.0            scan_clk      scan_clk
                             ``rx_clk`` at ``gmii_rx_clk``
``ref_fast``                 pin ``ref_fast_clk``                        8.695           8.695           scan_clk      scan_clk
``ref_slow``                 pin ``ref_slow_clk``                        40.0            40.0            scan_clk      scan_clk
``core_clk``                 generated at the clock mux output, in the   8.695 from      40.0 from       scan_clk      scan_clk
                             partition the pin ``core_clk``              ``ref_fast``    ``ref_slow``
``m_axis_aclk``              generated at pin ``m_axis_aclk`` from       8.695           40.0            scan_clk      scan_clk
                             ``core_clk``, divide by 1
``pclk``                     pin ``apb_pclk``                            20.0            20.0            scan_clk      scan_clk
``scan_clk``                 pin ``scan_clk``                            not used        not used        50.0          50.0
===========================  ==========================================  ==============  ==============  ============  ============

In the two test modes only ``scan_clk`` is defined, and the test muxes carry
it to all roots. Shift holds ``scan_en`` at 1, and capture holds it at 0 for
the one capture edge of a pattern, so that every flop takes its D input and
the clock gates follow their functional enables. All clocks are asynchronous to each other, except ``core_clk`` to
its master and ``m_axis_aclk`` to ``core_clk``. Both references run in both
functional modes.

Setup uncertainty is 3% of each period (0.24 ns at 8.0 ns, 0.261 ns at
8.695 ns, 0.6 ns at 20 ns, 1.2 ns at 40 ns and 1.5 ns at 50 ns). Hold
uncertainty is 0.05 ns. Setup is timed at the slow corner
(``slow_1p08V_125C``, maximum RC) and hold at the slow and the fast corner
(``fast_1p32V_m40C``, minimum RC), with 5% OCV.

2.2 Core clock mux
------------------

The core clock is selected from the two references by a token-passing mux in
the top. Each reference has a side of its own, the fast side on ``ref_fast``
and the slow side on ``ref_slow``, and every flop of a side runs on the
falling edge of its reference after the reference's test mux. A side holds a
two-flop synchronizer of ``core_clk_sel``, a two-flop synchronizer of the
other side's token, its own token flop and its enable flop. Each enable gates
its reference in an AND gate, and an OR gate joins the two.

The fast side owns the core clock while its token equals the synchronized
slow token, and the slow side owns while its token differs from the
synchronized fast token. A side raises its enable only while it owns and is
wanted, the fast side while its synchronized select is 0 and the slow side
while it is 1. An owner that is not wanted lets its enable fall and toggles its
token at a later falling edge, once the enable is already low. The token
therefore moves only after the old enable has fallen, and the new owner sees
it only through its synchronizer. A new owner that is not wanted passes the
token straight back. Every enable changes at a falling edge of its own
reference, so the core clock never has a phase shorter than the shorter phase
of the two references.

``core_clk_sel`` may change at any time, also during a hand-over. A change
during a hand-over only redirects the token, which ends with the side that the
last value selects. Both references must run while the token moves. Queued
frames, records and registers are kept across a switch, and the time count
goes on counting core cycles.

The switch time is derived below edge by edge from the last change of
``core_clk_sel``, with zero delays and the first falling edge after the change
taking the new value. A side that owns while its synchronizer still shows an
older select can pass the token once more. This stale pass costs most when the
slow side passes on a 0 that the select has already left, and it sets the
switch time to ``ref_slow``. The steps of each switch are listed with the
latest time of each after the last change.

=============================================  ==========================================  =========
Step                                           Edge                                        Latest
=============================================  ==========================================  =========
Switch to ``ref_slow``
fast select synchronizer shows 1               2nd ``ref_fast`` falling edge               17.4 ns
fast enable falls                              3rd ``ref_fast`` falling edge               26.1 ns
fast token toggles                             4th ``ref_fast`` falling edge               34.8 ns
slow token synchronizer shows the toggle       2nd ``ref_slow`` falling edge after it      114.8 ns
slow enable rises                              next ``ref_slow`` falling edge, at the      154.8 ns
                                               latest the 4th after the change
first core clock edge                          next ``ref_slow`` rising edge               174.8 ns
Switch to ``ref_slow`` after a stale pass
slow side passes the token on the old 0        2nd ``ref_slow`` falling edge               80 ns
fast side passes it back                       3rd ``ref_fast`` falling edge after that    106.1 ns
slow token synchronizer shows it               4th ``ref_slow`` falling edge               160 ns
slow enable rises                              5th ``ref_slow`` falling edge               200 ns
first core clock edge                          next ``ref_slow`` rising edge               220 ns
Switch to ``ref_fast``
slow select synchronizer shows 0               2nd ``ref_slow`` falling edge               80 ns
slow enable falls                              3rd ``ref_slow`` falling edge               120 ns
slow token toggles                             4th ``ref_slow`` falling edge               160 ns
fast token synchronizer shows the toggle       2nd ``ref_fast`` falling edge after it      177.4 ns
fast enable rises                              3rd ``ref_fast`` falling edge after the     186.1 ns
                                               toggle
first core clock edge                          next ``ref_fast`` rising edge               190.4 ns
=============================================  ==========================================  =========

The core clock therefore runs from the selected reference at most 220 ns
(5.5 ``ref_slow`` cycles) after the last change of ``core_clk_sel``.

A core reset stops the core clock. When ``core_rst_n`` falls, the reset
synchronizer of each side clears its token and token synchronizer at once and
holds its enable input at 0, and the enable follows at the next falling edge of
its own reference. A high phase in progress therefore ends normally, a reset
that falls in a low phase lets one more whole high phase through, and the core
clock and ``m_axis_aclk`` then stay low until the reset ends. The core logic
resets asynchronously and needs no clock meanwhile. Both tokens reset to 0, so
the fast side owns after every reset, whatever state a hand-over was in. It
cannot raise its enable before its own reset synchronizer releases, two rising
edges of ``ref_fast`` after ``core_rst_n`` rises, and the slow enable has fallen
by then (section 3.3). The select synchronizers have no reset and carry
``core_clk_sel`` through the reset, so the wanted side is known when the reset
ends.

The first core clock edge after ``core_rst_n`` rises is given below for a
``core_clk_sel`` that did not change in the two ``ref_fast`` cycles before the
release. With ``ref_slow`` selected, the fast side passes the token at its
first falling edge after its own release, and the slow side takes it through
its token synchronizer once its reset synchronizer has released too. The later
edge applies when the release meets a rising edge of the reference, which the
reset synchronizer may miss.

====================  ============================================  ========================
Selected reference    First core clock edge after the release       Time after the release
====================  ============================================  ========================
``ref_fast``          3rd or 4th rising edge of ``ref_fast``        17 to 35 ns
``ref_slow``          5th or 6th rising edge of ``ref_slow``        160 to 240 ns
====================  ============================================  ========================

A select that changes later is a switch counted from the release. When it
falls just before the release, the fast side can still pass the token on the
old 1, and the slow side hands it back only after its own release. The first
fast core edge then follows the fifth ``ref_slow`` falling edge and three
``ref_fast`` falling edges after the release, at most 210 ns.

The enable flops and the select synchronizers have no reset. After power-up
both references must run for two cycles with ``core_rst_n`` low, so that both
enables are low and the synchronizers hold ``core_clk_sel`` when the reset
ends.

The proof of the clock mux (``make proof-mux``) takes the mux alone with
``test_mode`` at 0. ``core_clk_sel`` is free at every step and ``core_rst_n``
is free, except that each reset lasts until ``ref_slow`` has had one falling
edge and the power-up reset also until ``ref_fast`` has had one. At the real
periods this is at most 40 ns. The first two properties hold for references
toggled freely at any ratio. The others hold at fixed periods of 4 and 18
solver steps, a ratio of 4.5 against 4.6 at the real periods, with a free
phase between the two references. Each count is exact, because the proof also
reaches a trace in which one edge fewer leaves the selected enable low. All
properties are proven without a depth bound.

=========================================================  ==========================================
Property                                                   Holds
=========================================================  ==========================================
the two enables are never high together                    always
each enable changes only in the step where its reference   always, so it is constant over every high
falls                                                      phase of its reference
slow enable high and fast enable low                       from the 5th ``ref_slow`` falling edge
                                                           after the later of the last change and
                                                           the release
fast enable high and slow enable low                       from the 3rd ``ref_fast`` falling edge
                                                           after the 4th ``ref_slow`` falling edge
                                                           after the last change, when ``ref_slow``
                                                           had three falling edges out of reset first
fast enable high and slow enable low, in any case          from the 3rd ``ref_fast`` falling edge
                                                           after the 5th ``ref_slow`` falling edge
                                                           after the later of the last change and
                                                           the release
first core clock edge after a reset                        at the edges of the table above, with the
                                                           other enable low
=========================================================  ==========================================

Release 1.1 used two cross-coupled enables, which were exclusive only while
``core_clk_sel`` held still through a hand-over. It required ``core_clk_sel``
to stay unchanged for 200 ns after each change and after ``core_rst_n`` rises,
and release 1.2 removes the rule. On release 1.1's mux the proof finds both
enables high when the select returns within a hand-over
(``make proof-mux-case``).

Release 1.2 put this mux into the routed top of release 1.1 as a functional
ECO, with its RTL kept as a patch. From release 2.0 the mux
(``capbuf_clock_mux``, with the falling-edge synchronizer
``capbuf_sync_falling``) is ordinary RTL of the top and is synthesized, placed
and routed with the rest of it. No ECO layout or patch remains.

In each functional mode, timing holds the mux enables by case analysis. This
also removes the clock-gating checks at the two mux gates, so
``make check-clock-mux`` times both functional modes at both corners with the
enables free. Each enable, launched on the falling edge of its reference, must
settle before the next rising edge at its gate and change only after the
falling one. The tree builder balances each reference net against the core
tree behind the gates, so after the tree is built the flow drives the enable
and reset synchronizer flops of the mux from their test mux outputs again,
ahead of any balancing buffer.

At 115 MHz the reference period is 8.6957 ns, so an ideal 50% reference
already has phases of 4.348 ns, short of the 4.35 ns that the mode-switch
check asks for at the core root. The mode-switch netlist simulation therefore
uses zero-delay cells and drives ``ref_fast`` at 8.70 ns with 50% duty, and the
limit stays at 4.35 ns. The routed root path (reference test mux, mux AND
gate, OR gate, core test mux) is built from matched stages. Its duty-cycle
distortion is measured from timing at each corner and reported beside the
simulation, and the sign-off pulse-width check covers the sinks.

2.3 Test muxes
--------------

A ``capbuf_clock_test_mux`` (``sg13g2_mux2_2``) at each clock root selects
``scan_clk`` when ``test_mode`` is 1. The roots are listed below.

============================  ===============================================  =======
Root                          Place                                            Count
============================  ===============================================  =======
receive clock                 in each partition, next to ``gmii_rx_clk``       4
``ref_fast``, ``ref_slow``    top, where they enter the clock mux              2
core clock                    top, after the clock mux                         1
``pclk``                      top, at the APB logic                            1
============================  ===============================================  =======

2.4 Forwarded readout clock
---------------------------

``m_axis_aclk`` is taken from the core tree at the readout registers by the
east edge and driven to its pin beside the readout pins. The SDC creates it as
a generated clock of ``core_clk`` on that pin, and the readout budgets are set
against it. The budget therefore follows the tree latency to the readout
registers and not the delay to the clock mux. The clock pauses and changes
period with the core clock at a mode switch, and it carries ``scan_clk`` in
test mode.

3 Resets
========

3.1 Structure
-------------

Each clock domain has an active-low reset pin (``gmii{n}_rx_rst_n``,
``core_rst_n``, ``apb_presetn``). It asserts asynchronously and is released
through a ``capbuf_reset_sync`` of two flops in its own clock. In test mode the
synchronizers pass the pin straight through.

Every crossing (descriptor queue, buffer pointers, event counters, the port
enable handshake and the APB handshake) is reset as one unit. Each half is held
in reset while either domain's reset is asserted, with the other domain's
reset brought in through a reset synchronizer of the half's clock. Assertion
reaches both halves at once, except at the core half of the APB handshake
described below, and each half leaves reset two of its clock cycles after the
later of the two releases, so both halves are in their reset state before
either leaves it.
The receive reset alone follows the sequence of section 3.2.

The APB handshake holds the access (write flag, address and write data) in
``pclk`` registers, and the register block passes it on to the partitions on
the port bus (``cfg_write``, ``cfg_addr``, ``cfg_wdata``). The response
(``response_rdata``, ``response_error``) comes back the same way. These
registers have no reset. Each is read only while its handshake marks it valid,
and a reset that cleared it could reach a register that the other side loads
from it in that cycle and that the same reset does not clear. A write that
the core performs as a reset arrives therefore takes the written data.

The core half of the APB handshake takes the link reset (``apb_presetn`` and
``core_rst_n`` combined) as data, through a two-flop synchronizer that only
the core reset clears. Its flops (request synchronizer, acknowledge, port bus
valid and busy flags, read word and bank select) take the core reset alone and
clear synchronously while the synchronized link signal is low, and no access
is pending then. An APB reset alone therefore reaches the core half at the
second or third core edge after the pin and never between edges, so every
register of a write sees the same request. The core half leaves reset two
core cycles after the later release, or four after a core reset, since the
synchronizer waits for the core reset's own. A write that the core performs
before that edge is kept. The APB side clears its request toggle at once, and
the core takes the toggle through three stages, one more than the link
signal, so that it sees the link reset no later than the cleared toggle and
never performs an answered access again. This holds while the reset reaches
the link synchronizer within one core period, less setup, of reaching the
toggle's synchronizer. The period is 8.695 ns in ``gbe`` and 40 ns in
``fe``, and the constraints bound every reset pin to 8.0 ns.

The APB side ends an access when the synchronized acknowledge equals its own
copy of the request toggle. A core reset clears the request toggle at once,
through a different synchronizer from the one that signals the core reset to
the APB side, so the two clears come in no fixed order. The copy is cleared
only at a ``pclk`` edge at which the core reset is seen, and the acknowledge
synchronizer takes the core side's cleared acknowledge through its two
stages. Neither changes before the access has ended with an error, so no
access in core reset ends with OKAY. The core reset and the link reset each
reach the access logic through one ``pclk`` flop after their synchronizers,
so that the end of the access, ``apb_pslverr``, ``apb_prdata`` and the copy of
the toggle are decided from one value of each.

Resets may be asserted in any order and may overlap. A core reset alone empties
the queues and buffers of all four ports, because it holds both halves of
their crossings. An APB reset alone returns the APB side of the handshake to
idle and keeps the core registers. What each reset does at the ports is given
in Capture buffer: interface description, section 3.2.

3.2 Receive reset
-----------------

A receive reset alone must not cut a record that the merge has already
granted, and it must empty the port completely. It runs as follows.

#. ``gmii{n}_rx_rst_n`` resets the receive pipeline of port n at once. The
   frame in progress is ended and no new frame starts. The packer registers
   that drive the buffers' write ports have no reset, so that no buffer input
   changes between two receive edges. Their write enable falls at the first
   receive edge in reset, and a write at that edge lands in the frame being
   ended.
#. The core half sees the reset through its synchronizer. A record of the port
   that the merge has already granted is streamed to its end. This takes at
   most 2 + 257 = 259 core cycles (2.3 us in gigabit operation, 10.4 us in
   fast Ethernet).
#. The core half discards each queued entry of the port, complete or not,
   counts each one in ``LOST``, empties the port buffer and resets both halves
   of all crossings of the port.
#. The receive half is held in reset until the core half acknowledges, even
   when the pin has risen meanwhile. It then leaves reset through its
   synchronizer, and the port is live again once its receive clock runs and
   ``PORT_CTRL.ENABLE`` is 1.

The port registers and counters are in the core domain and are kept.

3.3 Minimum length
------------------

Each reset must be held low for at least 1 us. The length is set by the
slowest clocks, 40 ns for the fast-Ethernet receive clock and for the core
clock taken from ``ref_slow``. A crossing takes at most three cycles of the
receiving clock (two synchronizer flops and up to one cycle of phase). The
steps that the low time must cover are summed below.

=======================================================  ============================  ========
Step                                                     Cycles                        Time
=======================================================  ============================  ========
reset seen by the other half's synchronizer              3 x 40 ns                     120 ns
acknowledge seen back by the first half                  3 x 40 ns                     120 ns
core clock pause if ``core_clk_sel`` changes meanwhile   5.5 x 40 ns                   220 ns
total                                                                                  460 ns
=======================================================  ============================  ========

The APB handshake round trip is shorter, 3 x 20 + 4 x 40 = 220 ns, since the
request crosses in three stages. The 1 us minimum is more than twice the
total. The record drain of section 3.2 is not part of the pin length, because
the receive half holds itself in reset until the core half acknowledges.

The clock mux needs far less. The fast side owns after a reset, so the slow
enable must have fallen before the fast side can raise its own. The slow
enable falls at the first ``ref_slow`` falling edge after ``core_rst_n``
falls, within one 40 ns cycle, and the fast side raises its enable no earlier
than the first ``ref_fast`` falling edge after its reset synchronizer has
released. A reset that lasts until ``ref_slow`` has had one falling edge, at
most 40 ns, is therefore enough, and the proof of the clock mux assumes no
more (section 2.2).

4 Port partition
================

4.1 Receive path
----------------

The GMII inputs are registered at the south edge on ``rx_clk``.
``gmii_rx_dv`` qualifies each byte in both modes, because at 25 MHz the 8-bit
stream carries twice the fast-Ethernet rate and the MAC leaves every second
cycle empty. The byte count, CRC, rule offsets and packer advance on valid
bytes only, and a burst ends after two consecutive cycles with
``gmii_rx_dv`` low.

``time_gray`` is synchronized by two flops and converted to binary into a
register by a log-depth prefix XOR, because a 32-bit XOR chain does not fit
the 8 ns receive cycle. The frame's stamp is the converted value in the cycle
that registers byte 0. The CRC-32 advances on each byte and is checked against
the residue at the end of the frame. A frame is closed at 2,047 bytes, and the
rest of the burst (or a stuck ``gmii_rx_dv``) is ignored with the port counted
as empty.

The matcher compares, for each rule, the four bytes from ``OFFSET`` with
``VALUE`` under ``MASK`` as they arrive, and builds the hit vector. The action
is decided at the end of the frame. The packer writes each word as it
arrives, so a dropped frame is removed by moving the buffer write pointer back
to the frame start, and a sliced frame by moving it back to the end of its
last kept word. Note that a frame that is later dropped or sliced still needs
buffer room for all its words while it arrives.

The rule registers are core-domain flops placed beside the matcher, and the
matcher reads them without synchronizers. This is safe because writes to them
are rejected while the port is enabled or still active, so they are static
whenever the matcher uses them. ``PORT_CTRL`` crosses through a request and
acknowledge handshake, and the receive side takes the new setting at the next
frame start, so a frame completes under the action and slice it started with,
while a disable ends it at once.

4.2 Units
---------

The units of the partition are listed below.

=====================  ===================  ================================================================
Unit                   Clock                Function
=====================  ===================  ================================================================
input registers        ``rx_clk``           GMII inputs at the south edge
framer                 ``rx_clk``           bursts, SFD, valid-byte count, truncation at 2,047 bytes
time capture           ``rx_clk``           ``time_gray`` synchronizer, Gray to binary, stamp at the SFD,
                                            low stamp bits at byte 0
CRC checker            ``rx_clk``           CRC-32 per valid byte, residue check at the frame end
matcher                ``rx_clk``           ``RULES`` four-byte compares, hit vector, action at the frame end
packer                 ``rx_clk``           64-bit words into the two SRAMs, write pointer rewind on drop
                                            and slice
descriptor queue       ``rx_clk`` write,    40 entries, allocate and complete pointers in Gray code
                       ``core_clk`` read
head registers         ``core_clk``         head and next entry, byte 0's stamp and the deciding rule of
                                            the head, ``head_*`` outputs
record reader          ``core_clk``         on ``rec_grant``, reads SRAM port B and streams the record on
                                            ``rec_*``; on ``rec_pop``, passes over the entry's words; free
                                            pointer to the packer in Gray code
port registers         ``core_clk``         ``PORT_CTRL``, rules, counters fed by toggle synchronizers,
                                            ``cfg_*`` bus
port state             ``core_clk``         ``live``, clock-loss detector, enable and flush handshake,
                                            receive reset sequence
memory test end        ``core_clk``         self-test command register, BIST selects and write clock gates
                                            of the two SRAMs, comparison, fail flags (section 12.1)
=====================  ===================  ================================================================

The port is live while it is enabled, both halves of its crossings are out of
reset and its receive clock runs. The clock is taken as lost when no edge of a
receive-domain toggle has been seen for 16 core cycles and no complete entry
waits at the head. The merge looks at ``live`` only for an incomplete or empty
head, so the loss can wait for a complete head to leave, and an entry in
progress is then the head. ``live`` then falls, the completed entries stay,
and the core side requests a flush. The receive side ends the entry in
progress at a frame boundary, as a discard marker once the flush has reached
it, and acknowledges, and the port is live again after that acknowledge. The
flush crosses in two receive cycles after the clock returns, so the burst may
end normally first, while records of other ports have passed the entry. The
core side therefore marks the head lost at the loss, and it leaves as a
discard marker counted in ``LOST`` alone, however it ends. A disable takes
effect at a frame boundary in the same way, and ``live`` falls only when the
acknowledge has crossed behind the last queue entry of the port.

Records lie back to back in the buffer, because the packer rewinds over every
word that it does not keep. The record reader keeps the start of the head
entry's words and moves it on by the descriptor's ``words`` at each
``rec_grant`` and ``rec_pop``. A discard marker of the receive side holds no
words. A stale record, or an entry that the core side marked lost, still holds
its words, and a pop passes over them after the record being streamed. The
free pointer walks to that start one word per core cycle, so that its Gray
code changes in one bit per step, and it keeps pace with the reads behind a
grant.

4.3 Descriptor queue
--------------------

An entry is allocated at the SFD, stamped with the time count of that cycle.
It is completed at the end of the frame as a descriptor or as a discard
marker. Every frame that starts therefore has an entry until it completes, and
a receive reset counts it in ``LOST`` with the other queued entries. The queue
writes one entry per receive cycle, and an SFD in the cycle that completes the
previous frame is allocated one cycle later, with the SFD's stamp. Two Gray
pointers cross to the core side, one for allocated and one for completed
entries, so the merge sees a frame in progress as an incomplete head with a
valid stamp. The entry flops are written on ``rx_clk`` and read on
``core_clk``.

The head and next registers load an incomplete entry at every core edge,
without the protection of the complete pointer. The stamp bits of an entry
therefore hold the SFD's time count from the allocation until the entry is
reused, and the completion writes the same value again. Byte 0's stamp reaches
the core side as its low bits, in a field that is read only once the entry is
complete. The entry layout is given below for 12 rules.

=========  ==============  ==========================================================================
Bits       Field           Content
=========  ==============  ==========================================================================
[31:0]     ``stamp``       time count at the SFD
[42:32]    ``length``      bytes in the frame
[50:43]    ``slice``       slice size in words (1 to 255), read only when ``sliced`` is 1
[51]       ``fcs_error``   as in the descriptor word
[52]       ``rx_error``    as in the descriptor word
[53]       ``truncated``   as in the descriptor word
[54]       ``sliced``      as in the descriptor word
[59:55]    ``stamp_low``   time count at byte 0 (at the end of the burst for a frame of no bytes),
                           bits [4:0]
[71:60]    ``hits``        hit vector
[72]       ``discard``     the entry is a discard marker
=========  ==============  ==========================================================================

``stamp_low`` is one bit wider than the rule index and takes the place of the
descriptor's ``rule_hit`` and ``rule``, which follow from the hit vector
because the lowest-numbered rule that hits decides. The descriptor's
``words`` follows from the other fields: none for a discard marker, ``slice``
for a sliced frame and ceil(``length``/8) otherwise. When the head register
loads a complete entry, it adds (``stamp_low`` - ``stamp``\[4:0]) mod 32 to
``stamp`` and derives ``rule_hit``, ``rule`` and ``words``. The sum is byte
0's stamp whenever byte 0 comes less than 32 core cycles after the SFD. Byte 0
follows the SFD by at most 2 receive cycles, and a frame of no bytes completes
3 receive cycles after it. With 40 ns receive cycles and the core on
``ref_fast`` that is 120 ns, or at most 14 core cycles, so the sum is exact at
every clock ratio unless the receive clock pauses (Capture buffer: interface
description, section 4.2). An incomplete head shows ``stamp``, which is never
newer than the completed stamp, so the merge's order holds across the
completion.

A head waits longest when each of the other three ports started a 2,047-byte
frame just before its stamp. The head must wait for those frames to end and
for their three records of 257 words to be written, while its own port goes on
receiving minimum-size frames (64 bytes and 20 bytes of preamble and gap, 84
byte times). The frame time is taken with preamble and gap, 2,067 byte times.
The depth is derived below for both modes.

=============================================  ==================================  ==================================
Quantity                                       Gigabit                             Fast Ethernet
=============================================  ==================================  ==================================
byte time                                      8 ns                                80 ns
longest frame of another port                  2,067 x 8 ns = 16.54 us             2,067 x 80 ns = 165.36 us
drain of three 257-word records                771 x 8.695 ns = 6.70 us            771 x 40 ns = 30.84 us
longest wait                                   23.24 us                            196.20 us
minimum frame interval                         84 x 8 ns = 672 ns                  84 x 80 ns = 6.72 us
frames received during the wait                23.24 / 0.672 = 34.6, so 35         196.20 / 6.72 = 29.2, so 30
entries needed, with the head                  36                                  31
entries provided                               40                                  40
=============================================  ==================================  ==================================

Gigabit operation sets the depth, and 40 entries leave 4 to spare. The port
buffer of 512 words holds the data of those frames (36 x 8 = 288 words).

The pointers run over 80 states, twice the depth, so that a full queue and an
empty one differ. They use the 7-bit reflected Gray code of the indices 24 to
103. The codes of 103 and 24 (1010100 and 0010100) differ in one bit, so the
wrap is a one-bit step like the others. The entry slot is
(index - 24) mod 40.

4.4 Release margin
------------------

The release rule is defined in Capture buffer: interface description,
section 5.1. A complete head at the front of the stamp order is released when
every live port with an empty queue has been empty since before its stamp,
which is taken to hold when (time - stamp) mod 2^32 exceeds M. M must cover the
largest delay between a frame's byte 0 at one port and the appearance of its
entry at the merge, measured in stamp units. The two parts of that delay are
derived below in core cycles.

======================  ==========================================================  ===========
Part                    Stages                                                      Core cycles
======================  ==========================================================  ===========
time bus lag            Gray register in the top (1 core cycle), first              at most 4
                        synchronizer flop (up to 1 receive cycle), second flop
                        and conversion register (2 receive cycles)
entry latency           allocate pointer register (1 receive cycle), first          at most 4
                        synchronizer flop (up to 1), second flop (1), head
                        register (1)
======================  ==========================================================  ===========

Both parts are longest in fast Ethernet, where the receive and core cycles are
both 40 ns. In gigabit operation the time bus lag is 8.695 + 3 x 8 = 32.7 ns,
or 3.8 core cycles. The interface description allows 6 core cycles for each
part (sections 4.2 and 10.2), and the margin is set against the allowed values.

Consider a port whose queue is empty at the merge while a head with stamp s
waits. If that port receives byte 0 of a frame with a stamp s' not newer than
s, byte 0 arrives no later than s' + 6 and the entry is shown at the merge no
later than s' + 12, which is at most s + 12. The merge compares against the
time count without lag and releases s only when time - s is above M, so
M = 16 leaves 4 cycles to spare. The merge reads the head registers directly,
with no input register of its own, to keep the entry latency within 6.

The margin holds only while the core runs from the reference that matches the
receive speed, ``ref_fast`` with gigabit receive clocks and ``ref_slow`` with
fast Ethernet. With 25 MHz receive clocks and the core on ``ref_fast``, the
time bus lag (one core and three receive cycles, 128.7 ns) and the entry
latency (one receive and three core cycles, 66.1 ns) add up to 22.4 core
cycles against the margin of 16. A frame of a port whose queue was empty can
then be discarded as older than the last released stamp (section 5.4).

5 Merge
=======

5.1 Pick
--------

The merge reads the four partitions' head registers directly and decides in
one core cycle. In parallel it compares the six pairs of stamps as serial
numbers modulo 2^32 (ties to the lower port), and checks the release condition
of section 4.4 for each of the four heads. The four-way minimum then selects
the winner and its releasability, and the result is registered as
``rec_grant`` (a complete record) or ``rec_pop`` (a discard marker) for the
winning port. An incomplete winner is waited for. An incomplete entry of a port
that is not live is no candidate and blocks nothing.

The heads arrive from partitions spread across the full width of the top, so
the merge is placed at the centre of the logic band and the pick path holds no
logic but the compare and the select. Each difference of two stamps (the six
pairs, the age of each head and its lead on the last released stamp) is built
with a parallel-prefix borrow of five levels, because a ripple borrow over 32
bits took over 5 ns of the cycle (run T5).

5.2 Grant spacing
-----------------

At most one ``rec_grant`` or ``rec_pop`` is issued in any two consecutive
cycles, because a grant at edge g changes the head at edge g and the next pick
can use the new head only in cycle g. A record of w data words streamed after a
grant sampled at edge g occupies cycles g+2 to g+2+w at the partition outputs.
The next grant may be sampled at edge g + w + 1 at the earliest, and not before
g + 2, so records of two words or more follow each other without a gap.

5.3 Throughput and performance counters
---------------------------------------

The merge writes one 64-bit word per core cycle, 64 x 115 MHz = 7.36 Gb/s,
against 4 Gb/s of line traffic on the four ports. With the descriptor word, a
port at line rate needs at most 257 words per 2,061 byte times (2,041-byte
frames), so the four ports fill at most 0.55 of the write cycles.

The latency from the pick to the write of a record's first word is fixed at
6 core cycles, as shown below for a record picked in cycle p.

=======  ==================================================================
Cycle    Event
=======  ==================================================================
p        pick, the head is releasable
p+1      ``rec_grant`` is 1
p+2      the head advances and the buffer read starts
p+4      descriptor word on ``rec_data``
p+5      write data register in the logic band
p+6      write data register beside the banks, the bank writes at edge p+7
=======  ==================================================================

A cycle is busy when a complete record (not a discard marker) is releasable in
it, or when it lies within the w + 1 cycles that start at the pick of a
granted record of w data words. ``PERF_BUSY`` counts busy cycles after a delay
of 6 cycles, so each counted cycle lines up with the bank write that it allows.
``PERF_WORDS`` counts words written. Both count in ``ARMED`` and
``TRIGGERED`` and are cleared by ``ARM``. A merge without bubbles gives
``PERF_WORDS`` = ``PERF_BUSY``, and one bubble gives less.

The ratio reaches 1.0 only for records of two words or more, and only when no
discard marker is popped while a record waits. A one-word record takes a
two-cycle pick slot, and so does a pop that delays a grant. The workload run
keeps to such traffic and prints the ratio as ``merge_words_per_cycle``, which
must be 1.0 or more.

5.4 Last released stamp
-----------------------

The merge keeps the stamp of the last released record and the 48-bit time of
its release. A complete head whose stamp is older than that stamp is popped
without a record and counted in ``STALE`` of its port. The last released stamp
is forgotten when now - release time, over the 48-bit count, is 2^30 or more
(9.3 s at 115 MHz, 42.9 s at 25 MHz). This is well within the 2^31 cycles
(18.7 s at 115 MHz) after which serial comparison turns a stamp round, so a
long quiet time cannot make new frames look old. A ``TIME_HI`` write that moves
the count backwards makes the 48-bit difference large, and the stamp is then
forgotten at once.

6 Trigger, window and readout
=============================

6.1 Trigger
-----------

The four trigger stages (Capture buffer: interface description, section 6.2)
are evaluated on each released record from its port and ``head_hits``. The
evaluation has the six cycles of section 5.3 before the descriptor reaches the
bank, so it is registered and kept off the pick path. The trigger record is
the one whose descriptor is written at address T.

6.2 Window
----------

The window controller keeps the write address W, the trigger address T, the
freeze address F and the readout start S. D is ``PRE_DEPTH`` clamped to 2,560.
A post-trigger record of n words is written only if (W + n - T) mod 4,096 is at
most 4,096 - D - 1,024. Otherwise the capture freezes at the record boundary
and sets ``POST_SHORT``.

For the start rule, each of the eight banks has a 12-bit checkpoint and a valid
bit. The valid bit is cleared when a write enters the bank at address 512b, and
the checkpoint takes the start address of the first record that then begins in
the bank. ``ARM`` clears the wrap flag. After the freeze, S is 0 if the write
address never wrapped, and otherwise the checkpoint of bank (F/512 + 1) mod 8.

The rule keeps at least D words before the trigger record, as derived below.
F lies in bank b, and S in bank b + 1. A record has at most 257 words, so the
first record that begins in a bank starts at most 256 words into it.

==============================  ==========================================  ===============
Span                            Bound                                       Words
==============================  ==========================================  ===============
S to F, after a wrap            at least 7 x 512 - 256                      3,328
T to F                          at most 4,096 - D - 1,024                   3,072 - D
S to T                          at least 3,328 - (3,072 - D)                D + 256
==============================  ==========================================  ===============

The start rule gives up at most the words of the bank that holds F and the part
of a record at the start of bank b + 1, 512 + 256 = 768 words. The reserve of
1,024 words covers them with 256 to spare. Without a wrap, S is 0 and the
trigger record has D words before it whenever D words were written since
``ARM``.

6.3 Readout
-----------

The banks are addressed by address bits [11:9], so a capture writes one bank
at a time. Write data is registered once in the logic band and once beside the
banks. For the readout, the read engine issues reads from S to F - 1 against
credits counted from registered state. Each bank's read data is registered at
its pins, and an 8-to-1 mux in two registered stages along the bank channel
feeds a 9-entry output FIFO at the east edge. A counter at the FIFO input
loads the ``words`` field of each descriptor and marks the last word of each
record for ``m_axis_tlast``.

A credit is taken when a read is issued and is returned one cycle after its
word leaves the FIFO for the output register. While ``m_axis_tready`` is 0,
every credit can stand for a word held in the FIFO, so the FIFO has as many
entries as there are credits and reads in flight cannot overrun it. The loop
that a credit travels is counted in the table below, in core cycles from the
cycle in which its read is issued.

=====  ====================================================
Cycle  Register loaded at the end of the cycle
=====  ====================================================
0      read request register, as the credit is taken
1      bank access register
2      bank macro (read access)
3      pin register of the bank
4      first mux stage
5      second mux stage
6      FIFO entry
7      output register and pop flag
8      credit count
=====  ====================================================

The credit can be used again in cycle 9. With fewer than nine credits the
read engine runs out of credits before the first one returns, and the stream
idles for a cycle in every loop. The read engine therefore starts with 9
credits, the fewest with which the stream carries a word in every cycle while
``m_axis_tready`` is 1.

``m_axis_tready`` drives only the read side of the FIFO and the output
registers, which are placed within 100 um of the pins.

7 Memories
==========

The design holds the sixteen macros listed below. Access times are clock to
data in the slow-corner Liberty of the kit, at the sharpest clock edge and the
lightest load.

===================  =====================================  =======  ==================  =========================  ==========
Use                  Macro                                  Count    Size (um)           Clocks                     Access
===================  =====================================  =======  ==================  =========================  ==========
port buffer          ``RM_IHPSG13_2P_512x32_c2_bm_bist``    8        685.5 x 219.8       A (write) ``rx_clk``,      6.56 ns
                                                                                         B (read) ``core_clk``
capture bank         ``RM_IHPSG13_1P_512x64_c2_bm_bist``    8        784.5 x 191.3       ``core_clk``               6.42 ns
===================  =====================================  =======  ==================  =========================  ==========

Each partition holds two port-buffer macros, written at one address as the two
halves of a 64-bit word, for 512 words (4 KB). The eight banks hold
4,096 words (32 KB). The core side reads a buffer word only after the
descriptor queue has shown its frame complete, so no address is read on port B
while port A writes it.

Each macro sits behind a wrapper (``capbuf_sram_2p``, ``capbuf_sram_1p``) that
ties ``A_DLY`` and ``B_DLY`` to 1, as the macro datasheet asks, and its unused
inputs inactive. Every macro port also has a BIST input set (``*_BIST_CLK``,
``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``,
``*_BIST_DIN``, ``*_BIST_BM``) and a select ``*_BIST_EN``, which is a plain
mux inside the macro, the clock included, with no timing arc in the Liberty.
From release 2.0 the wrappers bring these sets out as ports for the memory
self-test (section 12), where release 1.2 tied them off. The bank's
``A_BIST_CLK`` and the buffer's ``B_BIST_CLK`` share the net of the port's
functional clock, the core clock. The buffer's ``A_BIST_CLK`` is a core-clock
sink of its own, fed through a clock gate beside the buffer, while ``A_CLK``
stays on the receive clock. The simulation model gives read data one cycle
after the access edge, updates ``DOUT`` on a write and holds it until the next
access. The pins are on the bottom edge of the macro on Metal2, and Metal1 to
Metal4 are blocked over it. Note that the kit gives the fast view of these
macros at -55 C, which is timed with the -40 C view of the standard cells.

8 Floorplan
===========

8.1 Partition
-------------

The partition is twice as tall as wide, with the receive pins on its south edge
and all other pins on its north edge. Its outline is derived below from 52%
utilization, counted as standard cells and macros over the core area.

==================================================  ======================
Item                                                Value
==================================================  ======================
placed cells, 4,500 scan flops and 12,500 others    430,000 um2 (estimate)
two port-buffer SRAMs                               301,300 um2
core area at 52%                                    1.41 mm2
outline, height twice the width                     about 840 x 1,680 um
==================================================  ======================

The cell estimate predates the 40-entry queue, whose eight added entries of
about 80 bits add about 640 flops. At RTL freeze the outline was fixed from
the measured area of the 12-rule synthesis, as given below.

==================================================  ======================
Item                                                Value
==================================================  ======================
synthesized cells, without the floorplan's buffers  362,985 um2
two port-buffer SRAMs                               301,300 um2
core at 52%, 1,664 sites by 423 rows                798.72 x 1,598.94 um
die, with 4.8 um and 3.78 um margins for the pins   808.32 x 1,606.50 um
==================================================  ======================

Release 2.0 keeps this outline. The memory self-test adds 28 pins on the north
edge, 15 inputs and 13 outputs, and its cells in the partition are held to
the budget of section 12.7.

Only Metal5, which runs horizontally, crosses an SRAM in the partition, so
north-south signals must pass beside the macros. Both SRAMs therefore sit at
the south end, stacked, unrotated and centred. The lower one (R0) faces its
pins south into a south channel, which also holds the GMII pins, the input
registers and the receive test mux. The upper one (MX) faces its pins north
into the main logic region. Their pinless edges face each other across a gap of
at least 10 um under a placement blockage, because the array edge carries
Metal2 shapes 0.03 um inside the macro boundary. The stack is then
2 x 219.8 + 10 = 450 um tall.

The south channel carries about 100 signals (GMII and the lower SRAM's
interface) north through two side channels beside the stack. Each is about
75 um wide at the estimated width of 840 um, and 56.6 um at the core width of
798.72 um. The receive logic
sits just north of the upper SRAM's pins and the core-side logic towards the
north edge.

8.2 Top
-------

The top is a rectangle with the four partitions along its south edge in port
order from west to east. The plain channels between them are at most 40 um
wide and hold no logic. Under the partitions a receive strip of five rows runs
along the south edge. It holds the buffers of the receive pins and their hold
delay, next to the pins and the partitions' receive pins above them. A logic band above the partitions holds the clock mux,
time counter, merge, trigger, window controller and APB logic, with the time
count's Gray register and the merge at the centre and the APB logic at the east
end. Above the band, bank row 1 (four banks, MX, pins up) and bank row 2 (four
banks, R0, pins down) face one bank channel. It holds the bank registers, the
read mux and the output FIFO. The outer banks of each row stand at the core's
edges (the east one within a site of it), about 40 um from their neighbours
(40.16 and 40.64 um on the site grid), and the middle gap takes the rest of
the width (128.96 um). Over a bank only TopMetal1 runs north and south, and
most nets between the band and the channel cross bank row 1 near the centre,
so the middle gap is the widest. Nothing is placed in the rows above bank
row 2. The readout pins and ``m_axis_aclk`` sit on the
east edge at the height of that channel, and the APB pins on the east edge by
the APB logic. Each port buffer stands beside its pin, inside the region of
the logic beside it. The clocking and test pins are on the west edge.

The estimated outline is about 3,540 x 2,480 um. Its width is four partitions
and three channels, 4 x 840 + 3 x 40 = 3,480 um, with about 30 um at each side
for the power ring and pins. The bank rows need 4 x 784.5 = 3,138 um of it.
The height holds the partitions (1,680 um), the two bank rows (383 um), about
30 um at the north and south edges, and about 360 um for the logic band and the
bank channel.

At RTL freeze the outline follows from the measured partition: four
partitions of 808.32 um and three channels of 38.40 um make 3,348.48 um, and
with 30.24 um at each side the die is 3,408.96 um wide. The height holds the
receive strip (18.90 um), the partitions (1,606.50 um), a logic band of
151.2 um, the two bank rows and a bank channel of 122 um, which gives
2,343.60 um. The strip was added after RTL freeze (run T5), because without it
the receive pins' buffers stood in the logic band 1.6 mm from their pins and
took about 1.3 ns of the receive input budget in flat timing.

8.3 Layers
----------

The routing layers are assigned as follows.

===============  ============================  ==========================================  ==================
Level            Signals                       Power grid                                  Supply pins
===============  ============================  ==========================================  ==================
``capbuf_port``  Metal1 to Metal5              Metal5 and TopMetal1, with Metal5 straps    TopMetal1 straps
                                               across the SRAMs' Metal4 supply pins
``capbuf``       Metal1 to TopMetal1           TopMetal2, joined to the partitions'        TopMetal2 straps
                                               TopMetal1 pins
===============  ============================  ==========================================  ==================

In the top, the clock nets between tree cells (the trunks) are routed on
Metal5 and TopMetal1 alone, and the nets into register clock pins on the
signal layers. Section 10.1 gives the reason.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's rule TM2.bR). This holds for straps and
rings as well as for signals.

9 Power and IR drop
===================

The static IR drop is limited to 3% per rail. Because the drops of the two
levels add, the limit is split into 1.5% for the top, from its TopMetal2
supply pins to the partition pins and its own cells, and 1.5% for the
partition, from its TopMetal1 pins to its cells. The drop is analysed at the
power of the workload run, and the measured power is recorded with each
sign-off run.

10 Timing budgets
=================

10.1 Budgets
------------

The budgets below set the pipeline. Periods and uncertainties are those of
section 2.1, and the SRAM access is derated by the 5% OCV.

==========================  ======================================  ==========  ===================================================
Path                        Derivation                              Available   Design
==========================  ======================================  ==========  ===================================================
SRAM read data to register  8.695 - 0.261 - 6.56 x 1.05             1.5 ns      register at the macro pins, no logic
readout output              8.695 - 5.652 - 0.261                   2.8 ns      output registers within 100 um of the pins
``m_axis_tready`` input     8.695 - 5.652 - 0.261                   2.8 ns      FIFO read side and output registers only
GMII input                  8.0 - 3.6 - 0.24                        4.2 ns      input register at the pin
APB input and output        20 - 8 - 0.6                            11.4 ns
merge pick                  8.695 - 0.261                           8.4 ns      heads straight from partition registers, compare,
                                                                                select, register
idle report                 section 4.4                             6 cycles    allocate register, synchronizer, head register
time bus                    arrival spread at the synchronizers     4 ns        Gray register at the centre, routed as a bundle,
                                                                                bounded by set_max_delay
core insertion              any sink, from either mux input         5.1 ns      top tree about 2 ns to the partition pins,
                                                                                partition tree about 2 ns (estimate)
core skew                   across both levels                      0.8 ns
receive and APB insertion   any sink                                2.7 ns
receive and APB skew        within a domain at one level            0.6 ns
self-test command           8.695 - 0.261                           8.4 ns      sequencer register straight to the command register
                                                                                of each memory end
self-test comparison        8.695 - 0.261                           8.4 ns      read-data register, expected word from the code,
                                                                                64-bit compare, sticky fail flag
==========================  ======================================  ==========  ===================================================

The readout budget is 65% of the core period (5.652 ns) outside the block, the
GMII budget 45% of the receive period (3.6 ns) and the APB budget 40% of the
APB period (8 ns). The time bus spread must stay well below one core period
so that a sample of the Gray count sees at most one changing bit.

Both functional modes share each tree through the clock mux, so hold must close
for both references on the same routing, including at the two-clock macros.

The top's core tree is balanced against the partitions' core sinks, which lie
1.16 to 1.45 ns behind the partition's ``core_clk`` pin at the slow corner (its
timing view from run S13). Only the top's share of each sink's latency depends on the top's
wires, and that share is larger at the top's own registers than at the
partition pins. A wire delay that the tree builder misjudges therefore becomes
skew across both levels. The trunks are routed on the layers on which the tree
builder prices them (section 8.3), the tree is built from a fixed list of
buffers and inverters, and only its root nets have the wider routing rule. The
flow estimates the skew across both levels again on the global routes, from
the partition pins with the view's spread and the top's own sinks, and stops
before detailed routing unless that estimate is 0.5 ns or less. The 0.3 ns
kept below the 0.8 ns limit covers the trunks' extracted capacitance, which is
about a third above the global routes' estimate.

10.2 Memory select pins
-----------------------

The ``*_BIST_EN`` pins of the sixteen macros have no timing arc in the
Liberty, so each would be an unconstrained endpoint, eight in the top and four
in each partition. Each pin is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period from its select register, and its
hold is excluded by ``set_false_path -hold``. The pin is static whenever it
matters, because it changes only after both access sets of its macro port have
been idle for two cycles and stays unchanged while they are (section 12.5).
One period therefore bounds the wire and its buffers, and the pin needs no
hold check. The switching assertion of the testbench checks this rule on
every macro in every run, and so backs the exception. The bound is listed
with the memory self-test interface in the constraints of each level and is
the self-test's only timing exception. Every other self-test path is an
ordinary core-clock path in ``gbe`` and ``fe``.

10.3 Wire parasitics
--------------------

The layout's RC settings take the resistance of each via cut from the
technology LEF (20 ohm on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on
TopVia2), as sign-off's extraction does, and the wire resistance of each layer
from the kit's settings. The layouts of release 1.2 took the via resistance
from the platform's settings, a tenth of the LEF's. Wire resistance agreed,
but a net with many vias read up to several times less resistance in the
layout than at sign-off (734 against 1,787 ohm on one core-tree net), so hold
near a tree's root showed first at sign-off.

11 Test
=======

Scan is full, and all flops are scan flops. The 20 chains are assigned in
Capture buffer: interface description, sections 2.2 and 10.1. In each
partition, chains 4n and 4n+1 run on the receive tree and chains 4n+2 and 4n+3
on the core tree. In the top, chains 16 to 18 hold the core-tree flops and
chain 19 holds the APB flops and the clock mux enable flops. A chain stays
inside one clock tree or crosses trees only through a lockup latch, and no
chain, nor any run of a chain on one tree, ends on the first stage of a
synchronizer, since the lockup latch or scan output after it would read that
stage. The chains are stitched by placement after the first global placement.

Clock gates are used on each register group that has an enable (queue
entries, rule registers, head and next entries, counters, configuration),
through ``capbuf_clock_gate`` around ``sg13g2_slgcp_1``. Its test enable is
``scan_en``, so gated registers shift. ``scan_en`` gets a buffer tree.

Scan does not reach the memories' contents, which the memory self-test of
section 12 covers. Its flops are ordinary flops with an asynchronous reset and
become scan flops on the core chains like every other flop, and its clock
gates are ``capbuf_clock_gate`` cells with ``scan_en`` as their test enable.

11.1 Shift
----------

In shift mode ``test_mode`` is 1, ``scan_clk`` runs at 20 MHz on every root and
the reset pins act directly. Each crossing then becomes a path between two
trees, and the kit's scan flops have no scan-enable condition on their D-pin
hold arc. The first synchronizer stages would show about -1.0 ns of hold
slack at the slow corner (estimate). The flow repairs hold in shift mode as in
the functional modes. An endpoint may instead be listed by instance as a
shift-mode false path, with the reason that ``scan_en`` at 1 selects the scan
input. The top lists one such group: hold from the APB access registers into
the D pins of the register block, where the APB tree runs up to 0.5 ns ahead
of the core tree at the fast corner in shift mode.

In each partition ``scan_clk`` drives the receive tree through the receive
test mux and ``core_clk`` the core tree, while the top feeds both pins from its
one ``scan_clk`` root through two different trees. The partition's shift
constraints therefore take a window of arrivals between its two pins. Its
``scan_clk`` pin may arrive up to 0.70 ns after ``core_clk`` or up to 1.10 ns
before it. The partition names the shift clock at its ``core_clk`` pin
``scan_core`` and adds the window to the hold uncertainty between
``scan_clk`` and ``scan_core`` alone, so that hold between the two trees is
repaired and signed off across the window while paths inside each tree and
the core tree's outputs keep their own reference. The window is counted at the first cell
behind each pin with the top's 5% on-chip variation, late arrival against
early. On the top's layout of run T7 the two trees gave up to 0.53 ns and
0.41 ns at the slow corner and up to 0.24 ns and 0.26 ns at the fast corner,
and the window keeps about 0.15 ns beyond these for the variation between
layouts of the top. The core side was later widened to 1.10 ns. On the top of
run S13, ``scan_clk`` arrives up to 0.15 ns after ``core_clk`` and
``core_clk`` up to 0.83 ns after ``scan_clk`` at the slow corner. ``make
check-clocks`` holds each partition of the routed top to the window in shift
mode at both corners, and checks that ``scan_clk`` carries no clock into a
partition in the functional modes.

The tree builder balances ``scan_clk`` only up to the test mux inputs, and in
shift mode the core tree below its mux reaches the top's registers about 2 ns
after the APB and reference trees and up to 1 ns after the partitions' receive
trees. Delay cells on the ``scan_clk`` inputs of the early trees (three at the
APB mux, nine at each reference mux, and two cells and two buffers at each
partition's ``scan_clk`` pin) bring the trees close to each other in shift
mode, which keeps the shift-mode port skew within its limit and removes most
shift-mode hold paths between trees. They act in shift mode alone, because the functional
clocks enter the muxes on their other input.

11.2 Capture
------------

Capture is timed as a mode of its own at both levels (``capture``): ``test_mode``
1, ``scan_en`` 0 and ``scan_clk`` at 50 ns on every root. Every crossing
between trees is then a path of one clock, and each is timed. Capture has no
timing exception. The first synchronizer stages, the held data behind each
handshake, the clock gate enables and the paths from the SRAM outputs into flops
meet setup and hold like any other path, and the hold from the APB
access registers into the register block, which shift leaves out, is met in
capture.

Every reset pin is held inactive (1) through load, capture and unload. The
reset synchronizers are bypassed in test mode, so a reset pulse would clear
the state that the pattern has just loaded, and the pattern set drives the
reset pins from the tester. The capture constraints hold the pins by case
analysis, and no recovery or removal path from a pin is timed in capture.

The tester drives and strobes the ports against ``scan_clk`` in load, capture
and unload alike. The scan pins, the APB, receive and readout ports and, in
capture, ``core_clk_sel`` take the budgets of the functional modes as shares
of the 50 ns scan period (40% on scan and APB pins and on ``core_clk_sel``,
45% on the receive inputs, 65% on the readout), counted from the mean arrival
of ``scan_clk`` at each level's port registers, with 0 ns for hold.

In both test modes the time bus is timed as an ordinary path from the Gray
register on the top's core tree to the first synchronizer stage on each
partition's receive tree. The partition cannot buy the hold of that path
across its 0.70 ns pin window inside the 1.5 ns bound that it keeps in
operation at both corners, and any delay added there lengthens the bus in
operation. The partition therefore takes the bus at least 1.0 ns after the
mean arrival of its core clock (``time_bus_min``), and the top's sign-off
checks the real arrival against the partition view's hold arcs at the
``time_gray`` pins.

The partition names its two clock pins in capture as in shift (``scan_clk``
and ``scan_core``) and keeps the same window between them, and
``make check-clocks`` holds the routed top to it in both test modes.

12 Memory self-test
===================

12.1 Structure
--------------

The sixteen SRAMs are tested by a built-in self-test (MBIST) through their own
BIST input sets. One sequencer in the top (``capbuf_mbist``, instance
``u_mbist``) runs on the core clock and sends one narrow command to every
memory at once, so all sixteen macros are tested in parallel and at the speed
of the core clock. Each macro group has a memory end beside it, which turns
the command into the macro's BIST pins and checks the words read back. The
memory ends are listed below.

==========  =====================================  ================================  ===========================
Memory end  Module and instance                    Macros                            Place
==========  =====================================  ================================  ===========================
bank b      ``capbuf_mbist_bank``, ``u_test`` in   ``u_bank`` (one 512x64 1P)        top, beside its bank
            ``g_bank[b]`` of ``capbuf_memory``
port n      ``capbuf_port_mbist``, ``u_mbist`` in  ``u_buffer_low`` (word bits       partition n, beside the two
            ``capbuf_port``                        [31:0]) and ``u_buffer_high``     buffers
                                                   ([63:32]), two 512x32 2P
==========  =====================================  ================================  ===========================

The command is made of the signals below. All are registered in the sequencer
in the core domain, and each partition takes them on its north pins.

===================  =====  ==========================================================
Signal               Width  Meaning
===================  =====  ==========================================================
``mbist_run``        1      test in progress
``mbist_access``     1      access in this cycle
``mbist_write``      1      write when 1, read when 0
``mbist_masked``     1      masked write
``mbist_address``    9      word address
``mbist_pattern``    2      pattern code (section 12.2), the expected code on a read
===================  =====  ==========================================================

A read carries the code of the word that it expects, so the expected value
travels with the command and no data or mask word is sent or stored. Each
memory end holds the following, and no data or mask register.

* A command register beside its macros, which drives the BIST pins through
  gates only, as given in the table below. The data and mask words are
  expanded from the pattern code, ``mbist_masked`` and address bit 0.
* The select registers of the ``*_BIST_EN`` pins (section 12.5), one in each
  bank end (``bist_enable``) and two in each partition, ``a_bist_enable`` for
  both A pins and ``b_bist_enable`` for both B pins of the two buffers.
* The comparison, one cycle after the functional read-data register at the
  macro pins (``pin_register`` of the bank, ``pin_data`` of the partition's
  record reader). The read flag, code and address are delayed to line up with
  that register, and a mismatch sets a sticky fail flag at the next edge. The
  bank's read-data register has a clock gate, which also opens for self-test
  reads.
* The fail flags and the first failing address. A bank end keeps one flag and
  the address of its first failing read. A partition keeps a flag for each
  buffer (``mbist_fail[1:0]``, bit 0 for ``u_buffer_low``) and one first
  failing address with the buffer's index, taken from the first failing read
  in time, and buffer 0 when both fail in the same read.

Flags and addresses are cleared when a test starts and by a core reset, and
hold after the test. The partition's outputs come straight from these
registers. The BIST pins of each macro port are driven as below, with
``access``, ``write`` and ``address`` taken from the command register.

================  ===============================  ===============================  ===============================
Pin               Bank, port A                     Buffer, port A (write)           Buffer, port B (read)
================  ===============================  ===============================  ===============================
``*_BIST_CLK``    core clock, ``A_CLK``'s net      core clock through a clock gate  core clock, ``B_CLK``'s net
``*_BIST_MEN``    ``access``                       ``access & write``               ``access & ~write``
``*_BIST_WEN``    ``access & write``               ``access & write``               0
``*_BIST_REN``    ``access & ~write``              0                                ``access & ~write``
``*_BIST_ADDR``   ``address``                      ``address``                      ``address``
``*_BIST_DIN``    data word of the code            its half of the data word        0
``*_BIST_BM``     mask word                        its half of the mask word        0
``*_BIST_EN``     ``bist_enable``                  ``a_bist_enable``                ``b_bist_enable``
================  ===============================  ===============================  ===============================

A buffer is written through its port A set and read through its port B set.
``A_CLK`` stays on the receive clock, and ``A_BIST_CLK`` is a core-clock sink
of its own behind a clock gate beside each buffer (``u_write_clock_gate_low``
and ``u_write_clock_gate_high``), which opens only while the A select is up.
The write port is therefore tested at the core clock, 115 MHz in ``gbe``,
against 125 MHz in operation (section 12.5). The first failing address of each
end is held in registers behind a clock gate of their own, which opens when a
test starts and at the first failure.

The register block reads a bank's first failing address through a register
in the sequencer, which takes the address of the bank that a select names.
The register block loads that select when a read of ``MBIST_ADDRESS[0]`` to
``MBIST_ADDRESS[7]`` begins and answers two core cycles later, one cycle
after other registers, so only the select and one address cross bank row 1
between the bank channel and the logic band.

12.2 Algorithm
--------------

The test runs sixteen elements, each over every address, ascending from 0 to
511 (up) or descending from 511 to 0 (down). Two idle cycles follow each
element. In an element that reads and writes, each address is read in one
cycle and written in the next. The elements are listed below with the codes
of their writes and expected reads.

=========  ======================  =====  ==================================  ===============
Element    Pass                    Order  Operations (codes)                  Access cycles
=========  ======================  =====  ==================================  ===============
1          checkerboard March C-   up     write 0 (2)                         512
2                                  up     read 0 (2), write 1 (3)             1,024
3                                  up     read 1 (3), write 0 (2)             1,024
4                                  down   read 0 (2), write 1 (3)             1,024
5                                  down   read 1 (3), write 0 (2)             1,024
6                                  down   read 0 (2)                          512
7 to 12    solid March C-                 elements 1 to 6 with codes 0 and 1  5,120
13         mask                    up     masked write of code 1              512
14                                 up     read (2)                            512
15                                 up     masked write of code 0              512
16                                 up     read (2)                            512
=========  ======================  =====  ==================================  ===============

The checkerboard pass runs first, so every word holds zeros when the mask pass
begins. Bit 1 of the pattern code selects the background (0 solid,
1 checkerboard) and bit 0 is the value v. Bit i of the data word at address a
is v for a solid code, and v XOR i[0] XOR a[0] XOR 1 for a checkerboard code.
The words of each code are given below for each 32-bit half.

=====  ============  =====  ==============  ==============
Code   Background    Value  Even address    Odd address
=====  ============  =====  ==============  ==============
0      solid         0      0x0000_0000     0x0000_0000
1      solid         1      0xFFFF_FFFF     0xFFFF_FFFF
2      checkerboard  0      0x5555_5555     0xAAAA_AAAA
3      checkerboard  1      0xAAAA_AAAA     0x5555_5555
=====  ============  =====  ==============  ==============

These are logical patterns of bit index and address parity. The order of bits
and rows inside the macro is not known, so a checkerboard need not alternate
between physical neighbours.

The write mask is all ones on every write except a masked one. On a masked
write the mask is the word of code 2 at that address when the written value is
1, and its inverse when the written value is 0. The expected word of a read is
the data word of its code at its address. In the mask pass, element 13 writes
ones only where the word of code 2 has them, which turns the all-zero word into
that word, and element 14 reads it back. Each mask bit enables the write at
the addresses of one parity and blocks it at the other, so both a lost write
and a write past a blocked bit leave a word that element 14 finds. Element 15
writes zeros only where the word already holds zeros, and the blocked bits
must keep their ones, which element 16 reads.

12.3 Command latency
--------------------

Every memory end, bank or partition, takes the command with the same fixed
latency. The stages of one command are given below, counted in core clock
edges from the edge s at which the sequencer registers it.

====  ======================================================  ==============================  ===============================
Edge  Stage                                                   Bank                            Partition
====  ======================================================  ==============================  ===============================
s     sequencer register drives the command                   ``u_mbist`` of the top          ``u_mbist`` of the top, to the
                                                                                              north pins
s+1   command register at the memory end                      beside the bank                 beside the buffers
s+2   macro access at the BIST clock edge, read data after    port A                          write on A, read on B
      the access time
s+3   read-data register at the macro pins                    ``pin_register``                ``pin_data``
s+4   comparison result in the sticky fail flag and first     bank end                        partition outputs
      failing address
====  ======================================================  ==============================  ===============================

A read issued at edge s therefore sets the fail flags at edge s+4, at the
bank ends and at the partition outputs alike, and ``MBIST_STATUS`` reads them
without a further register. Each stage has a whole core cycle (section 10.1).

12.4 Test time
--------------

The events at the start and the end of a test are given below in core clock
edges, from the edge W that performs the ``START`` write. Cycle k is the cycle
that follows edge k, and L is the edge at which the sequencer registers the
last access, the last read of element 16.

==============  ==================================================================================
Edge            Event
==============  ==================================================================================
W               ``START`` write performed, start pulse registered
W+1             ``mbist_run`` and ``BUSY`` rise
W+2             the memory ends take ``mbist_run``, clear their flags and addresses, and every
                select rises after two cycles without access
W+7             first access of element 1, at the macros at edge W+9
L = W+12,324    last access, at the macros at edge L+2
L+1, L+2        the two idle cycles of element 16
L+4             last read's result in the fail flags, ``mbist_run`` falls
L+6             every select falls, after two cycles with ``mbist_run`` at 0
L+8             ``BUSY`` falls and ``DONE`` rises
==============  ==================================================================================

The test time N in core cycles, from edge W to the edge at which ``BUSY``
falls, is therefore

    N = W_start + sum over the 16 elements of (n_e + 2) + W_end

where n_e is the access cycles of element e, W_start the cycles W to W+6
before the first access, and W_end the cycles L+3 to L+7 after the last idle
cycle. The parts are derived below.

=================================================  =====================================  ===========
Part                                               Derivation                             Cycles
=================================================  =====================================  ===========
accesses of the two March C- passes                2 x (512 + 4 x 1,024 + 512)            10,240
accesses of the mask pass                          4 x 512                                2,048
idle cycles after the elements                     16 x 2                                 32
start wait W_start                                 start pulse 1, select wait 6           7
end wait W_end                                     last result 1, select fall 2, and 2    5
                                                   more before ``BUSY`` falls
total N                                                                                   12,332
=================================================  =====================================  ===========

At the two core periods this gives the times below.

======================  ===========  ===========
Mode                    Period       Test time
======================  ===========  ===========
``gbe``                 8.695 ns     107.23 us
``fe``                  40.0 ns      493.28 us
======================  ===========  ===========

The testbench checks N from the block's ports in the run ``+test=mbist``
(section 13.1). A change of ``core_clk_sel``
during the test pauses it with the core clock, and the time is then counted in
the cycles of each reference.

12.5 Select switching
---------------------

Each macro port takes either its functional input set or its BIST set,
selected by its ``*_BIST_EN`` pin through a plain mux that switches the clock
too. A ``*_BIST_EN`` may change only while neither set of that port enables
an access (the functional ``*_MEN`` and ``*_BIST_MEN`` both low) for two
cycles of each clock that the port has, before and after the change.

A select register rises only after the memory's functional and self-test
accesses have been idle for two core cycles, the second with ``mbist_run``
at 1, and it
falls once ``mbist_run`` is 0 and no access has been made for two cycles. In a
partition the receive side counts as busy until it has taken the port's
disable and stopped (the lock of the rule registers), so the partition's
selects also wait for that. The selects rise at the edge that takes
``mbist_run`` into the memory ends (edge W+2 in section 12.4), and the first
access reaches the command registers six cycles later, at W+8. At the end the last access leaves the
command register four cycles before the selects fall at L+6, and ``BUSY``
falls two cycles after them. On the functional side, the conditions of an
accepted start (section 12.6) leave every bank and buffer without access, and
the writes refused during the test keep it so until ``BUSY`` falls.

The A port of a buffer also has the receive clock on ``A_CLK``. The receive
side of a disabled port writes nothing to its buffer, whether its clock runs
or not. After the test, a port enable crosses to the receive side through its
handshake, and a frame must then arrive before the first buffer write, which
takes far more than two receive cycles.

One exception is allowed. A core reset in mid-test clears every select
asynchronously and may cut short the access in progress. That word is lost
with the rest of the memory's contents, which hold test patterns at that
point. The testbench's switching assertion checks the rule on every macro in
every run and leaves out the reset edge.

The buffer's write port runs on the receive clock in operation, up to
125 MHz, but is tested on the core clock, at 115 MHz in ``gbe``. A write that
fails only between 8.0 ns and 8.695 ns is not found by the test, and that
margin rests on sign-off timing of the receive-clock paths into the buffer.

12.6 Start, locks and resets
----------------------------

The test is controlled by the registers ``MBIST_CTRL``, ``MBIST_STATUS`` and
``MBIST_ADDRESS[u]`` (Capture buffer: interface description, sections 7.2 and
7.5). A ``START`` write is accepted only when all of the following hold, and
is otherwise refused with ``apb_pslverr`` and has no effect.

* The capture state is ``IDLE`` or ``DONE``.
* The read engine is idle, and the output FIFO and the stream output
  registers are empty.
* Every port has ``enabled`` = 0, ``live`` = 0 and ``head_valid`` = 0, so
  it is disabled and its receive side has stopped writing its buffers.
* No record is granted or streaming in the merge and record path.
* No test is running.

These conditions keep a readout, a record or a port's buffer write from
meeting the test. An accepted start returns the window controller, the trigger
and the read engine to their reset state, so the state is ``IDLE`` and the
captured records are gone. It also clears ``DONE``, the fail flags and the
first failing addresses, and sets ``BUSY``. ``BUSY`` stays 1 until every
``*_BIST_EN`` is low again and the results are final, and ``DONE`` is then
set.

While ``BUSY`` is 1, writes to ``CTRL``, ``MBIST_CTRL`` and every port's
``PORT_CTRL``, ``RULE_CTRL``, ``RULE_VALUE`` and ``RULE_MASK`` are refused
with ``apb_pslverr``. Other writes and all reads are performed as usual.

The resets act on a running test as below.

======================  ==========================================================================
Reset                   Effect on a running test
======================  ==========================================================================
``core_rst_n``          The test stops at once. Every ``*_BIST_EN`` falls through the asynchronous
                        reset, the status, flags and addresses are cleared, and the access in
                        progress may be cut short.
``apb_presetn``         None. The test runs on, and its status is kept.
``gmii{n}_rx_rst_n``    None, since the port is disabled and idle.
======================  ==========================================================================

12.7 Area in the partition
--------------------------

The partition's outline is locked (section 8.1), so the self-test must fit
within the utilization limit of the partition, 52% with 0.5 points of
tolerance, counted on the synthesized cells and SRAMs over the core. The room
left by release 1.2 is derived below.

=============================================  ==================================  ================
Item                                           Derivation                          Value
=============================================  ==================================  ================
core area                                      798.72 x 1,598.94 um                1,277,105 um2
upper limit of utilization                     52% + 0.5 points                    52.5%
release 1.2, measured                                                              51.98%
room to the upper limit                        0.52% of the core                   about 6,600 um2
self-test share                                                                    5,000 um2
utilization with the full share                51.98% + 5,000 / 1,277,105          52.37%
left for other changes and synthesis spread    6,641 - 5,000                       about 1,600 um2
=============================================  ==================================  ================

The partition's end holds 54 flops and three clock gates, with no data or mask
register. The flops are the command register (15), the idle flag and two
selects (3), the read flag, code and address delayed over two stages (24), and
the two fail flags with the first failing address and its buffer (12). At
52.6 um2 for a flop (``sg13g2_dfrbp_1``) and 30.8 um2 for a clock gate, with
about 450 um2 for the two 32-bit comparisons, the end comes to about
3,400 um2 by estimate. A controller in each partition with its own data and
mask registers would add about 20,600 um2 and take the partition to 53.6%, and
an outline widened back to 52% would exceed the locked die areas of both
levels.

The first synthesis of release 2.0 measured the self-test's share as
3,417 um2: the partition's cells and SRAMs less buffers came to 667,289 um2
against 663,872 um2 for release 1.2 with the same script, which puts the
utilization at 52.25%. With the partition's ``enabled`` register added, the
synthesis of CI's run on commit 6062613 gave 3,733 um2 and 52.27%.
Synthesized alone, the partition's test end is 199
cells and 4,030 um2, of which 436 um2 are port buffers that only a module
standing alone needs. The outline therefore stays as it is.


13 Verification
===============

13.1 Testbench
--------------

A reference model of the interface description takes the frames driven on the
four ports and the register accesses, and predicts the records, their order,
the readout stream and the counters. The top-level testbench is self-checking
against it and is written from this specification and the interface
description, independently of the RTL. The runs are listed below.

=====================  ==========================================================================================
Run                    Content
=====================  ==========================================================================================
``+test=traffic``      random frames on four gigabit ports with keep, drop and slice rules and the default action,
                       FCS errors, ``rx_er`` and truncated frames, records and counters against the model, and a
                       last round with receive clocks at 40% duty and lines settling up to 3.5 ns after the edge
``+test=workload``     sustained line-rate traffic of records of two words or more on four ports, prints
                       ``merge_words_per_cycle``, then a directed backlog of two-word records that must give 1.0
``+test=fast``         fast Ethernet with ``gmii_rx_dv`` on alternate cycles, frames of 64, 512 and 1,518 bytes
                       on four ports, rules at offsets 12 and 1,500, and core clock switches, then a record held
                       while its age stays within the release margin and the other ports are live and empty, and
                       after the self-test a record on each port held within the release margin while the time
                       count passes a multiple of 2^23
``+test=release``      a drop-all rule on port 1 against traffic on port 0, staggered 1,522-byte frames on three
                       ports, a 9,018-byte frame, each head released within the longest wait of section 4.3,
                       and a record removed as stale while the record ahead of it on its port is streamed
``+test=depth``        three ports with 2,047-byte frames while the fourth receives minimum frames with no
                       ``DROP_FULL``, and a queue filled past 40 entries
``+test=backlog``      39 minimum frames of port 0 queued behind a fast-Ethernet frame on port 1 and then granted
                       back to back, with ``PERF_WORDS`` and ``PERF_BUSY`` rising equally, in two rounds that pass
                       each of the 40 queue slots through the next register of the head
``+test=resets``       each reset alone and all together at 1 us, in mid-traffic with queued entries and an APB
                       write in flight, swept over the cycles of a transfer, with an access in the first cycle
                       after each reset ends, receive resets between an SFD and byte 0, before the end of a
                       frame of no bytes and while a frame cut by a clock loss waits to complete, and a receive
                       reset 50 ps before and 50 ps after a buffer write while the port's previous record streams
``+test=start``        a random start state before the resets, a power-up in test mode with ``scan_clk`` stopped
                       through the reset release, and a full capture on ``scan_clk`` with ``scan_en`` at 0
``+test=enable``       port 2 disabled in each cycle from 8 before to 8 after a frame end and once mid-frame, and
                       its receive clock stopped for 20 us mid-frame, after the last byte of a frame while other
                       ports release newer records, behind a record that waits at the head, in mid-burst, and
                       after the last byte with its return swept in steps of 1/32 of a core cycle through the
                       cycle in which the loss is declared
``+test=trigger``      trigger stages, ``FORCE``, ``STOP``, ``PRE_DEPTH``, ``POST_SHORT``, ``POST_KEPT``, the start
                       rule after wraps, readout with ``m_axis_tready`` stalls and a stall on the last word, and a
                       capture of about 850 words read out with ``m_axis_tready`` at 1 on each core reference, a
                       word in every cycle, with a 20-cycle stall in the second readout that fills the output FIFO
``+test=apb``          each register, its reset value, the ``apb_pslverr`` cases, counter clearing, ``irq``, and
                       the last released stamp forgotten after a ``TIME_HI`` write
``+test=select``       300 changes of ``core_clk_sel`` at 1 to 600 ns, a third of them back within 150 ns inside a
                       hand-over, and core resets of 1 us at random instants with the select changed at their
                       start and end, under light gigabit traffic on four ports, every record read out and
                       checked, then each port disabled in mid-frame, counted in ``SEEN`` and ``LOST`` alone
=====================  ==========================================================================================

The tests of the memory self-test are listed below. Each is a test of its
own in a process of its own, and a bench run executes several of them in
turn, because the sign-off command allows the bench twelve runs. Faults are
injected into the project's own simulation models of the two SRAMs, never
into the self-test: the bench hands each fault to the models through a
package, and each model applies those that name its instance. Every kind of
fault is injected into one bank and one port buffer, and each test checks
``FAIL``, the ``FAILED`` bits and the first failing address of each failing
unit against the reference model.

==================================  ===========  ===========================================================
Test                                Run          Content
==================================  ===========  ===========================================================
``mbist``                           ``mbist``    clean self-test in ``gbe``, status of a good part, prints
                                                 ``FIGURE mbist_cycles N``
``mbist_faults_stuck``              ``mbist``    cells stuck at 0 and at 1, a transition fault and two
                                                 aliased addresses, each in one bank and one buffer
``mbist_faults_mask``               ``mbist``    a coupling fault between neighbouring words and a bit
                                                 written against its mask, each in one bank and one buffer,
                                                 both buffers of one port, a tie in one read, and banks
                                                 failing at addresses 511 and 0
``mbist_fe``                        ``fast``     clean self-test with the core on ``ref_slow`` (40 ns)
``mbist_refuse_frozen``             ``apb``      starts in ``ARMED``, ``TRIGGERED``, ``FROZEN`` and
                                                 ``READOUT`` refused, then a start from ``DONE``
``mbist_refuse_granted``            ``apb``      starts written from the moment a 256-word record is
                                                 granted, refused until it has streamed
``mbist_refuse_port``               ``apb``      a start with an enabled port, refused
``mbist_refuse_running``            ``apb``      starts while a test runs, refused
``mbist_midtest``                   ``apb``      a readout start, a port enable and a control write in
                                                 mid-test, each refused, with APB and receive resets
``mbist_reset``                     ``resets``   a core reset in mid-test, then a normal capture and
                                                 readout
==================================  ===========  ===========================================================

The bench sees the self-test only at the block's ports, so ``FIGURE
mbist_cycles`` counts core edges from the end of the ``START`` write's APB
handshake to the end of the first status read that shows ``BUSY`` = 0. That
count is 12,347 in the run ``mbist``, 15 more than the 12,332 of section
12.4, and it moves by several cycles with the phase of the APB clock. The
test checks that 12,332 lies within the window that its reads bound, about
44 cycles wide in ``gbe`` and 16 in ``fe``.

The switching assertion of section 12.5 is active on every macro in every
run, with the reset edge left out. The two-port SRAM model also checks its
functional A inputs in every run. A change of ``A_MEN`` or ``A_WEN`` within
100 ps of an ``A_CLK`` edge fails, and so does a change of ``A_ADDR`` within
100 ps, or of ``A_DIN`` and ``A_BM`` within 20 ps before and 100 ps after, of
an edge with ``A_MEN`` at 1. A change in the time step of the edge is the
zero-delay update of a register and passes. The windows are below the
macro's largest setup and hold figures at the fast corner.

Every run also checks ``m_axis_aclk`` from the first core reset release
outside test mode: no high or low phase shorter than the shorter reference
phase (4.3475 ns), and from 240 ns after the last select change or reset
release every edge at the selected reference's period, with no stop.

Two cases are shortened to fit the runs' time: ``gmii_rx_dv`` held high for
1 ms is represented by the 72 us burst of the 9,018-byte frame, and the
receive clock stops for 20 us rather than 100 us. Both exceed the lengths at
which the design's behaviour changes (2,047 bytes and 16 core cycles). The
mode switch on the netlist, with ten switches each way, is a check of its own
(section 13.3).

Each run compares the stream with the model, so a lost, duplicated, reordered
or stale record fails it. ``STALE`` must stay 0 except in runs with clock loss,
a ``TIME_HI`` write or a mode switch.

13.2 Protocol models
--------------------

Two Murphi models run before the merge RTL (``make model``, outside CI). The
first models the release rule across ports as messages: frame start, frame end
as a descriptor or a discard marker, disable, clock loss, receive reset and
release, at two ports with short queues and a small stamp range, where
requests first collide. A message that a state does not expect is an error.
The second models the merge and grant pipeline cycle by cycle, with the head
and next registers, the grant and pop registers, the two-cycle spacing and the
stream overlap rule of section 5.2. Both check that each entry is released
once, that stamps are released in order, and that the design cannot deadlock.
Each counterexample becomes a testbench case. What the models leave out, and
what they find, is added to this section when they have run.

13.3 Sign-off and project checks
--------------------------------

Both levels are signed off by the installed ``signoff`` command with the
configurations in signoff/, in all four modes at both corners. The
configuration plants a bubble in the merge as a fault, which the throughput
goal must catch. In CI, the lock, design and bench checks run on each change,
together with the flow through global placement, an equivalence proof of its
netlist against the RTL, the early sign-off check on each level and a floorplan
check of utilization, keep-outs, pin sides, macro orientation, scan chains and
routing layers.

The project's own scripts cover what the command does not measure. They are
listed below with their limits.

================================  ===============================================================================
Check                             Limit
================================  ===============================================================================
scan shift simulation             a pattern shifted through each of the 20 chains arrives intact
capture-cycle simulation          every compared scan cell captures the RTL's next state in five patterns at
                                  both levels (section 13.4)
four-state reset simulation       no control output is unknown after reset
reset race simulation             on the RTL, with one reset's two clears on either side of a clock edge in
                                  both orders, or with one of two registers of a write taking its qualifier
                                  0.5 ns late, a write is performed with its data in all its registers or not
                                  at all. An answered write is not performed again when the core's link
                                  synchronizer sees the reset 8.0 ns late, and an access in core reset ends
                                  with an error unless its answer had already come back
stamp load simulation             on the RTL in a gigabit and a fast-Ethernet run, no load of an incomplete
                                  entry into a head or next register takes stamp bits that the receive side
                                  changed in that core cycle, with loads checked in every partition
flat timing                       setup and hold met across both levels in each of the four modes and both
                                  corners
insertion and skew                the limits of section 10.1, core clock from either mux input
time-bus spread                   4 ns at the synchronizers of each partition
utilization and channels          52% in the partition within 0.5 points, channels between partitions at most 40 um
clock-pin slew                    each clock-tree pin within Liberty's limit (the SDC sets no clock-path limit)
TopMetal2 spacing                 the rule of section 8.3
mode-switch netlist simulation    20 switches, no core-root phase under 4.35 ns, no lost or reordered record; a
                                  random run of at least 200 select changes at 1 to 600 ns with returns inside
                                  hand-overs and core resets at select changes, with no enable overlap and the
                                  core settled within 240 ns
duty-cycle distortion             reported per corner beside the mode-switch result
clock mux proof                   every property of section 2.2 proven on the release 1.2 mux, and exclusive
                                  enables failed with a trace on release 1.1's mux
================================  ===============================================================================

13.4 Capture-cycle simulation
-----------------------------

The capture cycle is simulated on the routed netlists of both levels with
zero-delay cells and compared with the RTL (``make sim-capture``).
``test_mode`` is 1 and every reset pin is held at 1, so the reset
synchronizers are bypassed and no register is reset. In the partition bench
``scan_clk`` drives the receive root through the partition's test mux, and the
``core_clk`` pin carries the same clock, as the top feeds it.

Each pattern is shifted into every chain with ``scan_en`` at 1. ``scan_en``
then falls and one pulse of ``scan_clk`` is given. The registers capture on
its rising edge and the clock mux enable registers on its falling edge. The
next shift unloads the captured values while it loads the following pattern.
Five patterns give the scan cell contents: all 0, all 1, and random patterns
with the seeds 1, 2 and 3.

The chains are traced in the netlist from each ``scan_out`` back to its
``scan_in``, and their lengths must equal those of the stitching logs.
Buffers, inverters and hold cells on a chain are passed. Every latch on a
chain is a lockup latch and has no register. Each scan flop is matched to its
RTL register by its instance name less the synthesis suffix
(``u_regs.cfg_done$_DFF_PP0_`` holds ``u_regs.cfg_done``), and a name that
gives no RTL register stops the run. The scan flops reset to 0, so a register
that resets to 1 is held inverted.

The reference deposits the loaded state into the RTL registers, applies the
same inputs and pulse, and reads the next state. It runs three times for each
pattern, with the read data of every memory forced to unknown, to all 0 and to
all 1. A scan cell is masked in a pattern when its netlist cone reaches memory
read data and its next value is unknown with unknown read data or differs
between the two known values, because no pattern sets the memories' contents
or output latches. The cone is traced from the D, clock and reset pins back
through logic and clock gates. Any other unknown or difference in the
reference fails, and so does any compared bit that is unloaded unknown or
different. An RTL register without a scan flop is not deposited, and is seen
only where its unknown value is read.

The inputs are held at the fixed values below, drawn once. The functional
clocks are held at 0 and ``test_mode`` at 1.

=================================================================  ==============  ==============================
Input                                                              Partition       Top
=================================================================  ==============  ==============================
receive data (``gmii_rxd``, ports 0 to 3 at the top)               8'h73           8'h30, 8'h83, 8'h9d, 8'h18
``gmii_rx_dv``                                                     1               0, 0, 1, 0
``gmii_rx_er``                                                     1               1, 1, 0, 0
``port_index``                                                     3
``time_gray``                                                      32'hec99108d
``cfg_valid``, ``cfg_write``, ``cfg_addr``                         1, 0, 7'h39
``cfg_wdata``                                                      32'h8201e2bd
``rec_grant``, ``rec_pop``                                         1, 1
``m_axis_tready``, ``core_clk_sel``                                                0, 1
``apb_paddr``, ``apb_pwdata``                                                      12'h173, 32'hb1852f27
``apb_psel``, ``apb_penable``, ``apb_pwrite``                                      1, 1, 1
=================================================================  ==============  ==============================

``make sim-capture-case`` leaves the D pin of the register behind
``cfg_done`` open in the partition netlist, and passes only when the bench
reports an unknown captured there.

13.5 Status
-----------

The status of each check, with the run that gave its figure, is kept in the
run table (Capture buffer: run table) and in the repository's README. The
clock mux gates are timed without the enables' case analysis (section 2.2) by
``make check-clock-mux`` on each routed top.
