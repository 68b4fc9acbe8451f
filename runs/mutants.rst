Mutants on the RTL as Yosys reads it
====================================

The first ``signoff run --only coverage,mutants`` of the top passed coverage and failed mutants before drawing any:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 169 s
           error run: with no mutant on, run test=workload of kinvara_lzc_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL: frame 0 beat 0 differs from the model

Every run failed, and the stored frames of the ``unconfigured`` run carried zero bytes from the second beat on. The
same RTL passed in Verilator with ``--x-initial unique --x-assign unique``, so the difference lay in Yosys's reading.
The Verilator build of that netlist warned ``Extracting 192 bits from only 64 bit number`` at eight places, two in
each lane: the writes ``gather[64*slot +: 64] <= data`` in ``lane_ingest`` and ``lane_bitpack``. Yosys lowers a
part-select write with a variable base to a shifted read of the data, whose bits beyond the range are undefined, and
the simulation filled them with arbitrary values.

Both writes now go through one enable per slot, with constant part-selects (commit 59425e0). The frames on the RTL did
not change. The next runs gave:

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control logic
   * - top
     - 28 of 30 (bar 26)
     - 17 of 20 (bar 14)
   * - lane
     - 27 of 30 (bar 26)
     - 16 of 20 (bar 14)

The survivors are in ``lane_positions`` and ``lane_match`` (the line-entry reuse, the prefetch pick, the retry of a
rejected line request). Each changes only when a position resolves, never a frame, because the parse does not depend
on timing. The bench compares frames, so it cannot see them. A test that bounds the cycles of a directed case would
catch them, and is not written yet.
