Interfaces
==========

The top ``kinvara_lzc`` takes records and configuration packets from the host write path on ``s_axis`` and sends one
frame for each record to the flash write buffer on ``m_axis``. Inside it, each of the four lanes (``lzc_lane``) takes
records from the distributor on ``rin``, hands its frames to the merger on ``rout`` and reads the shared banks through
its bank port. The packet and frame formats are given in :doc:`specification`.

Every port is synchronous to the rising edge of ``clk``. "Cycle t" is the time between edges t and t+1, and a value
"in cycle t" is captured at edge t+1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.176 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, at least 16 cycles
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - record or configuration data, byte j in bits 8j+7:8j
   * - ``s_axis_tkeep``
     - in
     - 16
     - west
     - valid bytes, read on the last beat of a record only
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 4
     - west
     - packet kind, read on the first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted when both are high
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - frame data
   * - ``m_axis_tkeep``
     - out
     - 16
     - east
     - valid bytes, all ones except on a frame's last beat
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - beat taken when both are high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 20
     - south
     - chain inputs: 3:0 top, 4i+7:4i+4 lane i
   * - ``scan_out``
     - out
     - 20
     - south
     - chain outputs, numbered as ``scan_in``
   * - ``st_idle``
     - out
     - 1
     - south
     - high when no packet (a packet that is being discarded included), record, frame or bank request is held
       anywhere
   * - ``st_error``
     - out
     - 1
     - south
     - set by a cut record, an unknown packet or a configuration packet of the wrong length, cleared only by reset

Both AXI4-Stream interfaces follow the usual rules, so ``tvalid`` never waits for ``tready`` and a beat's data does
not change while ``tvalid`` is high and ``tready`` low. Both are registered at the ports. ``s_axis_tready`` may rise
and fall in any cycle. ``m_axis`` sends one frame per packet and needs no gap between packets.

Lane ports
----------

Every lane port is driven by, or captured in, a flip-flop beside its pin. All ports are on the lane's inner edge,
which is east in the lane's own frame.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rin_valid``
     - in
     - 1
     - beat valid (``rin`` has no ready and cannot stall)
   * - ``rin_data``
     - in
     - 64
     - record bytes (byte j in bits 8j+7:8j), or one table entry in bits 31:0 with bits 63:32 ignored
   * - ``rin_last``
     - in
     - 1
     - last beat of a record or table, ignored on a dictionary status beat
   * - ``rin_bytes``
     - in
     - 3
     - valid bytes minus 1 on a record's last beat, 7 on its other beats
   * - ``rin_kind``
     - in
     - 3
     - 0 record, 1 record that was cut (last beat only), 2 literal table, 3 to 5 FSE table for literal lengths,
       match lengths and offsets, 6 dictionary status (bit 0 set when the dictionary and the index are both loaded),
       7 ignored
   * - ``rin_credit``
     - out
     - 1
     - one pulse for each record the lane can take
   * - ``rout_valid``
     - out
     - 1
     - frame beat valid
   * - ``rout_data``
     - out
     - 64
     - frame bytes, the header first
   * - ``rout_last``
     - out
     - 1
     - last beat of a frame
   * - ``rout_bytes``
     - out
     - 3
     - valid bytes minus 1 on a frame's last beat, 7 on its other beats
   * - ``rout_head_valid``
     - out
     - 1
     - a finished frame waits to be sent
   * - ``rout_head_beats``
     - out
     - 7
     - beats of that frame, 2 to 65
   * - ``rout_head_tag``
     - out
     - 1
     - toggles each time a new frame becomes the head, 0 after reset
   * - ``rout_credit``
     - in
     - 1
     - one pulse for each beat the lane may send
   * - ``bk_ireq_valid``
     - out
     - 1
     - index request
   * - ``bk_ireq_addr``
     - out
     - 13
     - index bucket, with the bank in bits 1:0
   * - ``bk_dreq_valid``
     - out
     - 1
     - dictionary request
   * - ``bk_dreq_addr``
     - out
     - 10
     - dictionary line, with the bank in bits 1:0
   * - ``bk_own``
     - in
     - 2
     - the bank this lane owns for the request it decides in the cycle after sampling, in phase with the arbiters
   * - ``bk_irsp_valid``
     - in
     - 1
     - index response with data. Low is a protocol error (see Bank ports).
   * - ``bk_irsp_data``
     - in
     - 39
     - index word
   * - ``bk_drsp_valid``
     - in
     - 1
     - dictionary response with data. Low is a protocol error (see Bank ports).
   * - ``bk_drsp_data``
     - in
     - 256
     - dictionary line, byte j in bits 8j+7:8j
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the lane's own copy of the reset, low from the first edge of every reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the lane's four chains
   * - ``st_idle``
     - out
     - 1
     - no record held that is not yet coded and no bank request in flight, and low in the second cycle after every
       ``rin`` beat

Record input (``rin``)
~~~~~~~~~~~~~~~~~~~~~~

The distributor sends a record only to a lane from which it holds an unused ``rin_credit``, and each record uses one
credit. The beats of a record may have gaps between them, as the host's beats have. A lane gives two credits after
reset, in the fourth and fifth cycles in which its ``rst_n`` pin is high. It gives another each time its input ring has
room for a record of 512 bytes and it holds fewer than eight records, counting its outstanding credits (specification,
History). Table beats need no credit, because they are sent only during a configuration barrier, when the lane codes
nothing. The lane writes one entry per table beat, up to the table's size. At the table's last beat it sets the table's
loaded flag if exactly 256 (literal) or 64 (FSE) beats came, and clears it otherwise.

Frame output (``rout``)
~~~~~~~~~~~~~~~~~~~~~~~

The lane sends beat k of its head frame some cycles after the k-th credit for that frame, and never before it. After
the last beat the next finished frame becomes the head, and ``rout_head_tag`` toggles in the same cycle in which the new
count appears. The merger never gives more credits than the head frame has beats. It reads a count only when the tag
differs from the tag of the frame that it last credited in that lane.

Bank ports
~~~~~~~~~~

Each lane may launch one index request and one dictionary request at every edge. A request that the lane's request
register launches at edge t is answered by the response that its data register captures at edge t + 6, which is
``bk_*rsp_*`` in cycle t + 5. For that request the top drives ``bk_own`` in cycle t - 2.

The lane launches every request to the bank that ``bk_own`` names for its edge, and the bank's arbiter always grants
the owner of the cycle, so the lane never sees a reject. A response with ``valid`` low is therefore a protocol error.
The lane does not retry the request, and its simulation assertions report the response. An index request that is
answered so leaves its position waiting for good, and a line request leaves its entry with the line it held before.
You must keep ``bk_own`` in phase with the arbiters from the lane's first edge out of reset. The top asserts that every
lane request names the bank that the arbiters give that lane at its launch edge.

Status
~~~~~~

You cannot read any register through the ports, and ``st_idle`` and ``st_error`` are the only status. You write the
tables, the dictionary and the index only through configuration packets.

At the top, a beat accepted on ``s_axis`` in cycle t makes ``st_idle`` low from cycle t + 2, and ``st_idle`` falls
only in the second cycle after a beat is accepted. After a run of records whose last frame beat is taken in cycle t,
it rises in cycle t + 2, or 2 cycles after the last lane's ``st_idle`` rises if that is later. After a configuration
packet of three beats or more whose last beat is accepted in cycle t, with nothing waiting ahead of it, it rises in
cycle t + 7 for a table packet and t + 8 for a dictionary or index packet. After a packet of one or two beats, which has
the wrong length, it can rise up to 17 cycles later.

At a lane, a ``rin`` beat at the pins in cycle t makes ``st_idle`` low in cycle t + 2, and a record's first beat keeps
it low from then until the record is coded. With no later ``rin`` beat, it rises at the latest in the later of two
cycles: the cycle before the frame of the lane's last record becomes the head (``rout_head_tag`` toggles), and the
eighth cycle after the last one in which ``bk_ireq_valid`` or ``bk_dreq_valid`` is high.

``st_error`` rises 3 or 4 cycles after the cycle in which the beat that shows the error is accepted. That beat is the
first beat of an unknown packet, the 32nd beat of a record that does not end there, or the last beat of a configuration
packet. It rises later if that beat waits in the port register, and at the latest in the cycle in which ``st_idle`` next
rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - an index or dictionary bank
     - two or more lanes in one cycle
     - Never, because each lane sends only to the bank that it owns in that cycle. A request from another lane is a
       protocol error, which the top asserts. It would lose to the owner and get a response with ``valid`` low,
       which the lane does not retry.
   * - an index or dictionary bank
     - a configuration write and a lane request
     - The write wins, although the barrier leaves no lane request in flight.
   * - the dispatch of records
     - a configuration packet behind records
     - Every earlier record is coded before the first configuration write. Later records wait for the packet's last
       beat.
   * - the history port
     - ingest, match, output, bit packer, own candidate, hash window in one cycle
     - One is served a cycle, in that order of priority, and the others hold their requests.
   * - a hash head
     - the read for position q and the write for an earlier position of the same bucket in one cycle
     - The read returns the earlier position through a bypass, so the result does not depend on the SRAM's
       read-during-write behaviour.
   * - a line buffer entry
     - two positions needing one line
     - The second takes a reference and sends no request. A request that waits for its owned edge is withdrawn when
       the entry loses its last reference. A request in flight completes, and the entry is freed when the response
       returns.
   * - a line buffer entry
     - the oldest unresolved position and younger positions when no entry is free
     - The oldest takes over a valid entry that only younger positions refer to, and they drop that reference and
       request the line again. If there is no such entry, the oldest drops every reference that it holds and asks
       again in a later cycle.
   * - a position slot
     - the oldest unresolved position and a younger one for the last free slot
     - The oldest takes it.
   * - the order FIFO
     - frames finished in other orders by different lanes
     - Frames leave in record order.
   * - a lane's head frame
     - a new head while credits for the old one are in flight
     - The tag separates the two frames.
