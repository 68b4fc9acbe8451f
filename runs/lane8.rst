Lane placement at 8 positions
=============================

The lane at ``LANE_POSITIONS`` = 8 was synthesized from commit 5246247 with the gather writes of commit 59425e0
(66,559 cells, 10,948 flip-flops) and placed with the lane's flow scripts on 4 threads. The outline is
155.1 x 163.2 um, sized from the netlist at 52% utilization with room for the scan twins and 10% of buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - cells
     - utilization
     - SLVT
   * - floorplan
     - +0.132
     - 0.0
     - 66,559
     - 48.7%
     - 21.1%
   * - global placement
     - -0.415
     - -2.0
     - 63,031
     - 47.9%
     - 12.1%
   * - placement
     - +0.026
     - 0.0
     - 63,735
     - 48.4%
     - 12.0%

The six failing endpoints after global placement were the write and chip enables of the three FSE table SRAMs, each
behind one long, unbuffered wire from the table-load logic (1.34 ns on one buffer). Repair in the placement stage
buffered them. Global placement reported a routing overflow estimate of 0.19% of tiles.

Setup at SS is met at placement, with an ideal clock. Hold, the clock tree and routing are not run yet. The layout
picture is ``lzc_lane_place.png``.
