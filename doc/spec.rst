=====================================
Ucluelet-SpMV engine specification
=====================================


1 Design
========

The engine ``spmv_engine`` multiplies a column-blocked sparse matrix by a
vector in IEEE binary32. It takes one 256-bit beat of four nonzeros per core
cycle, multiplies each nonzero by its x value in one of four lanes, and sends
each product through a 4x4 crossbar to the row bank that owns its row. The
bank adds the product into a partial sum held in SRAM. When the last column
block of a 1,024-row block has been summed, the drain returns the 1,024 sums,
four rows a cycle, and clears the banks. A register ring on its own slow clock
sets the number of column blocks in a row block and reads status.

The block is one flat level on ASAP7, clocked at 1,176 ps (850 MHz) at SS,
0.63 V and 100 C. It holds eight ``fakeregfile_128x64`` macros. The planned
size is about 36,000 placed cells at a queue depth of 8 (section 2). The
block is kept flat because the crossbar and the advance net span the whole
block. The ports, beat layouts and registers are given in
the Ucluelet-SpMV engine interface.


2 Units
=======

The RTL has one module per file under the names below. Every unit runs on
``clk`` except the ring side of ``ring_node``, which runs on ``ring_clk``.

================  ======  ===============================================================
Module            Copies  Contents
================  ======  ===============================================================
beat_entry        1       Entry and skid registers, window select, row-block count
xwin_loader       1       x port input register and window buffer state
lane              4       x memory, read and operand registers, multiplier (edges 1 to 5)
fp32_mul          4       Multiply stages M1 to M3, product rounded in M3
crossbar          1       Take masks, advance register and its clones, row-block end
conflict_queue    4       Product queue with row hazard select
row_bank          4       Issue, operand select, sum memory and adder
fp32_add          4       Add stages A1 to A3, sum rounded in A3
drain             1       Drain, two-entry output buffer and bank clear
ring_node         1       Register ring, settings and status crossings
spmv_engine       1       Top level
================  ======  ===============================================================

Memories, clock gates and synchronizers are used only through the wrappers
``sram_128x64``, ``clock_gate`` and ``sync_2ff``, and each reset enters
through ``reset_sync``. The conflict-queue depth ``QUEUE_DEPTH`` (3 to 8)
is the sizing parameter, at about 1,300 to 1,800 cells an entry over the four
banks. It is set to 8, the largest accepted depth, and the workload run must
meet its goal there.

The first estimate of the block was about 48,000 placed cells. It took each
multiplier at about 5,000 cells and each adder at about 2,500, while the first
synthesis mapped them to about 1,670 and 1,160 cells. The function as
specified gives about 28,000 logic cells at depth 8, and scan, the clock tree,
hold buffers and timing repair bring the placed count to about 36,000, which
is the planned size. The ceiling of 72,000 cells in the limits is twice that.
No logic is added or removed to reach a size. It is set in the engine package,
which the RTL and the testbench both import, and the define
``SPMV_QUEUE_DEPTH`` overrides it for the depth-3 throughput run only.


3 Memories
==========

Each ``fakeregfile_128x64`` macro holds 128 words of 64 bits with one read and
one write port. It measures 8.36 by 33.6 um and has all its pins on the west
edge on M4. Both port clocks are tied to ``clk``. The four x memories hold one
copy of the x windows each, one per lane. The four sum memories hold 256
partial sums each, one per bank.

The behaviour at a rising edge of ``clk`` is given below. The project's
simulation model of the macro behaves the same way. It also turns a read or
write with an unknown enable or address into unknown data.

====================================================  ==========================================================
Condition at the edge                                 Result
====================================================  ==========================================================
Read enable high                                      The addressed word appears on the read data after the edge
Read enable high on the word written at that edge     The read returns the old word
Read enable low                                       The read data holds its last value
Write enable high                                     Bits whose mask bit is 1 take the write data, others keep
Power-up                                              Contents and read data unknown
====================================================  ==========================================================

An x memory word is addressed as ``{buffer, column[6:1]}`` and holds columns
``2j`` and ``2j+1`` in its low and high halves. The loader writes whole words.
A sum memory word is addressed as ``local_row[7:1]`` and holds the even local
row in bits 31:0 and the odd one in bits 63:32. The adder writes one half under
the mask of ``local_row[0]``, and the drain writes whole words of zero.


4 Pipeline
==========

A row's bank is ``row[1:0]`` and its place in the bank is
``local_row = row[9:2]``. The table below gives the edge at which each step is
registered, counted from the edge at which the beat is taken.

=======  ==================================================================
Edge     Step
=======  ==================================================================
0        Beat captured in the entry register
1        x memory read address ``{window, column[6:1]}`` latched
2        Operand registers (value, and the x half chosen by ``column[0]``)
3 to 5   Multiply stages M1, M2 and M3 (M3 holds the rounded product)
6        Product taken into its bank's conflict queue
7        Issue, with the sum memory read address ``local_row[7:1]`` latched
8        Adder operand registers (sum from memory or forwarded, product)
9 to 11  Add stages A1, A2 and A3 (A3 holds the rounded sum)
12       Partial-sum write latched with the half mask of ``local_row[0]``,
         and the sum copied into the write-stage register
=======  ==================================================================

Without contention a product's partial sum is written 12 edges after its
beat is taken, one inside the 13-edge bound. The spare edge is held for a
crossbar register, should placed timing need one. The multiply and add
stages are cut so that their worst paths, post-route at SS, lie within 141 ps
(12% of the period) of each other.


5 Flow control
==============

5.1 Lane advance
----------------

The four lanes advance together from the entry register to M3, so products
leave the lanes in beat order. One advance value, held in five registers with
the same input, moves them. The registers ``advance_lane[0]`` to
``advance_lane[3]`` drive the clock gate and the x memory read enable of their
lane, and ``advance_entry`` drives the entry. They are kept apart in synthesis
so that each can be placed beside its loads.

A beat moves from the entry register into the lanes at an edge at which the
lanes advance, the entry holds a beat, its window is loaded and the entry is
not stopped for a drain. Otherwise the lanes take a bubble. A beat that
arrives while the entry register is held waits in the skid register, and
``nz_ready`` is computed one cycle ahead as if a beat arrives at every edge at
which it is high, so it never depends on ``nz_valid``.

5.2 Crossbar
------------

Each cycle the products in M3 that are not yet taken are offered to their
banks. A bank takes its products in lane order, as many as its free entries
(``QUEUE_DEPTH`` less its registered count). Products left over stay in M3,
and the lanes hold until every product of that beat has been taken. Partial
acceptance is needed because one beat can carry four products for one bank
while the queue has fewer free entries.

5.3 Advance look-ahead
----------------------

The advance value is computed one cycle ahead of the edge it controls. It
looks at the products that will sit in M3 after the coming edge, which are
those now in M2 if the lanes advance at the coming edge, or the untaken ones
in M3 if they do not. Each lane carries ``row[1:0]`` down from the entry for
this. For each bank the count used is the queue count after the coming edge,
which adds the products taken at that edge and subtracts an issue decided in
the current cycle. No issue is assumed at the edge that the new value
controls. The lanes advance at that edge when, for every bank, this count plus
the bank's products in M3 is at most ``QUEUE_DEPTH``. Every product in M3 is
therefore taken at the edge at which the lanes leave it.

5.4 Beat check
--------------

The entry checks each beat at the pins as it is taken, whether the beat goes
into the entry register or the skid register. In the 1.3 metal revision a
beat in which any entry above the lowest end-of-block entry has ``valid`` high
sets the beat error flag at that edge. In releases 1.1 and 1.2 and the 1.3
base an entry above it with ``valid`` or ``end_of_block`` high sets it, so the
fabric's padding of a column block's last beat with ``end_of_block`` high and
``valid`` low sets it on almost every stream. Only the core reset clears the
flag, and it reaches the ring in the status word (section 13), where it reads
as ``STATUS[19]``.

The flag changes nothing in the handling of the beat, which is that of
release 1.0. The entry's window and row-block count, the loader's buffer
release and the crossbar's row-block end each use the OR of the beat's four
end-of-block bits. A beat therefore ends one column block at most, flips the
window once and releases one buffer. Every entry with ``valid`` high goes
down its lane as a product and reads the same window as the rest of its beat.
The outcome of each kind of such beat is given in the Ucluelet-SpMV engine
interface, Beats that break the entry rules.


6 Hazards and forwarding
========================

Each cycle a bank issues the oldest queued product whose row has no older
product in the queue and whose previous product on that row issued at least
four edges before. The queue keeps its entries in age order, and products of
one beat enter it in lane order. The issue distance ``d``, counted in edges
from the previous product on the same row, chooses the sum operand as given
below.

=========  ======================================================================
``d``      Sum operand
=========  ======================================================================
1 to 3     None, the product waits (its predecessor is at issue, operand or A1)
4          The A3 register
5          The write-stage register, because the memory read latched at the
           write edge returns the old word
6 or more  The memory word
=========  ======================================================================

Products for other rows pass a waiting one, but products for one row issue
in the order in which they entered the queue. Every row is therefore summed
in beat order, lower lane first, whatever the stalls. Two rows in one memory
word never conflict, because each write changes only its own half. No
ordering rule depends on what a read returns for the word written at the same
edge, because that read is ignored at a distance of 5 and the drain's zero
write trails its read. The memory model returns the old word all the same.


7 x window double-buffering
===========================

Each x memory holds two window buffers of 64 words. The loader fills buffer
0 first after a reset and then alternates. A window is marked loaded at the
edge that writes its 64th beat, and the entry starts with window 0 and flips
its window after each beat that holds an end-of-block entry. A beat of a
column block moves into the lanes only when its window is loaded.

A buffer is released for loading at the edge at which the operands of the
end-of-block beat enter the operand registers. A stalled read of that window
therefore never sees new data, because the memory output holds while the read
enable is low. ``x_ready`` is high when the buffer that the next x beat would
fill is neither loaded nor in use. The ready register counts a beat at every
edge at which ``x_ready`` is high, whether or not one is taken, which keeps
``x_valid`` out of its logic. After an edge with ``x_ready`` high and no beat
taken, the buffer of the beat after the next one therefore decides. An x beat
is taken into an input register and written into all four x memories at the
next edge.


8 Drain and bank clear
======================

8.1 Row block end
-----------------

The entry counts beats that hold an end-of-block entry against the row block's
count. The count is latched when the row block's first beat leaves the entry
for the lanes, so a beat held through a drain runs on a count that arrived
during the drain. The beat that holds the end-of-block entry of the last
column block is marked, and after it leaves the entry no beat follows it until
the drain has handed its last beat to the output buffer. The crossbar reports
the marked beat when it leaves M3, and the drain then waits until all four
banks are idle (queue empty, no product at issue, operand, or any add stage).

8.2 Drain
---------

The drain reads words 0 to 127 of all four banks in step, and writes zero into
each word at the edge after the one that read it, so the write ports are
driven from registers. Each word gives two drain beats, first the low halves
(even local rows) and then the high halves (odd local rows), so beat ``k``
holds local row ``k`` of banks 0 to 3. The drain sends one beat a cycle while
the output buffer has room.

The output buffer has two entries beside the ``y`` pins. The head drives
``y_valid``, ``y_last`` and ``y_data`` and is loaded when it is empty or
``y_ready`` is high. The drain pushes a beat only when the second entry is
empty, so it works from the buffer's registered occupancy and never from
``y_ready``. A beat is therefore never sent twice.

The drain starts once the banks are idle, so its first read comes two edges
after the last partial-sum write and never misses a product still in A3. The
first ``y_valid`` of a row block is high from the third edge after the row
block's last partial-sum write. This drain offset of 3 edges holds whenever
the last write comes at least one edge after the marked beat leaves M3, which
is the case whenever that beat carries a product. Otherwise the first
``y_valid`` comes at the fourth edge after the marked beat leaves M3. The
entry lets beats into the lanes again from the second edge after the last
drain beat has entered the output buffer.

8.3 Bank clear
--------------

After the core reset is released the drain writes zero into words 0 to 127 of
all four sum memories, one word an edge, and ``nz_ready`` rises with the last
of these writes, 129 edges after the release. The x memories are not cleared,
because both window buffers are marked empty. The core state reported in
status is 0 (clearing) during the clear, 2 (draining) from the edge at which
the banks are idle until the last drain beat enters the output buffer, and 1
(accumulating) otherwise.


9 Arithmetic
============

9.1 Rules
---------

Arithmetic is IEEE binary32, with these rules for the multiply in M1 to M3
and the add in A1 to A3:

* An input with a zero exponent field (a zero or a subnormal) is taken as zero
  of its own sign before any operation.
* Each result is rounded to 24 significant bits, to nearest with ties to
  even, with an unbounded exponent.
* A rounded result whose magnitude is below 2\ :sup:`-126` becomes zero of
  the same sign (tininess after rounding).
* A rounded result of magnitude 2\ :sup:`128` or more becomes infinity of the
  same sign.
* Every NaN result is the single pattern 0x7FC00000. A NaN input, infinity
  less infinity, and zero times infinity give it.
* Infinity times a nonzero number gives infinity with the product's sign.
  Infinity plus a finite number, or plus an infinity of the same sign, gives
  that infinity.
* The sign of a product is the exclusive OR of the input signs, for zeros
  and flushed results too.
* An exact zero sum is +0, except that (-0) + (-0) is -0.

Each row's sum starts at +0 and takes its products in beat order, lower lane
first, as ``sum = add(sum, product)``. A row without products returns +0.

9.2 Boundary results
--------------------

The results below follow from the rules at their edges.

=================================  ==========  ===============================================
Operation                          Result      Reason
=================================  ==========  ===============================================
0x3F7FFFFF x 0x00800000            0x00000000  Exact 2\ :sup:`-126` - 2\ :sup:`-150`, 24 bits, below 2\ :sup:`-126`
0xBF7FFFFF x 0x00800000            0x80000000  As above, negative
0x3F118E00 x 0x00E12000            0x00800000  Exact 2\ :sup:`-126` - 2\ :sup:`-151` is a tie, rounds up
0x7F7FFFFF x 0x40000000            0x7F800000  Overflow
0x7F800000 x 0x00000001            0x7FC00000  Subnormal taken as zero, zero times infinity
0x7FC00001 x 0x00000000            0x7FC00000  NaN input
0x00C00000 + 0x80800000            0x00000000  Exact 2\ :sup:`-127`, flushed with its sign
0x80C00000 + 0x00800000            0x80000000  As above, negative
0x3F800000 + 0xBF800000            0x00000000  Exact cancellation
0x00000000 + 0x80000000            0x00000000  Start of a row with a product of -0
0x80000000 + 0x80000000            0x80000000  Both operands -0
0x7F800000 + 0xFF800000            0x7FC00000  Infinity less infinity
=================================  ==========  ===============================================


10 Clocks
=========

The clocks are listed below. They are asynchronous to each other.

==========  ========  ==================  =================  ================
Clock       Period    Setup uncertainty   Hold uncertainty   Shift period
==========  ========  ==================  =================  ================
clk         1,176 ps  35 ps               8 ps               10 ns
ring_clk    5 ns      150 ps              8 ps               10 ns
==========  ========  ==================  =================  ================

An ``ICGx1_ASAP7_75t_R`` gate behind ``clock_gate`` sits on every lane and
every bank. A lane's gate opens on its advance register and a bank's whenever
the bank is not idle. Each gate's enable is ORed with the core reset, so that
stalled registers are reset too, and its test enable is ``scan_en``. The
entry, loader, crossbar, drain and ring run on their ungated clock. Both
clocks of every macro are ``clk``.

No skew is planned between the register files and the registers. The tree
is built for the registers alone, and each register file's clock pins are
then hung, through buffers of their own beside the pins, from the net that
feeds one of the nearest leaf buffers or from the net one level above it,
whichever brings the memory's clock nearest the registers' mean arrival.
The memories' clock must arrive within the registers' window at SS and at
FF.


11 Resets
=========

11.1 Reset scheme
-----------------

Each domain has its own ``reset_sync`` of three flip-flops. The first is
cleared asynchronously by the reset pin and loads 1 otherwise, so a pulse
shorter than a cycle is caught. The other two form a plain synchronizer
without an asynchronous clear, and the last of them holds the domain's reset,
active high. Assertion and release therefore both leave a register on a clock
edge and are timed paths. Every other register of the domain that needs a
reset takes a synchronous reset from it, because ASAP7's scan flip-flops have
none. Each clock gate is forced open while its domain's reset is asserted. The
outputs ``nz_ready``, ``x_ready``, ``y_valid`` and ``ring_out_valid`` pass one
gate after their register that forces them low while the reset is asserted, so
no handshake completes at the first edge of a reset.

There is no minimum pulse length. Any low pulse that clears the first
flip-flop is caught, provided the domain's clock runs, and it asserts the
domain's reset for at least one cycle. The edges at which reset takes effect
at the ports are given in the Ucluelet-SpMV engine interface, Resets.

At power-up the registers, including the synchronizer's, hold unknown values,
so every output is undefined until the reset has acted. The reset acts at the
third edge of the domain's clock after its pin first falls, and the
environment must ignore the outputs and complete no transfer before then.

11.2 Core reset alone
---------------------

A core reset empties the entry, lanes, queues, adders and drain, marks both
window buffers empty, discards the row block in progress and clears the beat
error flag. The core's copy of the column-block count returns to 1, and the
count in use too. After the release the banks are cleared, and meanwhile the
core raises a fetch request to the ring, which sends its current
``COL_BLOCKS``. The request is already raised during the reset, and the copy
normally arrives well inside the 128-edge clear. Should it arrive later, for
example while a ring whose reset has acted is held in reset, a row block that
starts before it runs on a count of 1. The status holding register is not
reset, only its request is cleared, and it is not reloaded until the clear has
ended. The ring keeps running.

11.3 Ring reset alone
---------------------

A ring reset returns the ring's registers to their defaults and keeps
``ring_out_valid`` low. All ring registers reset at the same edge, so the
settings request falls together with the settings. The core keeps running on
the count it holds and keeps its beat error flag, and nothing is delivered to
it because of the reset.


12 Modes and scan
=================

The block has two modes, given below.

=======  ======================  =========  ====================================
Mode     Clocks                  scan_en    Purpose
=======  ======================  =========  ====================================
func     Both at speed           0          Operation
shift    Both at 10 ns           1          Scan shift
=======  ======================  =========  ====================================

Sixteen balanced chains run on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``ring_clk`` (``scan_in[16]`` to
``scan_out[16]``). Every flip-flop is on a chain except those of
``sync_2ff`` and ``reset_sync``, so no chain passes through a synchronizer.
The RTL ties ``scan_out`` low, and the chains are stitched by location after
the first placement. In shift every clock gate is open through its test
enable. The sign-off constraints hold ``scan_en`` at 0 in func and at 1 in
shift, while the flow's own constraints leave it free, so that shift paths
behind the clock gates are timed and get hold repair.


13 Crossings
============

Settings cross from the ring to the core as data held on a request level.
The ring loads its transfer register and raises the request at the same edge,
and keeps both until the core's acknowledgement returns through
``sync_2ff``. It starts a transfer only while the previous acknowledgement is
low. The core passes the request through ``sync_2ff`` and captures the data
on the synchronized request's rising edge only, then raises its
acknowledgement until the request falls. Capture comes within three core
cycles (about 3.5 ns) of the request's rise, long before the held data can
change. The transfer register is left out of the ring reset and changes only
while no request is up, so a ring reset, which lowers the request, never
delivers a default. After a core reset the core holds its fetch request high
until it has captured a transfer, and the ring answers it like a write.

Status crosses back the same way. After the bank clear the core starts a new
status transfer as soon as the previous one has completed, so the ring's copy
is refreshed continuously. The crossings are listed below with their RTL
names.

=================================  ==========  ==========  ====================================
Signal                             From        To          Treatment
=================================  ==========  ==========  ====================================
``settings_request``               ring_clk    clk         ``sync_2ff``
``settings_data`` (16 bits)        ring_clk    clk         Held, captured on the request's rise
``settings_acknowledge``           clk         ring_clk    ``sync_2ff``
``fetch``                          clk         ring_clk    ``sync_2ff``
``status_request``                 clk         ring_clk    ``sync_2ff``
``status_data`` (31 bits)          clk         ring_clk    Held, captured on the request's rise
``status_acknowledge``             ring_clk    clk         ``sync_2ff``
``rst_n``                          pin         clk         ``reset_sync``
``ring_rst_n``                     pin         ring_clk    ``reset_sync``
=================================  ==========  ==========  ====================================

The core's status holding register is not reset by a core reset, so a status
request that was already in the ring's synchronizer when the reset came still
delivers the held data whole.

Every path into a synchronizer's first flip-flop, and every path from held
data to the register that captures it, is bounded to one core period
(1,176 ps) without a hold check, because the two clocks are unrelated. The
capture comes two or more cycles of the capturing clock after the request
reaches its synchronizer, so this bound keeps the data well ahead of it. The
reset pins are bounded the same way.


14 Floorplan
============

14.1 Outline
------------

The outline is a rectangle of about 2:1 with the long edge south, at a
starting utilization of 53%. The core area is the synthesized cell area plus
the macro area, divided by 0.53, and a margin of 2.16 um (40 sites) surrounds
the core. The floorplan script applies this rule to each netlist and rounds
the core to whole rows and sites. The sizes for the signed-off netlist are
derived below.

=============================================  ====================
Quantity                                       Value
=============================================  ====================
Macro area (8 x 8.36 x 33.6 um)                2,247 um2
Cell area (synthesized netlist, depth 8)       4,361 um2
Core area ((4,361 + 2,247) / 0.53)             12,468 um2
Core as built (2:1, whole rows and sites)      157.95 x 79.92 um
Die (core and margins)                         162.27 x 84.24 um
=============================================  ====================

14.2 Placement of units and macros
----------------------------------

The lanes fill the west half in lane order above their nonzero pins, at a
pitch of about 19 um. The banks fill the east half above the x and drain
pins, and the crossbar's 200 or so wires cross the middle from west to east.
The x loader sits at the south middle, so its write bus folds back west along
the lanes, and the drain with its output buffer sits at the south-east
corner above the ``y`` pins. The ring node lies at the north-east corner.

The macros stand along the north edge of the core, the x memories above the
lanes and the sum memories above the banks. Each set of four forms two
back-to-back pairs, the west macro of a pair unmirrored and the east one
mirrored, so that every pin edge faces out to a channel. Each pair is centred
over the two lanes or banks that use it and is moved only as far as needed to
leave every channel at least 14 um of rows beyond the macros' 1.08 um
keep-out. Rows under 14 um beside a macro get no tap cells, and the channels
also hold the hold buffers on the macro inputs. At the first synthesis four
pairs of 16.8 um leave about 87 um of the core's width for five channels,
17.5 um each on average. The macros take the north 33.6 um of the core,
leaving about 43 um below them for the lanes and banks.

14.3 Pins
---------

The fabric pins run west to east along the south edge in the fabric's
order, with bit 0 first in each bus. The nonzero pins are spread over the
west half and the x and drain pins over the east half, in this order:

#. ``nz_valid``, ``nz_ready``, ``nz_data[0]`` to ``nz_data[255]``
#. ``x_valid``, ``x_ready``, ``x_data[0]`` to ``x_data[63]``
#. ``y_valid``, ``y_ready``, ``y_last``, ``y_data[0]`` to ``y_data[127]``

At the first synthesis the 258 nonzero pins lie 0.288 um (six M5 tracks) apart
and the 197 x and drain pins 0.336 um (seven tracks) apart. The north edge
carries the scan pairs of chains 0 to 7 in its west part, ``clk``, ``rst_n``
and ``scan_en`` at its middle between the two sets of memories, and the scan
pairs of chains 8 to 15 east of them. The ring pins, with ``ring_clk``,
``ring_rst_n`` and chain 16, take the east fifth. Signals route on M1 to M7
only.


15 Power grid
=============

M8 and M9 carry only power and form the mesh that meets the chip's grid, with
the block's supply pins on M9. The M1 rails and M2 follow-pins join M5 and
M6 straps. The M8 straps share centre lines with the M6 straps, so that M7
via stacks join them straight through. The M8 and M9 straps of each rail
repeat within 5 um, because ASAP7's M9 is thin and the bumps feed it at only
a few points. Each macro gets M5 straps across its M4 supply pins, joined to
the core's M6. The straps are given below, each pitch being that of one rail.

=======  ==========  ========  ========
Layer    Direction   Width     Pitch
=======  ==========  ========  ========
M5       vertical    0.12 um   5.40 um
M6       horizontal  0.288 um  4.86 um
M7       vertical    0.544 um  10.80 um
M8       horizontal  1.40 um   4.86 um
M9       vertical    1.40 um   4.80 um
=======  ==========  ========  ========

The chip places every engine on its bump grid, so the block sees a single
registration of 16 um pads on a 40 um array, centred at (20 + 40i, 20 + 40j)
um from the block's origin. The rails alternate in a checkerboard, with VDD
where i + j is even. On the 162 by 84 um die this gives eight sites, four for
each rail. The feed points are the M9 straps of the pad's rail under each
pad's footprint.

The first estimate is about 20 mW of logic at the typical corner plus 2 mW
for each SRAM, about 36 mW in all, and is replaced by the first power run.
Static drop must stay within 3% of the supply on each rail, with each SRAM
taken as 2 mW. Drop figures are estimates, since the macros have no power
view.


16 Timing budgets
=================

Every path is timed with 5% derates on cells and nets, and the macros, which
have a typical view only, with 10%. Figures on macro paths are therefore
estimates. The allowance of a register-to-register stage at SS is derived
below.

======================================================  ========
Item                                                    Value
======================================================  ========
Period                                                  1,176 ps
Setup uncertainty                                       35 ps
Clock-to-output and setup (allowance)                   100 ps
Skew (allowance)                                        50 ps
Logic and wire after the 5% derate (991 / 1.05)         about 940 ps
======================================================  ========

Fabric ports have 470 ps outside the block at both ends, leaving about
670 ps inside for a wire and a buffer into or out of a register. Ring ports
have 2.5 ns of the 5 ns ring period outside, and scan ports 2.5 ns of the
10 ns shift period. Placed slack at SS, with scan flip-flops, clock gates,
derates and uncertainty included, must be within 59 ps (5% of the period)
before routing starts. Hold is closed at FF, including about 50 ps on the
macro inputs. At most 32% of the cells are SLVT, and LVT is unrestricted.


17 Ordering model
=================

17.1 Models
-----------

Two Murphi models check the ordering rules of the banks and of the entry,
windows and drain, at the smallest sizes at which requests collide. They run
with ``make model``, outside CI, and every idle field is left undefined, so a
read of the sum memory before the bank clear is an error. The models and
their last results are given below.

==============================  =================================================  ======  ========  ========
Model                           Size                                               States  Time      Result
==============================  =================================================  ======  ========  ========
One row bank, cycle by cycle    4 products, 3 rows (2 in one word), 2 words,       69,903  38 s      No error
                                queue depth 3, beats of 0 to 4 products
Entry, windows and drain        3 column blocks a row block of 1 or 2 beats,       33,707  6 s       No error
                                3 x beats a window, 3 drain beats
==============================  =================================================  ======  ========  ========

The bank model was also run once at a queue depth of 2 and once with five
products, without error. Neither run is part of ``make model``, which must
stay within five minutes.

17.2 What the models check
--------------------------

The bank model holds each sum as the last product added to it, so a wrong
row, a stale sum or a reordering all show. It checks that:

* every operand loaded into the adder is the row's previous product,
* every drained word holds the in-order sums,
* no product is lost at the crossbar and the queue never overflows,
* every row block can finish draining from every state.

Its runs reach forwarding from A3 and from the write-stage register, both
halves of one word in flight, a full queue and partial acceptance.

The entry, window and drain model treats as errors a beat that neither the
entry nor the skid register can take, an x beat with no free buffer, a drain
beat before its row block was sent or out of order, and a push into a full
output buffer. It checks that a beat reads its own column block's window,
that the window is still in use when the beat's operands load, that no beat
is in the lanes during a drain, and that row blocks keep draining.

Each check was seen to fail on a copy of the model with one rule broken, as
listed below.

=====  ==============================================================  =====================================
No.    Rule broken                                                     Failure
=====  ==============================================================  =====================================
1      A product at distance 5 takes A3 instead of the write stage     Wrong operand
2      Issue allowed at distance 3                                     Wrong operand
3      Advance formed from the products in M3 instead of M2            Lanes move over untaken products
4      Drain starts while A3 still holds the last sum                  A drained sum misses its last product
5      Window released when the end-of-block read is latched           Loader refills a buffer being read
6      ``nz_ready`` kept high with the skid register full              Beat taken with no register for it
7      Drain pushes without the registered buffer occupancy            Output buffer overflow
8      Entry opened to the lanes once the drain starts                 Next row block in the lanes
=====  ==============================================================  =====================================

Cases 1 to 4 are replayed at the ports by the testbench's ordering cases.
Cases 5 to 8 are covered by the window, hazard and drain runs, with stalls
and ``y_ready`` held low.

17.3 Decisions taken in the models
----------------------------------

Writing the models settled these points:

* The issue distance counts edges from the issue of the row's previous
  product. A row's distance starts each row block at 6 or more.
* The advance assumes no issue at the edge it controls, and this was found
  safe.
* In the bank model a queue's room at an edge is ``QUEUE_DEPTH`` less its
  count, plus one when it issues in the same cycle. The RTL's crossbar does
  not count that issue and offers only ``QUEUE_DEPTH`` less the count, which
  can take fewer products at an edge but never more.
* The entry stays stopped from the row block's last beat until the drain has
  read its last word, and does not wait for the fabric to take the last drain
  beat. In the RTL it opens at the edge after the last drain beat enters the
  output buffer. Products of the next row block reach a bank at least seven
  edges after its last zero write.
* The drain pushes a beat only while the registered occupancy of the output
  buffer is below two.
* An empty column block behaves as a column block of one beat. It takes a
  window and flips it.

17.4 What the models leave out
------------------------------

The models leave out these parts:

* core and ring resets, the ring crossings and the settings transfer, since
  the count is a constant in each model,
* more than one bank at a time, more than four products (five once), more
  than three rows or two words, and queue depths 4 to 8,
* the lane stages from edge 1 to M1 in the bank model, where products
  appear in M2, and from M1 to the banks in the entry model, where they are
  a counter with a free completion, so the advance look-ahead across banks
  is checked for one bank only,
* the hold of the memory output while its read enable is low, because the
  model keeps a window in use until the operand registers load,
* arithmetic values, the drain offset and throughput.


18 RTL freeze
=============

The RTL is frozen at commit ``44f5cdd``, after the first whole sign-off run
and the multiplier's new cut between M1 and M2. A later change to ``rtl/``
needs a reason from a report, a review finding or a failing test, given in
its commit message and in the run records.

Release 1.0 is built from the frozen RTL. Release 1.1 adds the beat error
flag as an ECO of release 1.0, whose RTL stays as it is. Release 1.2, the
1 GHz grade of section 19, takes release 1.1's RTL unchanged. Release 1.3
(section 20) has a base with release 1.2's function, and a metal revision
whose RTL changes are patches over release 1.1's. Release 1.4 (section 21)
takes the metal revision's function into its RTL, as a further patch that
also gates the register files' port clocks. Release 1.5 (section 22) is
release 1.4 with a conflict queue of three entries, and release 1.6
(section 23) is release 1.4's RTL at a shorter clock. Release 1.7 (section
24) is a metal revision of release 1.6, whose RTL changes are patches over
release 1.6's. The releases differ as given below.

==================  ==================================================  ==========  ========
Release             ``STATUS[19]``                                      ``0x03``    ``clk``
==================  ==================================================  ==========  ========
1.0                 Reads 0                                             Reads 0     1,176 ps
1.1                 ``BEAT_ERROR``, the beat error flag of section 5.4  Reads 0     1,176 ps
1.2                 ``BEAT_ERROR``, as release 1.1                      Reads 0     1,000 ps
1.3 base            ``BEAT_ERROR``, as release 1.1                      Reads 0     1,000 ps
1.3 metal revision  ``BEAT_ERROR``, set by a valid entry above the end  REVISION,   1,000 ps
                    of block alone (section 5.4)                        0x00000001
1.4                 ``BEAT_ERROR``, as the metal revision               REVISION,   1,000 ps
                                                                        0x00000001
1.5                 ``BEAT_ERROR``, as the metal revision               REVISION,   1,000 ps
                                                                        0x00000001
1.6                 ``BEAT_ERROR``, as the metal revision               REVISION,   833 ps
                                                                        0x00000001
1.7                 ``BEAT_ERROR``, as the metal revision, and cleared  REVISION,   833 ps
                    by a ring write too (section 24)                    0x00000002
==================  ==================================================  ==========  ========


19 The 1 GHz grade
==================

Release 1.2 is a second speed grade of release 1.1's function, clocked at
1,000 ps at SS (0.63 V, 100 C). It drops into release 1.1's place on the
chip, with the same outline, pin positions and pin order, so that the chip
floorplan and the fabric's routing are unchanged. Release 1.1's RTL is taken
as it stands, and synthesis, thresholds, sizing, placement and the clock
tree make it faster. Releases 1.0 and 1.1 keep their own layouts.

19.1 Targets
------------

The grade's targets are listed below. Everything not listed is as for
release 1.1.

==========================================  ==================================
Item                                        Grade
==========================================  ==================================
Core clock at SS                            1,000 ps, 35 ps setup and 8 ps hold
                                            uncertainty, hold at FF
Crossing and reset bounds                   One core period (1,000 ps)
Settings capture after the request          Within three core cycles (3.0 ns)
Outline, pins and pin order                 Release 1.1's, 162.27 x 84.24 um
Stage balance (multiply and add stages)     120 ps (12% of the period)
SLVT share of cells                         At most 32%
Power on the workload at TT                 At most 87.0 mW
Static drop on each rail                    At most 3%
==========================================  ==================================

The ring clock, scan shift, port budgets, clock gates and routing layers are
those of sections 10 to 16, and latency and throughput are those of release
1.1, measured by the same bench at the grade's period. The outline is fixed,
so the starting utilization of section 14.1 no longer sizes the die. The
grade's netlist starts at about 55% of the core with the macros counted.

19.2 Stage budget
-----------------

The allowance of a register-to-register stage at SS becomes the following.
The registers are RVT scan flip-flops, whose clock-to-output and setup at SS
take about 140 ps by their Liberty tables, and the skew allowance covers the
tree's skew and the 5% derate on the branches that launch and capture do not
share.

======================================================  ========
Item                                                    Value
======================================================  ========
Period                                                  1,000 ps
Setup uncertainty                                       35 ps
Clock-to-output and setup, RVT scan flip-flop           140 ps
Skew and clock-path derate (allowance)                  50 ps
Logic and wire after the 5% derate (775 / 1.05)         about 738 ps
======================================================  ========

A fabric port keeps 470 ps outside at both ends, which leaves 495 ps inside
after the uncertainty, against 671 ps at 1,176 ps. Port budgets count from
the mean clock arrival at the registers, as sign-off times them, so the
tree's insertion delay is not charged to the port paths. These paths carry
logic as well as a buffer and a register (the valid inputs feed the stall
and advance logic, and the ready outputs pass the reset gate of section 11).

19.3 Placed runs at 1,000 ps
----------------------------

Three netlists of release 1.1's RTL were placed in release 1.1's floorplan
with the clock at 1,000 ps, with the layout free to take LVT, RVT and SLVT
cells. Run P0 is release 1.1's own netlist, synthesized for 1,176 ps. Run P1
is synthesized at 1,000 ps with an aim of 720 ps between core registers from
LVT and RVT cells. Run P2 is synthesized the same way with SLVT cells read as
well. The table gives the worst slack of each path class in ps, with ideal
clocks, SS setup in the functional mode and FF hold before hold repair.

================  ===========  ===========  ===========  ===========
Path class        P0 setup     P1 setup     P2 setup     P1 hold
================  ===========  ===========  ===========  ===========
Port in           +136.9       +137.6       +129.3       +1.2
Port out          +213.1       +161.6       +109.3       +52.2
M1                +82.1        +111.4       +47.8        +46.5
M2                +111.3       +138.1       +53.7        +32.0
M3                +132.4       +237.3       +106.0       +39.8
A1                +121.8       +151.6       +95.5        +40.3
A2                +103.0       +153.7       +100.3       +32.3
A3                +235.9       +254.4       +218.4       +46.8
Other registers   +111.0       +134.3       +49.7        +12.5
Gate enables      +423.7       +437.1       +409.3       +75.2
Memory inputs     +163.5       +199.3       +115.5       -4.8
Cells placed      32,945       35,134       34,327
SLVT share        7.6%         6.9%         4.2%
================  ===========  ===========  ===========  ===========

The first multiply stage limits every run. Its worst path runs from the x
operand register (``operand_x``) through the partial-product array into
``m1_product``. In P1 the other classes follow in this order:

* the conflict queue's row comparison, fed through the crossbar from the
  lanes' ``m3_row`` into ``in_flight`` and ``same_row`` (+134.3 ps),
* the beat-entry stall, from the queues' counts into the per-lane
  ``advance`` copies that fan out to the operand registers (+145.5 ps),
* the adder's first stage, which takes the forwarded sum from A3 or the
  write stage into ``operand_sum`` and then aligns it (+151.6 ps),
* the adder's second stage, the leading-zero count (+153.7 ps),
* the drain's read-out into ``y_data`` (+173.9 ps) and the entry's
  block count (+188.1 ps),
* memory reads into ``operand_x`` and the sum operands (over +600 ps) and
  memory inputs from the queue (+199.3 ps).

In P0 and P1 the port paths keep more than 130 ps (P2 +109.3 ps), and P1's
take 357 ps in and 333 ps out of the 495 ps. Only the memory inputs show a
hold miss before repair. Synthesis with SLVT read (P2) came out slower once placed,
because synthesis then chose smaller logic that relied on SLVT, which
placement's repair traded back for RVT.

P1 was taken on through the clock tree and global routing. There the worst
setup slack was +16.3 ps (the queue's ``same_row`` comparison in bank 3),
hold +15.0 ps after 1,553 hold buffers, and global routing ended with no
overflow. The repair after the tree sizes every cell together for slack and
area. It changed the threshold of 10,484 cells, mostly back to RVT, and left
0.5% SLVT and 3.4% LVT cells.

The slacks above are not a measure of stage balance, because repair shortens
a path only as far as its slack asks. Balance is the spread of the stages'
worst arrivals, measured post-route at SS by the project's stage-balance
check.

19.4 Synthesis, sizing and cloning
----------------------------------

The grade's netlist is synthesized at 1,000 ps from LVT and RVT cells, with
paths between core registers built for an aim of 720 ps, which is 72% of the
period as for release 1.1 (850 of 1,176 ps). Synthesis does not read SLVT
cells (P2 above). The RTL's register copies stay as they are (the per-lane
advance copies and the lanes' value operand copy), and no further register
is copied unless a placed report shows a path class limited by fan-out.
Sizing is left to the layout's repair at every stage.

19.5 Threshold voltages
-----------------------

The layout reads LVT, RVT and SLVT cells, with LVT giving the clock buffers,
taps and ties. SLVT enters only where the layout's repair chooses it for a
path that misses its slack, which kept the share under 8% in every placed
run and at 0.5% after the tree. The share is the SLVT count over every
standard cell of the final netlist, clock and hold buffers included and fill,
taps and decaps left out. The project's own Vt check counts it against 32%
after placement, after the tree and on the final netlist, and the run records
give the SLVT and LVT shares by unit. If a run exceeded 28% at any of these,
cells on paths with the most slack would be swapped back to LVT by a scripted
stage before hold repair.

Faster cells shorten hold paths at FF, so no threshold or size changes after
the last hold repair. The flow's repair after the tree and after global
routing fixes setup first and hold at FF second, with a 15 ps margin as for
release 1.1. A scripted fix-up on the routed database, if one is needed,
repairs hold at FF in both modes after any change, and sign-off reads the
final hold slack at FF in both modes. A launch flop swapped from RVT to SLVT
loses about 13 ps of hold at FF, so a swap late in the flow is not allowed to
stand without that repair.

19.6 Floorplan and memory clocks
--------------------------------

The floorplan script keeps release 1.1's die (162.27 x 84.24 um) rather than
sizing it from the netlist, and with it the pins, the macro places and the
channels. No macro moves, because the data flow that placed them is the same.
The grade's netlist has about 8% more cells, so utilization over the core,
macros counted, rises from 59.5% to about 63%, and global routing has no
overflow at that density (P1).

The memory clock step (section 10) is unchanged. Each register file's clock
pins hang from the tap that brings them nearest the registers' mean arrival.
The window shrinks with the skew, not with the period, so the rule that the
memories must arrive inside the registers' window at SS and FF still holds.

19.7 Clock tree
---------------

The tree is built as for release 1.1, with LVT ``BUFx12f``, ``BUFx8`` and
``BUFx4f`` buffers and wires estimated on M5. Release 1.1 had about 210 ps of
insertion delay and 29 ps of skew at SS, within the 50 ps allowance of
section 19.2, so the tree is not changed for the shorter period. The skew
and the port-register spread are measured on the grade's routed layout and
held to the sign-off command's clock bars at the grade's period.

19.8 Power and drop
-------------------

Sign-off counts release 1.1 at 70.8 mW on the workload at TT. The expected
figures at 1 GHz scale the switching parts with the clock, as given below.

==========================================  ===========  ===============
Part                                        1.1 (mW)     1 GHz (mW)
==========================================  ===========  ===============
Register files, Liberty internal power      36.6         43.1
Register files, leakage                     1.0          1.0
Register files, 2 mW estimate each          16.0         16.0
Logic, internal and switching               17.1         21.7 to 24.2
Logic, leakage at TT                        under 0.1    under 0.5
Total                                       70.8         82 to 85
==========================================  ===========  ===============

The logic range runs from 8% more cells at release 1.1's energy to 11% more
cells, hold buffers included, with 32% SLVT cells at a quarter more energy
a toggle. The drop analysis counts each register file at its Liberty figure
on the workload plus the 2 mW estimate, as the Ucluelet-SpMV engine
integration notes, section 3, give it, and not at a fixed 2 mW as this
section first said (the Ucluelet-SpMV design review, row 66). The worst
spots lie beside register files, so the drop grows with their clock current
as well as with the logic current. Scaled with the logic current alone,
release 1.1's 1.73% on VDD and 2.06% on VSS become 2.2 to 2.5% and 2.6 to
2.9%, inside 3% with less margin on VSS. The grade's sign-off run SO8 gave
1.98% and 2.32%.

19.9 Flow
---------

The grade has its own build folder and make targets. One variable, the core
period in ps, sets the clock of each mode, the crossing and reset bounds of
the shared constraints, the synthesis aim and margin, the view check's clock
table, the stage-balance bar and the bench's period. Each stage of the
layout is saved and the next run starts from the stage that changed. Ideas
are judged at placement or global routing, and detailed routing starts only
with no overflow and setup within a few ps. This is stricter than
section 16's placed gate of 5% of the period. The last violations are fixed by
a scripted ECO stage on the routed database. If 1,000 ps is missed after
three well-founded attempts, the grade's best period and what limits it are
recorded and the rest of the work goes on at that period.


20 Release 1.3: spare cells and a metal revision
================================================

Chips are built from the 1 GHz grade's base layers. A change asked for after
the base masks are made must be made in metal alone, with cells that the base
already holds. Release 1.3 therefore has two layouts. The 1.3 base is release
1.2's function and targets, laid out again with spare cells designed into it.
The 1.3 metal revision is the base with the change request of section 20.1
made from its spares and metal wiring only, with no cell added, removed,
resized or moved and the fill unchanged. Releases 1.0 to 1.2 keep their own
layouts, and release 1.2's routed layout still rebuilds byte for byte.

20.1 Change request
-------------------

The metal revision makes the two changes below. Both are given in the
interface, and the base reads as release 1.2.

==========  =====================================================================
Change      Metal revision
==========  =====================================================================
Beat flag   ``STATUS[19]`` is set by a taken beat in which an entry above its
            lowest end-of-block entry has ``valid`` high, and by nothing else.
            Beats, products and column-block counts are handled as before, and
            only the core reset clears the flag.
REVISION    Read-only register at ring address 0x03, reading 0x00000001. Its
            value comes from tie connections. A write changes nothing and is
            answered as a write to any read-only register.
==========  =====================================================================

The old rule also flagged a beat with two or more end-of-block entries and
none valid above the lowest. With ``e`` the end-of-block bits and ``v`` the
valid bits of lanes 0 to 3, the flag's set term changes from

    ``e0 (e1 | v1) | (e0 | e1)(e2 | v2) | (e0 | e1 | e2)(e3 | v3)``

to

    ``e0 v1 | (e0 | e1) v2 | (e0 | e1 | e2) v3``

and both are qualified by ``nz_valid`` and ``nz_ready`` as before. The
response to a read of 0x03 changes only in bit 0 of its data, which becomes 1
for a read with hop 0 at that address.

20.2 Spare cells
----------------

The spare plan is written for the kinds of change that a block like this
usually needs after tape-out, not for the change above: a status or sticky
flag (one register and a set term), a decode leg (a further address or state
compare), a mux leg (one more source on a data path), an inverted or gated
enable, and a constant. Spares come in clusters of the mix below. Each cluster
can make one such change on its own, and a larger change takes two
neighbouring clusters.

=====================  =====  ======  =========================================
Cell                   Count  Vt      Kind of change it serves
=====================  =====  ======  =========================================
``NAND2x1``            2      LVT     decode legs, gating
``NOR2x1``             2      LVT     decode legs, gating
``AND2x2``             1      LVT     gated enable, qualifier
``OR2x2``              1      LVT     set term of a flag, merged enables
``NAND3x1``            1      LVT     three-input decode
``NOR3x1``             1      LVT     three-input zero compare
``AO22x1``             1      LVT     mux leg (with decoded selects)
``AOI21x1``            1      LVT     flag next state with reset
``OAI21x1``            1      LVT     qualified set or clear term
``INVx2``              1      LVT     inverted enable or select
``BUFx2``              1      LVT     a longer new net
``SDFHx1``             1      RVT     flag or state bit, scan flop
``TIEHIx1``            1      LVT     constant 1
``TIELOx1``            1      LVT     constant 0, ties the cluster's inputs
=====================  =====  ======  =========================================

The gates are LVT because a late fix most often lands on a path that synthesis
did not plan for, and the flop is RVT like 99% of the block's registers, so
that its clock-to-output and hold are those of its neighbours. There is no
multiplexer cell in the library without the barred small sizes, so a mux leg
is an ``AO22x1`` with a select and its inverse.

The block has 36 clusters of 16 cells, 576 spare cells in all. The table
gives their cost against release 1.2 (layout G1), from the libraries' areas
and leakage at TT. The timing cost is measured on the base and recorded with
its runs.

=======================================  ==============  ======================
Item                                     G1              Spares added
=======================================  ==============  ======================
Placed cells                             37,067          576 (1.6%)
Standard-cell area                       5,408 um2       64.6 um2 (1.2%)
Utilization of the rows                  61.1%           about +0.7 points
Leakage at TT, spare cells               none            about 0.44 uW
Clock pins on the core and ring trees    5,831           +36
=======================================  ==============  ======================

20.3 Spread of the spares
-------------------------

The clusters follow the registers, because a late change is almost always a
new term in front of an existing register. The layout of G1 shows each bank's
and each lane's registers spread well beyond their memories, so clusters are
placed from the registers' own positions rather than from the units' nominal
regions. The rule is applied to the base's own global placement, as follows.

1. Each unit's registers (banks, lanes, entry, read-out, ring, loader) are
   grouped by k-means with one cluster for every 200 registers, rounded, and
   at least one.
2. Further clusters are placed on the register farthest from every cluster,
   one at a time, until there are 36.
3. Each cluster's centre is moved out of any memory and its keep-out, and its
   cells are placed in a tight block round the centre before the detailed
   placement legalizes them.

On G1's registers the rule gives 29 clusters from step 1 and every register
within 15 um of a cluster after step 2. The base is held to every register
within 18 um of its nearest cluster's centre, on the final layout, which
leaves 3 um for the legalization and for the base's placement differing from
G1's.

Most of the block's registers sit behind the banks' and lanes' clock gates,
so a spare flop on the free-running clock could not hold a bank's or lane's
state bit. Each cluster's flop therefore takes the clock net, gate included,
that most registers nearest the cluster share at the spare step. The check
holds the final layout to a clock that at least a quarter of the registers
nearest the cluster share, because a cluster between two units can tip
either way once the placement is final.

20.4 Putting the spares in
--------------------------

The spares are put in by a step after the global placement (stage 3_3),
before the resize and the detailed placement, so that the legalizer places
them and the placement round them is the flow's own. In each cluster the
``TIELOx1`` ties every input of the cluster's gates. The ``TIEHIx1`` output
is left for a later constant. The gates and their tie nets are marked
dont_touch, so that repair neither removes nor buffers them, and the tie
cells too.

The spare flop is a scan flop in the chains. Its data input is tied low, its
scan enable is the net of the chain flop it follows, and it is put into the
nearest chain link of its clock, so that a chain runs through it and a fix
that uses it stays tested. The sixteen core chains stay balanced within one
flop: each spare flop takes the nearest link of a chain still under the lower
cap, and the rest under the upper cap. The chain report is written again with
the spare flops in it, and the scan shift check reads it, so the extra
inversion of each spare flop is counted. Its clock pin is on the cluster's
clock net before the tree is built, so the tree builder balances it like any
other register. It is not marked dont_touch, because the tree builder must
connect it, so the repair may size it like any register, and the check holds
only its kind. A fix that uses a spare
flop changes only its data input and takes its output. The chain, the clock
and the scan enable stay as they are, the chain's inversions are unchanged,
and the fix must show hold at FF on the new data path. A spare flop has no
reset, so a fix that needs one builds it from spare gates and the core reset
net.

The project's floorplan and scan check holds the base to this plan: 36
clusters of the mix above, the largest distance from a register to a
cluster, every spare gate input on its cluster's tie cell and its output
unloaded, every spare flop's data input tied low, its clock as above and its
scan input and output in a balanced chain. The scan shift check flushes the
chains with the spare flops in them. The spare flops are registers that the
RTL lacks. With ``scan_en`` at 0 each holds 0 and drives only the next scan
input, so the equivalence checks see no output that depends on them.

20.5 Metal plan
---------------

The patch is derived from the RTL change of section 20.1 as gate equations
and mapped onto the spares of the cluster nearest the register that it feeds. It is
then proved, not assumed: the sign-off equivalence check compares the metal
revision's final netlist with the synthesis of the patched RTL, and the
equivalence checker proves the metal revision's netlist equal to the patched
RTL. The metal step is a script on the base's routed database. It finds every
net it needs by its function over ports and registers, never by a netlist
name, from a random simulation of the base's netlist. Of the nets with the
function, it takes those that the endpoint's old next-state logic reads, so
that a new path keeps the old path's input and hold buffers and the reset
copy of the old gate. It stops if a query finds no net. The same simulation
first compares every register input of the base with the synthesis of the
patched RTL, which must differ at exactly the patch's endpoints, and then
the patch, gate by gate on the cells' functions, with that synthesis. The
ring address bits are mostly 0 in this simulation, so that a read at 0x03 is
met often enough.

The flag's new set term is built in the cluster nearest ``entry.beat_error``
as below, and the flag's next-state gate moves to a spare ``AOI21x1`` that
takes the flop's inverted output, so that the old set term and next-state gate
are left in place with their outputs unloaded.

==================  ====================================  ===========
Spare               Function                              Cells
==================  ====================================  ===========
``OR2x2``           ``e0 | e1``                           1
``NOR3x1``          ``~(e0 | e1 | e2)``                   1
``AO22x1``          ``e0 v1 | (e0 | e1) v2``              1
``INVx2``           ``~v3``                               1
``NOR2x1``          ``(e0 | e1 | e2) v3``                 1
``AND2x2``          ``nz_valid`` and ready                1
``OAI21x1``         the inverse of the qualified term     1
``AOI21x1``         next state with the core reset        1
==================  ====================================  ===========

The REVISION leg is built in the cluster nearest ``ring.ring_out_frame[0]``.
It ORs into that bit's next state a term that is high for a valid read with
hop 0 at address 0x03. The term takes the read path's existing decode net,
which is low for a valid read with hop 0 and address bits 39 to 36 at 0
while the synchronized ring reset is low, so the leg has the reset's
qualification. Spare ``OR2x2`` and ``NAND2x1`` gates decode bits 35 to 32,
a ``NOR3x1`` joins them, and an ``AO22x1`` ORs the term into the old next
state. Bit 0 of the value is the cluster's ``TIEHIx1`` on the ``AO22x1``
input beside the term, and bits 31 to 1 are 0 from the read path's default
leg. A later revision that sets bit ``k`` takes another ``AO22x1`` or two
gates on bit ``k``'s path with a tie input, or moves bit 0's tie to the
cluster's ``TIELOx1``. The ring has one cluster, so only two or three more
bits fit before a neighbouring cluster is needed.

The estimate, written before the change was mapped, is 8 spares for the flag
and at most 10 for REVISION, 18 in all, with no spare flop. The mapping
takes 12. Every net whose
pins change is routed again: the flag's 8 new nets, its 7 inputs, the flop's
old and new next-state nets and the cluster's tie net, and for REVISION at
most 10 new nets, about 10 inputs and the tie nets of its clusters. That is
about 40 nets, and with as many again for the router's neighbours the
metal revision reroutes at most 80 nets. Counted on the mapping, the flag
reconnects 10 nets of the base (six inputs, ``nz_valid``, the ready copy,
the flag's inverted output and the reset copy), not 7, so the changed nets
are 20 for the flag and 12 for REVISION.

Only M1 to M5 and the vias V1 to V4 are to change. Six of the ten nets of
the base that the flag reconnects already run on M6 or M7, so routing them
again would change those masks. A net that only gains a pin therefore keeps
its wiring and the router adds the branch, and a net that loses a pin (the
tie nets and the old next-state nets, all below M6) is routed again. Every
other net keeps its wiring, and the power grid is not touched. The
layer-by-layer comparison of the two GDS files lists the masks that change.

Amended after the metal step's runs (the metal revision's record): routed
in the base's own session, where the router may move any loaded net and
routes anew every net with wiring above its top layer, two reconnected
input nets still gained wiring on V5 to M7. The changed nets are therefore
routed in a session of their own, read from the patched design, in which
every other net is special wiring that the router neither routes nor moves
and a gained net's kept wiring is a pin that its branch joins, on M2 to M5
alone. Their wiring is then spliced into the patched database, which is
checked for opens, rule violations and changed cells.

20.6 Budgets of the new paths
-----------------------------

The flag's new logic sits on a fabric input path. ``nz_data`` reaches the flag
register at the edge that takes the beat, with 495 ps inside at 1,000 ps
(section 19.2). The budget of that path at SS is given below.

==============================================  ===========
Item                                            Budget
==============================================  ===========
Input buffer and hold buffers, as in the base   up to 200 ps
Wire to the cluster and back                    up to 40 ps
Four spare gates, LVT                           up to 140 ps
Setup of the flag register                      about 40 ps
Margin                                          at least 75 ps
==============================================  ===========

The four LVT gates are faster than the old RVT set term (about 120 ps
against 228 ps at SS), so hold at FF shrinks, to about 20 ps by placement
estimates, while the input's hold buffers stay. A metal-only hold fix has
only the cluster's ``BUFx2``, so the record gives the new paths' hold at FF
on the base's extraction before the revision is signed off.
The REVISION leg runs from ring ports and ring registers to a ring register
within the ring clock's 5 ns, with 2.5 ns inside for the ports, so only its
hold at FF needs care. Both are timed by sign-off in both modes, and the
metal revision's record gives the slack of every path through a changed net
at SS and FF before and after.

20.7 Flow
---------

The base has its own build folder and make targets. It takes the grade's
synthesized netlist and layout settings, adds the spare step of section 20.4,
and is signed off by its own configuration with release 1.1's outline, pins
and pin order kept. The metal revision has a build folder of its own too. Its
step reads the base's routed database, makes the patch, routes the changed
nets on M2 to M5 in a session of their own (section 20.5), splices their
wiring in and writes the database, GDS, netlist and
parasitics of the revision. Its configuration keeps the base layers, pins,
pin order and outline and the layers from V5 up against the base's routed
layout, with goals of no cell added, removed, resized or moved and the
nets rerouted at most this plan's estimate.


21 Release 1.4: power
=====================

Release 1.4 is a low-power base of the 1 GHz grade. Its RTL carries metal
revision 1's function (section 20.1), and it is laid out as the 1.3 base is,
with the spare clusters of section 20.2, in release 1.1's outline, pins and
pin order. Its one power change in the RTL gates each register file's read
clock and write clock by that port's own access. The other levers found in
the grade's power are estimated here and kept in reserve.

21.1 Targets
------------

The release's targets are those of the 1.3 base but for power and function,
as listed below.

==========================================  ==================================
Item                                        Release 1.4
==========================================  ==================================
Power on the workload at TT, 1,000 ps       At most 70.0 mW
Function                                    Metal revision 1's, in the RTL
Core clock at SS                            1,000 ps, as the grade
Outline, pins and pin order                 Release 1.1's
Spare cells                                 36 clusters, as the 1.3 base
==========================================  ==================================

21.2 Where the power goes
-------------------------

Sign-off reads 81.00 mW for the grade (layout G1) and 81.44 mW for the 1.3
base (layout S2) on the bench's workload at TT, 10,363.5 ns at 1 GHz. The
table below splits both figures by class of cell, in mW. Each instance's
power is taken from the sign-off run, and the parts of a register file or a
flop are divided by the Liberty energy of its pins and their toggle rates in
the same workload run. Unrounded, the classes add up to sign-off's figure
within 0.01 mW.

==================================================  ==========  ==========
Class                                               G1          S2
==================================================  ==========  ==========
Register files, read clock pins (``rclk``)          21.52       21.52
Register files, write clock pins (``wclk``)         21.52       21.52
Register files, other pins and leakage              1.18        1.18
Register files, 2 mW estimate each                  16.00       16.00
Clock tree buffers                                  3.04        3.30
Memory clock buffers                                0.26        0.25
Clock gates of the lanes and banks                  0.014       0.015
Flop clock pins                                     5.91        5.92
Flops, rest                                         3.00        3.04
Combinational logic                                 8.00        8.13
Hold buffers (2,126 and 2,028)                      0.54        0.53
Spare cells                                                     0.04
Total                                               81.00       81.44
==================================================  ==========  ==========

The register files' rows are estimates, because they rest on the register
files' typical-only model. That model charges 1.345 pJ on each edge of
``rclk`` and ``wclk`` whatever the enables, 2.69 pJ a cycle, so each of the
16 clock pins draws 2.69 mW at 1 GHz. The other pins' row holds the enable
pins (0.03 mW), the read data wires (0.12 mW) and the leakage. Sign-off
counts no internal power on the address, data and mask buses, which the
Liberty gives 0.013 pJ an edge (about 3.7 mW on the workload), and this plan
counts them in the same way.

A flop's clock-pin power is its Liberty CLK-pin energy at a 20 ps clock
slew, with the energy's conditions weighted by the duties of the flop's
pins, times the CLK pin's toggle rate. It agrees with sign-off within 1.2%
on the 213 flops of G1 whose other pins never toggle. Clock tree buffers
are the cells traced back from every clock pin to a clock port or a clock
gate, all of them named ``clkbuf``. The memory clock buffers among them
(``clkbuf_memory``) drive the register files' clock pins.

Leakage is given below in mW. The register files' leakage comes from their
typical view at every corner and is an estimate. The logic's leakage at SS
and FF is that of the grade's and the 1.3 base's records.

==================================  ==========  ==========  ==========
Class                               TT          SS          FF
==================================  ==========  ==========  ==========
Register files                      1.031       1.031       1.031
Logic (G1)                          0.007       0.077       0.0045
Logic (S2)                          0.015       0.126       0.0089
==================================  ==========  ==========  ==========

21.3 Register file accesses
---------------------------

The duty of a port is the fraction of the workload for which its enable is
high at the macro pin, from the sign-off workload run on the final netlist.
Every clock pin toggles 2.0 times a ns. The four x memories see the same
accesses, because the lanes advance together.

================================  ==========  ==========
Memory                            Read        Write
================================  ==========  ==========
``banks[0]``                      0.819       0.831
``banks[1]``                      0.810       0.822
``banks[2]``                      0.823       0.835
``banks[3]``                      0.810       0.822
``lanes[0]`` to ``lanes[3]``      0.872       0.099
================================  ==========  ==========

A sum memory is read and written for nearly every product that its bank
takes, 0.839 a cycle at 3.356 products a cycle. An x memory is read for
every advance of its lane and written only while a window loads, 1,024
x beats in 10,363 cycles.

21.4 Memory clock gates
-----------------------

Inside the memory wrapper, each port's clock passes a clock gate of its own,
an ``ICGx2_ASAP7_75t_R`` behind the wrapper ``memory_clock_gate``. The read
gate is enabled by the port's ``read_enable`` and the write gate by
``write_enable``, and both take ``scan_en`` as test enable. The gate drives
the macro's clock pin with no buffer after it. The macro ignores an edge
with its enable low, so read data and stored words are as before. The block
holds 16 such gates.

Each pin saves 2.69 pJ for every cycle without its access, 2.69 mW times
(1 - duty) at 1 GHz. The saving of each memory is given below in mW, as an
estimate on the typical-only model.

================================  ==========  ==========  ==========
Memory                            Read        Write       Both
================================  ==========  ==========  ==========
``banks[0]``                      0.488       0.454       0.942
``banks[1]``                      0.512       0.479       0.991
``banks[2]``                      0.477       0.443       0.920
``banks[3]``                      0.512       0.478       0.990
Each of ``lanes[0]`` to ``[3]``   0.345       2.424       2.769
All eight                                                 14.92
================================  ==========  ==========  ==========

The 16 gates take 4.43 um2 (0.277 um2 each), 0.08% of G1's standard-cell
area. By their Liberty at TT, their own clock and output pins and the
2.19 fF that each adds to the tree draw about 0.03 mW together. The
macros' 25 fF clock pins then switch only with an access, which saves
about 0.07 mW in the memory clock buffers.

The gate latches its enable at its own clock pin, which the tree reaches
one gate delay ahead of the macro's pin. At SS the gate's clock to output
delay is 119 to 124 ps (20 to 40 ps slew, 30 fF), and its enable setup is
48 to 71 ps against the macro's 50 ps at ``ren_in`` and ``wen_in``. The
enables' slack at the macro pins of G1, setup at SS and hold at FF, and
their estimated setup slack at the gate are given below in ps. The estimate
takes the 124 ps delay, the 71 ps setup and the tap window given further
on.

================================  ==========  ==================  ==========
Memory                            G1, SS      At the gate, SS     G1 hold,
                                  setup       (estimate)          FF
================================  ==========  ==================  ==========
``banks[0]``                      +326.7      +170 to +191        +39.9
``banks[1]``                      +229.1      +98 to +119         +38.6
``banks[2]``                      +186.4      +51 to +72          +41.0
``banks[3]``                      +300.9      +175 to +196        +33.4
``lanes[0]``                      +534.6      +397 to +417        +57.5
``lanes[1]``                      +443.6      +318 to +339        +62.0
``lanes[2]``                      +566.9      +430 to +450        +34.8
``lanes[3]``                      +570.8      +435 to +456        +37.7
================================  ==========  ==================  ==========

The banks' enables come closest, at about +51 ps in ``banks[2]``, so the
layout's repair must keep those paths short.

Each gate's clock pin is taken off before the tree is built and hung on the
register tree afterwards, with a buffer of its own beside the gate, at the
tap that lands the gated clock at the macro pin nearest the registers' mean
arrival (section 19.6). On G1 the window is 224.5 to 266.1 ps at SS (mean
230.2 ps) and 125.4 to 148.6 ps at FF (mean 132.7 ps). The gate's delay
grows 2.2 times from FF to SS (55.6 to 124.2 ps), the tree's 1.7 times, so
a pin landed at the SS mean through the RVT gate would come about 9 ps
ahead of the window at FF. The layout therefore gives each memory gate its
SLVT twin, which has the same footprint and pins, before the tap is chosen,
so that the gate takes a smaller share of the memory's clock path. The tap
is the input net of one of the three leaf buffers nearest the memory, or a
net up to three levels above it, and the tap, the buffer and one buffer or
one for each gate are chosen by the arrivals at the slow and the fast
corner together, each as a share of the way from the registers' mean to
the window's edge on its side. The choice is made on placement
parasitics, so on the routed layout each memory's gates and buffers take
the threshold twins (LVT, RVT or SLVT) that put both pins nearest the
window's mean at SS and FF together. A search on a routed layout gives the
arrivals of every pair of thresholds at both corners, and the chosen pairs
are applied by a step on the next layout's routed database, which moves no
cell and no wire. The memory clock check holds the layout to both windows.
Taps are taken only from the free-running tree, because a memory gate below
a lane's or bank's gate would miss the accesses made while that gate is
closed, and the same step traces every memory gate's clock to ``clk``
through buffers alone. Both gates of a memory hang on one tap and take the
same thresholds, and the banks never use a word read at the edge that
writes it (section 6), so the order of the two clocks does not matter. The
core reset reaches the enables through its synchronizer, so an enable
changes only after a clock edge.

At FF the macro pins of G1 are clocked at 134.3 to 142.5 ps, so with the
gates the hold slack at the macro inputs changes by at most 3 ps for the
worse, against +19.2 ps on G1's worst data pin. The gate's enable hold at
FF is -24 to -16 ps, and its clock arrives at about 70 to 82 ps, ahead of
every register that launches an enable. No hold buffer is expected on the
enables.

21.5 Levers in reserve
----------------------

The other levers are estimated from the split of section 21.2 on G1, as
bounds in mW. None is planned for the RTL now.

====================================  ==========  ================================
Lever                                 Saving      Cost
====================================  ==========  ================================
Gates for the readout, loader and     up to 0.5   Three gates, an enable path
entry registers                                   each as the lanes' gates
Bank registers held without a valid   up to 0.46  Gates by stage, enables from
item                                              the valid bits
Clock tree leaves and wire rule       up to 0.3   Skew, slew and routing tracks
Hold buffers                          up to 0.54  Chain order, clock taps, delay
                                                  cells
Operand isolation in the banks and    up to 0.88  A gate or hold per operand bit,
lanes                                             on the stages' paths
Thresholds                            under 0.01  Setup at SS
====================================  ==========  ================================

Registers. Of the 5,831 flops, 886 run on the free clock. The readout's 283
registers draw 0.334 mW at their clock pins and 0.005 mW otherwise, because
they change only in a drain (``y_valid`` high 4.9% of the time), so a gate
that opens for the drain saves up to about 0.32 mW. The loader's 76
registers (0.085 mW at the clock pins) take an x beat in 10% of the cycles,
up to 0.08 mW. The entry's 459 registers (0.511 mW) take a beat in 79% of
the cycles, up to 0.11 mW. The banks' 3,212 registers draw 3.31 mW at their
clock pins, with the bank gates open in 91.8% of the cycles while the
operand stage holds a valid item 79.1% of the time. Gating every bank stage
by its valid bit would save at most 13.9% of that, 0.46 mW. The lanes' gates
are open in 87.5% of the cycles and their items are valid 91.5% of the time,
so the lanes have nothing to gain.

Clock tree. Of the 3.30 mW of G1's tree and memory clock buffers, the load pins' capacitance takes
1.65 mW, which only fewer clock pins would change. The buffers' own power
is 1.10 mW (0.79 mW in the leaves) and the wires' switching 0.56 mW.
On S2 a ``BUFx8`` leaf draws 31% less than a ``BUFx12f`` leaf, so G1's 132
``BUFx12f`` leaves as ``BUFx8`` would save up to 0.25 mW if no leaf were
added. A wider-spacing rule acts only on the wires' 0.56 mW. Together they
are estimated at no more than 0.3 mW, and both are paid for in the tree's
skew (41.6 ps on G1 within the 50 ps allowance).

Hold buffers. G1's 2,126 hold buffers draw 0.54 mW. They sit on the scan
links from one flop's QN to the next flop's SI (852, 0.15 mW, and they
toggle with the functional data), between the ``nz_data`` pins and their
input buffers (430, 0.16 mW), on paths into flop D pins (284, 0.05 mW), on
the macro inputs (215, 0.09 mW) and on other logic (0.09 mW). Scan chains
stitched by clock arrival, an earlier tap for the port registers and the
library's delay cells in place of chains of ``BUFx2`` and ``BUFx4`` would
remove some of them. The scan links and the port inputs keep G1's least
hold slack (+14.2 and +14.6 ps), so any change must be repaired at FF.

Operand isolation. Combinational logic draws 8.00 mW, 2.97 mW of it in the
lanes and 4.51 mW in the banks, when unnamed logic is given the unit of the
registers that it feeds. In the banks the operand registers load in every
open cycle, valid or not, so isolation pays only together with the bank
stage gates above and saves at most 13.9% of the banks' logic, 0.63 mW. In
the lanes an item is invalid at most 8.5% of the time, at most 0.25 mW.

Thresholds. The logic's leakage is 0.007 mW at TT on G1, 0.077 mW at SS and
0.0045 mW at FF, and the register files' 1.031 mW does not depend on the
logic's thresholds. Fewer LVT and SLVT cells would save no measurable power
and would cost setup at SS.

21.6 Estimate against the target
--------------------------------

The estimate below starts from the 1.3 base, whose layout the release
follows, and is in mW. The new rule of the beat error flag replaces the old
set term with about ten gates, at the logic's mean of 0.28 uW a cell
(8.00 mW over 28,860 cells), and the ties draw only leakage.

==================================================  ==========
Item                                                Power
==================================================  ==========
1.3 base on the workload at TT (S2)                 81.44
Memory clock gates, idle edges of 16 pins           -14.92
Macro clock pins no longer switched when idle       -0.07
The 16 gates                                        +0.03
``REVISION`` ties and the flag's new rule           under 0.01
Release 1.4 (estimate)                              66.5
Target                                              70.0
==================================================  ==========

The memory clock gates alone reach the target with 3.5 mW to spare (from
G1's 81.00 mW the same steps give 66.0 mW). The target is sign-off's
figure, which counts no internal power on the register files' address,
data and mask pins. The Liberty gives those pins about 3.7 mW on the
workload, more than the margin, so that part is computed beside sign-off's
figure from the same activity and reported with it. The estimate rests on the
register files' typical-only model, which sign-off also uses, so the
release's sign-off figure is comparable with it. The other levers are kept
in reserve, because together they save at most about 2.7 mW, each costs
setup, skew or hold margin, and the RTL would change in several units. Should
the release's layout come out above 70.0 mW, the readout gate would be
taken first and the bank stage gates with operand isolation next.

21.7 ``REVISION`` from tie cells
--------------------------------

The function is metal revision 1's, with the beat error flag's rule and the
``REVISION`` register at 0x03 reading 0x00000001 (the interface, sections
2.6 and 4.2). Synthesis builds both from the RTL, so no spare cell is used
and every spare cluster stays free. ``REVISION`` is read from 32 tie cells,
one per bit, and each has an unused tie of the other value placed beside
it, as given below.

==========  =========================  =========================
Bits        Tie used                   Unused tie beside it
==========  =========================  =========================
0           ``TIEHIx1_ASAP7_75t_R``    ``TIELOx1_ASAP7_75t_R``
31 to 1     ``TIELOx1_ASAP7_75t_R``    ``TIEHIx1_ASAP7_75t_R``
==========  =========================  =========================

The ties are kept through synthesis and the layout's repair. A later metal
revision changes any bit by moving its one connection to the tie beside it,
in metal alone. The 64 ties take 2.80 um2 and draw no dynamic power.

21.8 Scan
---------

The memory gates' test enable is ``scan_en``. In shift each gate passes the
clock, so the register files are clocked every cycle as in release 1.3. In
capture the memory clocks follow the access enables, as in the functional
mode. The macros are on no chain, and the chains are those of the 1.3 base.
The flow's own constraints leave ``scan_en`` free (section 12), so the
paths into the gates' test enables are timed and get hold repair.

21.9 Spare cells
----------------

The spare clusters are those of section 20.2, put in by the step of section
20.4 with two changes. On S2 one spare flop was linked into a chain 98 um
from its cluster, because the nearest chains were already at the cap when
its cluster's turn came, and its link out was not counted. Release 1.4
shares the core spare flops out among the chains together: a flop's link
length is the farther of its two new neighbours, the flops are brought to
the lower cap first and then to the upper cap so that the chains stay
within one flop of each other, and the smallest bar at which that can be
done is found. The floorplan and scan check now bars any scan link through
a spare flop above two cluster pitches (the die's 13,670 um2 shared by 36
clusters is 380 um2 each, a pitch of about 19.5 um), 39.0 um. The bar was a
fixed 40 um until release 1.5, which derives it from each die.

The cluster centres are found as in section 20.3 and then refined: the
cluster that holds the register farthest from every cluster moves to the
middle of its registers' extent while that lowers the largest distance. On
release 1.4's placement the base's rule left a register 18.4 um from its
cluster at insertion, against the plan's 18 um, and the refinement brings
it to about 16 um, which leaves room for the detailed placement.

A spare flop takes the clock that most registers nearest its cluster share.
Where several units meet, that clock may hold little more than a quarter of
them, and the detailed placement can tip it below the check's quarter (on
the first layout of release 1.4, cluster 35 held 21%). A cluster whose
chosen clock holds less than 35% of its registers is moved halfway, at most
4 um, towards the registers on that clock, as long as every register of the
cluster stays within 16 um of it.

21.10 Flow
----------

The release has its own build folder, make targets and sign-off
configuration, with a power goal of 70.0 mW. Its RTL change is a patch
applied after release 1.1's and the metal revision's. Synthesis, the spare
step and the layout are those of the 1.3 base, with the memory gates hung on
the register tree by the rule of section 21.4. The power split of
section 21.2 is made again on the release's sign-off run. The layout's
constraints hold the multiply and add stages to 84% of the period, because
repair lengthens no path that meets its clock and the stage spread came out
at 156.7 ps without that budget (the release's record).


22 Release 1.5: compact derivative
==================================

Release 1.5 is release 1.4 with a conflict queue of three entries, laid out
in the outline that the rule of section 14.1 gives to its own synthesis.
The chip carries 64 engines, and its cost-down variant asks for an engine at
least 10% smaller than release 1.1's 13,670 um2 die, with release 1.4's
function, clock and power. The queue depth is the block's area lever
(section 2), accepted at three to eight entries, and at three entries the
sustained random-row run must reach 2.2 products a cycle.

22.1 Targets
------------

Every target of release 1.4 holds. The items that differ are listed below.

==========================================  ==================================
Item                                        Release 1.5
==========================================  ==================================
Conflict-queue depth                        3
Throughput on the workload                  At least 2.2 products a cycle
Die area                                    11,000 to 12,300 um2
Outline                                     Section 14.1's rule on its own
                                            synthesis
Pin order                                   Release 1.1's on each edge
Pin positions                               The release's own
Spare cells                                 31 clusters (section 22.7)
Power on the workload at TT, 1,000 ps       At most 70.0 mW
==========================================  ==================================

22.2 Area of release 1.4
------------------------

Release 1.4's routed layout (P12) is split below by unit, in um2 of placed
area. Cells without a unit in their name take the unit of the registers that
they feed. The crossbar's take logic feeds queue registers, so it is counted
in the queues and the crossbar's row holds only its own registers. Each lane
and bank holds its register file (280.9 um2). Fill, taps, decap, spares, the
clock tree, the port buffers and the reset synchronizers are counted apart.

==========================================  ==========  ==========
Unit                                        Cells       Area
==========================================  ==========  ==========
Conflict queues, four banks                 12,452      1,825.6
Banks, rest (issue, hazard, adder, write)   7,857       2,260.9
Lanes, four                                 11,899      2,787.1
Crossbar registers                          304         33.5
Beat entry                                  2,194       332.0
Read-out                                    1,407       203.3
Ring                                        805         114.4
x-window loader                             442         58.5
Fill, taps, decap, spares, tree, ports      43,969      4,614.7
Placed in all                               81,329      12,229.9
Die (162.27 x 84.24 um)                                 13,669.6
==========================================  ==========  ==========

The same layout is split by class of cell below.

==========================================  ==========  ==========
Class                                       Cells       Area
==========================================  ==========  ==========
Register files                              8           2,247.2
Flops                                       5,831       2,126.8
Logic                                       27,450      2,922.8
Hold buffers                                1,938       165.6
Other repair buffers and port buffers       2,543       193.7
Clock tree buffers                          312         60.5
Clock gates                                 24          6.5
Spare cells                                 576         64.6
Revision ties                               64          2.8
Fill                                        19,018      396.1
Taps                                        2,131       62.1
Decap                                       21,434      3,981.2
==========================================  ==========  ==========

Repair's resizing adds almost nothing to the area. Of the 32,425 cells that
keep their synthesized names, the flops grow by 426.2 um2, of which 415.2
um2 is the swap to scan flops, and the other cells shrink by 12.2 um2. The
stage budget of section 21.10 shows instead as 2,000 rebuffered nets and 675
remapped cells (69.8 um2). The conflict queues take a third of the
standard cells' area without fill, taps and decap (1,825.6 of 5,543.3 um2)
and hold a third of the registers (1,936 of 5,831).

22.3 Synthesis at depth 3
-------------------------

Release 1.4's RTL was synthesized at 1,000 ps with each queue depth, as the
release's flow synthesizes it. The areas below are from the LEF sizes of the
cells, without the register files (the synthesis log's areas count each
register file at its Liberty area of 275.2 um2).

==========================================  ==========  ==========
Item                                        Depth 8     Depth 3
==========================================  ==========  ==========
Cells                                       33,564      24,761
Registers                                   5,831       4,511
Cell area                                   4,666 um2   3,432 um2
Conflict queues, four banks                 1,623.9     508.4
Banks, rest, without register files         996.9       888.1
Registers of one bank's queue               484         154
Slack estimate at 1,000 ps                  +2 ps       +1 ps
==========================================  ==========  ==========

Only the queues, the banks' issue select and the crossbar change with the
depth. A queue entry holds the product, its row and its valid bit, and the
issue logic compares every pair of entries for age and row, so the entries
fall from 8 to 3 and the pair compares from 56 to 6 in each bank. The issue
select that feeds each bank's operand registers is counted in the bank's
rest, which falls by 108.8 um2. The crossbar's free-entry count
and its fit test keep their five-bit width, and its area falls from 33.1 to
26.7 um2. The lanes, the read-out, the ring and the loader are within 1% of
their depth-8 figures, and the entry comes out 3% larger (231.0 against
223.3 um2). The forwarding paths of section 6 are
unchanged, because they depend on the adder's stages and not on the queue.
A full queue stops the lanes more often, which the throughput goal allows
for, and the locked bench gives 2.502 products a cycle at depth 3.

22.4 Outline
------------

The rule of section 14.1 applied to the depth-3 synthesis gives the outline
below. The core's height is rounded up to whole rows and until the register
files' M4 pins fall on tracks, as for every outline.

=============================================  ====================
Quantity                                       Value
=============================================  ====================
Macro area (8 x 8.36 x 33.6 um)                2,247 um2
Cell area (synthesis at depth 3)               3,432 um2
Core area ((3,432 + 2,247) / 0.53)             10,715 um2
Core as built (272 rows)                       146.394 x 73.44 um
Die (core and 2.16 um margins)                 150.714 x 77.76 um
Die area                                       11,719.5 um2
Against release 1.1's 13,669.6 um2             -14.3%
=============================================  ====================

On a chip of 64 engines the die saves 124,800 um2, about 0.125 mm2.

The outline lies close to a step of the rule. The macros' M4 pins reach
their tracks only every eighth row, so 40 um2 more of cells (1.2%) would
give 280 rows and a die of 151.254 x 79.92 um (12,088 um2, 11.6% below
release 1.1's). At 3,474.5 um2 and above, section 14.2's four pairs fit
again, and sections 22.5 to 22.7 would change with them. The die goal holds
up to 3,684 um2 of cells. A later change of the RTL must therefore be sized
against this step before its layout is started.

22.5 Macros and channels
------------------------

The 146.4 um core is too narrow for the arrangement of section 14.2. Four
back-to-back pairs of 16.8 um with two edge channels of 15.1 um and three
pair channels of 16.2 um need 146.0 um before the pairs are moved onto M5
tracks, and no such placement is left. The memories are placed again from
the data flow instead, as follows.

* Lane 0's memory stands alone against the core's west edge, mirrored, so its
  pins face east into the lanes. Bank 3's stands against the east edge,
  unmirrored, with its pins facing west into the banks.
* Lanes 1 and 2 share a pair centred a quarter of the way across the core,
  over the middle of the lanes.
* Lane 3 and bank 0 share a pair on the middle line, lane 3's memory west of
  it with its pins facing the lanes and bank 0's east of it with its pins
  facing the banks.
* Banks 1 and 2 share a pair three quarters of the way across.

The eight pin edges then face four channels of two pin edges each, rather
than three such channels and two edge channels of one. The channels are
17.7, 17.8, 17.8 and 17.4 um of rows, against 14.2 to 20.4 um in release
1.1's outline, and no memory's back faces a channel. The floorplan script
keeps section 14.2's pairs wherever they fit, so every earlier outline is
unchanged. The memories take the north 33.6 um of the core and leave 39.8 um
of rows below them.

The crossbar's 200 or so wires run from the lanes in the west half to the
banks in the east half. With a pair on the middle line they cross below the
memories, where the 39.8 um of rows give about 830 M4 tracks, and over the
memories on M5 and above. The crossbar therefore needs under a quarter of
one horizontal layer where it crosses.

22.6 Pins
---------

The pin order is release 1.1's on both edges, and the positions follow the
outline by the rule of section 14.3. The 258 nonzero pins now lie 0.240 um
(five M5 tracks) apart, against 0.288 um, and the 197 x and drain pins
0.336 um (seven tracks), against 0.384 um. Each pin still has four free M5
tracks beside it, and the nearest memory is 42 um north of the south edge,
so no pin shares its access with a memory's. The north edge's 137 pins
keep their groups, with the scan pairs of chains 0 to 7 4.42 um apart and
those of chains 8 to 15 2.69 um apart. The middle of the north edge, where
``clk``, ``rst_n`` and ``scan_en`` enter, now lies over the middle pair of
memories (x = 67.1 to 83.9 um) rather than a channel, so the clock input
runs over lane 3's memory on M5 and above before it reaches the tree's root
in the rows below. The ring pins in the east fifth lie over bank 3's memory,
and the ring node sits in the rows south of it.

22.7 Power grid, spares and scan
--------------------------------

The power grid of section 15 is used as it stands, since its straps repeat
by pitch from the core's edges. The bump grid of 40 um gives the 150.7 by
77.8 um die the same eight pads as the larger die (columns at 20 to 140 um,
rows at 20 and 60 um), and so the same 81 feed points on the M9 straps. The
current falls with the power (section 22.8) while the straps from each pad
to the far corners are no longer, so the drop is expected to stay under
release 1.4's 1.55% and 2.05%.

The spare plan keeps section 20.2's mix and the base's density of 36
clusters on release 1.1's 13,670 um2 die, about one for each 380 um2. The
spare step scales the plan's count by the die area, which gives
round(36 x 11,719.5 / 13,669.6) = 31 clusters (496 cells). By the rule of section 20.3 the units' registers give about 21
clusters (two for each bank and lane, two for the entry, one each for the
read-out, the ring and the loader), and the rest go to the registers
farthest from any cluster. Every register stays within 18 um of a cluster's
centre, and the floorplan and scan check bars any scan link through a spare
flop above two cluster pitches, 2 x (11,720 / 31)^0.5 = 38.9 um.

The 4,378 core scan flops and the 30 core spare flops share the 16 core
chains, about 276 flops each, against 358 in release 1.4. The ring chain is
unchanged at 117 flops.

22.8 Estimates
--------------

The estimates below were made from the depth-3 synthesis and release 1.4's
sign-off run (SO13). The release's first layout, C1, had been run to try
the floorplan script on the new netlist, and only its tree and its
floorplan check were read before the plan was written. Power is
in mW on the workload at TT. The register files' clock pins are gated by
their accesses (section 21.4). At depth 3 the bench's window grows by
3,356 / 2,502 = 1.34, and about 600 cycles of the 10,363.5 ns power run do
not scale, so the run grows about 1.32 times and the accesses per cycle fall
in that ratio. The 2 mW estimates do not change.

==========================================  ============  ============  ==========================================
Item                                        Release 1.4   Estimate      Risk
==========================================  ============  ============  ==========================================
Placed cells                                38,738        29,900        Hold buffers on the narrower window
Die area                                    13,669.6      11,719.5      The step at 280 rows (section 22.4)
Utilization after placement                 62.2%         about 60%     Repair on the crossbar's longer wires
Register file clock pins                    28.1          21.3          Loader writes that do not scale
Register files, other pins and leakage      1.2           1.1
Register files, 2 mW estimates              16.0          16.0
Flop clock pins                             5.9           4.6
Flops, rest, and logic                      11.1          8.3           Activity of the workload at depth 3
Clock tree, memory buffers, gates           3.4           2.9
Hold buffers and spares                     0.6           0.5
Power                                       66.2          54.7
Setup slack at SS                           +42.1 ps      +35 to +45    Crossbar below the middle pair
Hold slack at FF                            +7.8 ps       +5 to +10     Macro inputs in the channels
Static drop, VDD and VSS                    1.55, 2.05%   under 2.1%
==========================================  ============  ============  ==========================================

The register files' window (section 21.4) is the tightest item. A smaller
die gives a tree with fewer levels and a narrower spread of register
arrivals, so a memory's tap has fewer nets to choose from and its threshold
steps of about 15 ps at SS are coarse against the window.

22.9 Flow
---------

The release has its own build folder, make targets and sign-off
configuration. Its one RTL change is a patch that sets ``QUEUE_DEPTH`` to 3,
applied after release 1.4's. Synthesis, the spare step, the memory gates'
taps and thresholds and the stage budget are release 1.4's. The floorplan,
pin, grid, spare and tree scripts are release 1.4's and find the outline and
the objects by query. The spare step takes the plan of section 20.2 and
scales its count by the die area, and the floorplan check does the same.
Only the memory clock thresholds, which the search chooses on the
release's own layout, are a file of the release's own. The
sign-off configuration keeps release 1.1's pin order under ``[frozen]``,
with the outline and pin positions new, and its goals are a period of at
most 1.0 ns, at most 70.0 mW and the die area above.


23 Release 1.6: the 1,200 MHz grade
===================================

Release 1.6 is release 1.4's function clocked at 833 ps at SS (0.63 V,
100 C). The chip's next memory is an HBM3E-class stack whose pseudo-channel
carries 9.6 Gb/s on each of 32 bits, 38.4 GB/s. At eight bytes a nonzero
that is 4.8 G nonzeros a second, one 256-bit beat of four nonzeros in each
cycle at 1,200 MHz. Release 1.4 at 1,000 MHz takes 32 GB/s. On the random
rows of the workload the engine sustains 3.356 products a cycle at depth 8,
4.03 G nonzeros a second or 84% of the channel, and the fabric waits on
``nz_ready`` for the rest. The grade keeps
release 1.4's queue depth of 8, memory clock gates, spares and revision ties,
and drops into release 1.1's place on the chip with the same outline, pin
positions and pin order.

23.1 Targets
------------

Every target of release 1.4 holds at the grade's period. The items that
change with the period are listed below.

==========================================  ==================================
Item                                        Release 1.6
==========================================  ==================================
Core clock at SS                            833 ps, 35 ps setup and 8 ps hold
                                            uncertainty, hold at FF
Fabric port budgets                         470 ps outside, 328 ps inside
Crossing and reset bounds                   One core period (833 ps)
Settings capture after the request          Within three core cycles (2.5 ns)
Stage balance (multiply and add stages)     99.96 ps (12% of the period)
Register files' clocks                      Inside the registers' window at
                                            SS and FF, through their gates
Latency                                     At most 13 cycles
Throughput on the workload                  The bench's goal at depth 8
Power on the workload at TT, 833 ps         At most 84.0 mW
Static drop on each rail                    At most 3%
SLVT share of cells                         At most 32%
Outline, pins and pin order                 Release 1.1's, 162.27 x 84.24 um
==========================================  ==================================

The ring clock (5 ns, 150 ps uncertainty), scan shift (10 ns), the port-
register skew and the routing layers (M1 to M7) are as for release 1.4.

23.2 Where the time goes at 833 ps
----------------------------------

Release 1.4's RTL was synthesized at 833 ps with the grade's aim of 72% of
the period (600 ps between core registers), from LVT and RVT, and laid out
by release 1.4's flow with scan flops, clock gates, spares, the stage budget
and the constraints' derates and uncertainty, up to global route (run F0).
Synthesis gave 34,728 cells, 5,831 of them registers, and 4,870 um2 of
cells, against 33,572 cells and 4,361 um2 at 1,000 ps. Its own estimate
missed 833 ps by 67 ps, on the reset synchronizer's path to the ready
outputs, which counts the whole tree ahead of the port budget. The layout,
which counts budgets from the mean clock arrival, reads that path at
+64.4 ps. Placement ended at 62% of the core and global route at 65%.

The worst path of each class at global route is given below, with slack at
SS (setup) and FF (hold) in ps, and the setup path's cells (the launching
register included), cell and wire delay and threshold mix. The last two
columns give release 1.4's P12 and release 1.5's C3, routed, at 1,000 ps.
The queue's row comparison, the advance logic and the forwarded sum are
split out of the other registers.

======================  =======  ======  =====  ======  =====  ========  ======  ======
Class                   Setup    Hold    Cells  Cell    Wire   SLVT/     P12     C3
                        F0       F0             ps      ps     LVT/RVT   1 ns    1 ns
======================  =======  ======  =====  ======  =====  ========  ======  ======
Port inputs             +3.8     +16.4   5      223.8   21.9   4/0/1     +67.6   +84.1
Queue row comparison    +7.1     +58.9   16     687.7   10.0   7/4/5     +30.3   +136.3
Memory inputs           +48.5    +26.0   15     581.6   22.8   9/6/0     +50.1   +135.7
Port outputs            +64.4    +45.2   4      137.1   18.7   1/3/0     +62.7   +175.0
Advance logic           +68.8    +30.4   15     617.6   5.9    2/2/11    +97.9   +119.3
Multiply M2             +68.9    +23.1   11     603.2   3.0    1/3/7     +141.9  +183.8
Other registers         +72.3    +17.0   15     584.9   22.2   9/3/3     +88.5   +168.0
Add A2                  +93.5    +22.9   13     587.5   2.7    0/5/8     +149.0  +159.7
Clock gate enables      +95.6    +131.5  8      457.6   17.1   2/3/3     +137.3  +260.2
Multiply M1             +96.9    +33.4   15     598.4   6.4    2/7/6     +134.1  +145.7
Add A1                  +103.2   +35.6   16     571.8   5.3    0/9/7     +141.0  +155.0
Multiply M3             +108.5   +23.9   13     530.7   4.8    3/7/3     +129.5  +158.7
Add A3                  +125.9   +43.6   15     566.5   7.5    5/2/8     +134.1  +153.3
Forwarded sum           +189.7   +43.4   5      442.6   12.8   0/0/5     +367.4  +476.2
Scan chains             +288.2   +15.0   4      321.9   33.3   0/0/4     +530.6  +625.0
Memory outputs          +449.2   +171.8  1      78.4    3.8    0/0/1     +580.5  +624.8
======================  =======  ======  =====  ======  =====  ========  ======  ======

Every class meets 833 ps at global route, but two by less than 10 ps. The
port inputs' worst path runs from ``nz_valid`` through its input buffer and
four gates into the beat error flag, and its register is clocked 38 ps
ahead of the mean arrival from which the budget counts (217 against
255 ps), so the clock, not the logic, takes most of the margin. The queue's
worst path starts at a lane's M3 valid and passes the crossbar's take, the
queue's slot ranks, the row select and the 8-bit row comparison before
``in_flight`` and ``same_row``, 16 cells with 688 ps of cell delay and
almost no wire. It is the class that bound P12 at 1,000 ps. At depth 3, C3
gained 106 ps on it and 86 ps on the memory inputs, from the shorter select
and the shorter wires, but only 17 ps on the port inputs, which do not
depend on the depth. Every other class keeps 48 ps or more.

The stage check on F0's global route gives M1 673.8, M2 698.4, M3 653.5,
A1 670.6, A2 677.6 and A3 644.4 ps, a spread of 54.0 ps against the 100 ps
bar. Hold at FF is +15.0 ps at worst, on the scan chains.

23.3 Fixes by class
-------------------

Two changes were tried at global route beside F0.

Synthesis from SLVT, LVT and RVT (run F0s) gave 31,526 cells with 9,990
SLVT (32% of the synthesized cells, before the tree, hold buffers and
spares) and a worst slack at global route of -0.6 ps, on the queue. It
reaches the share limit before layout and costs leakage, and gains nothing
on the classes that bind, so synthesis keeps LVT and RVT and the layout's
repair takes SLVT by path, as for release 1.4.

The queue's comparisons are moved ahead of the take by an RTL patch
(``grade1200/rtl.patch``, run F1). The row of slot ``i`` after the edge is
either its present row or the row of the one lane that the take ranks into
it, and at most one lane can be ranked into a slot for any input, because a
lane's rank is the count of taken lanes below it. Each comparison is
therefore made ahead of the take on the lanes' and slots' present rows, and
the take only selects among the results. The crossbar's room test is made
per bank and rank from the queue counts, and the ranks are one-hot. The
comparison against the issued row stays after the issue select, since the
select need not be one-hot in states that reset never reaches. The patch
keeps every register, and its synthesis is proved equal to release 1.4's RTL
by the equivalence check (a planted wrong comparison fails it). At global
route it takes the queue class from +7.1 to +23.7 ps and the memory inputs
from +48.5 to +94.6 ps, for 4,657 more synthesized cells (39,385, 13%),
5,399 um2 of cells and 70% of the core after global route. The port inputs
read -5.3 ps on F1, a change of placement alone, since the patch does not
touch them.

The order of attempts follows from that. The first layout is release 1.4's
RTL as it stands, routed (F0), because every class meets at global route,
and the patch adds 13% of cells and five points of utilization for margin on
one class of two that bind. If the routed queue class misses, the patch is
taken (F1). The port registers are on the free-running tree and arrive
about 30 ps before the mean at SS, which the gated branches pull late, so
the inputs lose that time at SS, while at FF the same registers need hold
buffers on the fabric inputs. Delaying their clock would give the time back
at SS but take about half of it from hold at FF, whose repair costs more at
SS than it gains, so the port registers' clock is left as the tree builds
it. Remaining misses of a few ps are repaired by sizing in a scripted ECO
on the routed database.

No stage is added, so the latency stays at 12 of the 13 cycles allowed and
the cycle in hand is kept for a later grade. A fourth adder stage would
stall a repeated row at issue distances 1 to 4 instead of 1 to 3, move the
forwarded sum and the write-stage copy of section 6 from distances 4 and 5
to 5 and 6, and lower the throughput at depth 8. None of the classes above
needs it.

23.4 Ports
----------

The fabric ports keep their 470 ps budgets, so 328 ps remain inside at
833 ps with the 35 ps of uncertainty. Every fabric input and output is
registered, as in release 1.4, and each ready and valid output is one gate
after its register (``ready & ~reset``). On F0 the port inputs take up to
324 ps inside and the outputs up to 264 ps. The handshake seen at the ports
does not change, so the interface changes only in its clock, and the locked
bench runs unchanged at the grade's period.

23.5 Clocks, hold, power and drop
---------------------------------

The register files are clocked through their gates on the free-running
tree, with release 1.4's tap step. On F0, routed, the registers' window is
236.8 to 253.4 ps at SS (mean 243.7 ps) and 130.3 to 151.7 ps at FF (mean
138.6 ps), and the search of section 21.4 chooses each memory's thresholds
on the grade's own layout so that its clock lands inside that window at
both corners. Where no pair of thresholds fits, the tap step is offered
the SLVT twins of its buffers, as for release 1.5, and the search is run
again on that layout.

Amendment, after layouts F2 to F10. The SLVT twins did not reach the
window: through a buffer and its gate, whose delay grows about three times
from FF to SS against the tree's 1.75 times, a memory fed from the root's
net that landed inside the window at SS came up to 2 ps before it at FF,
and one fed from the net below came 1 to 2 ps after it at SS, while the
window at 833 ps is only 11 to 25 ps wide at SS. The tap step therefore
takes a file of fixed taps, chosen from the arrivals on earlier routed
layouts, since its own estimate before routing is coarser than the
window. A listed memory may also hang its two gates on the tap net with
no buffer. The bank 0, bank 1 and lane 3 memories hang so on the net one
level below the root's, where an SLVT gate lands near the window's mean at
both corners, and the other five keep a buffer at the root's net. The
thresholds are then chosen by the search as before (F10).

Hold at FF is +15.0 ps at global route. Faster cells and the higher SLVT
share shorten the minimum paths too, so the routed hold is estimated at +5
to +10 ps, as for release 1.4 (+7.8 ps).

Power is estimated from release 1.4's split on the same workload (SO13,
66.19 mW). The register files' 2 mW estimates are fixed figures, and the
rest is dynamic power that scales with the clock, but for the register
files' 1.031 mW of leakage. The table below gives the estimate in mW at TT.

==================================================  ==========  ==========
Class                                               P12, 1 ns   Estimate
==================================================  ==========  ==========
Register files, clock pins                          28.12       33.74
Register files, other pins and leakage              1.16        1.19
Register files, 2 mW estimate each                  16.00       16.00
Clock tree, memory buffers and gates                3.39        4.07
Flop clock pins                                     5.92        7.10
Flops, rest, and logic                              11.05       13.72 to 14.81
Hold buffers and spares                             0.56        0.67
Total                                               66.19       76.5 to 77.6
Target                                                          84.0
==================================================  ==========  ==========

The logic row scales with F0's 3.4% more cells at the low end and with its
11.7% more cell area at the high end, and the leakage of SLVT cells at TT is
under 0.1 mW at release 1.4's share. The queue patch, if taken, adds about
1.6 mW at the logic's mean of 0.34 uW a cell. Sign-off counts no internal
power on the register files' address, data and mask pins, which the
Liberty gives about 4.4 mW at 833 ps, so the chip's budget should take
about 81 to 82 mW for the block.

The static drop follows the current of the cells and of the register files'
clock pins, which scale by up to 1.24 (the clock and F0's larger logic),
while the register files' fixed 2 mW estimates add no drop of their own
beyond release 1.4's. Release 1.4's 1.55% on VDD and 2.05% on VSS therefore
become at most 1.92% and 2.54%, inside the 3% limit on the same grid and
bumps.

23.6 Spares, ties and ``REVISION``
----------------------------------

The 36 spare clusters, their insertion and scan links, and the revision ties
beside their pairs are release 1.4's, placed by the same scripts in the same
outline. ``REVISION`` reads 0x00000001, as on release 1.4, because it
numbers the function's revisions and the grade changes none. The grade is
told apart by the part's clock, not by a register.

23.7 Estimates
--------------

The estimates below come from F0 and F1 at global route and from release
1.4's sign-off run.

==========================================  ============  ============  ==========================================
Item                                        Release 1.4   Estimate      Risk
==========================================  ============  ============  ==========================================
Placed cells                                38,738        about 40,000  Repair of the port and queue paths;
                                                          (44,500 with  the patch's compares
                                                          the patch)
Utilization after placement                 62.2%         62 to 65%     The queue patch, if taken (67%)
Setup slack at SS                           +42.1 ps      0 to +20 ps   Port registers' clock against the mean
Hold slack at FF                            +7.8 ps       +5 to +10     Memory inputs and scan links
Stage spread at SS                          27.2 ps       about 55 ps   Repair of one stage more than another
Power at TT                                 66.19 mW      76.7 mW       Toggle rates at the shorter period
Static drop, VDD and VSS                    1.55, 2.05%   1.8, 2.4%     The register files' current
SLVT share                                  2.8%          under 10%     Repair of the binding classes
==========================================  ============  ============  ==========================================

23.8 Flow
---------

The grade has its own build folder, make targets and sign-off
configuration. Its period is written once, in the modes of its sign-off
configuration, and the synthesis aim, the stage budget, the crossing bounds,
the stage bar and the bench's period follow from it. Synthesis, the spare
step, the memory gates' taps and the stage budget are release 1.4's, and
the floorplan, pin, grid, spare and tree scripts are the shared ones. The
memory clock thresholds are chosen by the search on the grade's own layout
and are its only file of numbers. The sign-off configuration keeps release
1.1's outline, pins and pin order under ``[frozen]``, and its goals are a
period of at most 0.833 ns and at most 84.0 mW.


24 Release 1.7: the ring's clear of ``BEAT_ERROR``
===================================================

Release 1.7 is release 1.6 with one change, made in metal alone on release
1.6's routed layout (F10), so that only the masks of M1 to M5 and V1 to V4
are made again. In release 1.6 only the core reset clears ``BEAT_ERROR``
(``STATUS[19]``), and that reset also clears the drained-row count and
fetches the settings again. Firmware that checks the flag after each matrix
needs to clear it between matrices without a core reset.

24.1 Change request
-------------------

The revision makes the changes below, which the interface gives in section
4.4. Everything else is release 1.6's function, cycle for cycle.

==================  ============================================================
Change              Release 1.7
==================  ============================================================
Clear               A ring write to ``STATUS`` (0x02) with data bit 19 high
                    clears ``BEAT_ERROR`` in the core. Bit 19 low changes
                    nothing, and the other data bits are ignored. The response
                    is as for every write.
Path                The clear reaches the core through the settings transfer
                    of the interface, section 4.3.
``STATUS[18]``      High from the write until the core has taken the clear
``REVISION``        Reads 0x00000002. Bits 0 and 1 each move their one
                    connection to the unused tie beside them (section 21.7).
==================  ============================================================

24.2 Design
-----------

The ring holds a written clear in a new register, ``clear_pending``, until a
settings transfer starts. A transfer now starts on a pending clear as well
as on a pending ``COL_BLOCKS`` write or the core's fetch. At its start the
ring loads ``settings_data`` with the ring's ``COL_BLOCKS``, as before, and
a second new register, ``settings_clear``, with ``clear_pending``, which
falls. Both are bundled data of the transfer and change only while no
request is up. The core takes the transfer at the rising edge of its
synchronized request, as before, and a taken transfer with
``settings_clear`` high clears the flag at that edge. A beat that sets the
flag at that same edge wins, so no error is lost. ``STATUS[18]`` is the OR
of the pending write, the request, the fetch and the pending clear, so it
reads high from the write until the ring has seen the core's
acknowledgement.

The cases that the change request asks to decide are settled as below.

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
A beat sets the flag at the take edge       The flag is set after that edge
Clear written during a ``COL_BLOCKS``       The clear waits in ``clear_pending`` and goes with
transfer                                    the next transfer
``COL_BLOCKS`` written during a clear       The count waits and goes with the next transfer,
                                            which does not clear again
Clear written during a clear                A second clear transfer follows
Clear written at the edge that starts a     It waits for the next transfer
transfer
Ring reset alone                            A pending clear is dropped; a transfer whose request
                                            reached the core completes, clear included
Core reset alone                            The flag clears. A pending clear goes with the
                                            core's fetch, or after a transfer that was in
                                            flight at the reset, and is taken before
                                            ``nz_ready`` rises
First ``STATUS`` read with the cleared      Interface, section 4.4
flag
==========================================  =====================================================

A clear transfer carries the ring's ``COL_BLOCKS`` like every transfer. After
a ring reset alone that value is 1, so a clear then also sets the core's
count to 1 (the interface, section 5.2).

24.3 RTL change
---------------

The change is a patch on release 1.6's sources, ``grade1200/metal/rtl.patch``,
which touches ``ring_node.sv``, ``beat_entry.sv`` and ``spmv_engine.sv``. It
needs the logic below on each clock.

==============  ======================================================  =========
Clock           Logic                                                   Registers
==============  ======================================================  =========
``ring_clk``    Decode of a valid write with hop 0 to 0x02 with bit 19  2
                high; ``clear_pending`` with its ring reset; the
                transfer start and ``STATUS[18]`` with the pending
                clear; ``settings_clear`` loaded at the start
``clk``         The clear, the take of the transfer AND                 0
                ``settings_clear``; the flag's next state, with the
                set ahead of the clear
==============  ======================================================  =========

The ring's status acknowledgement rises at a status capture and falls with
the synchronized status request, in every state, exactly as
``status_request_seen`` does (both are cleared by the ring reset). The
patch therefore drives the acknowledgement's synchronizer from
``status_request_seen`` and drops the acknowledgement register. This frees
the base's acknowledgement flop, which the layout has on ``ring_clk`` beside
the transfer logic, to hold ``settings_clear``. The two registers are equal
by induction: both are 0 after the ring reset, both take 1 at the edge
where the synchronized request is high and the seen copy low, and both take
0 at the edge where the synchronized request is low; with the request high
and the seen copy high the acknowledgement holds 1, which is the seen
copy's next value. The 1.3 revision's mutant that sets the acknowledgement
from the level alone was proved equal to the design for the same reason
(the 1.3 revision's function record, section 4). In the revision's netlist
the freed flop keeps its instance name, so the sign-off command's RTL check
pairs it with ``settings_clear`` by its function, and the cluster's spare
flop with ``clear_pending`` in the same way.

24.4 Spares
-----------

The ring has one spare cluster (28), whose spare flop is the only spare flop
on ``ring_clk``, and the change needs two ring registers. ``clear_pending``
takes cluster 28's flop and ``settings_clear`` the freed acknowledgement
flop. The spare flop has no reset, so its ring reset is built from gates.
Its chain, clock and scan enable stay as they are, and its data input moves
off the tie. ``BEAT_ERROR``'s register sits 9 um from the transfer logic, so
the core side is built in the same two clusters. The mapping below was
written from the patch's gate equations and the anchors that the
simulation found on F10's netlist, before the metal step ran.

==================  ===========  =======  ================================================
Gate                Spare        Cluster  Function
==================  ===========  =======  ================================================
``pending_any``     ``NAND3x1``  28       ``send_pending | fetch | clear_pending``, which
                                          takes the loads of the old OR of the first two
``write_here_n``    ``NAND3x1``  17       Not a valid write with hop 0
``address_19``      ``AND2x2``   28       Address bit 1 and data bit 19
``address_n``       ``NAND2x1``  28       Not address bits 7 to 2 low with the above
``clear_write``     ``NOR3x1``   28       The decoded clear write
``pending_kept``    ``NOR2x1``   28       ``clear_pending`` and no start
``pending_next_n``  ``NOR2x1``   28       Neither a write nor a kept clear
``pending_next``    ``NOR2x1``   17       Next ``clear_pending``, with the ring reset
``sent_kept``       ``AND2x2``   17       No start and ``settings_clear`` low
``sent_next``       ``AOI21x1``  28       Next ``settings_clear``
``seen``            ``INVx2``    28       ``status_request_seen`` to the acknowledgement's
                                          synchronizer
``clear``           ``NOR2x1``   17       ``settings_clear`` AND (take OR core reset)
``flag_kept``       ``NOR3x1``   17       The flag AND NOT the clear, into the old
                                          next-state gate in place of the flag
==================  ===========  =======  ================================================

The flag's next state keeps its old gate, ``(set | flag) & ~reset``, whose
flag input moves to ``flag_kept``. The clear's core-reset term is harmless,
since the reset clears the flag anyway.

24.5 Estimate
-------------

The estimate below comes from the mapping above and F10's placement and
timing, and is held against the result in the revision's record.

==========================================  ==========================================
Item                                        Estimate
==========================================  ==========================================
Spare gates used                            13 (8 in cluster 28, 5 in cluster 17)
Spare flops used                            1 (cluster 28), and the freed flop
Nets with changed pins                      About 40: 13 new, about 17 that gain a
                                            pin, about 8 that lose one, 2 tie nets
Nets rerouted (the goal)                    At most 50
New wire                                    About 150 um, every gate within 10 um of
                                            the logic it joins, on M2 to M5
Setup slack of the new core path at SS      About +500 ps (two flops, four gates,
                                            10 um, against 833 ps)
Hold slack of the new paths at FF           Above 0; the flag's own loop gains one
                                            gate, the ring paths two or three
Crossing                                    ``settings_clear``, qualified, declared with
                                            ``settings_data`` as the transfer's bundled
                                            data
==========================================  ==========================================

No cell gains its first net. The spare gates' inputs are on their
clusters' tie nets and the spare flop is in its chain, and every unused tie
beside a ``REVISION`` bit already drives a net of its own with no load. So
the sign-off command's count of cells added, which took a cell that gains
its first net as added in the 1.3 revision, is expected to be 0 here.

24.6 Flow
---------

The revision has its own build folder, make targets and sign-off
configuration (``spmv_engine_1200mhz_metal``), with release 1.6's locked
limits. ``grade1200/metal/patch.txt`` holds the patch: two held registers,
anchors by function, gates, pin moves and the two tie moves.
``grade1200/metal/map_revision.py`` finds the anchors by random simulation
of F10's netlist and compares every register input of the patched netlist
with the synthesis of the revision's RTL. The metal step is the 1.3
revision's, in three sessions on F10's routed database (section 20.5): the
edits, the changed nets routed on M2 to M5 in a session of their own, and
their wiring spliced back and checked. A net that gains two or more pins
takes one tap on its kept wiring, so that the branches close no ring. The
configuration keeps release 1.6's cells, base layers, pins, pin order and
outline under ``[frozen]``, with goals of no cell added, removed, resized
or moved, at most 50 nets rerouted and a period of at most 0.833 ns.
