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
