Top clock tree on global routes
===============================

The top was rebuilt on the routed lane of commit a6e43a1 (flow 115fe0b, lane views copied to a folder of their
own and read through ``LANE_VIEW_DIR``). Its tree stage balances the free registers, the eight gated return-path
branches and the four lane feeds on placement estimates, and the stage ends with setup -0.020 ns and hold +0.015 ns
after 5,160 hold buffers. Global routing of that database then read setup -0.177 ns and hold -0.172 ns before its
repair, and the hold repair of the global route stage had not finished 1,329 endpoints after 35 minutes, so the run
was stopped there.

Cause
-----

The same tree reads very differently on its global routes. The free registers' arrivals at SS, from ``clk``:

.. list-table::
   :header-rows: 1

   * - tree and parasitics
     - free registers (ps)
     - spread (ps)
     - hold endpoints at FF (scan inputs, others)
     - worst hold at FF (ps)
   * - builder only, placement estimates
     - 572 to 736
     - 164
     - 743, 1,143
     - -149
   * - builder and the balancing of 115fe0b, placement estimates
     - 528 to 658
     - 130
     - 1,702 in all
     - -84
   * - the same tree, global routes
     - 526 to 877
     - 351
     - 441, 594 (after 5,160 hold buffers)
     - -172
   * - the same tree, global routes, early branches delayed (186 buffers), gates and lanes aligned
     - 666 to 885
     - 220
     - 462, 860
     - -111
   * - builder with a buffer every 60 um and the balancing of 115fe0b, placement estimates
     - 579 to 660
     - 81
     - not counted
     -
   * - the same tree, global routes
     - 589 to 674
     - 84
     - 720, 927 (no hold buffers)
     - -243
   * - rebuild cts-98aa99a (new grid and reset, a buffer every 60 um), placement estimates
     - 564 to 651
     - 87
     -
     -
   * - the same tree, global routes
     - 570 to 722
     - 152
     -
     -
   * - the same tree, global routes, early branches delayed (236 buffers), gates and lanes aligned
     - 528 to 894
     - 366
     - 3,619 in all
     - -248

Net by net, the delay from a clock net's driver to its latest load grows most on the long nets near the root, which
cross or pass the lanes (the lanes block M2 to M6, so a horizontal wire must go around them):

.. list-table::
   :header-rows: 1

   * - clock net
     - loads
     - span of its pins (um)
     - delay on placement estimates (ps)
     - delay on global routes (ps)
   * - ``clknet_0_u_xbar.g_lane[0].u_index_return.gated_clk``
     - 4
     - 123
     - 17.5
     - 97.6
   * - ``clknet_0_clk``
     - 2
     - 120
     - 12.8
     - 82.4
   * - ``clkfeed_u_lane2_net_1``
     - 1
     - 126
     - 26.6
     - 68.1
   * - ``clknet_1_0_0_clk_regs``
     - 1
     - 90
     - 14.1
     - 53.9
   * - ``clknet_3_3_0_clk_regs``
     - 4
     - 167
     - 31.1
     - 65.3

Over all 740 clock nets the median grows by 0.6 ps, so the spread comes from a few trunk nets of 90 to 170 um that
one BUFx24 drives and that the router takes around the lanes. The balancing of the tree stage cannot see this, and
the 5,160 hold buffers that it placed were sized for arrivals that global routing moved by up to 170 ps.

Port registers
--------------

On placement estimates the 606 registers on port paths lay at 540 to 652 ps, mean 590, three of them over 58.8 ps from
the mean (``reset_first_n`` and ``port_open_delay``, 61 ps late in the middle of the die). The record port's inputs on
the west edge lie 15 to 25 ps after the mean and the frame port's outputs on the east edge 15 to 27 ps before it,
which gave hold misses of up to 28 ps on ``s_axis`` inputs at FF. The routed top of bb93246 read 93 ps.

Changes
-------

* The tree stage no longer repairs hold (commit b4e7e3b). Hold is repaired in the global route stage, on the
  parasitics that the router gives.
* The global route stage balanced the trees on the global routes (commit b4e7e3b): ``pad_early_branches`` walked each
  tree from its top buffer, level by level, and delayed every branch whose registers ran more than 10 ps early of its
  latest sibling, then the gated branches and the lane feeds were aligned as before.

Delaying early branches took the spread on global routes from 351 to 220 ps, which is not enough: the late side
is set by the detoured trunks. The rebuild of commit a047ff1 (new grid, reset distribution of 795f8b1, no hold repair
in the tree stage) confirmed it, with the free registers at 584 to 794 ps after the same balancing on global routes.

With a buffer every 60 um (``-distance_between_buffers 60``, commit 98aa99a) the trunks stay short, and the free
registers spread over 84 ps on global routes against 81 on placement estimates, so the balancing of the tree stage
now holds once routed. The gated branches still move: the dictionary return branch of lane 0 read 150 ps early
and the index return branch of lane 0 ranged over 190 ps, because the tree stage had hung and delayed them on
placement estimates.

The rebuild with that tree (cts-98aa99a) read 152 ps on global routes, with the dictionary return branches of
lanes 0 and 2 about 90 ps late and the index return branch of lane 0 180 ps late. Delaying early branches there
made it worse, 528 to 894 ps: a delay buffer at a branch's driver leaves a shorter net to the branch's siblings,
which then run earlier, and the targets were set before the buffers went in. That step is taken out of the global route stage (commit 9cf0617). Hanging late gated branches on earlier nets there took the index return branch of lane 0 from 83 ps late to 50 ps early, but the next estimate stopped with EST-0104 (inconsistent parasitics state), since the move rewires a net inside incremental global routing. The stage now only aligns the gated branches and the lanes on the global routes (commit 8fa2e2b). On the rebuild's
tree it gives, before its repair:

.. list-table::
   :header-rows: 1

   * - group, global routes, after the alignment
     - arrivals at SS (ps)
   * - free registers
     - 579 to 816, mean 674
   * - dictionary return branches of the four lanes
     - means 669 to 679
   * - index return branches of lanes 1 to 3
     - means 671 to 681
   * - index return branch of lane 0
     - mean 758, 83 ps late
   * - lanes 1 to 3, with the view's insertion
     - 670 to 687
   * - lane 0, with the view's insertion
     - 745, 71 ps late

with setup -0.083 ns and hold -0.206 ns before repair. The branches that run late (lane 0's index return branch
and lane 0's feed) cannot be moved by delaying the others without raising the whole tree, and hanging them on other
nets stops the estimator here. The next change is to size those chains in the tree stage on estimates that
agree with global routing.

Not run: detailed routing of either tree, sign-off clocks and port skew, and the shift mode's hold at the top.

Resistance-aware global routing
-------------------------------

The late trunks were traced on the tree of the rebuild (cts stage of commit 98aa99a, unchanged since) by routing it
globally in a scratch session and reading each clock net's delay from its driver to its latest load. The root net
``clknet_0_clk`` drives two buffers in the spine, 43 and 80 um from it, and read 104 ps on global routes against
14 ps on placement estimates. Its route left the spine, crossed the east dictionary bank on M5 at x = 321.5 um, went
up past the bank's top edge and came back, about 290 um of wire for an 80 um span.

The spine is where the crossbar's read data crosses between the banks. A global route with no congestion passes
left 7,221 overflows, most of them on M3 and M7 in the spine (``capacity:14 usage:16`` and similar, with the banks'
``rdata`` nets as sources). The congestion passes move whatever crosses an overflowing cell, and the clock trunks in
the spine were moved round the banks. The balancing of the tree stage cannot see this, because the tree is balanced
on straight wires.

``global_route -resistance_aware`` keeps the clock nets on their short paths. On the same tree:

.. list-table::
   :header-rows: 1

   * - clock net
     - placement estimate (ps)
     - global route (ps)
     - global route, resistance-aware (ps)
   * - ``clknet_0_clk``
     - 14.4
     - 104.1
     - 10.7
   * - ``clkfeed_u_lane2_net_19987``
     - 26.6
     - 71.3
     - 18.2
   * - ``clknet_3_1_0_clk_regs``
     - 27.0
     - 65.6
     - 18.8
   * - ``clknet_0_u_xbar.g_lane[0].u_index_return.gated_clk``
     - 45.8
     - 69.2
     - 31.0

No clock net reads more than 4.2 ps over its placement estimate, and the groups before the alignment of the global
route stage are:

.. list-table::
   :header-rows: 1

   * - group, arrivals at SS (ps)
     - global route
     - global route, resistance-aware
   * - free registers
     - 570 to 722, mean 639
     - 524 to 631, mean 573
   * - dictionary return branches, means
     - 649 to 735
     - 565 to 581
   * - index return branches, means
     - 645 to 823
     - 589 to 615
   * - lanes with the view's insertion
     - 595 to 670
     - 577 to 581

The route ends with no overflow and 775,355 um of wire against 794,594, and takes 14 minutes on 3 threads against
7.5 on 4. The top's global route stage and its ECO now route resistance-aware (commit 29fa9a6). The detailed router
follows the global guides, so the routed tree should keep these figures. That is not yet checked.

The global route stage of commit aea5b0c routes resistance-aware and repairs hold on placement estimates (the repair
on global routes had not finished one pass in 30 minutes). On the tree of cts-98aa99a it gives, at the end of the
stage on global routes:

.. code-block:: text

   stage grt_before_repair   setup_wns_ns -0.023   hold_wns_ns -0.103   hold_tns_ns -26.907
   [INFO RSZ-0046] Found 3622 endpoints with hold violations.
       final |       0 |     603 |            0 |    +0.3% | -62.910 | -4906.439 | irsp_data[23]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   stage grt                 setup_wns_ns -0.047   setup_tns_ns -1.268   hold_wns_ns -0.066   hold_tns_ns -1.940

with no overflow, 30,274 cells and 603 hold buffers against 5,160 for the tree of cts-115fe0b. The groups on global
routes are those of the table above, with lane 0's index return branch still 43 ps late of the free registers. The
worst hold paths run from free registers into that branch's scan inputs. A scratch count on the tree stage's
placement estimates put 1,690 endpoints at FF under the 15 ps margin, 732 of them scan inputs.

Lane 0's index return branch sits behind two delay buffers that the tree builder put ahead of its clock gate
(``delaybuf_2_clk`` and ``delaybuf_3_clk``), and no net of the free tree within 150 um was early enough for
``rehang_late_gates``. The tree stage now also tries each net of the gate's own clock path, one buffer up at a time,
and keeps the one that brings the branch closest (``advance_late_gates``, commit b703056). Tried on the saved tree of
cts-98aa99a with placement estimates, it moved that gate two buffers up, from 46.6 to 14.4 ps late, and lane 2's
index return gate, which the move had slowed by sharing a net, one buffer up, to 2.2 ps. No tree has been built
with it yet.

Tree and global route with the moved gates and hold padding
-----------------------------------------------------------

The top was taken from its placement (the lane views of a6e43a1 and the top RTL of aea5b0c) through the tree and
global route stages of commit 1a5c197, which add ``advance_late_gates`` (b703056) and the hold padding at endpoint
pins (f2fa6e5). This was a trial in a build folder of its own, since the lane of the present RTL had not reached its
final views.

The tree stage moved lane 0's index return gate up its own clock path, from 51.9 to 19.7 ps late on placement
estimates, and lane 2's from 30.6 to 7.5 ps. On global routes every branch mean lies within 26 ps of the free
registers' mean, and the lanes within 3 ps of each other:

.. list-table::
   :header-rows: 1

   * - clock group on global routes
     - latency (ps)
   * - free registers, 2,831 pins
     - 524.2 to 631.9, mean 573.1
   * - dictionary return branches, means
     - 569.5 to 581.5
   * - index return branches, means
     - 574.8 to 599.2 (lane 0 at 574.8, was 616 at aea5b0c)
   * - lanes with the view's insertion
     - 578.5 to 581.4

Stage results, the flow's own slack with SS and FF in one session:

.. code-block:: text

   stage cts                 setup_wns_ns  0.014   hold_wns_ns -0.095   hold_tns_ns -39.213
   stage grt_before_repair   setup_wns_ns -0.025   hold_wns_ns -0.082   hold_tns_ns -26.944
   [INFO RSZ-0046] Found 3747 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   hold: 1069 buffers at endpoint pins
   stage grt                 setup_wns_ns -0.044   setup_tns_ns -0.999   hold_wns_ns -0.028   hold_tns_ns -0.218

Global routing ended with no overflow and 771,505 um of wire, with 31,558 cells at 66.6% utilization. The hold
repair gave up at once (RSZ-0064), since nearly every endpoint below the margin is a scan input whose driver has
little setup slack on its other loads, and the padding at endpoint pins took 1,069 buffers. That is 1,073 hold
buffers against 603 at aea5b0c, which left hold at -66 ps, and 5,160 for the top of bb93246. The padding works on
placement estimates with a 10 ps margin, and 28 ps of hold is still missing on global routes. The ECO pads again on
the extraction. Detailed routing of this trial was started to find where the router's passes stall.
