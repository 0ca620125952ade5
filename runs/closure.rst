=====================================
Closure under the frozen outline
=====================================

1 Runs
======

The limits now hold the outline as a goal on die area (13,300 to
13,700 um2) and a ceiling of 72,000 cells. The die of 162.27 x 84.24 um
gives 13,670 um2. The RTL is unchanged from its freeze. The layout was
rebuilt from the clock tree on with a new memory clock step (section 2),
and the whole sign-off run SO5 on that layout, L5-f4, gave SIGNOFF PASS
with 29 checks passed. It ran on commit ea85a95, with the testbench's
clock-gate check (section 4) in the working tree and not yet committed. Its figures are in ``runs/signoff.csv`` (written
with ``--record``). The summary lines of SO5 that changed from SO4 are
given below.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  size         2 of 2 items passed, 54 s
           note: the design has 30223 of the 72000 cells planned
   PASS  slack        42 of 42 items passed, 344 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spmv_engine: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

The release run R1 then rebuilt the same layout with ``make signoff`` from
a fresh clone of commit 1861785 at the release bars and gave SIGNOFF PASS
with the same figures, and the own checks passed (``runs/release.rst``).
The main figures of L4-f3 (SO4) and L5-f4 (SO5) are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - L4-f3, SO4
     - L5-f4, SO5
   * - Setup at SS, func (ps)
     - +68.1
     - +54.3
   * - Hold at FF (ps)
     - +11.5
     - +11.6
   * - Shift setup at SS (ps)
     - +917.6
     - +916.3
   * - Port-register skew (ps)
     - 12.3
     - 21.2
   * - Register clock skew at SS (ps)
     - 19.9
     - 30.2
   * - Register file clock arrival at SS (ps)
     - 147.6 to 306.9
     - 226.1 to 245.7
   * - IR drop, worst rail
     - 2.06%
     - 2.06%
   * - Power at TT (mW, SRAM estimated)
     - 71.0
     - 70.8
   * - Placed cells
     - 35,513
     - 34,696
   * - Stage spread (own check, ps)
     - 51.3
     - 65.1
   * - Exceptions counted by sign-off
     - 22
     - 12

The clock skew among registers grew because six memory buffers now hang on
one third-level clock net that also feeds the drain's leaves (section 2).
The worst setup path moved to lane 1's M1 stage (``operand_x`` into
``m1_product_3``), which touches no memory.


2 Memory clocks
===============

2.1 Cause
---------

The register files' clock pins saw 146 to 307 ps at SS and 89 to 170 ps at
FF, against a register window of 225 to 245 ps at SS. No skew plan stated
that. The memory clock step takes the memories' clock pins off before the
tree and hangs them on it afterwards, and it had two faults. It took as a
leaf any net that drove a pin named ``CLK``, which includes the clock
gates' inputs, so lanes[0]'s memory was hung from the net below the root's
first buffer (72 ps at SS). The other seven hung from the input of the
nearest leaf through a BUFx4f beside their pins, which drove 50 fF of clock
pins at a slew of 161 ps and added 81 ps against a leaf buffer's 40 ps.

2.2 Fix
-------

A leaf is now a buffer that drives register clock pins, found from the
memory's own clock through buffers only, so that no memory hangs on a gated
clock or on the ring clock. For each memory, the step tries the input nets
of the three nearest leaves and the nets one level above them, each of the
tree's three buffers, and one buffer for both pins or one for each pin, and
keeps the choice whose estimated arrival lies nearest the registers' mean.
The buffers stand beside the pins. A check stops the step if a memory clock
pin is left without a net. The attempts are listed below, with arrivals
from the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Layout
     - Memory clock step
     - Memories / registers at SS (ps)
     - Memories / registers at FF (ps)
     - Setup / hold (ps)
   * - L4-f3
     - nearest net that drives a ``CLK`` pin, BUFx4f beside the pins
     - 145.9-306.0 / 225.3-244.8
     - 88.6-169.5 / 126.6-143.6
     - +39.4 / +11.3
   * - L5-f1
     - register leaves only, leaf input, BUFx12f beside the pins
     - 233.4-247.0 / 220.0-239.2
     - 135.6-149.9 / 124.5-139.5
     - +30.9 / +12.7
   * - L5-f2
     - taps at two levels, five buffer sizes, three places
     - 218.0-236.6 / 220.4-238.5
     - 130.7-141.9 / 124.5-139.3
     - +45.9 / +11.4
   * - L5-f3
     - the tree's buffers only, three places
     - 220.2-235.5 / 220.2-240.2
     - 131.0-139.9 / 124.8-141.0
     - +28.4 / +11.1
   * - L5-f4
     - the tree's buffers only, beside the pins
     - 223.8-243.4 / 220.2-249.5
     - 132.5-140.3 / 123.8-147.1
     - +45.1 / +12.0
   * - L5-f5
     - as L5-f4, also charging the delay added to the tap's other sinks
     - 227.4-248.5 / 219.8-242.1
     - 131.7-143.7 / 124.1-141.3
     - +32.2 / +11.6

L5-f1 had a fault of its own: the step kept only the last clock pin of each
memory, so ``rclk`` was left unconnected. The table shows ``wclk``. The
fault was found by a connection probe before any sign-off run, and the
check at the end of the step now stops such a run. Large buffers and places
away from the pins (L5-f2, L5-f3) moved by up to 12 ps between the estimate
and the routed extraction, so a memory fell 0.05 to 2.6 ps outside the
window. L5-f4 keeps short memory clock nets and lands inside it at both
corners. L5-f5 hung fewer memories on a shared net but moved further after
routing. L5-f4 was built twice, in two folders and the second time with the shared
constraints of section 6, and gave the same routed DEF.

2.3 Result
----------

``make memory-clocks`` (``scripts/memory_clocks.tcl``) tabulates each
memory's clock arrival and the worst slack of its paths, and fails when a
memory clock pin lies outside the registers' window. It fails on L4-f3 at
both corners (16 pins outside). The tables below are for L5-f4 with the
extraction of SO5. The register files have a typical timing view only, so
every slack that touches them is an estimate. Address covers ``waddr_in``
and ``raddr_in``, control ``wen_in`` and ``ren_in``, write data
``wdata_in`` and read data ``rdata_out``.

At SS the registers' clock arrives at 221.4 to 251.6 ps (mean 228.6 ps).

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock (ps)
     - Address setup / hold (ps)
     - Control
     - Write data
     - Read data
   * - banks[0]
     - 245.7
     - 222.2 / 104.3
     - 472.6 / 143.0
     - 723.9 / 136.1
     - 633.2 / 203.8
   * - banks[1]
     - 240.1
     - 199.0 / 116.7
     - 395.5 / 135.4
     - 668.8 / 124.3
     - 635.0 / 204.4
   * - banks[2]
     - 240.2
     - 164.1 / 133.3
     - 466.1 / 148.2
     - 584.9 / 138.0
     - 634.0 / 201.6
   * - banks[3]
     - 235.0
     - 188.8 / 136.6
     - 404.3 / 137.6
     - 548.1 / 134.6
     - 625.2 / 195.6
   * - lanes[0]
     - 227.8
     - 748.7 / 117.1
     - 740.8 / 114.9
     - 737.8 / 95.9
     - 783.9 / 179.3
   * - lanes[1]
     - 229.2
     - 750.7 / 95.9
     - 722.5 / 127.6
     - 740.3 / 99.2
     - 743.5 / 181.2
   * - lanes[2]
     - 227.3
     - 767.9 / 103.2
     - 811.6 / 118.1
     - 752.3 / 88.2
     - 773.0 / 175.2
   * - lanes[3]
     - 226.5
     - 773.9 / 121.7
     - 762.2 / 123.4
     - 729.0 / 109.2
     - 744.7 / 197.4

At FF the registers' clock arrives at 124.7 to 148.6 ps (mean 131.0 ps).

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock (ps)
     - Address setup / hold (ps)
     - Control
     - Write data
     - Read data
   * - banks[0]
     - 141.9
     - 670.7 / 20.5
     - 790.0 / 30.1
     - 904.7 / 28.4
     - 768.3 / 195.5
   * - banks[1]
     - 136.0
     - 652.0 / 27.3
     - 758.8 / 32.1
     - 870.9 / 26.9
     - 769.8 / 192.9
   * - banks[2]
     - 136.0
     - 647.5 / 33.1
     - 791.1 / 40.7
     - 825.9 / 32.6
     - 770.4 / 192.5
   * - banks[3]
     - 136.3
     - 647.5 / 29.4
     - 759.1 / 33.9
     - 809.6 / 30.6
     - 763.6 / 187.1
   * - lanes[0]
     - 136.3
     - 929.9 / 24.8
     - 932.6 / 24.4
     - 919.7 / 18.9
     - 837.2 / 186.2
   * - lanes[1]
     - 138.8
     - 936.2 / 14.3
     - 923.4 / 29.8
     - 924.1 / 19.5
     - 817.5 / 187.0
   * - lanes[2]
     - 134.4
     - 942.6 / 20.0
     - 962.1 / 27.5
     - 936.1 / 16.4
     - 833.5 / 183.4
   * - lanes[3]
     - 136.0
     - 947.2 / 25.4
     - 940.4 / 26.0
     - 926.0 / 22.5
     - 819.6 / 197.6

The clock column gives the later of ``rclk`` and ``wclk``, which lie within
0.6 ps of each other. The window itself widened: on L5-f4 the drain's
registers arrive last, at 251.6 ps, because banks[0] to banks[3] and
lanes[1] and lanes[3] hang their memory buffers on the third-level net that
also feeds the drain's leaves. On L4-f3 the latest register arrived at
245.3 ps. Hold into the memories at FF is at least 14.3 ps (lanes[1]
address), with the 50 ps hold of the register file's view included.


3 Timing triage
===============

``make timing-triage`` writes the worst path of every timed endpoint for
setup at SS and hold at FF in both modes (``scripts/endpoint_report.tcl``)
and groups them by unit and path class (``scripts/timing_triage.py``). The
script fails on a missing, empty or cut-short report, on a line it cannot
parse and on an endpoint it cannot classify, and was seen to fail on each
of these with copies of real reports. Its table for L5-f4, with the
extraction of SO5, is given below. No endpoint has negative slack, so every
total negative slack is 0. Slack is in ps.

.. code-block:: text

   class                 func SS setup           func FF hold         shift SS setup          shift FF hold
                endpoints        worst endpoints        worst endpoints        worst endpoints        worst
   port in            622      +173.95       566       +11.62       622     +6522.37       566       +11.62
   port out           181      +121.99       181       +40.62       198     +7000.59       198       +40.62
   reg M1             536       +53.41       536       +37.70       536     +8877.41       536       +37.70
   reg M2             220       +78.99       220       +24.48       220     +8902.99       220       +24.48
   reg M3             128       +84.29       128       +32.76       128     +8908.29       128       +32.76
   reg A1             260      +121.76       260       +37.04       260     +8945.76       260       +37.04
   reg A2             188       +61.61       188       +22.88       188     +8885.61       188       +22.88
   reg A3             128      +105.58       128       +34.71       128     +8929.58       128       +34.71
   reg other         3720       +74.90      3802       +18.45      3704     +8898.90      3802       +18.45
   gate enable          8      +321.40         8      +163.32         8     +9145.40         8      +163.32
   scan chain        5795      +740.59      5795       +12.34      5795     +9564.59      5795       +12.34
   memory in          896      +164.07       896       +14.32       896     +8988.07       896       +14.32
   memory out           6      +760.56        10      +186.97         6     +9584.56        10      +186.97
   crossing            35      +916.32                               51      +916.32
   reset                2     +1162.15                                2     +1162.15
   all              12725       +53.41     12718       +11.62     12742      +916.32     12735       +11.62

The worst class of each unit in the functional mode is given below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup at SS (ps)
     - Class
     - Worst hold at FF (ps)
     - Class
   * - lanes[0] to lanes[3]
     - +53.4 (lanes[1])
     - reg M1
     - +12.3 (lanes[1])
     - scan chain
   * - banks[0] to banks[3]
     - +61.6 (banks[1])
     - reg A2
     - +14.6 (banks[2])
     - scan chain
   * - shuffle (crossbar)
     - +113.2
     - reg other
     - +23.4
     - scan chain
   * - entry
     - +204.8
     - reg other
     - +13.3
     - port in
   * - loader
     - +400.7
     - port in
     - +17.3
     - port in
   * - readout (drain)
     - +174.0
     - port in
     - +15.2
     - scan chain
   * - ring
     - +428.3
     - reg other
     - +11.6
     - port in
   * - reset synchronizers
     - +976.7
     - reg other
     - +22.0
     - reg other
   * - ports
     - +122.0
     - port out
     - +40.6
     - port out

The triage runs in the router's timer, which gives +53.4 ps where sign-off
gives +54.3 ps for setup at SS. On L4-f3 the same gap (+67.2 against +68.1
ps) was traced to one OA332x2 cell that the router's timer takes as 5.7 ps
slower. Hold agrees to 0.01 ps. TT, setup at FF and hold at SS were not
tabulated.


4 Clock gates and mutant survivors
==================================

The second mutant draw (``--seed 2``) left bank 1's clock gate with its test
enable held at 1, which keeps the bank clocked while idle, and no test saw a
gate that never closes. A monitor bound to every clock-gate cell now checks
each gated clock against its enable and ``scan_en``, in a second bench of
the same top whose ``test=core_reset +clock_gates`` run raises ``scan_en``
at rest and in a stall. It catches that mutant (28 of 30 in the second
draw, from 27), and it failed on copies of the RTL with bank 1's test enable
tied to 1 and lane 2's tied to 0. The queue slot's older-same-row test and
the ring's status acknowledgement were proved equal to the design at the
unit level from reset (``conflict_queue`` in 358 s, ``ring_node`` in 2 s),
while the whole-design proofs gave no answer within 1,800 s. Section 3 of
the verification record gives the details and what is not covered.


5 Planned size
==============

The planned size is now about 36,000 placed cells at queue depth 8, and the
limits' ceiling of 72,000 is twice that. The first estimate of about 48,000
took each multiplier at about 5,000 cells and each adder at about 2,500,
while synthesis maps them to about 1,670 and 1,160. The specification, the
review table and the first-synthesis record say so. No logic was added or
removed. L5-f4 has 34,696 placed cells and 30,223 logic cells.


6 Constraints
=============

The three mode files shared about a hundred identical lines. The shared
part (clock uncertainty, derates, loads, the fabric, ring and scan-chain-16
budgets, the resets and the crossings) is now in ``constraints/common.sdc``,
which each mode file reads after its clocks, case analysis and driver. The
mode files keep only their clocks, case analysis, driver and the scan
budgets of chains 0 to 15, and the layout's file its two ``scan_en``
exceptions. The sign-off timing check on L4-f3, before and after, is
compared below.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before / after (ps)
     - Hold before / after (ps)
   * - func SS
     - 68.054 / 68.054
     - 38.087 / 38.087
   * - func FF
     - 411.619 / 411.619
     - 11.459 / 11.459
   * - func TT
     - 330.456 / 330.456
     - 21.021 / 21.021
   * - shift SS
     - 917.615 / 917.615
     - 38.087 / 38.087
   * - shift FF
     - 1058.441 / 1058.441
     - 11.459 / 11.459
   * - shift TT
     - 1009.388 / 1009.388
     - 21.021 / 21.021

Timed endpoints (25,467) and excepted endpoints (212) are the same, and the
effective SDC and path reports of every mode and corner are byte-identical.
The exception count that sign-off records fell from 22 to 12, because it
counts source lines and ten exception lines are no longer read once in each
mode. Synthesis gave a byte-identical netlist from the new layout
constraints, the flow's first stage wrote an identical SDC, and the
timing-model views came out identical. L5-f4 built with the new files was
identical to L5-f4 built with the old ones.


7 Layout picture
================

``make unit-image`` (``scripts/unit_image.py``) draws the routed DEF's
placed cells coloured by unit, with the register files outlined and
labelled, the fabric pins marked on the south edge and the ring, scan,
clock and reset pins on the north edge, and no routing. ``doc/floorplan.png``
is drawn from L5-f4, and the release notes, section 2, show it. The netlist is flat, so a
cell that carries no unit in its name is coloured by the registers it feeds,
and the crossbar's multiplexers show as bank cells.


8 Not checked
=============

The following were not run or not judged.

- The memory clock step picks its buffers from placement estimates. It was
  not rerun after global routing, and the window test is met by 4.7 ps at
  SS and 6.7 ps at FF on L5-f4 with the sign-off extraction.
- The triage was not tabulated at TT, for setup at FF or for hold at SS.
- The hand-off SDCs and timing models were read only by the open timer, not
  by another tool.
