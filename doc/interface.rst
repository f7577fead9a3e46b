Zither-EBA interface
====================

This document gives what is seen at the ports and registers of ``eba_top``, fully enough to
verify the block from its ports. Times are in cycles of ``core_clk`` unless a port is on
``fabric_clk``. An edge En is counted from the edge E0 at which a transfer is taken.

Ports
-----

Every output and every ready is driven from a register, except that ``fabric_rst_n`` holds
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY while it is low (Resets). Inputs are sampled on the
rising edge of their clock. A valid/ready transfer is taken at a rising edge where both are high.
Every valid output holds its valid and data until the transfer is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - register port clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``
   * - ``ing_valid``, ``ing_ready``
     - in, out
     - 1
     - core
     - ingress beat handshake
   * - ``ing_data``
     - in
     - 256
     - core
     - beat payload, byte i of the beat at bits 8i+7:8i
   * - ``ing_last``
     - in
     - 1
     - core
     - 0 on the first beat of a message, 1 on the second
   * - ``ing_peer``, ``ing_tag``, ``ing_len``
     - in
     - 8, 16, 7
     - core
     - header sideband, read with the first beat only
   * - ``crd_valid``
     - out
     - 1
     - core
     - credit word, valid for one cycle, no ready
   * - ``crd_peer``, ``crd_count``
     - out
     - 8, 4
     - core
     - peer that receives ``crd_count`` credits (1 to 15)
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1
     - core
     - egress beat handshake
   * - ``egr_data``
     - out
     - 256
     - core
     - beat payload after correction
   * - ``egr_last``
     - out
     - 1
     - core
     - 0 on the first beat, 1 on the second
   * - ``egr_evict``
     - out
     - 1
     - core
     - 1 when the message goes to host overflow, 0 to host DMA
   * - ``egr_ecc_err``
     - out
     - 1
     - core
     - this beat holds a word with an uncorrectable error
   * - ``egr_slot``, ``egr_peer``, ``egr_tag``, ``egr_len``, ``egr_epoch``
     - out
     - 9, 8, 16, 7, 3
     - core
     - message sideband, equal on both beats
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1
     - core
     - release handshake
   * - ``rel_slot``, ``rel_peer``
     - in
     - 9, 8
     - core
     - slot to release and the peer of its message
   * - ``ntf_valid``, ``ntf_ready``
     - out, in
     - 1
     - core
     - notice handshake
   * - ``ntf_evicted``
     - out
     - 1
     - core
     - 0 for an arrival notice, 1 for an eviction notice
   * - ``ntf_slot``, ``ntf_peer``, ``ntf_tag``, ``ntf_len``
     - out
     - 9, 8, 16, 7
     - core
     - the message's slot and header
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs

A slot number is 9 bits: the pool in bits 8:7 and the index within the pool in bits 6:0. The
block has 512 slots.

Messages
--------

A message is exactly two beats, 64 bytes. Bytes 0 to 31 travel in the first beat and bytes 32 to
63 in the second. ``ing_len`` (1 to 64) is carried with the message and is not used to cut it:
all 64 bytes are stored and returned as they arrived. The link may leave any number of idle
cycles before, between and after the beats.

Framing errors. A first beat with ``ing_last`` high, a second beat with ``ing_last`` low, or a
header with ``ing_len`` of 0 or above 64 is a framing error. The beats are taken, nothing is
stored, no credit is used, and ``FRAME_ERR`` counts one. A message or a lone first beat counts
one in ``FRAME_ERR``, whatever faults it has. A first beat with ``ing_last`` high is
dropped alone. A second beat with ``ing_last`` low ends the message that it belongs to, so the
next beat is a first beat again.

Credit check. A correctly framed message needs an unspent credit of its peer
(``outstanding < granted``). If it has one, ``outstanding`` rises by one, the message is stored
in a free slot and an arrival notice follows. If not, the message is taken and dropped, sends no
notice, and ``NOCREDIT`` counts one. Because the peer totals and the free credit count always
add up to 512, a credited message always finds a slot.

Arrival notices leave in the order in which their messages arrived. A notice is sent only once
both beats and the slot descriptor are stored, so a release may follow it at once.

Slot states
-----------

Each slot is free, held or evicted. After a core reset every slot is free.

.. list-table::
   :header-rows: 1

   * - Event
     - Slot state before
     - Outcome
   * - credited arrival
     - free
     - held; arrival notice
   * - release, peer equal to the descriptor's
     - held
     - both beats to egress with ``egr_evict`` 0; slot free; credit released (see Credits)
   * - release, peer equal to the descriptor's
     - evicted
     - nothing on egress; slot free; credit released
   * - release
     - free
     - protocol error: dropped, no egress, no credit, ``REL_ERR`` counts one
   * - release, peer different from the descriptor's
     - held or evicted
     - protocol error: dropped, no egress, no credit, ``REL_ERR`` counts one; the slot keeps its state
   * - eviction
     - held, notice sent
     - both beats to egress with ``egr_evict`` 1; eviction notice; slot evicted; ``EVICT_COUNT`` counts one

The matcher must release every arrival notice exactly once, whether or not the message was
evicted first. A second release by the same peer after the slot has been given to a new message
of that peer cannot be told from a legal one. Its outcome for the two messages is undefined, and
the peer's counts can then be off by one until the next core reset.

Release against eviction of one slot. The pool that holds the slot takes the two requests in
one order. If the release comes first, the slot is freed and the eviction is cancelled with no
egress and no notice. If the eviction comes first, the slot is evicted and the release then
frees it with nothing on egress. Either order is allowed and each message leaves egress at most
once. A slot is never evicted before its arrival notice has been queued.

Egress
------

Both beats of a message leave egress back to back, first beat first, with the same sideband. A
beat holds while ``egr_ready`` is low. A release waits in the release register until egress has
room for its message. Its credit word then comes as in the table of Latency and throughput,
ahead of beats that wait for ``egr_ready``. Matched messages leave in the order in which their
releases were taken. Evicted messages are placed between them in any order, and a release
waiting for the pool's macros or for egress goes ahead of any eviction that has not started.

Each 64-bit word of a stored beat carries eight check bits (SEC-DED). A single-bit error in a
word is corrected and ``ECC_CORR`` counts one. A double-bit error in a word is detected: the word
leaves as stored, ``egr_ecc_err`` is high on that beat and ``ECC_UNCORR`` counts one. ECC counters
count words of beats that leave egress. ``ECC_ERR_AT`` keeps the slot and peer of the first beat
with an uncorrectable error (see Registers).

Evictions
---------

Every pool checks two conditions each cycle and, while either holds and it has a candidate,
evicts its oldest eviction candidate:

* free slots plus evicted slots of the pool below ``WATERMARK``;
* ``AGE_LIMIT`` not zero and the oldest candidate's age at or above ``AGE_LIMIT``.

Age is counted in ticks of 256 core cycles on an 8-bit count. A candidate's age is the tick
count now minus the tick count when it became a candidate, modulo 256. A slot becomes a
candidate when its arrival notice is queued. Each pool keeps up to ``EVICT_ENTRIES`` candidates in
arrival order. Candidates beyond that wait unordered and join the ordered list as room appears,
with the tick count of that moment, so age order holds among ordered entries only.

An evicted slot stays allocated until its release. The eviction frees no credit and no slot.

``egr_epoch`` is bits 2:0 of the tick count when the message's first beat was taken.

Credits
-------

Each peer p has a ``weight`` (0 to 255) and a cap of ``2 * weight`` slots, a total ``granted``
and a count ``outstanding`` of its messages in slots. The block also keeps ``free``, the credits
held by no peer. After a core reset every weight and total is 0 and ``free`` is 512. At all
times the totals and ``free`` add up to 512.

* A credited arrival raises ``outstanding`` by one.
* A legal release lowers ``outstanding`` by one. If the peer is within its cap
  (``granted <= 2 * weight``) the credit goes back to it as a word with ``crd_count`` 1.
  Otherwise its ``granted`` falls by one and ``free`` rises by one, and no word is sent.
* The grant engine visits peers in round-robin order and gives a peer below its cap
  ``min(15, free, 2 * weight - granted)`` credits in one word. ``granted`` rises and ``free``
  falls by that number.
* A ``RECLAIM`` of peer p sets its ``granted`` to its ``outstanding`` and raises ``free`` by the
  difference. Its ``outstanding`` and ``weight`` stay as they were, and no word is sent.
* Release returns take the credit port ahead of grant words. The timing of grant words is free
  within the bound below.

A sender that receives a word of n credits may send n more messages. Updates of one peer take
effect in the order in which the per-peer table takes them, and each sees those before it. For
example, an arrival of p that meets a ``RECLAIM`` of p is checked either before it, and takes an
unspent credit if p has one, or after it, and finds none. The totals add up to 512 either way.

The weights add up to at most 256, so the caps add up to at most 512. A weight is therefore a
reservation of twice its value in credits: every peer can be brought to its cap from ``free``
once the peers above their caps have given their excess back. Registers gives the write rule
that keeps this budget.

The grant engine issues at most one word every 4 cycles, and in round-robin order it reaches
every peer below its cap within 256 words while ``free`` is not 0. Under full traffic its words
take a table cycle for which ingress is held (see Latency and throughput), after any waiting
register access. With no traffic at the ports, every peer below its cap receives a word within
4 x 256 + 64 = 1,088 cycles of free credits becoming available.

Latency and throughput
----------------------

Latency is counted from the edge that takes a release to the edge that takes its first egress
beat, or to the edge that sees its credit word, with ``egr_ready`` high since egress last had no
message waiting, and any ingress and eviction traffic.

.. list-table::
   :header-rows: 1

   * - Path
     - Unloaded
     - Limit
   * - release to first egress beat
     - 6
     - 7
   * - release to credit word
     - 5
     - 6

After an egress stall the waiting messages drain only in the gaps between releases, since both
run at one message every two cycles. Until they have drained, a release waits behind them, for 9
to 13 cycles when releases come at the full rate, although ``egr_ready`` is high throughout.

``rel_ready`` is low for at least one cycle after each taken release, so releases are taken at
most one every two cycles. With balanced traffic and ``egr_ready`` high, ingress takes a message
every two cycles and egress sends one every two cycles. A grant or a register access takes one
cycle of the per-peer table at most once in 128 cycles, and ingress can then be held for up to
two consecutive cycles, since the arrival whose table cycle it takes waits for the next free one.
Under full traffic with register reads back to back and three weight writes (the bench's run
``regs``, 3,200 messages), ingress and egress take 2.0185 cycles a message (run S-10).

Registers
---------

The registers are reached through the AHB-Lite port on ``fabric_clk`` and are held on
``core_clk``. Only word accesses (``hsize`` 2) are supported. Another size gets an ERROR
response and has no effect. Every access inserts wait states while it crosses to ``core_clk``
and back, and an access to ``PEER[p]`` or ``RECLAIM`` also waits for its cycle of the per-peer
table. Under any traffic, every access is answered (``ahb_hreadyout`` high again) within 150
cycles of ``core_clk`` plus 8 cycles of ``fabric_clk`` from its address phase. Addresses not
listed read as 0 and ignore writes, with an OKAY response. A write to an RO register has no
effect and gets an OKAY response. Resets gives the span in which every access gets an ERROR
response instead.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45424101
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ready (core out of reset and per-peer table cleared), bit 1 injection armed
   * - 0x008
     - ``WATERMARK``
     - RW
     - 0
     - bits 7:0, low watermark of free plus evicted slots, per pool; 0 disables
   * - 0x00C
     - ``AGE_LIMIT``
     - RW
     - 0
     - bits 7:0, age limit in ticks of 256 cycles; 0 disables
   * - 0x010
     - ``INJECT``
     - RW
     - 0
     - bit 0 arm, bit 1 double, bits 3:2 word, bits 10:4 first bit, bits 17:11 second bit
   * - 0x014
     - ``FREE_CREDITS``
     - RO
     - 512
     - bits 9:0, credits held by no peer
   * - 0x018
     - ``POOL_FREE``
     - RO
     - 0x80808080
     - free slots of pool i in bits 8i+7:8i
   * - 0x01C
     - ``POOL_EVICTED``
     - RO
     - 0
     - evicted slots of pool i in bits 8i+7:8i
   * - 0x020
     - ``REL_ERR``
     - RO, write clears
     - 0
     - bits 15:0, releases of free slots or with a wrong peer
   * - 0x024
     - ``NOCREDIT``
     - RO, write clears
     - 0
     - bits 15:0, messages dropped for want of credit
   * - 0x028
     - ``FRAME_ERR``
     - RO, write clears
     - 0
     - bits 15:0, framing errors
   * - 0x02C
     - ``ECC_CORR``
     - RO, write clears
     - 0
     - bits 15:0, corrected words
   * - 0x030
     - ``ECC_UNCORR``
     - RO, write clears
     - 0
     - bits 15:0, words with an uncorrectable error
   * - 0x034
     - ``EVICT_COUNT``
     - RO, write clears
     - 0
     - bits 15:0, evictions
   * - 0x038
     - ``REFUSED``
     - RO, write clears
     - 0
     - bits 15:0, weight writes refused
   * - 0x03C
     - ``WEIGHT_SUM``
     - RO
     - 0
     - bits 15:0, sum of the 256 weights
   * - 0x040
     - ``RECLAIM``
     - WO, reads 0
     -
     - bits 7:0, peer whose unspent credits go back to ``FREE_CREDITS``
   * - 0x044
     - ``ECC_ERR_AT``
     - RO, write clears
     - 0
     - bit 31 valid, bits 18:11 ``egr_peer``, bit 10 ``egr_evict``, bit 9 ``egr_last``, bits 8:0
       ``egr_slot`` of the first beat with an uncorrectable error (added in release 1.2)
   * - 0x400 + 4p
     - ``PEER[p]``
     - RW
     - 0
     - bits 7:0 weight (RW), bits 17:8 granted (RO), bits 27:18 outstanding (RO)

Counters saturate at 0xFFFF. A read of ``PEER[p]`` returns the three fields at one instant.

Weight writes. A write to ``PEER[p]`` sets the weight from bits 7:0 and leaves the totals alone,
unless ``WEIGHT_SUM`` less the old weight plus the new one would be above 256. Such a write is
refused: the weight and ``WEIGHT_SUM`` keep their values, ``REFUSED`` counts one and the write
ends with an ERROR response. A write that lowers a weight or keeps it is always accepted. For
example, with weight 2 written to peers 0 to 255 in turn after a core reset, the writes to
peers 0 to 127 are accepted and the other 128 are refused. A lowered weight is met as releases
of that peer take credits back.

Reclaim. A write to ``RECLAIM`` takes back the unspent credits of the peer in bits 7:0, as given
in Credits, and is answered OKAY once the table holds the result. The weight is left alone, so a
peer whose weight is above 0 is granted credits again. Before it writes ``RECLAIM`` for peer p,
software must:

#. write 0 to the weight of p;
#. have the sender of p discard its unspent credits;
#. wait until every message that the sender has sent has arrived.

A message of p that arrives after the ``RECLAIM`` finds no credit, unless p has been granted new
ones. It is dropped and counted in ``NOCREDIT`` like any message without credit.

Error injection. While ``INJECT`` bit 0 is set, the first beat of the next stored message is
written with one codeword bit flipped (bit 1 clear) or two (bit 1 set), in the 64-bit word
selected by bits 3:2. A bit position from 0 to 63 is a data bit of that word and 64 to 71 one of
its check bits. The two positions must differ. Bit 0 clears when the beat is written.

Error location. ``ECC_ERR_AT`` tells software where the first uncorrectable error since its last
clear was seen. While bit 31 is 0, the first egress beat that is taken with ``egr_ecc_err`` high
sets bit 31 and stores that beat's ``egr_slot`` in bits 8:0, ``egr_last`` in bit 9, ``egr_evict``
in bit 10 and ``egr_peer`` in bits 18:11. Later errors leave the register as it is, and
``ECC_UNCORR`` goes on counting them. A write of any value clears it, as for the counters. The
other bits read as 0, and so do the fields while bit 31 is 0. For example, a double-bit error in
the first beat of a message of peer 0x5A, matched from slot 0x181, reads 0x8002D181. The
register was added in release 1.2, and release 1.1 reads 0x044 as 0 like any address not listed.

Each register access is served in one cycle of ``core_clk`` on its way across the clocks. A read
of ``ECC_ERR_AT`` shows the beats taken before that cycle. A clearing write acts at the end of
it, and a beat with an uncorrectable error that is taken in the same cycle is still captured, so
no error is lost. Bit 31 is then 1 and the fields are those of that beat. A core reset clears
the register. A fabric reset alone leaves it as it is and capture goes on, and a clearing write
that the fabric reset ends is done in full or not at all, as any other access is.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs, each synchronized into its own clock
domain and used there as a synchronous reset. Each must be held low for at least 16 cycles of
``core_clk`` and 8 cycles of ``fabric_clk``, 20 ns at the functional clocks, alone or together.

Core reset. All core state returns to its reset value: every slot free, notices and egress
empty, counters and registers at reset values. The per-peer table is then cleared, which takes
128 cycles. From the third rising edge of ``core_clk`` after ``core_rst_n`` falls (the fourth if
the first synchronizer flop resolves late) until the clear is done, ``ing_ready``,
``rel_ready``, ``egr_valid``, ``ntf_valid`` and ``crd_valid`` are low. A transfer taken before
then is lost with the core's state. From the assertion of ``core_rst_n`` every register access,
at any address, whose address phase comes before the clear is done gets an ERROR response and
has no effect. An access whose address phase falls within 1 ns after the clear is done may get
either answer, and every access from the rise of ``ing_ready`` on is served. These spans hold
with ``fabric_clk`` at 400 MHz. With a slower ``fabric_clk``, an access up to three
``fabric_clk`` cycles after ``ing_ready`` rises may also get ERROR. A read of ``STATUS`` that is
answered OKAY always shows bit 0 at 1. An access that is waiting for its answer when
``core_rst_n`` is asserted ends with an ERROR response, unless its own answer was already on its
way back.

The matcher must be reset with the block, because every slot is free afterwards. The credits
that the senders and the transmit side still hold are void too, because every total is then 0
and all 512 credits are free. Before software writes any weight above 0, every sender and the
transmit side must discard their credits, and every message already sent must have arrived.
While every weight is 0, a message sent on a void credit finds no credit: it is dropped and
counted in ``NOCREDIT``, takes no slot and sends no notice.

Fabric reset. While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY,
held so by the input itself, and the master drives ``ahb_htrans`` IDLE, as AHB-Lite asks of both.
The core keeps its registers and its traffic. An access that the fabric reset ends is done in
full or not at all on the core side, and its answer is dropped. A ``PEER[p]`` access or
``RECLAIM`` that is still waiting for its cycle of the per-peer table is withdrawn and has no
effect; one that the table has taken, and any other access, is done in full (a refused weight
write is still counted). Every access from the first rising edge of ``fabric_clk`` after
``fabric_rst_n`` rises gets its own answer, within the bound of Registers. The slave's own reset
ends two rising edges after ``fabric_rst_n`` rises (three if the first synchronizer flop resolves
late). An access whose address phase comes at one of those edges gets wait states until then,
and is then served as any other. The top of release 1.1 (``eba_top``) ignores an access at those
edges: it ends at once with OKAY and is not carried out.

Scan
----

``scan_en`` is 0 in functional operation. With ``scan_en`` at 1 every flip-flop shifts one place
along its chain on each rising edge of its clock, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 7 run on ``core_clk`` and each passes through one chain of one pool. Chain 8 runs on
``fabric_clk``. Clock gates pass the clock while ``scan_en`` is 1.
