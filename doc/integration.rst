=====================================
Ucluelet-SpMV engine integration
=====================================


1 Block
=======

``spmv_engine`` is handed to chip integration as one hardened ASAP7 block
with its long edge south. The chip carries 64 copies, one for each HBM3
pseudo-channel. ``make views`` writes every view from the routed database
into ``build/views`` and then checks them against the layout and against
each other. The small text views are also kept in the repository under
``views/``, and sign-off requires them to equal the ones just built. The
views are listed below.

==================================  =====================================================  =========
File                                Contents                                               Kept
==================================  =====================================================  =========
``spmv_engine.gds``                 Layout, with the register files as empty cells          no
``spmv_engine.lef``                 Abstract, signal pins on M5 and supply pins on M9      yes
``spmv_engine_func_SS.lib``         Timing model of the functional mode at SS              yes
``spmv_engine_func_FF.lib``         Timing model of the functional mode at FF              yes
``spmv_engine_shift_SS.lib``        Timing model of the scan shift mode at SS              yes
``spmv_engine_shift_FF.lib``        Timing model of the scan shift mode at FF              yes
``spmv_engine.v``                   Netlist with scan, without taps, fill and decap        no
``spmv_engine.spef``                Parasitics extracted from the routed layout            no
``spmv_engine_func_SS.sdc``         Stand-alone constraints, functional mode at SS         yes
``spmv_engine_func_FF.sdc``         Stand-alone constraints, functional mode at FF         yes
``spmv_engine_shift_SS.sdc``        Stand-alone constraints, scan shift mode at SS         yes
``spmv_engine_shift_FF.sdc``        Stand-alone constraints, scan shift mode at FF         yes
``spmv_engine.pins``                Pin order, each pin with its edge and centre           yes
``spmv_engine_arcs.txt``            Timing arcs of every port in each model                yes
==================================  =====================================================  =========

Each kept file says in its header that it is generated and by which
script, and holds no date or path, so that two builds from one database give
the same file. The netlist was proved equal to the RTL with ``scan_en`` held
at 0. The SPEF read with that netlist leaves no loaded net without
parasitics (the only drivers without them are 40 full-adder carry outputs
that drive nothing). The measured figures are collected in section 10,
each with the run that gave it.

Release 1.1 is the same block with the beat error flag added by an ECO
(the interface, Beats that break the entry rules). ``make eco-views`` writes
its views into ``build/eco/views`` in the same way, and the kept ones are in
``views_eco/``. Its abstract, pin order and arc table equal release 1.0's,
so the chip's floorplan and routing need no change. Its timing models and
stand-alone constraints differ only because the three new flops move the
mean clock arrival (208.207 against 208.192 ps at SS) and with it the
register that the budgets are measured from, which changes each port delay
by 0.61 ps at most. Its
netlist was proved equal to the patched RTL with ``scan_en`` held at 0,
and its view checks passed 68 of 68.


2 Placement and pins
====================

The 455 fabric pins lie on the south edge in the fabric's order, west to
east, with bit 0 first in each bus. The nonzero pins take the west half and
the x and drain pins the east half, as the Ucluelet-SpMV engine specification
gives in its Floorplan section. The clocks, resets, ring and scan pins lie on
the north edge. Every signal pin is one M5 shape on the die edge. The block
routes its signals on M1 to M7 and uses M8 and M9 for its power mesh only.

The pin order is given twice. ``flow/pin_order.txt`` is the floorplan's list
of edge, index, layer and port, and ``spmv_engine.pins`` is written from the
routed layout with the die and the centre of each pin in um. The fabric
neighbour must keep the same order. Data and valid inputs go into a register
through one buffer, and each output leaves a register through at most one
gate, as the port budgets in section 7 assume. ``y_ready`` is the exception
among inputs, since it enables the two-entry output buffer beside the ``y``
pins.

The abstract obstructs M1 to M9 over the whole die, except a clearance of the
layer's minimum spacing around each pin shape (24 nm on M5, 40 nm on M9).
The chip reaches the M5 pins from outside the die edge and the M9 supply
straps from above, and nothing above M9 is obstructed. Bits 51 to 63 of each
nonzero entry (``nz_data[63:51]``, ``[127:115]``, ``[191:179]`` and
``[255:243]``) are reserved and read by nothing inside. Their 52 pins exist in
the abstract and the GDS, but the GDS has no metal under their pin shapes, so
the chip's LVS sees them as ports without a net.


3 Power
=======

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.4 um wide and
repeated every 4.8 um for each rail, 33 of each. The block must be placed on
the chip's bump grid so that the 16 um pads fall at (20 + 40i, 20 + 40j) um
from the block's origin, with ``VDD`` where i + j is even. That gives four
pads for each rail.

Drops add from level to level, so the chip's bumps and package take what is
left of the 3% supply budget after the block's own static drop (section 10).
The specification puts each register file at an estimate of 2 mW, since
the register files have no power view of their own. The sign-off power run
counts more than that. It takes each register file at the figure of its
timing library on the workload, 4.72 mW (4.58 mW internal and 0.13 mW
leakage), and adds the 2 mW estimate on top, so each stands at 6.72 mW and
the eight at 53.7 mW of the block's 70.8 mW. The drop figures of section 10
rest on these currents, so they count about 4.7 mW a register file more than
the specification's estimate.


4 Clocks and resets
===================

The two clocks are given below. Their insertion delays and skews are in
section 10. Insertion delay is from the clock pin to the register clock
pins, and the chip's clock tree should balance against the mean.

============  ========  ============  ==========================
Clock         Period    Shift period  Setup and hold uncertainty
============  ========  ============  ==========================
``clk``       1.176 ns  10 ns         35 and 8 ps
``ring_clk``  5 ns      10 ns         150 and 8 ps
============  ========  ============  ==========================

The two clocks are asynchronous to each other, and every crossing inside the
block is a held request through a two-flop synchronizer.

``rst_n`` and ``ring_rst_n`` may fall at any time, and any low pulse is
caught while the domain's clock runs. Each is retimed by three flip-flops, so
assertion and release take effect on clock edges. At power-up both must be
held low, and every output is undefined until the third edge of its clock
after the pin first fell. The core reset is released at the third edge after
``rst_n`` rises. Counted from that edge, the first x beat can be taken at the
second edge and the first nonzero beat at the 130th, because the core first
clears the sum memories. The edges are given in the interface's Resets section.


5 Timing models
===============

The block comes with one Liberty model for each mode and corner. Each is
written in a session with only that corner loaded, so that the fast model
keeps the fast clock-to-output. The mode's constraints are read without
their driving cells, so that every arc and the mean register arrival count
from a clock pin that the chip drives. The models differ as below.

=========  ============  ===================================================================
Mode       ``scan_en``   Arcs of this mode alone
=========  ============  ===================================================================
func       0             None, since ``scan_out`` is gated to 0
shift      1             Clock-to-output from ``clk`` to ``scan_out[15:0]`` and from
                         ``ring_clk`` to ``scan_out[16]``
=========  ============  ===================================================================

The arcs of the port groups are the same in both modes otherwise, as given
below. ``spmv_engine_arcs.txt`` lists them port by port. Setup and hold arcs
to a scan flip-flop's data and scan inputs stay in both models, because
holding ``scan_en`` removes no check at a flip-flop.

===========================================  ======================================
Ports                                        Arcs
===========================================  ======================================
``nz_*``, ``x_*``, ``y_ready`` inputs        Setup and hold to ``clk``
``nz_ready``, ``x_ready``, ``y_*`` outputs   Clock-to-output from ``clk``
``ring_in_*``                                Setup and hold to ``ring_clk``
``ring_out_*``                               Clock-to-output from ``ring_clk``
``scan_in[15:0]``, ``scan_in[16]``           Setup and hold to ``clk``, ``ring_clk``
``rst_n``, ``ring_rst_n``                    Setup to ``clk``, ``ring_clk``, no hold
Reserved ``nz_data`` bits, ``scan_en``       None
``clk``, ``ring_clk``                        Pulse width, period, tree paths
===========================================  ======================================

``scan_en`` is held by case analysis in both models, so neither times it.
It must settle before the first shift edge and stay until the last one, with
both clocks slowed for shift. The clock pins also carry the shortest and
longest clock path inside the block, for a chip that times with ideal
clocks. With propagated clocks every arc already
counts from the clock pin. The cell area in the models (7,468 um2) is the
cells' area, and the abstract gives the outline. The register files have a
typical view only, and their timing inside the block is derated by 10%.


6 Stand-alone constraints
=========================

The SDCs time the block's netlist with its SPEF, one mode and corner each.
They read no other file and call no procedure of the sign-off
installation, so they load in any timer that reads SDC. Units are ps and
fF. They hold the clocks, uncertainties, case
analysis, derates, drivers, loads and port delays of the mode's own
constraints, and every exception with its written reason.

Each port delay counts from the clock edge at the block's clock pin. It is
the port's budget plus the clock arrival at a reference register, the one
closest to the mean arrival of all registers, and output delays subtract
that arrival. Maximum delays take the late arrival and minimum delays the
early one, as sign-off does. The reference register and its early and late
arrival stand in each file's header. Inputs are driven by
``BUFx2_ASAP7_75t_R``, as in sign-off. In OpenSTA the SDCs give the same
worst slack as the project's own constraints, within 1 ps, on input and
output paths at both corners and in both modes. A timer that takes the
other arrival for output delays will read the output paths differently.


7 Port budgets
==============

The budgets outside the block are given below. They count from the mean
clock arrival at the block's registers, and are met at both corners.

==========================  ==============  ==============  ===========
Ports                       Input delay     Output delay    Load
==========================  ==============  ==============  ===========
``nz_*``, ``x_*``, ``y_*``  470 ps          470 ps          5 fF
``ring_in_*``               2.5 ns                          10 fF
``ring_out_*``                              2.5 ns          10 fF
``scan_*`` (shift mode)     2.5 ns          2.5 ns          5 fF
``scan_*`` (func mode)      470 ps          470 ps          5 fF
==========================  ==============  ==============  ===========

Inputs are driven by ``BUFx2_ASAP7_75t_R`` in the analysis. The minimum
outside delay is 0 on every port.

The models were checked against these budgets as a chip would load them.
Each model is one instance in a top that wires its ports out, with ideal and
propagated clocks at its clock pins, and every outside register is clocked
at the mean register arrival M of section 10. Each input is driven by
``BUFx2_ASAP7_75t_R`` with delay D, and its setup arc S and hold arc H are
read at that buffer's slew. With period T, setup uncertainty U and budget B,
and C an output's clock-to-output, the checks are the following.

* ``S + M + B + D <= T - U`` for an input's setup
* ``C - M + B <= T - U`` for an output's setup
* ``H + 8 ps <= M + D`` for an input's hold, with 0 ps outside
* ``M + 8 ps <= C`` for an output's hold, with C the shortest clock-to-output

The arcs in the models do not include the uncertainty, which the timer adds.
Every timed port of every model met all four (section 10).


8 Scan
======

The block has 17 scan chains. Chains 0 to 15 run on ``clk`` with 356 or 357
flip-flops each, and chain 16 runs on ``ring_clk`` with 115. The
synchronizers' flip-flops are on no chain. ``scan_en`` selects shift on every
scan flip-flop and opens every clock gate. Each scan flip-flop drives its
successor from its inverted output, so a chain inverts its data once for
each flip-flop. Each ``scan_out`` is the last flip-flop's output gated by
``scan_en``, so it reads 0 in the functional mode. ``scan_en`` must be 0 in
the functional mode, where it is held by case analysis. The chip times shift
with the shift models and SDCs.


9 Register files
================

The GDS holds the eight register files as instances of an empty cell named
``fakeregfile_128x64``. The chip must merge the register files' layout into
that cell by its name, and then run DRC and LVS on the merged layout, because
the block's own checks saw the register files only as abstracts. Their pins
are all on the left edge on M4, as the register file's abstract gives them.


10 Figures
==========

The figures below were measured on the layout of run L5-f4, with the
sign-off run SO5 for power and drop and the own checks and ``make views``
for the rest. The release run R1 rebuilt the same layout from a fresh clone
and gave the same figures. The register files' figures rest on their typical-only timing
view and a power estimate, so they are estimates.

==================================================  =====================================  ======
Figure                                              Value                                  Run
==================================================  =====================================  ======
Outline                                             162.27 by 84.24 um                     L5-f4
Signal pins on M5, south and north                  455 and 137                            L5-f4
Power at TT on the workload, all counted           70.8 mW                                SO5
Register files in it, eight at 4.72 + 2 mW          53.7 mW                                SO5
Static drop inside the block, ``VDD``               1.73% of the supply                    SO5
Static drop inside the block, ``VSS``               2.06% of the supply                    SO5
``clk`` insertion at SS, min, mean and max          220, 227 and 250 ps                    L5-f4
``clk`` insertion at FF, min, mean and max          124, 130 and 147 ps                    L5-f4
``clk`` skew at SS and FF                           29.3 and 23.3 ps                       L5-f4
``ring_clk`` insertion at SS and FF                 76 to 78 and 42 to 45 ps               L5-f4
``ring_clk`` skew at SS and FF                      2.5 and 2.6 ps                         L5-f4
Register files' ``clk`` insertion at SS and FF      224 to 243 and 133 to 140 ps           L5-f4
Mean register arrival M of ``clk``, SS and FF       193.6 and 113.2 ps                     L5-f4
Mean register arrival M of ``ring_clk``, SS and FF  52.6 and 32.1 ps                       L5-f4
Fabric setup slack through the func SS model        156.8 ps (``x_ready``)                 L5-f4
Fabric hold slack through the func FF model         24.2 ps (``nz_data[203]``)             L5-f4
Ring hold slack through the func FF model           19.1 ps (``ring_in_frame[22]``)        L5-f4
Scan hold slack through the shift FF model          16.9 ps (``scan_in[16]``)              L5-f4
Scan setup slack through the shift SS model         7,176 ps (``scan_out[16]``)            L5-f4
==================================================  =====================================  ======

Insertion delays are late arrivals with the clock pin driven by
``BUFx2_ASAP7_75t_R``, as sign-off drives it. M is the mean register arrival
that the models count from, midway between early and late, with nothing
driving the clock pin. Slack through a model is the least margin left in
the inequalities of section 7.
