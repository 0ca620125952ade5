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
6 threads and took about twelve minutes from the netlist to GDS.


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
     - Differs from P8 in six buffers' thresholds alone. Memory clocks
       inside the window at SS and FF. Signed off as SO12.


3 Memory clocks
===============

Each register file's two gates are taken off the tree before it is built
and hung afterwards, through a buffer of their own, on the tap that lands
the gated clock nearest the registers' mean arrival. The gates sit beside
their macros (placement puts them there, since each drives one macro pin).
On P1 and P2 the RVT gate, 119 to 124 ps at SS into the macro's 25 fF pin,
made the memory pins late from any tap. With the LVT gate (P4) they came
early at SS but not at FF, because the gate slows 2.2 times from FF to SS
and the tree 1.7 times. With the SLVT gate the gate is a small enough share
of the path for one choice to suit both corners, and the thresholds of the
gates and buffers on the routed layout set the last few ps.

``make lowpower-clock-search`` reads, on a routed layout, the arrival at
both pins of every register file for each of the nine pairs of gate and
buffer thresholds (LVT, RVT, SLVT), at SS and at FF, and
``lowpower/clock_choice.py`` picks for each register file the pair whose
worse corner lies nearest the window's mean, as a share of the way to the
window's edge on that side. The pairs chosen on P8, applied on P9, are
given below with that share.

================================  ==========  ==========  ==========
Register file                     Gates       Buffers     Share
================================  ==========  ==========  ==========
``banks[0]``                      SLVT        SLVT        0.49
``banks[1]``                      SLVT        SLVT        0.19
``banks[2]``                      SLVT        SLVT        0.18
``banks[3]``                      SLVT        SLVT        0.26
``lanes[0]``                      SLVT        SLVT        0.78
``lanes[1]``                      SLVT        SLVT        0.69
``lanes[2]``                      SLVT        SLVT        0.64
``lanes[3]``                      SLVT        RVT         0.16
================================  ==========  ==========  ==========

On P9 the memory clock check gives the arrivals below in ps, on the flow's
extraction. The registers' window is 220.9 to 249.2 ps at SS (mean
228.3 ps) and 123.9 to 144.7 ps at FF (mean 130.9 ps).

================================  ==============  ==============
Register file                     SS, rclk/wclk   FF, rclk/wclk
================================  ==============  ==============
``banks[0]``                      236.7 / 235.9   137.8 / 137.2
``banks[1]``                      231.7 / 231.3   133.7 / 133.3
``banks[2]``                      228.6 / 228.4   133.4 / 133.1
``banks[3]``                      229.8 / 229.9   134.5 / 134.6
``lanes[0]``                      240.6 / 240.4   141.6 / 141.4
``lanes[1]``                      239.4 / 238.9   140.5 / 140.1
``lanes[2]``                      238.9 / 238.3   139.8 / 139.3
``lanes[3]``                      228.1 / 227.8   130.1 / 129.8
================================  ==============  ==============

A memory's read and write clocks come within 0.8 ps of each other. The
gates' enables have at least +207.8 ps of setup at SS (``banks[0]``'s read
gate) and +113.6 ps of hold at FF. The worst hold at the macro inputs is
+21.4 ps at FF (``lanes[2]``'s write data), against +19.2 ps on G1. The
step that sets the thresholds also traces every memory gate's clock to
``clk`` through buffers alone and stops the flow otherwise (the design
review, row 46).


4 Spares and revision ties
==========================

The spare clusters follow the 1.3 base's plan with two changes to the step
(the specification, section 21.9), in ``lowpower/insert.tcl``. The core
spare flops are shared out among the chains together, with each link's
length taken as the farther of the flop's two new neighbours, so that the
chains stay within one flop of each other. On S2's placement this gives at
most 5.1 um where the base's step gave 98.0 um. A cluster whose clock
holds under 35% of its nearest registers moves towards them, at most 4 um.
On P9 clusters 25 and 34 moved, by 1.3 and 3.7 um.

The floorplan check on P9 reads as follows.

.. code-block:: text

   spares: 36 clusters, largest register distance 16.1 um
   spare links: longest 4.5 um, banks[3].bank.queue.product[32]$_DFFE_PP_ to spare_12_SDFHx1_13 (bar 40.0 um)
   revision ties: 32 pairs, farthest pair 1.27 um at bit 13 (bar 2.0 um), every used tie drives one load
   utilization 62.4%, chains [359, 358, 359, 358, 358, 358, 359, 358, 358, 359, 358, 358, 359, 358, 358, 359, 117]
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
clock pin, for the layout only, and P8 came out with a spread of 43.4 ps.
The stages' worst arrivals at SS are given below in ps, from the
stage-balance check.

=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Layout     M1          M2          M3          A1          A2          A3          Spread
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
S2         824.1       815.5       823.3       829.3       821.1       822.3       13.8
P7         899.6       843.3       756.9       889.5       885.4       742.9       156.7
P9         763.8       751.8       727.3       770.7       750.8       749.6       43.4
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The budget cost cells and threshold: P9 has 39,199 standard cells against
P7's 38,685, with 4.0% SLVT and 14.0% LVT cells against 1.2% SLVT on P7
and 1.8% on S2.

The worst slack of each path class on P9 is given below in ps, from ``make
lowpower-triage`` on the flow's extraction (setup at SS and hold at FF in
the functional mode).

=====================  ==========  ==========
Class                  Setup, SS   Hold, FF
=====================  ==========  ==========
Port inputs            +92.3       +14.2
Port outputs           +94.3       +51.0
Multiply M1            +172.1      +35.9
Multiply M2            +174.3      +22.1
Multiply M3            +201.7      +30.4
Add A1                 +167.1      +39.1
Add A2                 +175.8      +23.0
Add A3                 +187.9      +39.6
Other registers        +85.6       +18.4
Clock gate enables     +157.8      +113.7
Scan chains            +460.3      +12.3
Memory inputs          +115.6      +21.4
Memory outputs         +556.7
Crossings              +771.0
Reset                  +993.5
=====================  ==========  ==========

The least setup slack is in the other registers' class, and the least hold
on the scan links, as on the grade.


6 Power
=======

Sign-off's power on the workload at TT (SO12, the bench's workload run at
1 ns on P9's netlist with its extraction) is 66.16 mW against the 70.0 mW
goal, from 81.00 mW on G1 and 81.44 mW on S2. ``make lowpower-power-split``
splits SO12's and the grade's SO8 figures by the classes of the
specification, section 21.2. The classes add up to sign-off's figure within
0.000002 mW. They are given below in mW.

==================================================  ==========  ==========  ==========
Class                                               G1 (SO8)    P9 (SO12)   Change
==================================================  ==========  ==========  ==========
Register files, read clock pins                     21.52       18.15       -3.37
Register files, write clock pins                    21.52       9.97        -11.55
Register files, other pins and leakage              1.18        1.16        -0.01
Register files, 2 mW estimate each                  16.00       16.00
Clock tree buffers                                  3.04        2.97        -0.08
Memory clock buffers                                0.26        0.09        -0.18
Clock gates (8 in G1, 24 in P9)                     0.014       0.163       +0.15
Flop clock pins                                     5.91        5.93        +0.01
Flops, rest                                         3.00        2.93        -0.08
Combinational logic                                 8.00        8.17        +0.17
Hold buffers (2,126 and 2,346)                      0.54        0.60        +0.06
Spare cells                                                     0.04        +0.04
Total                                               81.00       66.16       -14.84
==================================================  ==========  ==========  ==========

Each lever's estimate from the plan against what was measured is given
below in mW. The register files' figures rest on their typical-only model,
as sign-off's do, and are estimates in the same sense.

==================================================  ==========  ==========
Item                                                Plan        Measured
==================================================  ==========  ==========
Memory clock gates, idle edges of 16 pins           -14.92      -14.92
Macro clock pins no longer switched when idle       -0.07       -0.18
The 16 gates                                        +0.03       +0.15
Every other class (the layout)                                  +0.11
Total from G1                                       -15.0       -14.84
==================================================  ==========  ==========

The clock pins' saving is the plan's exactly, because each port's clock
now toggles with its enable's duty: 1.64 to 1.67 edges a ns on the sum
memories, 1.74 for the x memories' reads and 0.20 for their writes,
against 2.0 before. The memory buffers now drive two gate pins each in
place of two 25 fF macro pins, and the gates carry that net's switching
instead, so the two rows move together (-0.03 mW net against the plan's
-0.04). The rest is the layout: the stage budget added cells and sizes
(P9 has 39,199 standard cells against S2's 37,722) and 220 more hold
buffers than G1. The levers in reserve were not needed.

Sign-off counts no internal power on the register files' address, data and
mask pins. The same activity gives them 3.66 mW by the Liberty's
0.013 pJ an edge, unchanged by the gates, so the release's power with that
part counted is 69.8 mW.


7 Leakage and drop
==================

The leakage at SS and FF on the flow's extraction (``make
lowpower-leakage``) is given below in mW, with the register files' 1.031 mW
of their typical view in each figure.

==========  ==========  ==========  ==========
Corner      G1          S2          P9
==========  ==========  ==========  ==========
SS          1.108       1.157       1.219
FF          1.036       1.040       1.046
==========  ==========  ==========  ==========

The logic's leakage at SS rose from 0.077 mW on G1 to 0.188 mW, from the
4.0% SLVT and 14.0% LVT cells of the stage budget, against 1.8% and 8.1% on
S2. It stays under 0.3% of the power.

The static drop at that power is 1.54% on VDD (10.8 mV at ``banks[1]``'s sum
memory) and 2.05% on VSS (14.3 mV at ``banks[3]``'s), against 1.98% and
2.33% on S2 and the 3% limit, since the register files draw less.


8 Sign-off
==========

The whole sign-off run SO12 on P9, ``signoff run
signoff/spmv_engine_lowpower.toml --record``, gave SIGNOFF PASS with 30
checks passed and antenna, levels, faults and record not applicable (the
record was written).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  power        4 of 4 items passed, 859 s
   PASS  ir           2 of 2 items passed, 951 s
   figures: ... power_mw=66.16 period_ns=1 setup_slack_ns=0.094484 hold_slack_ns=0.012071 ...
   SIGNOFF PASS spmv_engine_lowpower: 30 passed; not applicable: antenna, levels, faults, record

Its main figures are setup +94.5 ps at SS, hold +12.1 ps at FF, shift
+769.5 ps at SS, clock skew 27.5 ps, port-register skew 20.8 ps, 39,199
placed cells, and outline, pins and pin order equal to release 1.1's
(frozen). The bench passed 16 of 16 runs, with latency 12 and 3.356
products a cycle at depth 8; ``make lowpower-bench-depth3`` gave 2.502 at
depth 3. Mutants: 30 of 30 and 19 of 20 control, with the known survivor in
the drain. Coverage: 99.5% of lines and 99.6% of branches. The equivalence
check proves every register of the final netlist against the release's
synthesis with ``scan_en`` at 0, and the RTL check rests 426 of 18,893
compare points on random runs.

The own checks of ``make lowpower-checks`` passed on P9: the floorplan,
spare, spare link and revision tie check, the reset X checks on the RTL and
the netlist, scan shift at three seeds, the SLVT share (4.0%), the stage
balance (43.4 ps), the memory clocks at SS and FF and the reset release.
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
  of any earlier input needs the search again (P8).
* The memory monitors are bound by cell name, so netlist runs of the
  clock-gate bench count the gates of every threshold; that bench has not
  been run on the release's netlist.
* 18 of the 32 used revision ties drive two pins of one gate, so a metal
  change moves both.
