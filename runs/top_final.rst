Top with banks on clock chains of their own
===========================================

The top was built again from the tree stage of 123aa71, which feeds each SRAM bank from a chain of its own (see the
record "Top routed on the signed-off lane", section Trials at global routing). ``make final-top`` ran in the main
build folder on the global-route stage of 59ffe30 (setup +0.010 ns, hold -0.000 ns, 2,953 hold cells), with the
ECO of 39bc854, on the views of the lane that passed sign-off with flow 7f7dd1b. Its full sign-off run at 58c4163
fails on electrical alone, beside the rows of ``signoff/pending``.

Detailed routing
----------------

The route was clean after 15 passes, in 59 minutes on 8 threads (peak 13.5 GB), against 26 passes and 4 hours 33
minutes for the top of ce19e85. The markers at the end of each pass:

.. code-block:: text

   13622 4268 3735 415 207 138 75 29 22 19 10 10 1 1 0

No pass ran on one thread, and the bin between the dictionary banks that held the last ten passes of ce19e85 was not
the last to clear. The route has 722,004 um of wire and 390,075 vias.

ECO rounds
----------

Both rounds read their stage's extraction, with the constraints read after it.

.. list-table::
   :header-rows: 1

   * - step
     - ``eco``
     - ``eco2``
   * - timing before the round (SS and FF)
     - setup +0.037 ns, hold -0.023 ns (TNS -0.115 ns)
     - setup +0.026 ns, hold +0.004 ns
   * - port registers against their mean
     - -47.8 to +78.9 ps, 72 over 40; after 20 SLVT swaps -33.6 to +43.9 ps, 50 over 40
     - -33.3 to +42.1 ps, 22 over 40; no swap
   * - register clock pins over 55 ps at SS, given a leaf buffer
     - 3 (``spine_data[36..38]`` of lane 2's index return, 80.5 to 83.4 ps), 2 buffers
     - 1 (``irsp_data[106]``, 59.9 ps), 1 buffer
   * - nets split for slow loads
     - 95 nets, 123 buffers
     - 18 nets, 18 buffers
   * - hold repair
     - 54 endpoints, 99 buffers
     - 29 endpoints, 28 buffers
   * - routing of the changes
     - 316 cells changed, 2,489 beside them, 4,724 nets ripped up; clean after 8 passes, 30 minutes
     - 60 cells changed, 599 beside them, 1,233 nets ripped up; clean after 9 passes, 24 minutes

The swap stage found no setup path within 5 ps and one hold path within 3 ps, swapped nothing, and listed 4 pins
over their slew limit. The final stage gives setup +0.024 ns and hold +0.002 ns on the swap stage's extraction. The
top has 27,418 cells, 3,080 of them hold buffers, and ``make final-top`` took 2 hours 34 minutes from the start of
the route to the GDS.

Sign-off
--------

``signoff run signoff/kinvara_lzc.toml -j 12 --record`` at 58c4163 took 64 minutes, DRC 56 of them:

.. code-block:: text

   SIGNOFF FAIL kinvara_lzc (not signed off): 22 passed; failed: gatesim, slack, clocks, levels, record;
   open: mutants, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Gatesim, slack, clocks, levels and record failed only because a pending row stood over them with nothing failing
under it, and those rows are removed. Every run of the bench passes on the final netlist from all four starts.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func
     - +0.025 ns at SS (``s_axis_tvalid`` to ``cfg_dict_data[185]``), +0.154 ns at TT, +0.214 ns at FF
   * - hold, both modes
     - +0.021 ns at SS, +0.012 ns at TT, +0.002 ns at FF (``s_axis_tdata[61]`` to ``cfg_dict_data[189]``)
   * - port skew
     - 57.6 ps at SS against 58.8 (``u_index_arbiter.request_addr[36]`` of bank 0), 49.7 at TT, 45.1 at FF; none over
   * - clock slew at TT
     - 45.6 ps worst against 60; none of 5,191 pins over
   * - slew, capacitance
     - 4 pins over 320 ps at SS, worst 0.406 ns at ``eco_split_1013893/A``; none over capacitance
   * - IR drop
     - 1.15% on VDD and 1.10% on VSS against 2%
   * - routing, DRC, LVS
     - 0 violations, 0 opens or shorts; deck clean (258 rules); LVS pass
   * - power
     - 260.5 mW on the workload at TT
   * - mutants
     - 24 of 30 (control 17 of 20), the same draw and survivors as 96279d7

The port registers, 68.1 ps from their mean before the ECO of the earlier top, now lie within 57.6 ps at SS, and the
three slow clock pins of that top are gone.

Slew misses
-----------

The four pins are the inputs of split buffers. Each sits beside the single load of a net whose driver, a placement
buffer, lies 150 to 250 um away. For example, ``place9733`` (BUFx6f at 227, 92 um) drives ``eco_split_1013893`` at
162, 260 um over 34.5 fF of wire. The first round had split these nets into groups whose buffers sat at the loads'
centre, far from the driver, so the whole wire stayed ahead of the buffer. The second round then saw the buffer's
input as a slow load and split its net again, into one buffer beside that load.

The ECO of d78edec puts a BUFx6f halfway along the input wire of every split buffer of the round that lies more than
100 um from its driver. On the final database 91 split buffers are that far out. The first round of that ECO placed
88 such repeaters, and it is being run again on the routed top of this record in a build folder of its own.
