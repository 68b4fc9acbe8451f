Release 2.0 placed again with the st_idle mends
==============================================

A lane's ``st_idle`` rose for one cycle after a record's first beat whenever no beat followed at once: the beat in the
pin register covered its own cycle and the count of uncoded records covered the cycles from two after it, but nothing
covered the cycle of ``record_start`` between them (1e66efb). At the top, ``st_idle`` rose for up to two cycles at the
end of a configuration packet and fell again, because a lane's status reaches the top's status register three cycles
after the distributor sends the lane a beat (5e0c70b). Both mends change only the status output. ``make lane-idle``
and ``make top-idle`` fail on copies of the RTL without them, and every bench run gives the same cycles as before
(workload 3.076 record bytes per cycle in 12,286 cycles).

Both levels were built again from synthesis to placement in a new build of main line commit 9a2d030, whose lane RTL
is that of 1e66efb and whose top RTL differs from 5e0c70b only by a comment. The flow is unchanged. The lane was
placed by ``make place-lane`` on 4 threads, the top by ``make views-lane-place`` and ``make place-top
LANE_VIEW_DIR=build/lzc_lane/place_views`` on 4 threads. Timing is setup at SS with an ideal clock, estimated
parasitics, the 5% derates, 10% on the SRAMs and 35 ps of uncertainty.

Lane
----

The outline is the same, 167.568 x 182.4 um, from 10,276 um2 of cells and 13,297 flops:

.. code-block:: text

   outline: 10276 um2 of cells, 2732 of macros, 13297 flops: 167.568 x 182.400 um

.. list-table::
   :header-rows: 1

   * - stage
     - 1b81833 (``lane_r2_place.rst``)
     - 1e66efb
   * - synthesis: setup WNS, cells, SLVT
     - +80.5 ps, 77,321, 18.9%
     - +63.2 ps, 77,386, 19.1%
   * - floorplan, scan flip-flops swapped in
     - -31 ps
     - -35 ps
   * - global placement: WNS, TNS, cells
     - -551 ps, -170.6 ns, 79,863
     - -426 ps, -275.0 ns, 80,457
   * - placement: WNS, TNS
     - -13 ps, -0.22 ns
     - **-75 ps**, -17.2 ns
   * - placement: cells, utilization, SLVT
     - 80,792, 48.5%, 11.7%
     - 81,413, 48.6%, 16.8%

The placed lane misses the 59 ps (5% of the period) that the RTL freeze asked of a placed lane by 16 ps. The first
setup repair ended 85 ps short with 2,226 endpoints failing, where the run of 1b81833 ended 18 ps short with 190, so
the SLVT swap took 2,890 cells instead of 263, and the second repair gained only 10 ps:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -203.007 |   -79456.8 |  -260779.8 |   2973 | bk_dreq_addr\[8\]$_DFFE_PP_/D
    final |       6 |    2942 |      149 |      6 |     0 |    +0.1% |  -84.668 |   -29069.7 |   -74835.0 |   2226 | bk_dreq_addr\[9\]$_DFFE_PP_/D
   eco: 2890 cells swapped to SLVT
    final |       0 |     187 |        9 |      1 |     0 |    +0.0% |  -68.890 |   -20499.4 |   -13749.0 |    751 | bk_dreq_addr\[9\]$_DFFE_PP_/D

The worst endpoints of each group, from ``report_checks`` on the placed database with estimated wires:

.. code-block:: text

   -75.3 ps    10 ends  bk_dreq_addr[*]
   -68.1 ps     2 ends  u_bank_port.dict_record[*][*]
   -63.6 ps     1 ends  bk_dreq_valid
   -59.8 ps   195 ends  u_positions.slot_refs[*][*]
   -55.6 ps    45 ends  u_positions.slot_prefetch[*][*] (clear-enable flops)
   -51.6 ps    42 ends  u_positions.slot_prefetch[*][*]
   -39.2 ps    39 ends  u_positions.slot_ahead[*][*]

The worst path runs through 40 cells, every gate SLVT, from a slot's prefetch flag in ``u_positions`` to the
dictionary request's address, the same group of endpoints that was worst in the earlier runs. The mend adds
one gate to the status logic and touches none of these paths. CI's build of 93f00a2, with 6 threads and 2 for global
placement, repeats this placement to the cell (global placement -426 ps, the same repair rows, 2,890 cells swapped,
-75 ps and 81,413 cells), so the 62 ps between the two runs is not noise of a run. It is the response of synthesis and
placement to a changed netlist: ABC maps the whole lane again (65 more cells here), and placement and repair then
work on another netlist, on a lane whose worst paths are 40 cells deep. The earlier record saw 200 ps between global
placements of nearly the same netlist. No setting was changed to win the 62 ps back, because the mend is the only
change to the RTL, constraints and flow for this layout.

The placement stage took 54 minutes on 4 threads, against 21 to 27 before. Its second setup repair, which started
from 825 failing endpoints, ran for at least 20 of them.

``signoff run signoff/lzc_lane.toml --early build/lzc_lane/place.odb`` gives ``SIGNOFF PARTIAL`` with every judged
check passing: lock, placement (taps, 81,413 of 81,413 cells on a row), exceptions, constrained and sdc, 55,104 timed
endpoints. The picture ``lane_r2_place.png`` is of this run (``make picture-place-lane``).

Top
---

The top's netlist of 9a2d030 has 20,223 cells (5,193 flops, 29.6% SLVT) and setup +408.5 ps after synthesis,
against 20,451 cells at ec14c13, the two status flops and the ``rin_sent`` term added. The die and bump array
follow the unchanged lane outline:

.. code-block:: text

   die: 582.960 x 394.368 um for lanes of 167.568 x 182.400 um, channel 9.600 um

.. list-table::
   :header-rows: 1

   * - stage
     - ec14c13 on the lane of 1b81833 (``top_place.rst``)
     - 9a2d030 on the lane of 1e66efb
   * - floorplan: WNS, cells, SLVT
     - +176 ps, 20,451, 27.8%
     - +180 ps, 20,223, 29.6%
   * - global placement: WNS, TNS, cells
     - -404 ps, -0.40 ns, 22,701
     - -411 ps, -0.61 ns, 22,642
   * - placement: WNS, TNS
     - +36 ps, 0.0
     - +32 ps, 0.0
   * - placement: cells, utilization, SLVT
     - 23,384, 66.1%, 16.7%
     - 23,370, 66.1%, 17.9%

The worst path of each group after placement:

.. code-block:: text

   paths to lanes: worst 192.0 ps, 0 failing endpoints, TNS 0.0 ps
   paths from lanes: worst 1031.8 ps, 0 failing endpoints, TNS 0.0 ps
   paths lane requests: worst 1031.8 ps, 0 failing endpoints, TNS 0.0 ps
   paths lane responses: worst 938.5 ps, 0 failing endpoints, TNS 0.0 ps
   paths to banks: worst 456.5 ps, 0 failing endpoints, TNS 0.0 ps
   paths from banks: worst 599.7 ps, 0 failing endpoints, TNS 0.0 ps

As before, the placed lane's views have no tree and read its clock-to-output arcs early, so the paths from the lanes
are optimistic by about the lane's insertion delay. The bank protocol's paths keep more than a third of the period,
so the bank latency stays 6 cycles for every lane and bank (``make bank-latency`` on 9a2d030). The bump array and the
top's IR drop estimate were not run again, since the outline and so the die did not change. The picture ``top_place.png`` is of
this run (``make picture-place-top``).

``signoff run signoff/kinvara_lzc.toml --early build/kinvara_lzc/place.odb -D lane_views=build/lzc_lane/place_views``
gives ``SIGNOFF PARTIAL`` with every judged check passing: lock, placement (taps, 23,370 of 23,370 cells on a row),
exceptions, constrained and sdc, 26,670 timed endpoints (26,662 at ec14c13, before the status flops).

Function
--------

``signoff run --only lock,design,bench,coverage,mutants,gatesim,size`` of the lane on the RTL of 1e66efb, and
``--only gatesim`` of the top on 9a2d030 with the placed lane's views for the lane's pins, pass every run of the bench
(3.076 record bytes per cycle in 12,286 cycles) and every run on each synthesized netlist from the four start states
(48 runs a level). Their halves on the final netlists fail with ``files.odb: there is no file``, since neither level is
routed. Coverage and mutants are in the record "Mutants on the RTL as Yosys reads it".

Not run or open
---------------

* Neither level has a clock tree, routing, ECO or a full sign-off run. The lane's tree stage has not been run on this
  placement, since the gate-enable timing that stopped it on cda6906 is unchanged.
* The lane misses the 5% placement figure by 16 ps on this run.
* No ECO script or patch belongs to this layout: the mends were taken by new runs from synthesis.
