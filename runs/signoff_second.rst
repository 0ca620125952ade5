==========================================
Sign-off of the routed rebuild
==========================================

1 Run
=====

The layout was rebuilt from a clean folder with ``make finish final-def``
and no overrides, on 8 threads. The netlist came from the frozen RTL with
the multiplier's M1 array cut into four 24 by 6 products (30,258 cells,
5,828 registers). The constraints gave the ring chain's gated scan output
no timed path from ``scan_en``, and the sign-off configuration listed the
reserved entry bits as unread inputs. The whole sign-off run was made with
``--record``, which wrote ``runs/signoff.csv``.

2 Layout
========

The figures of the flow at each stage are given below. Setup is at SS
under the layout's constraints, in which the scan outputs bind, and hold
is at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Register to register (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2) / util
   * - Placed
     - +54.2
     - +87.1
     - 0
     - -4.8 (ideal clocks)
     - 
     - 
     - 7,282 / 58%
   * - Global route
     - +33.8
     - +51.1
     - 0
     - +15.0
     - 0
     - 
     - 7,576 / 60%
   * - Routed, extracted
     - +39.4
     - +53.8
     - 0
     - +12.2
     - 0
     - 0
     - 7,576 / 60%

Placement and repair copied no register, because no register path was
late at any stage. The copies that the flow allows are of registers that a
port resets and of registers without a reset on a clock that never stops,
and the lanes' operand registers sit behind their clock gates.

3 Results
=========

The run passed every check. Two checks failed only on the pending list,
whose rows no longer covered a miss.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
     fail pending/synth/test=*: nothing fails under the pending row
     spmv_engine:gatesim:synth/test=*: remove the row
   FAIL  record       0 of 1 items passed
     fail pending/*: nothing fails under the pending row spmv_engine:record
   SIGNOFF FAIL spmv_engine (not signed off): 27 passed; failed: gatesim, record

The table below compares the main figures with the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, func at SS (ps)
     - +53.2
     - +68.1
   * - Hold slack, func at FF (ps)
     - +12.0
     - +11.5
   * - Stage spread at SS (ps), limit 141
     - 202
     - 51
   * - Port register skew, ``clk`` at SS (ps)
     - 6.9
     - 12.3
   * - Placed cells, utilization
     - 34,749, 59.4%
     - 35,513, 60.0%
   * - Static IR drop, VDD and VSS
     - 1.72%, 2.11%
     - 1.73%, 2.06%
   * - Power at TT on the workload (mW)
     - 70.6
     - 71.0
   * - Gate-level runs passed
     - 12 of 24
     - 24 of 24

The worst setup path runs through the adder from ``a1_subtract`` to
``a2_sum_zero`` in bank 1. The reset X check, the scan shift test and the
floorplan check pass on this layout, and the placed netlist was proved
equal to the RTL.

4 Confirming run
================

The pending list was emptied and ``runs/signoff.csv`` committed. A second
whole run on the same layout, without ``--record``, took 17 minutes and
ended as follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS spmv_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

No ECO was needed, since no check failed on the routed layout.
