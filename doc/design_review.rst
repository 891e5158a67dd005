.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

==============================
Capture buffer: design review
==============================

1 Findings
==========

The design was reviewed before its RTL by working concrete cases through it
and recomputing its budgets, and the architecture changes that followed were
reviewed again in the same way. The table below holds each fault that the two
reviews showed, with its failing case, severity, fix and the test or run that
covers it. Rows R1 to R9 come from the first review and rows S1 to S6 from the
second. Rows F1 to F6 come from a review of the design at its first pair of
signed-off layouts (runs P6 and T7), and rows G1 to G4 from a review of
release 1.0. Rows H1 to H6 come from the review of release 1.1 and of the
plan for the clock-mux ECO of release 1.2, and row H7 from the mode-switch
netlist simulation of that ECO. Rows M1 to M5 come from the review of the
memory self-test of release 2.0 before its RTL.

====  ================================================  ========  ================================================  ========================================
Row   Failing case                                      Severity  Fix, or reason for none                           Covered by
====  ================================================  ========  ================================================  ========================================
R1    A head waited until each empty port had been      high      Fixed. An entry is allocated at the SFD with its  The Murphi release model with drops and
      idle since its stamp. Port 0 holds a 64-byte                stamp and completed at the frame end as a         its deadlock check. ``+test=release``,
      frame stamped 1,000, and port 1 starts a frame              descriptor or a discard marker. The merge picks   with each head released within the
      at 1,010 that a rule drops, so port 1 is empty              among complete and incomplete heads and pops      longest wait and no overflow drop.
      again only from about 1,080. Stamp 1,000 is then            discard markers, and an empty port blocks a
      held until port 1 keeps a frame, and the queue              stamp only while the stamp is newer than the
      of port 0 fills in 21.5 us. Staggered 1,522-byte            time count less the margin M.
      frames on three ports hold a head for 36.6 us
      with no drop at all, and an idle time compared
      modulo 2^32 turns round after 18.7 s.

R2    With frames of up to 2,047 bytes kept and a       high      Fixed. After R1 a head waits for at most one      ``+test=depth``, with a 9,018-byte frame
      frame that ends only when ``rx_dv`` falls, a                frame of each other port. A frame is closed at    and ``rx_dv`` held high for 1 ms on port
      head waits 72 us behind a 9,018-byte frame,                 2,047 bytes, and the rest is ignored with the     0 while port 1 carries minimum frames.
      which is 107 minimum frames against 32 entries.             port counted as empty. The sizing still left out  No overflow drop, and the truncated
      A stuck ``rx_dv`` blocks all ports.                         the drain of the waiting records, which S4        record in stamp order.
                                                                  corrects.

R3    Port 0 has 20 descriptors written and 15 read. A  high      Fixed. Each crossing is reset as one unit, with   ``+test=resets`` and ``+test=start``,
      receive reset alone clears the write pointer                each half held while either domain's reset is     each reset
      while the read pointer stays at 15, so the core             asserted. A port accepts nothing until both       alone and together at 1 us, in
      side sees 49 entries and streams stale ones. A              halves are out of reset, and the 1 us minimum     mid-traffic with at least 5 queued
      core reset alone repeats 15 released records,               length covers the round trip at the slowest       descriptors and an APB write in flight,
      and an APB or core reset alone repeats the last             clocks.                                           and in each cycle of a pointer transfer.
      register write through the handshake.

R4    The frame of port 1 stamped 1,000 ends at 1,090   high      Fixed. A disable takes effect at a frame          ``+test=enable``, with port 2 disabled
      and its descriptor reaches the head at 1,097. A             boundary, and ``live`` falls only when the        in each cycle from 8 before to 8 after a
      register write disables port 1 at 1,093,                    acknowledge has crossed behind the last queue     frame end and once mid-frame, and its
      ``live`` falls at 1,094, and stamp 1,050 of port            entry. After clock loss the port rejoins only     receive clock stopped for 100 us
      0 is written first. A receive clock that stops              after a flush acknowledged at a frame boundary.   mid-frame. ``+test=apb`` for stale entries.
      mid-frame for 100 us queues a stale stamp, which            A head older than the last released stamp is
      compares as the newest after 18.7 s.                        popped and counted in ``STALE``.

R5    The period at 115 MHz is 8.6957 ns, so an ideal   high      Fixed by reading the limit at 8.70 ns. The        The mode-switch netlist simulation (20
      50% reference has phases of 4.348 ns before any             mode-switch netlist simulation uses zero-delay    switches, shortest phase at the core
      switch, below the 4.35 ns limit. With delays,               cells and drives ``ref_fast`` at 8.70 ns with     root, record order and count). The
      the root path (test mux, gate, OR gate, test                50% duty, and the limit stays at 4.35 ns. The     duty-cycle distortion from the routed
      mux) rises 50 to 140 ps faster than it falls,               routed root path is built from matched stages,    layout at each corner. Sign-off
      which leaves a low phase of 4.20 ns at the slow             and its duty-cycle distortion is measured and     pulse-width checks.
      corner.                                                     reported at each corner.

R6    Counting the cycles in which a record is          medium    Fixed. The busy flag is delayed by the fixed      ``+test=workload``, which prints
      releasable or streaming puts the cycles from the            pick-to-write latency of 6 core cycles before     ``merge_words_per_cycle``. A directed
      pick to the bank write into the denominator. A              ``PERF_BUSY`` counts it, so a merge without       backlog of two-word records that must
      backlog of 1,000 two-word records scores                    bubbles scores 1.0.                               print 1.0. A bubble planted in the merge
      2,000/2,006, and a 9-word record after an idle                                                                as a sign-off fault, which must fail the
      gap scores 9/13.                                                                                              goal.

R7    An 8-bit stream at 25 MHz carries 200 Mb/s, so a  high      Fixed. ``rx_dv`` qualifies each byte in both      ``+test=fast``, with ``rx_dv`` on
      100 Mb/s frame arrives with ``rx_dv`` low in                modes, the receive path advances on valid bytes   alternate cycles, frames of 64, 512 and
      every second cycle. Ending a frame when                     only, and a burst ends after two consecutive low  1,518 bytes on all four ports and rules
      ``rx_dv`` falls splits each fast-Ethernet frame             cycles.                                           at offsets 12 and 1,500.
      after the SFD, and the offsets, CRC and length
      limit would count cycles.

R8    The LEF of the two-port 512x32 SRAM has Metal2    medium    Fixed. The two SRAMs keep a gap of at least 10    The kit's DRC on the partition GDS at
      obstructions 0.03 um inside its top edge.                   um under a placement blockage, counted in the     sign-off. The floorplan check in CI, for
      Abutting the R0 and MX copies puts them 0.06 um             partition height.                                 macro spacing and orientation.
      apart against a minimum of 0.21 um, and the kit
      allows no waiver.

R9    In shift mode the receive and core trees of a     medium    Fixed in the flow. Hold is repaired in shift      Sign-off timing in shift mode at the
      partition both carry ``scan_clk``, with about 1             mode as in the functional modes. An endpoint may  slow and fast corners after the clock
      ns between their insertion delays, and the D-pin            instead be listed by instance as a shift-mode     tree is built, read on the first
      hold arc of the scan flop has no scan-enable                false path, with the reason that ``scan_en`` at   synchronizer stages.
      condition. The first synchronizer stage of the              1 selects the scan input.
      queue pointer shows about -1.0 ns of hold slack
      at the slow corner, on about 100 endpoints per
      partition and on the APB handshake.

S1    After 18.7 s without a released record, each new  high      Fixed. The last released stamp is forgotten 2^30  ``+test=apb``, with the time count
      frame looked older than the last released stamp             core cycles after its release, measured on the    preloaded short of 2^30 cycles after a
      and was discarded as stale.                                 48-bit time count.                                release.

S2    Nothing checked that the clock mux enables        high      Fixed. ``make check-clock-mux`` times both        ``check-clock-mux`` on the routed
      change only while their clock is low. The case              functional modes on the routed layouts with the   layouts of run T7: worst gating setup
      analysis of the functional modes removes the                enables free, so each mux gate gets its clock-    +0.091 ns (fast gate, slow corner),
      clock-gating checks at the mux gates, and the               gating setup and hold check against its own       worst gating hold +1.357 ns.
      mode-switch simulation uses zero-delay cells.               reference at both corners.

S3    The receive reset both cleared and kept           high      Fixed. The core half first finishes a record      ``+test=resets``, with the reset
      completed records, and it could cut a record                that the merge has granted. Then both halves of   asserted while a granted record streams.
      while it was streamed.                                      each crossing of the port reset, each queued      ``+test=enable`` for clock loss.
                                                                  entry is discarded and counted in ``LOST``, and
                                                                  the receive half stays in reset until the core
                                                                  half acknowledges. Clock loss keeps completed
                                                                  entries and ends the entry in progress at a
                                                                  flush.

S4    The 32-entry queue overflowed, because its        high      Fixed. The queue has 40 entries. A wait of 23.24  ``+test=depth``, with three ports on
      sizing left out the time to write the three                 us at gigabit rate admits 35 minimum frames, and  2,047-byte frames while the fourth
      waiting records of 257 words each.                          36 entries are needed with the head.              receives minimum frames, and no overflow
                                                                                                                    drop.

S5    The readout had no clock at the block boundary,   medium    Fixed. ``m_axis_aclk`` forwards the core clock    Sign-off port budgets and clock checks
      so its 65% budget had no reference that the DMA             to the east edge beside the readout pins, and     on the readout ports in both functional
      engine could sample against.                                the readout ports are timed against it.           modes.

S6    The capture had no defined end when a             medium    Fixed. The capture freezes at the record          ``+test=trigger``.
      post-trigger record did not fit beside the                  boundary and sets ``POST_SHORT``, and
      pre-trigger depth.                                          ``POST_KEPT`` gives the post-trigger records
                                                                  written. A reserve of 1,024 words and the bank
                                                                  start rule keep the pre-trigger depth.

F1    A core reset falling 1.0 ns after a rising edge   high      Fixed. The reset clears only the first enable     The mode-switch netlist simulation of
      of ``ref_fast`` cleared the fast enable at once             flop. The enable follows at the next falling      run S1, with 25 core resets in both
      and cut the high phase to about 1 ns at every               edge of its reference, so the phase in progress   phases of each reference, in both modes
      core register, SRAM and ``m_axis_aclk``. The                ends and the clock stops. The specification       and during hand-overs: no phase of the
      mode-switch simulation never asserted a reset               states the stop, the start on the fourth or       core root or ``m_axis_aclk`` under
      in a phase.                                                 fifth reference edge after the release and a      4.35 ns, no record lost or reordered.
                                                                  200 ns hold time of ``core_clk_sel``, which the   Its case file forces the enables low
                                                                  simulation showed is needed to keep the enables   during the reset and must fail; the
                                                                  exclusive.                                        same bench on T7's netlist gave 14
                                                                                                                    phases under 4.35 ns.

F2    Flat shift-mode hold missed by 0.031 ns on 40     medium    Fixed at the interface. The partition times its   ``check-clocks`` of run S1 holds each
      synchronizer D pins in partitions 0 and 1. The              ``core_clk`` pin as ``scan_core`` in shift and    partition to the window in shift at both
      partition was signed off with its ``scan_clk``              adds a window of 0.70 ns (``scan_clk`` late) and  corners (at most 0.505 ns and 0.265 ns)
      and ``core_clk`` pins arriving together, while              0.55 ns (``core_clk`` late) to the hold           and finds ``scan_clk`` idle in the
      the top's delay cell put ``scan_clk`` about                 uncertainty between the two. The window is        functional modes. A zero window must
      0.1 ns later.                                               derived in the specification from the top's two   fail it. ``check-flat`` passes shift
                                                                  trees. The register block's shift-mode D-pin      hold at +0.074 ns (fast corner).
                                                                  exception at the top stays, and the scan shift
                                                                  simulation moves a pattern through those D pins.

F3    The layout was said not to repeat from another    high      Nothing was path-dependent. Synthesis records     Run S1 and a second clean clone under
      checkout, since T7 was built in a second folder             relative source names and sorts its sources,      another path gave byte-identical
      and copied in.                                              and the thread counts are fixed (8 for the        netlists and DEFs of both levels, equal
                                                                  partition, 4 for the top), no longer taken from   to the trial layouts P7 and T12
                                                                  the environment.                                  (checksums in the record of runs P7 and
                                                                                                                    T8 to T12).

F4    Flow and sign-off timing disagreed, and the       medium    Measured on P6 and T7 and split by cause. Sign-   Run record on flow and sign-off timing,
      margins were not set from a measurement.                    off scales extracted capacitance by 1.12 at the   with the figures of run S1 after the
                                                                  slow corner and 0.88 at the fast one, which the   change. The flow's final report reads
                                                                  flow's reports now apply. The functional hold     the top within 0.04 ns of sign-off's
                                                                  exception on ``scan_in`` in the layout            setup and 0.01 ns of its hold.
                                                                  constraints hid the shift-mode hold of the scan
                                                                  inputs from every repair, which gave sign-off's
                                                                  worst hold at both levels, and now names only
                                                                  the functional clocks. The margins are set from
                                                                  the residual.

F5    Mutants 3, 16 and 30 of the top's draw and 18,    medium    Partly fixed. New bench phases catch 3 (a record  ``+test=fast`` catches 3, ``+test=start``
      19, 24, 98, 99 and 100 of the partition's                   held within the release margin), 30 and 100       30 and 100, ``+test=traffic`` 18. The
      survived the bench.                                         (capture in test mode after a reset with          five that stay are listed in the README
                                                                  ``scan_clk`` stopped) and 18 (receive lines that  with the argument for each. Mutant 5 of
                                                                  settle late in the cycle). 16, 19, 24 and 99      the top's draw (next-entry select of
                                                                  differ only in cycles in which every reader of    port 0) now survives, because the
                                                                  the register is held by a reset, a valid flag or  clock mux change moved the traffic run's
                                                                  ``rec_valid``, so no input sequence tells them    timing, and needs a port-0 backlog
                                                                  apart. 98 changes when capture starts after an    round, which row G4 adds.
                                                                  enable, which the interface leaves open, and no
                                                                  order can break by it.

F6    The results table left out the insertion and      low       Fixed. The README gives insertion and skew of     ``check-clocks`` and
      skew of each domain at each level, and the                  every domain at each level, and the               ``check-utilization`` of the deciding
      partition's 52% without its basis.                          utilization on the synthesized basis beside the   run.
                                                                  routed figures.

G1    The scan capture cycle (``test_mode`` 1,          high      Fixed. Capture is a fourth timed mode at both     Sign-off of both levels in all four
      ``scan_en`` 0) was timed in no mode. Shift                  levels, with no exception of its own and the      modes in run S2.
      holds ``scan_en`` at 1 and leaves out hold from             reset pins held inactive. The time bus is timed   ``check-flat`` and ``check-clocks`` in
      the APB access registers into the register                  in both test modes, with the top delivering it    capture. ``make sim-capture``: five
      block's D pins, which capture selects. Every                at least 1.0 ns after the core clock at each      patterns through every chain of both
      crossing between trees is a path of one clock               partition. The layout repairs capture with the    routed netlists against the RTL, and
      in capture, so a pattern set at 20 MHz rested on            other modes and reports each mode at both         ``sim-capture-case`` failing on a
      hold that no check had seen.                                corners.                                          netlist with one D pin open.

G2    The partition's timing model carried no shift or  medium    Fixed. Each level's model at each corner is       ``make check-handoff`` in all four modes
      capture arcs, so an integrator could not time               written with ``scan_clk`` defined and             on the hand-off views of run S2, and
      scan through it.                                            ``scan_en`` and ``test_mode`` free, so it holds   ``check-handoff-scan-case`` failing on a
                                                                  the scan arcs beside the functional ones. The     partition model without the arcs of
                                                                  top's sign-off reads these models.                ``scan_clk``.

G3    CI took about 27 minutes on an idle machine       low       Fixed at the cause. All tests ran from one        The time of CI on a clean clone, in
      against its 20-minute aim, since the bench                  initial block, and the simulator inlined every    Capture buffer: release 1.1.
      gained its phases.                                          task into one 110,000-line coroutine that took
                                                                  about 15 minutes to compile for each of the
                                                                  bench, coverage and mutant checks. Each test now
                                                                  runs in its own process, and the sign-off
                                                                  command runs six jobs. No run, phase or check
                                                                  was dropped.

G4    Mutant 5 of the top's draw (next-entry select     medium    Fixed. ``+test=backlog`` queues 39 frames of      The top's mutant draw in run S2 (29
      of port 0) survived, since the clock mux change             port 0 behind a fast-Ethernet frame of port 1     of 30 caught, 5 among them).
      moved the traffic run's timing.                             and grants them back to back, in two rounds
                                                                  that pass each of the 40 queue slots through the
                                                                  head's next-entry register.

H1    A select that returns in mid-hand-over raises     high      Fixed by ECO. The mux passes ownership as a       ``make proof-mux`` (exclusive enables
      both enables: the new side's first enable                   two-phase token between the two reference         at any reference ratio, switch counts
      stage has risen and its enable has not, and the             domains, and only the owner acts on the select.   exact), failing on release 1.1's mux
      mode-switch simulation of release 1.0 saw low               An enable can rise only after the other side's    (``proof-mux-case``). ``+test=select``
      phases of 2.8 ns.                                           enable has fallen and its token has moved.        and the random run of
                                                                  The 200 ns rule goes.                             ``sim-mode-switch`` on the ECO netlist,
                                                                                                                    both failing on release 1.1.

H2    The layout reads clock-net resistance 2.4 times   medium    The ECO's timing was judged with sign-off's       Run record of the ECO (section on the
      lower than sign-off (734 against 1,787 ohm on               extraction before the full run (``signoff run     extraction), with
      one net of T15), so hold near the core root                 --only slack,electrical``). The comparison on     ``scripts/compare_extraction.py`` on
      shows only at sign-off.                                     the ECO's 57 nets finds the cause in the vias,    the ECO's nets.
                                                                  not the clock nets: the layout takes 2 ohm a
                                                                  cut on Via1 to Via4 from the platform's own
                                                                  settings, sign-off the LEF's 20 ohm, while the
                                                                  wire resistance agrees. The base flow keeps its
                                                                  extraction until the next full rebuild of both
                                                                  levels.

H3    Core skew across both levels rose from 0.449 to   low       Cause found, no change, since the figure is       ``check-clocks`` on the ECO layout
      0.617 ns between runs S1 and S2 with no                     within 0.8 ns. The partition placed again with    (0.617 ns), and the ECO's run record
      recorded cause.                                             its new north pin order (P11) has a shallower     with the split of the skew.
                                                                  core tree, 0.24 ns shorter from its pin to its
                                                                  earliest SRAM clock, and the top built on its
                                                                  views delays the partition pins by only 0.07
                                                                  ns more, while its latest sinks stay at 3.09 ns.

H4    In fast Ethernet with the slow side owning, a     high      Fixed in the ECO's RTL. Each side's enable        ``make proof-mux`` with the reset free
      core reset clears both tokens and the fast side             input is held at 0 while its synchronized reset   at every step (each reset lasting one
      raises ``fast_enable`` within 17.4 ns, while                is asserted. The enable flop keeps no reset, so   ``ref_slow`` falling edge), and core
      ``slow_enable`` stays up to 80 ns: both enables             a high phase finishes.                            resets at random instants in
      high for 23 to 71 ns.                                                                                         ``+test=select`` and the random
                                                                                                                    mode-switch run.

H5    With 25 MHz receive clocks and the core on        medium    Both random runs use gigabit receive clocks at    The traffic settings of both random
      ``ref_fast``, time-bus lag and entry latency add            a load that the slow core carries, and the        runs, and Capture buffer:
      to 22.4 core cycles against the margin of 16,               specification states that the release margin      specification, section 4.4.
      so a frame is discarded as older than the last              holds only on the reference that matches the
      released stamp, a loss unrelated to the mux.                receive speed.

H6    A select 1, 0, 1 whose last change resolves late  low       The switch and restart times are derived edge by  ``make proof-mux`` (the counts and their
      on the slow side makes a stale pass, and the                edge (at most 220 ns to ``ref_slow``), carried    tightness), the settling checks of both
      first slow core edge comes about 220 ns after               into the minimum reset length and the             random runs (at most 219.7 ns seen),
      the last change, above the 195 ns of release                integration notes, and the proof gives them in    and the start check of the ten-switch
      1.1. After a reset in fast Ethernet the first               falling edges of each reference.                  run.
      core edge moves to 160 to 240 ns.

H7    With the select synchronizers cleared by the      medium    Fixed in the ECO's RTL before the first sign-off  The start check of the ten-switch
      core reset, the fast side, which owns after a               run. The select synchronizers have no reset and   mode-switch run on the ECO netlist
      reset, saw itself wanted for two edges after                carry ``core_clk_sel`` through the reset.         (starts on the fifth or sixth
      the release with ``ref_slow`` selected, and the                                                               ``ref_slow`` edge), and the proof's
      core clock started from ``ref_fast`` for about                                                                first-edge properties.
      two cycles before the hand-over.

M1    A readout started during the test sent test       high      Fixed. A start is refused from a frozen capture   ``+test=mbist_refuse_frozen`` and
      patterns to the host as records, and a readout              and while the read path holds a word. An          ``+test=mbist_midtest``.
      still held when the test ended lost its                     accepted start returns the window controller,
      ``m_axis_tlast``.                                           trigger and read engine to their reset state,
                                                                  and control writes are refused in mid-test.

M2    A self-test controller in each partition, with    medium    Fixed. One sequencer in the top sends a coded     The utilization check on the first
      full data and mask registers, added about 20,600            command, and the partition's share is held to     synthesis, and sign-off's die-area goal.
      um2 and took the partition to 53.6%. An outline             5,000 um2 (Capture buffer: specification,
      widened back to 52% exceeded the locked die                 section 12.7). A new outline is made only if
      areas of both levels.                                       synthesis shows the need, and is then listed
                                                                  with its derivation.

M3    A start written while a granted 190-word record   medium    Fixed. A start is refused while a record is       ``+test=mbist_refuse_granted`` and the
      still streamed raised ``B_BIST_EN`` under                   granted or streaming, and each ``*_BIST_EN``      switching assertion.
      functional reads.                                           rises only after two idle cycles.

M4    The ``*_BIST_EN`` pins had no timing group, so    medium    Fixed. Each pin is bounded to one core period     CI's unconstrained-endpoint check, and
      12 unconstrained endpoints failed CI and                    from its register, with the reason beside the     sign-off timing in every mode.
      sign-off.                                                   bound and the switching assertion behind it.

M5    A core reset in mid-test cleared ``*_BIST_EN``    low       Capture buffer: specification, section 12.5,      ``+test=mbist_reset`` with the assertion
      within a cycle of an access and fired the                   states the exception, and the assertion leaves    active.
      switching assertion.                                        the reset edge out.
====  ================================================  ========  ================================================  ========================================

The testbench runs are described in Capture buffer: specification,
section 13.1.
