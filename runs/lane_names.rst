Lane second pass at commit 155003c
==================================

The first routed lane (``routed.rst``) left four sign-off misses whose cause was in the flow: registers that synthesis
renamed, IR drop at the FSE tables, slew, and the clock slew at one SRAM leaf. The flow of commit 155003c changes the
following, and ``make final-lane`` built the lane again from synthesis with it. The RTL is the frozen 5712bb4.

- Synthesis maps every array to flip-flops before any other pass, and keeps the state machines in their RTL encoding
  (``-nofsm``). Each flip-flop then carries the name of its RTL bit, such as ``u_hash.queue[3][87]``.
- Each SRAM has a grid of its own with M5 straps 1.08 um apart. The three FSE tables are stacked one to a 9.6 um band,
  each across its band's VSS and VDD straps, so that the macro grid reaches M6 inside the table. With the tables 8 um
  apart, the smallest one lay under a VSS strap only, and its VDD pins were left open.
- A clock leaf that receives an SRAM clock pin is driven by a BUFx24.
- ``repair_design`` runs with a slew margin of 15% and a capacitance margin of 10%.

The outline follows the netlist's own cell area (8,436 um2, from 8,415), so the lane is 159.744 x 163.2 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cells
     - utilization
   * - placement (SS, ideal clock)
     - +0.005
     -
     - 63,287
     - 46.9%
   * - clock tree and hold repair (SS and FF)
     - +0.003
     - +0.002
     - 76,825
     - 51.8%
   * - global routing and repair
     - -0.023
     - +0.009
     - 77,662
     - 52.1%
   * - routed, extracted (SS and FF)
     - -0.032
     - +0.003
     - 77,662
     - 52.1%

Detailed routing ended with no violation after 8 passes (56 minutes at 8 threads).

Sign-off
--------

``signoff run signoff/lzc_lane.toml -j 4`` judged this lane in full and ended ``SIGNOFF FAIL`` with 22 checks
passing. Hold is met at every corner in both modes (+0.003 ns at FF, +0.023 ns at SS), setup at TT and FF
(+0.068 and +0.132 ns), and the tree reaches the registers 317 ps after ``clk`` at SS, with 57 ps between them.
The run's power is 51.0 mW. IR drop now passes, the RTL comparison fell from
4,796 registers to 30, and the clock slew from four pins at 71.4 ps to one at 65.3 ps:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 42 pins over; worst _068912_/A2 0.3486 ns (at most 0.32)
                      slew/func/FF: 50 pins over; worst _068912_/A2 0.36 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.04534 ns, bk_drsp_data[202] to drsp_data[202]$_DFF_P_/D;
                      19 of 22472 endpoints miss, by 0.2661 ns in all
   OPEN  clocks       slew/func/TT: 65.261 ps (at most 60), table_write_data[27]$_DFFE_PP_/CLK; 1 of 10882 pins over
   OPEN  rtl          registers: 30 of 10999 registers' next states differ from the RTL: u_entropy.s5_lead[10], ...
   FAIL  ir           pending/*: nothing fails under the pending row lzc_lane:ir: remove the row
                      (drop/VDD 0.87643 %, drop/VSS 0.82243 %, both within 1%)

.. list-table::
   :header-rows: 1

   * - item
     - first pass (f88917e)
     - second pass (155003c)
   * - IR drop, VDD and VSS
     - 2.64%, 2.01%
     - 0.88%, 0.82%
   * - RTL comparison, registers differing
     - 4,796 of 10,325
     - 30 of 10,999
   * - clock slew at TT
     - 71.4 ps on 4 pins
     - 65.3 ps on 1 pin
   * - slew, pins over at SS
     - 13
     - 42
   * - setup at SS
     - +0.002 ns
     - -0.045 ns

Slew. Every pin over the limit is a load of a buffer that placement left with about 50 loads, such as a BUFx10 on 51
pins. The flow's own repair on its extracted wires does not find these pins over the limit, and the margin did not
reach them. The ECO stage (``make eco-lane``) now limits fanout to 20 before ``repair_design``; its first round on
this lane touched 8,721 nets, most of them of cells that legalization moved, and its detailed routing was stopped
in its first pass (15,974 violations at 70%). An ECO that moves only new and resized cells, with the rest locked, is
the next step.

Setup. The 19 failing endpoints are bank response registers fed from the east edge, whose input budget leaves
0.353 ns inside the lane. The flow read -32 ps on its own extraction.

RTL comparison. The 30 registers are the upper bits of ``u_entropy.s5_lead``, whose names are present on both sides.
Their cause is not yet traced. The final netlist is proved equal to the synthesized one (equiv), and the gate-level
simulation of all 24 runs passes.

M6 bands. ``make check-bands`` on this lane finds 4 of 1,521 M6 signal shapes inside a reserved band, each the end of a
short M6 jog that reaches 24 to 88 nm past the band's edge (net4872 at x 37.884 um, y 92.488 to 92.888 um, in band 9).
The first pass had none. The router keeps wires out of the band's obstruction but not their line ends, so the
obstruction needs a margin of about 0.1 um on each side.
