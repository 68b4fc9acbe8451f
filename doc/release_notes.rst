Release notes, 1.0
==================

Kinvara-LZC 1.0 is the routed top ``kinvara_lzc`` with four placed copies of the lane partition ``lzc_lane`` and
eight bank SRAMs, at 850 MHz in ASAP7. It is released from commit 1abd8f0, and it is **not signed off**: the lane
passes sign-off, but the top keeps two open items, the sustained throughput and the mutant score, which no layout
work can close.

Sign-off of the release
-----------------------

``make signoff`` ran from a clean clone of 1abd8f0, with the build folder of the main checkout carried over, so that
only the stages whose inputs had changed were run again and every layout is the one that the flow had built. The
lane's part of that command (``signoff run signoff/lzc_lane.toml``) was taken from ``make signoff`` at ba5c738, one
merge earlier, whose lane inputs are the same, and was not run twice. Each ``signoff run`` used ``--record``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``lzc_lane``
     - ``SIGNOFF PASS``, 28 checks passed
     - ``make signoff`` at ba5c738, 46 minutes
   * - ``kinvara_lzc``
     - ``SIGNOFF FAIL``, 26 checks passed; failed: clocks, on a stale pending row; open: goals, mutants
     - ``make signoff`` at 1abd8f0, 81 minutes

The top's clocks check failed only because the row ``kinvara_lzc:clocks`` still stood in ``signoff/pending`` of
1abd8f0 with nothing failing under it: every port register lies within 39.9 ps of the mean at SS against 58.8. The
row is removed after the release. The top's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, TT, FF (ns)
     - +0.015, +0.129, +0.174
     - +0.029, +0.143, +0.199
   * - hold at SS, TT, FF (ns)
     - +0.025, +0.014, +0.006
     - +0.028, +0.020, +0.004
   * - setup in shift mode at SS (ns)
     - +5.694
     - +5.339
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, VDD and VSS
     - 0.68%, 0.76%
     - 1.15%, 1.10%
   * - port skew at SS, clock slew at TT
     - 16.0 ps, 37.8 ps
     - 39.9 ps, 45.9 ps
   * - cells placed, macros
     - 73,306, 7
     - 27,578, 8 and four lanes
   * - power
     - 45.5 mW
     - 260.5 mW

The project's own checks ran in the same ``make signoff`` (``make own-checks``):

- flat timing across both levels, both modes at SS and FF: pass (setup +6.4 ps at SS, hold +4.1 ps at FF);
- IR drop of both levels summed per rail: 1.83% on VDD and 1.86% on VSS against 3%;
- M6 bands of the lane, outline, channels and SLVT share: pass;
- scan shift through all 20 chains of the assembled netlist, and four-state reset on the RTL and the final
  netlists: pass;
- bank latency on the RTL and the final netlists: 6 cycles for all 32 lane and bank pairs;
- 58 random-start runs and the clock figures at SS, TT and FF: pass.

They ran in a second clone of 1abd8f0 on a copy of the same build folder, beside the top's DRC, with ``make
check-ir`` and flat timing in the first. ``make signoff`` stopped at the top's verdict, so ``make views`` did not
write its manifest in that run.

What is delivered
-----------------

``make views`` builds the hand-off views under ``build/views`` from the final databases, and ``make signoff`` builds
them after the sign-off runs. Nothing of them is committed. :doc:`integration` tells you how to use them.

.. list-table::
   :header-rows: 1

   * - view
     - built by
   * - the top's GDS with the four lanes and the eight banks merged in, its DEF and its final netlists with and
       without supply pins
     - ``make final-top``, linked by ``make views-top``
   * - the lane's abstract (LEF) and its Liberty timing views at SS, TT and FF, each written in a session of its own
       corner from an SDC without port drivers
     - ``make views-lane`` (``flow/lzc_lane/views.tcl``)
   * - SPEF of both levels at SS, TT and FF
     - ``make final-lane``, ``make final-top``, linked by ``make views``
   * - SDC of both levels in ``func`` and ``shift``, written out as the final netlists read them
     - ``make views``
   * - the lane's port budgets, as its SDC and sign-off configuration state them, and its clock arcs
     - ``make views-lane``
   * - pins by edge and layer, and the 20 scan chains of the assembled netlist
     - ``make views``
   * - flat timing of both levels with their extracted parasitics, in both modes at SS and FF
     - ``make views-flat`` (``make flat-timing-final`` judges it)
   * - the list of every view with its size and SHA-256 digest (``build/views/manifest.csv``)
     - ``make views``

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - required
     - cause
   * - sustained workload
     - 1.525 record bytes per cycle (``workload`` bench run, unchanged since e4edd38)
     - at least 3.0
     - the frozen engine's serial latency from a jump to the next position's first step; four attempts at a new
       engine reached 3.191 in simulation but missed setup at SS by 69 ps or more and the lane's outline by 18.7% or
       more (``runs/engine_rtl.rst``)
   * - mutants caught at the top
     - 24 of 30 (80%) in this run, with the same six survivors as since 84545f3
     - at least 26 (85%)
     - three survivors change nothing that an input can reach, two only make lane 2 faster, and one is caught by
       ``make bench``'s lane bound, which sign-off's bench cannot reach (``runs/mutants.rst``)

Both stand as rows of ``signoff/pending``. The lane's timing view holds each input's setup as one number, so the top
must keep the edges at the lanes' pins sharp, and its ECO does so for inputs with less than 150 ps of setup slack.
Flat timing across both levels (``make flat-timing-final``) checks the rest.
