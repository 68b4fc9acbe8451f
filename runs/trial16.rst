Trial placement at 16 positions
===============================

The first placement of both levels used the lane at ``LANE_POSITIONS`` = 16, synthesized from the working tree after
commit 3c1180d (88,614 cells), and the top of commit 2ff5f37 (21,497 cells) with timing views written from that
placed lane. The lane's outline came out at 176.3 x 182.4 um, and the die at 600.3 x 394.4 um.

The first pass of the lane's placement stage ended at a setup WNS of -1.468 ns. Its path report was not kept. The
cause recorded with the fix in the placement script is the scan enable: the SDC holds ``scan_en`` at 0 by case
analysis, and repair then left that net, which reaches every scan flip-flop and every SRAM wrapper, unbuffered, so its
slew reached the SRAM enables. The same kind of path, an SRAM enable behind one long unbuffered wire, heads the report
of the global placement in ``lane8.rst``.
The placement stage now reads the constraints with ``scan_en`` free while it repairs slew, load and fanout, and holds
it at 0 again for setup repair.

.. list-table::
   :header-rows: 1

   * - stage
     - lane WNS (ns)
     - lane TNS (ns)
     - top WNS (ns)
     - top TNS (ns)
   * - floorplan
     - -0.096
     - -0.262
     - +0.025
     - 0.0
   * - global placement
     - -0.519
     - -299.4
     - -0.425
     - -4.8
   * - placement, first pass
     - -1.468
     - -110.2
     -
     -
   * - placement, ``scan_en`` free for repair
     - -0.067
     - -108.8
     - +0.005
     - 0.0

The lane missed the placed target of -0.059 ns by 8 ps at 16 positions, while the top met it. The lane was then set
to 8 positions for its size (``positions.rst``), which the run ``lane8.rst`` placed. The top has not been placed
again with the views of the smaller lane. Neither level has been through clock tree synthesis or routing.
