Runs
====

Each row is one run of the flow or of the checks that decided something. Timing is setup at the SS corner with the
SDC's 5% derates and 35 ps of uncertainty. Up to placement it is on estimated parasitics and an ideal clock; the
routed lane's figures are from extracted parasitics with its built tree, at SS and FF, and give hold too.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - cells
     - utilization
     - record
   * - trial16-lane
     - working tree after 3c1180d, ``LANE_POSITIONS`` = 16
     - lane
     - placement
     - -0.067
     - -108.8
     - 87,259
     - 49.0%
     - ``trial16.rst``
   * - trial16-top
     - top of 2ff5f37, lane views of trial16-lane
     - top
     - placement
     - +0.005
     - 0.0
     - 24,167
     - 66.8%
     - ``trial16.rst``
   * - lane8
     - 5246247 with 59425e0, ``LANE_POSITIONS`` = 8
     - lane
     - placement
     - +0.026
     - 0.0
     - 63,735
     - 48.4%
     - ``lane8.rst``
   * - place-e4edd38 lane
     - e4edd38, ``LANE_POSITIONS`` = 8
     - lane
     - placement
     - +0.011
     - 0.0
     - 63,477
     - 48.8%
     - ``placed.rst``
   * - place-e4edd38 top
     - e4edd38, lane views of place-e4edd38 lane
     - top
     - placement
     - +0.011
     - 0.0
     - 23,145
     - 65.7%
     - ``placed.rst``
   * - route-f88917e lane
     - 5712bb4 (frozen), flow of f88917e
     - lane
     - routed and extracted
     - +0.002
     - 0.0
     - 77,488
     - 52.0%
     - ``routed.rst``
   * - route-155003c lane
     - 5712bb4 (frozen), flow of 155003c
     - lane
     - routed and extracted
     - -0.032
     - -0.202
     - 77,662
     - 52.1%
     - ``lane_names.rst``
   * - eco-a6e43a1 lane
     - 5712bb4 (frozen), route-155003c lane with the ECO and trim stages of a6e43a1
     - lane
     - routed, ECO, extracted (sign-off, SS)
     - +0.019
     - 0.0
     - 77,718
     - 52.1%
     - ``lane_eco.rst``
   * - swap-7f7dd1b lane
     - 1f193bc, the ECO of 15c11e6, the trim of cfc0ad2 and the hold and swap stages of 7f7dd1b
     - lane
     - routed, hold repaired and routed again, swapped, extracted; ``SIGNOFF PASS`` with hold +0.006 ns at FF
     - +0.015
     - 0.0
     - 73,306
     - 56.9%
     - ``lane_routed.rst``
   * - route-bb93246 top
     - 5712bb4, flow of bb93246, lanes of route-f88917e
     - top
     - routed and extracted
     - -0.089
     - -9.538
     - 36,561
     - 66.8%
     - ``top_routed.rst``
   * - cts-115fe0b top
     - 5712bb4, flow 115fe0b, lane views of eco-a6e43a1
     - top
     - clock tree, hold repaired on placement estimates (5,160 buffers)
     - -0.020
     - -0.738
     - 31,773
     - 66.6%
     - ``top_clock_tree.rst``
   * - grt-115fe0b top
     - as cts-115fe0b
     - top
     - global routing, before repair; stopped in hold repair
     - -0.177
     - -23.045
     -
     -
     - ``top_clock_tree.rst``
   * - cts-a047ff1 top
     - 7f28e8a (reset distribution), flow a047ff1 with the tree stage of b4e7e3b, grid 9f2d29e, lane views of
       eco-a6e43a1
     - top
     - clock tree, no hold repair
     - +0.015
     - 0.0
     - 23,963
     - 66.3%
     - ``top_clock_tree.rst``
   * - cts-98aa99a top
     - as cts-a047ff1, a buffer every 60 um in the tree
     - top
     - clock tree, no hold repair
     - +0.014
     - 0.0
     - 23,931
     - 66.3%
     - ``top_clock_tree.rst``
   * - grt-aea5b0c top
     - 7f28e8a, tree of cts-98aa99a, global route stage of aea5b0c (resistance-aware, hold repaired on placement
       estimates, 6,189 hold buffers counted in the database), lane views of eco-a6e43a1
     - top
     - global routing; hold at FF -0.066 ns (TNS -1.940), no overflow
     - -0.047
     - -1.268
     - 30,274
     - 66.6%
     - ``top_clock_tree.rst``
   * - grt-1a5c197 top
     - 7f28e8a, flow 1a5c197 (moved late gates, hold padding at endpoint pins, 7,526 hold buffers counted in the
       database), lane views of eco-a6e43a1
     - top
     - global routing; hold at FF -0.028 ns (TNS -0.218), no overflow; detailed routing stopped after pass 2 at
       9,956 markers, 86% of them at the die's centre
     - -0.044
     - -0.999
     - 31,558
     - 66.6%
     - ``top_clock_tree.rst``, ``top_route_trial.rst``
   * - grt-c073f9c top
     - 7f28e8a, flow c073f9c (a site of padding beside every cell), lane views of the present lane's first
       sign-off (flow 15c11e6)
     - top
     - global routing; hold at FF -0.006 ns (TNS -0.033), 7,373 hold buffers counted in the database, no overflow
     - +0.010
     - 0.0
     - 31,524
     - 66.2%
     - ``top_route_trial.rst``
   * - grt-1f193bc top
     - 7f28e8a, flow of 1f193bc (as c073f9c for the top), lane views of the present lane's second sign-off (trim
       of cfc0ad2)
     - top
     - global routing; hold at FF -0.027 ns (TNS -0.157), 7,568 hold buffers counted in the database, no overflow
     - +0.007
     - 0.0
     - 31,754
     - 66.3%
     - ``top_route_trial.rst``
   * - grt-ce19e85 top
     - 7f28e8a, flow of ce19e85 (the specification's die, scan reorder and bank clock lead), lane views of
       swap-7f7dd1b
     - top
     - global routing; hold at FF +0.003 ns, 3,954 hold buffers counted in the database (226 of them padding), no
       overflow
     - -0.005
     - -0.039
     - 28,170
     - 60.3%
     - ``top_hold_cells.rst``
   * - route-ce19e85 top
     - 7f28e8a, flow of ce19e85, lane views of swap-7f7dd1b
     - top
     - detailed routing, clean after 26 passes (4 hours 33 minutes on 8 threads); extracted, before the ECO; hold at FF
       -0.026 ns (TNS -0.147); the ECO's routing was stopped at about 1,200 markers
     - +0.008
     - 0.0
     - 28,170
     - 60.3%
     - ``top_rebuild.rst``
   * - grt-123aa71 top
     - 7f28e8a, tree stage of 123aa71 (banks on clock chains of their own), lane views of swap-7f7dd1b
     - top
     - global routing; hold at FF -0.000 ns, 2,953 hold buffers counted in the database, no padding
     - +0.010
     - 0.0
     - 27,143
     -
     - ``top_rebuild.rst``
   * - final-39bc854 top
     - 58c4163, grt-123aa71 routed with the ECO of 39bc854, lane views of swap-7f7dd1b
     - top
     - full sign-off: routing clean after 15 passes (59 minutes on 8 threads), two ECO rounds; hold +0.002 ns at
       FF, port skew 57.6 ps at SS, IR 1.15% and 1.10%, DRC and LVS pass, 4 pins over the slew limit
     - +0.025
     - 0.0
     - 27,418
     - 60.3%
     - ``top_final.rst``
   * - final-d78edec top
     - c64259a, final-39bc854's route with the ECO of d78edec (repeaters on long split-buffer inputs)
     - top
     - full sign-off: no pin over the slew limit, hold +0.005 ns at FF, DRC and LVS pass; port skew 59.1 ps at SS
       against 58.8 on one register
     - +0.029
     - 0.0
     - 27,510
     - 60.3%
     - ``top_final.rst``
   * - final-f532030 top
     - 1abd8f0, final-d78edec's route with the ECO of 76ae4b9 (port registers as sign-off counts them, lane inputs)
       and a third round (f532030)
     - top
     - release sign-off (``make signoff``): 26 checks pass; port skew 39.9 ps, hold +0.004 ns at FF, DRC and LVS pass; fails only
       on the stale pending row of clocks; open: goals, mutants
     - +0.029
     - 0.0
     - 27,578
     - 60.3%
     - ``top_final.rst``
   * - synth-7ae987c lane
     - 7ae987c, ``LANE_POSITIONS`` = 8
     - lane
     - synthesis, no wires
     - +0.199
     - 0.0
     - 52,465
     -
     - ``lane_area.rst``
   * - place-7ae987c lane
     - 7ae987c, ``LANE_POSITIONS`` = 8
     - lane
     - placement
     - -0.003
     - -0.003
     - 51,315
     - 47.8%
     - ``lane_area.rst``
   * - cts-6125be3 lane
     - 7ae987c with 795f8b1, placement of the main build, tree stage of 6125be3 (slow leaves split)
     - lane
     - clock tree, hold repaired on placement estimates
     - +0.005
     - 0.0
     - 65,481
     - 54.2%
     - ``lane_routed.rst``
   * - grt-6125be3 lane
     - as cts-6125be3
     - lane
     - global routing and repair
     - -0.016
     - -0.151
     - 72,807
     - 56.6%
     - ``lane_routed.rst``
   * - route-6125be3 lane
     - as cts-6125be3
     - lane
     - detailed routing, no violation; not extracted
     -
     -
     - 72,807
     - 56.6%
     - ``lane_routed.rst``
   * - synth-02c8f71 top
     - 02c8f71 (RTL of 76ae4b9), lanes as black boxes
     - top
     - synthesis, no wires; 22,330 cells with the hierarchy kept (``make top-units``)
     - +0.392
     - 0.0
     - 20,392
     -
     - ``top_area.rst``
   * - place-r2-1 lane
     - c92e5eb, release 2.0 engine, outline 169.44 x 182.4 um
     - lane
     - placement, cells spread at the target density of 0.494
     - -0.347
     - -529.8
     - 86,571
     - 49.8%
     - ``lane_r2_place.rst``
   * - place-r2-2 lane
     - cda6906, registered pick, outline 168.192 x 182.4 um
     - lane
     - placement with the SLVT swap after repair
     - -0.019
     - -0.27
     - 81,002
     - 48.5%
     - ``lane_r2_place.rst``
   * - place-r2-3 lane
     - 1b81833, the frozen RTL with the review's fixes, outline 167.568 x 182.4 um
     - lane
     - placement with the SLVT swap after repair
     - -0.013
     - -0.22
     - 80,792
     - 48.5%
     - ``lane_r2_place.rst``
   * - place-eada581 top
     - c92e5eb, flow of eada581 (die from the lane), release 1.0 lane views scaled to 178.656 x 182.4 um
     - top
     - placement; die 605.136 x 394.368 um
     - +0.022
     - 0.0
     - 23,239
     - 67.0%
     - ``top_place.rst``
   * - place-f76db38 top
     - c92e5eb, flow of f76db38 (path groups), release 1.0 lane views scaled to the 2.0 lane's first outline,
       169.44 x 182.4 um
     - top
     - placement; die 586.704 x 394.368 um, bank protocol paths +631.5 ps at worst
     - +0.029
     - 0.0
     - 23,277
     - 66.2%
     - ``top_place.rst``
   * - place-r2-top
     - ec14c13, placed views of the lane of place-r2-3 (``make views-lane-place``)
     - top
     - placement; die 582.96 x 394.368 um, worst path into a lane +193 ps
     - +0.036
     - 0.0
     - 23,384
     - 66.1%
     - ``top_place.rst``
   * - place-8884549 top
     - c92e5eb, flow of 8884549, release 1.0 lane views scaled to the 2.0 lane's freeze outline, 167.568 x 182.4 um
     - top
     - placement; die 582.96 x 394.368 um, bank protocol paths +654.3 ps at worst; early sign-off PARTIAL, every
       judged item passing
     - +0.019
     - 0.0
     - 23,237
     - 66.1%
     - ``top_place.rst``
   * - place-r3 lane
     - 1e66efb, the st_idle mend, outline 167.568 x 182.4 um, build of 9a2d030
     - lane
     - placement with the SLVT swap after repair; 2,890 cells swapped
     - -0.075
     - -17.2
     - 81,413
     - 48.6%
     - ``status_mend.rst``
   * - place-r3 top
     - 9a2d030, placed views of the lane of place-r3
     - top
     - placement; die 582.96 x 394.368 um, worst path into a lane +192 ps; early sign-off PARTIAL, every judged item
       passing
     - +0.032
     - 0.0
     - 23,370
     - 66.1%
     - ``status_mend.rst``
   * - place-r4 lane alone
     - working tree after 14ea586: the allocation worked out for each prefetch choice, without the index word's copy
     - lane
     - placement; first repair -50.7 ps, 1,696 cells swapped
     - -0.037
     - -1.74
     - 82,828
     - 48.5%
     - ``lane_setup.rst``
   * - place-r4 lane
     - a7f3d64, outline 169.056 x 182.4 um
     - lane
     - placement; no endpoint fails after the first repair, no cell swapped; ``make check-place-lane`` passes;
       repeated to the cell by CI's build; early sign-off PARTIAL, every judged item passing
     - -0.006
     - -0.11
     - 81,638
     - 48.5%
     - ``lane_setup.rst``
   * - place-r4 top
     - a7f3d64 with the top's wider legalization window, placed views of the lane of place-r4
     - top
     - placement; die 585.936 x 394.368 um, worst path into a lane +332 ps; early sign-off PARTIAL, every judged item
       passing
     - -0.001
     - -0.004
     - 23,430
     - 66.2%
     - ``lane_setup.rst``

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``signoff run --only lock,design,bench``, both levels
     - bdc4cdc
     - pass; 12 runs, 15 items at each level
   * - coverage, lane
     - bdc4cdc
     - lines 98.6%, branches 97.7% (bar 90%)
   * - mutants, top
     - 59425e0
     - 28 of 30 caught, 17 of 20 in control logic (``mutants.rst``)
   * - mutants, lane
     - bdc4cdc
     - 27 of 30 caught, 16 of 20 in control logic
   * - bank-latency bench
     - e4edd38
     - 6 cycles for all 4 lanes by 8 banks
   * - workload, ``FIGURE bytes_per_cycle``
     - e4edd38
     - 1.525 (target 3.0)
   * - workload cycle accounting, bench against the throughput model (``engine_accounting.rst``)
     - c5d1251 (bench), c7d8248 (model)
     - 1.525 in the bench, 1.64 in the model with the frozen RTL's pipeline, 2.10 with the rules alone; 7.6% apart
       against the 5% asked
   * - workload cycle accounting, second pass (``engine_accounting.rst``)
     - d60840d (bench), 407ca57 (model)
     - 1.525 in the bench against 1.562 in the model at 8 positions (2.4% apart), 2.136 against 2.219 at 16 (3.9%)
   * - engine rules with the frozen RTL's pipeline, model only (``engine_rules.rst``)
     - 407ca57
     - engine policy at 24 positions, five copies: 3.52 with the rules alone, 2.60 with the frozen RTL, 3.34 with the
       frozen RTL less the reference port, the hash stages and the result register
   * - lane engine RTL in ``rtl/next``, workload (``engine_rtl.rst``)
     - 4f5f8e3 (branch commit 610c52c, landed as ``rtl/next`` at 8733623)
     - 3.191 in ``make bench-next`` at 24 positions and 12 line entries, all 12 runs passing, against 3.289 in the
       model at the same rules; 74,276 cells flat, 16.1% over the outline's budget; setup -1,666 ps at SS on the
       synthesized netlist, -837 ps at a0ad057 with 74,307 cells and 3.192, -221 ps at ccd7156 with 75,126 cells
       and the same 3.192, -194 ps at 7b40080 with 77,643 cells and the same 3.192, -166 ps at 593b17a with 76,009
       cells (18.7% over the outline) and the same 3.192, -69 ps with 78,199 cells (21.6%) in ``make synth-next`` at
       c1655d5, which gives ABC the SRAM outputs' arrival
   * - ``signoff run`` in full, routed lane
     - f88917e
     - FAIL: 23 checks pass, every slack item met (setup +0.002 ns, hold +0.003 ns); electrical, clocks, ir, rtl and
       record open (``routed.rst``)
   * - ``signoff run`` in full, routed lane, second pass
     - 155003c
     - FAIL: 22 checks pass, IR drop 0.88% met, hold +0.003 ns; setup -0.045 ns, slew, one clock pin and 30 registers
       of the RTL comparison open (``lane_names.rst``)
   * - ``signoff run`` in full, routed top
     - bb93246
     - FAIL: lock, RTL comparison, equivalence, LVS, routing, bench, coverage and 12 more pass; slack, electrical,
       clocks, macros, IR drop and gate simulation fail (``top_routed.rst``)
   * - ``signoff run`` in full, routed lane after the ECO and trim
     - a6e43a1
     - 24 checks pass, setup +0.019 ns and hold +0.010 ns, DRC, LVS, IR drop, gate simulation and mutants among
       them; clocks open at one pin (65.2 ps against 60 at TT). The run ended FAIL only on the pending rows of slack,
       electrical and record, under which nothing failed any more; they are removed. Its figures are in
       ``signoff.csv``, written by ``signoff run --record`` (``lane_eco.rst``)
   * - ``signoff run`` in full, routed top, run to its end
     - bb93246
     - OPEN: 21 checks pass, DRC (411 windows) and mutants among them; slack, electrical, clocks, macros, IR drop,
       gate simulation, levels, goals and record open (``top_routed.rst``)
   * - reserved M6 bands, lane after the ECO (``make check-bands``)
     - a6e43a1
     - free: none of 1,564 M6 signal shapes in a band
   * - top IR drop at placement, 10.8 um mesh with three sources a bump (``make check-ir`` on a placed top)
     - 2674dc1, lane of route-155003c
     - the top's own share 1.43% VDD and 1.54% VSS, from 2.00% and 2.10% on the first routed top. A
       variant with 2.0 um M8 and M9 straps and doubled M5 in the spine, like the grid of ab360d0, came to 7.52 mV
       (1.07%) on VSS on the same placement; the committed grid itself is not yet measured
   * - top IR drop, the flow's analysis of the bb93246 top against sign-off's (``make ir-top``)
     - 5cf6935 on route-bb93246
     - 5.61% VDD and 5.19% VSS against sign-off's 5.61% and 5.18%; 2.00% and 2.10% before (``top_ir.rst``)
   * - top IR drop of the grid with centred M7 pairs and M8 and M9 at 5.4 um, predicted (``make ir-top`` on the
       clock-tree top with its grid rebuilt)
     - 9f2d29e
     - 1.15% VDD and 1.17% VSS, 2.03% and 1.99% with the lane of a6e43a1; 2.71% and 2.44% with the grid of
       ab360d0 (``top_ir.rst``)
   * - IR drop of both levels from their sign-off reports (``make check-ir``)
     - 5cf6935 on the reports of route-bb93246 and route-f88917e
     - FAIL: 8.25% on VDD and 7.20% on VSS (at most 3%)
   * - flat timing of both routed levels (``make flat-timing``)
     - 88f63a1 on route-f88917e and route-bb93246
     - func: setup -88.8 ps on 306 endpoints at SS, hold -33.5 ps at SS and -59.2 ps at FF (328 endpoints), worst
       from lane outputs into the merger; shift, with ``scan_en`` free: hold -172.7 ps at SS and -104.5 ps at FF.
       Fails, as it must on these misses
   * - lane clock tree, sign-off figures
     - f88917e
     - 302 ps at SS, 226 ps at TT, 184 ps at FF from ``clk`` to the registers; 60 ps between registers
   * - lane clock pin slew, tree stage on estimated wires (``make clock-slew-lane``)
     - 49e91b0 on place of the main build
     - pass: 10,909 pins, worst 37.2 ps at SS, 34.4 at TT, 33.7 at FF (at most 45). The main build's tree fails at
       every corner, worst 67.7 ps at a register and 153.9 at an SRAM at SS (``lane_clock_slew.rst``)
   * - lane clock pin slew of the area work's lane, tree stage on estimated wires (``make clock-slew-lane``)
     - 6125be3 on place of the main build (7ae987c with 795f8b1)
     - pass: 10,691 pins, worst 35.1 ps at SS, 31.7 at TT, 31.5 at FF (at most 45), against 74.7, 71.2 and 69.9 ps
       with 58, 30 and 28 pins over before the slow leaves were split (``lane_routed.rst``)
   * - reserved M6 bands, routed lane (``make check-bands``)
     - e187eb2
     - free: no wire, via, strap or pin in a band
   * - clock figures across both routed levels (``make clock-figures``)
     - 88f63a1 on route-f88917e and route-bb93246
     - FAIL: at SS the top's own registers are clocked 586 to 914 ps after ``clk`` (328 ps apart), each lane's
       registers within 61 ps; the lanes' registers lie 52 to 134 ps before the top's registers at their boundary,
       against 58.8 ps
   * - IR drop of both routed levels added per rail (``make check-ir``), 104 bumps
     - c3593be on route-f88917e and route-bb93246
     - FAIL: VDD 1.20% in the lane and 2.00% at the top, 3.20% in all; VSS 0.93% and 2.10%, 3.03% in all
       (at most 1%, 2% and 3%). The lane of the second pass drops 0.88% at sign-off
   * - outline, channels and SLVT of both routed levels (``make check-layout``)
     - c3593be on route-f88917e and route-bb93246
     - pass: lane 52.0%, 1.023:1, channels 9.6 um, SLVT 7.2% in the lane and 11.3% at the top
   * - reserved M6 bands, lane second pass (``make check-bands``)
     - 155003c
     - FAIL: 4 of 1,521 M6 signal shapes reach 24 to 88 nm into a band (``lane_names.rst``)
   * - scan shift on the placed lane (CI)
     - fcfd006
     - four chains of 2,724 or 2,725 flip-flops shift; a broken chain fails
   * - Murphi models (``make model``)
     - e54c1a9
     - every fixed model passes and every variant fails as expected, 35 runs in 23 minutes; the launch-order variants
       of the lane engine model do not fail at its size and are not run (model guide, Counterexamples and the bench)
   * - every bench run from random start states (``make reset-start``)
     - 795f8b1
     - pass: 48 of 48 from seed1, seed2, seed3 and ones, and 58 of 58 from seeds 4 to 32. On 260efd3, the old reset
       distribution, every run fails from seed2 (``reset_start.rst``)
   * - gate simulation of the top's synthesized netlist (``signoff run --only gatesim``)
     - 795f8b1
     - pass: all 12 runs from seed1, seed2, seed3 and ones; the final netlist was not built. On 260efd3 every run
       fails from seed3 (``reset_start.rst``)
   * - bank latency on the final netlists (``make bank-latency-netlist``)
     - 037f809 on the route-bb93246 top (RTL 5712bb4) with the eco-a6e43a1 lane, and with its own route-f88917e lane
     - pass on both: 6 cycles for all 4 lanes by 8 banks, each pair in four phases, 128 requests
   * - bank latency, bad inputs (``make test-bank-latency-bad``)
     - ba356d2 on the route-bb93246 top with the eco-a6e43a1 lane
     - every case fails as it must: an expected 7 cycles in both benches, and a top without the request register of
       index bank 2, which reads 5 cycles in that column for every lane
   * - scan shift through the top's 20 chains (``make scan-top``)
     - ba356d2 on the route-bb93246 top
     - pass: 48,786 flip-flops, chains of 1,298 to 2,725, with the route-f88917e lanes; 48,722 flip-flops, lane chains
       of 2,720 and 2,721, with the eco-a6e43a1 lanes, whose four chains also shift alone (``make scan-lane``)
   * - four-state reset on the final netlists (``make fourstate-netlist``)
     - ba356d2 on the route-bb93246 top with either lane
     - pass with ``scan_out`` left out. With it, on the eco-a6e43a1 lanes, 19 of the 20 ``scan_out`` bits stay
       unknown until the first shift, because their chains end on flip-flops without a reset
   * - gate simulation of the top's final netlist (sign-off's gatesim in the full run of final-39bc854)
     - 58c4163
     - pass: all 12 runs on the synthesized and the final netlist, each from seed1, seed2, seed3 and ones
       (``top_final.rst``)
   * - every bench run from random start states (``make reset-start``), with the reset-length and first-cycle checks
     - e8f8b6a
     - pass: 48 of 48 from seed1, seed2, seed3 and ones, and 58 of 58 from seeds 4 to 32
   * - the top's cells per unit on bad statistics (``make test-top-units-bad``)
     - 3c6b416
     - every bad file fails as it must: missing, unparsable, without modules, truncated before the design hierarchy,
       and one cell short of the design's total (``top_area.rst``)
   * - ``signoff run signoff/lzc_lane.toml --only bench --record``
     - 1f5f8f5
     - pass: 12 runs; 3.076 record bytes per cycle in 12,286 cycles written to ``signoff.csv`` in place of release
       1.0's 1.525 in 24,785; that file's other rows are still release 1.0's
   * - lane sign-off in ``make signoff``
     - 1f5f8f5
     - fails beyond ``signoff/pending`` on setup at SS in functional mode, -24 ps (25 of 27,498 endpoints, TNS
       -0.319 ns, worst from ``irsp_fresh[5]`` to ``bk_dreq_addr[7]``), and on the record's cell area, 14,141 um2
       against release 1.0's 10,022; both are now pending rows
   * - lane clock tree stage (``make cts-lane``)
     - adf34bc
     - before repair setup -92 ps (TNS -36.1 ns) at the slots' clock gate enables and hold -69 ps; after 129 minutes
       on four threads setup -19 ps (TNS -0.253 ns, worst into ``bk_dreq_addr[0]``), hold -47 ps (TNS -9.9 ns), 96,312
       cells, 53.5% of the core
