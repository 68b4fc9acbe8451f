# Kinvara-LZC

Kinvara-LZC is the record compressor of an SSD key-value controller. It compresses records of 64 to 512 bytes
against a 32 KB trained dictionary and the record's own earlier bytes, codes literals with a preset Huffman table
and sequences with three preset FSE tables, and sends one frame per record, in record order. It is built in ASAP7
at 850 MHz as four placed instances of the lane partition `lzc_lane` and a top, `kinvara_lzc`, which holds the
shared dictionary and hash index in eight SRAM banks, the bank crossbar, the record distributor and the output
merger. The design is **not signed off**: the open items are listed below and in `signoff/pending` and `tb/pending`.

![Placed top with its four lanes](runs/kinvara_lzc_place.png)

The specification is in `doc/specification.rst`, the ports in `doc/interface.rst` and the design review in
`doc/design_review.rst`. Every figure below names the record in `runs/` that made it.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 3.0 record bytes per cycle | 1.525 (missed) | `workload` bench run, e4edd38 |
| bank latency, every lane and bank | at most 8 cycles, equal for all | 6 cycles for all 32 pairs | bank-latency bench, e4edd38 |
| cells per lane | about 24,000 | 65,310 at `LANE_POSITIONS` = 8 (missed) | `runs/placed.rst`, e4edd38 |
| cells at the top | about 15,000 | 20,437 (missed) | `runs/positions.rst`, 5712bb4 |
| placed setup at SS, lane | within 5% of 1.176 ns | +0.011 ns, TNS 0 | `runs/placed.rst`, e4edd38 |
| placed setup at SS, top | within 5% of 1.176 ns | +0.011 ns, TNS 0 | `runs/placed.rst`, e4edd38 |
| lane outline and die | at most 1.4:1, 52% utilization | lane 153.7 x 163.2 um (1.06:1), 48.8% placed; die 555.2 x 356.0 um | `runs/placed.rst`, e4edd38 |
| SLVT share | at most 35% of cells | 8.6% lane, 17.4% top, placed | `runs/placed.rst`, e4edd38 |
| coverage | 90% of lines and branches | lane 98.6% and 97.7% | `runs/README.rst`, bdc4cdc |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 17, lane 27 and 16 | `runs/mutants.rst` |

Routing, clock trees, hold, IR drop, DRC, LVS and the full sign-off run have not been done yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels signs
the design off. It also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout,
the ORFS ASAP7 platform at `/opt/orfs/flow/platforms/asap7`, Python 3 with numpy and pytest, and, for `make model`
only, rumur.

## Use

| command | what it does |
|---|---|
| `make test` | the test suite of every landing: model tests, lock, design and bench of both levels, the bank-latency bench, the lane's flow through placement with its checks, early sign-off of the top |
| `make bench` | every run of the top-level testbench on the RTL |
| `make bank-latency` | the bank latency of every lane and bank |
| `make model-test`, `make cases` | the reference model's tests, and the test cases it writes |
| `make throughput` | the cycle-level throughput model |
| `make model` | the Murphi models of the bank protocol and the line buffer (outside CI) |
| `make synth`, `make positions-table` | synthesis of both levels, and the lane at each `LANE_POSITIONS` |
| `make place`, `make check-place` | floorplan, grid and placement of both levels, and their checks |

`make test` is what CI runs. Generated files are written under `build/`.

## Status

Both levels are synthesized and placed with setup met at SS, and the RTL passes its bench, coverage and mutants at
both levels. Open:

- The sustained workload gives 1.525 record bytes per cycle against 3.0. The specification's rules give 2.10 at the
  chosen 8 positions in flight, so the target needs about 20 positions or a smaller lane.
- A lane has 65,310 cells and the top 20,437, against estimates of 24,000 and 15,000.
- Clock trees, routing, GDS, the views of a routed lane, the scan shift simulation, the four-state simulation, flat
  timing, IR drop and the full `signoff run` have not been done.

The misses stand with their figures in `signoff/pending`, and `runs/` explains them.
