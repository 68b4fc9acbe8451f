Lane of release 2.0 placed
==========================

The lane of release 2.0 was synthesized by ``make synth-lane``, which now maps for delay with the SRAM outputs'
arrival (specification, Synthesis), and placed by ``make place-lane`` on 4 threads: floorplan, grid, global placement
with scan stitched, and placement with repair. Timing is setup at SS with an ideal clock, estimated parasitics, the
5% derates, 10% on the SRAMs and 35 ps of uncertainty.

Outline
-------

The floorplan sizes the outline from the netlist's cell area as the specification derives it, at 52% utilization
after hold repair with the growth factor of 1.262, its height a whole number of 9.6 um M6 bands:

.. code-block:: text

   outline: 10415 um2 of cells, 2732 of macros, 13214 flops: 169.440 x 182.400 um     (c92e5eb)
   outline: 10320 um2 of cells, 2732 of macros, 13309 flops: 168.192 x 182.400 um     (cda6906)

Both are 19 bands high, with an aspect ratio of 1.08. The macros keep the places of release 1.0, by the data flow:
the history on the west edge at mid-height with its pins facing east, the FSE tables stacked in the south-west
corner, the literal table on the south edge and the hash SRAMs on the north edge. The pins stay on the east edge in
the order of release 1.0.

First placement: spread of the cells
------------------------------------

The placed lane of release 1.0 has its cells pulled toward the inner edge, with the north-west and south-east
corners empty. Its global placement packed the cells to a target density of 0.62 while they took about 46% of the free
area, so about a quarter of that area stayed empty, and the placer left it where no net pulls a cell: in the
north-west corner, far from the pins and from every SRAM but the history, and in the south-east corner below the
pins. Global placement now takes as its target the density that the cells will have after hold repair, when the lane
reaches 52% utilization, that is 52% of the core less the SRAMs, over the core less the SRAMs and their 2 um halos:

.. code-block:: text

   global placement: target density 0.494
   [INFO GPL-0023] Placement target density:       0.4944

The cells then cover every free row of the outline, with the corners filled (``lane_r2_place1.png``, scaled down
from the placement stage's picture by the rule of ``make picture-place-lane``). On the RTL of c92e5eb, the placed
lane missed setup at SS by 347 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - cells
     - utilization
     - SLVT
   * - synthesis
     - -68.5
     - -24.3
     - 78,199
     -
     - 19.1%
   * - floorplan, scan flip-flops swapped in
     - -83
     - -35.2
     - 78,199
     - 46.6%
     - 19.1%
   * - global placement
     - -465
     - -661.5
     - 85,726
     - 49.3%
     - 9.2%
   * - placement
     - -347
     - -529.8
     - 86,571
     - 49.8%
     - 10.8%

Global placement reported 1.01% of its tiles over the routing estimate (``GPL-0042``). The worst path of each group
of endpoints after placement:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst start
     - slack (ps)
     - endpoints failing
   * - ``u_positions.slot_prefetch``
     - ``u_positions.oldest_onehot[17]``
     - -346.6
     - 96
   * - ``bk_dreq_addr``
     - ``u_positions.oldest_onehot[17]``
     - -341.8
     - 10
   * - ``u_positions.slot_refs``
     - ``u_positions.oldest_onehot[17]``
     - -333.4
     - 288
   * - ``u_positions.entry_state``, ``line_tag``, ``u_positions.entry_before``
     -
     - -332.5
     - 300
   * - ``u_match.window``
     - ``next_tag0[8]``
     - -268.4
     - 256
   * - ``u_positions.slot_ahead``
     - ``u_positions.slot_busy[0]``
     - -266.9
     - 252
   * - the issued payload of the 24 slots
     - ``u_positions.slot_busy[3]``
     - -225.3
     - 1,320
   * - the oldest position's fields
     - ``u_select.best_length[2]``
     - -218.4
     - 89

The worst path runs through 45 cells from the oldest position's one-hot flag through the pick of a pending
candidate, the tag lookups and the allocation:

.. code-block:: text

   Startpoint: u_positions.oldest_onehot[17]$_SDFF_PN0_
   Endpoint: u_positions.slot_prefetch[22][0]$_SDFFCE_PN0P_
     6    6.0   22.8  114.5  820.9 v place17734/Y (BUFx12f_ASAP7_75t_SL)
     7   22.1   22.7   35.3 1319.0 ^ place13921/Y (BUFx10_ASAP7_75t_SL)
     3    5.0   20.5   69.4 1388.4 ^ _136041_/Y (OR2x6_ASAP7_75t_SL)
                            1459.2   data arrival time
                            -346.6   slack (VIOLATED)

Buffers that placement inserted on nets that span the 24 slots and 12 line entries (``place*``, ``rebuffer*``)
carry about 650 ps of its 1,459 ps. The path into ``u_match.window`` is the line buffer's read, from the tag of the
next step through the compares of 12 entries to the 256-bit window. It had slack after synthesis and lost it at
placement on long wires, in LVT cells throughout:

.. code-block:: text

   Startpoint: next_tag0[8]$_DFFE_PP_
   Endpoint: u_match.window[235]$_DFF_P_
    84.9  837.4 v place18425/Y (BUFx5_ASAP7_75t_L)
    93.4  968.5 v place18419/Y (BUFx2_ASAP7_75t_L)
       1371.6   data arrival time
       -268.4   slack (VIOLATED)

Two causes lie in the flow. Timing-driven global placement keeps its resizer's changes, and its rebuffering replaced
about 10,000 of the buffers that ABC had placed, most of them SLVT, by LVT buffers, so the SLVT share fell from 19.1%
to 9.2%. Setup repair after legalization then stopped after 1,608 resizes, 1,511 of them threshold swaps, with
3,104 endpoints still failing:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -461.726 |  -476520.8 |  -661610.6 |   3839 | u_positions.slot_refs\[0\]\[7\]$_SDFFE_PP0P_/D
    final |       1 |    1608 |       51 |      2 |     0 |    +0.1% | -339.110 |  -357976.1 |  -519300.7 |   3104 | u_positions.slot_prefetch\[22\]\[0\]$_SDFFCE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Second placement: registered pick and threshold swap
----------------------------------------------------

The RTL of cda6906 registers the pick of a pending candidate and looks its lines up beside the fresh candidate A,
which took the worst path of the first placement out of the cycle (record "Lane engine RTL"). It synthesizes to
77,525 cells of 10,315.3 um2 with setup WNS +95.5 ps and TNS 0 at SS. The flow adds one step to the placement: the
combinational cells of every path that still misses after setup repair are swapped to SLVT, in place, and repair
runs again. This answers the first placement, where repair stopped with most cells of the failing paths in LVT. On
this RTL the first repair came within 18 ps, so the swap found only 20 cells:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -131.751 |   -45881.4 |  -168372.9 |   2921 | bk_dreq_addr\[1\]$_DFFE_PP_/D
    final |      11 |    2192 |      258 |     12 |     0 |    +0.3% |  -17.862 |    -3567.7 |     -115.1 |     13 | bk_dreq_addr\[2\]$_DFFE_PP_/D
   eco: round 1, 13 endpoints under 0, 20 cells to swap
   eco: round 2, 9 endpoints under 0, 0 cells to swap
    final |       1 |     106 |        5 |      0 |     0 |    +0.0% |  -16.743 |    -3025.1 |      -76.4 |     12 | bk_dreq_addr\[2\]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - cells
     - utilization
     - SLVT
   * - synthesis
     - +95.5
     - 0.0
     - 77,525
     -
     - 18.9%
   * - floorplan, scan flip-flops swapped in
     - -39
     - -0.04
     - 77,525
     - 46.7%
     - 18.9%
   * - global placement
     - -333
     - -179.5
     - 79,942
     - 47.8%
     - 9.8%
   * - placement
     - -19
     - -0.27
     - 81,002
     - 48.5%
     - 11.9%

The placed lane is within the 5% of the period (59 ps) that placement must reach. Its worst path of each group:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst start
     - slack (ps)
     - endpoints failing
   * - ``bk_dreq_addr``
     - ``u_positions.slot_ahead[18][7]``
     - -18.9
     - 8
   * - ``u_bank_port.dict_record``
     - ``u_positions.slot_ahead[12][10]``
     - -9.0
     - 2
   * - ``u_positions.slot_prefetch``
     - ``u_positions.slot_ahead[12][10]``
     - -8.4
     - 3
   * - ``u_select.state``
     - history SRAM read data
     - -7.8
     - 2
   * - ``u_positions.slot_ahead``
     - history SRAM read data
     - -7.3
     - 17
   * - ``u_match.pair_high``, ``pair_low``, ``current_line``, ``window``
     - history SRAM read data
     - -5.5
     - 40

The worst path runs from a slot's distance to the oldest position through 39 cells, every one SLVT, to the line
request address at the pin:

.. code-block:: text

   Startpoint: u_positions.slot_ahead[18][7]$_DFF_P_
   Endpoint: bk_dreq_addr[2]$_DFFE_PP_
     54.4  879.4 v _118401_/Y (OR5x1_ASAP7_75t_SL)
     69.9 1096.0 v _119696_/Y (OA211x2_ASAP7_75t_SL)
          1122.7   data arrival time
           -18.9   slack (VIOLATED)

The paths from the history SRAM start 240 ps into the cycle, the SRAM's clock to output with its derate:

.. code-block:: text

   Startpoint: u_history.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_select.state[0]$_SDFFE_PN0P_
    239.8  239.8 v u_history.u_macro/rd_out[217] (fakeram7_64x256)
          1112.4   data arrival time
            -7.8   slack (VIOLATED)

Global placement again lost the SLVT cells of synthesis to its rebuffering (18.9% to 9.8%), and 1.14% of its tiles
were over the routing estimate. The cells cover the outline as in the first placement (``lane_r2_place.png``,
``make picture-place-lane``).

.. list-table:: First and second placement
   :header-rows: 1

   * - placement
     - RTL
     - setup WNS (ps)
     - setup TNS (ns)
     - utilization
     - cells
     - overflowed tiles
   * - first
     - c92e5eb
     - -347
     - -529.8
     - 49.8%
     - 86,571
     - 1.01%
   * - second
     - cda6906
     - -19
     - -0.27
     - 48.5%
     - 81,002
     - 1.14%

``signoff run signoff/lzc_lane.toml --early`` on the placed lane gives ``SIGNOFF PARTIAL`` with every judged check
passing, which is the best verdict of an early run: lock, placement (taps), exceptions, constrained (no unconstrained
endpoint) and sdc (no name that matches nothing), 55,152 timed endpoints. The placement check passes every item:
48.5% utilization, keep-outs, pins on the east edge in M4, macro orientations, the history on the west edge, the 19
M6 bands, routing layers, and 13,309 scan flip-flops on four chains of 3,327 or 3,328.

Placement of the frozen RTL with the review's fixes
----------------------------------------------------

The same flow placed the lane RTL of 1b81833 (the frozen RTL of cda6906 with the design review's fixes) in the build
of main line commit f1c65ce, on 4 threads. The floorplan gave an outline of 167.568 x 182.4 um (10,273 um2 of cells,
13,297 flops). The first placement stage was stopped from outside after 11 minutes and run again from the saved
global placement, so its figures are those of the second run:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -141.943 |   -39578.6 |  -166347.3 |   3142 | u_positions.slot_prefetch\[11\]\[1\]$_SDFFCE_PN0P_/D
    final |       1 |    1545 |      115 |      4 |     0 |    +0.1% |  -18.314 |    -2733.2 |    -1017.3 |    190 | bk_dreq_addr\[6\]$_DFFE_PP_/D
   eco: 263 cells swapped to SLVT
    final |       0 |     129 |       16 |      0 |     0 |    +0.0% |   -7.282 |    -1139.6 |      -33.8 |      9 | bk_dreq_addr\[6\]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - cells
     - utilization
     - SLVT
   * - synthesis
     - +80.5
     - 0.0
     - 77,321
     -
     - 18.9%
   * - floorplan, scan flip-flops swapped in
     - -31
     - -0.03
     - 77,321
     - 46.7%
     - 18.9%
   * - global placement
     - -551
     - -170.6
     - 79,863
     - 47.9%
     - 9.7%
   * - placement
     - -13
     - -0.22
     - 80,792
     - 48.5%
     - 11.7%

The stage's final report reads 13 ps where the resizer's last row reads 7 ps, because the report re-estimates the
wires after the last legalization. The worst endpoints of each group, from ``report_checks`` on the placed database
with estimated wires (77 endpoints below zero):

.. code-block:: text

   -12.7 ps     1 ends  bk_ireq_valid
   -11.7 ps    10 ends  bk_dreq_addr[*]
   -10.0 ps    12 ends  u_positions.slot_index[*]
    -8.6 ps     1 ends  u_bank_port.dict_record[*]
    -7.4 ps     1 ends  bk_dreq_valid
    -4.3 ps     2 ends  u_select.state[*]
    -3.4 ps    16 ends  u_positions.slot_prefetch[*]
    -3.1 ps     8 ends  u_positions.slot_ahead[*]

The worst path runs from ``resolve_seq`` through the distances of the slots to the index request's valid flag. The
lane is within the 59 ps (5% of the period) that RTL freeze asks for. Global placement read -551 ps here against
-333 ps on cda6906 with nearly the same netlist, so its figure moves by 200 ps between runs and is not a measure of
the RTL. The placed picture ``lane_r2_place.png`` is now of the later run of 1e66efb (``status_mend.rst``).

Clock tree
----------

``make cts-lane`` on the second placement built the register tree, the SRAM leaves and the split leaves, and read
the constraints again with the tree built. Before repair, the lane missed setup at SS by 159 ps and hold by 72 ps,
with the registers' clock arriving from 167 to 398 ps after the pin:

.. code-block:: text

    166.52         network latency u_entropy.s3_valid$_SDFFE_PN0N_/CLK
            397.51 network latency u_entropy.g_fse[0].u_table.u_macro/clk
   stage cts_before_repair
   setup_wns_ns -0.159
   setup_tns_ns -50.217
   hold_wns_ns -0.072
   hold_tns_ns -58.082

The worst endpoint is the enable of a slot's clock gate, whose path from ``resolve_seq`` had +34.5 ps with an ideal
clock after placement. The gate's clock pin lies near the root of the slot's branch, so its clock arrives about
190 ps before that of the registers that launch the enable:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -158.729 |   -24396.6 |   -49610.5 |   2462 | u_positions.g_slot\[17\].u_index_gate.u_cell/ENA

Setup repair at SS and FF together then ran for an hour without printing a second progress row, and the stage was
stopped 72 minutes after it started, before hold repair. The cell area after hold repair, and with it the growth
factor of the outline, the tree's insertion delay and the early views (``make views-lane-early``) are therefore not
measured. The gate enables must reach their gates before the slot's branch, so the next run needs either their
launching registers clocked early or gates placed and fed so that their clock pins sit deeper in the tree.

Checks of the continuous integration
------------------------------------

The steps of ``make ci-place`` were run on the second placement: the placement check (passes), the check on a spoiled
lane (fails on exactly the flipped macro and the moved pin, as it must), the flow's gates on the lane's grid (each of
the four spoiled cases is stopped) and the early sign-off (``SIGNOFF PARTIAL``, every judged check passing). Global
placement took 37 minutes on 4 threads and placement 27, where the global placement of the lane of release 1.0 took
644 s on two threads. Most of the time goes to the rebuffering passes of the timing-driven iterations. The lane's
placement step therefore no longer fits the 20 minutes that CI aims at, and nothing was changed for this.
