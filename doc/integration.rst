Integration
===========

Kinvara-LZC is handed to chip integration as the routed top ``kinvara_lzc``, a die of 567.312 x 355.968 um that holds
four placed copies of the lane partition ``lzc_lane`` and eight bank SRAMs. It is fed from a micro-bump array and
assembled on a silicon interposer. You receive the top's layout with the lanes merged in, the netlists, parasitics
and constraints of both levels, the lane's abstract and timing views, and flat timing of both levels together.

.. note::

   The design is not signed off. The lane passes sign-off on the flow of commit 7f7dd1b, but the lane figures below
   come from the earlier lane of commit a6e43a1 where they name it. A top on the signed-off lane's views (flow of
   commit ce19e85) is routed but has no final database yet. Every figure of a routed top below therefore comes from
   the first routed top (commit bb93246, with the lane of the first pass) or from the clock-tree stage of a rebuild,
   and each figure says which.

Hand-off views
--------------

``make views`` builds every view into ``build/views`` and fails when any of them cannot be built. It starts from
the final databases of both levels, so from a clean checkout it runs the whole flow first. Large files are links to
the files that the flow wrote, so copy the folder with ``cp -rL``. ``build/views/manifest.csv`` lists every file with
its size and SHA-256 digest. ``make signoff`` builds the views after the sign-off runs and the project's checks.

.. list-table::
   :header-rows: 1

   * - file in ``build/views``
     - contents
   * - ``kinvara_lzc/kinvara_lzc.gds``
     - the top's layout with the four lanes merged in
   * - ``kinvara_lzc/kinvara_lzc.v``, ``.pg.v``
     - the top's final netlist without and with supply pins, in which the lanes are instances of ``lzc_lane``
   * - ``kinvara_lzc/kinvara_lzc.def``
     - the top's routed DEF
   * - ``kinvara_lzc/kinvara_lzc.SS.spef`` (and ``TT``, ``FF``)
     - the top's extracted parasitics, one file a corner
   * - ``kinvara_lzc/kinvara_lzc.func.sdc``, ``.shift.sdc``
     - the top's constraints by mode
   * - ``lzc_lane/lzc_lane.lef``
     - the lane's abstract, with the upper third of every M6 band open
   * - ``lzc_lane/lzc_lane_slow.lib`` (and ``typical``, ``fast``)
     - the lane's timing views at SS, TT and FF
   * - ``lzc_lane/lzc_lane.gds``, ``.def``, ``.v``, ``.pg.v``, ``.SS.spef`` (and ``TT``, ``FF``)
     - the lane's layout, routed DEF, netlists and parasitics, for flat timing and for LVS of the merged top
   * - ``lzc_lane/lzc_lane.func.sdc``, ``.shift.sdc``
     - the lane's constraints by mode
   * - ``lzc_lane/lzc_lane.budgets.csv``
     - the lane's port budgets in both modes, one row a port group
   * - ``lzc_lane/lzc_lane.clock.csv``
     - the lane's clock insertion and clock-to-output at each corner
   * - ``*/*.pins.csv``, ``*/*.scan.csv``
     - the pins of each level by edge and layer, and its scan chains
   * - ``timing/``
     - flat timing of both levels in both modes at SS and FF, with the worst paths into and out of each lane

The constraints in ``build/views`` are those of ``flow/constraints``, read on each level's final netlist with its SS
parasitics and the built tree. The project's SDC sources a script of the sign-off tools that places each port delay
against the register nearest the mean clock arrival. The written SDC names that register as the ``-reference_pin`` of
every port delay, so you can read it without the sign-off tools. Times are in ps and loads in fF. Read back in OpenSTA
on the lane's final netlist and SS parasitics (lane of commit a6e43a1, views of commit 60890e5), the lane's ``func`` SDC
passes the constraint check and gives setup +16.4 ps and hold +28.9 ps.

The ``shift`` SDC holds ``scan_en`` at 1. Time shift mode with that case analysis removed, as the project's flat
timing does, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 and leaves the
registers behind the gates untimed (6,311 endpoints of the lane).

``flow/lzc_lane/views.tcl`` writes the lane's timing views in three sessions, each with only its own corner's
libraries and parasitics loaded. A session with every corner loaded would give the fast view the slow
clock-to-output and hide hold misses at the top. The views read ``flow/constraints/lzc_lane.view.sdc``, which is the
functional SDC without any port driver, the clock port's included, because ``write_timing_model`` would add the
driver's delay to every arc. The scripts of commit 60890e5 write the views of the trimmed lane (commit a6e43a1) byte
for byte as the flow wrote them at commit a6e43a1.

Placing the lane
----------------

Every signal pin of the lane lies on its east edge on M4, at a pitch of 0.192 um, with the record ports and the
clock at mid-height and the bank data above and below them. The lanes of the east column (``u_lane2`` and
``u_lane3``) are mirrored (MY), so that every lane's pins face the central column. ``u_lane0`` is placed north-west,
``u_lane1`` south-west, ``u_lane2`` north-east and ``u_lane3`` south-east.

.. include:: tables/lzc_lane.pins.rst

The lane routes M1 to M6. Its M6 is divided into bands of 9.6 um from its origin, whose upper 3.2 um carry no lane
wire, pin or strap, and the abstract leaves them open, so that you can route M6 across the lane there. Place the
lanes of a column a whole number of bands apart, so that your M6 tracks meet the same bands in both.
``make check-bands`` confirms on the routed lane that none of its 1,564 M6 signal shapes lies in a band (commit
a6e43a1).

Top pins
--------

The record input enters on the west edge and the compressed output leaves on the east edge, both on M4 at the
channel between the lanes. The clock, reset, scan and status pins are on the south edge on M5, with ``clk`` below
the spine. The table comes from the database of the top's clock tree, since its pins are placed at the floorplan and
do not move later.

.. include:: tables/kinvara_lzc.pins.rst

What the ports carry is specified in :doc:`interface`.

Clock
-----

``clk`` is the only clock: 850 MHz (1.176 ns) in mode ``func`` and 100 MHz (10 ns) in mode ``shift``. It enters at
the ``clk`` pin on the south edge. The top's tree is a trunk up the spine, which feeds each lane's ``clk`` pin early
by the lane's own insertion delay, so that the top's registers on lane paths are clocked within 5% of the period
(59 ps) of the lanes' registers.

Each lane builds its own tree from its ``clk`` pin, to 300 ps at SS from the pin to its registers with the BUFx4
driver of the port budget. The timing views carry that delay as the clock pin's tree-path arcs. The routed lane of
commit a6e43a1 measured 317 ps at SS, with 57 ps between its registers. The views give these ranges, with the
derates and without a driver on the clock pin:

.. include:: tables/lzc_lane.clock.rst

The clock reaches each lane through the top's tree as follows, at SS on estimated wires in the top's clock-tree stage
of the rebuild on the lane of commit a6e43a1 (flow of commit 115fe0b). The lane's registers are counted from the
top's ``clk`` pin with the lane's insertion delay and its 5% derate. That stage put the top's own free registers at
527.9 to 657.9 ps (mean 610.8 ps).

.. list-table::
   :header-rows: 1

   * - lane
     - lane registers after ``clk`` (ps)
   * - ``u_lane0``
     - 615.9
   * - ``u_lane1``
     - 596.0
   * - ``u_lane2``
     - 613.4
   * - ``u_lane3``
     - 617.0

On the routed top these arrivals are not yet measured. ``make clock-figures`` gives them, at every corner, once the
top is routed. On the first routed top (commit bb93246) the lanes' registers were 52 to 134 ps ahead of the top's
boundary registers at SS, against the 59 ps allowed.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Hold it low for at least 16 cycles, which covers the reset
distribution, the bank pipeline and every handshake. While it is low and for 4 cycles after it rises,
``s_axis_tready`` and ``m_axis_tvalid`` are low. The SRAM contents survive a reset, so the dictionary, the index and
the tables stay loaded, but their loaded flags are cleared and must be set again by configuration packets.

The top registers ``rst_n`` twice and gives each lane a registered copy, which the lane registers once more. Each stage
loads its input ANDed with ``rst_n``, and each lane's ``rst_n`` pin takes its copy ANDed with ``rst_n`` again, so every
stage is low from the first edge at which ``rst_n`` is low, whatever its state at power-up. After ``rst_n`` rises, the
top's registers leave reset at the third rising edge of ``clk`` and the lanes' registers at the fourth. The lane's
``rst_n`` pin is therefore driven through a gate from the top's port, and that path is timed against the lane's input
budget. On the synthesized top without wires it arrives at 593.5 ps against 823 ps (commit 795f8b1).

Scan
----

Every flip-flop is an ``SDFH`` scan flop with a synchronous reset, so the chains need no lockup latch and no reset
is cleared asynchronously. In mode ``shift``, hold ``scan_en`` at 1 and clock at 10 ns. Every SRAM's enables are then
held low and every clock gate is open. The top has 20 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3
hold the top's own flops, and chain 4i + 4 + k is chain k of ``u_lane<i>``, so no chain crosses a level.

The flops of each level are stitched after placement, in order of their place. The level is cut into one band per
chain along the edge with the scan pins, with equal counts, and each band is snaked in strips of about 5.4 um, so that
a chain starts and ends at that edge. ``SDFH`` has only an inverted output, so a chain of odd length gives its data at
``scan_out`` inverted. The tables are traced from the netlists by ``tests/scan/chains.py``, through the ``SI`` pins,
buffers and inverters, which fails when a flop lies on no chain or on two.

The lane's four chains, from its final netlist (commit a6e43a1):

.. include:: tables/lzc_lane.scan.rst

The top's 20 chains, from the lane's final netlist and the top's netlist after its clock tree (the rebuild on the lane
of commit a6e43a1). The top's final netlist has not been built yet. Its chains cannot change after placement, since
the later stages add no flop.

.. include:: tables/kinvara_lzc.scan.rst

``make scan`` shifts a pattern through every chain of the final netlists in Icarus and compares ``scan_out`` with the
bit driven one chain length earlier.

Supply and bumps
----------------

The top has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9 straps, 1.6 um wide and 2.7 um apart with
the nets alternating, so that each net repeats every 5.4 um, on a mesh with M8 below. A micro-bump array over the die
feeds it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pitch
     - 43.2 um in x and in y
   * - array
     - 13 columns by 8 rows, 104 bumps
   * - first and last bump centre
     - (27.74, 27.74) um and (546.14, 330.14) um from the die's lower left corner
   * - supply
     - ``VDD`` where column plus row is even, ``VSS`` elsewhere, 52 bumps each
   * - pad
     - 25 um, covering 13 crossings of its own net's M9 and M8 straps (676 for each net)

Each lane's supply pins are 17 ``VDD`` and 17 ``VSS`` straps on M6, one pair in the lower 6.4 um of every 9.6 um band.
The top joins them through M7 to its mesh.

Static IR drop is limited to 3% of the supply on each rail, shared as 1% inside a lane and 2% at the top, because
the two drops add. Sign-off computes each level's drop at the power of the workload run, with 2 mW for each lane SRAM
and 6 mW for each bank, and feeds the top only at the bump crossings (``[power]`` of ``signoff/kinvara_lzc.toml``,
written by ``make bumps``).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``lzc_lane``
     - 1%
     - 0.88%
     - 0.82%
     - trimmed lane, commit a6e43a1
   * - ``kinvara_lzc``, the lane's drop included
     - 3%
     - 5.61%
     - 5.18%
     - first routed top, commit bb93246, with the lane of the first pass
   * - ``kinvara_lzc`` on the lane of commit a6e43a1
     - 3%
     - not yet measured
     - not yet measured
     - routed top of this flow

Port budgets
------------

Every lane port is registered beside its pin. The lane's budgets give the top 70% of the period (823 ps) on each side
of every port in mode ``func`` and 4 ns in mode ``shift``, counted from the mean clock arrival at the lane's
registers, with a BUFx4 driver on each input and 10 fF on each output. ``make views`` writes this table from the lane's
constraints and fails when a port disagrees with ``signoff/lzc_lane.toml``:

.. include:: tables/lzc_lane.budgets.rst

The top's own ports have these delays outside, against its mean clock arrival:

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``s_axis_*``, in and out
     - 530
     - 4,000
   * - ``m_axis_*``, in and out
     - 470
     - 4,000
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 530
     - 4,000
   * - ``scan_out``, ``st_idle``, ``st_error``
     - 470
     - 4,000

Whether the top meets the lane's budgets is judged by flat timing of both levels on their extracted wires
(``make flat-timing``, and ``build/views/timing`` from ``make views``). Each session loads one corner, and the sessions
cover both modes at SS and FF, setup at SS and hold at both. Each report gives the worst paths of the design and the
worst path into and out of every lane. Flat timing has not yet been measured on the current top. The first routed
top (commit bb93246, lanes of commit f88917e, flat timing of commit 88f63a1) missed the budgets as follows.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS (ps)
     - FF (ps)
   * - ``func``
     - setup
     - -88.8 on 306 endpoints
     -
   * - ``func``
     - hold
     - -33.5
     - -59.2 on 328 endpoints
   * - ``shift``
     - hold
     - -172.7
     - -104.5

The worst of these paths run from the lanes' outputs into the merger, whose registers the top's tree clocked late.
The current top balances its boundary registers to the lanes' arrival, as described under Clock.

Checks of each view
-------------------

.. list-table::
   :header-rows: 1

   * - view
     - sign-off checks
     - project checks
   * - GDS of each level
     - drc, lvs (the lane's layout merged in at the top), levels (the lane's own run must have passed on this GDS)
     - ``make check-bands`` (M6 bands), ``make check-shape`` (outline and channels)
   * - lane LEF
     - macros (LEF, Liberty and model agree on pins, and the LEF is the one the top was built with), lvs at the top
     - ``make check-bands`` on the database that the LEF is written from
   * - lane Liberty
     - corners (each corner is what it claims), slack and clocks at the top
     - the clock table of ``make views``, which fails unless every delay falls from SS to TT to FF
   * - final netlists
     - equiv, rtl, structure, gatesim
     - ``make scan`` (shift through every chain), ``make fourstate-netlist`` (no unknown control output after reset)
   * - SPEF
     - parasitics (every loaded net annotated), slack, electrical
     - ``make flat-timing`` (every loaded driver annotated, both levels), ``make clock-figures``
   * - SDC
     - sdc (periods, uncertainty, derates, budgets, drivers and loads), constrained, exceptions
     - the budget table of ``make views``, checked against ``signoff/lzc_lane.toml``
   * - supply
     - grid, ir
     - ``make check-ir`` (both levels and their sum per rail)

``make test-views-bad`` shows that the budget and clock tables fail on spoiled input: a port delay below its budget,
a port without a delay, a weaker input driver, and the slow view given as the fast one.

Open items
----------

The following items are open. The misses of the routed levels stand with their figures in ``signoff/pending``.

- The top has not been routed on the lane after its ECO, so its GDS, netlist, parasitics and SDC in ``build/views``,
  its flat timing, its clock arrivals at the lanes and its IR drop are not yet measured.
- The first routed top (commit bb93246) missed setup by 89 ps and hold by 60 ps, had 455 pins over the slew limit,
  had port registers up to 93 ps from their mean against 59, and dropped 5.6% against its 2% share.
- One register clock pin of the lane is at 65.2 ps of slew at TT against 60 (commit a6e43a1).
- The fixed reset distribution (commit 795f8b1) has passed gate simulation of the synthesized top only.
- The sustained workload gives 1.525 record bytes per cycle against 3.0.
- The top has no abstract or timing view of its own. ``make views`` hands it off only as a layout with netlists,
  parasitics and constraints.
