===============================
Testbench, mutants and coverage
===============================

1 Runs
======

The self-checking testbench ``spmv_tb`` is built and run by the sign-off
command's bench, mutants and coverage checks in the simulator, once for each
of its twelve runs. All twelve take about 1.5 s together. The runs and their
results on the current RTL, at the default queue depth of 8, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 56 10 16

   * - Run
     - Stimulus
     - Result
     - Figure
   * - ``test=workload``
     - Two row blocks of eight column blocks of 512 beats, x always offered,
       ``y_ready`` high
     - Pass
     - 3.352 products a cycle
   * - ``test=latency``
     - One beat with one product in each lane, then a beat of four products
       for one row with two products for other rows behind it, in each bank,
       a product for the other row of a word behind a waiting product, in
       each bank, and twelve bursts on the rows of two words per bank
     - Pass
     - 12 cycles
   * - ``test=hazards``
     - Ordering model counterexamples, issue distances 1 to 8, full banks,
       hot rows and words, then the same under stalls
     - Pass
     -
   * - ``test=backpressure``
     - Random row blocks with ``y_ready`` toggling, in spells, high 25% of
       cycles and held low through a drain
     - Pass
     -
   * - ``test=windows``
     - Empty and one-product column blocks, early and late x loads
     - Pass
     -
   * - ``test=special``
     - Special values, boundary results, multiply ties, and small sums and
       deep cancellation in every bank
     - Pass
     -
   * - ``test=drain``
     - Full row blocks back to back under every ``y_ready`` pattern
     - Pass
     -
   * - ``test=core_reset``
     - Core resets at rest, in traffic, in a stall and in a drain
     - Pass
     -
   * - ``test=ring_reset``
     - Ring resets in traffic after one and two writes, then a core reset
     - Pass
     -
   * - ``test=ring``
     - Registers, hop counts, random frames, a count written in a row block
       and during a held drain
     - Pass
     -
   * - ``test=hazards +seed=2``
     - Second draw of the hazard run
     - Pass
     -
   * - ``test=windows +seed=2``
     - Second draw of the window run
     - Pass
     -

Built at a queue depth of 3, the workload run gives 2.499 products a cycle
and passes, and the latency run passes without its passing and word checks,
which need room for four products in a queue. Its bursts are drawn to fit
the depth it is built at.


2 Checks
========

2.1 Port rules
--------------

The testbench follows the two-entry output buffer from the ports. Once a
row block's first drain beat has shown, the drain must push at every edge at
which the second entry is empty, so the edge at which the last drain beat
enters the buffer is known. After the beat that ends a row block the engine
may take one more beat, and ``nz_ready`` must then stay low until it is high
again exactly two edges after that last drain beat has entered the buffer.

After a core reset ``x_ready`` must rise at R + 1 and ``nz_ready`` at
R + 129. The first x beat and the first nonzero beat offered from inside the
reset must be taken at R + 2 and R + 130. ``STATUS`` must stay a whole status
from before the reset and stop changing once a transfer in flight has landed.
After the clear it must read count 1, state 1 and no row blocks, and then the
fetched count once the next row block's first beat is in the lanes. Every
output must change only at an edge of its clock, and with all handshake
outputs high at rest they must stay high after the first edge that follows
the fall of ``rst_n`` and be low after the second.

In the latency run's last two parts the testbench replays the beats as
they were taken through the issue rules of the specification (Hazards and
forwarding). A product enters its queue six edges after its beat is taken,
and at each edge a bank issues its oldest product that has no older product
of its row queued and comes at least four edges after the previous issue of
its row. The first ``y_valid`` must come exactly three edges after the last
partial-sum write, five edges after the last issue. A pattern that would fill
a queue and hold the lanes is not timed this way, and the bursts are drawn so
that none does.

2.2 Checks seen to fail
-----------------------

Each new check was seen to fail on a copy of the RTL with one fault put in,
as listed below. The copies were built and run outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Check
     - Fault in the copy
     - Failing runs
   * - ``nz_ready`` high two edges after the last drain beat enters the buffer
     - Entry opened one edge late
     - drain, backpressure, core_reset, ring
   * - At most one beat taken during a drain
     - Entry not stopped for the drain
     - drain, backpressure, core_reset, ring
   * - Count 1 in ``STATUS`` after the clear
     - Status shows the fetched count before the first beat
     - core_reset, ring
   * - Whole ``STATUS`` through the clear
     - Status holding register cleared by the core reset
     - core_reset
   * - Outputs change only at clock edges
     - Reset asserted asynchronously in the last reset register
     - core_reset
   * - Count written during a held drain applies to the held row block
     - Count latched before the drain ends
     - ring
   * - Boundary results
     - Product flushed on its exponent before rounding
     - special
   * - Multiply ties
     - Product ties rounded away from zero
     - special, FP unit vectors
   * - Ordering counterexamples
     - Distance 5 forwarded from A3
     - hazards, special, ring, core_reset
   * - Passing products
     - One pair of queue slots compared on unequal rows
     - latency
   * - Small sums
     - Adder flush test true at a biased exponent of 4
     - special
   * - Deep cancellation
     - Adder leading-zero count without its top bit
     - special
   * - First ``y_valid`` at the edge the issue rules give
     - One queue slot pair compared with the low row bit inverted, so that
       the other row of a word waits for the first
     - latency

The FP unit vectors now hold 11,169 pairs, of which 592 are multiply ties,
300 rounding up and 292 down. The vectors before held two ties, both
rounding up, and passed a multiplier that rounds every tie up.


3 Mutants
=========

The mutants check draws 30 mutants over all modules and 20 in control logic.
Its results before and after the new tests are given below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - First run
     - Now
   * - All modules
     - 26 of 30
     - 28 of 30
     - 30 of 30
   * - Control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20

The first run left three survivors. A pair of queue slots of one bank was
compared on unequal rows, which holds a younger product behind an older one
of another row. Only timing shows this, so the latency run now times a row
block whose two products for other rows must pass four waiting products of
one row, and the first ``y_valid`` is due 27 edges after the beat. An
inverted exponent bit in one adder's flush test flushed sums with a biased
exponent of 4, which no case reached. The special run now drains sums at
the biased exponents 1 to 64 in every bank.

A second draw (``--seed 2``), run for review, gives the results below.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - After the cancellation sums
     - Now
   * - All modules
     - 25 of 30
     - 26 of 30
     - 27 of 30
   * - Control logic
     - Not recorded
     - 20 of 20
     - 20 of 20

A leading-zero count in one adder that was wrong at 16 or more is caught by
sums of (1 + 2\ :sup:`-k`) and -1 for ``k`` of 16, 18 and 23 in every bank.
One slot pair of bank 3 was compared with the low row bit inverted, so a
product for the odd row of a word waited behind an older one for the even
row. The latency run now queues, in every bank, two products for one row,
one for the even row of a word and a later one for the odd row, and the odd
row's product must pass the even row's second product while that waits its
four edges. Only the first ``y_valid`` shows this, one edge late.

Three survivors were then left. Two of them are now proved to change no
output, and the third is caught by the clock-gate bench (section 3.1).

In one slot of bank 0 the test for an older product of the same row in
three of the other slots is lost. The bank issues the oldest product that
is ready, and the oldest queued product of a row is ready whenever a
younger one of that row is, so that test never changes which product
issues. In the ring the status acknowledgement follows the request's level
rather than its seen edge, while the status capture keeps its edge detect.
After a ring reset the acknowledgement is always up when the request has
been seen, so nothing changes. ``make mutant-equivalence`` applies each of
the two patches under ``tests/mutants`` to a copy of the RTL, synthesizes the
changed unit and proves it equal to the design's unit from the unit's
resets, with its inputs free, so the proof covers every use of the unit.
The results are given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
     - Time
   * - Bank 0, queue slot 6 loses slots 0 to 2
     - ``conflict_queue`` from reset
     - Equal
     - 358 s
   * - Same
     - Whole design, with and without reset
     - No answer within 1,800 s
     - 1,314 s
   * - Ring status acknowledgement on the request level
     - ``ring_node`` from both resets
     - Equal
     - 2 s
   * - Same
     - Whole design, with and without reset
     - No answer within 1,800 s
     - 1,333 s

The same script returned a difference (exit 1) for three wrong variants: the
status captured on the request level, the acknowledgement never cleared, and
slot 6's grant ignoring slots 0 to 2.

3.1 Clock gates
---------------

The test enable of bank 1's clock gate held at 1 keeps the gate open while
the bank is idle. No output shows it, but the power figure and the
specification's gate on every lane and bank depend on it. A monitor
(``tb/clock_gate_monitor.sv``) is bound to every instance of the clock-gate
cell, so it finds the four lane gates and four bank gates in the RTL and in
netlists. At each falling clock edge it takes the gate's enable pin and the
testbench's ``scan_en``, and the gated clock must then rise exactly once if
either is high and not at all if both are low. It never reads the gate's
test pin, so a gate whose test pin is not ``scan_en`` is caught. With
``+clock_gates`` the run fails unless exactly eight gates are watched, and
``test=core_reset`` first raises ``scan_en`` for four edges at rest and four
in a lane stall, and resets both domains after each, so that every gate
must open on ``scan_en`` alone.

The design's own bench may not reach inside the design, so the monitor runs
in a second bench of the same top, listed in the sign-off configuration as
an extra bench with ``+test=core_reset +clock_gates``. The sign-off command
runs it in its mutants and coverage checks, but not in its gate-level runs,
and counts only the design's own bench at a release. It was seen to fail
with bank 1's test enable tied to 1 (8,094 errors) and with lane 2's tied to
0 (4 errors), in copies of the RTL. The mutant figures with it are given
below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Design's bench
     - With the clock-gate bench
   * - Default, all modules
     - 30 of 30
     - 30 of 30
   * - Default, control logic
     - 19 of 20
     - 19 of 20
   * - ``--seed 2``, all modules
     - 27 of 30
     - 28 of 30
   * - ``--seed 2``, control logic
     - 20 of 20
     - 20 of 20

The two survivors of the second draw with the clock-gate bench are the two
proved above. The monitor trusts the gate's enable pin, so a fault that
only holds an enable high (a bank's idle flag stuck, for example) is not
caught by it.

One control mutant of the first draw survives. It loads the head of the output buffer with
the drain's read data when nothing is pushed, which changes ``y_data`` and
``y_last`` only while ``y_valid`` is low. The interface states what these
outputs hold while a beat is offered but not while ``y_valid`` is low, so
the testbench does not check them then.


3.2 x_ready
-----------

A loader whose ``slot_wraps`` ORs where it should AND (line 101 of
``rtl/xwin_loader.sv``, ``((fill_beat == 6'd63) | (write_enable | ready))``)
passed every CI run on commit b1fb2fa. While a window fills, its ready
register then looks at the other buffer, so ``x_ready`` falls whenever that
buffer holds a loaded window, though the buffer being filled is free. No
value changes, since the loader is only slower. No run checked that
``x_ready`` is high while the next beat's buffer is free, and the interface
stated only its low side. In the workload each column block's 512 beats take
far longer than its 64 x beats, so the slower loads stayed hidden (3.347 in
place of 3.352 products a cycle, inside the record check's 2%).

The interface, section 2.3, now states both sides and the ready register's
look-ahead, and a bench of the engine's ports (``tests/x_ready``) judges
``x_ready`` at every edge against the two window buffers. It loads two
windows after the reset, holds them for 64 edges, sends one beat that ends
window 0's column block and the row block, and loads a third window during
the drain. It is an extra bench in release 1.0's sign-off configuration, with
a run that offers an x beat at every edge and one with gaps, in which the
buffer of the beat after the next one decides ``x_ready`` at two edges. The
results are given below.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make ci-bench`` in CI on commit af6e115
     - The design's
     - Bench, coverage and mutants passed, 30 of 30 and 19 of 20 mutants
       caught, coverage unchanged (99.46% of lines, 99.54% of branches)
   * - ``signoff run signoff/spmv_engine.toml --only
       design,bench,mutants,coverage`` on a clone of af6e115 with the fault
       above
     - With the fault
     - Coverage and mutants failed: ``run x_gaps=0 of x_ready_tb does not
       pass``, first error ``x_ready 0, expected 1: 66 x beats taken, buffer 1
       of beat 66 free``. The design's own bench passed

In Verilator runs of the bench on copies of the RTL, the same fault fails
both runs, and so do a loader that never wraps early (3 and 6 errors) and
one without the term for beat 62 (2 and 2). One without ``ready`` in the
term for beat 63 fails the run with gaps alone (2 errors).

A loader without ``write_enable`` in the term for beat 63 passes both runs.
It differs only when the other buffer is released at the edge after a
window's last beat was taken with ``x_ready`` falling, and then holds
``x_ready`` low for one more cycle. The interface gives a buffer's release by
the operand registers, not by an edge at the ports (only its bound, 12 edges
after the end-of-block beat is taken), so no port check can tell that cycle
from a later release, and the bench does not try.


4 Coverage
==========

All runs together reach 99.46% of the RTL's lines (556 of 559) and 99.54% of
its branches (218 of 219), against a bar of 90%. Only the default item of
the drain's state case is not reached, because its two-bit state register
takes only the codes 0 to 2. No exclusion is needed for the bar.


5 Not run
=========

The x_ready bench runs only in the sign-off command's mutants and coverage
checks, on release 1.0's RTL, whose x loader every later release carries
unchanged. The command's bench check, its gate-level runs and its release
bars do not run it.

The gate-level runs of the sign-off command do not run the clock-gate bench.
In the simulator, in four states from X, ``test=core_reset`` on the final
netlist shows six errors: after a core reset ends, ``x_ready`` rises one edge
later and ``nz_ready`` is still low at edge R + 129, against the bench's
expectation. The same run passes on the RTL and in the sign-off command's
gate-level runs of both netlists. The cause is the simulator's order of
events when the bench raises ``rst_n`` in the time step of a clock edge: the
kit's capture flop ``core_reset_sync.released`` (``DFFASRHQNx1``) takes its
clock before the pin, while the RTL's flop takes the pin first. The netlist
does not differ from the RTL there, and the sign-off timing checks the pin's
recovery at that flop (+1,176.8 ps at SS). The record of the reset release
gives the trace, the smallest case and the timing, and
``make reset-release`` and ``make reset-release-timing`` run them. The bench
is unchanged, so the six errors remain in that run. Mutant (a) was not given
to the equivalence checker, and the whole-design proofs of the other two
gave no answer.

The sign-off command's RTL check proves 5,404 of the 5,828 registers' next
states of release 1.0 (5,407 of 5,831 in release 1.1, in SO6) and rests 424
compare points on 64 random runs of 20,000 cycles: bit 18 of ``a2_sum`` in three of
the adders, the 26 bits of each of the 16 partial products ``m1_product_*``
of the multipliers, and the five advance registers of the crossbar. These
points are covered by proofs in two steps. The sign-off equivalence check
proves every register of the final netlist equal to the synthesized one, and
the equivalence checker proves the synthesized netlist and the hand-off
netlist equal to the RTL with ``scan_en`` at 0 (``make equivalence``,
``make equivalence-handoff``), with registers free.
