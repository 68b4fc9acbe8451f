# Kinvara-LZC

Kinvara-LZC is the record compressor of an SSD key-value controller. It compresses records of 64 to 512 bytes
against a 32 KB trained dictionary and the record's own earlier bytes, codes literals with a preset Huffman table
and sequences with three preset FSE tables, and sends one frame per record, in record order. It is built in ASAP7
at 850 MHz as four placed instances of the lane partition `lzc_lane` and a top, `kinvara_lzc`, which holds the
shared dictionary and hash index in eight SRAM banks, the bank crossbar, the record distributor and the output
merger. The design is **not signed off**: the open items are listed below and in `signoff/pending`.

![Routed top with its four lanes and eight banks, power mesh hidden](runs/kinvara_lzc_route_small.png)

Release 1.0's routed top, of flow f532030 on the lane of flow 7f7dd1b (`make pictures`). The full-size pictures are
`runs/kinvara_lzc_route.png` and, for the lane with its macros named and its M6 bands hatched,
`runs/lzc_lane_route.png`. Release 2.0's placed lane and top are in `runs/lane_r2_place.png` and
`runs/top_place.png`.

The specification is in `doc/specification.rst`, the ports in `doc/interface.rst`, the hand-off in
`doc/integration.rst` and the design review in `doc/design_review.rst`. Every figure below names the record in
`runs/` that made it.

## Targets and results

Release 2.0 on this branch, with the lane engine at its RTL freeze. Both levels are placed. `make signoff` on 1f5f8f5
builds the lane to its final layout, which misses setup at SS; the top of release 2.0 is not routed.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput on the sustained workload (the `workload` bench run of 160 key-value records of 67 to 512 bytes with the trained dictionary, index and tables, all in `tests/cases`) | at least 3.0 record bytes per cycle | 3.076 in 12,286 cycles (met), every lane within -1.3% to +0.9% of the throughput model of the same rules against the bench's bound of 2.5%; 12 of 12 bench runs pass | `make bench` and sign-off's bench, `runs/engine_rtl.rst`, cda6906, unchanged to the cycle at a7f3d64 (`runs/lane_setup.rst`) |
| compression of the workload | | 2.547 with frame headers (2.788 payload alone), tables trained on the lane engine's parse | `make cases`, e82fab0 |
| bank latency, every lane and bank | at most 8 cycles, equal for all | 6 cycles for all 32 pairs (met) | `make bank-latency`, a7f3d64 |
| cells per lane | plan 69,100 | 78,044 after synthesis (13,321 flops, 10,378.7 um2); 87,055 with the hierarchy kept at ec14c13 (26% over the plan); 81,638 placed | `make synth-lane`, `make place-lane`, `runs/lane_setup.rst`, a7f3d64; `make lane-units`, ec14c13 |
| cells at the top | plan 24,460 | 20,223 after synthesis; 23,430 placed | `make synth-top`, `make place-top`, `runs/lane_setup.rst`, a7f3d64 |
| lane outline | 52% after hold repair, at most 1.4:1 | 169.056 x 182.4 um (30,836 um2), 19 M6 bands, 1.08:1, from the synthesized area with release 1.0's factor of 1.262, where the final lane of 1f5f8f5 takes 1.36 (see Status) | `make floorplan-lane`, `runs/lane_setup.rst`, a7f3d64 |
| lane setup at SS, placed, scan flops, ideal clock | within 5% of 1,176 ps (-58.8 ps), held by `make check-place-lane` in CI | WNS -6 ps, TNS -0.11 ns (met); no endpoint fails after the first setup repair and no cell is swapped to SLVT; 48.5% utilization, 10.6% SLVT | `make place-lane`, `make check-place-lane`, `runs/lane_setup.rst`, a7f3d64 |
| top setup at SS, placed on the placed lane's views | within 5% of 1,176 ps (-58.8 ps) | WNS -1 ps, TNS -0.004 ns (met), in the distributor's configuration data; worst path into a lane +332 ps, bank protocol paths over 450 ps; the placed lane's views read its clock-to-output arcs early (`runs/top_place.rst`) | `make views-lane-place`, `make place-top`, `runs/lane_setup.rst`, a7f3d64 |
| top die | from the lane's outline | 585.936 x 394.368 um, lanes 9.6 um apart in each column, 13 x 9 supply bumps at 43.2 um (`make floorplan-top`, `make bumps`, `runs/lane_setup.rst`, a7f3d64); top IR drop estimated at 1.14% VDD and 1.44% VSS against 2% on a scaled lane of the 582.96 um die, not run again | `make ir-top`, `runs/top_place.rst`, flow f1c65ce |
| lane setup at SS, routed, functional mode | not negative | -24 ps, 25 of 27,498 endpoints, TNS -0.319 ns, worst from `irsp_fresh[5]` to `bk_dreq_addr[7]` (missed, in `signoff/pending`); every other slack item passes | lane sign-off in `make signoff`, 1f5f8f5 |
| lane cell area, routed | | 14,141 um2, 1.36 times the synthesized area (the outline assumes 1.262) | lane sign-off in `make signoff`, 1f5f8f5 |
| early sign-off, both levels | no unconstrained endpoint, no constraint that matches nothing | `SIGNOFF PARTIAL` with every judged check passing on both placed levels: lane 55,200 endpoints, top 26,670 on the placed lane's views (met) | `signoff run --early` on the placed databases, `runs/lane_setup.rst`, a7f3d64 |
| gate simulation | every bench run on the netlists | every one of the 12 runs passes on the lane's synthesized netlist from four start states (48 runs), and on the top's synthesized netlist with the lanes as RTL (48 runs); the lane's sign-off in `make signoff` on 1f5f8f5 passes it on the final netlist too, and the top's final netlist does not exist yet | sign-off's gatesim, a7f3d64; 1f5f8f5 |
| coverage | 90% of lines and branches | lane 99.94% and 99.19%; top 99.68% and 98.91% | sign-off's coverage, a7f3d64 (CI's trial) |
| mutants | 26 of 30, 14 of 20 in control | lane 25 and 15, top 25 and 16 (both missed on all modules; the lane's two more are the draw's, which moved with the changed `lane_positions`; the top's draw took the lane's status term, which no output of the top shows and `make lane-idle` catches) | sign-off's mutants, a7f3d64 (CI's trial), `runs/mutants.rst` |

Release 1.0 (commit 1abd8f0), routed and signed off at the lane, with its lane engine of 1.525 record bytes per cycle:

| target | specification | measured | run, commit |
|---|---|---|---|
| lane setup and hold, routed, both modes, SS, TT and FF | not negative | setup +0.015 ns at SS; hold +0.006 ns at FF and +0.014 ns at TT (met) | lane sign-off, `SIGNOFF PASS`, `runs/lane_routed.rst`, flow 7f7dd1b |
| lane clock insertion delay | 300 ps at SS | 315 ps mean at the port registers at SS | lane sign-off, 7f7dd1b |
| lane clock slew | 60 ps at TT | 37.8 ps worst in sign-off, port registers within 16.0 ps of their mean at SS (met); 42.0 ps at SS on the flow's extraction of 15c11e6 | lane sign-off, 7f7dd1b, and `make clock-slew-lane`, `runs/lane_routed.rst` |
| lane M6 bands | free of lane wires | free: none of 1,564 M6 signal shapes in a band (met) | `make check-bands`, `runs/lane_eco.rst`, a6e43a1 |
| lane DRC, LVS, router violations | none | pass (48 of 240 windows), pass, 0 | lane sign-off, 7f7dd1b |
| lane slew, capacitance, fanout | Liberty's limits (320 ps slew) | none over (met) | lane sign-off, 7f7dd1b |
| static IR drop, lane | 1% of 3% | 0.76% (5.3 mV) worst rail (met); 1.21% VDD before the SRAM clock leaves were moved (15c11e6) | lane sign-off, `runs/lane_routed.rst`, 7f7dd1b |
| static IR drop, top | 2% of 3% | 1.15% VDD, 1.10% VSS (met); summed with the lane, 1.83% VDD and 1.86% VSS against 3% (`make check-ir`) | `make signoff` of release 1.0, 1abd8f0, `runs/top_final.rst` |
| top setup and hold, routed, both modes, SS, TT and FF | not negative | setup +0.029 ns at SS; hold +0.004 ns at FF, +0.020 ns at TT and +0.028 ns at SS (met) | `make signoff` of release 1.0, 1abd8f0 (flow f532030) |
| top port skew, clock slew | 58.8 ps (5%), 60 ps at TT | 39.9 ps at SS, 0 of 612 port registers over (met); 45.9 ps (met) | `make signoff` of release 1.0, 1abd8f0 |
| top slew and capacitance | Liberty's limits (320 ps slew) | none over (met) | `make signoff` of release 1.0, 1abd8f0 |
| top routing, DRC, LVS, RTL comparison, gate simulation | pass | router 0 violations, DRC pass (411 of 2,052 windows), LVS pass, rtl pass, every bench run passes on the final netlist | `make signoff` of release 1.0, 1abd8f0 |
| flat timing across both levels, both modes, SS and FF | not negative | setup +6.4 ps at SS, +34.5 ps on the worst path into a lane; hold +4.1 ps at FF (met) | `make flat-timing-final` in `make signoff` of release 1.0, 1abd8f0 |
| SLVT share | at most 35% of cells | 7.2% lane routed, 15.5% top routed | `make check-layout`, lane sign-off, release 1.0 |

Release 1.0's full `signoff run` runs of the top are recorded in `runs/top_final.rst`. `runs/signoff.csv` holds release
1.0's figures of both levels, but for the lane's bench figures, which are release 2.0's (3.076 in 12,286 cycles,
`signoff run --only bench --record` on 1f5f8f5).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels signs
the design off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout,
the ORFS ASAP7 platform at `/opt/orfs/flow/platforms/asap7`, Python 3 with numpy and pytest, and, for `make model`
only, rumur.

## Use

| command | what it does |
|---|---|
| `make test` | the test suite of every landing: model tests, lock, design and bench of both levels, the bank-latency bench, `make bench` with its bad inputs, the status tests of both levels with their bad inputs, the random-start runs, the lane's flow through placement with its checks, early sign-off of the top |
| `make bench` | every run of the top-level testbench on the RTL, with the lane accounting, each lane held to the throughput model in the workload run, and the bank rules at the lane ports |
| `make record-hold`, `make test-record-hold-bad` | the case in which every lane waits for its record table's entry, and the same case on a lane without that rule, which must fail |
| `make lane-idle`, `make test-lane-idle-bad` | a lane on its own, with `st_idle` checked in every cycle around a record of one beat, of three beats back to back and with gaps after the first or second beat; and the same on a lane without the hold of `st_idle` in the cycle of `record_start`, which must fail |
| `make top-idle`, `make test-top-idle-bad` | the top with `st_idle` and `st_error` checked in every cycle around each configuration packet, back to back and with a gap before the last beat, and one record; and the same on a top without the hold of `st_idle` for beats just sent to a lane, which must fail |
| `make test-lane-bound-bad`, `make test-bank-rules-bad` | the workload run with every lane held to 5% below the model, and the bank rules on a lane that launches to the next bank; both must fail |
| `make reset-start` | every run of the testbench from the random start states of gate simulation, and two short runs from 29 more |
| `make bank-latency` | the bank latency of every lane and bank |
| `make bank-latency-netlist`, `make test-bank-latency-bad` | the bank latency on the final netlists of the top and its four lanes (`LATENCY_TOP_NETLIST`, `LATENCY_LANE_NETLIST`), and the check on a wrong bound and on a top without one bank's request register |
| `make model-test`, `make cases` | the reference model's tests, and the test cases it writes, with the workload's cycles per record |
| `make throughput` | the cycle-level throughput model |
| `make model` | the Murphi models of the bank protocol and of the lane engine's positions and line buffer (outside CI) |
| `make synth`, `make positions-table`, `make lane-units`, `make top-units`, `make test-top-units-bad` | synthesis of both levels, the lane at each `LANE_POSITIONS`, the cells per unit of the lane and of the top, and the top's table on bad statistics, which must fail |
| `make place`, `make check-place` | floorplan, grid and placement of both levels, and their checks; the lane's check also fails when its placed setup at SS, with estimated wires, is worse than 5% of the period below zero (-58.8 ps) |
| `make final` | both levels to GDS: clock trees, routing, extraction, the lane's views and the top's merged GDS |
| `make eco-lane`, `make eco-top`, `make eco2-top`, `make swap-top` | each level's ECO on its routed database: slew, setup and hold repair on the extracted wires, then routing of the changes. The top runs it twice, the second time on the first round's extraction, and then swaps thresholds in place on the last setup and hold misses, as the lane's swap stage does. All are in the chain to their level's final database |
| `make clock-slew-lane` | the slew at every register, clock gate and SRAM clock pin of the lane's tree stage at SS, TT and FF, on estimated wires, against 45 ps (`CLOCK_SLEW_STAGE` names another stage) |
| `make pictures` | the layout pictures of both levels under `runs/` |
| `make signoff` | `signoff run` of the lane and then the top, the project's own checks and the hand-off views |
| `make views`, `make integration-tables` | the hand-off views of both levels under `build/views` (layouts, netlists, parasitics, constraints, the lane's abstract, timing views and port budgets, flat timing), and the tables of the integration guide from them |
| `make check-layout`, `make check-ir`, `make flat-timing`, `make clock-figures`, `make scan`, `make fourstate` | the project's own checks: M6 bands, outline, channels and SLVT; IR drop of both levels added per rail from their sign-off reports; flat timing across both levels; clock figures; scan shift; four-state reset. `make signoff` runs them on the final layouts with the bank latency on the RTL and the netlists and the random-start bench runs |

`make test` is what CI runs. Generated files are written under `build/`. It runs three groups side by side, each
with a pinned thread count: the lane's placement and the checks on it (6 threads, 2 for global placement), the top's
sign-off run with coverage and mutants (4), and the rest followed by the lane's sign-off run (4). Make builds the
placement step four targets at once, so the flow's gates run beside global placement, and the scan and layout checks
start as soon as the lane is placed. At commit a7f3d64 `.ci/run` passed all 20 steps in 49 minutes on a clean
clone with an empty HOME, held to 10 of this machine's 15 cores. The lane's placement sets the time. It placed the
lane after 46 minutes: synthesis took 6, the grid and global placement 27 on two threads beside the other groups, and the
placement stage 11, since its setup repair now ends with no endpoint failing. The top's sign-off run with coverage and
mutants took 28 minutes and the lane's 14 beside it. The run is still over the 20 minutes aimed at, and the lane's
global placement is where it must be cut.

## Status

Release 1.0 is commit 1abd8f0 (`doc/release_notes.rst`) and stays the released design. Its lane passes sign-off in
full, and its top is open on the workload goal (1.525 record bytes per cycle against 3.0) and on mutants. To rebuild
it, clone the repository, check out 1abd8f0 and run `make signoff` there, as that commit's README describes.

This branch holds release 2.0, whose lane engine reaches the workload goal. Its RTL is frozen at commit cda6906: every
bench run passes and the lane placed at SS is within 5% of the period. The engine registers the pick of a pending
candidate and the demand of `lane_match`, which costs 3.8% of the workload's cycles against the RTL of 593b17a
(`runs/engine_rtl.rst`, Release 2.0). The specification and the throughput model take those rules, and every lane
stays within 2.5% of the model. The match step stays one cycle. Since the freeze the RTL changed only for findings of
the design review (`doc/design_review.rst`, Review of the release 2.0 lane engine), without changing a cycle of the
workload: the line preload of `lane_match` that never fired was taken out (L11, 6540e2c), the lane's owned-bank
assertions that could not fail gave way to a check of every lane request at the top (L5, 3cc922d and ec14c13), and
the record table's size is checked at elaboration (L7, 1b81833). The status output `st_idle` was then brought to the interface's
definition at both levels (lane 1e66efb, top 5e0c70b; `make lane-idle` and `make top-idle`), again without changing
a cycle of the workload. Last, the line buffer works out its allocation for each prefetch choice side by side and
selects at the end, and the fresh candidate's lookup reads its own copy of the index word (a7f3d64), so that the
placed lane meets the 5% figure of -58.8 ps with 53 ps to spare, again without changing a cycle
(`runs/lane_setup.rst`).

The lane synthesizes with its own ABC script, which maps for delay and is given the SRAM outputs' arrival
(specification, Synthesis). Its outline is derived at 52% from the RTL's area and grows from 26,071 to
30,836 um2, and the top's die, bump array and IR shares follow it (specification, Floorplan and Bumps). Global
placement now spreads the cells over the whole outline at their density after hold repair (`runs/lane_r2_place.rst`).

Not yet done for release 2.0, and the next work:

- The lane's final layout misses setup at SS by 24 ps (see the table), and its cells take 14,141 um2, against
  10,022 in the record of release 1.0; both stand in `signoff/pending` (`make signoff`, 1f5f8f5). The clock tree
  stage costs the margin of placement: before its repair the lane reads setup -92 ps, TNS -36.1 ns, at the slots'
  clock gate enables, whose gates take their clock early in the tree. The stage takes 129 minutes on four threads,
  most of it in that repair, and ends at setup -19 ps (TNS -0.253 ns) and hold -47 ps (TNS -9.9 ns), with 96,312
  cells at 53.5% of the core (`make cts-lane` on adf34bc, whose flow is that of 1f5f8f5).
- The top was placed on views of the placed lane, with an ideal clock at both levels. It has no tree, routing, ECO or
  full sign-off run, and its rows in `runs/signoff.csv` are release 1.0's.
- The lane's mutants score 25 of 30 and the top's 25 of 30 against 26, with survivors that no bench of that level
  can catch (`runs/mutants.rst`). The lane's die area goal still holds release 1.0's outline. All three stand in
  `signoff/pending`.
- `make test` takes 49 minutes (see Use), well inside the 180 allowed but over the 20 aimed at, because the lane's
  synthesis and global placement take over half an hour of it.
