Top routed and signed off at commit bb93246
===========================================

``make final-top`` took the top from its tree (commit f88917e's flow, lanes of ``routed.rst``) through detailed
routing, extraction and the GDS with the four lanes. The flow scripts of the stages that ran are those of commit
bb93246; the ECO stage was not run. The die is 567 x 356 um, with four lanes of 159.456 x 163.2 um and eight bank
SRAMs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cells
     - utilization
   * - clock tree and hold repair (SS and FF)
     - -0.088
     - -0.124
     - 31,671
     - 66.6%
   * - global routing and repair
     - -0.059
     - -0.151
     - 36,561
     - 66.8%
   * - routed, extracted (SS and FF)
     - -0.089
     - -0.146
     - 36,561
     - 66.8%

The flow's hold figures are with ``scan_en`` free. Global routing ended with no overflow on M2 to M7. Detailed routing
ended with no violation after 28 passes, in 3 hours 25 minutes at 8 threads. The passes from the 8th on each took
about 9 minutes for a few hundred violations (208, 168, 134, 90, 52, 20, 20, 3, 2, 0), most of them end-of-line
keep-outs and shorts on M2 and M3.

Sign-off
--------

``signoff run signoff/kinvara_lzc.toml -j 6`` judged the top in full, in both modes, and ended ``SIGNOFF OPEN``
with 21 checks passing and every miss on the pending list. Lock, size, design, structure, placement, equivalence,
the RTL comparison, crossings, grid, parasitics, corners, coverage, exceptions, constrained, SDC, power, bench,
routing, LVS, mutants and DRC pass. DRC ran the kit's deck on 411 of the die's 2,052 windows (2 hours 9 minutes),
with the lanes' own layout in place, and found no violation beyond the 16 rule classes that stock blocks break too
(194,113 markers, not judged). The mutant run caught 28 of 30 mutants (85% needed) and 17 of 20 in control logic
(70% needed). Power is 281 mW, almost all of it the lanes' and the banks'. These are open, each with its row in
``signoff/pending``:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 455 pins over; worst place7907/A 1.026 ns (at most 0.32)
                      capacitance/func/SS: 2 pins over; worst _17545_/Y 53.25 fF (at most 46.08)
   FAIL  slack        setup/func/SS: -0.088848 ns, record_keep[13]$_SDFFE_PN0P_/QN to cfg_dict_data[231]$_DFFE_PP_/D;
                      337 of 13176 endpoints miss, by 10.17 ns in all
                      hold/func/SS: -0.052214 ns, u_lane0/rout_data[38] to u_merger.beat_data[38]$_DFF_P_/D
                      hold/func/FF: -0.059742 ns, u_xbar.g_lane[0].u_dict_return.spine_data[23]$_DFF_P_/QN to
                      irsp_data[11]$_DFF_P_/SI; 270 of 13176 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.093447 ns (at most 0.0588); 425 of 605 port registers over
                      slew/func/TT: 82.266 ps (at most 60), irsp_data[112]$_DFF_P_/CLK; 39 of 5194 pins over
   FAIL  macros       lef/lzc_lane: 9 differences from the LEF that the layout was made with
   FAIL  ir           drop/VDD: 5.6101 % (at most 2), 39.3 mV at u_lane3
                      drop/VSS: 5.1849 % (at most 2), 36.3 mV at u_lane1
   FAIL  gatesim      synth/test=workload: fails from seed3: lane_bank_port.sv:142: index data without a request
                      6 cycles earlier (all 12 runs on the synthesized netlist from seed3; the final netlist passes)

Slew and capacitance. The worst pins are inputs of placement buffers on nets that cross the central column, with
1.0 ns edges on the extracted wires. The routed top was not repaired on its extracted wires: the ECO stage
(``make eco-top``), with its fanout limit of 20, is the next step.

Clocks and hold. The top's registers are clocked from 335 to 930 ps after ``clk``. Port registers lie up to 93 ps
from their mean against 59 ps, and the hold misses are paths from the lanes' outputs into the merger and the return
path, whose registers are clocked late. The flow of commit 155003c builds the top tree with ``-balance_levels``. The
project's clock figures (``make clock-figures``) put the top's own registers at 586 to 914 ps at SS, each lane's
registers within 61 ps of each other at 596 to 615 ps on average, and the lanes 52 to 134 ps ahead of the top's
registers at their boundary.

Abstract. The top was floorplanned and placed with the lane's early abstract, written after its tree, and the tree
and routing stages kept the master of that abstract. Sign-off compares it with the routed lane's LEF and finds nine
layers of obstructions that differ (the implant layers and M1 among them). From commit 4726e8e the top reads the
routed lane's views at every stage.

IR drop. The top's drop adds the first lane's own drop (2.64% on VDD, ``routed.rst``) to the mesh's. The lane of
``lane_names.rst`` meets its 1% share.

Gate simulation. From random start state seed3, the top's reset stages start with a random value, so a lane's
registered reset is released for one cycle before the external reset reaches it. The lane's bank port assertion then
sees index data from the top's random bank pipeline. The final netlist passes every run, as do the three other starts.
This is a power-up hazard of the reset distribution, and is open.

Levels, goals and record. The lane's own run (that of the first pass) does not pass, the workload gives 1.525 record
bytes per cycle against 3.0, and the run was not recorded in ``runs/signoff.csv``, since the top is to be built again
on the lane of the second pass. The five surviving mutants are those of ``mutants.rst``.

Rebuild on the lane after the ECO
---------------------------------

``make final-top`` was started on the views of the trimmed lane (commit a6e43a1) with the grid and tree stage of
commit 115fe0b. At placement, setup was -0.003 ns with 23,420 cells. After the tree and its repair (SS and FF,
``scan_en`` free for hold) the flow read setup -0.020 ns (TNS -0.738 ns) and hold +0.015 ns, with 5,160 hold buffers
and 31,773 cells at 66.6%. The stage's own clock report at SS:

.. code-block:: text

   clock group free            2831 pins  527.9 to  657.9 ps, mean  610.8
   clock group ...g_lane[2].u_dict_return.u_clock_gate.u_cell   512 pins  588.5 to  651.5 ps, mean  613.4
   clock group u_lane0   with insertion  615.9 ps
   clock group u_lane1   with insertion  596.0 ps

The lanes' registers thus sit within 15 ps of the mean of the top's free registers. Global and detailed routing of
this top had not finished when this record was written, so its sign-off is still to run.
