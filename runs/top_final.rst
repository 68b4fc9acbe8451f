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

Port registers as sign-off counts them
--------------------------------------

Sign-off counts the registers at the scan data ports among the port registers in functional mode, where
``scan_en`` is held low. The flow's list left out ``scan_in*`` and ``scan_out*`` and held 605 of the 612, and the
register over the limit, ``u_xbar.g_bank[0].u_index_arbiter.request_addr[36]``, launches ``scan_out[2]`` as the last
register of its chain. Read on the final database of d78edec, the list of 76ae4b9 holds the same 612 registers as
sign-off, and that register is the only one more than 45 ps before their mean (56.0 ps in the flow's figures).

Flat timing of the 39bc854 top had missed setup by 5.3 ps on lane 1's reset input, at 70 ps of slack in the top's own
timing. The lane's timing view gives each input's setup as one number, written with a sharp edge at the pin. The top
drove the pin from a BUFx2 over 18 fF of wire, and the 94 ps edge made the lane's first hold buffer take 70 ps where
the view allows for 23:

.. code-block:: text

       1   18.0   93.5   55.2 1494.8 v place7874/Y (BUFx2_ASAP7_75t_L)
       1    1.0   15.7   70.1 1564.9 v u_lane1/hold20687/Y (BUFx2_ASAP7_75t_L)
   ...
                              -5.3   slack (VIOLATED)

The ECO of 76ae4b9 adds two steps to each round, both in the top's own scripts:

- A port register more than 45 ps before the mean gets a clock buffer of its own beside it, which delays its clock
  by one stage.
- On the worst path into each lane input with less than 150 ps of setup slack at SS and more than 20 ps of slew,
  buffers up to BUFx5 become BUFx6f, and small inverters, NOR2 and NAND2 gates their larger sizes. A pin that stays
  slow gets a BUFx6f beside it.

Tried on the final database of d78edec without saving, the two steps brought ``request_addr[36]`` from -56.0 to
-37.4 ps of the mean and the four reset inputs from 58 to 93 ps of slack to 110 to 141 ps, at 9 to 17 ps of slew.

``make final-top`` then ran from the routed database of the top of this record:

.. list-table::
   :header-rows: 1

   * - step
     - ``eco``
     - ``eco2``
     - ``eco3``
   * - port registers, flow's figures at SS
     - -57.7 to +50.0 ps of the mean; 20 SLVT swaps; ``request_addr[36]`` delayed from -51.6 ps, then -33.5 to
       +43.9 ps
     - -30.9 to +34.6 ps
     - -31.5 to +34.6 ps
   * - lane inputs
     - 6 pins, 11 cells upsized, 5 buffers at the pins
     - 1 buffer (``u_lane2/scan_in[2]``)
     - 1 buffer (``u_lane2/scan_in[3]``)
   * - nets split for slow loads
     - 93 nets, 121 buffers
     - 17 nets, 17 buffers
     - 13 nets, 19 buffers
   * - repeaters on split buffers more than 100 um from their driver
     - 86
     - 8
     - 6
   * - hold buffers
     - 99
     - 58
     - 8
   * - routing of the changes
     - 414 cells changed, 5,508 nets ripped up, 45 minutes
     - 93 cells, 1,634 nets, 27 minutes
     - 47 cells, 1,128 nets, 42 minutes

The swap stage after the second round listed 8 pins over the 320 ps slew limit at SS, which its report had matched
pin for pin with sign-off's electrical check on the top of 39bc854:

.. code-block:: text

   u_xbar.g_lane[1].u_dict_return.u_clock_gate.u_cell/SE  320.00  450.40 -130.40 (VIOLATED)
   u_xbar.g_lane[2].u_index_return.u_clock_gate.u_cell/SE  320.00  388.26  -68.26 (VIOLATED)
   lane_input_413662/A                   320.00  361.42  -41.42 (VIOLATED)
   ...
   _24532_/A1                            320.00  325.17   -5.17 (VIOLATED)

The second round's reroute had lengthened these nets after its split had run, and one of them is the input of the
buffer that the lane-input step placed beside ``u_lane2/scan_in[2]``, so the wire from its driver ended on a single
BUFx6f input. A third round (``eco3``, f532030) runs the same ECO on the second round's extraction, ahead of the
swaps. It split all eight nets, and the swap stage then listed no pin over a limit and swapped nothing. The final
stage gives setup +0.028 ns and hold +0.004 ns on the flow's extraction, with 27,578 cells.

Flat timing of the top after two rounds (before ``eco3``) passed in both modes at SS and FF: setup +2.3 ps at SS
(``s_axis_tvalid`` to ``cfg_dict_data[185]``, inside the top), +42.5 ps on the worst path into a lane (``rst_n`` to
lane 1's first reset register, -5.3 ps before), and hold +4.6 ps at FF (``irsp_data[23]`` into lane 0).

The lane-input step has a weakness that these rounds show. Its threshold of 20 ps of slew also takes in the lane's
scan inputs, which have about 120 to 150 ps of setup slack in functional mode, and each round placed one more buffer
beside such a pin. The buffer's input then ends a long wire, which the next round must split again. The last round
placed one beside ``u_lane2/scan_in[3]``, and no round follows it; the swap stage's report shows that pin's wire
within the limit.

Release sign-off
----------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a clean clone of 1abd8f0 (the flow of f532030 with
the scripts of the test suite), with the build folder of the main checkout carried over, so that no stage of the
flow ran again. Its lane part was taken from ``make signoff`` at ba5c738, whose lane inputs are the same, and which
gave ``SIGNOFF PASS`` for the lane in 46 minutes. The project's own checks of the same commit ran in a second clone
beside it, on a copy of the same build folder, because they would otherwise have waited for the top's DRC.

.. code-block:: text

   SIGNOFF FAIL kinvara_lzc (not signed off): 26 passed; failed: clocks; open: mutants, goals;
   not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       10 of 11 items passed, 1061 s
           fail pending/*: nothing fails under the pending row kinvara_lzc:clocks: remove the row

The top's run took 81 minutes, 79 of them in DRC, whose 411 windows shared the machine with the own checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func
     - +0.029 ns at SS (``s_axis_tvalid`` to ``cfg_dict_data[181]``), +0.143 ns at TT, +0.199 ns at FF
   * - hold, both modes
     - +0.028 ns at SS, +0.020 ns at TT, +0.004 ns at FF (bank 0's index write data into bank 1's SRAM)
   * - setup, shift
     - +5.339 ns at SS
   * - slew, capacitance
     - none over
   * - port skew
     - 39.9 ps at SS (``reset_lane_n[3]``, 0 of 612 over), 35.4 at TT, 33.4 at FF, against 58.8
   * - clock slew at TT
     - 45.9 ps against 60
   * - IR drop
     - 1.15% on VDD and 1.10% on VSS; with the lane's, 1.83% and 1.86% against 3% (``make check-ir``)
   * - routing, DRC, LVS, gate simulation, RTL comparison
     - 0 router violations; DRC pass (411 of 2,052 windows); LVS pass; every bench run passes on the final netlist
   * - power
     - 260.5 mW
   * - cells
     - 27,578 placed, 60.3% utilization

The port register of the earlier miss now lies within the limit, and the clocks check fails only because the row
``kinvara_lzc:clocks`` still stood over it in that commit; the row is removed.

Own checks
~~~~~~~~~~

The project's own checks of 1abd8f0 all pass. Flat timing across both levels passes in both modes at SS and FF: setup
+6.4 ps at SS (``s_axis_tvalid`` to ``cfg_dict_data[181]``, inside the top), +34.5 ps on the worst path into a lane
(``rst_n`` into lane 1), and hold +4.1 ps at FF (bank 0's index write data into bank 1's SRAM) and +9.6 ps into a
lane. The M6 bands, outline, channels and SLVT share (15.5% at the top) pass, scan shifts through all 20 chains of
the assembled netlist, the four-state reset passes on the RTL and the final netlists, the bank latency is 6 cycles
for all 32 pairs on the RTL and the final netlists, all 58 random-start runs pass, and the clock figures pass at SS,
TT and FF. ``make check-ir`` sums 1.83% on VDD and 1.86% on VSS.

``make signoff`` stopped after the top's verdict, so ``make views`` did not write its manifest in that run. Every
view but the manifest had been built by then under the clone's ``build/views``, flat timing included.
