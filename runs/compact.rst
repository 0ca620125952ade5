=========================================
Release 1.5: layout and sign-off runs
=========================================

1 Release
=========

Release 1.5 is release 1.4 with a conflict queue of three entries, in the
outline that the specification's rule gives to its own synthesis (the
specification, section 22). ``make compact-sources`` applies
``compact/rtl.patch`` after release 1.4's patches, ``make compact-synth``
synthesizes the copy at the grade's period and aim, and ``make
compact-finish`` lays it out in ``build/compact`` with release 1.4's hooks.
The floorplan script sizes the outline from the netlist (no ``--die``), the
spare step scales the plan's 36 clusters on release 1.1's die to 31 on this
one, and ``compact/config.mk`` adds only the release's memory clock
thresholds (``compact/clock_fixes.txt``) and the memory buffers offered at
the tap step. Every layout run used 6 threads and took about eight minutes
from the netlist to GDS. The release's layout is C3.

The synthesis at depth 3 gave 24,769 cells, 4,511 of them registers, and
5,633.0 um2 with the register files at their Liberty area, with 1 ps of
slack on its own estimate at 1,000 ps (``FLOW-040``). The floorplan script
read 3,432 um2 of cells by their LEF sizes and gave a core of 146.394 x
73.44 um and a die of 150.714 x 77.76 um, 11,719.5 um2, 14.3% below
release 1.1's 13,669.6 um2. Four pairs of memories no longer fit the core
with their channels once moved onto M5 tracks, so the script placed lane 0's
and bank 3's memories against the core's edges and three pairs between
them, as the plan gives.


2 Runs
======

The runs are listed below. Setup is the flow's worst slack at SS on the
stage budget's group and hold its worst at FF, both from the flow's final
report on its own extraction.

=====  ==================================================  ==========  ==========
Run    Change                                              Setup (ps)  Hold (ps)
=====  ==================================================  ==========  ==========
C1     Release 1.5's netlist in its own outline, release   +13.5       +9.3
       1.4's memory thresholds
C2     SLVT memory buffers offered at the tap step         +31.9       +2.9
C3     C2 with the thresholds chosen on C2                 +31.9       +7.1
=====  ==================================================  ==========  ==========

C1 was started before the plan was committed, as the first run of the
floorplan script on the depth-3 netlist, and it showed that the pairs no
longer fit. It routed with 0 violations and an overflow of 2 tracks at the
end of global routing, as release 1.4 did. Its threshold search found no
pair of gate and buffer thresholds that put ``lanes[3]``'s pins inside the
registers' window at both corners. The nearest pair (SLVT gates, RVT
buffer) gave 221.0 ps at SS, inside 219.8 to 233.6 ps, and 114.7 ps at FF,
1.4 ps before the window's 116.1 ps, a share of 1.23.

The cause is the smaller tree. On 11,720 um2 the tree has one level of
buffers below its root net, so every memory's gates hang on the root net
(``clknet_0_clk``) and only the buffer between them sets the arrival. The
registers' window at SS is 13.8 ps wide against 22.8 ps on P12, while one
threshold step of the buffer moves a memory by about 15 ps at SS, so the
buffer itself had to change. C2 offers the tap step the SLVT twins of the
tree's three buffers beside the LVT ones (``MEMORY_TAP_BUFFERS``), so that
its estimate can choose another buffer. A trial in the timer on C1's routed
database (not a layout run), made while C2 ran, swapped ``lanes[3]``'s
buffer through eight sizes and three thresholds with each gate threshold,
and a ``BUFx8`` in place of the ``BUFx4f`` put it at a share of 0.45. C2's
tap step took ``BUFx8`` SLVT for ``lanes[3]`` and ``BUFx4f`` SLVT, one for
each gate, for ``lanes[0]`` and ``lanes[1]``, and the search on C2 found a
pair for every memory, the worst at a share of 0.88 (``lanes[2]``). C2 was
first started and stopped by hand in its tree step, and then run again
from the floorplan.

C2's hold of +2.9 ps is at ``lanes[3]``'s write address, with release 1.4's
thresholds still on its memory clock (LVT gate, RVT buffer, late by about
8 ps). C3 applies the pairs chosen on C2 at the finishing step. Its routed
database up to that step is byte for byte C2's (``5_2_route.odb``), and its
hold is +7.1 ps.


Congestion and placement
------------------------

The three runs share one placement: their placed databases
(``3_place.odb``) are byte for byte equal, since the runs differ only from
the tree step on. Its picture was read at the end of placement (``make
compact-placed-def`` and ``make unit-image`` on the placed DEF), and the
units sit as in the plan. The lanes fill the west half in lane order,
and lane 3's cells also take the channel between the lanes' pair and the
middle pair. The banks fill the east half, with part of bank 0 in the
channel east of the middle pair. The crossbar's registers sit below the
middle pair, where its wires cross, the loader at the south middle, the
read-out in the south-east, and the ring node in the channel west of bank
3's memory under its pins. Global routing on C3 gives the figures below,
beside P12's.

==========================================  ==============  ==============
Item                                        P12             C3
==========================================  ==============  ==============
Overflow of the first routes, tracks        1,303           662
Overflow after the extra iterations         2               2
Usage of all routing tracks                 21.7%           16.7%
Tightest area, share of what routing fills  110%            86%
Detailed routing violations                 0               0
==========================================  ==============  ==============

The tightest area on C3 is 44.5 to 46.7 um by 53.6 to 55.9 um, at the pin
edge of ``lanes[2]``'s memory, where its address and data pins meet the
channel. C1 gave 783 tracks of first overflow and the same final figures.
The smaller core is less crowded than P12's because the queues' cells went
with the area.


3 Area
======

The area of C3 against P12 is split below by class, from
``scripts/area_split.py`` on each routed DEF, in cells and um2.

==================================  ================  ================
Class                               P12               C3
==================================  ================  ================
Register files                      8, 2,247.2        8, 2,247.2
Flops                               5,831, 2,126.8    4,511, 1,645.1
Logic                               27,450, 2,922.8   20,205, 2,099.6
Hold buffers                        1,938, 165.6      1,829, 153.3
Other repair and port buffers       2,543, 193.7      1,432, 121.1
Clock tree buffers                  312, 60.5         153, 34.0
Clock gates                         24, 6.5           24, 6.5
Spare cells                         576, 64.6         496, 55.6
Revision ties                       64, 2.8           64, 2.8
Fill                                19,018, 396.1     13,917, 289.0
Taps                                2,131, 62.1       1,680, 49.0
Decap                               21,434, 3,981.2   18,065, 3,656.5
Placed in all                       81,329, 12,229.9  62,384, 10,359.6
Die                                 13,669.6          11,719.5
==================================  ================  ================

By unit, in um2 of placed area with each lane's and bank's register file
in its row, the table below gives the same two layouts.

==================================  ==========  ==========
Unit                                P12         C3
==================================  ==========  ==========
Conflict queues, four banks         1,825.6     574.6
Banks, rest                         2,260.9     2,139.0
Lanes, four                         2,787.1     2,772.6
Crossbar registers                  33.5        27.5
Beat entry                          332.0       343.1
Read-out                            203.3       199.3
Ring                                114.4       114.8
x-window loader                     58.5        61.7
Fill, taps, decap, spares, tree     4,614.7     4,127.0
==================================  ==========  ==========

The queues fell by 1,251 um2 and the banks' issue select by 122 um2, as the
synthesis gave. Repair's resizing is again near zero: of the 24,155 cells
that keep their synthesized names, the flops grow by 329.2 um2 with the
swap to scan flops and the other cells shrink by 3.9 um2. The tree has 153
buffers against P12's 312.

The plan's estimates against the measured figures are given below.

==========================================  ============  ==============
Item                                        Estimate      Measured
==========================================  ============  ==============
Placed cells (sign-off's count)             29,900        28,714
Die area                                    11,719.5 um2  11,719.5 um2
Utilization after placement                 about 60%     59.7%
Power on the workload at TT                 54.7 mW       52.74 mW
Setup slack at SS                           +35 to +45    +99.2 ps
Hold slack at FF                            +5 to +10     +6.4 ps
Static drop, VDD and VSS                    under 2.1%    1.38%, 1.44%
==========================================  ============  ==============

The cell count came in 1,186 below the estimate, mostly as fewer repair
buffers (1,432 against 2,543) and a tree of half the size. Setup came in
above the estimate, because the shorter wires left every class more slack
than P12's (section 6), and in the flow's triage the least setup slack
moved to the port inputs.


4 Memory clocks
===============

The pairs of gate and buffer thresholds chosen on C2 and applied on C3 are
given below with the worse corner's share of the way from the window's
mean to its edge.

================================  ==========  ==========  ==========
Register file                     Gates       Buffers     Share
================================  ==========  ==========  ==========
``banks[0]``                      SLVT        RVT         0.55
``banks[1]``                      SLVT        RVT         0.48
``banks[2]``                      SLVT        RVT         0.29
``banks[3]``                      SLVT        RVT         0.24
``lanes[0]``                      SLVT        RVT         0.34
``lanes[1]``                      SLVT        RVT         0.77
``lanes[2]``                      LVT         RVT         0.88
``lanes[3]``                      SLVT        RVT         0.41
================================  ==========  ==========  ==========

On C3 the memory clock check gives the arrivals below in ps, on the flow's
extraction. The registers' window is 219.0 to 233.7 ps at SS and 114.4 to
130.7 ps at FF.

================================  ==============  ==============
Register file                     SS, rclk/wclk   FF, rclk/wclk
================================  ==============  ==============
``banks[0]``                      226.7 / 226.6   118.4 / 118.3
``banks[1]``                      226.4 / 226.0   119.3 / 118.9
``banks[2]``                      228.0 / 227.4   121.0 / 120.4
``banks[3]``                      228.3 / 227.7   121.3 / 120.8
``lanes[0]``                      228.9 / 227.5   120.9 / 120.2
``lanes[1]``                      221.1 / 220.9   116.5 / 116.4
``lanes[2]``                      227.3 / 226.3   116.2 / 115.4
``lanes[3]``                      229.2 / 228.7   119.8 / 119.5
================================  ==============  ==============

Every pin is inside at both corners. ``lanes[2]`` is the nearest to an
edge, 1.0 ps after the earliest register at FF. The worst hold at the
macro inputs is +7.1 ps at FF (``lanes[3]``'s write address).


5 Spares, ties and scan
=======================

The floorplan check on C3 reads as follows.

.. code-block:: text

   outline rule: 24769 cells of 5679 um2 in synthesis need 10715 um2 of core, core 10751 um2 (+0.34%)
   spares: 31 clusters, largest register distance 15.5 um
   spare links: longest 7.5 um, lanes[0].lane.operand_x[18]$_DFF_P_ to spare_12_SDFHx1_13 (bar 38.9 um)
   revision ties: 32 pairs, farthest pair 1.81 um at bit 2 (bar 2.0 um), every used tie drives one load
   utilization 59.7%, chains [276, 276, 275, 275, 276, 275, 276, 275, 275, 276, 276, 276, 276, 275, 275, 276, 117]
   floorplan check passed

The spare step placed 31 clusters, 21 of them from the units' registers,
with every register within 15.5 um of a cluster on the routed layout
against the plan's 18 um. The 30 core spare flops were shared out with links
of at most 11.5 um at insertion. The core chains hold 275 or 276 flops and
the ring chain 117.


6 Stages and timing
===================

The stages' worst arrivals at SS are given below in ps, from the
stage-balance check.

=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Layout     M1          M2          M3          A1          A2          A3          Spread
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
P12        795.0       777.7       803.4       788.2       776.2       802.1       27.2
C3         778.7       752.3       767.5       779.3       774.6       778.9       27.0
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

C3 has 3.2% SLVT and 12.9% LVT cells against P12's 2.8% and 12.6%. The
worst slack of each path class on C3 is given below in ps, from ``make
compact-triage`` on the flow's extraction (setup at SS and hold at FF in
the functional mode), beside P12's.

=====================  ==========  ==========  ==========  ==========
Class                  P12 setup   P12 hold    C3 setup    C3 hold
=====================  ==========  ==========  ==========  ==========
Port inputs            +67.6       +13.3       +84.1       +14.5
Port outputs           +62.7       +39.3       +175.0      +44.4
Multiply M1            +134.1      +33.6       +145.7      +40.8
Multiply M2            +141.9      +24.2       +183.8      +22.0
Multiply M3            +129.5      +32.5       +158.7      +31.2
Add A1                 +141.0      +36.4       +155.0      +37.4
Add A2                 +149.0      +24.2       +159.7      +22.0
Add A3                 +134.1      +40.1       +153.3      +40.4
Other registers        +30.3       +15.0       +119.3      +15.5
Clock gate enables     +137.3      +83.5       +260.2      +88.0
Scan chains            +530.6      +13.4       +625.0      +11.3
Memory inputs          +50.1       +8.0        +135.7      +7.1
Memory outputs         +580.5      +185.3      +624.8      +170.2
Crossings              +759.3                  +782.0
Reset                  +956.2                  +995.4
=====================  ==========  ==========  ==========  ==========

The smaller die shortens the wires of every class, and the port inputs
now have the least setup slack. The least hold is again at the memory inputs.


7 Power
=======

Sign-off's power on the workload at TT (SO14, the bench's workload run at
1 ns on C3's netlist with its extraction) is 52.74 mW against the 70.0 mW
goal. The workload run takes 13,693.5 ns at depth 3 against 10,363.5 ns at
depth 8, 1.32 times as long. ``make compact-power-split`` splits the figure
by the classes of the specification, section 21.2, and the classes add up
to sign-off's figure within 0.000001 mW. They are given below in mW beside
release 1.4's SO13.

==================================================  ==========  ==========  ==========
Class                                               P12 (SO13)  C3 (SO14)   Plan
==================================================  ==========  ==========  ==========
Register files, read clock pins                     18.15       13.73
Register files, write clock pins                    9.97        7.54
Register files, clock pins together                 28.12       21.27       21.3
Register files, other pins and leakage              1.16        1.16        1.1
Register files, 2 mW estimate each                  16.00       16.00       16.0
Clock tree buffers                                  3.15        1.99
Memory clock buffers                                0.07        0.05
Clock gates                                         0.165       0.136
Tree, memory buffers and gates together             3.39        2.17        2.9
Flop clock pins                                     5.92        4.19        4.6
Flops, rest                                         2.97        2.35
Combinational logic                                 8.08        5.18
Flops, rest, and logic together                     11.05       7.53        8.3
Hold buffers (1,938 and 1,829)                      0.52        0.39
Spare cells                                         0.04        0.03
Hold buffers and spares together                    0.56        0.42        0.5
Total                                               66.19       52.74       54.7
==================================================  ==========  ==========  ==========

The register files' clock pins came within 0.03 mW of the plan, since their
accesses per cycle fall with the run's length. The flops, logic and tree
came 1.9 mW below it, because the plan scaled only the registers and the
activity, and the tree has half P12's buffers. Sign-off counts no internal
power on the register files' address, data and mask pins, which the same
activity gives 3.12 mW by the Liberty, so the release's power with that
part counted is 55.9 mW.


8 Leakage and drop
==================

The leakage at SS and FF on the flow's extraction (``make
compact-leakage``) is given below in mW, with the register files' 1.031 mW
of their typical view in each figure.

==========  ==========  ==========
Corner      P12         C3
==========  ==========  ==========
SS          1.180       1.152
FF          1.042       1.040
==========  ==========  ==========

The static drop is 1.38% on VDD (9.66 mV at ``lanes[0]``'s x memory, in
the north-west corner) and 1.44% on VSS (10.1 mV in the banks' rows),
against 1.55% and 2.05% on P12 and the 3% limit. The review's sheet model
had given about 1.5% on each rail with the worst VDD point at the same
memory.


9 Sign-off
==========

The whole sign-off run SO14 on C3, ``signoff run
signoff/spmv_engine_compact.toml --record``, gave SIGNOFF PASS with 30
checks passed and antenna, levels, faults and record not applicable (the
record was written).

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 179 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=11720 ... power_mw=52.74 period_ns=1 setup_slack_ns=0.099159 hold_slack_ns=0.006373 ... throughput_margin=0.302
   SIGNOFF PASS spmv_engine_compact: 30 passed; not applicable: antenna, levels, faults, record

Its main figures are setup +99.2 ps at SS, hold +6.4 ps at FF, shift
+777.8 ps at SS, clock skew 15.7 ps, port-register skew 8.0 ps, 28,714
placed cells, and release 1.1's pin order on both edges (frozen, 0
changes). The goals give a die of 11,720 um2 within 11,000 to 12,300 um2,
52.74 mW, latency 12 and a throughput margin of +0.302 (2.502 products a
cycle at depth 3 against 2.2). Mutants: 30 of 30 and 19 of 20 control, with
the known survivor in the drain. Coverage: 99.5% of lines and 99.6% of
branches. The equivalence check proves all 4,558 registers' next states
against the release's synthesis with ``scan_en`` at 0, and the RTL check
proves 4,135 of them and rests 423 of 14,929 compare points on 64 random
runs of 20,000 cycles, with no difference.

The own checks of ``make compact-checks`` passed on C3: the floorplan,
outline rule, spare, spare link and revision tie check, the reset X checks
on the RTL and netlist, scan shift through every chain, the SLVT share
(3.2%), the stage balance (27.0 ps), the clock report and the memory clock
check at SS and FF, and the reset release. ``make compact-views`` wrote and
checked the hand-off views (68 of 68) and found the abstract's 594 pins on
release 1.1's edges and in its order.

The release run R13 built release 1.5 again from a fresh clone of commit
94fee2e with the six other configurations. Its routed DEF was byte for
byte C3's, and its sign-off at the release bars gave SIGNOFF PASS with 31
checks passed and SO14's figures, its record check 19 of 19 against SO14's
row (the release record, section 12).


10 Not checked and weak points
==============================

* The memory thresholds were chosen on C2 and applied on C3, which repeats
  C2 exactly up to the finishing step at the pinned thread count. A change
  of any earlier input needs ``make compact-clock-search`` again.
* ``lanes[2]``'s memory clock is 1.0 ps after the earliest register at FF,
  the thinnest margin to the window of any release.
* The outline lies 40 um2 of cells below the rule's step to 280 rows (the
  specification, section 22.4).
* No chip router has read the new abstract, and the fabric's wires to the
  new pin positions are the chip's to draw.
* The hold slack at FF (+6.4 ps) is the least of the releases, at the
  memory inputs.
* The register files' power, drop and timing rest on their typical-only
  model and are estimates.
