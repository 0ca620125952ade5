==========================================
The 1 GHz grade: layout and sign-off runs
==========================================

1 Grade
=======

Release 1.2 is release 1.1's function laid out anew at 1,000 ps in release
1.1's outline, pins and pin order (the specification, section 19). The
sources are the ECO's patched copy of the RTL, unchanged. ``make
grade-finish`` synthesizes them at the grade's period and runs the layout in
``build/grade``. ``make signoff-grade`` adds the views, the own checks and
the grade's sign-off configuration, ``signoff/spmv_engine_1ghz.toml``.

The first layout of the grade, G1, met 1,000 ps. No RTL change, fix-up
stage or second attempt was needed. Every layout run used 6 threads, and the
flow took 127 s from the netlist to GDS.


2 Runs
======

The runs are listed below. P0 to P2 are the placed runs of the plan, taken
outside the grade's folder. Setup is at SS in the functional mode, hold at
FF. Placed figures have ideal clocks and placement wires, the tree stage
has propagated clocks and placement wires, global route its own wires, and
routed figures the flow's extraction. Sign-off figures are the sign-off
command's own.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 10 10 26

   * - Run
     - Netlist and change
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Why and result
   * - P0
     - release 1.1's netlist (1,176 ps synthesis), 32,945 cells placed
     - placed
     - +82.1
     - -2.3
     - Baseline of the plan: M1 limits, 7.6% SLVT chosen by placement
   * - P1
     - synthesis at 1,000 ps, 720 ps aim, LVT and RVT
     - placed
     - +111.4
     - -4.8
     - 29 ps better than P0 in M1, 6.9% SLVT
   * - P1
     - same
     - global route
     - +16.3
     - +15.0
     - No overflow, 1,553 hold buffers, taken as the grade's netlist
   * - P2
     - synthesis as P1 with SLVT read
     - placed
     - +47.8
     - -3.2
     - Slower once placed (the plan, section 19.3), not taken on
   * - G1
     - P1's synthesis through ``make grade-finish``
     - placed
     - +111.4
     - -4.8
     - Same as P1
   * - G1
     - same
     - tree
     - +31.9
     - +15.0
     - 1,553 hold buffers, 10,484 threshold swaps in the repair
   * - G1
     - same
     - global route
     - +16.3
     - +15.0
     - No overflow, 573 more hold buffers, utilization 61.2%
   * - G1
     - same
     - routed
     - +30.6
     - +14.2
     - 0 router violations
   * - SO7
     - G1, whole sign-off
     - sign-off
     - +38.2
     - +13.3
     - 30 checks passed, record failed (no row yet), power 81.0 mW, drop
       1.98% and 2.32%
   * - SO8
     - G1, whole sign-off with ``--record``
     - sign-off
     - +38.2
     - +13.3
     - SIGNOFF PASS, 30 checks passed, 17 figures written to the record

SO7 ran every check on G1 and failed only the record check, since the
record had no row for the grade yet. SO8 repeated the run with ``--record``,
which wrote the grade's 17 figures to ``runs/signoff.csv``, and gave SIGNOFF
PASS with 30 checks passed in 12 min 7 s. Its summary lines follow.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spmv_engine_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The global-route slack (+16.3 ps) was within the few ps of the plan's gate,
so G1 went on to detailed routing, which gained 14 ps as release 1.0's runs
had.

One attempt at the whole sign-off of G1 was stopped and is not counted. The
picture target of the layout had called the layout's finish step without
the grade's settings, which ran the flow in the grade's folder with release
1.1's clock and thresholds, and the sign-off read that DEF and a GDS from
another run (slack -3.3 ps, GDS unlike the database). The target now passes
every setting of the grade, G1 was rebuilt with every stage's database
hash equal to the first build, and SO7 ran on it.


3 Worst paths by unit and class
===============================

The table gives the worst slack of each class in ps at each stage of G1
(``make grade-stage-triage``, ``make grade-triage``), setup at SS and hold
at FF in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Class
     - Placed setup
     - Placed hold
     - Tree setup
     - Tree hold
     - Route setup
     - Route hold
     - Routed setup
     - Routed hold
   * - Port in
     - +137.6
     - +1.2
     - +41.3
     - +15.2
     - +43.1
     - +15.1
     - +62.1
     - +14.6
   * - Port out
     - +161.6
     - +52.2
     - +74.3
     - +45.1
     - +86.2
     - +45.4
     - +90.7
     - +44.4
   * - M1
     - +111.4
     - +46.5
     - +31.9
     - +42.2
     - +27.3
     - +42.0
     - +30.6
     - +41.7
   * - M2
     - +138.1
     - +32.0
     - +82.4
     - +23.9
     - +90.4
     - +22.8
     - +92.5
     - +23.5
   * - M3
     - +237.3
     - +39.8
     - +34.6
     - +30.3
     - +36.2
     - +34.0
     - +38.3
     - +31.7
   * - A1
     - +151.6
     - +40.3
     - +35.8
     - +38.7
     - +31.0
     - +39.3
     - +38.1
     - +39.1
   * - A2
     - +153.7
     - +32.3
     - +45.9
     - +22.7
     - +27.7
     - +23.2
     - +38.6
     - +23.5
   * - A3
     - +254.4
     - +46.8
     - +39.0
     - +39.2
     - +32.8
     - +38.2
     - +39.5
     - +38.5
   * - Other registers
     - +134.3
     - +12.5
     - +36.6
     - +16.5
     - +16.3
     - +19.2
     - +32.1
     - +18.3
   * - Gate enables
     - +437.1
     - +75.2
     - +191.7
     - +168.7
     - +195.9
     - +173.3
     - +191.7
     - +167.8
   * - Scan chain
     - +437.6
     - +8.9
     - +434.7
     - +15.0
     - +426.1
     - +15.0
     - +459.6
     - +14.2
   * - Memory in
     - +199.3
     - -4.8
     - +88.5
     - +19.0
     - +75.3
     - +20.2
     - +103.0
     - +19.2

On the routed layout the worst setup path of each class and unit is, in
order: lanes[1] M1 (``operand_x[14]`` into ``m1_product_2[27]``, +30.6 ps),
lanes[3] M1 (+31.8 ps), the queue of banks[1] (``valid[1]`` into
``in_flight[22]``, +32.1 ps) and of banks[3] (+33.5 ps), banks[1] A1
(+38.1 ps), lanes[1] M3 (+38.3 ps) and banks[3] A2 (+38.6 ps). The beat-entry
stall into the advance copies keeps +55.6 ps, the drain's inputs +62.1 ps,
and the entry +102.4 ps. Hold is worst on the scan chain links (+14.2 ps)
and the drain's inputs (+14.6 ps). The tree took about 80 ps from every
class, and routing gave back 10 to 20 ps.


4 Thresholds and hold buffers
=============================

The threshold mix by unit on G1 is given below (``make grade-unit-image``,
which names each cell's unit as the picture does). Release 1.1 has no SLVT
cell and 961 LVT cells (2.8%).

.. code-block:: text

   unit          cells     SLVT      LVT      RVT   SLVT %    LVT %
   lanes[0]       2868        8      121     2739      0.3      4.2
   lanes[1]       2857        8      123     2726      0.3      4.3
   lanes[2]       2836        6      134     2696      0.2      4.7
   lanes[3]       2847        5      120     2722      0.2      4.2
   banks[0]       5085       44      111     4930      0.9      2.2
   banks[1]       4932       45      103     4784      0.9      2.1
   banks[2]       5006       22      100     4884      0.4      2.0
   banks[3]       4857       37      117     4703      0.8      2.4
   shuffle         263        2       43      218      0.8     16.3
   entry          1694        0        3     1691      0.0      0.2
   loader          380        0        0      380      0.0      0.0
   readout        1094        2        4     1088      0.2      0.4
   ring            546        0        0      546      0.0      0.0
   reset_sync       13        0        5        8      0.0     38.5
   ports          1547       18       44     1485      1.2      2.8
   clock           242        0      242        0      0.0    100.0
   all           37067      197     1270    35600      0.5      3.4

The SLVT share was 6.9% after placement, 0.5% after the tree and 0.5% on the
final netlist, against the 32% limit, so the plan's swap-back stage at 28%
was never needed. The repair after the tree sizes every cell for slack and
area and changed the threshold of 10,484 cells, mostly back to RVT.

G1 holds 2,126 hold buffers (1,553 from the repair after the tree and 573
after global routing), 1,433 ``BUFx2`` and 693 ``BUFx4``. Release 1.1 holds
1,868. The 14% more come with the shorter period's faster cells and the
port registers' tighter clock window.


5 Stage balance
===============

The worst arrival of each multiply and add stage at SS on G1 (``make
grade-checks``, flow extraction) is given below. The stages lie within
53.3 ps of each other against the 120 ps bar.

.. code-block:: text

   stage  unit    delay ps endpoints  worst path
   M1     0          900.6       134  lanes[0].lane.operand_x[2]$_DFF_P_/QN -> lanes[0].lane.multiplier.m1_product_0[19]$_DFF_P_/D
   M1     1          895.2       134  lanes[1].lane.operand_x[14]$_DFF_P_/QN -> lanes[1].lane.multiplier.m1_product_2[27]$_DFF_P_/D
   M1     2          891.4       134  lanes[2].lane.operand_x[14]$_DFF_P_/QN -> lanes[2].lane.multiplier.m1_product_2[26]$_DFF_P_/D
   M1     3          902.0       134  lanes[3].lane.operand_x[20]$_DFF_P_/QN -> lanes[3].lane.multiplier.m1_product_3[19]$_DFF_P_/D
   M2     0          813.8        55  lanes[0].lane.multiplier.m1_product_0[15]$_DFF_P_/QN -> lanes[0].lane.multiplier.m2_middle[4]$_DFF_P_/D
   M2     1          848.7        55  lanes[1].lane.multiplier.m1_product_2[3]$_DFF_P_/QN -> lanes[1].lane.multiplier.m2_middle[6]$_DFF_P_/D
   M2     2          819.5        55  lanes[2].lane.multiplier.m1_product_0[15]$_DFF_P_/QN -> lanes[2].lane.multiplier.m2_middle[7]$_DFF_P_/D
   M2     3          786.9        55  lanes[3].lane.multiplier.m1_product_0[19]$_DFF_P_/QN -> lanes[3].lane.multiplier.m2_lower_carry$_DFF_P_/D
   M3     0          848.4        32  lanes[0].lane.multiplier.m2_upper_carry[2]$_DFF_P_/QN -> lanes[0].lane.multiplier.result[21]$_DFF_P_/D
   M3     1          894.7        32  lanes[1].lane.multiplier.m2_lower_carry$_DFF_P_/QN -> lanes[1].lane.multiplier.result[22]$_DFF_P_/D
   M3     2          854.6        32  lanes[2].lane.multiplier.m2_upper_sum[1]$_DFF_P_/QN -> lanes[2].lane.multiplier.result[20]$_DFF_P_/D
   M3     3          872.5        32  lanes[3].lane.multiplier.m2_upper_carry[0]$_DFF_P_/QN -> lanes[3].lane.multiplier.result[17]$_DFF_P_/D
   A1     0          880.9        65  banks[0].bank.operand_sum[23]$_DFF_P_/QN -> banks[0].bank.adder.a1_smaller[2]$_DFF_P_/D
   A1     1          893.6        65  banks[1].bank.operand_product[24]$_DFF_P_/QN -> banks[1].bank.adder.a1_smaller[0]$_DFF_P_/D
   A1     2          874.3        65  banks[2].bank.operand_sum[25]$_DFF_P_/QN -> banks[2].bank.adder.a1_smaller[6]$_DFF_P_/D
   A1     3          891.4        65  banks[3].bank.operand_sum[25]$_DFF_P_/QN -> banks[3].bank.adder.a1_smaller[14]$_DFF_P_/D
   A2     0          860.6        47  banks[0].bank.adder.a1_subtract$_DFF_P_/QN -> banks[0].bank.adder.a2_leading_zeros[1]$_DFF_P_/D
   A2     1          848.2        47  banks[1].bank.adder.a1_subtract$_DFF_P_/QN -> banks[1].bank.adder.a2_leading_zeros[4]$_DFF_P_/D
   A2     2          854.8        47  banks[2].bank.adder.a1_subtract$_DFF_P_/QN -> banks[2].bank.adder.a2_leading_zeros[0]$_DFF_P_/D
   A2     3          900.0        47  banks[3].bank.adder.a1_subtract$_DFF_P_/QN -> banks[3].bank.adder.a2_leading_zeros[1]$_DFF_P_/D
   A3     0          855.0        32  banks[0].bank.adder.a2_leading_zeros[2]$_DFF_P_/QN -> banks[0].bank.adder.result[14]$_DFF_P_/D
   A3     1          845.2        32  banks[1].bank.adder.a2_leading_zeros[4]$_DFF_P_/QN -> banks[1].bank.adder.result[19]$_DFF_P_/D
   A3     2          884.8        32  banks[2].bank.adder.a2_leading_zeros[4]$_DFF_P_/QN -> banks[2].bank.adder.result[22]$_DFF_P_/D
   A3     3          858.2        32  banks[3].bank.adder.a2_leading_zeros[2]$_DFF_P_/QN -> banks[3].bank.adder.result[13]$_DFF_P_/D


6 Clock tree and memories
=========================

The tree's figures on G1 (``make grade-checks``) are given below, in ps.

=================================  ==============  ==============
Figure                             SS              FF
=================================  ==============  ==============
Register insertion, min to max     224.5 to 266.1  125.4 to 148.6
Register insertion, mean           230.2           132.7
Skew                               41.6            23.2
Register files' clock pins         225.8 to 256.6  134.3 to 142.5
=================================  ==============  ==============

Every register file's clock arrives inside the registers' window at both
corners, so ``make memory-clocks`` passes. The skew is 12.3 ps above the
29.3 ps that the same report gave for release 1.0's layout L5-f4 in R1
(``runs/release.rst``, section 3). Sign-off's clock checks pass on G1
(port-register skew 35.2 ps). This record does not hold sign-off's clock
skew of G1, which for release 1.1 was 28.7 ps in SO6 (``runs/eco.rst``).


7 Power, leakage and drop
=========================

Sign-off reads power on the workload at TT in SO7 (the functional mode, the
bench's workload run at 1 ns, 100% of pins annotated) and the static drop
at that power. The parts are given below, in mW.

========================================  ============  ============
Part                                      Release 1.1   Grade (SO7)
========================================  ============  ============
Internal                                  46.68         55.23
Switching                                 7.11          8.73
Leakage                                   1.04          1.04
Register files' 2 mW estimate (8 x 2)     16.0          16.0
Total                                     70.82         81.00
Register files in the total               53.74         60.22
Logic (total less register files)         17.08         20.78
========================================  ============  ============

The total is 6.0 mW under the 87.0 mW goal and just below the plan's 82 to
85 mW, because the logic took 20.8 mW against the plan's 21.7 to 24.2 mW
with 0.5% SLVT cells. The logic's energy a cycle rose from 20.1 pJ to
20.8 pJ (3%), with 7% more cells and hold buffers. Leakage at TT, SS and FF is almost
all the register files' 1.031 mW, which their typical view gives at every
corner. The logic's own leakage on the flow's extraction (``make
grade-leakage``) is 0.077 mW at SS and 0.0045 mW at FF, against 0.064 mW
and 0.0035 mW for release 1.1.

The static drop is 1.98% on VDD (13.8 mV, at a memory clock buffer near
lanes[0]'s memory) and 2.32% on VSS (16.3 mV, at banks[3]'s sum memory),
against 1.73% and 2.06% for release 1.1 and the 3% limit. Both stay below the
review's estimate of 2.6 to 2.9% on VSS (the design review, row 31).


8 Pictures
==========

``doc/floorplan_1ghz.png`` shows G1's cells by unit, drawn by ``make
grade-unit-image`` from the routed DEF, and ``doc/layout_1ghz.png`` the
routed layout, drawn by ``make grade-layout-image``. The units keep release
1.1's places: lanes in the west half under the x memories, banks in the east
half under the sum memories, the crossbar in the middle, the drain at the
south-east corner and the ring at the north-east corner.


9 Testbench and what was not checked
=====================================

The testbench, its patches and the cases were locked for the grade and are
unchanged. The bench ran at 1 ns through the design description's
``+period_ns``, and no fault was found in it or in the cases. Its open
four-state reset race stays as the release notes, section 10, list it.

The grade's register-file figures rest on the typical-only views, as for
release 1.1. The leakage at SS and FF is read on the flow's extraction, not
by the sign-off command, which reads power at TT only.
