=================================
Ucluelet-SpMV engine interface
=================================

The engine ``spmv_engine`` takes column-blocked nonzeros and x windows from
the memory fabric and returns the finished rows of each 1,024-row block. Three
valid/ready ports on the core clock ``clk`` carry this traffic. A register ring
on ``ring_clk`` sets the number of column blocks in a row block and reads
status. This document gives what is seen at the ports and in the registers
in the release 1.3 metal revision and in releases 1.4 to 1.6, which have
the same function in their RTL. Release 1.4 gates the register files'
clocks inside the engine, which changes nothing at the ports. Release 1.5 is
release 1.4 with a conflict queue of three entries in place of eight, which
changes the cycles in which ``nz_ready`` is low and the returned rows come,
and so the sustained rate (section 3), but no value and no order. Release
1.6 is release 1.4 at a shorter clock, and its ports behave cycle for cycle
as release 1.4's. The release 1.3 base has the function of
release 1.2, which is that of release 1.1, and differs from the metal
revision only in the rule that sets ``BEAT_ERROR`` (section 2.6) and in the
``REVISION`` register (section 4.2). Release 1.0 differs from release 1.1
only in ``STATUS[19]``. Releases 1.0 and 1.1 run ``clk`` at 1,176 ps, and
releases 1.2 to 1.5 at 1,000 ps and release 1.6 at 833 ps. The arithmetic of every returned value is
given in the Ucluelet-SpMV engine specification, Arithmetic.


1 Ports
=======

1.1 Fabric ports
----------------

The fabric ports are listed below. The budget is the delay outside the block,
applied as input delay to inputs and output delay to outputs. Every fabric
port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

============  =====  =========  =====  ======  ==========================================
Port          Width  Direction  Clock  Budget  Meaning
============  =====  =========  =====  ======  ==========================================
nz_valid      1      in         clk    470 ps  A nonzero beat is offered
nz_ready      1      out        clk    470 ps  The engine takes a beat at this edge
nz_data       256    in         clk    470 ps  Four nonzero entries
x_valid       1      in         clk    470 ps  An x beat is offered
x_ready       1      out        clk    470 ps  The engine takes an x beat at this edge
x_data        64     in         clk    470 ps  Two x values
y_valid       1      out        clk    470 ps  A drain beat is offered
y_ready       1      in         clk    470 ps  The fabric takes a drain beat at this edge
y_last        1      out        clk    470 ps  The drain beat is the last of its row block
y_data        128    out        clk    470 ps  Four row sums
============  =====  =========  =====  ======  ==========================================

1.2 Clock, reset, ring and scan ports
-------------------------------------

The other ports are listed below. Ring ports are driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF, and scan ports are loaded with
5 fF. The scan budgets apply in the shift mode only.

==============  =====  =========  ====================================  ======  ======================================
Port            Width  Direction  Clock                                 Budget  Meaning
==============  =====  =========  ====================================  ======  ======================================
clk             1      in                                                       Core clock, 833 to 1,176 ps
rst_n           1      in         none (asynchronous)                           Core reset, active low
ring_clk        1      in                                                       Ring clock, 5 ns
ring_rst_n      1      in         none (asynchronous)                           Ring reset, active low
ring_in_valid   1      in         ring_clk                              2.5 ns  A frame is offered
ring_in_frame   48     in         ring_clk                              2.5 ns  Incoming frame
ring_out_valid  1      out        ring_clk                              2.5 ns  A frame leaves
ring_out_frame  48     out        ring_clk                              2.5 ns  Outgoing frame
scan_en         1      in         clk and ring_clk                      2.5 ns  Scan shift enable, 0 in use
scan_in         17     in         clk (chains 0 to 15), ring_clk (16)   2.5 ns  Scan chain inputs
scan_out        17     out        clk (chains 0 to 15), ring_clk (16)   2.5 ns  Scan chain outputs
==============  =====  =========  ====================================  ======  ======================================

The clocks ``clk`` and ``ring_clk`` are asynchronous to each other. Both run
at 10 ns in the shift mode, with ``scan_en`` held at 1. In use ``scan_en`` is
held at 0.


2 Fabric handshakes
===================

2.1 Transfer rule
-----------------

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready of the port are high. The engine samples ``nz_data`` and ``x_data`` only
at such edges, so the fabric may change or withdraw its valid and data between
transfers. The outputs ``nz_ready``, ``x_ready`` and ``y_valid`` come from
registers and never depend on the same cycle's valid or ready input. Each
passes one gate that holds it low while the core reset is asserted.

Once ``y_valid`` is high, the engine holds ``y_valid``, ``y_last`` and
``y_data`` steady until the beat is taken. The fabric may hold ``y_ready`` low
for any number of cycles. A beat is never sent twice and never dropped.

2.2 Nonzero beats
-----------------

Entry ``k`` of a beat lies in ``nz_data[64k+63:64k]`` and is multiplied in
lane ``k``. The fields of an entry are given below.

=======  ============  =================================================
Bits     Field         Meaning
=======  ============  =================================================
31:0     value         Matrix value, binary32
41:32    row           Row offset in the 1,024-row block
48:42    column        Column offset in the 128-column window
49       end_of_block  Last entry of its column block
50       valid         The entry carries a nonzero
63:51    reserved      Sent as zero, ignored by the engine
=======  ============  =================================================

An entry with ``valid`` low is padding and makes no product. A column block is
a run of beats that ends with the entry whose ``end_of_block`` is high, and the
next column block starts in the next beat. Entries above the end-of-block entry
in its beat must be padding with ``end_of_block`` low, and a beat holds at most
one end-of-block entry. An empty column block is sent as one beat whose only
flagged entry has ``valid`` low and ``end_of_block`` high. A beat that breaks
these rules is handled as given in section 2.6.

A row block is ``COL_BLOCKS`` column blocks, using the count in use for that
row block (section 4.3). After the end-of-block entry of its last column block
the engine drains the row block's 1,024 sums. The next nonzero beat belongs to
the first column block of the next row block.

2.3 x window beats
------------------

Each column block, empty ones included, needs its own 128-value x window. A
window is sent as 64 beats in column order, and the windows are sent in the
order of their column blocks, across row block boundaries without a break. The
layout of an x beat is given below.

=======  ===================================
Bits     Value
=======  ===================================
31:0     x of column ``2j``, binary32
63:32    x of column ``2j+1``, binary32
=======  ===================================

Beat ``j`` of a window (``j`` from 0 to 63) carries columns ``2j`` and
``2j+1``. The engine holds two windows, the one in use and the next. The
first beat of a column block waits in the engine until its whole window has
been taken, and can enter the lanes from the second edge after the window's
last x beat is taken. The fabric can therefore send a window at any time
``x_ready`` allows. ``x_ready`` is high while the buffer for the next x beat
is free, holding neither a loaded window nor the window in use, and low
otherwise. It is decided without ``x_valid``, as if a beat were taken at each
edge at which ``x_ready`` is high. After an edge at which ``x_ready`` was high
and no x beat was taken, ``x_ready`` is therefore high only while the buffer
for the beat after the next one is free. Where the next beat is the last of
its window and the other buffer is not free, ``x_ready`` alternates between
high and low from edge to edge until that beat is taken.

2.4 Drain beats
---------------

Each row block is returned as 256 drain beats in increasing order of ``k``.
Beat ``k`` carries rows ``4k`` to ``4k+3`` as given below, and ``y_last`` is
high on beat 255 only.

=========  =========
Bits       Row sum
=========  =========
31:0       ``4k``
63:32      ``4k+1``
95:64      ``4k+2``
127:96     ``4k+3``
=========  =========

A row that received no product in the row block returns +0 (0x00000000).
With ``y_ready`` held high the drain sends one beat each cycle. The first
``y_valid`` of a row block comes a fixed number of edges after the last
partial-sum write of the row block (the drain offset, in the Ucluelet-SpMV
engine specification, Drain and bank clear).

2.5 Entry stop during a drain
-----------------------------

After the beat that carries the last end-of-block entry of a row block, the
engine takes at most one more nonzero beat and then holds ``nz_ready`` low.
That beat waits in the engine through the drain. ``nz_ready`` is high again
from the edge after the one at which the last drain beat enters the two-entry
output buffer, so new beats can be taken while the last one or two drain
beats still wait for ``y_ready``. Where the waiting beat itself ends a row
block, ``nz_ready`` stays low until that beat has entered the lanes. x beats
continue to be taken during the drain whenever a window buffer is free.

2.6 Beats that break the entry rules
------------------------------------

A nonzero beat breaks the entry rules of section 2.2 when any entry above its
lowest end-of-block entry has ``valid`` or ``end_of_block`` high. The engine
takes such a beat like any other and handles it as in release 1.0, by two
rules:

* Every entry with ``valid`` high makes a product, whatever its lane. It is
  multiplied by the x value of its column in the window in use for the beat,
  and added into its row in lane order, lower lane first, in the row block
  that the beat belongs to.
* A beat ends one column block at most, however many end-of-block entries it
  holds. The window flips once, and the beat uses one x window and counts once
  against the count in use (section 4.3). Where it ends the last column block
  of a row block, the drained sums include the products of all its lanes.

An entry above the lowest end-of-block entry that is not padding with
``end_of_block`` low is of one of three kinds, and one beat can hold entries
of several kinds. The kinds are handled as given below.

====  ===========================================  ================================================  ====================
Kind  Entry above the lowest end-of-block entry    Products                                          Column blocks ended
====  ===========================================  ================================================  ====================
a     An end-of-block entry with ``valid`` high    Every valid entry, this one included              One
b     A valid entry with ``end_of_block`` low      Every valid entry, this one included, with the    One
                                                   window of the column block that the beat ends
c     An end-of-block entry with ``valid`` low     Every valid entry, none from this one             One
====  ===========================================  ================================================  ====================

The engine counts column blocks and x windows by beats, not by end-of-block
entries. After a beat that holds kind a or c, a fabric that counts
end-of-block entries is one column block ahead of the engine, so the engine
expects one more column block and its window before the row block ends.

A beat sets ``BEAT_ERROR`` (``STATUS[19]``, section 4.2) at the edge that
takes it, by the kinds of entry that it holds above its lowest end-of-block
entry, as given below. A kind counts in any lane and any number of times,
and the other upper entries are padding with ``end_of_block`` low. The flag
changes nothing else, and release 1.0 has none.

=======================================  ======================  ==============================
Kinds above the lowest end-of-block      1.1, 1.2 and 1.3 base   1.3 metal revision, 1.4 to 1.7
=======================================  ======================  ==============================
None                                     Not set                 Not set
a                                        Set                     Set
b                                        Set                     Set
c                                        Set                     Not set
a and b                                  Set                     Set
c with a, b or both                      Set                     Set
=======================================  ======================  ==============================

In the metal revision the flag is therefore set by a taken beat in which an
entry above its lowest end-of-block entry has ``valid`` high, and by nothing
else. The chip's fabric pads the unused entries after a column block's last
entry with ``end_of_block`` high and ``valid`` low (kind c), which the engine
handles correctly. Under the rule of the earlier releases such beats set the
flag on almost every stream, where it told the chip nothing.


3 Latency and throughput
========================

Without contention the partial sum of a product is written 12 edges after
its beat is taken (the bound is 13). The write lies inside the block, so the
testbench measures it as the edges from the beat's transfer to the row block's
first ``y_valid``, less the drain offset. The latency run sends one beat with
one valid entry, which is also the end-of-block entry, with ``COL_BLOCKS`` at 1
and the window already loaded. Its first ``y_valid`` comes 15 edges after the
beat is taken, so it reports 12. In the same conditions, a row block whose one
beat makes no product gives its first ``y_valid`` 10 edges after that beat is
taken.

The sustained rate is counted as products taken per cycle, from the first to
the last beat taken, over the workload of two row blocks of eight column
blocks, each column block 2,048 products in 512 beats, with random rows and
columns, x beats always offered and ``y_ready`` always high. The goal is 2.6
products a cycle at a queue depth of 6 or more and 2.2 at a depth of 3,
linear between them. The depth is ``QUEUE_DEPTH`` in the engine package,
which the RTL and the testbench both import. It is 8 in releases 1.0 to 1.4
and 1.6, and 3 in release 1.5.


4 Register ring
===============

4.1 Frames
----------

The fields of a 48-bit frame are given below.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
47:46    kind      0 empty, 1 write, 2 read, 3 response
45:40    hop       Nodes still to pass before the addressed one
39:32    address   Register address
31:0     data      Write data, read data or echo
=======  ========  ==========================================================

A frame is taken at every rising edge of ``ring_clk`` at which
``ring_in_valid`` is high, and is driven on ``ring_out_valid`` and
``ring_out_frame`` for the cycle that follows that edge. After an edge with
``ring_in_valid`` low, ``ring_out_valid`` is low for one cycle and
``ring_out_frame`` keeps the last frame sent. The frame that leaves is given
below.

=================================  ============================================================
Frame taken                        Frame that leaves
=================================  ============================================================
Empty or response                  Unchanged
Write with hop 0                   Response, hop 0, same address, the data of the write
Read with hop 0                    Response, hop 0, same address, the register's value
Write or read with hop above 0     Same frame with hop less one
=================================  ============================================================

A write with hop 0 updates its register at the edge that takes it. A read
with hop 0 returns the value before that edge.

4.2 Register map
----------------

The registers are listed below. Unused bits read 0 and are ignored on a write.

========  ==========  ======  ==========  ===================================================
Address   Name        Access  Reset       Contents
========  ==========  ======  ==========  ===================================================
0x00      ID          RO      0x53504D56  Constant
0x01      COL_BLOCKS  RW      1           [15:0] column blocks in a row block
0x02      STATUS      RO      0           Core status, fields below; in release 1.7 a
                                          write with bit 19 high clears BEAT_ERROR
0x03      REVISION    RO      0x00000001  Revision number, 1.3 metal revision and 1.4 to
                              0x00000002  1.6; release 1.7
other                 RO      0           Reads 0, writes are ignored
========  ==========  ======  ==========  ===================================================

``REVISION`` numbers the revisions of the function. It is in the 1.3 metal
revision and in releases 1.4, 1.5 and 1.6, which have the same function, and
reads 0x00000001 in each. Release 1.7 adds the clear of section 4.4 and reads
0x00000002. Releases 1.5 and 1.6 change the queue depth and the
clock but not the function, so they keep release 1.4's value (the
Ucluelet-SpMV engine specification, Spares, ties and ``REVISION``). In
releases 1.0 to 1.2 and in the 1.3 base, address 0x03 is unused like any
other address. A read of it returns 0 and a write changes nothing (the
Ucluelet-SpMV engine specification, RTL freeze). The value comes from tie
connections in the layout (in releases 1.4 to 1.6 one tie cell a bit, with a
tie of the other value beside it), so that a later metal revision can change
it in metal alone. ``ID`` and ``REVISION`` are constants and read the same in
the first ring cycle after either reset.

The testbench runs and checks that read address 0x03 in each part are given
below. The runs are in each part's own testbench, which the part's sign-off
configuration runs on the RTL and on the synthesized and final netlists.

====================  ==========  ===============================================
Part                  0x03 reads  Read by
====================  ==========  ===============================================
1.0 to 1.2, 1.3 base  0           ``test=ring``, as an unused address
1.3 metal revision    0x00000001  ``test=ring`` and ``test=revision``
1.4                   0x00000001  ``test=ring`` and ``test=revision``, and the
                                  tie check of ``make lowpower-floorplan-check``
1.5                   0x00000001  ``test=ring`` and ``test=revision``, and the
                                  tie check of ``make compact-floorplan-check``
1.6                   0x00000001  ``test=ring`` and ``test=revision``, and the
                                  tie check of ``make grade1200-floorplan-check``
1.7                   0x00000002  ``test=ring`` and ``test=revision``, and the
                                  tie check of ``make grade1200-metal-floorplan-check``
====================  ==========  ===============================================

``test=ring`` reads ``REVISION`` after reset and after a write to it.
``test=revision`` runs in one bench run with ``beat_flags`` and
``fabric_padding``. It reads and writes ``REVISION`` at rest, in every ring
cycle through a ring reset and a core reset in traffic, and in the first
ring cycle after each reset alone, and checks that a read for the next node
passes unchanged. The tie check reads the routed layout and holds each bit
to one tie cell of the value's level driving one gate, with a tie of the
other level within 2 um. ``make signoff`` runs it before the part's sign-off
run, and the sign-off command itself does not.

A write of 0 to ``COL_BLOCKS`` stores 1. A write to a read-only address,
``REVISION`` included, changes nothing and is answered like any other write,
with the written data in the response. The one exception is the clear of
release 1.7, a write to ``STATUS`` with bit 19 high (section 4.4).

The fields of ``STATUS`` are given below.

=======  ====================================================================
Bits     Field
=======  ====================================================================
15:0     Count of column blocks in use by the core
17:16    Core state (0 clearing, 1 accumulating, 2 draining)
18       A settings transfer to the core is pending, or in release 1.7 a
         clear of ``BEAT_ERROR`` that the core has not yet taken
19       ``BEAT_ERROR``, a beat that sets the flag by the rule of section 2.6
         was taken since the core's reset or, in release 1.7, since the
         core took the last clear
31:20    Row blocks drained since the core's reset, wrapping at 4,096, each
         counted at the edge after the one at which its last drain beat
         enters the output buffer
=======  ====================================================================

``BEAT_ERROR`` is in release 1.1 and later. In release 1.0 bit 19 reads 0.
Up to release 1.6 only the core reset clears the flag. Release 1.7 also
clears it on a ring write (section 4.4). A ring reset leaves the core's flag
as it is (section 5.2).

4.3 Settings and status transfers
---------------------------------

Each write to ``COL_BLOCKS`` is sent to the core over a request and
acknowledge handshake across the two clocks. ``STATUS[18]`` is high while a
write waits to be sent, while a transfer's request is up, and while the core
asks for a fresh copy after its reset. A write during a transfer waits and is
sent after it, carrying the value that ``COL_BLOCKS`` holds at that time. When
``STATUS[18]`` reads 0 after a write, the core holds the written count.
``STATUS[18]`` reads 0 at most 13 ring cycles after the last write, clear
(release 1.7) or core reset release, as long as neither reset acts.

The core latches its count for a row block when the row block's first beat
leaves the entry for the lanes. A count that arrives during a row block
therefore applies from the next row block, including a first beat that waits
in the engine during a drain. ``STATUS[15:0]`` shows the count that the core
is using.

The core sends its status back over a second handshake, one transfer after
another. With ``clk`` at any rated period, 1,176 ps included, a ``STATUS``
read returns the core's status as it stood at one instant at most 12 ring
cycles before the edge that takes the read, and never an earlier instant than
the previous read returned, unless a reset acts in between.

4.4 Clearing ``BEAT_ERROR`` (release 1.7)
------------------------------------------

In release 1.7 a write to ``STATUS`` (hop 0, address 0x02) with data bit 19
high clears ``BEAT_ERROR``. Bit 19 low changes nothing, the other data bits
are ignored, and the response is that of any write. The ring holds the clear
until a settings transfer starts and sends it with that transfer, together
with the ``COL_BLOCKS`` value that the ring holds at that time, as every
transfer does. The core clears the flag at the core edge that takes the
transfer. A beat taken at that same edge that sets the flag wins, so the
flag reads set afterwards and no error is lost. Beats taken before that edge
are cleared with the flag.

``STATUS[18]`` reads high from the ring cycle after the write until the
ring has seen the core's acknowledgement, that is, until the core has taken
the clear. When ``STATUS[18]`` reads 0 after a clear, the clear is done in
the core. The ring's copy of ``BEAT_ERROR`` follows by the status handshake,
so it can still show the old flag for a few ring cycles. Take the first
``STATUS`` read after the clear's write that shows ``STATUS[18]`` low. Every
read taken 9 or more ring cycles after it shows the flag as the core holds it
after the clear, as long as neither reset acts in between. For a clear
written before the bank clear after a core reset has ended, ``STATUS`` keeps
the status from before that reset (section 5.1), and shows the flag as the
core holds it after the clear from 5 ring cycles after the bank clear has
ended, at edge R + 129, or from 9 ring cycles after the first read with
``STATUS[18]`` low where that is later. The bounds hold while four core
cycles fit in one ring cycle, as they do at every release's clocks.

Firmware that clears the flag after a matrix therefore writes the clear,
reads ``STATUS`` until bit 18 is 0, and reads it again at least 9 ring
cycles later. Bit 19 of that read is 0 unless a beat has set it since the
core took the clear. Because the clear carries the ring's ``COL_BLOCKS``,
firmware writes ``COL_BLOCKS`` again after a ring reset before it clears
the flag, or else the core's count becomes 1.

The outcome where a clear meets another request is given below.

================================================  ==========================================================
Case                                              Outcome
================================================  ==========================================================
A beat that sets the flag at the take edge        The flag stays set
Clear written during a ``COL_BLOCKS`` transfer    The clear waits and goes with the next transfer
``COL_BLOCKS`` written during a clear             The count waits and goes with the next transfer, which
                                                  does not clear again
Clear written during a clear                      A second clear transfer follows the first
Clear with bit 19 low, or other bits only         Nothing changes, and ``STATUS[18]`` stays as it was
Ring reset alone, clear waiting                   The clear is dropped, as a waiting ``COL_BLOCKS`` write is
Ring reset alone, clear in flight                 A request that reached the core completes, and the core
                                                  clears the flag
Core reset alone, clear waiting or in flight      The reset clears the flag. The clear goes with the fetch
                                                  after the reset, or after a transfer that was in flight,
                                                  and the core takes it before ``nz_ready`` rises, so it
                                                  clears no beat after the reset
Access in the first ring cycle after a reset      Handled as at any other time
================================================  ==========================================================


5 Resets
========

5.1 Core reset
--------------

The reset ``rst_n`` may fall at any time, and any low pulse is caught. The core
reset is asserted at the second rising edge of ``clk`` after ``rst_n`` falls,
or at the third where the fall comes close to an edge. After that edge
``nz_ready``, ``x_ready`` and ``y_valid`` are low. At power-up every output
is undefined until that edge, so the fabric must hold ``rst_n`` low from
power-up and ignore the outputs until the third edge after it first falls.
The same holds for ``ring_rst_n`` and ``ring_out_valid`` on ``ring_clk``. At
power-up ``ring_clk`` must run while ``rst_n`` is low, and ``rst_n`` must not
rise before the ring reset has acted, at the third ``ring_clk`` edge after
``ring_rst_n`` first falls. A transfer that completes
at that edge or an earlier one counts as taken by both sides. The core reset is released
at the third rising edge of ``clk`` after ``rst_n`` rises, called edge R
below. The port timing after the release is given below.

=====================  =======================================================
Edge                   Event
=====================  =======================================================
R                      Core reset released
R + 1                  ``x_ready`` rises, the first x beat can be taken at R + 2
R + 2 to R + 129       Bank clear writes words 0 to 127
R + 129                ``nz_ready`` rises, the first beat can be taken at R + 130
=====================  =======================================================


A core reset alone discards the row block in progress, with its beats taken,
products in flight, partial sums, drain beats not yet taken and both x
windows. The
count in use returns to 1. During the clear the core fetches the current
``COL_BLOCKS`` from the ring. Should the ring be held in reset until a row
block starts, that row block runs on a count of 1. The fabric then starts again with the first
column block of a row block and its window. The ring keeps passing frames
throughout, and its registers keep their values.

``STATUS`` keeps the last status sent before the reset until the clear has
ended. It then shows a count in use of 1, state 1 (accumulating), a
row-block count of 0 and ``BEAT_ERROR`` at 0. The count in use changes to the
fetched count when the first beat of the next row block enters the lanes.
After power-up ``STATUS`` is undefined until the first status transfer after
the core's bank clear has arrived.

5.2 Ring reset
--------------

The ring reset follows ``ring_rst_n`` in the same way on ``ring_clk``. It is
asserted at the second or third rising edge of ``ring_clk`` after the fall,
and after that edge ``ring_out_valid`` is low. A frame taken before that edge
leaves normally, and frames taken from that edge on are dropped. It is released at the third rising edge after ``ring_rst_n`` rises,
and a frame offered at the next edge is handled normally.

A ring reset alone returns ``COL_BLOCKS`` to 1 and ``STATUS`` to 0 in the
ring, and ``ring_out_frame`` to 0. The core keeps running on its count, and
nothing is sent to it because of the reset. A transfer whose request had
reached the core before the reset completes with the data it held, which is
never a default. After the release the ring's ``COL_BLOCKS`` and the core's
count can differ until the next write. In release 1.7 a clear that waits is
dropped by the ring reset, and the next clear also carries the ring's
``COL_BLOCKS`` to the core (section 4.4). ``STATUS`` reads 0 until the next
status transfer arrives, at most 5 ring cycles after the release. ``STATUS[15:0]`` then
shows the core's count, and ``STATUS[19]`` the core's ``BEAT_ERROR``, which
the ring reset does not change.


6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says the order is free, every order gives the
same result at the ports.

===============================================  ====================================================================
Case                                             Outcome
===============================================  ====================================================================
Two or more products for one row in one beat     Added in lane order, the lower lane first
Two end-of-block entries in one beat             One column block ends, section 2.6
A product for a row whose sum is in flight       Added after the earlier product, in beat order, whatever the stalls
Products for other rows meanwhile                Pass the waiting product, the order between rows is free
Two rows in one 64-bit memory word               Independent, each write keeps the other row's half
An x load and a read of the same window buffer   Cannot meet, a buffer is loaded only when no read uses it
An x load during a drain                         Taken whenever a window buffer is free
A drain and new beats                            New beats enter the lanes once the drain has read and cleared every word
A ``COL_BLOCKS`` write while the core uses it    Applies from the next row block whose first beat enters the lanes
A ``COL_BLOCKS`` write during a transfer         Sent after the transfer, with the latest value
A write while the core fetches after its reset   One transfer carries the current value, a later write follows it
A clear of ``BEAT_ERROR`` and other requests     Section 4.4 (release 1.7)
A ring read of ``STATUS`` as status arrives      Returns the ring's copy as held before the edge that takes the read
A drain held by ``y_ready`` low and new beats    The entry stays stopped until the last drain beat enters the buffer
A core reset in mid-traffic                      Section 5.1
A ring reset in mid-traffic                      Section 5.2
===============================================  ====================================================================
