==================================================
Release 1.3 metal revision: function and testbench
==================================================

1 Change
========

The metal revision changes the rule of ``BEAT_ERROR`` and adds the read-only
register ``REVISION`` at ring address 0x03 (the interface, Beats that break
the entry rules and Register map). The changes are patches in ``eco/metal``,
which ``make metal-sources`` applies after release 1.1's to a copy under
``build/metal``. The sources of releases 1.0 to 1.2 and the locked files are
unchanged.

The RTL patch takes the flag's set term from the valid bits above the lowest
end-of-block entry alone, and adds the read leg of ``REVISION`` to the ring
node. The model follows the same rule, and its self-test gains the padded
stream. The case folders regenerate byte for byte, because the handling of
every beat is unchanged, so no case patch is needed. The bench patch adds
the three runs below, changes the expected flag of kind c in the runs of
release 1.1 and checks ``REVISION`` in the ring run. The runs ``special`` and
``drain`` share one entry, so that the list stays at twelve.

The new runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``beat_flags``
     - Every mix of entries above the lowest end-of-block entry in lanes 0
       to 2, each upper entry padding or of kind a, b or c, with the lowest
       end entry a product or padding: 28 mixes that leave the flag clear in
       one stream, and 140 that set it, each followed by a core reset. Each
       mix ends the first of two column blocks, so products and the
       column-block count are checked by the drain.
   * - ``fabric_padding``
     - Two row blocks of eight column blocks of 1,900 to 2,047 products, with
       every column block's last beat padded as the fabric pads it, STATUS
       read back to back throughout. The flag must read 0 in every response.
   * - ``revision``
     - Reads and writes of 0x03 at rest, streamed in traffic through a ring
       reset and a core reset, and taken in the first ring cycle after each
       reset alone. A write is answered with its own data, and changes
       neither ``REVISION``, ``COL_BLOCKS`` nor ``STATUS[18]``.

The ring monitor checks every ``STATUS`` response against the bench's model
of the flag, as in release 1.1, with that model on the new rule.


2 Runs
======

The runs are listed below with their results. The bench's figures on the
patched RTL are 3.356 products a cycle and a latency of 12 cycles at queue
depth 8.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make metal-bench``
     - PASS, lock 2 of 2, design 14 of 14, bench 16 of 16 at 1.0 ns
   * - ``make metal-bench-base``
     - Passes because the bench fails on release 1.1's RTL: 888 errors in 3 of
       12 runs, in the simulator of ``tools/``
   * - ``make metal-bench-depth3``
     - PASS, 2.502 products a cycle at depth 3 (goal 2.2)
   * - ``signoff run ... --only lock,design,bench,mutants``
     - PASS, 30 of 30 and 19 of 20 control mutants caught
   * - ``signoff run ... --only lock,design,bench,coverage``
     - PASS, lines 570 of 573 (99.5%), branches 222 of 223 (99.6%)
   * - ``python3 test_engine.py`` in the copy's ``model``
     - 6 passed
   * - ``gen_cases.py`` from the copy
     - Every case folder equal to the copy's

``make metal-bench-base`` was seen to fail on bad inputs. With the patched
RTL in place of release 1.1's, every run passed and the target stopped with
"0 errors in 0 of 12 runs". With an RTL file missing, it stopped with "ends
without a verdict". The model's self-test fails 3 of its 6 checks on
release 1.1's model.


3 Errors on release 1.1's RTL
=============================

``build/metal/bench_base/errors.txt`` holds each run's verdict and error
count and the error lines that the bench prints, at most 40 a run. The
failing runs are given below.

.. code-block:: text

   run +test=ring ...: BENCH FAIL, 11 errors
   run +test=beat_two_ends,beat_valid_above,beat_padding_end,beat_error_resets ...: BENCH FAIL, 95 errors
   run +test=beat_flags,fabric_padding,revision ...: BENCH FAIL, 782 errors
   888 errors in 3 of 12 runs

Their first lines are given below.

.. code-block:: text

   BENCH ERROR 294000 cycle 294 ring: ring frame out c00300000000, expected c00300000001
   BENCH ERROR 299000 cycle 299 ring: register 03 after reset: expected 00000001 got 00000000
   BENCH ERROR 27359000 cycle 27359 beat_padding_end: BEAT_ERROR 1 after the model case bad_beat_padding_end, expected 0 (STATUS 00490003)
   BENCH ERROR 939000 cycle 939 beat_flags: STATUS 00290002 has BEAT_ERROR 1, expected 0

The printed lines of the third run all come from ``beat_flags``. Each new
run was therefore also built on release 1.1's RTL on its own in the
sign-off command's simulator, where ``beat_flags`` gave 365 errors,
``fabric_padding`` 407 and ``revision`` 38. Every other run passed there.


4 Mutants
=========

The default draw caught 30 of 30 mutants and 19 of 20 in control logic. The
survivor is the one of release 1.1 (``drain.sv``, ``readout.push`` stuck at
1 in the output buffer). The draws at seeds 2 to 7 are given below. None of
them put a mutant in the new logic, and every survivor lies in logic of
release 1.0.

.. list-table::
   :header-rows: 1

   * - Seed
     - All
     - Control
     - Survivors
   * - 2
     - 28 of 30
     - 20 of 20
     - ring status capture, queue blocking
   * - 3
     - 27 of 30
     - 19 of 20
     - lane reset value, sum memory write clock, adder infinity, drain
       ``y_last``
   * - 4
     - 23 of 30
     - 18 of 20
     - core count reset value, count decrement, multiplier infinity, crossbar
       total, queue row compare, lane reset value, adder leading zeros, ring
       settings acknowledge, advance reset value
   * - 5
     - 27 of 30
     - 17 of 20
     - status load in core reset, multiplier NaN, adder mask, ring status
       acknowledge, x loader wrap, ring settings capture
   * - 6
     - 29 of 30
     - 19 of 20
     - adder shift mask, drain reset
   * - 7
     - 28 of 30
     - 17 of 20
     - lane reset value, queue ready, status request, x loader wrap, drain
       head

Release 1.1's bench on release 1.1's RTL gave 24 of 30 and 18 of 20 at seed
4, with the same survivors but the count decrement, which that draw did not
hold. Because no draw reached the new logic, thirteen mutants of it were made by
hand in a scratch copy and run in the simulator of ``tools/``. Every one was
caught: the old rule, the lower end ignored, no carry of the end across
lanes, the entry's own end counted, lane 0 taken as above an end, lane 3
ignored, any valid entry with any end, kind a missed, the address of
``REVISION`` with bit 2 or bit 7 inverted, its value 0 or with bit 31 set,
and a write to 0x03 decoded as a write to ``COL_BLOCKS``.


5 Not run
=========

- Gate-level runs, equivalence and the layout checks wait for the revision's
  synthesis and metal step. The sign-off configuration is a first draft
  without the frozen table and goals.
- The description of the copy takes the grade's layout settings and
  constraints for its flow entry, to be replaced by the base's.
- The seed-4 draw misses the bar of 26 of 30, as it does with release 1.1's
  bench. Its survivors are in logic of release 1.0 that this revision does
  not change, and they were given no new test here.
