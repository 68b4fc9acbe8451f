Top routed on the signed-off lane
=================================

The top of flow ce19e85 (the specification's die, the scan reorder by clock branch and the bank clock lead, on the
views of the lane that passed sign-off with flow 7f7dd1b) was routed in detail with 8 threads, from the global-route
stage described in the record "Top hold cells", section Rebuild on the signed-off lane.

Detailed routing
----------------

The route was clean after 26 passes and 4 hours 33 minutes on 8 threads. The markers that the router printed at
the end of each pass, some passes printing twice:

.. code-block:: text

   12675 5773 5478 1796 1074 815 741 689 502 374 321 227 128 115 99 68 68 68 36 36 35 35 12 12 10 10 10 2 2 2 2 2 0

The first eight passes took 5 to 8 minutes each on 8 threads. From the ninth on, every marker lay in one 25 um bin
between the dictionary banks (x 275 to 300 um, y 150 to 175 um), and each pass took 11 to 15 minutes with about one
thread busy. The earlier top (1f193bc) ended its detailed route in the same channel.

ECO
---

The ECO (flow of 3df4f39, 8 threads) read the route's extraction and the constraints after it:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before the ECO (SS and FF in one session)
     - setup +0.008 ns, hold -0.026 ns (TNS -0.147 ns)
   * - port registers, SLVT swaps of 18 clock buffers above the late ones
     - +73.4 to +38.3 ps of their mean (605 registers)
   * - split of nets with loads within 12% of the slew limit
     - 104 nets, 110 buffers
   * - ``repair_design``
     - 6 slew misses, 8 buffers
   * - setup repair
     - 5 cells resized (4 to another threshold)
   * - hold repair
     - 43 endpoints, 125 buffers
   * - routing of the changes
     - 331 cells changed, 2,382 cells beside them, 4,270 nets ripped up

The first detailed route stopped on DRT-1231 at ``u_merger.slot_data[108]$_DFFE_PP_/SI`` after two passes (20,386
and 1,833 markers). The second, with the nets of that cell and its neighbours ripped up as well, went 21,592, 2,979,
2,238, 1,389, 1,256, 1,216, 1,208, 1,198 and 1,194 over nine passes in about 45 minutes (67 minutes of
routing in all), and was stopped there, since it was not converging and no time was left for the stages after it.
The router writes its markers only at the end, so where they lay was not seen. The ECO of 1f193bc had fallen from 37,931 to 16 markers in five passes.

Partial sign-off before the ECO
-------------------------------

The routed database was written out by the final stage's script (the route read in place of the swap stage) and
judged by ``signoff run signoff/kinvara_lzc.toml --only power,ir,clocks,slack,electrical,corners,parasitics`` in a
folder of its own. The GDS was not written, so DRC, LVS and the other checks were not run.

.. code-block:: text

   FAIL  ir           2 of 3 items passed (drop/VDD 1.1894 %, drop/VSS 1.0956 %, at most 2;
                      nothing fails under the pending row kinvara_lzc:ir: remove the row)
   OPEN  slack        30 of 36 items passed; setup/func/SS +0.008367 ns, rst_n to
                      u_record_port.skid_data[139]$_SDFFE_PN0P_/D; hold/func/FF -0.026394 ns,
                      drsp_data[940]$_DFF_P_/QN to drsp_data[554]$_DFF_P_/SI, 26 of 13170 endpoints
   OPEN  clocks       port_skew/func/SS/clk 0.068102 ns (at most 0.0588), cfg_dict_data[168]$_DFFE_PP_/CLK,
                      72 of 612 port registers over; slew/func/TT 86.863 ps (at most 60), 3 of 5191 pins over
   OPEN  electrical   slew/func/SS: 12 pins over; worst place7222/A 0.3809 ns (at most 0.32)
   PASS  power        260.11 mW
   PASS  corners, parasitics

Setup passes in both modes at every corner for the first time at the top, and the flow's own figures (setup +0.008
ns, hold -0.026 ns) equal sign-off's. The drop is within the top's 2% on both rails with the grid of 9f2d29e and the
bump sources of the specification's die, so the pending row ``kinvara_lzc:ir`` is removed; with the lane's 0.76%
the sum per rail is under 3%. The port skew is the late branch described under Port registers, and the ECO's
swaps are meant for it. Hold and slew are what the ECO repairs.

Cause of the hot spot
---------------------

The box x 270 to 300 um, y 145 to 180 um of the global-route stage holds 3,920 cells, 1,053 of them BUFx2 hold
buffers. Followed from each buffer, the chains end at the write-data pins (``wd_in``) of the dictionary banks, about
five buffers to a pin, at the scan inputs of ``u_xbar.dict_write_data`` and ``cfg_dict_data`` and at the return
path's spine registers. They start at ``u_xbar.dict_write_data`` (212) and at gates of the write path (216).

The macros need about 50 ps of hold on every input. The tree stage's ``lead_macro_clocks`` should clock each bank
40 ps ahead of the registers that launch into it, but no nearby net of the register tree was early enough, so the
banks kept most of their lateness (tree stage, SS, placement estimates):

.. list-table::
   :header-rows: 1

   * - bank
     - target (ps)
     - before (ps)
     - after (ps)
   * - dictionary 0
     - 593.2
     - 659.8
     - 636.1
   * - index 0
     - 645.5
     - 686.9
     - 686.9
   * - dictionary 1
     - 607.5
     - 673.1
     - 619.4
   * - index 1
     - 643.1
     - 687.1
     - 676.4
   * - dictionary 2
     - 607.4
     - 684.1
     - 655.9
   * - index 2
     - 645.5
     - 662.8
     - 662.8
   * - dictionary 3
     - 607.4
     - 671.2
     - 613.3
   * - index 3
     - 641.7
     - 662.6
     - 662.6

A bank clocked by a chain of its own from the clock port, as the lanes are, can be set to its target by
construction. That is the fix for the next build; it is not in this top.

Port registers
--------------

On the global-route stage's tree, 72 of the 605 port registers (``cfg_dict_data[132]`` to ``[185]``, the record
port's skid register and ``record_valid``) sit 60 to 65 ps after the port registers' mean, behind one branch of the
free tree whose stage from ``clkbuf_5_5_0_clk_regs`` takes 77 ps. Sign-off allows 5% of the period (58.8 ps). The
ECO now swaps the clock buffers above such registers to SLVT, one tree level further up each round, until none is
more than 40 ps late (``flow/kinvara_lzc/port_clock.tcl``). On the global-route stage, three levels took the
latest from +64.8 to +42.0 ps; on the ECO database of 1f193bc, five levels took it from +91.7 to +52.3 ps. The
swapped buffers keep their wires.

Flow changes found on the ECO database of 1f193bc
-------------------------------------------------

The changes below were tried on a copy of the earlier top's ECO database (1f193bc with the ECO of c27839a), whose
partial sign-off is in the record "Top ECO".

* **Port budgets.** The flow read the constraints before the extracted parasitics, so its port delays counted from
  a mean arrival on unannotated wires. Read again after the parasitics, setup on that database is -0.105 ns
  (TNS -3.632 ns) against -0.076 ns before, and sign-off's was -0.107 ns. The ECO, swap and final stages now read
  the constraints again after the parasitics.
* **Nets lengthened by the ECO's reroute.** The net ``_04689_``, which drives ``_22441_/A`` (sign-off's worst slew
  of 0.82 ns), had 12 fF and 2.4 kohm after detailed routing and 47 fF and 6.9 kohm after the ECO, which rerouted
  it as the neighbour of a changed cell. The reroute now leaves the wires of cells swapped in place to another
  threshold, and a second ECO round (``eco2``) repairs slew and timing on the first round's extraction.
* **Swap stage.** A swap stage after the second round swaps the cells of paths within 5 ps of missing setup to SLVT
  and, where the cell keeps 25 ps of setup, those of paths within 3 ps of missing hold back to LVT, keeping every
  wire. On that database, with the constraints read again, it swapped 144 cells and took setup from -0.105 to
  -0.039 ns. The 23 endpoints left are the reset input's paths to the output port registers, whose cells are all
  SLVT already. It counted 141 pins over their slew or capacitance limit, against sign-off's 140 and 1.
* **Extraction.** The platform's cut resistances, set on the technology as sign-off's extraction sets them, gave a
  SPEF equal to the flow's own beyond its header, so the flow's extraction was left as it is.

Trials at global routing for the next build
-------------------------------------------

Both trials start from this top's placement (flow of ce19e85) in build folders of their own, with the tree and
global-route stages run on 4 threads. Neither was routed in detail. Hold cells are counted in each database by name
(``hold*`` and ``grt_hold_*``).

.. list-table::
   :header-rows: 1

   * - global-route stage
     - this top
     - banks on chains of their own (123aa71, 876e8a7)
     - port registers advanced in the tree stage (not kept)
   * - setup WNS (ns)
     - -0.005 (TNS -0.039)
     - +0.010
     - +0.009
   * - hold WNS (ns)
     - +0.003
     - -0.000
     - -0.010
   * - hold cells
     - 3,728 and 226 of padding
     - 2,953
     - 4,175
   * - cells
     - 28,170
     - 27,143
     - 28,406
   * - cells in the hot spot box (hold cells among them)
     - 4,038 (1,071)
     - 3,508 (538)
     -

**Banks on chains of their own.** The tree stage keeps the banks off the register tree, feeds each from a chain of
BUFx24 buffers that starts on the deepest clock net it shares with the registers that launch into it, and delays it
to lead them by at least 40 ps (``feed_banks``). On placement estimates the leads are 35.4 to 54.1 ps against -38.2
to 43.9 before, and 29.5 to 58.0 ps on global routes. The banks' read paths keep their setup (worst 573.0 ps at
global routing, 499.8 before). Hold repair met its margin with no padding, and the hold cells in front of bank
inputs fell from 748 to 248. The free registers' mean arrival rose by 5 ps. It is merged for the next build, which
must start again from the tree stage. ``make grt-top`` on the merge commit 59ffe30, in the main build folder with the
same 4 threads, gave the same figures: setup +0.010 ns, hold -0.000 ns, 2,953 hold cells and 27,143 cells.

**Port registers advanced in the tree stage.** The same SLVT swaps as the ECO's, made at the end of the tree stage
with a 30 ps limit, took the port registers from +65.3 to +26.7 ps of their mean, but the fourth round swapped a
buffer shared with early port registers (-60.0 ps), and global routing ended with 4,175 hold cells. The swaps were
tried first inside the global-route stage, where they left the estimator inconsistent for its incremental routing
(EST-0104). The proc now leaves a buffer that also clocks early port registers, and the advance stays in the ECO.
