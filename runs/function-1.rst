function-1: the Yosys reading of the RTL failed the bench
=========================================================

The first mutation run (``signoff run ... --only mutants``) stopped before any
mutant was drawn, because the unmutated design, as Yosys reads it, failed
every run of the bench:

.. code-block:: text

   error run: with no mutant on, run test=workload of fwd_engine_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL workload at 25949.375 ns:
   workload: word 0 is tlast 0 data 8adb004001000001, expected tlast 0 data
   a89e004001000001

A differential simulation, with the RTL and the Yosys netlist side by side on
the same stimulus, showed the first difference in the transition words that
the profile loader writes: the Q field of every word was zero in the netlist.
The loader wrote the Q field and the bytes of the incoming beat into one word
image in the same cycle, and the netlist gave the beat's bytes priority. The
loader now keeps the two sets of bytes apart (commit e64b5ad), and the
differential run agrees on every macro write and output.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench under the Yosys reading
     - 12 of 12 runs fail
     - 12 pass
   * - mutants caught, all modules
     - not drawn
     - 26 of 30, then 29 of 30 with new operand cases
   * - mutants caught, control logic
     - not drawn
     - 17 of 20, then 19 of 20
   * - coverage, lines and branches
     - 98.8% and 98.7%
     - unchanged

The two remaining survivors are listed in the test plan with their reasons.
