Top-level mutants blocked by a simulator fault
==============================================

The first mutant run of ``cse`` judged no mutant, because with no mutant on,
``+test=workload`` failed on the Yosys form of the RTL in Verilator 5.046:
beats 1 to 3 of every result word came out zero (168 errors). The same
``mutated.v`` passed in Icarus 13.

Cause
-----

The collector wrote each pair into its result word with a variable-index
slice (``write_data[64*pair_index +: 64]``). Yosys writes that as a 256-bit
part-select of a 64-bit wire at a negative offset. A four-line reproducer
shows Verilator 5.046 returning the data at offset 0 for every index, where
Icarus places it at the selected lane::

   wire [33:0]  off = - {k, 6'h00};
   wire [63:0]  w   = d;
   wire [255:0] sel = w[$signed(off) +: 256];
   // k = 1: Icarus ...0123456789abcdefxxxxxxxxxxxxxxxx, Verilator ...0000000000000000123456789abcdef

Fix
---

The collector now writes each of the four lanes through its own constant
slice, enabled by the pair index. The function is the same and the ten bench
runs pass. The top's mutant run was started again on this RTL.
