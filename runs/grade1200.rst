=========================================
Release 1.6: layout and sign-off runs
=========================================

Release 1.6 is release 1.4's function at an 833 ps core clock at SS, with
35 ps of setup and 8 ps of hold uncertainty, in release 1.1's outline, pin
positions and pin order (the specification, section 23). ``make
grade1200-sources`` applies the grade's patches after release 1.4's, and
``make grade1200-synth`` synthesizes the copy at 833 ps with an aim of
600 ps between core registers, from LVT and RVT cells. The layouts use
release 1.4's flow and hooks with the grade's constraints. F0 was laid out
in ``build/g12_f0``, F0s in ``build/g12x_slvt``, F1 in ``build/g12_f1``,
and F2 and the later runs in ``build/grade1200``. Every layout of the grade
ran at 6 threads, and F2's synthesis and placed database were byte for byte
F0's.


1 Runs
======

The runs are listed below. Setup is the worst slack at SS in the functional
mode and hold the worst at FF, from the triage on the flow's extraction of
the routed database, or on the global route where marked (GRT). F2 and F3
were read for their memory clocks alone.

=====  ======================================  ==========  ==========  ==================================
Run    Change                                  Setup (ps)  Hold (ps)   Result
=====  ======================================  ==========  ==========  ==================================
F0     Release 1.4's RTL at 833 ps from LVT    +9.8        +9.7        Every class met. No threshold pair
       and RVT, release 1.4's flow                                     put ``banks[0]`` or ``lanes[3]``
                                                                       inside the registers' window.
F0s    F0 with SLVT cells allowed in           -0.6 GRT    +15.0 GRT   Not taken. Near the SLVT limit
       synthesis                                                       before layout, and no gain on the
                                                                       classes that bind.
F1     F0 with the queue patch                 -9.5        +7.3        Not taken. Port inputs missed,
       (``grade1200/rtl.patch``)                                       while F0 had met the queue class.
F2     F0 with the SLVT twins of the tap                               ``banks[0]`` still 1.0 ps after
       step's buffers offered                                          the window at SS.
F3     F2 with ``banks[0]``'s tap fixed on                             ``banks[0]`` fits, but
       the root's net                                                  ``banks[3]`` no longer does.
F4     Every memory's tap fixed as on the                              ``lanes[3]``'s write clock 0.2 ps
       layout where its thresholds fitted                              before the window at FF.
F5     F4 with ``lanes[3]``'s gates on one                             ``banks[0]`` 1.8 ps before the
       buffer                                                          window at FF.
F6     F4 with ``banks[0]`` at the net below                           ``banks[0]`` fits, ``lanes[3]``
       the root's, SLVT buffer for each gate                           0.6 ps before the window at FF.
F7     F6 with ``lanes[3]`` as ``banks[0]``                            Both 1 to 2 ps after the window
                                                                       at SS.
F8     F6 with ``banks[0]`` and ``lanes[3]``                           Both near the mean; ``banks[1]``
       hung on that net with no buffer                                 1.8 ps before the window at FF.
F9     Every memory hung so                                            The window widened to 54 ps at
                                                                       SS; not taken.
F10    F8 with ``banks[1]`` hung so            +2.8        +8.5        Every memory inside the window at
                                                                       both corners. The release's
                                                                       layout.
F11    F10 rebuilt on the committed files                              Routed DEF byte for byte F10's.
=====  ======================================  ==========  ==========  ==================================

F0 is release 1.4's RTL as it stands. Synthesis gave 34,728 cells, 5,831 of
them registers, and 4,870 um2 of cells. Its estimate missed 833 ps by
67 ps, on the reset synchronizer's paths to the ready outputs, which it
counts with the whole tree ahead of the port budget. The layout counts the
budgets from the mean clock arrival and met those paths. Placement ended at
62% of the core and global route at 65%.

F0s allowed SLVT cells in synthesis. It gave 31,526 cells, 9,990 of them
SLVT (31.7%, against the 32% limit, before the tree, hold buffers and
spares), and its estimate missed by 21 ps. At global route it read -0.6 ps
on the queue (``lanes[0].lane.m3_valid`` to
``banks[0].bank.queue.same_row[44]``). It also cost leakage, so synthesis
keeps LVT and RVT and the repair takes SLVT by path, as for release 1.4.

F2 and F3 are the steps on the memory clocks of section 4. F2 changed the
tap step's choice of buffers alone, and F3 added an option to the tap step
(``MEMORY_TAP_LEVELS``, read by ``lowpower/cts_finish.tcl`` from
``grade1200/memory_taps.txt``) that fixes a memory's tap level and, where
given, its buffer. Without the variable the step is as in release 1.4.


2 Where the time goes
=====================

The worst setup slack of each class is given below in ps, at SS in the
functional mode. The classes are the triage's, with the other registers
split by ``scripts/class_paths.py`` into the queue's row comparison, the
advance logic and the forwarded sum. The last row is the worst hold at FF.

======================  ==========  ==========  ==========  ==========  ==========
Class                   F0, GRT     F0s, GRT    F1, GRT     F0, routed  F1, routed
======================  ==========  ==========  ==========  ==========  ==========
Port inputs             +3.8        +7.6        -5.3        +9.8        -9.5
Queue row comparison    +7.1        -0.6        +23.7       +25.9       +35.0
Memory inputs           +48.5       +16.4       +94.6       +48.8       +92.2
Port outputs            +64.4       +48.6       +51.3       +77.1       +59.6
Advance logic           +68.8       +16.5       +49.0       +70.4       +58.4
Multiply M2             +68.9       +89.8       +102.3      +82.4       +109.2
Other registers         +72.3       +83.5       +62.5       +93.9       +61.2
Add A2                  +93.5       +91.9       +97.6       +102.7      +101.7
Clock gate enables      +95.6       +118.1      +112.7      +97.4       +100.1
Multiply M1             +96.9       +91.9       +89.1       +98.1       +100.5
Add A1                  +103.2      +88.7       +96.6       +108.2      +103.0
Multiply M3             +108.5      +104.8      +136.2      +113.8      +137.0
Add A3                  +125.9      +129.9      +133.7      +130.3      +134.0
Forwarded sum           +189.7      +177.4      +204.4      +189.7      +187.5
Scan chains             +288.2      +307.0      +379.0      +285.2      +374.3
Memory outputs          +449.2      +419.5      +407.7      +414.6      +373.6
Crossings               +569.3      +599.9      +607.0      +577.5      +607.2
Reset                   +824.5      +826.7      +813.5      +827.3      +820.2
Hold at FF, worst       +15.0       +15.0       +15.0       +9.7        +7.3
======================  ==========  ==========  ==========  ==========  ==========

At global route F0 met every class, but the port inputs and the queue by
less than 10 ps. The queue's worst path runs from a lane's M3 valid through
the crossbar's take, the queue's slot ranks and the row comparison into
``in_flight``, 16 cells with 688 ps of cell delay and almost no wire (the
specification, section 23.2). Routed, F0 gained 18.7 ps on the queue and
6.0 ps on the port inputs, and the worst hold moved from the scan chains
(+15.0 ps) to the memory inputs (+9.7 ps at ``lanes[2]``'s read address).

F0s gained 3.7 ps on the port inputs but lost 7.7 ps on the queue, 32 ps on
the memory inputs and 52 ps on the advance logic, the classes that bind.
F1 is taken up in section 3.


3 The queue patch (F1)
======================

The patch moves the queue's row comparisons ahead of the crossbar's take.
The row of a slot after the edge is either its present row or the row of
the one lane that the take ranks into it, so each comparison is made on the
lanes' and slots' present rows and the take only selects among the
results. The crossbar's room test is made per bank and rank from the queue
counts, and the ranks are one-hot. The patch keeps every register.

``make grade1200-equivalence`` proves the patched synthesis equal to release
1.4's RTL by a sequential proof in which the registers need not pair one to
one, and a planted wrong comparison failed it. The locked testbench passed
on the patched RTL with a latency of 12 cycles and 3.357 products a cycle
at depth 8. The figures of F1 against F0 are given below. The slack of a
class is given at global route and routed, in that order.

==========================================  ==============  ==============
Item                                        F0              F1
==========================================  ==============  ==============
Synthesized cells                           34,728          39,385
Cell area in synthesis (um2)                4,870           5,399
Synthesis estimate's miss (ps)              67              54
Utilization after placement                 62%             67%
Utilization after global route              65%             70%
Queue row comparison (ps)                   +7.1 / +25.9    +23.7 / +35.0
Memory inputs (ps)                          +48.5 / +48.8   +94.6 / +92.2
Port inputs (ps)                            +3.8 / +9.8     -5.3 / -9.5
Hold at FF, routed (ps)                     +9.7            +7.3
==========================================  ==============  ==============

The patch took the queue class up by 16.6 ps at global route and the memory
inputs by about 46 ps, for 4,657 more cells (13%). The port inputs fell to
-9.5 ps routed, at ``y_ready`` to ``readout.y_data[21]``, a path that the
patch does not touch, so the loss comes from the denser placement. F0 met
every class routed, and F1 missed on the one class that the patch cannot
help, so the patch was not taken. It stays in reserve should the queue
class miss on a later layout.


4 Memory clocks
===============

The register files are clocked through their gates, hung by release 1.4's
tap step on the free-running tree, and the memory clock search reads each
memory's pins for the nine pairs of gate and buffer thresholds on the
routed layout (``make grade1200-clock-search``). The registers' window on
each layout is given below in ps.

=========  ============================  ============================
Layout     SS, from to (mean)            FF, from to (mean)
=========  ============================  ============================
F0         236.8 to 253.4 (243.7)        130.3 to 151.7 (138.6)
F2         235.8 to 252.6 (242.5)        129.5 to 151.4 (137.9)
F3         232.6 to 246.0 (240.1)        129.3 to 142.6 (136.2)
F4         235.4 to 246.4 (242.0)        130.3 to 144.0 (137.4)
F5         233.2 to 246.9 (241.9)        129.3 to 144.8 (137.2)
F6         235.3 to 257.4 (243.8)        130.1 to 155.1 (138.7)
F7         235.5 to 256.5 (242.1)        129.8 to 156.3 (138.2)
F8         234.4 to 254.6 (241.6)        129.5 to 154.7 (137.9)
F9         219.4 to 273.4 (231.3)        123.7 to 173.6 (133.5)
F10        231.1 to 256.4 (238.2)        126.7 to 158.0 (136.4)
=========  ============================  ============================

On F0 the tap step fed ``banks[0]`` through a ``BUFx12f`` LVT from the net
one level below the root's (``clknet_1_0_0_clk``), and the other seven
memories through a ``BUFx8`` LVT from the root's net
(``clknet_leaf_0_clk``), with one buffer for each gate on ``banks[3]`` and
``lanes[3]``. With its earliest pair ``banks[0]`` arrived 0.7 and 1.7 ps
after the window at SS at its read and write clock pins, and with its best
pair ``lanes[3]`` arrived 0.5 and 0.7 ps before it at FF.

F2 offered the tap step the SLVT twins of its buffers
(``MEMORY_TAP_BUFFERS`` in ``grade1200/config.mk``). ``banks[0]`` took a
``BUFx12f`` SLVT from the same lower net and still arrived at 253.6 ps at
best (SLVT gates and buffer), 1.0 ps after the window. Its nine pairs ran
from 253.6 to 309.6 ps at SS, about 40 ps later than the same pairs on the
other memories, so the lower net and not the thresholds set the arrival.

F3 fixed ``banks[0]``'s tap on the root's net (level 3), and ``banks[0]``
then fitted. ``banks[3]``, for which the tap step now chose a ``BUFx4f``,
had no pair inside the window at both corners. Its LVT gates with an LVT
buffer gave 236.3 ps at SS but 127.3 ps at FF, and its LVT gates with an
RVT buffer 133.4 ps at FF but 251.4 ps at SS.

Each memory's best pair by the choice rule of release 1.4 (the worse
corner's share of the way from the window's mean to its edge) is given
below for F0 and F3, with the arrivals at its read and write clock pins in
ps. Pairs are given as gate/buffer thresholds, and a share above 1 is
outside the window.

============  =======  =============  =============  =====  =======  =============  =============  =====
Register      F0 pair  F0 SS          F0 FF          Share  F3 pair  F3 SS          F3 FF          Share
============  =======  =============  =============  =====  =======  =============  =============  =====
``banks[0]``  SL/SL    254.1 / 255.1  149.5 / 150.1  1.18   L/R      245.6 / 245.3  133.4 / 133.2  0.93
``banks[1]``  R/SL     251.6 / 251.0  133.1 / 132.8  0.81   SL/R     237.1 / 237.0  132.6 / 132.5  0.54
``banks[2]``  SL/R     238.7 / 239.7  132.4 / 133.0  0.75   SL/R     235.8 / 235.8  129.8 / 129.9  0.93
``banks[3]``  SL/R     243.5 / 242.1  135.3 / 134.5  0.49   SL/R     235.2 / 234.1  128.8 / 128.2  1.16
``lanes[0]``  L/R      246.6 / 246.4  135.1 / 135.0  0.43   R/SL     243.2 / 242.6  131.2 / 130.8  0.78
``lanes[1]``  L/R      246.3 / 245.1  134.8 / 133.8  0.58   R/SL     243.0 / 242.2  130.9 / 130.3  0.86
``lanes[2]``  L/R      245.4 / 244.7  133.6 / 133.1  0.66   R/SL     242.8 / 242.1  130.4 / 129.9  0.91
``lanes[3]``  L/R      241.0 / 240.6  129.8 / 129.6  1.08   L/R      241.6 / 240.5  130.8 / 130.2  0.87
============  =======  =============  =============  =====  =======  =============  =============  =====

On F3 ``banks[3]``'s best pair is 0.5 and 1.1 ps before the FF window at
its two pins. The window itself narrowed on F3 to 13.4 ps at SS and
13.3 ps at FF, against 16.6 ps and 21.4 ps on F0, and five of the seven
memories that fit sit above a share of 0.85. F4 fixed every memory's tap
as on the layout where its thresholds fitted
(``grade1200/memory_taps.txt``), and on F4 and F5 a different memory fell
short of the FF window by 0.2 to 1.8 ps each time.

The misses share one cause. From the root's net a memory's clock passes
its buffer and its gate, and on F5 the SLVT gates with an SLVT buffer put
``banks[0]`` at 201.6 ps at SS and 113.8 ps at FF, while each step to a
slower threshold added about three times as much at SS as at FF (an LVT
gate +13.9 and +4.2 ps, an RVT gate +37.1 and +10.8 ps). The registers'
tree grows 1.75 times from FF to SS, so a pair that reaches the window at
SS comes early at FF. From the net one level below, the same pairs start
about 45 ps later at SS, and on F6 and F7 the fastest pair with a
``BUFx12f`` SLVT came 1 to 2 ps after the window's late edge at SS. The
tap step therefore gained the option of hanging a memory's two gates on
the tap net with no buffer (``none`` in ``grade1200/memory_taps.txt``), and
the search, the choice and the threshold step take such memories with a
buffer flavour of ``-``. On that net an SLVT gate put ``banks[0]`` and
``lanes[3]`` at 240.7 and 239.0 ps at SS and 144.0 and 142.4 ps at FF on
F8, shares of 0.36 and 0.42. ``banks[1]``, on the same subtree, then came
1.8 ps before the FF window with every pair through its buffer. Hanging
every memory so (F9) loaded that one net with 16 gates across the die and
spread the registers over 54 ps at SS, so only the three memories of that
subtree take it. F10 is the release's layout, and its choice, which equals
the thresholds already applied on it, is given below with the arrivals at
the read and write clock pins in ps.

================  =======  =============  =============  =====
Register file     Pair     SS             FF             Share
================  =======  =============  =============  =====
``banks[0]``      SL/-     242.4 / 243.1  148.2 / 148.5  0.56
``banks[1]``      SL/-     250.1 / 249.8  152.9 / 152.7  0.76
``banks[2]``      L/R      245.6 / 245.7  132.5 / 132.6  0.41
``banks[3]``      SL/R     236.1 / 234.9  131.7 / 130.7  0.59
``lanes[0]``      L/R      238.9 / 238.8  131.1 / 130.9  0.57
``lanes[1]``      L/R      238.5 / 237.4  130.7 / 129.7  0.69
``lanes[2]``      L/R      237.8 / 237.1  129.7 / 129.2  0.74
``lanes[3]``      SL/-     241.0 / 240.6  146.3 / 146.1  0.46
================  =======  =============  =============  =====

F11 rebuilt F10 from the committed tap and threshold files, and its routed
DEF is byte for byte F10's (SHA-256 128a10bedd3c591f...).


5 Stages, cells and thresholds of F0
====================================

The stages' worst arrivals at SS on F0 are given below in ps, from the
stage-balance check, against the bar of 99.96 ps (12% of the period).

===========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Database     M1          M2          M3          A1          A2          A3          Spread
===========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
F0, GRT      673.8       698.4       653.5       670.6       677.6       644.4       54.0
F0, routed   664.8       686.0       646.5       667.3       669.2       639.8       46.2
F10, routed  660.7       678.8       623.6       662.9       674.1       630.0       55.2
===========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The routed F0 has 40,944 standard cells, counted on its final database
without taps, fill and decap. Of these 2,951 are SLVT (7.2%), 8,861 LVT
(21.6%) and 29,132 RVT, against 2.8% SLVT and 12.6% LVT on release 1.4's
P12. The plan's estimates against F0's routed figures and F10's sign-off
figures (SO15) are given below; F0's setup and hold are the project's
triage on the flow's extraction.

==========================================  ============  ============  ==============
Item                                        Estimate      F0, routed    F10, SO15
==========================================  ============  ============  ==============
Placed cells                                about 40,000  40,944        40,478
Utilization after placement                 62 to 65%     62%           62%
Setup slack at SS (ps)                      0 to +20      +9.8          +7.2
Hold slack at FF (ps)                       +5 to +10     +9.7          +8.5
Stage spread at SS (ps)                     about 55      46.2          55.2
Power at TT (mW)                            76.5 to 77.6                76.91
Static drop, VDD and VSS                    1.92, 2.54%                 1.76, 2.35%
SLVT share                                  under 10%     7.2%          6.2%
==========================================  ============  ============  ==============


5.1 Placement, congestion and thresholds of F10
-----------------------------------------------

Every layout from F0 to F11 shares one placement, since the runs differ
only from the tree step on: F10's placed database is byte for byte F0's.
Its picture was read at the end of placement (``make
grade1200-placed-def`` and ``make unit-image`` on the placed DEF). The
lanes fill the west third, lanes 0 and 2 beside their memories and lanes 1
and 3 along the south edge. Bank 0's cells take the middle of the die
below the middle pair of memories, bank 1's the north middle beside its
memory, bank 2's the south-east and bank 3's the east. The crossbar's
registers sit at the middle below the middle pair, the loader at the south
middle, the read-out between the east memories and bank 2, and the ring
node in the north-east corner under its pins. Global routing gave the
figures below, beside P12's.

==========================================  ==============  ==============  ==============
Item                                        P12             F0              F10
==========================================  ==============  ==============  ==============
Overflow of the first routes, tracks        1,303           1,557           1,454
Overflow after the extra iterations         2               1               1
Usage of all routing tracks                 21.7%           22.7%           22.4%
Tightest area, share of what routing fills  110%            110%            111%
Detailed routing violations                 0               0               0
==========================================  ==============  ==============  ==============

The tightest area on F10 is 106.0 to 108.3 um by 67.3 to 69.5 um, below
``banks[1]``'s memory, where its pins meet the channel. F1, with the queue
patch, started from 1,897 tracks of first overflow at 27.5% usage.

The threshold mix by unit on F10 is given below (``make unit-image`` with
``--vt-table``, which names each cell's unit as the picture does).

.. code-block:: text

   unit          cells     SLVT      LVT      RVT   SLVT %    LVT %
   lanes[0]       3177      171      922     2084      5.4     29.0
   lanes[1]       3115      165      951     1999      5.3     30.5
   lanes[2]       3076      160      960     1956      5.2     31.2
   lanes[3]       3233      168      981     2084      5.2     30.3
   banks[0]       5410      343      952     4115      6.3     17.6
   banks[1]       5374      343      897     4134      6.4     16.7
   banks[2]       5146      306     1020     3820      5.9     19.8
   banks[3]       5038      298      849     3891      5.9     16.9
   shuffle         246       19       28      199      7.7     11.4
   entry          1688       26       34     1628      1.5      2.0
   loader          409        2        1      406      0.5      0.2
   readout        1158       37      274      847      3.2     23.7
   ring            722       65       37      620      9.0      5.1
   reset_sync       13        1        4        8      7.7     30.8
   ports          1852      390       95     1367     21.1      5.1
   untraced         13        0        0       13      0.0      0.0
   spares          576        0      540       36      0.0     93.8
   clock           232        0      226        6      0.0     97.4
   all           40478     2494     8771    29213      6.2     21.7

The repair took SLVT where the classes bind: the port buffers (21.1%),
the crossbar and the banks' queues (5.9 to 6.4%), and the lanes' multipliers
mostly as LVT (29 to 31%).

6 Weak points
=============

The port inputs hold the least setup slack on F0. The worst path, from a
path report on F0's routed database with its extraction, is
``nz_data[178]`` to ``entry.entry_data[152]`` at +9.8 ps. Its data half
reads as follows.

.. code-block:: text

                         470.0  714.4 v input external delay
        1    0.8   11.7    2.7  717.1 v nz_data[178] (in)
        2    6.2   33.2   34.7  751.8 v input456/Y (BUFx2_ASAP7_75t_L)
        1    0.9   15.7   51.0  802.8 v hold8035/Y (BUFx4_ASAP7_75t_R)
        3    1.5   17.0   42.8  845.6 v hold8036/Y (BUFx4_ASAP7_75t_R)
        1    0.7   21.2   59.7  905.3 v _57259_/Y (AO332x1_ASAP7_75t_R)
        1    0.8   15.6   43.4  948.8 v hold16128/Y (BUFx4_ASAP7_75t_R)
        1    0.8   11.6   30.8  979.5 v hold16506/Y (BUFx2_ASAP7_75t_R)

The budget of 470 ps counts from a register near the mean arrival
(244.4 ps), while the capture register is clocked at 210.7 ps on the early
side of the derate, so about 34 ps of the cycle go to the clock. Four hold
buffers from the repair at FF take 168 ps of the 265 ps inside the block.
The next path (``nz_data[176]`` to ``entry.skid_data[150]``, +11.1 ps,
register at 211.6 ps) also carries four hold buffers of 32 to 41 ps each.
The same inputs have +17.3 ps of hold at FF on F0, so the buffers can go
only as far as hold allows, and delaying the port registers' clock was
dropped from the plan for the same reason (the design review, row 63). A
miss of a few ps here on a later layout, as on F1, is left to sizing by a
scripted ECO on the routed database.

The tap step chooses each memory's tap on its estimate before routing,
which on F0 put the registers at 229.2 to 236.6 ps at SS against the routed
236.8 to 253.4 ps, and seven of the eight memories outside that estimated
window (shares of 2.61 to 7.14, and 0.77 for ``banks[3]``). The search on
the routed layout can then move a memory only by its nine threshold pairs,
and only later than the pair of SLVT gates and buffer, so a tap that lands
late cannot be corrected there. This is how ``banks[0]`` stayed late on
the lower net on F0 and F2.

The thresholds and taps are chosen on one layout and applied on the next.
F3 changed one tap, and with it the window (its late edge at SS came
6.6 ps earlier than on F2) and the tap step's buffer for ``banks[3]``
(a ``BUFx8`` for each gate on F0). A change of any earlier input needs the
search again on the new layout.

The following were not checked.

* F2's search logs were overwritten by F3's search in the same build
  folder, so this record keeps only F2's window and ``banks[0]``'s
  arrivals, read when F2 finished.
* The slack by class of F2 and F3 and the memory clocks of F1 were not
  read for this record.
* F0s was laid out to global route alone.
* No power, leakage or drop figure was taken on F0 to F9; those of F10
  are in section 7.
* The search logs of F3 to F10 are kept in the working build folder only.


7 Sign-off
==========

SO15 ran the sign-off command once on F10 with ``--record``, in 17 min 14 s
on the working build, and ended as follows.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 277 s
   PASS  power        4 of 4 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 710 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  rtl          7 of 7 items passed, 883 s
           note: not a full proof: 331 of 18894 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 1024 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS spmv_engine_1200mhz: 30 passed; not applicable: antenna, levels, faults, record

Its figures are given below.

==========================================  ==========================================
Figure                                      SO15 on F10
==========================================  ==========================================
Setup slack at SS, functional               +7.2 ps (``y_ready`` to ``readout.y_data[91]``)
Hold slack at FF                            +8.5 ps (``entry.entry_data[146]`` to ``lanes[2]``'s read address)
Shift, setup at SS and hold at FF           +603.3 ps and +8.5 ps
Port-register skew                          19.9 ps against 41.65 ps (5% of the period)
Clock skew                                  28.4 ps
Static drop, VDD and VSS                    1.76% (12.3 mV) and 2.35% (16.4 mV)
Power on the workload at TT, 833 ps         76.91 mW against the 84.0 mW goal
Placed standard cells                       40,478, 576 of them spares
SLVT and LVT share (own check)              6.2% and 21.7%
Stage spread at SS (own check)              55.2 ps against 99.96 ps
Latency and products a cycle at depth 8     12 cycles, 3.357 (margin +0.757)
Mutants caught, all and control             30 of 30, 19 of 20
Coverage, lines and branches                99.5% and 99.6%
==========================================  ==========================================

``make grade1200-power-split`` splits SO15's power by class of cell. The
table below gives it against release 1.4's SO13 at 1,000 ps and the plan's
estimate (the specification, section 23.5), in mW, on the same workload.

==================================================  ==========  ============  ==========
Class                                               P12 (SO13)  Estimate      F10 (SO15)
==================================================  ==========  ============  ==========
Register files, clock pins                          28.12       33.74         33.66
Register files, other pins and leakage              1.16        1.19          1.18
Register files, 2 mW estimate each                  16.00       16.00         16.00
Clock tree, memory buffers and gates                3.39        4.07          4.13
Flop clock pins                                     5.92        7.10          7.16
Flops, rest, and logic                              11.05       13.72-14.81   13.88
Hold buffers and spares                             0.56        0.67          0.91
Total                                               66.19       76.5-77.6     76.91
==================================================  ==========  ============  ==========

Every class but the hold buffers came within 1.5% of its estimate. The
hold buffers grew from 1,938 on P12 to 2,857, most of them on the fabric
inputs (section 6), and their power with them. Sign-off counts no internal
power on the register files' address, data and mask pins, which the
Liberty gives about 4.4 mW at 833 ps, so the chip's budget should take
about 81.3 mW for the block.

The leakage on the flow's extraction (``make grade1200-leakage``) is
1.360 mW at SS and 1.059 mW at FF, with the register files' 1.031 mW in
each, against 1.180 and 1.042 mW on P12. The logic's 0.329 mW at SS comes
from the 6.2% SLVT and 21.7% LVT cells that the repair took at 833 ps.

The static drop, 1.76% on VDD and 2.35% on VSS, lies inside the plan's
bound of 1.92% and 2.54% and the 3% limit. The worst spots sit beside the
sum memories of banks 1 and 3, as on P12.

This section follows with layout F4 and the sign-off run SO15.
