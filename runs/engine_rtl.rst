Lane engine RTL
===============

The lane RTL in ``rtl/next`` implements most of the rules of the specification's next lane engine. Its ``lzc_lane``
holds ``LANE_POSITIONS`` = 24 index-stage positions and a line buffer of ``LANE_LINES`` = 12 entries apart from them.
The workload run of the testbench (``make bench-next``) gives 3.192 record bytes per cycle at a0ad057 (3.191 at
610c52c), against 3.0 required and 1.525 for the frozen RTL of 7ae987c, and every run passes. The lane synthesizes
16.0% over the cells that the frozen outline holds (see Cells) and misses setup at SS by 837 ps on its synthesized
netlist at a0ad057 (see Setup timing at SS). The second timing attempt brought the miss to 221 ps at ccd7156 with the
same cycles, at 18.5% over the outline (see Second timing attempt). The frozen RTL in ``rtl/`` therefore stays the design that the flow,
sign-off and CI build, and ``rtl/next`` holds the engine's five changed files under their own module names, so that
the engine can be built and tested beside it.

The work was done on a branch on which these files replaced their namesakes in ``rtl/``. Commits named below are
commits of that branch, except where a commit of the main line is named as such. The RTL of branch commit 610c52c,
unchanged by the branch's later commits, landed as ``rtl/next`` at 8733623.

What each unit does now
-----------------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``lane_hash``
     - takes two positions a cycle and appends those not squashed to its queue of 8 in the cycle of their hash, so a
       position can issue in the next cycle. Only the even position of a pair reads and writes the heads. The chain
       SRAM is addressed by bucket and holds the head that the bucket's current head replaced, so head and chain are
       read together and reach the queue entry, or the issue, one cycle after the hash.
   * - ``lane_positions``
     - 24 positions and 12 line entries with one reference bit per position and entry. In every cycle the demand of
       ``lane_match`` and one pending candidate take their lines, with up to four new entries. The candidate is A of
       an index word that arrives in that cycle, else the pending candidate nearest to the oldest position. Line
       requests go only to the bank owned at their launch edge, the lines of the step that ``lane_match`` waits for
       first, then the oldest position's other lines, then the others in allocation order. The reissue paths of line
       and index requests are gone.
   * - ``lane_match``
     - hands the count of every compare to ``lane_select`` in the compare cycle, without the result register, and its
       demand to ``lane_positions`` in the cycle of the need, without the demand register.
   * - ``lane_select``
     - decides in the compare cycle of the last step and keeps the bound, which it raises from every cumulative count
       of four bytes or more and sets back to the pointer at each release.
   * - ``lzc_lane``
     - sizes the units by ``LANE_POSITIONS`` and ``LANE_LINES`` and carries the bound to ``lane_hash`` and
       ``lane_positions``.

The squash of a position between the pointer and the bound takes effect a cycle after the count, two cycles after
the step, in the hash queue, the index stage and the line buffer alike, because all three compare against the same
registered bound.

Attempts
--------

Each row is one commit, with the workload run's ``FIGURE bytes_per_cycle`` and ``FIGURE cycles`` and whether all
12 runs passed. No attempt failed the bench. One attempt was not kept and has no commit: the specification's choice
of the cached entry used longest ago, in place of the lowest-numbered cached entry, tracked with a 12 by 12 matrix of
the order of use (references and allocations). On the tree of 610c52c it gave 3.172 record bytes per cycle (11,915
cycles) against 3.191, and all three runs that were tried (workload, ``mix512``, ``selfmatch``) passed.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - bytes per cycle
     - cycles
     - runs
   * - 9ff26a9
     - the lane of 7ae987c, before this work
     - 1.525
     - 24,785
     - 12 of 12
   * - 6a3cdc6
     - heads on even positions, cases regenerated
     - 1.554
     - 24,324
     - 12 of 12
   * - ebec979
     - 24 positions, 12 line entries
     - 2.341
     - 16,147
     - 12 of 12
   * - 23c7f00
     - two reference operations a cycle, owned launches only
     - 2.520
     - 14,996
     - 12 of 12
   * - 90f486e
     - no result register
     - 2.576
     - 14,671
     - 12 of 12
   * - fef663b
     - two positions a cycle, queued in the cycle of the hash
     - 2.802
     - 13,488
     - 12 of 12
   * - 54351a5
     - bound squash
     - 3.127
     - 12,088
     - 12 of 12
   * - 9fe5b08
     - takeover fix, shared distance compares, no index reissue path
     - 3.127
     - 12,088
     - 12 of 12
   * - 503c0a2
     - the waiting step's lines launch first
     - 3.143
     - 12,024
     - 12 of 12
   * - 5331863
     - no demand register
     - 3.160
     - 11,959
     - 12 of 12
   * - 610c52c
     - candidate A's lines taken in the cycle of its index word
     - 3.191
     - 11,844
     - 12 of 12
   * - 9da8a7f
     - the pick of a pending candidate registered, reverted in a1ed919
     - 3.100
     - 12,191
     - 12 of 12

The bound gave the largest single step after the size. Before it, positions inside a long match were issued,
looked up and given lines until the match resolved, and they held 24 positions and 12 entries that the positions
after the match needed.

Other sizes and a line-buffer fault
-----------------------------------

To see whether fewer positions or entries would do, the workload run was repeated on copies of the RTL whose
parameter defaults were changed in the build folder (the bench never overrides them):

.. list-table::
   :header-rows: 1

   * - ``LANE_POSITIONS``
     - ``LANE_LINES``
     - RTL
     - bytes per cycle
   * - 24
     - 12
     - 54351a5
     - 3.127
   * - 20
     - 12
     - 54351a5
     - 2.981
   * - 16
     - 12
     - 54351a5
     - 2.770
   * - 20
     - 10
     - 54351a5
     - fails, frame 118 differs from the model
   * - 20
     - 10
     - 9fe5b08
     - 2.937
   * - 20
     - 10
     - 5331863
     - 3.000
   * - 16
     - 8
     - 5331863
     - 2.703
   * - 20
     - 10
     - 610c52c
     - 2.889

At 5331863 every run of the bench also passed at 20 positions with 10 entries and at 16 with 8, where takeovers are
frequent. The change of 610c52c helps at 24 and 12 but costs 0.11 at 20 and 10, where the lines that it takes early
for younger positions crowd out the oldest's. Only 24 positions reach 3.0 at the present commit, so the size cannot be
cut to fit the outline without losing the requirement.

The failure at 20 and 10 was a fault of ``lane_positions``. Position 87 of record 118 measured candidate A at 3 bytes
instead of 11, because the entry tagged with line 1021 held line 1022. In one cycle the demand's first line had taken
the last cached entry and its second line had found none, so the takeover picked the same entry, and line 1022 was
launched into the entry of line 1021. The takeover now leaves out the entries allocated in that cycle (commit 9fe5b08).
Two assertions check that no entry is allocated twice in a cycle and that no two entries hold the same line. With the
fix undone, the first fails at 20 positions and 10 entries (``line entry allocated twice in one cycle``) about 2,600
cycles before the wrong frame. The workload at 24 and 12 never reached the case, and its cycles are unchanged by the
fix.

Accounting against the model
----------------------------

The model was run at the same rules with ``FROZEN_RTL`` less the reference port and the result register and with
one hash cycle (``hash_stages`` = 1), because a position hashed in one cycle issues at the earliest in the next. It
gives 3.289 record bytes per cycle on one copy of the workload (11,492 cycles) and 3.290 repeated. The bench gives
3.191 at 610c52c, 3.0% below it, and gave 3.127 at 54351a5, 4.9% below. The earlier records had 2.4% at 8 positions
and 3.9% at 16. Before the work, the model with the frozen RTL's pipeline at 8 positions and the new parse gave 1.564
against the bench's 1.554 at 6a3cdc6.

Fractions of cycles, the mean of the four lanes, on the workload (bench of ``tb/lane_account.sv``, model's
``select_states``):

.. list-table::
   :header-rows: 1

   * - state
     - bench, 6a3cdc6
     - model before (8, frozen RTL)
     - bench, 54351a5
     - bench, 610c52c
     - model at the same rules (24)
   * - no record
     - 0.059
     - 0.069
     - 0.053
     - 0.058
     - 0.051
   * - not issued
     - 0.165
     - 0.150
     - 0.013
     - 0.015
     - 0.023
   * - index word
     - 0.161
     - 0.163
     - 0.062
     - 0.070
     - 0.082
   * - line
     - 0.310
     - 0.311
     - 0.393
     - 0.366
     - 0.334
   * - step
     - 0.067
     - 0.067
     - 0.135
     - 0.138
     - 0.143
   * - choice
     - 0.028
     - 0.028
     - 0.056
     - 0.057
     - 0.059
   * - literal
     - 0.072
     - 0.072
     - 0.144
     - 0.147
     - 0.152
   * - index register
     - 0.047
     - 0.048
     - 0.031
     - 0.035
     - 0.039
   * - oldest register
     - 0.034
     - 0.034
     - 0.054
     - 0.055
     - 0.057
   * - dispatch
     - 0.028
     - 0.028
     - 0.056
     - 0.057
     - 0.059
   * - result
     - 0.028
     - 0.028
     - 0.000
     - 0.000
     - 0.000
   * - record end
     - 0.002
     - 0.002
     - 0.003
     - 0.003
     - 0.003
   * - cycles
     - 24,324
     - 24,172
     - 12,088
     - 11,844
     - 11,492

The step, choice and literal rows agree in cycles (1,634 steps at 610c52c against 1,643 in the model), so both do
the same work. At 54351a5 the whole difference of 596 cycles was in line waits, 4,751 cycles in the bench against
3,838 in the model, partly offset by fewer cycles waiting for index words. The bench then had 0.022 of its cycles
with no entry for the needed line, where the model had none. Three causes were found and each was removed in a commit
of its own. The oldest position's current step launched behind its other lines (503c0a2), the demand of
``lane_match`` reached ``lane_positions`` a cycle after the need (5331863), and a candidate's lines were referenced a
cycle after its index word (610c52c). The line waits of 610c52c:

.. code-block:: text

   ACCOUNT no entry           0.006   0.005   0.006   0.005   0.005
   ACCOUNT not launched       0.033   0.031   0.037   0.034   0.033
   ACCOUNT in flight          0.283   0.267   0.329   0.299   0.294
   ACCOUNT held, not loaded   0.032   0.029   0.038   0.034   0.033
   ACCOUNT line requests 15887, 0.335 a cycle in each lane, 0.000 of them rejected

The model has 0.269 in flight and 0.033 not launched. Of the 352 cycles still between them, line waits account for 497
more cycles, mostly in flight, and the bench waits 113 fewer for index words and 86 fewer for issue. Candidate B and the own candidates still take
their lines one candidate a cycle through the pending pick, where the model takes every line of every position at
once, and this was not traced further.

Compression
-----------

With heads on even positions the tables were trained again on the new parse (``make cases LANE_ENGINE=next``
writes them to ``tests/cases/next``), so the workload
compresses 2.547 times, frames with their headers, against 2.585 before (14,837 frame bytes against 14,619 for 37,796
record bytes, commit 6a3cdc6). The specification's 2.544 was taken with the old tables. ``mix512`` goes from 1.730 to
1.714.

Cells
-----

``make lane-units`` (hierarchy kept) on commits 54351a5, 9fe5b08 and 610c52c, against the plan and the synthesis of
7ae987c in the specification:

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized at 7ae987c
     - next engine, estimate
     - synthesized at 54351a5
     - synthesized at 9fe5b08
     - synthesized at 610c52c
     - cell area at 610c52c (um2)
   * - ``lane_positions``
     - 17,377
     - 27,200
     - 38,458
     - 36,859
     - 36,709
     - 4,648.0
   * - ``lane_hash``
     - 7,215
     - 9,600
     - 9,310
     - 9,358
     - 9,358
     - 1,284.6
   * - ``lane_match``
     - 15,407
     - 14,000
     - 18,991
     - 18,662
     - 18,869
     - 2,406.4
   * - ``lane_select``
     - 1,648
     - 1,700
     - 1,778
     - 1,777
     - 1,783
     - 220.0
   * - other units
     - 14,531
     - 16,600
     - 14,519
     - 14,549
     - 14,552
     - 2,101.0
   * - total
     - 56,178
     - 69,100
     - 83,056
     - 81,205
     - 81,271
     - 10,660.0

Flat, the lane has 76,283 cells and 13,607 flops of 10,139.2 um2 on commit 547a6bb (the logic of 54351a5 with its
assertions), and 74,276 cells and 13,241 flops of 9,932.2 um2 on commit 610c52c. The outline holds 8,558 um2 of
synthesized cells (specification, Cells), so the lane is 18.5% over it at 547a6bb and 16.1% at 610c52c. At the
hold-repair factor of 1.262 and with the SRAMs, the cells of 610c52c would fill the frozen outline to about 59%
instead of 52%.

The same RTL with its defaults set to 20 positions and 10 entries (a copy in the build folder) synthesizes with its
hierarchy kept to 73,258 cells of 9,461.8 um2, 11% less, with ``lane_positions`` at 30,134 and ``lane_match`` at
17,410 cells. That size gives 2.889 record bytes per cycle at 610c52c, so it does not meet 3.0 either.

Removing the index reissue path and the index bucket of every position, and measuring each position once from the
pointer, took 1,600 cells out of ``lane_positions`` at 9fe5b08. ``lane_positions`` is still 9,700 cells over its
estimate. Its flops are the 12 line entries (3,072 bits) and 24 position
payloads of about 105 bits each, which is more than the specification's 70, because every position still carries its
record's word, length and cut. Its logic is the selection of
the pending candidate and of the oldest position over 24 payloads, the bound and pointer compares of every position,
and four tag lookups and allocations a cycle. ``lane_match`` grew by 3,600 cells because its line selects and tag
compares now span 12 entries instead of 8. At 610c52c its cell area grew by another 230 um2 with the same cell count,
because the demand now reaches the allocation in ``lane_positions`` in the same cycle and its cells were sized up for
that path.

Other checks
------------

``make bank-latency`` gives 6 cycles for all 4 lanes by 8 banks and passes. ``make reset-start`` passes all 12 runs
from seed1, seed2, seed3 and ones (48 runs) and the two short reset runs from 29 more seeds (58 runs). Both were run
on 547a6bb and again on 610c52c. On 610c52c the runs ``samebank``, ``backpressure`` and ``reset_traffic`` also passed
from seeds 10 to 29 each (60 runs of the bench's program, outside ``make bench``).

On the branch, where this RTL was the lane that sign-off builds, ``signoff run --only lock,design,bench`` passed for
``lzc_lane`` and ``kinvara_lzc`` on branch commit 9e42b88 with ``bench_bytes_per_cycle`` 3.127, and again on the RTL
of 610c52c with 3.191, together with the lane's size check (``synth_cells`` 74,276) and the top's goals. The goals
check there asked for the removal of the workload goal's pending row. On the main line sign-off builds the frozen RTL,
which gives 1.525, so the row stays. The lane's
coverage check passed on 9fe5b08 with 99.5% of lines and 98.7% of branches, and on the RTL of 610c52c with 99.5% and
98.7% again. The only line of the new logic that no run reached is the saturation of the hold counter behind an
assertion.

The lane asserts the rules that its own signals can see. Index and line requests go only to the owned bank, every
response has ``valid`` high, no squashed position is issued or held more than 7 cycles after its squash, and
``lane_hash`` writes the heads at even positions in increasing order, floor((n - 4) / 2) + 1 times a record. Three of
them were seen to fail on a changed copy of the RTL, built in the build folder and run on the workload: a line request
to any bank (``line request for line 61 launched outside the owned cycle of bank 3``), head updates at odd positions
(``head write of position 12 after position 12``) and a squashed position never freed (``squashed position of slot 4
held for more than 7 cycles``).

The full bench took 39 to 50 seconds in ``make bench`` on a shared machine, where it took 24 seconds before, because
the lane has three times the positions. The sign-off bench check passed its time limit in both runs.

Beside the frozen RTL
---------------------

``make bench-next`` builds the bench from ``rtl/*.sv`` with the five files of ``rtl/next`` in place of their
namesakes and with ``LANE_ENGINE_NEXT`` defined, so that the accounting binds the lane's 12 line entries. It runs the
12 runs of ``make bench`` with ``+cases=tests/cases/next``, ``+lane_engine=next`` and ``+lane_margin=3.5``. At commit
4f5f8e3 every run passes, and the workload gives 3.191 record bytes per cycle in 11,844 cycles, the same cycle count
as on the branch. ``make bench`` on the same commit still gives 1.525 in 24,785 cycles with the frozen RTL.

Three checks of the main line came after the branch and run on this RTL for the first time: the cases of the review's
findings (``recordends`` and ``headbound`` in the ``selfmatch`` run, ``redictionary`` in ``config``, ``owntables`` in
``unconfigured``), the next engine's bank rules at the lane ports, and the lane bound of the workload run. The RTL
passes all three. The bank monitor saw no line request to a bank that the lane did not own, no response with
``valid`` low and no configuration write while a request was in flight.

The model's pipeline of the next engine was ``FROZEN_RTL`` less the reference port, the hash stages and the result
register. It now keeps one hash cycle, as in the accounting above, so ``workload.lanes.hex`` of ``tests/cases/next``
sums to 11,492 model cycles (3.289 record bytes per cycle). The lanes against it, commit 4f5f8e3:

.. list-table::
   :header-rows: 1

   * - lane
     - records
     - cycles with a record
     - model
     - above the model
   * - 0
     - 43
     - 10,871
     - 10,751
     - 1.12%
   * - 1
     - 40
     - 11,322
     - 11,001
     - 2.92%
   * - 2
     - 38
     - 11,512
     - 11,187
     - 2.91%
   * - 3
     - 39
     - 10,943
     - 10,691
     - 2.36%

The margin of 3.5% is the whole workload's 3.06% (11,844 cycles against 11,492) rounded up to a half percent, and
every lane lies inside it. With ``+lane_margin=-5`` the workload run fails as it must:

.. code-block:: text

   LANES lane0  43 records  10871 cycles, model  10751 (1.12%), bound 10213
   BENCH FAIL: lane 0 had a record in 10871 cycles, more than the bound of 10213

The ``cyclebound`` run, which is not part of ``make bench``, passes on the bench of ``make bench-next`` with the
cases of ``python3 tests/cases/cyclebound.py --lane-engine next``. Its seven waves take 295 to 719 cycles against
bounds of 1,130 to 5,825. ``make bank-latency`` needs no variant, because ``tb/bank_latency_tb.sv`` holds the
crossbar and stand-ins for the lane's pin registers, not the lane.

``make reset-start``, coverage, synthesis and sign-off were not run on ``rtl/next`` on the main line. Sign-off builds
the files of ``design.json``, which name only ``rtl/*.sv``.

Rules not yet in the RTL
------------------------

* The launch order puts all of the oldest position's lines first, not its current step's lines ahead of its next
  step's, so the assertion that every line of the current step launches at its first owned edge is not written.
* Next-step requests are those of ``lane_match``'s look-ahead demands, which ask for the lines one step beyond the
  step that a job can reach next. They stop at the dictionary's end and the record's last word, but no lane assertion
  checks those addresses.
* A missing line takes the lowest empty entry, else the lowest valid entry without references, not the one used
  longest ago, which gave 0.6% less on the workload (see Attempts).
* A pair of hashed positions never spans two records, so the last position of a record with an odd length is hashed
  alone.
* The bank port's telling of rejects and the arbiter's grant order for non-owners stay, unreachable, because the
  specification has not decided on them. The lane's own index reissue path is removed (commit 9fe5b08), since no index
  request goes to a bank that the lane does not own.
* The top's assertions (every lane request's bank, no lane request in flight at a configuration write) were not
  written, and the Murphi model ``engine_lines`` was not brought in line with the RTL's launch order and
  replacement. The bench's cases of the review's findings and its bank monitor check the same rules from outside the
  lane (see Beside the frozen RTL), but the review's other directed cases were not written.

Setup timing at SS
------------------

The lane with ``rtl/next`` in place of its namesakes was synthesized flat by the flow's script and timed at SS without
wires or a clock tree, with the RTL list given to the make target:

.. code-block:: text

   make build/lzc_lane/synth/timing.func.txt SYNTH_RTL="<the files of designs/lzc_lane.json, rtl/next in place>"

The figure of 1cd171f came from the same synthesis script run on a copy of the RTL in the build folder. On 66fecb6,
a61d0c6 and a0ad057 the copy and the make target gave the same figures. A script of ``report_checks -from`` and
``-to`` over groups of flops, kept in the build folder, gave the worst path of each group.

Paths before
~~~~~~~~~~~~

On the RTL of 610c52c (main line 9359875) every one of the ten worst endpoints is a bit of ``bk_dreq_addr``, the line
request's pin register. The worst path is 90 cells deep (18 of them buffers) and arrives at 2,788 ps against a
required time of 1,122 ps. In order, it passes the subtraction of ``resolve_seq`` from the sequence number of each of
the 24 positions, the squash compare against the bound's distance (a second subtraction), the compares of the
distance with 4 and 12, the lowest pending position and its encoded 24-to-1 payload mux, the line arithmetic of the
picked candidate (a subtraction of the position's byte, an increment and a compare with the record's word count),
the four tag compares against 12 entries, the four allocations one after another, the takeover pool that waits for
them, the choice of the directly launched line and the address mux.

.. list-table::
   :header-rows: 1

   * - worst path from
     - slack (ps)
     - to
   * - ``resolve_seq``
     - -1,666.0
     - ``bk_dreq_addr``
   * - ``bound_seq``
     - -1,646.8
     - ``bk_dreq_addr``
   * - position payloads
     - -1,638.4
     - ``bk_dreq_addr``
   * - ``u_match.current_line`` (the demand)
     - -1,382.3
     - ``bk_dreq_addr``
   * - ``slot_busy``
     - -1,355.7
     - ``bk_dreq_addr``
   * - ``line_tag``
     - -1,241.3
     - ``bk_dreq_addr``
   * - ``irsp_data`` (the fresh candidate A)
     - -1,161.7
     - ``bk_dreq_addr``
   * - history SRAM output
     - -1,054.3
     - ``oldest_a``
   * - ``u_hash.first_entry``
     - -690.8
     - ``u_hash.read_word_seen``

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - setup WNS (ps)
     - setup TNS (ns)
     - cells
     - cell area (um2)
     - bytes per cycle
     - cycles
   * - 9359875
     - the RTL of 610c52c
     - -1,666.0
     - -1,326.0
     - 74,276
     - 9,932.2
     - 3.191
     - 11,844
   * - 1cd171f
     - registered distances from the pointer, one-hot pick
     - -1,238.4
     - -996.1
     - 73,136
     - 9,849.7
     - 3.191
     - 11,844
   * - 66fecb6
     - allocations side by side
     - -1,081.3
     - -923.6
     - 74,011
     - 9,913.6
     - 3.191
     - 11,844
   * - a61d0c6
     - pick without the squash compare
     - -997.1
     - -794.5
     - 74,589
     - 9,967.3
     - 3.192
     - 11,840
   * - a0ad057
     - request address chosen at the end
     - -836.6
     - -735.8
     - 74,307
     - 9,925.7
     - 3.192
     - 11,840

The four commits add 31 cells and take 6.5 um2 off the cell area, so the lane stays 16.0% over the outline's 8,558 um2
of synthesized cells at a0ad057. Every commit passed all 12 runs of ``make bench-next`` with the frames bit-exact, and
at a61d0c6 and a0ad057 every lane lies inside its bound (lane 2 is the closest, 3.12% above the model against 3.5%).
Hold WNS stayed at -16 ps, as before, and the shift mode kept its positive setup slack. On a61d0c6 ``make bench``
still gives 1.525 in 24,785 cycles with the frozen RTL, and ``make bank-latency`` gives 6 cycles for every lane and
bank. The distance registers have no reset, so the runs of ``make reset-start`` were repeated on the bench of
``make bench-next`` at a61d0c6 and at a0ad057, with the next engine's plusargs added by a wrapper in the build
folder. Each time all 12 runs passed from seed1, seed2, seed3 and ones (48 runs), and the two short reset runs passed
from seeds 4 to 32 (58 runs).

Commit 1cd171f keeps each position's distance from the pointer in a register of its own. The register is loaded at
issue with the position's distance after this cycle's step, and lowered by the pointer's step (``resolve_step``, the
advance of a release, else 0) in every other cycle. ``lane_select`` keeps the bound's distance from the pointer in a
register too, which is 0 after a release and the count after a raise, so ``lane_hash`` and ``lane_positions`` no longer
subtract the pointer from the bound. The pick of a pending candidate became a one-hot AND-OR mux instead of an
encoded index. The classes and the cycle counts are exactly those of before, and two assertions check the distances
against the sequence numbers and the bound. With the step of a decision left out (a copy in the build folder), the
workload run fails with ``slot 0 kept distance 11 from the pointer, not 6``. The assertion on the bound's distance was
not seen to fail. The new path into the distance registers runs from the history SRAM through the compare of
``lane_match`` and the decision of ``lane_select`` to the step and a subtraction, with -502 ps of slack at a0ad057,
so it is not the worst.

Commit 66fecb6 takes the four allocations of a cycle out of their chain. The empty entries and the cached entries not
hit in the cycle are ranked (the four lowest of each), and a missing line takes the rank given by the number of missing
lines ahead of it. The ranks of the empty entries come from flops alone, because an empty entry is never hit. A
takeover happens only when every empty and cached entry is allocated or hit, so its pool leaves out the cached
entries instead of this cycle's allocations and no longer waits for them. The assertion that no entry is allocated
twice in a cycle still holds on every run.

Commit a61d0c6 lets the pick take a position that is squashed in the same cycle, which keeps the compare against the
bound off the pick. Such a position drops in that cycle, so its references are never written, and entries allocated
for it go free or stay cached. This gave 4 cycles fewer on the workload.

Commit a0ad057 splits the line request's entry number, address and generation. The waiting line's are read from
flops alone, the direct line's apart, and the direct launch chooses between them at the end. Before, the entry number
was chosen first and then read the address and generation, so the allocation's result steered a 12-to-1 mux.

The worst path is now 56 cells deep (9 of them buffers) and arrives at 1,970 ps. Its startpoints lie within 90 ps of
each other, so no single compare is left to take out:

.. list-table::
   :header-rows: 1

   * - worst path from
     - slack at a0ad057 (ps)
   * - ``irsp_slot`` (the fresh candidate A)
     - -836.6
   * - ``slot_busy``
     - -831.5
   * - ``slot_prefetch``
     - -829.9
   * - ``slot_dropped``
     - -824.6
   * - ``u_match.ahead2_line`` (the demand)
     - -774.6
   * - position payloads
     - -747.4
   * - ``oldest_slot``
     - -716.0
   * - ``line_tag``
     - -687.1

Every one of them ends in ``bk_dreq_addr``, ``bk_dreq_valid`` (-827.7 ps), ``entry_state`` (-831.7 ps),
``u_bank_port.dict_record`` (-829.5 ps) or ``slot_refs`` (-807.4 ps). The history SRAM into ``oldest_a``
(-825.6 ps) and into ``resolve_seq`` (-481.4 ps) and ``u_hash.first_entry`` into ``u_hash.read_word_seen``
(-717.8 ps) come next.

What failed
~~~~~~~~~~~

Registering the distance classes (below 4, below 12) from the distances of the present cycle, so that the pick saw
them a cycle late, failed the workload run in both forms that were tried, and neither was committed. With the squash
left out of the pick too it gave 3.175 (11,904 cycles), and lane 2 had a record in 11,644 cycles against its bound of
11,579 (4.09% over the model). With the squash kept it gave 3.124 (12,097 cycles), and lane 2 again exceeded its
bound. The pick is sensitive to which positions count as near in the cycle of a release, so the distances had to
stay exact (1cd171f).

Second timing attempt
---------------------

The second attempt kept the cycles of a0ad057 exactly and shortened the logic of each path instead. Every commit of
it gives 11,840 cycles (3.192 record bytes per cycle) on the workload and passes all 12 runs of ``make bench-next``
with the frames bit-exact and every lane inside its bound. Lane 2 lies 3.12% above the model against the bound of
3.5%, so a change that costs even 0.4% of throughput fails the bound, and the ideas that moved work to another cycle
were measured but not kept (see What failed in the second attempt). The lane was synthesized and timed as in Setup
timing at SS, on a copy of the RTL in the build folder for each commit and through the make target for the last.

Paths before the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst paths of the RTL of main line commit 5ae2b7c (the RTL of a0ad057, -836.6 ps, TNS -735.8 ns) fall into
five groups that do not share their logic:

.. list-table::
   :header-rows: 1

   * - group
     - worst path
     - slack (ps)
   * - pick, line arithmetic, allocation and direct launch
     - ``irsp_slot`` to ``bk_dreq_addr``
     - -836.6
   * - decision into the oldest position's fields
     - history SRAM to ``oldest_a``
     - -825.6
   * - demand of ``lane_match`` into the allocation
     - ``u_match.ahead2_line`` to ``bk_dreq_addr``
     - -774.6
   * - hash of ``lane_hash``
     - ``u_hash.first_entry`` to ``u_hash.read_word_seen``
     - -717.8
   * - decision into the distances and the state
     - history SRAM to ``slot_ahead``
     - -501.7

Four causes were found in them. The oldest position's fields were loaded through a chain of 24 priority muxes, one
for each slot, that took 680 ps after the release. The line arithmetic of the picked candidate was a 16-bit
subtraction followed by an increment, a compare and an add, about 570 ps. The hash's multiply by a constant became an
array of ripple adders, whose last adder alone was a chain of 20 carry cells (580 ps), and the adds, subtractions and
compares of the decision and of the allocation's ranks were chains of carry cells as well. Finally, the lookup of the
written head words waited for the hash of the same cycle.

What changed in the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - setup WNS (ps)
     - setup TNS (ns)
     - cells
     - cell area (um2)
   * - 5ae2b7c
     - the RTL of a0ad057
     - -836.6
     - -735.8
     - 74,307
     - 9,925.7
   * - 6df6c44
     - oldest fields read for the positions at and after the pointer, the release choosing at the end
     - -826.7
     - -755.3
     - 73,383
     - 9,967.6
   * - 0382413
     - narrow pick mux, both lines of a candidate from one 5-bit compare, fresh candidate A's check and start byte
       registered a cycle ahead, allocation ranks by thermometer counts
     - -438.3
     - -325.3
     - 73,166
     - 9,996.0
   * - 15afa03
     - decision from the step's bytes against differences of flops, the current job's next tags registered, the
       written head words looked up in the cycle of the data
     - -394.2
     - -300.9
     - 73,309
     - 10,015.9
   * - a7a5576
     - hash multiply as a carry-save tree and a prefix adder
     - -338.3
     - -203.7
     - 73,106
     - 9,979.4
   * - 96d6310
     - thresholds compared by masking the step's failing bytes, step and distances summed with prefix carries
     - -300.5
     - -201.9
     - 73,728
     - 10,055.1
   * - 87c1161
     - the five bytes of the hash registered from the words and position of the next cycle
     - -326.1
     - -230.1
     - 74,039
     - 10,088.1
   * - 29461dd
     - the oldest slot also kept as a one-hot set
     - -346.8
     - -219.6
     - 74,705
     - 10,148.3
   * - a44e8a4
     - pending candidates carried through a tree that keeps the nearer class, then the lower slot
     - -311.4
     - -215.7
     - 75,576
     - 10,179.4
   * - 0d580d3
     - an entry not allocated in the cycle goes free unless a line hits it
     - -297.2
     - -223.2
     - 75,249
     - 10,174.0
   * - 19ae67a
     - each node of the tree chooses from the classes present below it
     - -249.9
     - -121.7
     - 75,031
     - 10,181.7
   * - c1639c4
     - the compare of a candidate's byte with its position's byte made for every position before the pick
     - -244.6
     - -77.4
     - 75,540
     - 10,229.5
   * - ccd7156
     - the waiting line's request worked out for either step that may wait, the compare choosing at the end
     - -220.5
     - -156.4
     - 75,126
     - 10,139.7

The make target on ccd7156 gives the same figures as the copy, -220.5 ps and TNS -156.4 ns, with 75,126 cells of
10,139.7 um2, and so did it on 0d580d3 (-297.2 ps). Hold WNS stays at -16 ps and the shift mode keeps 5,845 ps of
setup slack.

The worst path of a run moves by 50 to 100 ps with changes elsewhere in the lane, because ABC maps the whole
lane at once and recovers area wherever it sees slack. The pick's path into ``entry_state`` measured -295.2 ps at
96d6310 and -318.7 ps at 87c1161, which changed only ``lane_hash``, so the figure of a single commit is read against
the paths of its group rather than against the worst path alone. ABC is also given no arrival time for the SRAM
outputs, which come 240 ps after the edge, so it takes the paths from the history SRAM as shorter than STA does.

The lane grows from 74,307 cells of 9,925.7 um2 to 75,126 cells of 10,139.7 um2 (819 cells and 214.0 um2 more, 2.2%
of the area), so it lies 18.5% over the outline's 8,558 um2 of synthesized cells instead of 16.0%. It has 13,405
flops, 154 more than before. Of these, 44 follow the index requests and hold the responding slot's check and start
byte, 40 hold the hash's bytes, 36 the current job's next tags, 24 the oldest slot's one-hot set and 10 the hash's
last write and the wider count base.

The changes that need a word beyond the table:

* ``lane_positions`` follows each index request's slot through six registers, since the bank answers exactly six
  cycles after the launch edge, and registers the responding slot's check and start byte a cycle ahead. An assertion
  compares the registered slot with ``irsp_slot`` at every response.
* Both lines of a candidate are its own line and the line after it, or the line alone when the candidate's byte lies
  below the position's byte in the word, because the low line is then left out. One 5-bit compare chooses between
  them, so no subtraction is left after the pick.
* ``lane_select`` takes the signed count base and the failing bytes of the step from ``lane_match`` (new ports
  ``count_base``, ``count_found`` and ``count_fails``). A compare of the count with the best length, the minimum
  match, the bound or the record's end masks the failing bytes below the threshold less the base, which comes from
  flops while the step compares. The sums that take the count are formed from flops, and only the step's bytes are
  added late.
* ``lane_hash`` registers the five bytes at the position of the next cycle, picked from the words and position that
  its flops take at the edge, and tells whether a head word was written from the registered bucket and the write of
  the cycle before.
* The tree of a44e8a4 makes the same choice as the pick, which still steers the updates of the slots, and an
  assertion checks that they agree. Since 19ae67a each node takes the nearer class present below it from OR trees
  over the positions' classes, so the choices of all levels are ready together and only the muxes chain.
* ``lane_match`` hands over both steps that may wait (ports ``step_continues``, ``continue_waits``, ``continue_tag``,
  ``next_waits``, ``next_tag0`` and ``next_tag1`` in place of ``step_valid``, ``step_tag0`` and ``step_tag1``).
  ``lane_positions`` works out the waiting line's request for each, and the compare of the cycle only chooses.

Paths after the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ccd7156 the worst path of each group is:

.. list-table::
   :header-rows: 1

   * - group
     - worst path
     - slack (ps)
   * - pick, line arithmetic, allocation and direct launch
     - ``slot_busy`` to ``bk_dreq_addr``, ``entry_state`` (-217.3 ps) and ``slot_refs`` (-206.3 ps)
     - -220.5
   * - decision into the distances
     - history SRAM to ``slot_ahead``
     - -179.4
   * - decision into the state
     - history SRAM to ``u_select.state``
     - -163.1
   * - hash of ``lane_hash``
     - ``u_hash.first_entry`` to the head and chain SRAM addresses
     - -106.0
   * - decision into the oldest position's fields
     - history SRAM to ``oldest_head``
     - -56.2

The pick's path into ``bk_dreq_addr`` is still 41 cells deep and arrives at 1,345 ps. On 0d580d3 it was 44 cells
and took about 470 ps to the tree's winner, 250 ps more to the candidate's tags, 180 ps for the tag compares, 270 ps
for the allocation and 250 ps for the update of the references. The history SRAM's paths lose 240 ps to the SRAM
itself before the compare of ``lane_match`` starts.

Other checks in the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` gives 1.525 record bytes per cycle in 24,785 cycles with the frozen RTL, as before, and
``make bank-latency`` gives 6 cycles for every lane and bank. On 0d580d3 and again on ccd7156, whose new registers
have no reset, the runs
of ``make reset-start`` on the bench of ``make bench-next`` (its plusargs added by a wrapper in the build folder)
passed all 12 runs from seed1, seed2, seed3 and ones (48 runs) and the two short reset runs from seeds 4 to 32
(58 runs). The line arithmetic, the hash multiply and the prefix sums were each compared with the operators that they
replace on 100,000 to 300,000 random inputs in a small bench in the build folder, with no difference.

Four new assertions were seen to fail on changed copies of ``lane_positions`` in the build folder, each on the
workload run. The copies followed the index requests for five cycles instead of six, let a node of the tree keep the
higher slot on a tie of classes, kept slot 1 as the one-hot set when no position was oldest, and left the hits of the
fourth line out of ``hit_any``:

.. code-block:: text

   index response for slot 0 where slot 1 was expected
   the tree picked another pending candidate than slot 0
   oldest slot 0 and its one-hot set 2 differ
   entries 8 referenced in this cycle other than through a hit or an allocation

What failed in the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Launching every new line a cycle after its allocation, with no direct launch, gave 3.105 record bytes per cycle
  (12,171 cycles), and lane 0 had a record in 11,238 cycles against its bound of 11,069. Keeping the direct launch
  for the demand's two lines alone left lane 0 at 11,144 cycles against 11,059. Both fail the lane bound.
* Ranking the cached entries from flops and failing a missing line whose entry is hit in the same cycle, instead of
  ranking only the cached entries not hit, gave 3.177 (11,896 cycles), and lane 2 had a record in 11,584 cycles
  against its bound of 11,579.
* Working out the lines of every position's pending candidate before the tree, so that the tree carries the tags,
  measured -229.0 ps on the RTL of 87c1161, against -326.1 ps without it. It took 78,507 cells of 10,520.9 um2, 4,468
  cells and 4.3% of the area more, so it was dropped. The tree of a44e8a4 carries the candidates' fields instead and
  costs 871 cells.
* Writing each slot's pending candidates and references as one set of terms, with the allocation entering last,
  changed nothing beyond the run-to-run spread (-304.6 ps) and was not kept.

The pick made a cycle ahead and checked in the cycle of its use was not built. Its check must fall back whenever the
pick of the present cycle differs, which happens at every release, issue and index response that changes the
classes, and 9da8a7f and the launch a cycle later both lost more than the lane bound allows.

Open
----

* The lane is 16.1% over the outline's budget of synthesized cells at 610c52c, 16.0% at a0ad057 and 18.5% at
  ccd7156, after the second timing attempt. Taking the record fields out of the position payloads is the next
  candidate and has not been tried. Fewer positions cannot close the gap, because 20 already fall below 3.0.
* The lane of ccd7156 misses setup at SS by 221 ps on its flat netlist (TNS -156 ns), against 837 ps at a0ad057
  (see Second timing attempt). Its worst paths are still the pick of a pending candidate through the allocation
  (-221 ps), the decision into the distances (-179 ps) and into the state (-163 ps), and the hash (-106 ps). The
  pick, the tag compares, the allocation and the updates that follow it take 1.35 ns in one cycle. The ways to move
  a part of them to another cycle that were measured cost more throughput than lane 2's bound allows, and the pick
  made a cycle ahead was not built.
* Mutants and gate simulation were not run on this RTL.
