=====================================
Ucluelet-SpMV engine integration
=====================================


1 Block
=======

``spmv_engine`` is handed to chip integration as one hardened ASAP7 block of
162.27 by 84.24 um, with its long edge south. The chip carries 64 copies, one
for each HBM3 pseudo-channel. The views are built from the committed sources
by ``make views`` into ``build/views``, and they are listed below.

========================  ===========================================================
File                      Contents
========================  ===========================================================
``spmv_engine.gds``       Layout, with the register files as empty cells
``spmv_engine.lef``       Abstract, pins on M5 and supply pins on M9
``spmv_engine_SS.lib``    Timing view at SS (0.63 V, 100 C)
``spmv_engine_FF.lib``    Timing view at FF
``spmv_engine.v``         Netlist with scan, without taps and fill
``spmv_engine.spef``      Parasitics extracted from the routed layout
``func.sdc``              Constraints of the functional mode
``shift.sdc``             Constraints of the scan shift mode
``spmv_engine.pins``      Pin order, each pin with its edge and place
========================  ===========================================================

Each timing view is written in a session with one corner loaded, from the
functional constraints without driving cells, so that the fast view keeps
the fast clock-to-output. The register files have a typical view only, and
their timing inside the block is derated by 10%.


2 Placement and pins
====================

The 455 fabric pins lie on the south edge in the fabric's order, west to
east, with bit 0 first in each bus. The nonzero pins take the west half and
the x and drain pins the east half, as the Ucluelet-SpMV engine specification
gives in its Floorplan section. The clocks, resets, ring and scan pins lie on
the north edge. Every signal pin is on M5. The block routes its signals on M1
to M7 and uses M8 and M9 for its power mesh only, so the abstract blocks every
layer over the die.

The fabric neighbour must keep the same pin order. Data and valid inputs go
into a register through one buffer, and each output leaves a register through
at most one gate, as the port budgets below assume. ``y_ready`` is the
exception among inputs, since it enables the two-entry output buffer beside
the ``y`` pins.


3 Power
=======

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.4 um wide and
repeated every 4.8 um for each rail. The block must be placed on the chip's
bump grid so that the 16 um pads fall at (20 + 40i, 20 + 40j) um from the
block's origin, with ``VDD`` where i + j is even. That gives four pads for
each rail. The figures below are from the signed-off run on the workload.

=========================================  =====================================
Figure                                     Value
=========================================  =====================================
Power at TT on the workload                71.0 mW, 53.7 mW of it register files
Static drop inside the block, VDD          1.73% of the supply
Static drop inside the block, VSS          2.06% of the supply
=========================================  =====================================

Drops add from level to level, so the chip's bumps and package take what is
left of the supply budget. Against the 3% that the block is held to, that is
1.27% on ``VDD`` and 0.94% on ``VSS``. The register files' power is an
estimate of 2 mW each, since they have no power view.


4 Clocks and resets
===================

The clocks and their figures in the signed-off layout are given below.
Insertion delay is from the clock pin to the register clock pins, and the
chip's clock tree should balance against the mean.

============  ========  ======================  ======================  ==============
Clock         Period    Insertion at SS (ps)    Insertion at FF (ps)    Skew at SS
============  ========  ======================  ======================  ==============
``clk``       1.176 ns  225 to 245, mean 233    127 to 144, mean 133    19.5 ps
``ring_clk``  5 ns      76 to 78                43 to 45                2.7 ps
============  ========  ======================  ======================  ==============

The register files' clock pins see 146 to 306 ps at SS. The two clocks are
asynchronous to each other, and every crossing inside the block is a held
request through a two-flop synchronizer. In the shift mode both clocks run
at 10 ns.

``rst_n`` and ``ring_rst_n`` may fall at any time, and any low pulse is
caught while the domain's clock runs. Each is retimed by three flip-flops, so
assertion and release take effect on clock edges. At power-up both must be
held low, and every output is undefined until the third edge of its clock
after the pin first fell. The core reset is released at the third edge after
``rst_n`` rises. Counted from that edge, the first x beat can be taken at the
second edge and the first nonzero beat at the 130th, because the core first
clears the sum memories. The edges are given in the interface's Resets section.


5 Port budgets
==============

The budgets outside the block are given below. They count from the mean
clock arrival at the block's registers, and are met at both corners in the
signed-off run.

==========================  ==============  ==============  ===========
Ports                       Input delay     Output delay    Load
==========================  ==============  ==============  ===========
``nz_*``, ``x_*``, ``y_*``  470 ps          470 ps          5 fF
``ring_in_*``               2.5 ns                          10 fF
``ring_out_*``                              2.5 ns          10 fF
``scan_*`` (shift mode)     2.5 ns          2.5 ns          5 fF
==========================  ==============  ==============  ===========

Inputs are driven by ``BUFx2_ASAP7_75t_R`` in the analysis.


6 Scan
======

The block has 17 scan chains. Chains 0 to 15 run on ``clk`` with 356 or 357
flip-flops each, and chain 16 runs on ``ring_clk`` with 115. The
synchronizers' flip-flops are on no chain. ``scan_en`` selects shift on every
scan flip-flop and opens every clock gate. Each scan flip-flop drives its
successor from its inverted output, so a chain inverts its data once for
each flip-flop. Each ``scan_out`` is the last flip-flop's output gated by
``scan_en``, so it reads 0 in the functional mode. ``scan_en`` must be 0 in
the functional mode, where it is held by case analysis.
