Streamer's count of complete sets at POINT_DEPTH = 1
====================================================

The streamer reads a result set only once it is complete, and it counts the
sets that are complete but not yet read in ``complete_sets``. That count was
5 bits wide, chosen at D = 2, where a result bank holds
``SLOTS_PER_BANK`` = 8 sets and the count never passes 16. At D = 1 a bank
holds 16 sets, so 32 complete sets can wait in the two banks while
``m_axis_tready`` is low. The 32nd wraps the count to 0, the streamer never
reads again, no slot is released and the input stops once the particle banks
fill.

The fix (ae08c06) sizes the count from the package as
``$clog2(2 * SLOTS_PER_BANK + 1)`` bits, which is 6 at D = 1, 5 at D = 2 and
4 at D = 3. The word counters of the collector and the streamer and the
replay's flag spacing counter were sized by hand for D = 2 as well, and are
now sized from the package. None of them was wrong at D = 1 to 3. At D = 2
the three modules synthesise to the same gate netlist as before (generic Yosys
synthesis of each module, old and new files, compared with ``cmp``), and
release 1.3 rebuilds both levels from this RTL (``28-release-1.3.rst``).

Test
----

The bench case ``+test=held_ready`` holds ``m_axis_tready`` low from reset
until 2 x ``SLOTS_PER_BANK`` sets of one to three particles have completed,
then holds it high and checks every beat. ``make depth-bench`` runs it, with
every other bench case, on copies of the RTL at D = 1 and D = 3 with cases
that the model writes for that depth. At D = 2 it is one of sign-off's bench
runs.

.. code-block:: text

   D = 1, streamer before ae08c06
   m_axis_tready raised in cycle 1392, 826 cycles after the last word
   ERROR cycle 5400: time-out with 8 of 512 expected beats received
   8 beats checked, 5400 cycles
   BENCH FAIL (1 errors)

   D = 1, ae08c06
   m_axis_tready raised in cycle 1392, 826 cycles after the last word
   512 beats checked, 2303 cycles
   BENCH PASS

``make depth-bench-bad-case`` narrows the count back to 5 bits on a copy of
the RTL (``tests/cases/streamer_count_5_bits.patch``) and must see this
time-out. Both targets run in CI.

Depth runs
----------

.. list-table:: Bench runs at each depth on ae08c06 (Verilator, 2 threads)
   :header-rows: 1

   * - Depth
     - Runs
     - Result
   * - 1
     - the ten runs of ``designs/cse.json`` and ``held_ready``
     - 11 pass
   * - 2
     - the same
     - 11 pass, ``held_ready`` 512 beats in 2,014 cycles
   * - 3
     - the same
     - 11 pass

The first run at D = 1 failed ``+test=workload`` with ``pairs_per_cycle
32.000 below 64``. The bench's bar was a fixed 64, which is 8 x 4D only at
D = 2, and 32.000 is the engine's full rate at D = 1. The bar is now
8 x 4D. With it the workload reads 32.000 at D = 1 and 96.000 at D = 3, with
no input stall.

A Verilator lint with ``-Wall`` of copies of ``rtl/`` at D = 1, 2 and 3 gives
no warning. The slot bases, word indices, the replay's slot and spacing
counters and the tiles' z coordinate index were read against D = 1 and
D = 3 and are wide enough at both.
