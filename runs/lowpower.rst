=========================================
Release 1.4: layout and sign-off runs
=========================================

1 Release
=========

Release 1.4 is metal revision 1's function in RTL with each register file's
read clock and write clock gated by its own access (the specification,
section 21). ``make lowpower-sources`` applies ``lowpower/rtl.patch`` after
release 1.1's and the metal revision's patches, ``make lowpower-synth``
synthesizes the copy at the grade's period and aim, and ``make
lowpower-finish`` lays it out in ``build/lowpower`` with the 1.3 base's
settings and spare step and the release's own hooks:

===============================  ==================================================
Step                             Hook
===============================  ==================================================
After the floorplan              ``lowpower/floorplan.tcl``: scan flops, then the 64
                                 revision ties and their nets kept dont_touch
After global placement           ``lowpower/place.tcl``: the spare step
                                 (``lowpower/insert.tcl``), then each unused tie
                                 placed against its bit's tie
Before and after the tree        ``lowpower/cts_prepare.tcl`` and
                                 ``lowpower/cts_finish.tcl``: memory gates to their
                                 SLVT twins and off the tree, then hung on a tap
Before the final report          ``lowpower/clock_fix.tcl``: thresholds of the
                                 memory gates and buffers from
                                 ``lowpower/clock_fixes.txt``, and the trace of every
                                 memory gate's clock to ``clk``
===============================  ==================================================

The layout constraints are ``constraints/flow_lowpower.sdc``, the grade's
with a budget on the multiply and add stages (run P8). Every layout run used
6 threads and took about twelve minutes from the netlist to GDS. The
release's layout is P12.


2 Runs
======

The runs are listed below. Setup is at SS in the functional mode and hold
at FF, from the flow's final report on its own extraction, and the memory
clock arrivals are those of the memory clock check or, before routing, the
tree step's estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 9 38

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Why and result
   * - P1
     - Memory gates taken off before the tree and hung after it, on the
       input net of a leaf or the net one level above
     - 
     - 
     - The tree step stopped: the gate list of each memory was built with a
       one-level dictionary append and lost its gates. Its estimate put the
       memory pins at 305 to 330 ps against the registers' 230 to 240 ps,
       since the gate's own delay comes on top of the buffer's.
   * - P2
     - Gate list fixed; taps up to three levels above the leaf
     - 
     - 
     - Taken to global routing. The estimate still put the memory pins at
       252 to 282 ps, with the taps near the root.
   * - P3
     - Routed; spare flops linked by the new rule (section 4)
     - +23.8
     - +11.3
     - Sign-off's power alone: 65.98 mW, drop passed. Memory pins at 246 to
       264 ps against the window's 236 to 251 ps at SS, 8 pins late. The
       spare links were at most 4.2 um, but cluster 35's flop held 21% of
       its registers' clock.
   * - P4
     - Memory gates take their LVT twins before the tap is chosen; a
       cluster whose clock holds under 35% of its registers moves towards
       them
     - +20.1
     - +7.5
     - Memory pins at 221 to 231 ps against 230 to 251 ps, 14 pins early.
       The RVT gate is 2.2 times slower at SS than at FF against the
       tree's 1.7, so no tap suits both corners. The floorplan check
       passed.
   * - P5
     - Memory gates take their SLVT twins before the tap is chosen
     - +31.4
     - +6.9
     - ``make lowpower-clock-search`` read every pair of gate and buffer
       thresholds at SS and FF on the routed layout.
   * - P6
     - P5 with the thresholds chosen from it
     - +31.4
     - +7.0
     - One pin 0.8 ps before the window at SS: the choice measured the
       distance from the window's mean against its half width, but the
       mean lies near the window's early edge. The choice now measures it
       against the edge on that side.
   * - P7
     - P5 with the corrected choice
     - +31.4
     - +7.0
     - Memory clocks inside the window at SS and FF, floorplan check
       passed, but the stage spread was 156.7 ps against 120 ps: the first
       multiply stage 899.6 ps, the third add stage 742.9 ps.
   * - P8
     - Stage budget of 84% of the period in the layout constraints
     - +50.5
     - +12.3
     - Stage spread 43.4 ps. The tree came out otherwise, so four memory
       pins fell outside the window with P5's thresholds; the search was
       made again on P8.
   * - P9
     - P8 with its own thresholds
     - +50.5
     - +12.3
     - Differs from P8 in the thresholds of eight memory gates and buffers
       alone. Every own check passed, and SO12 gave SIGNOFF PASS with
       66.16 mW. The first release run (R10) then laid out P10, not P9: on
       the change of constraints the flow had cleared the saved stages but
       kept the stock flow's first database and its constraints, so on P8
       and P9 the stage budget took effect only from the clock tree on. The
       flow now clears those too.
   * - P10
     - P9's inputs from a clean start, the budget from the floorplan on
     - +26.0
     - +9.9
     - Byte for byte R10's layout. The floorplan check failed, with a
       register 18.7 um from its nearest spare cluster (18.4 um at
       insertion) against the plan's 18 um, and no pair of thresholds put
       ``lanes[2]`` inside the FF window (0.8 ps early at best), since its
       tap was chosen for the SS mean alone.
   * - P11
     - Taps chosen at both corners; cluster centres refined for the
       farthest register; a cluster's move kept within 16 um of its
       registers
     - +11.3
     - +12.9
     - Largest register distance 16.3 um at insertion and 16.1 um routed,
       floorplan check passed; the threshold search found a pair inside
       both windows for every register file. A first start stopped in the
       tree step on a variable that the stock flow's script scope hid.
   * - P12
     - P11 with its own thresholds
     - +11.3
     - +8.0
     - Differs from P11 in the thresholds of memory gates and buffers
       alone. Every own check passed. Signed off as SO13 (SIGNOFF PASS,
       66.19 mW).


3 Memory clocks
===============

Each register file's two gates are taken off the tree before it is built
and hung afterwards, through a buffer of their own, on the tap that lands
the gated clock nearest the registers' mean arrival. The gates sit beside
their macros (placement puts them there, since each drives one macro pin).
On P1 and P2 the RVT gate, 119 to 124 ps at SS into the macro's 25 fF pin,
made the memory pins late from any tap. With the LVT gate (P4) they came
early at SS but not at FF, because the gate slows 2.2 times from FF to SS
and the tree 1.7 times. With the SLVT gate the gate is a smaller share of
the path, but a tap chosen for the SS mean alone still left ``lanes[2]``
of P10 early at FF with every pair of thresholds. Since P11 the tap is
chosen at both corners, and the thresholds of the gates and buffers on the
routed layout set the last few ps.

``make lowpower-clock-search`` reads, on a routed layout, the arrival at
both pins of every register file for each of the nine pairs of gate and
buffer thresholds (LVT, RVT, SLVT), at SS and at FF, and
``lowpower/clock_choice.py`` picks for each register file the pair whose
worse corner lies nearest the window's mean, as a share of the way to the
window's edge on that side. The tree step chooses the tap in the same way
since P11, on its estimate at both corners. The pairs chosen on P11,
applied on P12, are given below with that share.

================================  ==========  ==========  ==========
Register file                     Gates       Buffers     Share
================================  ==========  ==========  ==========
``banks[0]``                      SLVT        SLVT        0.21
``banks[1]``                      SLVT        SLVT        0.36
``banks[2]``                      SLVT        SLVT        0.43
``banks[3]``                      LVT         RVT         0.43
``lanes[0]``                      SLVT        RVT         0.36
``lanes[1]``                      LVT         RVT         0.32
``lanes[2]``                      LVT         RVT         0.60
``lanes[3]``                      LVT         RVT         0.77
================================  ==========  ==========  ==========

On P12 the memory clock check gives the arrivals below in ps, on the flow's
extraction. The registers' window is 235.0 to 257.8 ps at SS (mean
244.1 ps) and 128.9 to 153.0 ps at FF (mean 138.0 ps).

================================  ==============  ==============
Register file                     SS, rclk/wclk   FF, rclk/wclk
================================  ==============  ==============
``banks[0]``                      245.5 / 245.0   141.1 / 140.6
``banks[1]``                      247.7 / 247.2   143.3 / 142.9
``banks[2]``                      248.7 / 248.1   144.3 / 143.8
``banks[3]``                      249.9 / 248.8   137.4 / 136.6
``lanes[0]``                      240.7 / 241.8   134.9 / 135.6
``lanes[1]``                      247.5 / 247.5   134.8 / 134.9
``lanes[2]``                      245.1 / 243.8   133.2 / 132.2
``lanes[3]``                      243.0 / 242.6   131.2 / 130.7
================================  ==============  ==============

A memory's read and write clocks come within 1.3 ps of each other. The
gates' enables have at least +137.3 ps of setup at SS and +83.5 ps of hold
at FF. The worst hold at the macro inputs is +8.0 ps at FF (``banks[3]``'s
address), on the flow's extraction, against +19.2 ps on G1. The step that
sets the thresholds also traces every memory gate's clock to ``clk``
through buffers alone and stops the flow otherwise (the design review,
row 46).


4 Spares and revision ties
==========================

The spare clusters follow the 1.3 base's plan with two changes to the step
(the specification, section 21.9), in ``lowpower/insert.tcl``. The core
spare flops are shared out among the chains together, with each link's
length taken as the farther of the flop's two new neighbours, so that the
chains stay within one flop of each other. On S2's placement this gives at
most 5.1 um where the base's step gave 98.0 um. A cluster whose clock
holds under 35% of its nearest registers moves towards them, at most 4 um,
as long as its registers stay within 16 um. Since P11 the cluster centres
are also refined for the farthest register (the specification, section
21.9): on P10's placement the base's rule had left a register 18.4 um from
its cluster at insertion and 18.7 um routed. On P12 the largest distance
was 16.3 um at insertion, and cluster 23 moved 2.7 um.

The floorplan check on P12 reads as follows.

.. code-block:: text

   spares: 36 clusters, largest register distance 16.1 um
   spare links: longest 3.8 um, readout.y_data[5]$_DFFE_PP_ to spare_8_SDFHx1_13 (bar 40.0 um)
   revision ties: 32 pairs, farthest pair 1.64 um at bit 14 (bar 2.0 um), every used tie drives one load
   utilization 62.2%, chains [358, 358, 358, 359, 358, 358, 358, 358, 359, 358, 358, 359, 359, 358, 358, 359, 118]
   floorplan check passed

The new bars fail where they should: S2's routed DEF fails the spare link
bar at 107.3 um (its 98.0 um link as the insertion measured it, after
detailed placement), and seven planted faults of the revision ties each
fail (a tie moved 10 um away, a second load, a bit's net removed, a pair
missing, a wrong value, a load on the unused tie, a buffer as the load).
The 64 ties stay dont_touch through repair, and 18 of the 32 used ties
drive two pins of one gate, which a metal change moves together.


5 Stages and timing
===================

P7 met every timing target but the stage balance. Repair had brought the
third multiply and add stages well below the others, and the spread was
156.7 ps against the 120 ps bar. ``constraints/flow_lowpower.sdc`` holds
every stage's register inputs to 84% of the period from the launching
clock pin, for the layout only. P8 came out with a spread of 43.4 ps with
the budget from the clock tree on, and P12 with 27.2 ps with it from the
floorplan on.
The stages' worst arrivals at SS are given below in ps, from the
stage-balance check.

=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Layout     M1          M2          M3          A1          A2          A3          Spread
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
S2         824.1       815.5       823.3       829.3       821.1       822.3       13.8
P7         899.6       843.3       756.9       889.5       885.4       742.9       156.7
P8, P9     763.8       751.8       727.3       770.7       750.8       749.6       43.4
P12        795.0       777.7       803.4       788.2       776.2       802.1       27.2
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The budget cost cells and threshold: P12 has 38,738 standard cells against
P7's 38,685 and S2's 37,722, with 2.8% SLVT and 12.6% LVT cells against
1.2% SLVT on P7 and 1.8% on S2.

The worst slack of each path class on P12 is given below in ps, from
``make lowpower-triage`` on the flow's extraction (setup at SS and hold at
FF in the functional mode).

=====================  ==========  ==========
Class                  Setup, SS   Hold, FF
=====================  ==========  ==========
Port inputs            +67.6       +13.3
Port outputs           +62.7       +39.3
Multiply M1            +134.1      +33.6
Multiply M2            +141.9      +24.2
Multiply M3            +129.5      +32.5
Add A1                 +141.0      +36.4
Add A2                 +149.0      +24.2
Add A3                 +134.1      +40.1
Other registers        +30.3       +15.0
Clock gate enables     +137.3      +83.5
Scan chains            +530.6      +13.4
Memory inputs          +50.1       +8.0
Memory outputs         +580.5      +185.3
Crossings              +759.3
Reset                  +956.2
=====================  ==========  ==========

The least setup slack is in the other registers' class and the least hold
at the memory inputs, both met with the constraints' own uncertainty.


6 Power
=======

Sign-off's power on the workload at TT (SO13, the bench's workload run at
1 ns on P12's netlist with its extraction) is 66.19 mW against the 70.0 mW
goal, from 81.00 mW on G1 and 81.44 mW on S2 (P9 gave 66.16 mW in SO12).
``make lowpower-power-split`` splits SO13's and the grade's SO8 figures by
the classes of the specification, section 21.2. The classes add up to
sign-off's figure within 0.000001 mW. They are given below in mW.

==================================================  ==========  ==========  ==========
Class                                               G1 (SO8)    P12 (SO13)  Change
==================================================  ==========  ==========  ==========
Register files, read clock pins                     21.52       18.15       -3.37
Register files, write clock pins                    21.52       9.97        -11.55
Register files, other pins and leakage              1.18        1.16        -0.01
Register files, 2 mW estimate each                  16.00       16.00
Clock tree buffers                                  3.04        3.15        +0.10
Memory clock buffers                                0.26        0.07        -0.19
Clock gates (8 in G1, 24 in P12)                    0.014       0.165       +0.15
Flop clock pins                                     5.91        5.92        +0.01
Flops, rest                                         3.00        2.97        -0.04
Combinational logic                                 8.00        8.08        +0.08
Hold buffers (2,126 and 1,938)                      0.54        0.52        -0.02
Spare cells                                                     0.04        +0.04
Total                                               81.00       66.19       -14.81
==================================================  ==========  ==========  ==========

Each lever's estimate from the plan against what was measured is given
below in mW. The register files' figures rest on their typical-only model,
as sign-off's do, and are estimates in the same sense.

==================================================  ==========  ==========
Item                                                Plan        Measured
==================================================  ==========  ==========
Memory clock gates, idle edges of 16 pins           -14.92      -14.92
Macro clock pins no longer switched when idle       -0.07       -0.19
The 16 gates                                        +0.03       +0.15
Every other class (the layout)                                  +0.16
Total from G1                                       -15.0       -14.81
==================================================  ==========  ==========

The clock pins' saving is the plan's exactly, because each port's clock
now toggles with its enable's duty: 1.62 to 1.67 edges a ns on the sum
memories, 1.74 for the x memories' reads and 0.20 for their writes,
against 2.0 before. The memory buffers now drive two gate pins each in
place of two 25 fF macro pins, and the gates carry that net's switching
instead, so the two rows move together (-0.04 mW net, as the plan gave).
The rest is the layout: the spare cells, a larger tree (304 buffers against
242) and the stage budget's sizes, less 188 hold buffers. The levers in
reserve were not needed.

Sign-off counts no internal power on the register files' address, data and
mask pins. The same activity gives them 3.66 mW by the Liberty's
0.013 pJ an edge, unchanged by the gates, so the release's power with that
part counted is 69.9 mW.


7 Leakage and drop
==================

The leakage at SS and FF on the flow's extraction (``make
lowpower-leakage``) is given below in mW, with the register files' 1.031 mW
of their typical view in each figure.

==========  ==========  ==========  ==========
Corner      G1          S2          P12
==========  ==========  ==========  ==========
SS          1.108       1.157       1.180
FF          1.036       1.040       1.042
==========  ==========  ==========  ==========

The logic's leakage at SS rose from 0.077 mW on G1 and 0.126 mW on S2 to
0.149 mW, from the 2.8% SLVT and 12.6% LVT cells of the stage budget,
against 1.8% and 8.1% on S2. It stays under 0.3% of the power.

The static drop at that power is 1.55% on VDD (10.8 mV at
``clkbuf_memory_1``, beside ``banks[1]``'s sum memory) and 2.05% on VSS
(14.4 mV at ``banks[3]``'s sum memory), against 1.98% and 2.33% on S2 and
the 3% limit, since the register files draw less.


8 Sign-off
==========

The whole sign-off run SO13 on P12, ``signoff run
signoff/spmv_engine_lowpower.toml --record``, gave SIGNOFF PASS with 30
checks passed and antenna, levels, faults and record not applicable (the
record was written). SO12 had given the same verdict on P9 with 66.16 mW.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=66.191 period_ns=1 setup_slack_ns=0.042087 hold_slack_ns=0.007785 ...
   SIGNOFF PASS spmv_engine_lowpower: 30 passed; not applicable: antenna, levels, faults, record

Its main figures are setup +42.1 ps at SS, hold +7.8 ps at FF, shift
+762.1 ps at SS, clock skew 23.2 ps, port-register skew 14.6 ps, 38,738
placed cells, and outline, pins and pin order equal to release 1.1's
(frozen). The bench passed 16 of 16 runs, with latency 12 and 3.356
products a cycle at depth 8; ``make lowpower-bench-depth3`` gave 2.502 at
depth 3. Mutants: 30 of 30 and 19 of 20 control, with the known survivor in
the drain. Coverage: 99.5% of lines and 99.6% of branches. The equivalence
check proves every register of the final netlist against the release's
synthesis with ``scan_en`` at 0, and the RTL check proves 5,548 of 5,882
registers' next states and rests 334 of 18,893 compare points on random
runs.

The own checks of ``make lowpower-checks`` passed on P12: the floorplan,
spare, spare link and revision tie check, the reset X checks on the RTL and
the netlist, scan shift at three seeds, the SLVT share (2.8%), the stage
balance (27.2 ps), the memory clocks at SS and FF and the reset release.
``make lowpower-views`` passed 68 of 68 view checks, and the abstract's
outline and 594 pins equal release 1.1's. The clock-gate bench, with the
memory gate and access monitors, ran in the coverage and mutant checks,
and the monitors were seen to fail on a read gate enabled always and on a
write gate fed from the read enable.


9 Not done and weaknesses
=========================

* No trial metal change of a ``REVISION`` bit was made. The floorplan check
  holds the ties to their pairs and loads.
* The memory clock thresholds are chosen on one routed layout and applied
  on the next, which repeats it exactly at the pinned thread count. A change
  of any earlier input needs the search again (P8 and P10).
* The tree step's estimate put most memories outside the window at one
  corner (shares up to 3.1 on P11); only the thresholds on the routed
  layout bring them inside, with shares up to 0.77.
* The memory monitors are bound by cell name, so netlist runs of the
  clock-gate bench count the gates of every threshold; that bench has not
  been run on the release's netlist.
* 18 of the 32 used revision ties drive two pins of one gate, so a metal
  change moves both.
