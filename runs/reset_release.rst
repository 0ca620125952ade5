===================================================
Core reset released on a clock edge in netlist runs
===================================================

1 Design
========

The core reset passes the three flops of ``reset_sync``. The pin ``rst_n``
clears the capture flop ``released`` at once, and its rise is taken at the
next rising edge of ``clk``. The flops ``released_sync`` and ``reset`` retime
it, so that the reset falls two edges after the capture, at edge R. The x
loader's ready register then rises at R + 1, and the beat entry's ready
register at R + 129, one edge after the bank-clear flag (the interface,
Core reset).

In the final netlist the capture flop is ``core_reset_sync.released$_DFF_PN0_``,
a ``DFFASRHQNx1_ASAP7_75t_R``. Its ``RESETN`` pin is driven from ``rst_n``
through the input buffer ``input564`` (``BUFx2_ASAP7_75t_R``, net ``net564``).
Its ``CLK`` pin hangs from ``clknet_leaf_33_clk``, seven buffers below the
clock pin (``clkbuf_0_clk``, ``clkbuf_leaf_0_clk``, ``clkbuf_1_0_0_clk``,
``clkbuf_2_3_0_clk``, ``clkbuf_3_3_0_clk``, ``clkbuf_4_6__f_clk``,
``clkbuf_leaf_33_clk``). The synthesized netlist holds the same cell with
``CLK`` on ``clk`` and ``RESETN`` on ``rst_n``.


2 Reproduction
==============

The run was rebuilt from the netlist X check of the checks' make include.
The simulator runs in four states from X, with the kit's cell models and
their LVT and SLVT wrappers, without their timing. It takes the testbench
files of the design description, with the final netlist in place of the
RTL, and ``+test=core_reset +period_ns=1.176`` at seed 1. It ends in 2 s
with the six errors of the verification record (Not run), as below.

::

  BENCH ERROR 1328000 cycle 1129 core_reset: x_ready 0 after edge R + 1 of a core reset release, expected to rise at R + 1
  BENCH ERROR 1479000 cycle 1257 core_reset: nz_ready 0 after edge R + 129 of a core reset release, expected high from R + 129
  BENCH ERROR 2473000 cycle 2102 core_reset: x_ready 0 after edge R + 1 of a core reset release, expected to rise at R + 1
  BENCH ERROR 2623000 cycle 2230 core_reset: nz_ready 0 after edge R + 129 of a core reset release, expected high from R + 129
  BENCH ERROR 3626000 cycle 3083 core_reset: x_ready 0 after edge R + 1 of a core reset release, expected to rise at R + 1
  BENCH ERROR 3777000 cycle 3211 core_reset: nz_ready 0 after edge R + 129 of a core reset release, expected high from R + 129
  BENCH RESULT core_reset: 3168 nz beats, 2624 x beats, 3864 drain beats, 92 ring frames, 6 errors

Each pair of errors comes from one of the three resets at rest. These wait
for a rising edge and raise ``rst_n`` in the same time step. The six resets
in traffic raise the pin between edges and pass. The results of the runs
made for this finding are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Run, ``test=core_reset`` at seed 1
     - Errors
   * - RTL, four states
     - 0
   * - Final netlist, four states from X
     - 6
   * - Hand-off netlist, four states from X
     - 6
   * - Synthesized netlist, four states from X
     - 6
   * - Final netlist, engine in the simulator's two-state form from a random
       start
     - 0
   * - Final netlist, copy of the testbench with the pin of the resets at
       rest raised 10 ps after the edge
     - 0
   * - RTL, the same copy of the testbench
     - 0

The eleven other testbench runs on the final netlist, in four states from X,
pass.


3 Trace
=======

The RTL and the final netlist were run side by side with a probe that reads
the synchronizer, the three registers that the reset clears first and the
two outputs 0.1 ns after each edge. The table gives the values of the first
reset at rest as RTL and netlist pairs. The pin rises at edge 1126.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``released``
     - ``released_sync``
     - ``reset``
     - ``loader.ready`` (``x_ready``)
     - ``readout.clear_done``
     - ``entry.ready`` (``nz_ready``)
   * - 1125
     - 0, 0
     - 0, 0
     - 1, 1
     - 0, 0
     - 0, 0
     - 0, 0
   * - 1126
     - **1, 0**
     - 0, 0
     - 1, 1
     - 0, 0
     - 0, 0
     - 0, 0
   * - 1127
     - 1, 1
     - **1, 0**
     - 1, 1
     - 0, 0
     - 0, 0
     - 0, 0
   * - 1128
     - 1, 1
     - 1, 1
     - **0, 1**
     - 0, 0
     - 0, 0
     - 0, 0
   * - 1129
     - 1, 1
     - 1, 1
     - 0, 0
     - **1, 0**
     - 0, 0
     - 0, 0
   * - 1130
     - 1, 1
     - 1, 1
     - 0, 0
     - 1, 1
     - 0, 0
     - 0, 0
   * - 1256
     - 1, 1
     - 1, 1
     - 0, 0
     - 1, 1
     - **1, 0**
     - 0, 0
   * - 1257
     - 1, 1
     - 1, 1
     - 0, 0
     - 1, 1
     - 1, 1
     - **1, 0**
   * - 1258
     - 1, 1
     - 1, 1
     - 0, 0
     - 1, 1
     - 1, 1
     - 1, 1

The first register that differs is the capture flop at edge 1126. Every
register after it follows the RTL's sequence exactly one edge late, and
the bank clear takes 128 edges in both. The testbench's own model of the
synchronizer releases with the RTL, so it expects R at edge 1128, where the
netlist's ``reset`` falls at 1129.


4 Cause
=======

At edge 1126 the clock edge and the rise of ``rst_n`` fall in one time step,
whose order of events the language leaves free. The kit's flop is a
user-defined primitive behind an inverter on ``RESETN``, and the simulator
updated it on its clock before it resumed the testbench process that had
waited for the edge and then raised the pin. The flop saw ``RESETN`` low at
its edge, held the reset and took the release at the next edge. The RTL's
capture flop and the testbench's model of it are processes woken by the same
edge, and here they ran after the pin had risen. An event trace of the
netlist run shows ``net564`` rising at 1323.588 ns, the time of edge 1126,
and the flop's ``QN`` falling only at 1324.764 ns, the next edge.

X plays no part, because every input of the flop is known at that edge, and
the clock tree is not needed, because the synthesized netlist lags in the
same way with the flop on ``clk`` and ``rst_n``.

The smallest case holds the kit's flop, its seven clock buffers and its
input buffer beside the testbench's model of the flop, about 100 lines in
``tests/reset_release``. Its cases and results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Case
     - Model
     - Kit flop
     - Result
   * - Pin raised at the edge, seven clock buffers
     - edge 3
     - edge 4
     - late
   * - Pin raised at the edge, clock pin driven directly
     - edge 3
     - edge 4
     - late
   * - Pin raised at the edge, without the input buffer (0 and 7 buffers)
     - edge 3
     - edge 4
     - late
   * - Pin raised 10 ps after the edge
     - edge 4
     - edge 4
     - same
   * - Pin raised 10 ps before the edge
     - edge 4
     - edge 4
     - same
   * - Pin raised at the edge, clock 0.2 ns late at the flop
     - edge 3
     - edge 3
     - same
   * - Pin raised at the edge, flop in the simulator's two-state form
     - edge 3
     - edge 3
     - same

The lag goes away when the pin leaves the clock's time step, when the clock
reaches the flop later than the pin (0.2 ns stands for the tree's insertion
delay of 210 to 249 ps at SS), or when the simulator runs the flop in its
two-state form. The sign-off command's gate-level runs, which start from
random values in two states on their own cell models, pass in the same way.
The case that expects the cell to match the model at the edge itself fails,
as below.

::

  RESET_RELEASE buffers 7, leaf delay 0.000 ns, pin offset 0.000 ns: model released at edge 3, cell at edge 4
  ERROR: tests/reset_release/reset_release_tb.sv:96: RESET_RELEASE FAIL: expected same, cell 1 edges from the model


5 Timing at the register
========================

The sign-off timing checks the capture flop's recovery from ``rst_n`` under
the one-period bound of the common constraints. Its removal is not timed,
because the pin follows no clock and its hold check is dropped. The stages
after the capture flop and the reset's paths into the ready registers are
ordinary timed paths. The table gives their slacks in ps, with the sign-off
SPEF on the routed database. The two synchronizer stages and the recovery
agree with the sign-off command's own figures. The three paths from
``reset`` are reported from that register, because the worst path into each
of these pins starts elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoint
     - Recovery or setup, SS
     - Hold, FF
   * - ``core_reset_sync.released`` ``RESETN`` from ``rst_n``
     - +1,176.8 (recovery)
     - not timed
   * - ``core_reset_sync.released_sync`` ``D``
     - +996.6
     - +22.0
   * - ``core_reset_sync.reset`` ``D``
     - +976.7
     - +26.1
   * - ``loader.ready`` ``D`` from ``reset``
     - +788.4
     - +95.8
   * - ``entry.ready`` ``D`` from ``reset``
     - +539.0
     - +182.4
   * - ``readout.clear_done`` ``D`` from ``reset``
     - +597.7
     - +116.4

The sign-off command gives +1,174.4 ps of recovery at FF. Its recovery
report at SS reads as below.

::

  Startpoint: rst_n (input port)
  Endpoint: core_reset_sync.released$_DFF_PN0_
     3.2    3.2 ^ rst_n (in)
    26.6   29.8 ^ input564/Y (BUFx2_ASAP7_75t_R)
     0.1   29.9 ^ core_reset_sync.released$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
  1176.0 1176.0   max_delay
    30.7 1206.7   library recovery time
         1176.8   slack (MET)

At SS ``RESETN`` rises 29.9 ps after the pin, and the clock reaches the flop
209.7 to 249.4 ps after the clock pin's edge (14.8 ps and 125.0 to 146.9 ps
at FF). A pin that rises with the clock edge thus reaches the flop about
180 ps before its clock at SS, and about 110 ps before at FF. By these
figures the timed layout takes the release at that edge, as the RTL and the
testbench's model do.


6 Conclusion
============

The six errors come from the simulator, not from the netlist. In a
zero-delay four-state run the reset pin is released in the time step of a
clock edge, and the kit's flop takes its clock before the pin. The netlist
does not differ from the RTL there, the hand-off netlist was proved equal to
the RTL, and by the sign-off timing the layout releases at the edge that the
testbench expects. No change to the netlist follows, and the item is no
longer open as a fault of the design.

The small case and the timing script are own checks, ``make reset-release``
and ``make reset-release-timing``, and run with the others in
``make signoff``. The testbench is left as it is. Its resets at rest still
raise ``rst_n`` in the time step of an edge, so the core_reset run on a
netlist in four states from X still shows the six errors, which are listed
in the verification record. Raising the pin a fraction of a cycle after the
edge, as the resets in traffic do, would remove them.
