Top area by unit
================

The top synthesized to 20,437 cells at commit 5712bb4 with the lanes as black boxes (``make synth-top``), against
the requirements' estimate of 15,000. To see where the cells go, the top is planned here unit by unit from its
function, at the rates of the lane's plan (specification, Lanes, Size), and then synthesized with the same script
and its hierarchy kept (``make top-units``). The plan was written before the cells per unit were read.

Plan
----

A unit is an instance of the RTL, and the copies of one instance (the four return paths of a kind, the four arbiters
of a kind) form one unit. Registers are counted at the widths and depths of the RTL and the specification, and their
logic at the plan's rates. A register bit that holds its value or takes one of k other inputs is counted as 2 cells
plus the select of k + 1 inputs, which gives the plan's 4 cells for a load enable or a second source. The output
word of a port register (hold, skid word or input) therefore takes 4.5 cells a bit. The lanes, the SRAM macros and
the scan chains, which are stitched after synthesis, add no cells here.

.. list-table::
   :header-rows: 1

   * - unit
     - registers (bits x cells)
     - register cells
     - logic (cells)
     - logic cells
     - planned, with 10% buffers
   * - ``u_xbar.u_dict_return`` (4)
     - spine and return words 512 x 2, bank select and valids 6 x 4, each
     - 4,192
     - bank select 768, clock gate and busy 5, each
     - 3,092
     - 8,000
   * - ``u_merger``
     - slot beats 544 x 5.5, lane beats and head beats 300 x 2, low half 64 x 4, slot control and pointers 29 x 4,
       credit control 18 x 4, slot lanes 16 x 4, sent lane and length 12 x 4, lane valids and tags 12 x 4
     - 4,196
     - fill search 512, head select 360, beat packing 192, credit start and count 57, slot states and counts 58,
       keep 28, control 30
     - 1,237
     - 6,000
   * - ``u_distributor``
     - dictionary low half 128 x 4, rin beat 71 x 5, queued bytes 64 x 4, state, kind and beat count 21 x 4, record
       and barrier control 20 x 4, finished record 13 x 4, credit pulses and credits 12 x 4, rin valids 4 x 4
     - 1,403
     - queued bytes 384, lane choice 212, packet length compares 84, keep count 50, beat count 42, credits 32,
       record length and beat bytes 50, settle count 8, control 60
     - 922
     - 2,600
   * - ``u_xbar``
     - configuration write data 295 x 4, request addresses 92 x 2, write addresses 23 x 2, request valids 8 x 4, bank
       ownership 8 x 4, write valids 2 x 4
     - 1,482
     - request steering 40, write steering 16, ownership 8, idle 15
     - 79
     - 1,700
   * - ``u_record_port``
     - output word 149 x 4.5, skid word 149 x 4, control 3 x 4
     - 1,278
     - control 10
     - 10
     - 1,400
   * - ``u_frame_port``
     - output word 145 x 4.5, skid word 145 x 4, control 3 x 4
     - 1,244
     - control 10
     - 10
     - 1,400
   * - ``u_xbar.u_index_return`` (4)
     - spine and return words 78 x 2, bank select and valids 6 x 4, each
     - 720
     - bank select 117, clock gate and busy 5, each
     - 488
     - 1,300
   * - ``u_xbar.u_index_arbiter`` (4)
     - held addresses 44 x 2, held valids 4 x 4, owner 2 x 4, each
     - 448
     - address select 39, rotation and priority 30, enables and owner 7, each
     - 302
     - 830
   * - ``u_xbar.u_dict_arbiter`` (4)
     - held addresses 32 x 2, held valids 4 x 4, owner 2 x 4, each
     - 352
     - address select 28, rotation and priority 30, enables and owner 7, each
     - 260
     - 670
   * - ``u_distributor.u_order_fifo``
     - lane numbers 64 x 4, pointers 12 x 4
     - 304
     - head select 34, write decode 32, pointer steps 24, occupancy 18
     - 108
     - 450
   * - ``kinvara_lzc``
     - first reset stage 1 x 2, reset stages 5 x 4, port opening 4 x 4, status 6 x 4
     - 62
     - reset gates 6, idle 5, scan output ties 4
     - 15
     - 90
   * - ``u_xbar.u_index_bank`` (4)
     - none
     - 0
     - macro enables 2, each
     - 8
     - 10
   * - ``u_xbar.u_dict_bank`` (4)
     - none
     - 0
     - macro enables 2, each
     - 8
     - 10
   * - total
     - 5,202 bits
     - 15,681
     -
     - 6,539
     - 24,460

The dictionary's return paths take a third of the plan. Each lane has its own path from the four banks, and a
32-byte word crosses the spine in two registers, a spine register and a return register beside the lane, which the
bank protocol fixes at ``BANK_LATENCY`` = 6. Four lanes by two registers of 256 bits are 2,048 register bits, and the
four-way bank select before each spine register adds 3 cells a bit. The merger's eight slots of 68 bits, each loaded
from any of the four lanes' registered beats, come next.

Results
-------

``make top-units`` at commit 02c8f71, whose RTL and synthesis scripts are those of 76ae4b9, gave:

.. code-block:: text

   unit                       instances    cells    flops  buffers  cell area um2
   u_xbar.u_dict_return               4     6684     2072      448         1026.5
   u_merger                           1     5480      995      500          747.3
   u_distributor                      1     2668      333      319          312.1
   u_xbar                             1     1595      428       68          215.3
   u_record_port                      1     1493      301      136          198.4
   u_frame_port                       1     1451      293      130          194.0
   u_xbar.u_index_return              4     1092      336       64          167.1
   u_xbar.u_index_arbiter             4      764      200       32          117.2
   u_xbar.u_dict_arbiter              4      616      152       16           94.0
   u_distributor.u_order_fifo         1      408       76       19           53.5
   kinvara_lzc                        1       55       15        6            7.2
   u_xbar.u_dict_bank                 4       12        0        0            0.9
   u_xbar.u_index_bank                4       12        0        0            0.9
   total                             31    22330     5201     1738         3134.5

.. list-table::
   :header-rows: 1

   * - unit
     - register bits
     - flip-flops
     - planned
     - synthesized
     - synthesized against planned
   * - ``u_xbar.u_dict_return`` (4)
     - 2,072
     - 2,072
     - 8,000
     - 6,684
     - -16%
   * - ``u_merger``
     - 995
     - 995
     - 6,000
     - 5,480
     - -9%
   * - ``u_distributor``
     - 333
     - 333
     - 2,600
     - 2,668
     - +3%
   * - ``u_xbar``
     - 428
     - 428
     - 1,700
     - 1,595
     - -6%
   * - ``u_record_port``
     - 301
     - 301
     - 1,400
     - 1,493
     - +7%
   * - ``u_frame_port``
     - 293
     - 293
     - 1,400
     - 1,451
     - +4%
   * - ``u_xbar.u_index_return`` (4)
     - 336
     - 336
     - 1,300
     - 1,092
     - -16%
   * - ``u_xbar.u_index_arbiter`` (4)
     - 200
     - 200
     - 830
     - 764
     - -8%
   * - ``u_xbar.u_dict_arbiter`` (4)
     - 152
     - 152
     - 670
     - 616
     - -8%
   * - ``u_distributor.u_order_fifo``
     - 76
     - 76
     - 450
     - 408
     - -9%
   * - ``kinvara_lzc``
     - 16
     - 15
     - 90
     - 55
     -
   * - bank wrappers (8)
     - 0
     - 0
     - 20
     - 24
     -
   * - total
     - 5,202
     - 5,201
     - 24,460
     - 22,330
     - -8.7%

Every register bit of the plan is a flip-flop of the netlist, except the first stage of ``port_open_delay``, which
holds the registered ``rst_n`` and is merged with ``reset_first_n``. Buffers and ties are 7.8% of the cells, under the
plan's 10%.

Both kinds of return path take 16% fewer cells than planned, and they are the only units more than 10% from their
plans. Their bank select is one-hot, and ABC maps each bit onto an AO222 and an AO21 (2 cells) where the plan's rate
for a four-way select gives 3. A lane's dictionary path has 518 flip-flops, 519 inverters, 512 select cells, 112
buffers and 9 other gates, against 768 select cells and about 180 buffers in the plan. The inverters are the ones that
the flip-flop's inverted output needs, as planned.

The flat synthesis at the same commit (``make synth-top``) is the top's figure:

.. code-block:: text

   design           kinvara_lzc
   cells            20392
   flops            5191
   logic cells      18934 (buffers and ties aside)
   SLVT cells       6029 (29.6%)
   cell area        2941.8 um2 (flops 1510.0)

Its setup WNS is +0.392 ns at SS in mode ``func`` (``timing.func.txt``, with the port budgets and no wires). It has
1,938 cells fewer than the units together, because logic and buffers are optimized across the units' boundaries, and
10 fewer flip-flops. The hierarchical netlist takes SLVT cells for 51.7% of its cells against 29.6%, so it serves for
counts only. At commit 5712bb4 the flat top had 20,437 cells and 5,194 flip-flops (``positions.rst``). The synthesis
script of 155003c and the reset distribution of 795f8b1 and 7f28e8a changed it since.

Estimate
--------

The requirements' estimate of 15,000 cells is 61% of the plan and 74% of the flat synthesis. The top's function needs
5,202 register bits, which cost 15,681 cells before any logic, because the ASAP7 flip-flop has only an inverted
output and no load enable. Most of these bits are wide data registers that the interfaces fix:

* The bank protocol holds each 32-byte dictionary line in a spine register and in a return register beside the lane,
  for each of four lanes, which is 2,048 bits with a four-way select before the first.
* Both AXI ports are registered with a skid word, so that ``s_axis_tready`` comes from a flip-flop. That is 594 bits,
  most of them with two sources.
* The merger registers each lane's 64-bit beat and holds eight more in its slots, each loaded from any of the four
  lanes.

These three account for 16,800 of the 24,460 planned cells and 15,108 of the 22,330 synthesized ones.

Check
-----

``make test-top-units-bad`` shows that the table fails on bad statistics:

.. code-block:: text

   top units rejects missing.txt: top units: cannot read build/top_units/bad/missing.txt
   top units rejects garbage.txt: top units: no design hierarchy in build/top_units/bad/garbage.txt
   top units rejects empty.txt: top units: no module found in build/top_units/bad/empty.txt
   top units rejects truncated.txt: top units: no design hierarchy in build/top_units/bad/truncated.txt
   top units rejects altered.txt: top units: units hold 22329 cells, the design 22330
   PASS top units rejects every bad statistics file

Neither netlist was placed, and the hierarchical one was not timed. No RTL or flow input of the signed-off layouts
changed.
