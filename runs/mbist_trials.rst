.. ----------------------------------------------------------------------------
.. mbist_trials.rst  Trial layouts of the memory self-test
.. ----------------------------------------------------------------------------

===================================================================
Capture buffer: runs P12 to P15 and T17 to T21, memory self-test
===================================================================

1 Summary
=========

These are the first layouts of release 2.0, which adds the memory self-test
and takes the clock mux of release 1.2 into the RTL. They were made in
scratch clones of the working tree, at 8 threads for the partition and 4 or
8 for the top, and none of them is a sign-off run of the release. The
partition meets sign-off's timing with the self-test. The top routes, but
its detailed routing now starts with six to fourteen times the violations
of release 1.2 and took 2.5 hours on T18, and T18 misses sign-off's setup,
fanout, slew and capacitance limits. The deciding run of release 2.0 was
not started.

2 Via resistance
================

The flow's RC settings now take the via resistance from the SG13G2
technology LEF (cut layer RESISTANCE: 20 ohm on Via1 to Via4, 4 ohm on
TopVia1 and 2.2 ohm on TopVia2), where the platform's settings gave a tenth
of it. ``scripts/compare_extraction.py`` compares the layout's extraction
with sign-off's, per layer, on every clock net and 500 signal nets. The
table below gives the fitted via resistance and the ratio of total
resistance, before (release 1.2, P11 and T16 against run S4's sign-off) and
after (P12 and T18 against their own sign-off extraction).

=============================  ==============  ==============  ==============  ==============
Figure                         partition P11   partition P12   top T16         top T18
=============================  ==============  ==============  ==============  ==============
Via1 to Via4, layout (ohm)     1.96 to 2.01    19.97 to 20.01  1.96 to 1.99    19.95 to 20.03
Via1 to Via4, sign-off (ohm)   19.99 to 20.07  19.94 to 20.10  20.02 to 20.12  19.96 to 20.15
TopVia1, layout / sign-off     none            none            0.29 / 4.13     3.92 / 4.06
resistance, layout/sign-off    3.58            1.00            3.97            1.00
capacitance, layout/sign-off   0.98            0.98            1.05            1.05
=============================  ==============  ==============  ==============  ==============

Wire resistance per um agreed before and still agrees on every layer
(0.438 to 0.452 ohm/um on Metal2 to Metal5). The layout's capacitance on
TopMetal1 stays 8 to 22% over sign-off's, on short lengths.

The router's extraction once gave one bank output net no wire (bank 3
``A_DOUT[18]`` on run T9, Capture buffer: runs P7 and T8 to T12), and the layout
constraints have held the bank output pins to 30 fF since. That net has had
its wires in both extractions from release 1.1 on: on T16 it is net
``_00934_`` at 3.60 fF against sign-off's 3.54 fF, and no routed net of
P11, T16, E3 or the new layouts lacks wire. T18 therefore ran without the
limit, and sign-off read 68.99 fF at ``A_DOUT[28]`` of bank 6, over the
pin's 64 fF limit, with the first load 290 um of wire from the pin and the
two extractions within 2% of each other. The layout constraints keep the
30 fF limit, now as a plain load limit that holds each bank output's first
load beside its pin, since the estimate it once stood for is no longer
needed.

The partition paid for the true via resistance: with release 1.2's RTL and
nothing else changed, P12 signed off at +0.088 ns setup and +0.012 ns hold
(``--only slack,electrical,clocks``), against +0.307 ns and +0.016 ns for
P11.

3 Partition
===========

P13 is the first layout of the self-test's partition. P14 holds the test
end's command register in a region beside the upper SRAM's BIST pins,
because the placer had pulled it 1 mm north towards the new pins, and P15
adds the pin script that places the self-test pins over their registers.
All three route clean. Sign-off's timing of P14 and P15 follows, from
``signoff run --only slack,electrical,clocks``.

======  ==========  ==========  =======  =======================================
Run     setup (ns)  hold (ns)   cells    note
======  ==========  ==========  =======  =======================================
P13     +0.327      +0.051      22,854   flow's final report only
P14     +0.546      +0.041      22,379   sign-off; electrical and clocks pass
P15     +0.418      +0.035      22,857   sign-off; electrical and clocks pass
======  ==========  ==========  =======  =======================================

The synthesized self-test adds 3,417 um2 to the partition in its first
synthesis (52.25% utilization in the locked outline) and 3,733 um2 in the
synthesis of CI's run on commit 6062613, with the ``enabled`` register
(52.27%), so the outline stays.

Power and static IR drop were run on P15 and T18 with both workloads
(``signoff run ... --only power,ir``, with ``-D workload=mbist`` for the
self-test), at the typical corner. These runs sign off neither level, and
the top's figures leave out the partitions' own power, because no passing
partition run stood beside them, so the sign-off command counts the
partitions only by their Liberty. The table below gives the figures, each
drop against the limit of 1.5% per level.

==========  ==========  ===========  ============  ============
Level       workload    power (mW)   VDD drop (%)  VSS drop (%)
==========  ==========  ===========  ============  ============
P15         functional  10.61        0.081         0.071
P15         self-test   14.13        0.081         0.070
T18         functional  15.85        0.202         0.092
T18         self-test   56.42        0.204         0.100
==========  ==========  ===========  ============  ============

The self-test runs all sixteen memories in every cycle, so the top's power
rises 3.6 times. The drop moves little, because it is read at the same
points in both runs (a clock buffer of the partition, the boundary diodes
under bank row 1 at the top).

4 Top
=====

T17 is the top on P14 with the self-test regions of the plan: each bank's
test end in the channel against its pin edge beside its BIST pins and the
sequencer between the two middle bank columns. Its detailed routing ended
clean in about 9 minutes, its final report
read +0.086 ns, and sign-off read +0.201 ns setup and +0.076 ns hold, but
the clocks check failed: in the capture mode the select synchronizers of
the clock mux took ``scan_clk`` up to 3.27 ns after the other registers of
``core_clk_sel`` (limit 1.5 ns), because the tree builder had not brought
the mux's new flops onto the test-mux outputs as it does the enable flops.

T18 moves those flops onto the test-mux outputs, holds each bank's test
region four rows clear of the pin edge and runs on P15. Its detailed
routing took 2.5 hours at 4 threads, ended its own passes with 75 Metal5
shorts along the lower edge of bank row 1, and was cleaned by the repair
stages that follow. Sign-off failed it on these lines:

.. code-block:: text

   fail setup/gbe/slow_1p08V_125C: -0.12329 ns (at least 0), u_window.trigger_address[4]$_DFFE_PP0P_/Q to u_window.state[0]$_DFFE_PP0P_/D
   fail hold/shift/fast_1p32V_m40C: -0.000461 ns (at least 0), scan_in[1] to u_port0/scan_in[1]
   fail fanout/gbe/slow_1p08V_125C: 2 pins over; worst u_clock_mux.u_fast_test_mux.u_cell/X 10 (at most 8)
   fail capacitance/gbe/slow_1p08V_125C: 1 pins over; worst u_memory.g_bank[6].u_bank.u_macro/A_DOUT[28] 68.99 fF (at most 64)
   fail slew/gbe/typ_1p20V_25C: 171.87 ps (at most 150), u_clock_mux.u_fast_reset_sync.meta$_DFF_PN0_/CLK

The first pass of detailed routing shows the cause. Release 1.2's top
(run S4) started with 6,724 violations; every top with the self-test
started with 39,000 to 93,000 (T19 to T21 and a fourth attempt with narrower regions against the pin edge, stopped), mostly Metal5 shorts and TopMetal1 spacing
over and beside bank row 1. The self-test adds about 190 nets that cross
bank row 1 between the channel and the logic band (the command and results
of the four partitions, and the results of the eight banks on their way to
the register block), and over the banks only Metal5 and TopMetal1 are
open. Global routing shows the new demand in the middle of the logic band
and of the channel.

T19 to T21 tried three changes at global routing and the first passes of
detailed routing, and none brought the start back to release 1.2's.

======  =============================================  ===================  =================
Run     change against T18                             global overflow      first violations
======  =============================================  ===================  =================
S4      release 1.2                                    21,592               6,724
T18     none                                           37,937               not kept
T19     no test regions beside the banks, sequencer    35,754               58,047
        at the channel's east end
T20     regions hold only the command registers        36,013               39,715 (188,095
                                                                            after one pass)
T21     T20 with release 1.2's via resistance          36,573               65,104
======  =============================================  ===================  =================

The global overflow counts tracks over the adjusted capacity, as the flow
reports it. T21 shows that the via resistance is not the cause. The pin
order of the partition moved on every layout (277 of 284 pins against P11)
whichever pin script ran, so it is not the cause either.

The routed top T18 and partition P15 are shown below, from the flow's
picture step on their final DEF.

.. image:: ../doc/images/capbuf_t18_route.png
   :width: 100%

.. image:: ../doc/images/capbuf_port_p15_route.png
   :width: 40%

The mode-switch netlist simulations ran in a scratch clone on the placed
top and routed partition of commit 6062613: ten switches each way gave 76
switches and 25 core resets with no core-root or ``m_axis_aclk`` phase
under 4.35 ns and no record error, and the random-select run gave 3,936
changes with both enables never high together. The random case failed, as
it must, on a top synthesized with release 1.1's mux (both enables high)
and on the late select (settling missed).

5 CI
====

CI ran on a clean clone of commit 6062613 with an empty home folder, on a
machine that was idle but for its first minutes, and passed every step in
1,113 s.

.. code-block:: text

   PASS  lock  (1 s)
   PASS  bench  (849 s)
   PASS  flow-port  (21 s)
   PASS  check-floorplan  (3 s)
   PASS  equiv-port  (108 s)
   PASS  early-port  (33 s)
   PASS  abstract-port  (47 s)
   PASS  early-top  (51 s)
   8 passed, 0 failed

The bench step now runs lock, design, bench, mutants and coverage of both
levels side by side; the bench runs took 44 s of simulation at the top.

6 Sign-off excerpts
===================

The lines below are the verdict lines of the sign-off runs quoted above,
each ``signoff run`` with ``--only`` and its own output folder. T18's are in
section 4.

.. code-block:: text

   P12, --only slack,electrical,clocks
   PASS  electrical   37 of 37 items passed
   PASS  slack        75 of 75 items passed
   PASS  clocks       32 of 32 items passed
   figures: period_ns=8.695 setup_slack_ns=0.088301 hold_slack_ns=0.012492

   P14, --only slack,electrical,clocks
   figures: period_ns=8.695 setup_slack_ns=0.54645 hold_slack_ns=0.041066

   P15, --only slack,electrical,clocks and --only sdc,constrained,exceptions
   PASS  electrical   37 of 37 items passed
   PASS  slack        75 of 75 items passed
   PASS  clocks       32 of 32 items passed
   figures: period_ns=8.695 setup_slack_ns=0.4175 hold_slack_ns=0.034837
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          40 of 40 items passed

   T17, --only slack,electrical,clocks
   PASS  electrical   37 of 37 items passed
   PASS  slack        99 of 99 items passed
   FAIL  clocks       24 of 26 items passed
     fail port_skew/capture/slow_1p08V_125C/scan_clk: 3.2708 ns (at most 1.5),
          u_clock_mux.u_slow_select_sync.meta$_DFF_N_/CLK at 10.36, mean 7.094
   figures: period_ns=8.695 setup_slack_ns=0.20116 hold_slack_ns=0.075964

   P15, --only power,ir (functional, then -D workload=mbist)
   PASS  power  4 of 4 items passed   PASS  ir  2 of 2 items passed   figures: power_mw=10.61
   PASS  power  4 of 4 items passed   PASS  ir  2 of 2 items passed   figures: power_mw=14.127

   T18, --only power,ir (functional, then -D workload=mbist)
   PASS  power  9 of 9 items passed   PASS  ir  2 of 2 items passed   figures: power_mw=15.851
   PASS  power  9 of 9 items passed   PASS  ir  2 of 2 items passed   figures: power_mw=56.422

With the misses of T18 listed in ``signoff/pending``, the same run on T18
reads every failing item as open, so the list matches the layout:

.. code-block:: text

   OPEN  slack        96 of 99 items passed
   OPEN  electrical   21 of 37 items passed
   OPEN  clocks       22 of 26 items passed
   figures: period_ns=8.695 setup_slack_ns=-0.12329 hold_slack_ns=-0.000461

Pictures were kept of P15 and T18 only; the layouts of P12 to P14, T17 and
the stopped runs were overwritten by the runs after them.

7 Next
======

The top needed the crossing of bank row 1 reduced before the deciding run.
What followed is recorded in Capture buffer: runs P16, P17 and T22 to T27,
where the cause of the slow routing turned out to be the TopMetal1 tracks.
