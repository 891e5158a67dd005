.. ----------------------------------------------------------------------------
.. README.rst  Table of layout runs
.. ----------------------------------------------------------------------------

=========================
Capture buffer: run table
=========================

1 Runs
======

Each run below was made from the commit named in its record, at 8 threads
for the partition and 4 for the top (4 to 8 from T22 on, 8 in the flow). Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty. Before the clock tree
the clocks are ideal, so hold is not given. Areas count standard cells and
macros, and utilization is over the core.

.. table:: Layout runs
   :widths: auto

   ========  ===========  ===========  ========  ========  ========  ======  ========  =====  ===========  ======
   Run       Level        Stage        Clock     WNS ns    TNS ns    Hold    Overflow  DRC    Cells        Util.
   ========  ===========  ===========  ========  ========  ========  ======  ========  =====  ===========  ======
   P1        capbuf_port  placement    rx_clk    +0.954    0         n/a     0.099     n/a    22,373       62%
   P1        capbuf_port  placement    core_clk  +0.527    0         n/a     0.099     n/a    22,373       62%
   P2        capbuf_port  placement    rx_clk    +1.054    0         n/a     0.099     n/a    20,663       62%
   P2        capbuf_port  placement    core_clk  +0.517    0         n/a     0.099     n/a    20,663       62%
   T1        capbuf       placement    core_clk  +0.101    0         n/a     0.099     n/a    15,080       88%
   T1        capbuf       placement    rx_clk*   +2.637    0         n/a     0.099     n/a    15,080       88%
   T1        capbuf       placement    pclk      +10.273   0         n/a     0.099     n/a    15,080       88%
   P4        capbuf_port  clock tree   all       +0.284    0         +0.100  n/a       n/a    21,881       64%
   P4        capbuf_port  global rt.   all       +0.667    0         +0.100  0         n/a    22,037       64%
   P4        capbuf_port  sign-off     all       +0.754    0         +0.014  0         0      22,040       64%
   T2        capbuf       sign-off     all       -0.680    n/a       -0.623  0         0      18,104       89%
   T3        capbuf       clock tree   all       +0.202    0         +0.100  n/a       n/a    16,305       88%
   T3        capbuf       global rt.   all       +0.322    0         +0.101  0         n/a    17,716       89%
   T3        capbuf       final        all       +0.223    0         +0.101  0         0      17,784       89%
   T3        capbuf       sign-off     all       -0.251    -0.251    -1.344  0         0      17,784       89%
   T4        capbuf       final        all       +0.337    0         +0.101  0         0      18,529       89%
   P6        capbuf_port  sign-off     all       +0.754    0         +0.014  0         0      22,040       64%
   T5        capbuf       final        all       +0.588    0         +0.103  0         0      20,783       88%
   T5        capbuf       sign-off     all       +0.292    0         -0.049  0         0      20,783       88%
   T6        capbuf       clock tree   all       +0.417    0         +0.100  n/a       n/a    18,506       88%
   T6        capbuf       global rt.   all       +0.133    0         +0.038  0         n/a    19,938       88%
   T6        capbuf       final        all       +0.495    0         +0.102  0         0      20,079       88%
   T6        capbuf       sign-off     all       +0.278    0         -0.028  0         0      20,079       88%
   T7        capbuf       clock tree   all       +0.325    0         +0.100  n/a       n/a    18,955       88%
   T7        capbuf       global rt.   all       -0.085    -0.168    -0.037  0         n/a    20,772       88%
   T7        capbuf       final        all       +0.331    0         +0.102  0         0      20,963       88%
   T7        capbuf       sign-off     all       +0.237    0         +0.004  0         0      20,963       88%
   P7        capbuf_port  final        all       +0.936    0         +0.034  0         0      22,418       64%
   P7        capbuf_port  sign-off     all       +0.877    0         +0.039  0         0      22,418       64%
   T8        capbuf       global rt.   all       +0.411    0         +0.079  0         n/a    21,322       88%
   T9        capbuf       final        all       +0.298    0         +0.075  0         0      21,280       88%
   T9        capbuf       sign-off     all       +0.173    0         +0.073  0         0      21,280       88%
   T10       capbuf       final        all       +0.253    0         +0.075  0         0      21,314       88%
   T10       capbuf       sign-off     all       +0.275    0         +0.045  0         0      21,314       88%
   T11       capbuf       global rt.   all       -1.630    -87.540   -2.400  0         n/a    22,213       88%
   T12       capbuf       final        all       +0.289    0         +0.076  0         0      21,189       88%
   T12       capbuf       sign-off     all       +0.249    0         +0.085  0         0      21,189       88%
   S1        capbuf_port  sign-off     all       +0.877    0         +0.039  0         0      22,418       64%
   S1        capbuf       sign-off     all       +0.249    0         +0.085  0         0      21,189       88%
   S1        capbuf_port  release      all       +0.877    0         +0.039  0         0      22,418       64%
   S1        capbuf       release      all       +0.249    0         +0.085  0         0      21,189       88%
   P8        capbuf_port  final        all       +0.052    0         -0.335  0         0      22,472       65%
   P9        capbuf_port  final        all       +0.270    0         +0.074  0         0      22,025       64%
   P9        capbuf_port  sign-off     all       +0.273    0         +0.058  0         0      22,025       64%
   P10       capbuf_port  final        all       +0.349    0         +0.073  0         0      21,963       64%
   P10       capbuf_port  sign-off     all       +0.381    0         +0.050  0         0      21,963       64%
   P11       capbuf_port  final        all       +0.304    0         +0.016  0         0      21,963       64%
   P11       capbuf_port  sign-off     all       +0.307    0         +0.016  0         0      21,963       64%
   T13       capbuf       global rt.   all       +0.336    0         +0.043  54        n/a    20,643       88%
   T14       capbuf       global rt.   all       -0.035    n/a       +0.051  0         n/a    21,548       88%
   T14       capbuf       final        all       +0.356    0         +0.078  0         0      21,696       88%
   T14       capbuf       sign-off     all       +0.162    0         +0.025  0         0      21,696       88%
   T15       capbuf       global rt.   all       +0.014    0         +0.057  0         n/a    21,690       88%
   T15       capbuf       final        all       +0.332    0         +0.082  0         0      21,810       88%
   T15       capbuf       sign-off     all       +0.197    0         -0.031  0         0      21,810       88%
   T16       capbuf       final        all       +0.332    0         +0.082  0         0      21,814       88%
   T16       capbuf       sign-off     all       +0.197    0         +0.024  0         0      21,814       88%
   S2        capbuf_port  sign-off     all       +0.307    0         +0.016  0         0      21,963       64%
   S2        capbuf       sign-off     all       +0.197    0         +0.024  0         0      21,814       88%
   S2        capbuf_port  release      all       +0.307    0         +0.016  0         0      21,963       64%
   S2        capbuf       release      all       +0.197    0         +0.024  0         0      21,814       88%
   E0        capbuf       placement    n/a       n/a       n/a       n/a     n/a       n/a    21,814       88%
   E1        capbuf       sign-off     all       +0.192    0         -0.043  0         0      21,824       88%
   E2        capbuf       sign-off     all       +0.194    0         +0.024  0         0      21,828       88%
   E3        capbuf       final        all       +0.323    0         +0.082  0         0      21,828       88%
   S3        capbuf_port  sign-off     all       +0.307    0         +0.016  0         0      21,963       64%
   S3        capbuf       sign-off     all       +0.197    0         +0.024  0         0      21,814       88%
   S3        capbuf_eco   sign-off     all       +0.190    0         +0.024  0         0      21,828       88%
   S4        capbuf_port  sign-off     all       +0.307    0         +0.016  0         0      21,963       64%
   S4        capbuf       sign-off     all       +0.197    0         +0.024  0         0      21,814       88%
   S4        capbuf_eco   sign-off     all       +0.190    0         +0.024  0         0      21,828       88%
   S4        capbuf_port  release      all       +0.307    0         +0.016  0         0      21,963       64%
   S4        capbuf       release      all       +0.197    0         +0.024  0         0      21,814       88%
   S4        capbuf_eco   release      all       +0.190    0         +0.024  0         0      21,828       88%
   P12       capbuf_port  sign-off     all       +0.088    0         +0.012  0         0      22,071       64%
   P13       capbuf_port  final        all       +0.327    0         +0.051  0         0      22,854       65%
   P14       capbuf_port  sign-off     all       +0.546    0         +0.041  0         0      22,379       65%
   P15       capbuf_port  sign-off     all       +0.418    0         +0.035  0         0      22,857       65%
   T17       capbuf       sign-off     all       +0.201    0         +0.076  0         0      23,314       89%
   T18       capbuf       sign-off     all       -0.123    -0.123    -0.000  0         0      22,911       89%
   T19       capbuf       global rt.   all       -1.188    -19.640   +0.065  n/a       n/a    22,376       89%
   P16       capbuf_port  final        all       +0.054    0         -0.005  0         0      22,384       65%
   P17       capbuf_port  final        all       +0.421    0         +0.091  0         0      23,096       65%
   T22       capbuf       global rt.   all       -2.072    n/a       -0.112  83        n/a    24,930       89%
   T23       capbuf       global rt.   all       -0.028    n/a       +0.067  32        n/a    25,986       89%
   T24       capbuf       global rt.   all       -0.384    n/a       -0.235  9         n/a    25,347       89%
   T25       capbuf       global rt.   all       +0.185    0         -0.003  11        n/a    25,843       89%
   T26       capbuf       global rt.   all       -0.200    n/a       +0.009  0         n/a    24,527       89%
   T27       capbuf       global rt.   all       -1.065    n/a       -0.121  8         n/a    24,958       89%
   S5        capbuf_port  sign-off     all       +0.418    0         +0.070  0         0      23,096       65%
   S5        capbuf       global rt.   all       -0.885    n/a       -0.273  30        n/a    26,054       89%
   S5        capbuf       final        all       -0.200    n/a       +0.061  0         0      26,443       89%
   S5        capbuf       sign-off     all       -0.089    -0.110    +0.061  0         0      26,443       89%
   S6        capbuf_port  sign-off     all       +0.233    0         +0.039  0         0      23,967       66%
   S6        capbuf       global rt.   all       +0.011    0         -0.067  66        n/a    24,908       89%
   S6        capbuf       route, stop  n/a       n/a       n/a       n/a     n/a       5,026  24,908       89%
   P19       capbuf_port  final        all       +0.038    0         +0.050  0         0      23,513       65%
   T32       capbuf       global rt.   n/a       n/a       n/a       n/a     141       n/a    n/a          89%
   T33       capbuf       global rt.   all       +0.363    0         +0.047  7         n/a    24,312       89%
   T34       capbuf       global rt.   all       +0.269    0         +0.050  113       n/a    25,950       89%
   T40       capbuf       global rt.   all       +0.048    0         -0.139  11        n/a    25,223       89%
   T41       capbuf       global rt.   all       -1.365    n/a       +0.017  115       n/a    25,694       89%
   T42       capbuf       global rt.   n/a       n/a       n/a       n/a     340,427   n/a    n/a          89%
   T43       capbuf       global rt.   all       -1.080    -37.188   -0.299  14        n/a    24,211       89%
   T44       capbuf       global rt.   all       +0.241    0         -0.314  0         n/a    24,528       89%
   S7        capbuf_port  sign-off     all       +0.233    0         +0.039  0         0      23,967       66%
   S7        capbuf       global rt.   all       +0.241    0         -0.314  0         n/a    24,528       89%
   S7        capbuf       final        all       +0.240    0         +0.080  0         0      24,896       89%
   S7        capbuf       sign-off     all       +0.246    0         +0.084  0         0      24,896       89%
   S8        capbuf_port  sign-off     all       +0.233    0         +0.039  0         0      23,967       66%
   S8        capbuf       sign-off     all       +0.246    0         +0.084  0         0      24,896       89%
   T45       capbuf       final        all       -0.364    -1.485    +0.080  0         0      24,904       89%
   T46       capbuf       final        all       -0.091    -0.091    +0.080  0         0      24,905       89%
   S9        capbuf_port  sign-off     all       +0.162    0         +0.054  0         0      24,691       66%
   S9        capbuf       global rt.   all       -0.587    n/a       -0.003  58        n/a    24,300       89%
   S9        capbuf       final        all       +0.289    0         +0.069  0         0      24,478       89%
   S9        capbuf       sign-off     all       +0.473    0         +0.061  0         0      24,478       89%
   T47       capbuf       final        all       +0.285    0         +0.069  0         0      24,478       89%
   S10       capbuf_port  sign-off     all       +0.162    0         +0.054  0         0      24,691       66%
   S10       capbuf       global rt.   all       -0.587    n/a       -0.003  58        n/a    24,300       89%
   S10       capbuf       final        all       +0.285    0         +0.069  0         0      24,478       89%
   S10       capbuf       sign-off     all       +0.395    0         +0.061  0         0      24,478       89%
   S11       capbuf_port  sign-off     all       +0.118    0         +0.063  0         0      24,117       66%
   S11       capbuf       global rt.   all       -0.418    n/a       -0.055  5         n/a    25,042       89%
   S11       capbuf       final        all       +0.057    0         +0.071  0         0      25,215       89%
   S11       capbuf       sign-off     all       +0.138    0         +0.067  0         0      25,215       89%
   S12       capbuf_port  sign-off     all       +0.118    0         +0.063  0         0      24,117       66%
   S12       capbuf       global rt.   all       -0.566    n/a       -0.028  3         n/a    24,592       89%
   S12       capbuf       final        all       +0.093    0         +0.083  0         0      24,742       89%
   S12       capbuf       sign-off     all       +0.123    0         +0.089  0         0      24,742       89%
   S12R      capbuf_port  sign-off     all       +0.118    0         +0.063  0         0      24,117       66%
   S12R      capbuf       sign-off     all       +0.123    0         +0.089  0         0      24,742       89%
   T48       capbuf       global rt.   all       -0.322    n/a       -0.075  5         n/a    25,167       89%
   T49       capbuf       global rt.   all       -0.438    n/a       -0.064  4         n/a    24,581       89%
   T50       capbuf       global rt.   all       -0.834    n/a       -0.145  1         n/a    26,848       90%
   T51       capbuf       global rt.   all       -0.322    n/a       -0.075  5         n/a    25,167       89%
   T52       capbuf       global rt.   all       +0.283    n/a       -0.060  2         n/a    25,051       89%
   T53       capbuf       global rt.   all       -0.239    n/a       -0.068  14        n/a    25,402       89%
   T54       capbuf       global rt.   all       -0.642    n/a       -0.028  9         n/a    25,427       89%
   T55       capbuf       global rt.   all       +0.054    n/a       -0.012  7         n/a    25,553       89%
   T56       capbuf       global rt.   all       -0.150    n/a       +0.034  10        n/a    25,192       89%
   T56       capbuf       final        all       -0.220    n/a       +0.075  0         0      25,383       89%
   T56       capbuf       sign-off*    all       -0.171    -2.288    +0.061  0         0      25,383       89%
   T57       capbuf       global rt.   all       +0.155    n/a       +0.030  11        n/a    24,744       89%
   T58       capbuf       global rt.   all       -0.015    n/a       +0.068  3         n/a    25,260       89%
   T58       capbuf       final        all       +0.041    0         +0.077  0         0      25,377       89%
   T58       capbuf       sign-off*    all       +0.124    0         +0.076  0         0      25,377       89%
   T60       capbuf       global rt.   all       -0.076    n/a       +0.079  10        n/a    24,869       89%
   T60       capbuf       final        all       -0.057    n/a       +0.063  0         0      25,001       89%
   T60       capbuf       sign-off*    all       -0.005    -0.005    +0.042  0         0      25,001       89%
   S13       capbuf_port  sign-off     all       +0.118    0         +0.063  0         0      24,117       66%
   S13       capbuf       global rt.   all       -0.015    n/a       +0.068  3         n/a    25,260       89%
   S13       capbuf       final        all       +0.041    0         +0.077  0         0      25,377       89%
   S13       capbuf       sign-off     all       +0.124    0         +0.076  0         0      25,377       89%
   S13       capbuf_port  release      all       +0.118    0         +0.063  0         0      24,117       66%
   S13       capbuf       release      all       +0.124    0         +0.076  0         0      25,377       89%
   ========  ===========  ===========  ========  ========  ========  ======  ========  =====  ===========  ======

The top's cell count is its own cells. Its utilization counts the four
partitions and the eight banks as macros. From the clock tree on, WNS
and hold are the worst over every clock, mode and corner that the stage
reports; sign-off rows come from the sign-off command, the others from the
flow's own timing. Global-route overflow is 0 on real tracks at both
levels, with tracks over the adjusted capacity and free tracks left. T4 was
built but never judged by sign-off; T5 took its changes on. P6 is the
partition's layout of P4, built again from an empty folder. From P7 and T9
on, the flow's final rows scale the extracted capacitance as sign-off does,
and the sign-off rows of P7 and T9 to T12 come from ``signoff run --only
slack,electrical``. T8 and T11 were stopped at global routing. S1 is the
run of ``make signoff`` from a clean checkout that rebuilt P7 and T12 and
signed both off. Its release rows are ``signoff run --release`` on the same
layouts (Capture buffer: release 1.0). P8 to P11 and T13 to T16 add the capture mode (Capture
buffer: runs P8 to P11 and T13 to T16), and their sign-off rows come from
``signoff run --only timing`` in all four modes. The overflow of T13 is the
54 gcell edges with more wires than free tracks; its detailed routing was
stopped. T16 is T15 with the hold ECO of the routed top. S2 is the run of
``make signoff`` from a clean checkout that rebuilt P11 and T16 byte for
byte and signed both off in all four modes, and its release rows are
``signoff run --release`` on the same layouts (Capture buffer: release 1.1).
E0 to E3 are the clock-mux ECO of release 1.2 on T16 (Capture buffer: runs
E0 to E3, the clock-mux ECO). E0 stopped when the legalizer could not place
the new cells, so it has no timing. Their sign-off rows come from ``signoff run
--only slack,electrical,clocks`` on ``capbuf_eco``, and E3's final row from
the flow's own report on the ECO's database. S3 and S4 are runs of ``make
signoff`` from a clean checkout that rebuilt P11, T16 and E3 byte for byte
and signed off all three configurations in the four modes. S3 failed three
checks of ``capbuf_eco`` because the patched top's netlist was not yet built
when its sign-off began, and S4, after that was mended, passed. S4's
release rows are ``signoff run --release`` on the same layouts (Capture
buffer: release 1.2). P12 to P15 and T17 to T21 are the first layouts of
release 2.0, the memory self-test (Capture buffer: runs P12 to P15 and T17
to T21, memory self-test); their sign-off rows come from ``signoff run
--only slack,electrical,clocks``. T20 and T21 were stopped in detailed
routing and have no row. From T22 on, the overflow of a global-route row
counts the gcell edges with more wires than free tracks, which is no longer
0 (Capture buffer: runs P16, P17 and T22 to T27). S5 and S6 are the deciding
runs of release 2.0 (Capture buffer: release 2.0); S6 was stopped in the
top's detailed routing, and its "route, stop" row gives the violations
left. P19 and T32 to T34 are trials recorded there; T32's global routing
failed, and T33 and T34 were stopped after their first passes of detailed
routing. T40 to T44 are the trials on S6's partition that led to run S7
(Capture buffer: release 2.0). T42's global routing failed. S7 and S8 are
the deciding runs of release 2.0 on the same layouts; S8 signed off both
levels. T45 and T46 are S7's routed top with a delay cell (T45) or a
sg13g2_buf_2 (T46) routed in ahead of each partition clock pin, an attempt
on the core skew across both levels that was not kept; their rows are the
flow's final report. S9 and S10 are the deciding runs of release 2.1 (Capture
buffer: release 2.1). S9 signed off both levels and missed flat setup on the
time bus into ``u_port3``; T47 is S9's top with the routed ECO that mended it,
and S10 rebuilt S9's partition and T47's top byte for byte and signed both
off. S11 and S12 are the deciding runs of release 2.2 (Capture buffer:
release 2.2). Both signed off both levels; S11 failed the capture-cycle
simulation of the top, and S12, after the mend, missed only the core skew
across both levels. S12R is the sign-off command run again on S12's layouts
with the bench of commit a1d9603, which moves one test out of the workload
run; it signed off both levels and gives the release's sign-off figures.
T48 to T60 are trials of the top's clock tree on S12's placement and
partition views (Capture buffer: core clock skew across both levels); T59
is not listed, because it rebuilt the partition by mistake. Their sign-off
rows, marked with an asterisk, come from ``signoff run --only
slack,electrical,clocks``. S13 is the run of ``make signoff`` from a clean
checkout with T58's settings, which rebuilt S12's partition and T58's top
byte for byte; its release rows are ``signoff run --release`` on the same
layouts.

2 RTL freeze
============

The RTL is frozen at the commit that adds this section. The partition's
synthesized cells, without the buffers that the floorplan removes, cover
362,985 um2, and with its two SRAMs 664,285 um2 (check-utilization on the
12-rule synthesis). At 52% utilization and an aspect of two, that gives a
core of 798.72 x 1,598.94 um and a die of 808.32 x 1,606.50 um
(1.299 mm2). The top's outline follows from four such partitions with
channels of 38.4 um, a logic band and two bank rows facing one bank
channel: 3,408.96 x 2,324.70 um (7.925 mm2). Later RTL changes need a reason
from a report, a review or a failing test, and are recorded here.

Release 2.1 changes the RTL of both levels, each change for a test that
failed before it (Capture buffer: release 2.1, section 1). The partition's
synthesized cells grow by 2,825 um2, and its utilization from 52.28% to
52.40%, within the outline's tolerance, so the outline stays. Release 2.2
changes the RTL of both levels again for tests that failed before the
changes (Capture buffer: release 2.2, section 1), and the partition stands
at 52.38%.

The following changes were made after the freeze.

=====================================  ============================================  ==========================
Change                                 Reason                                        Checked by
=====================================  ============================================  ==========================
The merge builds its stamp             The top's sign-off setup miss on the merge    bench, mutants, coverage
differences with a parallel-prefix     (T3, -0.251 ns), and a 22-stage borrow        and equivalence of the
borrow (``capbuf_merge.sv``)           chain in the routed pick path                 sign-off runs of T5 to T7
A receive strip of 18.90 um under      Receive pins without a buffer (T3) and flat   T5 to T7 sign-off,
the partitions; the top's die is       receive setup misses                          check-floorplan
3,408.96 x 2,343.60 um (7.989 mm2)
The clock mux enables are cleared at   A core reset in a high phase of the selected  mode-switch simulation
the falling edge of their reference    reference ended that phase at once and sent   with core resets in both
after a core reset, not at once        a runt to every core register, SRAM and       phases of each reference,
(``capbuf_clock_mux.sv``)              ``m_axis_aclk`` (review case F1)              sign-off of the next run
Release 1.2: the clock mux passes      A select that returned inside a hand-over     proof of the mux,
ownership as a token, by ECO           raised both enables (review row H1); the      ``+test=select``, the
(``eco/clock_mux.patch``), with the    frozen RTL stays as it is                     random mode-switch run,
select synchronizers without reset                                                   ``capbuf_eco`` sign-off
=====================================  ============================================  ==========================

3 Records
=========

The runs that decided something are described in the following records.

===============================  ==========================================================
Record                           Decision
===============================  ==========================================================
``port_rules.rst``               P1 and P2: the number of rules and the partition outline
``top_place.rst``                T1: the top floorplan and the setup repair after placement
``port_route.rst``               P3 and P4: the partition's tree, routing and shift-mode hold
``top_route.rst``                T2 to T4: the top's tree, routing, forwarded clock and repairs
``top_close.rst``                T5 to T7: shift-mode balance, receive strip, merge compare
``flow_timing.rst``              P6 and T7: flow timing against sign-off, and the repair margins
``closure.rst``                  P7 and T8 to T12: pin window, scan-input hold, mux flops, and
                                 the deciding ``make signoff`` run
``release.rst``                  release 1.0: release bars, hand-off views and their checksums,
                                 and CI
``capture.rst``                  P8 to P11 and T13 to T16: the capture mode, the time bus in the
                                 test modes, the partition's pin order, the views with scan arcs
                                 and the hold ECO
``release_1_1.rst``              release 1.1: the deciding run S2, hand-off views and their
                                 checksums, and CI
``eco.rst``                      E0 to E3: the clock-mux ECO, its placement in the mux fence,
                                 the token crossings' hold, the extraction comparison and the
                                 cause of the core skew rise
``release_1_2.rst``              release 1.2: the deciding run S4, the failed run S3, hand-off
                                 views and their checksums, release bars, and CI
``mbist_trials.rst``             P12 to P15 and T17 to T21: the memory self-test's first
                                 layouts, the LEF's via resistance and the top's routing
``mbist_routing.rst``            P16, P17 and T22 to T27: own checks on T18 and their fixes,
                                 the partition's routed repair and the TopMetal1 tracks
``release_2_0.rst``              release 2.0: the deciding runs S5 to S8, the trials T40 to T44,
                                 the core skew across both levels, hand-off and CI
``release_2_1.rst``              release 2.1: the deciding runs S9 and S10, the time bus ECO of
                                 trial T47, the self-test workload and CI
``release_2_2.rst``              release 2.2: the deciding runs S11, S12 and S12R, the FIFO
                                 select, the self-test workload, hand-off
                                 views and their checksums, and CI
``core_skew.rst``                T48 to T60 and S13: the top's clock tree cells and trunk
                                 layers, the balance check at global routing, the deciding
                                 run S13, hand-off and CI
===============================  ==========================================================
