Throughput with mixed set sizes
===============================

The bench's first workload (sets of 256 and 512 in-reach particles) measured
64.000 pairs per cycle on the first strip RTL. A probe with other set sizes
did not: sets of 300 measured 39.1 in one probe and 38.3 in another (longer)
stream, and sets of 600 measured 52.3.

Cause
-----

A bank closed at every set end, and the two single-port banks strictly
alternated. After a full bank and a short one, the next set needed the bank
that was still being replayed, so the input stalled for about 256 minus the
remainder cycles per set. Only equal set sizes from 38 to 256, and whole
multiples of 256, ran without stalls.

Fix
---

A bank now holds up to four set ends. It closes when it is full, at its
fourth set end, or in the cycle the running pass sends its last item, so the
replay never runs dry while words wait. Replay walks the bank segment by
segment, with a configuration word where the settings change and a flag word
alone for a set that has no survivor in that bank. Admission reserves one
result slot per set end. Nothing changed at the ports.

Figures
-------

Scratch workloads made with the reference model, ``m_axis_tready`` high, a
word offered every cycle. The figure is the bench's ``pairs_per_cycle``.

.. list-table::
   :header-rows: 1

   * - Set sizes
     - Before
     - After
   * - 40, 300, 100, 600, 257, 1000 repeated
     - 47.455 (2,765 stall cycles)
     - 64.000 (0)
   * - 38, 39, 255, 256, 257, 511, 512, 513
     - 53.695 (1,533)
     - 64.000 (0)
   * - random 38 to 1,200
     - 52.860 (1,518)
     - 64.000 (0)
   * - 38 to 700 with configuration words between sets
     - 50.294 (2,075)
     - 64.000 (0)
   * - all 300
     - 38.3
     - 64.000 (0)
   * - all 20 (below the flag spacing of 38)
     - 33.9
     - 34.5
   * - the bench's first workload (256 and 512)
     - 64.000
     - 64.000

Sets shorter than 38 still stall while the replay pads for flag spacing, which
the drain chain needs. The strip grew from 19,959 to 21,782 cells (the set-end
tables are about 350 flops) and its worst arrival before placement from 670 to
693 ps. The ten bench runs pass on the new RTL. Not tested: ``POINT_DEPTH`` 1
and 3.
