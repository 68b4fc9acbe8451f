Positions in flight against cells
=================================

The lane was synthesized at each size of ``LANE_POSITIONS`` with ``make positions-table`` (Yosys with
``read_slang``, SS corner, LVT and SLVT, flat, 1.176 ns), on the RTL of commit 5246247 with the gather writes of
commit 59425e0. The top was synthesized with the lanes as black boxes by ``make synth-top`` at commit 5712bb4.

.. list-table::
   :header-rows: 1

   * - level
     - ``LANE_POSITIONS``
     - cells
     - flops
     - logic cells
     - cell area (um2)
     - estimate
   * - lane
     - 8
     - 66,559
     - 10,948
     - 60,151
     - 8,514
     - 24,000
   * - lane
     - 16
     - 87,898
     - 14,394
     - 78,922
     - 11,288
     - 24,000
   * - lane
     - 24
     - not finished
     -
     -
     -
     - 24,000
   * - top
     -
     - 20,437
     - 5,194
     - 18,941
     - 2,950
     - 15,000

Logic cells leave out buffers and ties, as the size check counts them. At 24 positions the synthesis did not end
within 40 minutes: Yosys's FSM extraction enumerated the transitions of ``u_positions.own_pending_entry`` and wrote
over 600 MB of log. The trend of the two finished sizes (about 2,670 cells a position) puts 24 positions near
109,000 cells, which is an estimate and not a run.

Every size is over the plan's 24,000 cells. ``LANE_POSITIONS`` is set to 8, the size nearest the estimate and the only
one whose logic cells (60,151) stay within 1.5 times the specification's planned size of 48,000. Most of the lane is
in ``lane_positions`` (the line buffer of ``LANE_POSITIONS`` 256-bit entries with its two read ports, and the slots)
and ``lane_match`` (the candidate alignment and the 32-byte compare). The throughput that 8 positions give is in
``runs/README.rst``, and the planned cell count is corrected in the specification's floorplan section.

The top's 20,437 cells are also over the requirements' estimate of 15,000, but within its plan of 24,460 cells, which
is derived from the top's function in the specification (Top, Size). At commit 02c8f71 the flat top has 20,392 cells
and the top with its hierarchy kept 22,330 (``top_area.rst``).
