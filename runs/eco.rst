.. ----------------------------------------------------------------------------
.. eco.rst  Runs E0 to E3 of the clock-mux ECO
.. ----------------------------------------------------------------------------

=====================================================
Capture buffer: runs E0 to E3, the clock-mux ECO
=====================================================

1 Change
========

Release 1.2 replaces the cross-coupled enables of the core clock mux by the
token mux of Capture buffer: specification, section 2.2, as a functional ECO
on the routed top of release 1.1 (layout T16). The frozen RTL, bench and
scripts are unchanged, so ``make`` still rebuilds P11 and T16. The RTL and
bench changes are the patch ``eco/clock_mux.patch``, which make applies to a
copy in ``build/capbuf_eco/src``. The ECO script ``eco/clock_mux.tcl`` runs
on T16's routed and filled database, and ``signoff/capbuf_eco.toml`` signs
off the result with a ``[frozen]`` table on T16's DEF. The partition is not
touched.

The script takes the gate netlist of the patched ``capbuf_clock_mux`` from
synthesis with the same libraries and cell restrictions as the top, and
keeps the test muxes, the two gates, the join, the reset synchronizers and
the two enable flops of the layout as they are. Every other cell of that
netlist is built in the layout, registers under their RTL names and gates as
``u_clock_mux.eco_NNN``. The nets between them map onto the layout by the
kept cells' pins, and ``core_clk_sel`` onto the buffered select that the old
logic read. The enable flops take their new D inputs, the two old first
stages go, and the cells that only they used are swept. Each side's five new
flops take the old first stage's place in scan chain 19, and their two clock
inverters hang on the reference test-mux outputs ahead of the tree's
balancing buffers.

2 Targets from the patch
========================

The patch gives ten new flops (two synchronizers of two flops, one token
flop on each side), twelve gates, two clock inverters and a tie cell that the
layout already has, 24 cells in all. The hold repair of the test modes was
bounded at four delay cells, one at each token and select synchronizer input,
which makes 28. Removed are the two old first stages (``fast_meta``,
``slow_meta``) and the cells that only they read. That count was first
taken as 12 from T16's netlist, the two flops, their D gates, the two
test-mode reset muxes, one inverter of ``fast_enable``, two hold delay cells
on the old cones and two clock-tree inverters that clocked only the old
flops. No start cell may move. The goals on ``nets_rerouted`` could not be
derived from the patch: the router moves neighbours of the touched nets, and
the bound of 150 was set from run E2's 147, after the first runs.

==================  =====  =====================================================================
Figure              Bound  Derivation
==================  =====  =====================================================================
``cells_added``     28     24 cells of the patched mux and at most 4 hold delay cells
``cells_removed``   12     2 old first stages and 10 cells that only they used in T16
``cells_moved``     0      every start cell is locked while the new cells are placed
``nets_rerouted``   150    run E2: 41 nets of the ECO's own and the router's neighbours, 147
==================  =====  =====================================================================

3 Runs
======

Each run below took well under a minute for the ECO itself, at 4 threads.

E0, legalizer. The first runs placed the new cells at the old first stages
and legalized them with ``detailed_placement``, every other cell locked.
It left 15 and then 8 of the new cells unplaced (DPL-0036, with 706 and then
508 um2 of cells finding no place in the free pieces of rows), even with the
fill taken out 60 um round the mux.
The mux has an exclusive fence (90 x 125 um) of its own, and cells outside
its group may not enter it, so the legalizer looked for room in the dense
band around the fence. The new cells now join the fence's group and are
placed by the script into free pieces of the fence's rows, nearest to their
side's old first stage, after the fill inside the fence is taken out.

E1, first routed ECO. 24 cells were added, 14 removed and 37 nets routed
again with no violation, and chain 19 grew from 99 to 107 flops. Sign-off
with its own extraction (``signoff run --only slack,electrical,clocks``)
failed twice:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk_sel
   fail hold/shift/fast_1p32V_m40C: -0.043311 ns (at least 0), u_clock_mux.fast_token$_DFFE_NP0P_/Q
        to u_clock_mux.u_slow_token_sync.meta$_DFF_NP0_/D; 2 of 6126 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -0.043304 ns (at least 0), ...

The select was taken at the port itself, because the search for the net
that the old logic read stopped at the first net whose load lay in the old
cones, and the port's two inverters were in them. The sweep then removed
those inverters. The search now looks for a gate of the old cones, and the
ECO keeps the input chain. The hold miss is the token crossing, which in the
test modes is a path of one clock (``scan_clk`` on both references), between
two flops a few microns apart. A hold stage was added: the script reads the
hold slack of every data pin of the new flops and the enables on the global
routes, and puts a delay cell ahead of each below 0.150 ns.

E2. Two delay cells went in (the layout read -0.042 and -0.015 ns on the two
token synchronizers' first stages before them, and at least +0.191 ns on
every new endpoint after). Sign-off passed slack, electrical and clocks, and
the frozen check passed with the removed cells listed:

.. code-block:: text

   PASS  electrical   37 of 37 items passed
   PASS  slack        99 of 99 items passed
   PASS  clocks       26 of 26 items passed
   figures: period_ns=8.695 setup_slack_ns=0.19431 hold_slack_ns=0.023836
   PASS  frozen       6 of 6 items passed
   figures: cells_added=26 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=147

E3. The ten-switch mode-switch simulation on E2's netlist started the core
clock from ``ref_fast`` for about two cycles after every reset with
``ref_slow`` selected (review row H7). The select synchronizers were reset
with the core, so the fast side, which owns after a reset, saw itself wanted
until they had taken the select. They now have no reset and carry the select
through the reset. The ECO gave the same counts (26 cells added, 12 removed,
42 nets of its own, 112 nets rerouted in all), and every project check
passed on the layout. A whole sign-off run on E3 in the working tree passed
every check but LVS, whose evidence for the partition came from a sign-off
folder of an older layout. Run S4 (Capture buffer: release 1.2) built E3
again byte for byte from a clean checkout and signed it off.

========  ==============  ==============  ==========  ==========  ============  ========
Run       Cells added     Cells removed   Own nets    Hold cells  Setup (ns)    Hold (ns)
========  ==============  ==============  ==========  ==========  ============  ========
T16       n/a             n/a             n/a         n/a         +0.197        +0.024
E1        24              14              37          0           +0.192        -0.043
E2        26              12              41          2           +0.194        +0.024
E3        26              12              42          2           +0.190        +0.024
========  ==============  ==============  ==========  ==========  ============  ========

The picture shows the mux's fence in E3, without wires: the kept cells and
the new flops, gates and delay cells fill the left part of the fence, and
fill the rest.

.. image:: ../doc/images/capbuf_eco_mux.png
   :width: 50%

4 Clock trees before and after
==============================

The new flops load both reference test-mux outputs through their own clock
inverters. The reference tree (the mux's own flops) grew from 8 to 16 sinks,
and its latest sink is now a token synchronizer. The core root, its duty-cycle
distortion and the core insertion stayed within 0.012 ns. The figures come
from ``check-clocks`` on T16 (run S2's layout) and on E3.

=============================================  ============  ============  ============  ============
Figure                                         T16, slow     E3, slow      T16, fast     E3, fast
=============================================  ============  ============  ============  ============
reference insertion, latest of the mux flops   0.741 ns      0.876 ns      0.344 ns      0.403 ns
reference skew                                 0.162 ns      0.299 ns      0.068 ns      0.129 ns
core insertion from ``ref_fast`` (gbe)         3.240 ns      3.228 ns      1.440 ns      1.435 ns
core insertion from ``ref_slow`` (fe)          3.328 ns      3.318 ns      1.476 ns      1.471 ns
core skew across both levels                   0.617 ns      0.617 ns      n/a           n/a
core root duty-cycle distortion, gbe           +0.159 ns     +0.158 ns     +0.066 ns     +0.066 ns
core root duty-cycle distortion, fe            +0.117 ns     +0.116 ns     +0.051 ns     +0.051 ns
=============================================  ============  ============  ============  ============

5 Extraction of the ECO's nets
==============================

The layout flow's extraction and sign-off's were compared on the ECO's 57
nets (every net of a ``u_clock_mux`` cell, both reference test-mux outputs
and the core root) with ``scripts/compare_extraction.py`` on E3's DEF. The
layout's SPEF is the kit's one nominal model, which the flow scales by 1.12
in capacitance for the slow corner, and sign-off's slow SPEF is the same
model written with that factor. Resistance and capacitance are given per
net, since neither SPEF ties them to a layer. Length and vias per layer come
from the DEF. A few lines of the output:

.. code-block:: text

   net                          M2     M3     M4      M5    TM1  vias  R layout  R signoff ratio  C layout C signoff ratio
   _01305_                    31.1   21.8   29.0    10.8    0.0    28      95.6     604.5  6.32     16.19     15.08  0.93
   _01306_                    22.1   21.4   43.2    18.7    0.0    29     103.5     629.6  6.08     17.92     17.11  0.95
   core_clk_root               0.4   19.0    1.7    41.5    0.0     8      43.4     188.1  4.33      9.96      9.75  0.98
   clknet_leaf_0_ref_slow_clk  0.0    0.7   10.9  1014.5  366.4    24     477.3     720.1  1.51    212.18    189.24  0.89
   u_clock_mux.fast_token     34.6   23.0    0.8     0.0    0.0    13      51.3     287.0  5.59     14.41     13.68  0.95
   net5618                    23.2  339.9   30.7   361.1    0.0    49     428.2    1317.8  3.08    198.60    196.85  0.99
   all 57 nets              1014.1 1467.0  709.6  3402.2  608.1   684    4210.7   16313.8  3.87   1472.41   1405.60  0.95
   vias by cut layer: Via1 201, Via2 217, Via3 133, Via4 111, TopVia1 22, TopVia2 0

Lengths are in um, resistance in ohm and capacitance in fF. The gap is in
the vias, on clock and signal nets alike. A fit of resistance against via
counts and length over all 22,000 nets of the top gives the same 0.44 ohm/um
on Metal2 to Metal5 in both extractions, and 2.0 ohm a cut on Via1 to Via4
in the layout's against 20 ohm in sign-off's (0.3 against 4.2 on TopVia1).
The layout's via values are the platform's own RC settings, a tenth of the
technology LEF's, which sign-off reads. Over the whole top, sign-off's
resistance is 3.1 times the layout's (4.3 times on the 995 clock nets), and
its capacitance 0.98 times. The net of release 1.1's review (734 against
1,787 ohm on ``clknet_3_3__f_m_axis_aclk``) has 53 cuts on Via1 to Via4 and
24 on TopVia1, which make 1,040 of its 1,053 ohm of difference. The base
flow keeps its extraction until the next full rebuild of both levels, so
hold near the root of any tree stays a sign-off finding first, as it was
for the ECO's token crossings. The script fails on a net missing from the
DEF or either SPEF and on an unparsed SPEF section, and it was seen to fail
on a SPEF with an ``*INDUC`` section.

6 Core skew across both levels
==============================

The core skew across both levels rose from 0.449 ns (S1, release 1.0) to
0.617 ns (S2, release 1.1), and the ECO leaves it at 0.617 ns. The worst pair
is the earliest SRAM clock of a partition against the latest register of the
top, and it splits as below (gbe, slow corner, middle of the early and late
arrival).

=========================================================  ===================  ===================
Part                                                       S1, ``u_port0``      S2, ``u_port2``
=========================================================  ===================  ===================
core root at the mux output                                1.072 ns             1.044 ns
top's arrival at the partition's ``core_clk`` pin          1.499 ns             1.565 ns
partition's pin to its earliest sink (``B_CLK``)           1.145 ns             0.904 ns
top's latest sink                                          3.093 ns             3.086 ns
skew                                                       0.449 ns             0.617 ns
=========================================================  ===================  ===================

The partition's own core tree got 0.24 ns shorter when it was placed again
with its new north pin order (P10 and P11), which moved its ``core_clk`` pin
from x = 377.8 um to 199.2 um: its tree depth fell from 9 to 11 stages to 6
to 8, and its timing view's clock-tree path from 1.117 to 0.862 ns at the
shortest. The top built on those views delays the partition pins by only
0.07 ns more at the worst pair and at most 0.2 ns at any partition, while its own latest sinks, behind the deepest clock
gates, stayed at 3.09 ns within the tree builder's skew bound. The same
rebuild changed the partition's constraints too, so the pin move is not
shown to be the sole cause. The scan delay cells that release 1.1 added at
the partition pins act only on ``scan_clk``.
