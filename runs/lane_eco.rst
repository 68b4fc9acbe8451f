Lane ECO on the routed second pass
==================================

The second-pass lane (``lane_names.rst``, flow of commit 155003c) missed sign-off on three counts that lay in its
routed wires: setup by 45 ps on 19 bank response registers, slew on 50 loads of six high-fanout placement buffers,
and four M6 wire ends inside a reserved band. The ECO stages repair them on the routed database, so the lane keeps
its placement, tree and routing. The chain is now ``route``, ``eco``, ``trim`` and ``final``.

The ECO (``flow/lzc_lane/eco.tcl``) reads the routed database with its extracted parasitics and then:

- splits each net on which a load's slew is within 12% of the 320 ps limit. Its driver is upsized, and each group of
  at most 12 nearby loads gets a BUFx6f of its own. Upsizing alone gained 7 ps, since these loads hang far out on
  wires of about 50 loads.
- repairs setup with sizing and threshold swaps only, to a margin of 30 ps, so every net keeps its extracted
  parasitics, and then hold with ``scan_en`` free.
- legalizes new and resized cells around the others, which are locked.
- widens each M6 band keep-out by 0.1 um on both sides, so the router takes the four wire ends out of the bands.
- routes again only the nets of added, moved and resized cells. A cell swapped in place to another threshold has
  the same pins and keeps its wires.

The first round also rerouted the nets of threshold swaps. The hold chain on ``bk_drsp_data[202]`` then came back
about 60 um longer, and that path missed setup by 81 ps at SS. With the swaps' wires kept, the second round left the
same path 20 ps short and no other. The trim stage (``flow/lzc_lane/trim.tcl``) extracts the ECO's wires, takes hold
buffers out of an input path that still misses setup, from the register end, while its hold slack stays at least
20 ps with 25 ps allowed for each buffer, and routes the merged nets.

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - setup WNS at SS (ns)
     - nets routed again
   * - routed (155003c), sign-off
     -
     - -0.045 (19 endpoints)
     -
   * - first ECO round (38748cd), extracted
     - 6 nets split by 31 buffers, 83 cells resized (58 to another threshold), 27 hold buffers
     - -0.081 (1 endpoint)
     - 255
   * - second ECO round (466c3d1), extracted
     - as above, 181 cells resized (136 to another threshold), 106 swaps keep their wires
     - -0.020 (1 endpoint)
     - 199
   * - trim (ab360d0)
     - 2 hold buffers taken out of ``bk_drsp_data[202]`` (hold slack 93 ps before)
     - see sign-off below
     -

The setup figures of the ECO rounds come from an OpenSTA session of the project with the SS corner alone, on the
flow's own extraction. The second round's detailed routing ended with no violation after 10 passes (39 minutes at 6
threads). ``make check-bands`` passes on the final database: none of 1,564 M6 signal shapes lies in a band.
