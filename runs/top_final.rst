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

Repeaters on split wires
------------------------

``make final-top`` with the ECO of d78edec ran from the same routed database in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - step
     - ``eco``
     - ``eco2``
   * - nets split for slow loads
     - 95 nets, 123 buffers
     - 17 nets, 20 buffers
   * - repeaters on split buffers more than 100 um from their driver
     - 88
     - 10
   * - hold repair
     - 54 endpoints, 99 buffers
     - 21 endpoints, 23 buffers
   * - routing of the changes
     - 403 cells changed, 5,317 nets ripped up; clean after 9 passes
     - clean after 7 passes, 20 minutes

The swap stage listed no pin over its slew or capacitance limit and swapped nothing. The final stage gives setup
+0.028 ns and hold +0.004 ns, with 27,510 cells.

Its full sign-off run (``signoff run signoff/kinvara_lzc.toml -j 12 --record``, at c64259a with the pending rows
of that commit, 56 minutes) finds no pin over the slew limit, and 25 checks pass:

.. code-block:: text

   SIGNOFF FAIL kinvara_lzc (not signed off): 25 passed; failed: clocks, electrical; open: mutants, goals

Electrical failed only because the row of the four slew pins still stood over it, and that row is removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func
     - +0.029 ns at SS (``s_axis_tvalid`` to ``cfg_dict_data[185]``), +0.162 ns at TT, +0.218 ns at FF
   * - hold, both modes
     - +0.020 ns at SS, +0.014 ns at TT, +0.005 ns at FF
   * - slew, capacitance
     - none over; worst slew 0.271 ns at TT
   * - clock slew at TT
     - 45.9 ps against 60
   * - port skew
     - 59.1 ps at SS against 58.8 (missed), 50.6 at TT, 45.8 at FF
   * - IR drop
     - 1.15% on VDD and 1.10% on VSS
   * - routing, DRC, LVS, gate simulation
     - pass
   * - power
     - 260.5 mW

Its figures replace the first run's in ``runs/signoff.csv``. The port skew miss:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 674 s
           fail port_skew/func/SS/clk: 0.059131 ns (at most 0.0588),
           u_xbar.g_bank[0].u_index_arbiter.request_addr[36]$_DFF_P_/CLK at 0.5064, mean 0.5655; 1 of 612 port registers over

The same register was the worst in the first run, 57.6 ps early. The flow's list of port registers holds 605
registers against sign-off's 612, and this one is not in it, so the ECO neither measured nor moved it. The ECO
advances only late registers, and this one is early.

Flat timing and the other checks
--------------------------------

``make own-checks`` ran on the first top of this record (flow 39bc854). The M6 bands, outline, channels and SLVT
share pass, scan shifts through all 20 chains of the assembled netlist, the four-state reset and the bank latency
pass on the final netlists, and every random-start run passes. ``make check-ir`` adds the two levels' drops per rail
to 1.83% on VDD (lane 0.68%, top 1.15%) and 1.86% on VSS (0.76% and 1.10%), against 3%. Flat timing across both levels passes in shift mode
and at FF, but misses setup at SS in functional mode by 5.3 ps on one path, from ``rst_n`` to
``u_lane1/reset_n$_DFF_P_/D``, the lane's first reset register, which the lane's timing view passes. The own
checks have not been run on the top of d78edec.
