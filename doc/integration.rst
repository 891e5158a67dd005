.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the capture buffer on the chip
.. ----------------------------------------------------------------------------

==================================
Capture buffer: integration notes
==================================

1 Block
=======

The capture buffer (``capbuf``) takes four GMII receive streams and hands
time-ordered records to the host DMA engine over a 64-bit AXI4-Stream, with
control on APB3. It is a hard block in IHP SG13G2 that holds four placements
of the port partition (``capbuf_port``) and 16 SRAM macros, which a built-in
self-test checks on command over the APB (section 8).

The ports and their behaviour are defined in Capture buffer: interface
description, and the design in Capture buffer: specification.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is 3,408.96 x 2,343.60 um, with its origin at the lower left
corner. The block is placed in R0 (N), with the receive pins facing south, and
its LEF declares no symmetry. The pin regions follow the floorplan bands
below, given from the lower edge.

=====================  =========================  ==============================================
Band                   y (um)                     Content
=====================  =========================  ==============================================
receive strip          30.24 to 49.14             buffers of the receive pins
partitions             49.14 to 1,655.64          partition n at x = 30.24 + 846.72n, 808.32 um
                                                  wide, with plain channels of 38.40 um
logic band             1,655.64 to 1,787.94       clock mux, time counter, merge, trigger, APB
bank row 1             1,787.94 to 1,979.28       four banks
bank channel           1,979.28 to 2,101.68       bank registers, read mux, output FIFO
bank row 2             2,101.68 to 2,293.02       four banks
=====================  =========================  ==============================================

2.2 Pins
--------

Every signal pin sits on the block edge, grouped by interface as listed below.
The north edge has no pins. The pin shapes are 0.20 x 0.72 um on Metal4 at the
south edge and 0.72 x 0.20 um on Metal3 at the east and west edges, and their
exact positions are those of the hand-off LEF. Names, widths and functions are
in Capture buffer: interface description, sections 2.1 and 2.2.

=======  =========  =======================================================  =====  ==============================================
Edge     Layer      Pins                                                     Count  Placement
=======  =========  =======================================================  =====  ==============================================
south    Metal4     ``gmii{n}_rx_clk``, ``gmii{n}_rx_rst_n``,                48     12 per port, each straight below the partition
                    ``gmii{n}_rxd``, ``gmii{n}_rx_dv``, ``gmii{n}_rx_er``           pin that it feeds, under the middle third of
                                                                                    partition n, ports 0 to 3 from west to east
east     Metal3     ``m_axis_aclk``, ``m_axis_tdata``, ``m_axis_tvalid``,    68     together, at the height of the bank channel
                    ``m_axis_tlast``, ``m_axis_tready``
east     Metal3     ``apb_*``, ``irq``                                       84     at the height of the logic band, below the
                                                                                    readout pins
west     Metal3     ``ref_fast_clk``, ``ref_slow_clk``, ``core_clk_sel``,    47     at the height of the logic band
                    ``core_rst_n``, ``scan_clk``, ``scan_en``,
                    ``test_mode``, ``scan_in``, ``scan_out``
all      TopMetal2  ``VDD``, ``VSS``                                         2      straps across the whole width (section 3)
=======  =========  =======================================================  =====  ==============================================

2.3 Blockages
-------------

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole outline.
Signals inside the block use Metal1 to TopMetal1 and its grid uses TopMetal2,
so no chip signal may be routed across the block, and no chip wiring may enter
it other than the supply joins of section 3. The 12 placement blockages of the
DEF lie inside the core (the three channels between the partitions, the gaps
beside the banks and the rows above bank row 2) and concern the block's own
placement only.

3 Supply and IR drop
====================

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, for the
standard cells and the SRAMs. The SRAM supplies (``VDD!`` and ``VDDARRAY!``)
are joined to ``VDD`` inside the block. Both nets are brought out as horizontal
TopMetal2 straps that run the whole width, as listed below from the hand-off
LEF, with y at the lower edge of each strap.

=======  ======  =======  ========================================  ======================  ==================================
Net      Straps  Width    Position                                  x (um)                  Ring lines (5 um)
=======  ======  =======  ========================================  ======================  ==================================
``VDD``  30      2.2 um   every 75.6 um from y = 49.94 um           10.74 to 3,398.22       y = 10.74 and 2,327.86 um
``VSS``  31      2.2 um   every 75.6 um from y = 42.74 um           20.74 to 3,388.22       y = 20.74 and 2,317.86 um
=======  ======  =======  ========================================  ======================  ==================================

The chip grid must join these straps on TopMetal2, the top layer of the
stack, at their east and west ends or along them. It must keep the kit's
spacing rule TM2.bR towards them, so wide TopMetal2 lines (over 5 um) must stay
5 um apart where they run side by side for more than 50 um. No TopMetal2 line of
the block is wider than 5 um.

The block is allowed a static IR drop of 3% per rail. It is shared as 1.5% for
the top level, from its TopMetal2 pins to the partition pins and its own cells,
and 1.5% for the partition, from its TopMetal1 pins to its cells. The two
shares take up the whole 3%, counted from the block's TopMetal2 pins, so none
of it is left to the chip. The drop of the chip grid up to those pins adds to
the block's own and must be budgeted by the chip. The drop that sign-off
measured on each level is given in the table of results in the Status section
of the repository's README.

4 Clocks
========

4.1 Clock pins
--------------

The chip must supply the clocks below, at the frequencies of each mode. They
are asynchronous to each other, and no phase relation between them is needed.
Each mode times all four receive clocks at the frequency of its column.

====================  =====================  ==========  ==========  ==========  ===========  ============================================
Pin                   Source                 ``gbe``     ``fe``      ``shift``   ``capture``  Requirement
====================  =====================  ==========  ==========  ==========  ===========  ============================================
``ref_fast_clk``      chip clock generator   115 MHz     115 MHz     not used    not used     50% duty, running in both functional modes
``ref_slow_clk``      chip clock generator   25 MHz      25 MHz      not used    not used     50% duty, running in both functional modes
``gmii{n}_rx_clk``    PHY of port n          125 MHz     25 MHz      held low    held low     gigabit or fast Ethernet, as the link runs
``apb_pclk``          chip control clock     50 MHz      50 MHz      not used    not used
``scan_clk``          tester                 not used    not used    20 MHz      20 MHz       used only with ``test_mode`` at 1
====================  =====================  ==========  ==========  ==========  ===========  ============================================

The time count reaches the ports with a lag of at most 6 core cycles only
while each receive clock runs at the speed of the selected reference
(125 MHz with ``ref_fast_clk``, 25 MHz with ``ref_slow_clk``). A 25 MHz
receive clock with the core on ``ref_fast_clk`` gives a lag of up to 15 core
cycles, and frames of that port can then be removed as stale.

The block derives the two clocks below from these pins.

====================  ======================  ======================  ======================  ======================
Clock                 ``gbe``                 ``fe``                  ``shift``               ``capture``
====================  ======================  ======================  ======================  ======================
core clock            ``ref_fast_clk``        ``ref_slow_clk``        ``scan_clk``            ``scan_clk``
``m_axis_aclk``       core clock, 115 MHz     core clock, 25 MHz      ``scan_clk``, 20 MHz    ``scan_clk``, 20 MHz
====================  ======================  ======================  ======================  ======================

The core is timed with 50% references and a fast period of 8.695 ns, so a
reference with a distorted duty cycle eats into the core timing.

4.2 Core clock select
---------------------

``core_clk_sel`` selects the core clock. At 0 it is taken from
``ref_fast_clk`` for gigabit operation, and at 1 from ``ref_slow_clk`` for fast
Ethernet. The pin is asynchronous and is synchronized into each reference
domain inside the block. It may change at any time, also while a switch is in
progress, and both references must run while the mux hands over. The core
clock never has a phase shorter than the shorter phase of the references, and
it runs from the selected reference at most 220 ns after the last change of
``core_clk_sel``. The chip may take it as settled after 240 ns (six cycles of
``ref_slow_clk``). Queued frames, records and registers are kept across a
switch.

Release 1.1 required ``core_clk_sel`` to stay unchanged for 200 ns after each
change and after ``core_rst_n`` rises, and release 1.2 has no such rule.

4.3 Core clock through a core reset
-----------------------------------

A core reset stops the core clock and ``m_axis_aclk``. When ``core_rst_n``
falls, a high phase in progress ends normally, and a reset that falls in a low
phase lets one more whole high phase through. Both clocks then stay low until
the reset ends. The core logic resets asynchronously and needs no clock
meanwhile.

The first core clock edge after ``core_rst_n`` rises is given below, for a
``core_clk_sel`` that did not change in the two ``ref_fast_clk`` cycles before
the rise. The later edge applies when the release meets a rising edge of the
reference.

==================================  =============================================  ==================
Selected reference                  First core clock edge after the release        Time
==================================  =============================================  ==================
``ref_fast_clk``                    3rd or 4th rising edge of ``ref_fast_clk``     17 to 35 ns
``ref_slow_clk``                    5th or 6th rising edge of ``ref_slow_clk``     160 to 240 ns
==================================  =============================================  ==================

A select that changes later is handled as a switch that starts at the
release, and the clock is settled within 240 ns of the later of the select
change and the release. The enable flops and
the select synchronizers of the mux have no reset of their own, so after
power-up both references must run for two cycles with ``core_rst_n`` low before
the core clock is defined.

4.4 Test muxes
--------------

A test mux (``sg13g2_mux2_2``) at each clock root selects ``scan_clk`` when
``test_mode`` is 1. The roots are listed below. The muxes are plain
multiplexers and not glitch-free, so ``test_mode`` is a static setting.

============================  ===============================================  =======
Root                          Place                                            Count
============================  ===============================================  =======
receive clock                 in each partition, next to its receive pins      4
``ref_fast``, ``ref_slow``    top, where they enter the clock mux              2
core clock                    top, after the clock mux                         1
``pclk``                      top, at the APB logic                            1
============================  ===============================================  =======

5 Resets
========

5.1 Pins and length
-------------------

``gmii{n}_rx_rst_n``, ``core_rst_n`` and ``apb_presetn`` are active low. Each
must be held low for at least 1 us. They may be asserted in any order, may
overlap, and need no relation to any clock, because each asserts
asynchronously and is released through a synchronizer of two flops in its own
clock. A domain therefore leaves reset only while its clock runs.

With ``test_mode`` at 1 the synchronizers are bypassed, so the reset pins act
directly on the flops. Every reset pin must be held high, inactive, through
load, capture and unload. The pattern set drives the reset pins from the
tester, and a reset pulse in capture would clear the state just loaded.

5.2 A reset alone
-----------------

The effect of each reset asserted alone is summarized below. Every crossing
between two domains is reset as one unit, so a reset of one domain also empties
the crossings that it shares with the others.

======================  ==========================================================================
Reset                   Effect
======================  ==========================================================================
``gmii{n}_rx_rst_n``    Port n stops capturing. A record of port n that the merge had already
                        granted is streamed first, which can take up to 2.3 us in gigabit
                        operation and 10.4 us in fast Ethernet. The port's queued entries are
                        then discarded and counted in ``LOST``, and its buffer is emptied. The
                        port is live again once its receive clock runs and
                        ``PORT_CTRL.ENABLE`` is 1, and a frame that starts before then is
                        ignored and not counted. Registers and counters are kept.
``core_rst_n``          Every core register returns to its reset value, every port is disabled,
                        and the queues and buffers of all four ports are emptied. The capture
                        memory keeps its contents, but no record in it can be read out.
                        ``m_axis_tvalid`` is 0, and the core clock and ``m_axis_aclk`` stop
                        (section 4.3). An APB access meanwhile completes with
                        ``apb_pslverr`` = 1 and ``apb_prdata`` = 0.
``apb_presetn``         The APB interface returns to idle and ``irq`` is 0. Core registers are
                        kept. An access in flight is abandoned, and a write that had already
                        reached the core is kept while one that had not is lost.
======================  ==========================================================================

5.3 Power-up
------------

The block needs the following order at power-up.

#. Hold every reset pin low, ``test_mode`` and ``scan_en`` at 0 and
   ``core_clk_sel`` at its working value.
#. Start ``ref_fast_clk`` and ``ref_slow_clk``, and let both run for at least
   two cycles with ``core_rst_n`` still low, so that the clock mux enables and
   select synchronizers are defined. Each reset stays low for its 1 us.
#. Release the resets in any order. The core clock starts as given in
   section 4.3, and ``core_clk_sel`` may change at any time after that.
#. An APB access may start in the first ``apb_pclk`` cycle after
   ``apb_presetn`` rises, and it waits in ``apb_pready`` = 0 until the core side
   is out of reset. A port captures once its receive clock runs and software has
   set ``PORT_CTRL.ENABLE``.

6 Readout stream
================

``m_axis_aclk`` is the core clock, taken from the core clock tree at the
readout registers and driven out on the east edge beside the stream pins. The
DMA engine must sample ``m_axis_tdata``, ``m_axis_tvalid`` and
``m_axis_tlast`` on the rising edge of ``m_axis_aclk``, and must drive
``m_axis_tready`` from that edge. A word is transferred on a rising edge with
``m_axis_tvalid`` and ``m_axis_tready`` both 1. ``m_axis_aclk`` must be routed
beside the stream bundle to the DMA engine, so that the relation between clock
and data at the pins holds at the DMA registers. The budgets of the stream
pins are given in section 9.2.

``m_axis_aclk`` follows the core clock, and the DMA logic on it must accept
both periods and the stops listed below.

=====================  ==============================================================================
Event                  ``m_axis_aclk`` and the stream
=====================  ==============================================================================
mode switch            The clock pauses and resumes at the new period at most 220 ns after the last
                       change of ``core_clk_sel``. The stream registers keep their state, so no word
                       is lost or repeated.
core reset             The clock stops low after at most one more high phase (section 4.3).
                       ``m_axis_tvalid`` falls with ``core_rst_n``, asynchronously to the clock, so
                       a readout in progress is cut off and the DMA engine must discard the record
                       that it was receiving. Logic on ``m_axis_aclk`` sees no edge until the core
                       clock starts again, so the DMA engine must not need this clock to reset.
test mode              The clock carries ``scan_clk``.
=====================  ==============================================================================

7 Scan
======

7.1 Chains
----------

Scan is full, with 20 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 4n
to 4n+3 belong to partition n and chains 16 to 19 to the top level. The chain
lengths below are those stitched in the layouts of runs P6 and T7, as the
stitching logs give them. A new layout stitches the chains again, and the
hand-off netlist then holds their lengths and order.

=============  =============  ==============================================  ======
Chain          Level          Clock tree                                      Flops
=============  =============  ==============================================  ======
4n             partition n    receive                                         1,759
4n+1           partition n    receive                                         1,760
4n+2           partition n    core                                            925
4n+3           partition n    core                                            926
16             top            core                                            856
17             top            core                                            857
18             top            core                                            857
19             top            APB, and both references for the clock mux      99
                              flops
=============  =============  ==============================================  ======

Chain 19 joins its trees through lockup latches, three in the top, which add no
shift cycle. A full load takes 1,760 shift cycles, 88 us at 20 MHz.

Scan does not reach the contents of the SRAMs. They are tested by the memory
self-test of section 8.

7.2 Test settings
-----------------

For test, ``test_mode`` is held at 1, which puts ``scan_clk`` on every clock
root and hands the resets to their pins. The pins are set as below.

======================  ===================  ==================  ==================
Pin                     Functional modes     Shift               Capture
======================  ===================  ==================  ==================
``test_mode``           0                    1                   1
``scan_en``             0                    1                   0
``scan_clk``            not used             up to 20 MHz        up to 20 MHz
``gmii{n}_rx_clk``      running              held low            held low
reset pins              as needed            held high           held high
======================  ===================  ==================  ==================

Clock gates pass the clock while ``scan_en`` is 1, so gated registers shift
too. For capture, ``scan_en`` is 0 with ``test_mode`` still at 1. The flops
then take their functional inputs on a ``scan_clk`` edge, and the clock gates
follow their functional enables. Both levels are timed in this capture mode
with ``scan_clk`` at 50 ns on every clock root.

7.3 Scan timing at the pins
---------------------------

The tester drives ``scan_in`` and strobes ``scan_out`` against ``scan_clk`` in
shift and capture alike. Each level is timed with 40% of the 50 ns scan
period outside it (20.0 ns on inputs and outputs), counted from the mean
arrival of ``scan_clk`` at the level's port registers. The hold budget is
0 ns. The pins and their clock trees are given below.

==========  ======================================  ============  =======================================  =======
Level       Pins                                    Clock pin     Tree                                     Budget
==========  ======================================  ============  =======================================  =======
top         ``scan_in[19:0]``, ``scan_out[19:0]``   ``scan_clk``  tree of each chain (section 7.1)         20.0 ns
partition   ``scan_in[1:0]``, ``scan_out[1:0]``     ``scan_clk``  receive tree, behind its test mux        20.0 ns
partition   ``scan_in[3:2]``, ``scan_out[3:2]``     ``core_clk``  core tree, ``scan_clk`` from the top     20.0 ns
==========  ======================================  ============  =======================================  =======

In the functional modes the scan pins have no clock and are bounded at 20 ns
inside each level.

7.4 Test-mode window at the partition
-------------------------------------

In shift and capture the top drives the ``scan_clk`` and ``core_clk`` pins of each
partition from its one ``scan_clk`` root through two different trees. The
partition is signed off for the window of arrivals below, counted at the first
cell behind each pin with the top's 5% on-chip variation, late arrival against
early. The window is added to the hold uncertainty between the partition's two
trees, so hold between them is repaired and signed off across it.

=============================================  ===========
Case                                           Largest lag
=============================================  ===========
``scan_clk`` pin after the ``core_clk`` pin    0.70 ns
``core_clk`` pin after the ``scan_clk`` pin    1.10 ns
=============================================  ===========

The top's clock check holds each partition of the routed top to this window
at both corners, and checks that ``scan_clk`` carries no clock into a
partition in the functional modes. A chip that places the partition elsewhere
must keep to the same window.

8 Memory self-test
==================

8.1 Clocks and settings
-----------------------

The sixteen SRAMs are tested by a built-in self-test, started and read over
the APB (Capture buffer: interface description, section 7.5). It runs on the
core clock, which also clocks the write ports of the port buffers during the
test, so no receive clock is needed. The tester sets the pins as below.

============================  ==============================================================================
Pin                           Setting
============================  ==============================================================================
``ref_fast_clk``              115 MHz, running
``ref_slow_clk``              25 MHz, running as in operation
``core_clk_sel``              0 for the test at speed on ``ref_fast_clk``, or 1 for the test on
                              ``ref_slow_clk``, unchanged while ``BUSY`` is 1
``apb_pclk``                  50 MHz
``gmii{n}_rx_clk``            not needed, may run or be held low
``test_mode``, ``scan_en``    0
reset pins                    high, after the power-up of section 5.3
============================  ==============================================================================

8.2 Sequence
------------

The test is run in the following steps.

#. Bring the block into a state in which a start is accepted. After a core
   reset with no frames arriving this holds at once, because the capture is
   ``IDLE`` and every port is disabled with an empty queue. A block in
   operation is brought there as follows.

   * A capture in ``ARMED`` or ``TRIGGERED`` is stopped (``CTRL.STOP``), the
     frozen capture is read out (``CTRL.START``), and the DMA engine takes
     every word, so that ``STATUS.STATE`` reads ``DONE`` and the stream is
     drained.
   * ``PORT_CTRL.ENABLE`` is written 0 on every port while its receive clock
     runs, and ``PORT_STATUS`` of each port is polled until ``live`` and
     ``ACTIVE`` both read 0. A port's buffers join the test only once its
     receive side has taken the disable and stopped. The entries still queued
     are then released and discarded, and a start written before the queues
     are empty is refused.

#. Write ``MBIST_CTRL`` = 0x0000_0001. A response with ``apb_pslverr`` = 0
   starts the test. A response with ``apb_pslverr`` = 1 means that a condition
   did not hold yet and the write had no effect, and it may be repeated.
#. Poll ``MBIST_STATUS`` until ``BUSY`` reads 0 (section 8.3). Meanwhile
   writes to ``CTRL``, ``MBIST_CTRL``, ``PORT_CTRL`` and the rule registers
   are refused, and every read is served.
#. Read ``MBIST_STATUS``. A good part reads 0x0000_0002, which is ``DONE`` 1,
   ``FAIL`` 0 and ``FAILED`` 0.
#. On a failing part, read the unit registers of the failing memories
   (section 8.4).

After the test the capture is ``IDLE``, every port is disabled, and the
configuration registers and port counters hold their values, so the block can
be used without a reset. The SRAMs hold test patterns, which no readout can
reach, since a readout reads only records written after ``ARM``.

A core reset during the test stops it and clears its results. An APB reset
leaves it running with its status kept, and a receive reset has no effect on
it.

8.3 Time
--------

The test takes 12,332 core cycles from the core edge that performs the
``START`` write to the fall of ``BUSY`` (Capture buffer: specification,
section 12.4). Each APB access adds its own time, at most 16 core cycles and
4 ``apb_pclk`` cycles.

====================  =================  ===========  ===========
Core clock            ``core_clk_sel``   Period       Test time
====================  =================  ===========  ===========
``ref_fast_clk``      0                  8.695 ns     107.23 us
``ref_slow_clk``      1                  40.0 ns      493.28 us
====================  =================  ===========  ===========

8.4 Failing memories
--------------------

Each set bit of ``MBIST_STATUS.FAILED`` names a memory that gave a wrong word
on a read. Its first failing address is read from the unit register of its
bank or port, as listed below. Units 0 to 7 are the banks and units 8 to 11
the ports.

===================================  ====  ==========  ===========================================  ==========
Memory                               m     ``FAILED``  Unit register                                Bit 12
                                           bit
===================================  ====  ==========  ===========================================  ==========
capture bank b (b = 0 to 7)          b     16 + b      ``MBIST_ADDRESS[b]`` at 0x0D0 + 4b           0
port n buffer, word bits [31:0]      8+2n  24 + 2n     ``MBIST_ADDRESS[8+n]`` at 0x0F0 + 4n         0
port n buffer, word bits [63:32]     9+2n  25 + 2n     ``MBIST_ADDRESS[8+n]`` at 0x0F0 + 4n         1
===================================  ====  ==========  ===========================================  ==========

A unit register holds ``VALID`` in bit 31, set when the unit failed, and the
word address of its first failing read in bits [8:0], which is address
512b + [8:0] of the capture memory for bank b. The two buffers of a port share
one register, which keeps only the earlier failure in time and names its buffer
in bit 12 (0 when both failed in the same read). A later failure of the other
buffer sets its ``FAILED`` bit but leaves the address. For example,
``MBIST_STATUS`` = 0x0400_0006 gives ``DONE``, ``FAIL`` and ``FAILED`` bit 26,
memory 10, the low half of port 1's buffer. ``MBIST_ADDRESS[9]`` at 0x0F4
then reads 0x8000_0123 for a first failure at word 0x123 of that half.

9 Timing views
==============

9.1 Corners
-----------

The views are timed at the corners below, with 5% on-chip variation (early
0.95, late 1.05) on cells and nets. Setup uncertainty is 3% of each clock
period and hold uncertainty 50 ps.

=====================  ===========================  ===========  ==============
Corner                 Cells                        Wire RC      Use
=====================  ===========================  ===========  ==============
``slow_1p08V_125C``    1.08 V, 125 C                maximum      setup and hold
``typ_1p20V_25C``      1.20 V, 25 C                 typical      reported
``fast_1p32V_m40C``    1.32 V, -40 C (SRAMs -55 C)  minimum      hold
=====================  ===========================  ===========  ==============

The kit gives the fast views of the SRAMs at -55 C, and they are timed with the
-40 C views of the standard cells. Hold into and out of the SRAMs at the fast
corner is therefore judged at a colder corner than the logic, and every figure
that rests on those views is an estimate.

9.2 Port budgets of the block
-----------------------------

The block is timed with the budgets below outside it. The stream budgets count
from ``m_axis_aclk`` at its pin. The other budgets count from the mean arrival
of their clock at the block's port registers, as measured on the routed
layout. The hold budget is 0 ns on every input and output. Both levels are
timed with an ``sg13g2_buf_4`` driving each input and 10 fF on each output.

======================  =========  ===================================  ==========  ==========  ==========
Group                   Direction  Reference clock                      ``gbe``     ``fe``      ``shift``
======================  =========  ===================================  ==========  ==========  ==========
stream outputs          out        ``m_axis_aclk`` at its pin, 65%      5.652 ns    26.0 ns     32.5 ns
``m_axis_tready``       in         ``m_axis_aclk`` at its pin, 65%      5.652 ns    26.0 ns     32.5 ns
receive inputs          in         ``gmii{n}_rx_clk``, 45%              3.6 ns      18.0 ns     22.5 ns
APB inputs              in         ``apb_pclk``, 40%                    8.0 ns      8.0 ns      20.0 ns
APB outputs, ``irq``    out        ``apb_pclk``, 40%                    8.0 ns      8.0 ns      20.0 ns
``scan_in``,            in, out    ``scan_clk``, 40%                    bounded     bounded     20.0 ns
``scan_out``
======================  =========  ===================================  ==========  ==========  ==========

The stream outputs are ``m_axis_tdata``, ``m_axis_tvalid`` and
``m_axis_tlast``, and the receive inputs are ``gmii{n}_rxd``,
``gmii{n}_rx_dv`` and ``gmii{n}_rx_er``. In shift mode every reference clock
of the table carries ``scan_clk``. For the stream outputs, the budget is
the time that the chip wiring and the DMA setup may take before the next rising
edge. For ``m_axis_tready`` it is the time after the edge by which the DMA
engine must have settled the pin.

Outside shift mode the scan pins have no clock and are bounded at 20 ns inside
the block. The resets and ``core_clk_sel`` are asynchronous and are bounded at
8.0 ns from the pin to their synchronizers, without a hold check.

9.3 Budgets at the partition pins
---------------------------------

The partition is signed off on its own with the budgets below at its pins. A
chip that places the partition elsewhere must meet them, as must the top. They
count from the mean arrival of the clock at the partition's port
registers, and in shift and capture the window of section 7.4 is added.

=====================================================  ==================  =====================================================
Pins                                                   Clock               Assumed outside the partition
=====================================================  ==================  =====================================================
``gmii_rxd``, ``gmii_rx_dv``, ``gmii_rx_er``           ``rx_clk``          45% of the receive period
``head_valid``, ``head_done``, ``head_discard``,       ``core_clk``        70% of the core period, which leaves 30% to the
``head_desc``, ``head_hits``, ``rec_valid``,                               partition for clock to output
``rec_data``, ``rec_last``, ``cfg_done``,
``cfg_rdata``, ``cfg_error``, ``live``, ``enabled``,
``mbist_fail``, ``mbist_fail_address``,
``mbist_fail_buffer``
``rec_grant``, ``rec_pop``, ``cfg_valid``,             ``core_clk``        50% of the core period
``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
``port_index``, ``mbist_run``, ``mbist_access``,
``mbist_write``, ``mbist_masked``,
``mbist_address``, ``mbist_pattern``
``time_gray`` in operation                             none                at most 1.5 ns from the pin to the synchronizers
``time_gray`` in shift and capture                     core tree           50% of the scan period, and at least 1.0 ns
``gmii_rx_rst_n``, ``core_rst_n``                      none                at most 4.0 ns from the pin to the synchronizers
``scan_in[1:0]``, ``scan_out[1:0]`` in test modes      receive tree        40% of the scan period
``scan_in[3:2]``, ``scan_out[3:2]`` in test modes      core tree           40% of the scan period
``scan_in``, ``scan_out`` in operation                 none                at most 20 ns
=====================================================  ==================  =====================================================

Hold budgets are 0 ns, and the paths without a clock have no hold check. The
bits of ``time_gray`` must reach the synchronizers of each partition within
4 ns of each other. The top holds the whole path from its Gray register to
3.5 ns, of which the partition takes 1.5 ns. In the test modes the bus must
reach the partition pins at least 1.0 ns after the mean arrival of the core
clock at the partition's registers, because the partition's hold across its
pin window is not bought inside the partition (Capture buffer: specification,
section 11.2).

9.4 Liberty models
------------------

The Liberty models of each level are written from its routed layout, one
session per corner, with the gigabit clocks and ``scan_clk`` defined and
``scan_en`` and ``test_mode`` free. Each model therefore holds the functional
arcs and those of the test modes. These are ``scan_in`` setup and hold and
``scan_out`` clock to output against ``scan_clk``, and setup and hold at
``scan_en`` and ``test_mode``. At the partition, chains 0 and 1 take these arcs
from its ``scan_clk`` pin and chains 2 and 3 from its ``core_clk`` pin. The
models leave out the hold exceptions of the functional modes. The reset pins,
``core_clk_sel`` and the partition's ``time_gray`` pins therefore carry hold
arcs, and the chip constraints must exclude that hold in the functional modes,
as the block's own constraints do. The core-domain arcs of the top are related
to ``ref_fast_clk``, so fast-Ethernet timing of the block at chip level needs
the netlist and SPEF views with that mode's constraints.

10 Hand-off views
=================

``make handoff`` collects the views of both routed levels in
``build/handoff``, together with their reports and stand-alone constraints.
From release 2.0 both levels come from the plain flow, each from its own
routed layout and sign-off run (``build/capbuf_port`` signed off as
``capbuf_port``, ``build/capbuf`` as ``capbuf``). The clock mux of release 1.2
is part of the top's RTL, so no ECO layout or patched copy remains. It stops
with a list of the missing files when a view of either level has not been
built. None of the views is kept in the repository. Each level has a
folder of its own, ``build/handoff/capbuf`` and ``build/handoff/capbuf_port``,
laid out as below (``LEVEL`` is the level's name).

===========================================  ===============================================================================
File                                         Content
===========================================  ===============================================================================
``LEVEL.gds``                                the routed layout, merged with its SRAMs and, for the top, the four partitions
``LEVEL.lef``                                outline, signal pins, supply straps (TopMetal2 for the top, TopMetal1 for the
                                             partition) and obstructions
``LEVEL_slow.lib``, ``LEVEL_typ.lib``,       timing model of the ports, one for each corner, each written in a session of
``LEVEL_fast.lib``                           its own
``LEVEL.v``                                  routed netlist with the scan chains stitched. The top's netlist instantiates
                                             ``capbuf_port``, whose netlist is in the partition's folder
``LEVEL.def``                                routed layout
``LEVEL_slow.spef``, ``LEVEL_typ.spef``,     parasitics of the level's own nets from the sign-off extraction, one for each
``LEVEL_fast.spef``                          corner
``LEVEL_gbe.sdc``, ``LEVEL_fe.sdc``,         stand-alone constraints of each mode
``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
``reports/summary.txt``                      sign-off verdict, slack for each mode and corner, size, power, IR drop and DRC
``reports/signoff/``                         sign-off report, power, IR drop of each rail, DRC and LVS logs
``reports/timing/MODE/CORNER/``              setup and hold paths from sign-off
``reports/flow/``                            final timing, clock latency and skew reports of the layout flow
``reports/checks/``                          the top only, the project's clock and flat timing checks at the slow and fast
                                             corners
===========================================  ===============================================================================

Each SDC holds its mode's clocks, case analysis and exceptions with their
reasons, and the port budgets as plain numbers from the final layout, so a
timing session reads it with no script of the sign-off tool. Budgets that count from the mean clock
arrival are written with the slow corner's mean for setup and the fast corner's
for hold, which is pessimistic at the other corner in both cases. Clocks are
propagated. Each file names the layout run that it was written from. It is
written only when its source constraints are those that sign-off judged on
that layout, and when its mean arrivals agree within 2 ps with those that
sign-off recorded.

``make check-handoff`` reads each SDC in a fresh timing session with the
hand-off views alone and the kit's cells, the partition from its own netlist
and the top from its netlist with the partition's LEF and Liberty. A session
passes when every clock is created on a pin, every port has a budget, a bound,
a case value or a clock or reaches no check in that mode, every port budget
reaches a setup and a hold check, the level's own model at each corner holds
the scan arcs and takes every scan budget of the mode from a pin that carries
a clock in that mode, the timer's constraint check is clean and the log holds
no warning or error. ``make check-handoff-scan-case`` must fail both levels
in shift with a partition model without the arcs of ``scan_clk``.

11 Known limits
===============

The known limits of the block are listed below.

=====================================================  ==============================================================
Limit                                                  Effect
=====================================================  ==============================================================
The buffers' write ports are tested at the core clock  a write that fails only between 8.0 ns and 8.695 ns is not
(115 MHz), against 125 MHz in operation                found by the self-test, and rests on sign-off timing
The self-test patterns follow bit index and address    a checkerboard need not alternate between physical
parity                                                 neighbours inside a macro
The core clock stops while ``core_rst_n`` is low       ``m_axis_aclk`` stops too, and logic on it sees no edge during
                                                       a core reset (section 4.3)
The fast-corner SRAM views are at -55 C, the cells     hold into and out of the SRAMs is judged at a colder corner
at -40 C                                               than the logic, and its figures are estimates
Top layout results move by several tenths of a         each change to the top's constraints or layout scripts needs a
nanosecond between runs of nearly the same input       new sign-off run, and the hand-off views hold only for the run
                                                       that they name
Some mutants of both levels survive the testbench      the surviving faults are listed in the repository's README
=====================================================  ==============================================================

12 Status
=========

The release, its sign-off run and the measured figures are given in the
repository's README, and the hand-off views with their checksums in the record
of each release (Capture buffer: release 2.0, and Capture buffer: release 1.2
for the previous release). The
runs themselves are recorded in Capture buffer: run table.
