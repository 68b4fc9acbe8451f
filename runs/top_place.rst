Top floorplan and placement for the release 2.0 lane
====================================================

The release 2.0 lane synthesizes to about 78,000 cells (10,409 um2) against 65,310 (8,415 um2) at the release 1.0
freeze, and its outline at 52% utilization grows from 149.376 x 153.6 um to 169.44 x 182.4 um in the lane's first
floorplan of the new RTL. The top's floorplan script had kept a floor of the 1.0 die (567.312 x 355.968 um), which
held the fixed 13 x 8 bump array, and the bump script laid out that fixed array. Both now follow the lane: the die
is derived from the lane's abstract, and the bump array from the die and the grid (Floorplan and Bumps in the
specification).

Every run below used the top's netlist of commit c92e5eb (20,392 cells, setup +391.5 ps after synthesis), 4 threads,
and the flow as committed at the time of the run. The top's RTL has changed since only by assertions.

The die from the lane
---------------------

``flow/kinvara_lzc/floorplan.tcl`` no longer raises the die to 567.312 x 355.968 um. It stacks the lanes of a column
at the lane's height rounded up to whole 9.6 um bands plus one band, so the channel is 9.6 um for a lane of whole
bands, and it stops on a channel over 12 um. A lane abstract of 178.656 x 179.0 um, which is not a whole number of
bands, fails as it must:

.. code-block:: text

   Error: floorplan.tcl, 30 channel of 13.000 um between the lanes of a column is over 12 um

``flow/power/bumps.tcl`` (``make bumps``) had a fixed array of 13 x 8 bumps from (27.74, 27.74) um. It now fits as
many bumps at 43.2 um as the die holds with every 25 um pad at least 8 um inside the edge, and puts every bump
centre midway between a VSS strap and the next VDD strap, which it reads from the M9 and M8 straps.
``make bump-sources`` writes the sources into ``signoff/kinvara_lzc.toml``, where they had been copied by hand.

.. list-table::
   :header-rows: 1

   * - lane abstract
     - lane (um)
     - die (um)
     - bumps
     - first and last bump (um)
   * - release 1.0 lane (swap-7f7dd1b)
     - 149.376 x 153.6
     - 546.576 x 336.768
     - 12 x 7, 13 crossings each
     - (33.14, 38.54), (508.34, 297.74)
   * - 1.0 views scaled to 178.656 x 182.4 um
     - 178.656 x 182.4
     - 605.136 x 394.368
     - 14 x 9
     - (22.34, 22.34), (583.94, 367.94)
   * - 1.0 views scaled to the 2.0 lane's first floorplan
     - 169.44 x 182.4
     - 586.704 x 394.368
     - 13 x 9
     - (33.14, 22.34), (551.54, 367.94)
   * - 1.0 views scaled to the 2.0 lane's freeze outline (1b81833), bumps nearest the
       lanes
     - 167.568 x 182.4
     - 582.96 x 394.368
     - 13 x 9
     - (43.94, 22.34), (562.34, 367.94)

The first three arrays were centred on the die, before ``make bumps`` took the columns nearest the lanes (IR drop at
the top, below). The scaled abstracts keep the 1.0 lane's pins on the inner edge, moved up by half the growth in
height, its supply straps at the same heights in every band, and its obstructions over the new outline. Their timing
is the 1.0 lane's Liberty, so they serve to size the die and to time the top's own wires, and say nothing of the new
lane's pins.

Placement on the scaled abstracts
---------------------------------

The scaled abstracts were placed through ``make place-top`` before the new lane had views of its own. The top's
placement now reports the worst path of each group into and out of the lanes and banks (``place.paths.rpt``), with the
bank protocol's lane pins as groups of their own.

.. list-table::
   :header-rows: 1

   * - lane abstract
     - 178.656 x 182.4 um
     - 169.44 x 182.4 um
     - 167.568 x 182.4 um (freeze)
   * - die (um)
     - 605.136 x 394.368
     - 586.704 x 394.368
     - 582.96 x 394.368
   * - global placement WNS, TNS (ns)
     - -0.426, -0.426
     - -0.403, -0.403
     - -0.403, -0.403
   * - placement WNS, TNS (ns)
     - +0.022, 0.0
     - +0.029, 0.0
     - +0.019, 0.0
   * - cells placed
     - 23,239
     - 23,277
     - 23,237
   * - to lanes (worst)
     - +129.6 ps, ``rst_n`` to ``u_lane2``
     - +28.6 ps, ``rst_n`` to ``u_lane3``
     - +18.8 ps, ``rst_n`` to ``u_lane2``
   * - from lanes
     - +80.3 ps, ``u_lane2`` to ``scan_out[12]``
     - +84.4 ps
     - +84.5 ps
   * - lane requests (``bk_*req``)
     - +654.8 ps
     - +631.5 ps
     - +654.3 ps
   * - lane responses (``bk_*rsp``, ``bk_own``)
     - +686.2 ps
     - +684.2 ps
     - +684.7 ps
   * - to banks
     - +455.3 ps
     - +469.7 ps
     - +469.1 ps
   * - from banks
     - +636.0 ps
     - +596.1 ps
     - +608.5 ps

The bank protocol's paths keep more than half the period in all three, so the bank latency stays at 6 cycles for every
lane and bank, with its two spare stages unused. The worst paths at the top are the lanes' scan outputs to the south
edge and ``rst_n`` to the lanes, whose input budget of 530 ps leaves the gate and the wire to the far lane about
520 ps (the 169.44 um top):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
                         530.0  530.0 v input external delay
        1   21.6   53.9   55.7  585.7 v rst_n (in)
        6   25.3  161.7   85.1  756.8 ^ place9988/Y (BUFx2_ASAP7_75t_L)
        1   16.5  182.3  132.4  889.2 v _31294_/Y (NOR2x1_ASAP7_75t_L)
                   46.0    6.4 1024.9 v u_lane3/rst_n (lzc_lane)
                        -220.7  920.3   macro clock tree delay
                         133.2 1053.5   library setup time
                                 28.6   slack (MET)

``top_place.png`` was the top placed with the freeze outline's abstract (flow of 8884549) until the placement below replaced it. ``signoff run --early`` on
each placed top, with ``-D lane_views`` naming its abstract, gave PARTIAL with lock, placement (taps), exceptions,
constrained (19 items) and sdc (20 items) passing on 26,662 timed endpoints, so no endpoint is unconstrained and no
constraint matches nothing. A run that named a folder without the lane's Liberty passed too, but left the lanes'
paths unjudged (``there is no Liberty yet for lzc_lane``), so the folder must be checked. The placement check
(``flow/check/placed.tcl``) passes every item on the 169.44 um and the freeze outline's tops: utilization 66.2% and
66.1%, keep-outs, pin sides and layers, orientations, banks facing the spine, the lane columns and their channel,
routing layers and the four chains of 1,297 or 1,298 flip-flops.

IR drop at the top
------------------

``make ir-top`` on the top placed with the 169.44 um abstract, with each lane drawing an estimated 62.0 mW (the 1.0
lane's 51.0 mW on its workload, scaled by the cell area from 8,558 to 10,400 um2), the banks their Liberty power plus
6 mW each and the top's cells at an activity of 0.05, drew 323.6 mW. The worst node on both rails is a lane's supply
node, where sign-off draws the lane's whole current at the centre line of its pins. With the array centred on the die,
the nearest bump columns stood 18.4 um from the west lanes' centre line and 16.3 um from the east lanes'.
``make bumps`` now takes, among the placements that hold the most bumps, the one whose columns stand nearest those
lines (14.0 and 5.5 um), and the drop fell on both rails:

.. list-table::
   :header-rows: 1

   * - bump array on the 586.704 x 394.368 um die
     - VDD
     - VSS
   * - 13 x 9, centred, first bump (33.14, 22.34) um
     - 8.34 mV, 1.19%
     - 9.02 mV, 1.29%
   * - 13 x 9, columns nearest the lanes, first bump (22.34, 22.34) um
     - 7.49 mV, 1.07%
     - 8.84 mV, 1.26%

On the 582.96 um die of the freeze outline, whose columns stand 6.6 um from the west lanes' line and 13.3 um from
the east lanes', the analysis of the placed top reads 7.97 mV (1.14%) on VDD and 10.10 mV (1.44%) on VSS, worst at
the east lanes. On the 605.136 um die of the wider abstract, whose centred array stood 9.4 um from the west lanes' line, the same
analysis read 0.93% and 1.08%. Each figure is the top's share, against 2%. The lane's own share is measured in the
lane's run, against 1%.

Placement on the placed lane's views
------------------------------------

The lane's tree stage did not finish, so the top was placed on views written from the placed lane of the frozen RTL
with the review's fixes (RTL 1b81833, lane flow 9a1f9b7, setup -13 ps at SS), by ``make views-lane-place``, one
corner a session. The top's netlist is that of ec14c13 (20,451 cells, setup +176 ps after synthesis), placed in the
build of main line commit f1c65ce by ``make place-top LANE_VIEW_DIR=build/lzc_lane/place_views`` on 4 threads.

.. code-block:: text

   die: 582.960 x 394.368 um for lanes of 167.568 x 182.400 um, channel 9.600 um

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - cells
     - utilization
     - SLVT
   * - floorplan
     - +176
     - 0.0
     - 20,451
     - 65.9%
     - 27.8%
   * - global placement
     - -404
     - -0.40
     - 22,701
     - 66.0%
     - 17.1%
   * - placement
     - +36
     - 0.0
     - 23,384
     - 66.1%
     - 16.7%

The worst path of each group after placement:

.. code-block:: text

   paths to lanes: worst 193.0 ps, 0 failing endpoints, TNS 0.0 ps
   paths from lanes: worst 1325.4 ps, 0 failing endpoints, TNS 0.0 ps
   paths lane requests: worst 1325.4 ps, 0 failing endpoints, TNS 0.0 ps
   paths lane responses: worst 784.8 ps, 0 failing endpoints, TNS 0.0 ps
   paths to banks: worst 432.3 ps, 0 failing endpoints, TNS 0.0 ps
   paths from banks: worst 624.9 ps, 0 failing endpoints, TNS 0.0 ps

The views of a placed lane have no clock tree, and their clock-to-output arcs read -213 ps (``u_lane3/bk_ireq_addr[8]``
leaves at -213.4 ps), so the paths from the lanes are read early by about the lane's insertion delay. Even with
300 ps added, the worst of them keeps about 1,000 ps of slack. The worst path into a lane runs from ``rst_n`` to
``u_lane2`` and arrives with a slew of 406 ps behind a BUFx2, which the top's ECO rounds of release 1.0 also had to
mend at the lanes' inputs. The bank protocol's paths keep more than half the period, so the bank latency stays at
6 cycles for every lane and bank. The picture ``top_place.png`` is now of the later run of 9a2d030 (``status_mend.rst``).

Not run or open
---------------

* The release 2.0 lane's early views, from its tree stage, do not exist, because that stage did not finish. The
  placements on the scaled abstracts rest on the 1.0 lane's Liberty and are estimates, and the last placement rests
  on views of the placed lane with an ideal clock.
* The top's IR drop rests on an estimated lane power and a placed top, and sign-off's own ir check has not run.
* Clock tree, routing and hold at the top are not run.
