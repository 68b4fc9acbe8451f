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
   * - trim (a6e43a1), sign-off
     - 2 hold buffers taken out of ``bk_drsp_data[202]`` (hold slack 93 ps before)
     - +0.019
     - 2

The setup figures of the ECO rounds come from an OpenSTA session of the project with the SS corner alone, on the
flow's own extraction. The second round's detailed routing ended with no violation after 10 passes (39 minutes at 6
threads). ``make check-bands`` passes on the final database: none of 1,564 M6 signal shapes lies in a band.

The trim's detailed routing ended with no violation. Its first version extracted in its own session, which dropped
the router's patches from the database and left 2.4 million markers in the first pass; it now reads the ECO's
parasitics from an extraction of its own (``make`` target ``build/lzc_lane/eco.spef``).

Sign-off
--------

``signoff run signoff/lzc_lane.toml -j 6 --record`` judged the trimmed lane in full. Setup and hold are met at every
corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - SS
     - +0.019
     - +0.029
   * - TT
     - +0.107
     - +0.017
   * - FF
     - +0.152
     - +0.010

No pin is over its slew, capacitance or fanout limit at any corner, so the slack and electrical rows of the pending
list are removed. The RTL comparison passes with the constant top bit of ``u_entropy.s4_state`` listed under
``[[retimed]]``: synthesis ties that register to 1, which is the only value it is ever loaded with, and 38 of 33,749
compare points rest on random runs.

The run passed 24 checks, among them DRC, LVS, IR drop, the RTL comparison, gate simulation, bench, coverage and
mutants. One register clock pin stays over the clock slew limit, as in the second pass, since the ECO leaves the
tree alone:

.. code-block:: text

   OPEN  clocks       slew/func/TT: 65.237 ps (at most 60), table_write_data[27]$_DFFE_PP_/CLK; 1 of 10882 pins over
   SIGNOFF FAIL lzc_lane (not signed off): 24 passed; failed: slack, electrical, record; open: clocks

Slack, electrical and record failed only because their pending rows had nothing left under them, and the rows are
removed. The run's figures (setup +0.0188 ns, hold +0.0100 ns, 50.995 mW) are in ``runs/signoff.csv``.
