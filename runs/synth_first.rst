============================================
First synthesis, queue depth and clock aim
============================================

1 Runs
======

The complete RTL was synthesized flat at the SS corner (0.63 V, 100 C) with
LVT and RVT cells, registers kept by name and polarity, and the layout's
constraints (both clocks at speed, ``scan_en`` free). The queue depth was
first varied through ``SPMV_QUEUE_DEPTH`` with everything else the same.
After the multiply and add stages were seen to land far apart at a 1,176 ps
aim, paths between core registers were built for 850 ps instead, while the
ports kept their budgets. Each run took 35 to 70 s on 8 threads.

2 Queue depth
=============

The table below gives the netlist at each depth, built for 1,176 ps. Cells
exclude the eight register-file macros, whose area is 2,201.5 um2 in every
run.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Registers
     - Cell area (um2)
     - Worst estimated setup slack (ps)
   * - 3
     - 20,571
     - 4,160
     - 2,981
     - +3
   * - 6
     - 24,496
     - 4,904
     - 3,584
     - +2
   * - 8
     - 28,049
     - 5,480
     - 4,085
     - +11

A queue entry costs 1,308 cells over the four banks from three to six
entries and 1,777 from six to eight. At depth 6 the multipliers came to
1,656 to 1,679 cells each against 5,000 planned, and the adders to 1,123 to
1,200 against 2,500. These two units make up almost all of the shortfall
against the planned size.

With placement adding about 3,000 hold buffers and clock-tree cells, depth 6
gives about 27,500 placed cells and depth 8 about 31,000. No accepted depth
reaches 48,000, and no logic is added to reach a size, so ``QUEUE_DEPTH`` is
8, the nearest.

3 Clock aim
===========

The table below compares the committed RTL at depth 8 built for 1,176 ps and
for 850 ps between core registers.

.. list-table::
   :header-rows: 1

   * - Aim
     - Cells
     - Registers
     - Cell area (um2)
     - LVT cells
     - Worst estimated slack at the aim (ps)
   * - 1,176 ps
     - 27,714
     - 5,516
     - 4,058
     - 3,704
     - +1
   * - 850 ps
     - 29,881
     - 5,516
     - 4,265
     - 8,732
     - +4

At 850 ps the latest paths run from the lanes' operand registers into the
first multiply stage (``lanes[0].lane.operand_x[1]`` to
``multiplier.m1_product_low[28]``) and from the banks' operand registers into
the first add stage (``banks[3].bank.operand_sum[30]`` to
``adder.a1_smaller[1]``). The worst port path is the reset gate on
``x_ready``, 19 ps inside its budget. On the ring clock the worst paths are
the held status bits, 988 ps inside their 1,176 ps bound. No SLVT cell is
used.

A first try that took the 326 ps from every clk path as setup uncertainty
also squeezed the port paths, and the reset gate on ``x_ready`` missed its
budget by 43 ps, so the margin was put on register-to-register paths alone.

4 Checks
========

The 850 ps netlist was proven equal to the RTL in 13 s. A placement trial of
it (scan flops swapped and chains stitched) was proven equal too, passed the
placed-design check under the layout and functional constraints, and passed
the early sign-off check of constraints, exceptions and taps in both modes.

5 Not checked
=============

The slack figures are estimates of synthesis without derates, before
placement. The unbuffered netlist's own timing shows the sum memories' write
masks 0.65 to 0.98 ns late, because one gate drives the 32 mask pins of a
half word; placement buffers such nets. The throughput at depth 8 rests on
the workload run.

4 Planned size
==============

These figures later set the planned size. The first estimate of about 48,000
placed cells took each multiplier at about 5,000 cells and each adder at
about 2,500. With the multipliers and adders as synthesized, the block comes
to about 36,000 placed cells at depth 8 (35,513 on layout L4-f3), which is
now the planned size, with a ceiling of 72,000 cells in the limits.
