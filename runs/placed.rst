Both levels placed at commit e4edd38
====================================

``make place`` (4 threads) synthesized the lane and the top of commit e4edd38, placed the lane, wrote its abstract and
one timing view a corner, and placed the top with four copies of that lane. It took 53 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - lane WNS (ns)
     - lane TNS (ns)
     - lane cells
     - top WNS (ns)
     - top TNS (ns)
     - top cells
   * - floorplan
     - +0.131
     - 0.0
     - 65,310
     - +0.082
     - 0.0
     - 20,437
   * - global placement
     - -0.272
     - -0.949
     - 62,786
     - -0.311
     - -0.311
     - 22,587
   * - placement
     - +0.011
     - 0.0
     - 63,477
     - +0.011
     - 0.0
     - 23,145

Setup at SS is met at both levels after placement, with an ideal clock, estimated parasitics, the 5% derates, 10% on
the SRAMs and 35 ps of uncertainty. The lane is 153.7 x 163.2 um at 48.8% utilization with 8.6% SLVT cells, and the
die 555.2 x 356.0 um at 65.7% with 17.4% SLVT. The placement check passes at both levels: utilization, keep-outs,
pin sides and layers, macro orientation, the reserved M6 bands, routing layers, and every flip-flop a scan flip-flop
on four balanced chains (2,724 or 2,725 flip-flops each in a lane). ``signoff run --early`` gives PARTIAL at both
levels with every judged item passing.

Global placement of the top reported a routing overflow estimate over 26% of its tiles
(``GPL-0042 Number of overflowed tiles: 160924``). The estimate counts the tiles over the four lanes, whose abstracts
block M1 to M6 outside the open M6 bands, so it says little about the channels; global routing, which has not been run,
will tell. The lane's own estimate was 0.63% of tiles.

Not run yet: clock tree synthesis, hold repair, routing, the abstract of a routed lane, power, IR drop, DRC and LVS.
The pictures are ``lzc_lane_place.png`` and ``kinvara_lzc_place.png``.
