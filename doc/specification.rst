Zither-EBA specification
========================

Zither-EBA is the receive-side eager buffer allocator of one port of a two-port 200G NIC. It
stores eager messages of up to 64 bytes from the link layer in four SRAM pools, tells the
tag-matching engine (the matcher) where each one landed, sends a message to host DMA when the
matcher releases it or to host overflow when it has waited too long, and hands the freed credits
back to the senders through the transmit side. It is built in ASAP7 and closes at 900 MHz
(1.111 ns) at the slow corner.

The design has two levels. The partition ``eba_pool`` holds one pool and is placed four times,
as ``u_pool0`` to ``u_pool3`` from west to east. The top level ``eba_top`` holds the pools, the
shared tables, the control units and every outside interface. What is seen at the ports and
registers of ``eba_top`` is given in the Zither-EBA interface specification. This document
describes how the block produces it, and it is the reference for the RTL, the constraints and
the layout scripts.

Operation
---------

A message is two 256-bit beats, and its header sideband (peer, tag and length) comes with the
first beat. Ingress collects both beats, because the link may leave gaps between them, and checks
the framing. It then makes the credit check in the per-peer table. A message whose peer has an
unspent credit raises that peer's ``outstanding`` count and goes on. A message without one is
dropped at this point, before it is given a slot. Steering then picks a pool and one of the two
free slots that the pool offers, and sends the two beats on consecutive cycles. The pool encodes
and writes them, the top writes the slot descriptor, and once both are stored an arrival notice
with the slot number goes to the matcher. When the notice is queued, the slot also becomes an
eviction candidate of its pool. A slot number is 9 bits, with the pool in bits 8:7.

The matcher answers every arrival notice with exactly one release of that slot. A release of a
slot that holds its message reads both beats, corrects them and sends them to host DMA. At the
same edge the slot becomes free and the peer's ``outstanding`` count falls by one. The credit
then goes straight back to the peer in a credit word, unless the peer holds more than its cap,
in which case its total falls by one and the credit joins the free count. A grant engine hands
free credits to peers below their cap in round-robin order, up to 15 in one word.

Each pool evicts its oldest candidate while its free and evicted slots together are fewer than
the programmed watermark, or while that candidate has waited the programmed age limit or longer. Both
beats go to host overflow and an eviction notice goes to the matcher. The evicted slot stays
allocated until its release arrives, and that release sends nothing on egress but frees the slot
and the credit as usual. A slot is therefore freed only by its release, and a slot number is
never reused while a release for its old message may still be on its way. Counting evicted slots
with the free ones keeps a slow matcher from draining a whole pool to host overflow.

Each slot is free, held or evicted, and a held slot is also listed once its arrival notice is
queued. Every change of a slot's state is made in its own pool, at one stage of the pool's
request pipeline, so the pool decides the order when a release and an eviction of one slot meet.
Before a release changes a state, the top compares the release's peer with the peer of the
slot's descriptor. A release of a free slot, or one whose peer differs, is counted in
``REL_ERR`` and dropped with no egress and no credit.

Credits follow the slots. For each peer the per-peer table holds the total ``granted``, the
count ``outstanding`` of its messages in slots, and the fair-share ``weight``. The cap is twice
the weight, in slots. The totals and the free count always add up to 512, the number of slots.
Every credited message holds a slot or is about to take one, so a credited message always finds
a free slot. After a core reset every total and weight is 0 and all 512 credits are free, and
the grant engine issues the first credits once software has written the weights.

The weights are a budget. Their sum may not exceed 256, so the caps add up to at most 512 and
every peer can reach its cap once the others have given back what they hold above theirs. The
credit unit keeps the sum and refuses a weight write that would take it over. When software
lowers a weight, the peer's excess comes back as its releases arrive. Credits that the peer
holds unspent are moved to the free count by a ``RECLAIM`` write, which software makes once the
sender has discarded them. A core reset alone voids every credit that the senders still hold.
A message sent on such a credit is dropped for want of credit like any other, and software has
the senders discard those credits before it writes the first weights.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``eba_ingress``
     - top
     - input register, framing check, credit check request, steering, beat broadcast to the pools
   * - ``eba_desc``
     - top
     - slot descriptor table in two 256x34 macros (peer, tag, length, 3-bit arrival epoch), with
       its write holding register
   * - ``eba_release``
     - top
     - release register, scheduling of releases and eviction grants to the pools, peer check
   * - ``eba_credit``
     - top
     - per-peer table and its one-cycle read-modify-write, weight sum, reclaim, grant engine,
       credit return
   * - ``eba_egress``
     - top
     - 4:1 merge of the pools' beats, skid buffer, egress output register
   * - ``eba_notice``
     - top
     - arrival and eviction notices and their FIFO
   * - ``eba_regs``
     - top
     - AHB-Lite slave on ``fabric_clk``, registers on ``core_clk``, the crossing between them
   * - ``eba_pool_store``
     - pool
     - eight 128x64 data macros in two banks, the 256x32 check macro, bank mux, write buffer
   * - ``eba_ecc_encode``, ``eba_ecc_decode``
     - pool
     - (72,64) SEC-DED for each 64-bit word
   * - ``eba_slot_alloc``
     - pool
     - slot states, free bitmap, offered slots, free and evicted counts, request lookup with
       forwarding
   * - ``eba_evict_list``
     - pool
     - age-ordered list of ``EVICT_ENTRIES`` candidates and the unlisted bitmap

SRAMs, clock gates and synchronizers stand behind wrappers (``eba_sram_*``,
``eba_regfile_128x64``, ``eba_clock_gate``, ``eba_sync``). The register map includes an
error-injection register that flips one or two chosen bits of the next pool write, so that
correction and detection can be tested from the ports.

Since release 1.2 the register block also keeps ``ECC_ERR_AT``, the slot, beat, kind and peer of
the first beat that left egress with an uncorrectable error, so that software can find the
message behind an ``ECC_UNCORR`` count. ``eba_regs`` watches the egress outputs (``egr_valid``,
``egr_ready``, ``egr_ecc_err``, ``egr_slot``, ``egr_last``, ``egr_evict`` and ``egr_peer``) and
loads the fields and sets the valid bit at the edge that takes such a beat while the valid bit is
0. A write to the register is decoded when the request is taken, as a counter clear is, and acts
in the cycle in which the access is served. In that cycle a capture goes ahead of the clear, so a
beat taken then is kept and the valid bit stays 1. Only the valid bit has a reset. The fields read
as 0 while it is 0, so their flops need none.

The eviction list holds slot indexes and the tick count at which each became a candidate, in
that order. A release or an eviction removes its slot wherever it stands. A candidate that finds
the list full waits in an unlisted bitmap and joins the tail as room appears, so age order is
exact among listed entries only. ``EVICT_ENTRIES`` is the pool's sizing parameter, planned at 32
and allowed from 16 to 48. It is set from the first synthesis to bring the pool nearest 22,000
instances, which gave 48.

Pipelines
---------

An edge En is the n-th rising edge of ``core_clk`` after E0, the edge that takes a transfer, as
in the Zither-EBA interface specification, Latency and throughput. The tables give the unloaded
case.

Release
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Release to egress
     - Release to credit
   * - E0
     - release register at the west end
     - release register at the west end
   * - E1
     - pool request register R1 (``rd_valid``, ``rd_evict``, ``rd_index``)
     - descriptor macro takes the slot address
   * - E2
     - payload and check macros take the beat 0 address, slot-state verdict registered in R2
     - descriptor data and the peer check registered
   * - E3
     - beat 0 registered after the bank mux, peer check joins the request in R3, beat 1 address
       taken
     - verdict registered in the credit unit, per-peer table takes the read address
   * - E4
     - slot state written, corrected beat 0 in the pool's output register
     - per-peer write, credit word register
   * - E5
     - beat 0 in the egress output register, beat 1 at the pool output
     - credit word seen (5 cycles)
   * - E6
     - beat 0 taken (6 cycles)
     -

The credit path uses the peer stored in the descriptor. The peer check is made in the top in the
cycle after E1 and reaches the pool by E3, before the pool commits the slot's new state. Each
pool gets its own copy of the check result, so that the four long nets can be buffered apart.
The egress unit drops the beats of a request that failed either check, which the pool marks with
``rsp_keep`` low. The release unit also registers at E3 which pool the request's beats come
from, and the egress merge takes its select at E4 and E5 from that register, not from the pools'
response signals.

Each pool takes one request every two cycles, because a request owns the pool's macros for both
beats, and releases go ahead of eviction grants. A release taken at the edge at which an
eviction grant enters R1 therefore waits one cycle in the release register, and every later step
moves by one, so the first beat is taken at E7 and the credit word is seen at E6. Both are the
limits. An eviction already passing through egress can't hold the release longer, because a
release waiting for egress goes ahead of any eviction that has not started. The per-peer update
of a release takes the table ahead of an arrival's, so arrivals do not delay credit return. Note
that credit return under load is 6 cycles, not 5, because the credit update waits for the
pool's verdict.

Per-peer read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table's update takes one cycle: the registered read data, a bypass from the write of the
previous cycle, the 10-bit add, the cap compare and the write data with its mask. The register
file returns the old word when one address is read and written at the same edge. The bypass
therefore replaces the half of the read word that the previous cycle's write mask selected with
the written value, so back-to-back updates of one peer, and of the two peers that share a word,
see each other. The table serves releases first, then arrivals, then register accesses, then
grants. A pending register access or grant takes one table cycle at most once in 128 cycles,
and ingress can then be held for up to two consecutive cycles: the arrival whose table cycle it
takes waits for the next free one. After a core reset the table clear takes the table ahead of
every other user.

A weight write is refused if it would take the sum of the weights above 256. The credit unit
keeps that sum in a register, ``weight_sum``, and at the write's read it registers
``weight_sum`` plus the new weight. In the update cycle the write is accepted if that value is
at most 256 plus the old weight, which comes from the bypassed read data. Because the old weight
is below 256, 256 plus it is a concatenation, not an add, so the compare stands beside the 10-bit
add and the loop keeps its depth. The sum taken at the read is current, because weights change
only by register writes and the register port has one access at a time. An accepted write
stores the weight and updates ``weight_sum``, while a refused one changes neither and is counted
in ``REFUSED`` and answered with ERROR. For example, with the sum at 250 and peer 9 at weight 4,
a write of 10 to peer 9 registers 260 at the read and is accepted, since 260 is at most 260,
and a write of 11 is refused.

``RECLAIM`` takes its peer's word in the same way. In the update cycle it writes ``granted``
equal to ``outstanding``, which is one more input of the mux ahead of the write data, and passes
``granted - outstanding`` to the free count. A release or arrival of that peer in the next cycle
sees the new total through the bypass. No credit word is sent.

The free count follows a cycle after the table write, and only the grant engine reads it. Only
grants lower the count, and they are at least four cycles apart, so a grant never reads a count
above the true one and the count needs no bypass.

Ingress
~~~~~~~

The edges below count from I0, the edge that takes the second beat of a message. The first beat
has been registered at the north centre at its own edge, any number of cycles earlier.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ingress
   * - I0
     - second beat taken, framing checked
   * - I1
     - per-peer table takes the arrival's read address (one cycle later if a release's update or
       a held-ingress table access takes that cycle)
   * - I2
     - ``outstanding`` written and the credit verdict registered, steering picks the pool and
       its offered slot
   * - I3
     - beat 0 registered at the pool input and the slot marked held, descriptor write placed in
       the holding register
   * - I4
     - beat 1 registered at the pool input, beat 0 encoded into the write buffer
   * - I5 and on
     - each beat written at the pool's next cycle without a read, the descriptor at its macro's
       next cycle without a read
   * - after both
     - ``st_wdone`` from the pool, arrival notice queued, ``wr_list`` sent to the pool

Steering sends a pool a new message only once the pool has reported the previous one written,
and it prefers the pool pair whose descriptor macro has no write waiting. The pool marks a slot
listed from ``wr_list`` at most two cycles after the notice is queued. The notice needs a cycle
in its output register, a cycle at the matcher and a cycle in the release register before a
release of that slot can reach R1, so the slot is always listed before a release can look it up.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Level
     - Size (um)
     - Use
   * - ``fakeram7_128x64``
     - 8 a pool, 32
     - pool
     - 16.72 x 21.60
     - payload: bank = slot index bit 6, row = {index[5:0], beat}, four macros across a beat
   * - ``fakeram7_256x32``
     - 1 a pool, 4
     - pool
     - 8.36 x 42.00
     - check bits: row = {index[6:0], beat}, 8 bits for each 64-bit word
   * - ``fakeram7_256x34``
     - 2
     - top
     - 8.93 x 42.00
     - descriptors: slot bit 8 picks the macro, row = slot[7:0]
   * - ``fakeregfile_128x64``
     - 1
     - top
     - 8.36 x 33.60
     - per-peer table: word = peer[7:1], half = peer[0], each half holding ``granted`` (10),
       ``outstanding`` (10) and ``weight`` (8)

That makes 39 macros, 9 in each pool and 3 in the top. The withdrawn ``fakeram_256x64`` is
removed from the kit's macro list by the project's technology set-up and appears in no netlist.
The fakeram views are typical-only, so their instances get a 10% derate, and the project writes
its own simulation models of all four macros.

Rebanking
~~~~~~~~~

The architecture was first drawn on 256x64 payload macros, four across a beat. With 128x64
macros four across hold only 64 slots, so each pool's data is two banks deep: bank 0 holds slots
0 to 63 and bank 1 slots 64 to 127. A read drives its address to the bank that index bit 6
selects and leaves the other idle. The two banks' 256-bit read data then pass a 2:1 mux whose
select is registered with the request. The check bits stay in one 256x32 macro addressed by the
whole index, so they need no mux.

The bank select and the mux sit inside the read cycle (E2 to E3), ahead of ECC correction, for
three reasons:

* The release-to-egress limit of 7 cycles has no spare cycle. The unloaded path takes 6 and a
  release behind an eviction grant takes the seventh, so a register stage for the mux would
  break the limit.
* Correcting both banks and muxing afterwards would need eight (72,64) decoders a pool instead
  of four, and would put the mux into the correction cycle, which already holds the syndrome,
  the correction and the error counts.
* The read cycle has room. After the macro's 240 ps (218 ps typical with the 10% derate), about
  700 ps remain for the wires to the lane, one level of mux and the capture register. The select
  comes from a register loaded with the request, so its fan-out buffers work while the macro
  reads.

Each 64-bit lane places its mux and decoder between its bank 0 and bank 1 macros, which keeps
those wires short.

Port use
~~~~~~~~

Each pool's macros serve one access a cycle, since the check macro is shared by both banks, so a
pool never reads and writes in one cycle. Reads take the macros first. Written beats wait in the
pool's write buffer of two encoded beats (2 x 288 bits, 576 flops) and go in at the next cycle
without a read. The arrival notice waits until both beats are really written.

A request reads its second beat only if its verdict leaves it something to send. A release of a
free or evicted slot, or an eviction grant whose slot is not held and listed, reads beat 0 (its
verdict is not known in time) but not beat 1, and that cycle goes to the write buffer. Both of
its response beats still leave the pool, with ``rsp_keep`` low. With every message evicted, each
pool's macros are then busy five cycles in eight (two writes, two eviction reads and one read of
the release), not six. Because steering gives a pool its next message only once the last one is
written, this cycle shortens the wait between messages of a pool, which ingress at full rate
needs.

The two descriptor macros take one access a cycle each. A matched message needs two accesses
(write, release read) and an evicted one three (write, eviction read, release read). At full rate
with every message evicted and traffic balanced, each descriptor macro is busy 75% of the time.
Reads win, a write waits in a holding register two deep, and steering balances the two macros.
While a write waits, the peer check of a release of that slot compares with the waiting entry
instead of the macro's data (see Protocol models).

The per-peer table takes one read and one write a cycle. Arrivals and releases each need one
read-modify-write per message, so at full rate the table is busy every cycle, and grants and
register accesses take their cycle by holding ingress as described above.

Pool interface
--------------

Every pool port but ``core_clk`` and ``scan_en`` is registered at the pool boundary: inputs go
into a register before any logic and outputs come straight from a register. The budget outside
the pool is 0.70 ns in each direction. The pool has no other clock, and it takes a registered
copy of the core reset. After ``rst_n`` rises the top sends the pool nothing during the 128
cycles of the table clear.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, the pool's only clock
   * - ``rst_n``
     - in
     - 1
     - registered copy of the core reset, synchronous, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan enable and the pool's two chains
   * - ``wr_valid``, ``wr_last``
     - in
     - 1, 1
     - a write beat for this pool, 0 for beat 0 (which allocates the slot) and 1 for beat 1
   * - ``wr_index``
     - in
     - 7
     - slot index of the beat, ``st_offer0`` as steering saw it
   * - ``wr_data``
     - in
     - 256
     - beat payload
   * - ``wr_flip``, ``wr_flip_word``, ``wr_flip_bit0``, ``wr_flip_bit1``
     - in
     - 2, 2, 7, 7
     - error injection on beat 0: enables for two codeword bit positions in one 64-bit word
   * - ``wr_list_valid``, ``wr_list_index``
     - in
     - 1, 7
     - the slot's arrival notice is queued, so the slot becomes a candidate
   * - ``rd_valid``, ``rd_evict``, ``rd_index``
     - in
     - 1, 1, 7
     - a release (``rd_evict`` 0) or an eviction grant (1), at most one every two cycles
   * - ``rd_peer_ok``
     - in
     - 1
     - peer check of the release whose ``rd_valid`` came two cycles earlier
   * - ``rsp_verdict_valid``, ``rsp_verdict``
     - out
     - 1, 2
     - state the request saw (0 free, 1 held, 2 evicted), registered at E2
   * - ``rsp_valid``, ``rsp_last``
     - out
     - 1, 1
     - a read beat, beat 0 at E4 and beat 1 at E5, for every request
   * - ``rsp_keep``, ``rsp_evict``
     - out
     - 1, 1
     - the request passed its checks and the beat goes to egress, and whether it is an eviction
   * - ``rsp_ecc_err``, ``rsp_corr_count``, ``rsp_uncorr_count``
     - out
     - 1, 3, 3
     - a word of the beat was uncorrectable, and the words corrected and uncorrectable (0 to 4)
   * - ``rsp_index``, ``rsp_data``
     - out
     - 7, 256
     - slot index and corrected beat
   * - ``st_offer0``, ``st_offer1``, ``st_offer_valid``
     - out
     - 7, 7, 2
     - the two offered free slots, offer 0 first (bit 1 of the valid implies bit 0)
   * - ``st_alloc_ack``
     - out
     - 1
     - one pulse for each allocation, in the cycle the updated offers first show
   * - ``st_free_count``, ``st_evicted_count``
     - out
     - 8, 8
     - free slots (offered ones included) and evicted slots
   * - ``st_wdone_valid``, ``st_wdone_index``
     - out
     - 1, 7
     - both beats of the message in that slot are in the macros
   * - ``st_evict_req``, ``st_evict_index``
     - out
     - 1, 7
     - the pool wants to evict that slot, its oldest candidate without a grant
   * - ``cfg_watermark``, ``cfg_age_limit``, ``cfg_time``
     - in
     - 8, 8, 8
     - watermark, age limit in ticks, and the tick count, which advances every 256 cycles

Requests
~~~~~~~~

A request is registered in R1 at E1. During the next cycle the pool drives the beat 0 address to
the selected bank and the check macro, and looks up the slot's state. The verdict is registered
in R2 at E2 and leaves on ``rsp_verdict``. At E3 the request moves to R3 together with
``rd_peer_ok``, and the new state is decided from R3 and written at E4:

.. list-table::
   :header-rows: 1

   * - Request
     - State seen
     - Condition
     - New state
     - ``rsp_keep``
   * - release
     - held (listed or not)
     - peer check passed
     - free, removed from the list or the unlisted bitmap
     - 1
   * - release
     - evicted
     - peer check passed
     - free, evicted count less one
     - 0
   * - release
     - any
     - otherwise
     - unchanged
     - 0
   * - eviction
     - held and listed
     -
     - evicted, removed from the list
     - 1
   * - eviction
     - anything else
     -
     - unchanged (the grant is cancelled)
     - 0

The lookup of the request in R1 must see the change that the request in R3 is about to write,
because requests are two cycles apart and the write lands only at E4. When R3 writes a new state
to the slot that R1 looks up, the lookup takes that state instead of the array's. A request in R3
that writes nothing is not forwarded, since the array is then already right. With requests two
cycles apart R2 is empty whenever R1 holds a request. An eviction grant names the slot that
``st_evict_index`` showed two or three cycles earlier, so its commit requires the slot to be held
and listed. A grant whose slot was released in the meantime, or given to a new message that has
no notice yet, is cancelled.

A grant marks its list entry when it reaches R1, and the request names the oldest entry without a
mark, so a pool asks for its next eviction while the last one is still on its way and can be
granted every two cycles. A marked entry leaves the list at its commit, or earlier at the
release of its slot, so only the oldest entries, at most two, carry a mark. The pool's request
takes three cycles to show the mark, so the release unit ignores a request that still names the
slot that it granted in the last three cycles. No slot is granted twice, and the pool's
forwarding would cancel a second grant in any case. ``st_evict_req`` may be low for up to four
cycles after a grant or a commit.

Allocation and writes
~~~~~~~~~~~~~~~~~~~~~

The pool keeps a queue of two offered free slots. An offered slot is still free in the bitmap
but reserved. When the pool registers a beat 0, ``wr_index`` equals ``st_offer0`` as steering saw
it. The pool marks the slot held, shifts offer 1 into offer 0, refills from the free bitmap (the
lowest free index not already offered) and pulses ``st_alloc_ack`` when the new offers first show.
Steering keeps its own count of slots taken from each pool (0 to 2) and uses the offer at that
position, so no slot is given out twice.

Each beat is registered at the pool input, encoded into four (72,64) codewords and placed in the
write buffer. Injection flips codeword bits after encoding: positions 0 to 63 are data bits and
64 to 71 the check bits of the chosen word. A buffered beat is written at the next cycle without
a read, to row {index[5:0], beat} of its bank and row {index, beat} of the check macro. When both
beats of a message are in the macros the pool pulses ``st_wdone_valid``.

Candidates
~~~~~~~~~~

``wr_list`` appends the slot at the tail of the list with the current tick count, or puts it in
the unlisted bitmap if the list is full. A ``wr_list`` for a slot that is no longer held is
ignored. A commit that frees or evicts a slot removes it from the list, which closes up, or from
the bitmap. The pool asks to evict its oldest entry without a grant while it has one, and
either the free slots, the evicted slots and the grants on their way together are fewer than
``cfg_watermark``, or ``cfg_age_limit`` is not zero and
``(cfg_time - stamp) mod 256 >= cfg_age_limit`` for that entry. A grant counts while it is in R2
and R3, whether it then commits or is cancelled. Counting the grants on their way keeps the pool
from evicting past the watermark.

Floorplan
---------

The top is a strip of 502.5 by 145.3 um, about 3.5:1, with the link layer to the north and the
host interface to the south. Its west end, 50 um wide, holds the control units and the three top
macros in a column with their pins facing east. The four pools follow in a row from west to
east, each 105.1 by 105.0 um, with channels of 10.04 um that hold no cells. A north band of
14 um holds the ingress registers and steering at its centre, and a south band of 20 um holds
the egress merge and skid buffer at its centre. The top routes its long buses over the pools on
M6 and M7.

The plan's bands of 12 um and west end of 70 um did not hold the synthesized units: the egress
alone is about 2,200 um2 of cells and spread 400 um along a 10 um band, which missed the clock
by 647 ps before repair (run T-1). The bands were sized from the synthesized ingress and egress
areas and the west end from the control units and macros (run T-2), so the strip is a little
squatter than 4:1.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Run
   * - ``eba_pool``
     - 105.084 x 105.030
     - 102.924 x 102.870, at (1.08, 1.08)
     - P-4g
   * - ``eba_top``
     - 502.524 x 145.260
     - 500.364 x 143.100, at (1.08, 1.08)
     - T-7

Ingress enters at the north centre and egress leaves at the south centre, so no beat travels
more than about 270 um in one cycle. The release path reaches ``u_pool3``, about 480 um from the
west end, in one cycle, and its 0.70 ns outside the pool is sized for that.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north, centre
     - ``ing_*``, ``core_clk``
   * - north, west end
     - ``crd_*``
   * - south, centre
     - ``egr_*``
   * - west
     - ``rel_*``, ``ntf_*``, ``ahb_*``, ``fabric_clk``, resets, ``scan_en``, ``scan_in``,
       ``scan_out``

In each pool, bank 0 stands in a column of four macros on the west edge (mirrored, pins east)
and bank 1 in a column on the east edge (pins west). Each column is 86.4 um tall. The 64-bit
lanes run in rows level with the macros, with each lane's bank mux and decoder between its two
macros. The check macro stands in the middle with its pins facing the lane logic. Write beats
enter on the north edge and corrected beats leave on the south edge, and the pool's clock pin is
at the middle of its north edge.

Pools route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry power. A pool's grid is
M1 and M2 rails with M5 straps, which are its supply pins. The top adds an M8 and M9 mesh across
the die, with stacked vias down to the pool straps and to M5 straps over its own rows. The top
is fed from bumps on a 40 um checkerboard, VDD and VSS alternating, at every site whose pad lies
on the die (13 by 4 here), and each bump is taken as the points on the M9 straps under a 16 um
pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Straps (each net)
   * - M5
     - pool, supply pins
     - 0.216 um every 2.7 um
   * - M5
     - top, over its own rows
     - 0.12 um every 2.976 um
   * - M5
     - top, over its memories
     - 0.216 um every 1.08 um
   * - M7
     - top, vertical, over the pools
     - 0.416 um every 2.7 um
   * - M8
     - top, horizontal, over the pools
     - 0.48 um every 1.44 um
   * - M8
     - top, horizontal, elsewhere
     - 0.96 um every 2.92 um
   * - M9
     - top, vertical
     - 2.0 um every 6.0 um

Each net gets a third of M8 and of M9. The sign-off analysis draws a pool's power at the middle
of each of its M5 straps, about 2.7 mA a strap, so the M8 pitch over the pools gives every strap
a stacked via within 0.72 um of its middle, and the strap width gives each stack two columns of
cuts. Over the top's own rows the straps are coarser, because a stacked via at every crossing
there took the M6 tracks that the core clock routes on. Because each pool's current enters at its
straps' middles, along its centre line, M7 straps between the pool's strap pairs carry it north
and south to the bump rows beside M9. Each top memory has M5 straps of its own over its M4 supply
bars, with a stack up to M8 at each crossing. The grid was sized from drop runs on the
routed layouts (runs G-1 and G-2), and the early drop runs (``make early-drop-pool`` and
``make early-drop-top``) judge it on each placed floorplan.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 10 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold also at FF. Paths between the clocks are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never by clock groups. In
``shift`` these exceptions name the registers of each clock. ``scan_en`` has a budget against
each clock there, and each clock's scan enables are timed against their own clock's budget,
since one tester edge drives both trees. The Zither-EBA integration notes, Timing exceptions,
list every exception with the endpoints that it covers.

The core clock is built as a balanced trunk from the north centre to the four pool clock pins
and the top's regions. The top's tree allows for each pool's own insertion delay, which it takes
from the pool's timing views, and core-clock skew over the whole hierarchy stays within 100 ps.
Each memory, in a pool or in the top, has a clock buffer of its own at its clock pin, fed from
the same net as the leaf buffer of the nearest registers, so that it is clocked with the
registers that write it and its 50 ps of hold at every input costs few hold buffers.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs. Each is synchronized into its own
domain and then used as a synchronous reset, and the pools get a registered copy of the core
reset. Every control register is reset directly, so no pipeline has to drain during a reset.
The minimum lengths, and what each reset alone does at the ports, are given in the Zither-EBA
interface specification, Resets. While a domain is in reset, or while the per-peer table is
being cleared after a core reset (128 cycles), no port of that domain accepts or offers a
transfer.

The register port's two response outputs are the one place where a reset input is used outside
its synchronizer: while ``fabric_rst_n`` is low it holds ``ahb_hreadyout`` high and ``ahb_hresp``
OKAY through a gate at each output, as AHB-Lite asks of a slave in reset, and no register samples
it. The slave's synchronized reset still holds it for two rising edges of ``fabric_clk`` after
``fabric_rst_n`` rises (three if the first synchronizer flop resolves late), and a master may
start a transfer at the first of them. The slave takes such an address phase as when idle, with
wait states, and raises its request to the core only once its reset has ended: a word access
waits in the state that issues it, marked by two registers for the two edges after it, and
another size, or an access while the core is in reset or clearing its table, gets its ERROR
response at once. An access still held when those two edges have passed, which only a fabric
reset asserted again can cause, is cut like any other that a fabric reset ends. The top of release
1.1 ignores an access at those edges: it ends at once with OKAY and is not carried out.

The register port answers every access with ERROR from the assertion of the core reset until
the table clear is done. A weight write taken during the clear could otherwise read a word that
the clear has not reached yet, and take its stale weight off a ``weight_sum`` that the reset has
already set to 0. After a fabric reset alone, the core side completes an access that it has
taken, and the fabric side drops the answer that comes back for it, so the first access after
the reset can't take that answer as its own.

Scan
----

Scan is full and is inserted after synthesis, with chains that never mix clocks. Each pool
brings out two chains. The top has nine: eight on ``core_clk``, each passing through one pool
chain and one stretch of top flops, and one on ``fabric_clk``. A core chain starts at its pool,
whose scan input the top's scan input port feeds directly, as the RTL connects them. In
``func`` that path is false for setup, because ``scan_en`` holds every scan flop on its data
input there, and its hold is still timed. The path crosses most of the strip to reach the far
pools, and the functional port budget leaves it too little time. Clock gates take ``scan_en`` on
their test enable. ``scan_en`` is never registered. It reaches every scan flop and clock gate at
both levels through a buffer tree, is held at 0 by case analysis in ``func``, and is timed only
in ``shift`` at 100 MHz.

Budgets
-------

Figures marked as estimates rest on the typical-only SRAM views or on the assumed 0.13 um2 an
instance. Where synthesis and layout have measured a planned figure, its row gives both.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - Instances
     - planned 22,000 a pool and 15,000 in the top's own logic, about 103,000 placed; measured
       at ``EVICT_ENTRIES`` 48, pool run P-7, top run T-14
     - pool 13,028 synthesized, 15,567 placed; top 21,172 synthesized, 28,347 placed
   * - Cell limits
     - twice the estimate at each level
     - 44,000 a pool, 30,000 at the top
   * - Pool macro area
     - 8 x 361.2 um2 + 351.1 um2 (LEF sizes)
     - 3,241 um2
   * - Pool cell area
     - planned 22,000 x 0.13 um2; measured on the layout, run P-7
     - planned about 2,860 um2 (estimate), measured 2,298 um2
   * - Pool core
     - planned (3,241 + 2,860) / 0.52 utilization; measured from the pool's core at freeze
       (Floorplan)
     - planned 11,730 um2, about 108 um square; measured 10,588 um2
   * - Top strip
     - 70 um west end + 4 x 108 um + 3 x 10 um channels, by 108 um + two 12 um bands (plan,
       Floorplan gives the strip at freeze)
     - 532 x 132 um, 0.070 mm2
   * - Channels
     - cell-free spacing between pool halos, buses run over the pools
     - 10 um (limit 12 um)
   * - Pool write buffer
     - 2 beats of 288 bits
     - 576 flops
   * - Slot read cycle
     - 1,111 ps - 240 ps macro read - 30 ps uncertainty - about 140 ps for capture setup, OCV
       and local skew
     - about 700 ps for wires and the bank mux (estimate)
   * - Credit loop
     - 240 ps table read + about 450 ps of logic + 50 ps setup + 30 ps uncertainty
     - 770 ps, 340 ps to spare (estimate)
   * - Throughput
     - 64 B every 2 cycles at 900 MHz: 512 bit / 2.222 ns
     - 230 Gb/s each way
   * - Ingress with table holds
     - one table cycle in 128 for a grant or a register access, ingress held for up to two cycles
       then; measured under full traffic with register reads back to back (bench run ``regs``,
       run S-10)
     - 2.0185 cycles a message (limit 2.02)
   * - Latency
     - unloaded 6 and 5, one cycle more behind an eviction grant
     - 7 to first egress beat, 6 to credit word
   * - Power
     - 36 pool macros x 5 mW + 3 top macros x 6 mW, with the logic
     - about 280 mW, about 4 W/mm2 (estimate)
   * - Static IR drop
     - 2.5% shared between the levels, since their drops add
     - 0.5% in the pool, 2.0% in the top

The pool comes out well under the plan's trial estimate, because every unit needs fewer cells
than was assumed and nothing is added to reach a size. With the layouts of release 1.1 (P-7 and
T-14) the block places 4 x 15,567 + 28,347 = 90,615 instances, 12% under the requirement's
estimate of about 103,000; release 1.0.1 placed 99,834. The clock gates of the second RTL change
took the hold multiplexers of the flops behind them (768 in each pool and 1,224 in the top), and
each pool lost 1,373 of its hold buffers (run P-6).
The top places more cells than it synthesizes because of its clock tree, the repair of long
wires and setup, and its hold buffers; T-9 placed 35,716 with 6,776 hold buffers, T-12 29,854
with 502 and T-14 28,347 with 1,452.

The pool gets the smaller share of the drop because it is fed along all its M5 straps over
about 108 um, which keeps its own drop small, while the top carries the whole current from point
feeds. Each bump fed as the points under a 16 um pad, with the mesh sized from the early drop
run, brings the top's drop within its 2.0%.

RTL freeze
----------

The RTL is frozen as of the change that writes the descriptor unit's search of its holding
register as two plain compares, the last change that a report called for (the sign-off check
that compares the layout with the RTL found a loop there). Both levels are laid out from the
frozen RTL (runs P-5 and T-9). A later RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI with the bench from this point on.

Two RTL changes follow freeze. A second review of the plan found three faults in the
credit scheme. Credits could stay with the peers that the grant engine reached first, because
the caps could add up to more than 512. A peer's unspent credits could not be taken back, since
a total falls only on a release. After a core reset alone the senders still held the credits of
the time before it, while the table counted all 512 as free. The first two are fixed in the
credit unit and the register block by the weight budget (with ``REFUSED`` and ``WEIGHT_SUM``) and
by ``RECLAIM``. The third needs no RTL, only a rule for software, given in the Zither-EBA
interface specification, Resets. The review of that fix added the ERROR answers until the table
clear is done and the dropped answers after a fabric reset alone (see Clocking and resets). The
rows are in the Zither-EBA design review. The change is in top-level units only, so the pool and
its layout P-5 stand, while the top was laid out again from the new RTL (run T-12).

The second change puts clock gates on register banks that hold their value in nearly every cycle.
Its reason is the power breakdown of release 1.0.1 (run W-1), on the workload at TT. These banks
were clocked in every cycle, so their flops' clock pins took most of the standard-cell power: a
flop behind a clock gate draws about 0.29 uW, an ungated one 1.1 uW. The registers drew 2.20 mW of
the pool's 4.40 mW of standard-cell power, and 5.9 mW of the top's 14.5 mW.

.. list-table:: Banks gated by the second change, as run W-1 measured them
   :header-rows: 1

   * - Bank
     - Flops
     - Q toggles a cycle
     - Power (mW)
   * - ``u_evict_list.entry_stamp``
     - 384
     - 0.001
     - 0.420
   * - ``u_evict_list.entry_index``
     - 336
     - 0.001
     - 0.368
   * - ``u_evict_list.entry_valid``
     - 48
     - 0.004
     - 0.053
   * - ``u_notice.ring``
     - 328
     - 0.014
     - 0.363
   * - ``u_notice.pending_tag``
     - 256
     - 0.003
     - 0.267
   * - ``u_notice.pending_slot``
     - 144
     - 0.0045
     - 0.151
   * - ``u_notice.pending_peer``
     - 128
     - 0.012
     - 0.131
   * - ``u_notice.pending_len``
     - 112
     - 0.011
     - 0.115
   * - ``u_credit.below``
     - 256
     - 0.000
     - 0.279

The first three rows are in each pool, the others in the top. An ICGx1 draws about as much clock
power as one flop, so each gate serves 16 flops or more.

.. list-table:: Clock gates of the second change
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Flops
     - A gate opens for
   * - ``eba_evict_list``
     - valid bit, slot index and stamp of an entry
     - 48, one an entry
     - 768
     - an append or a shift into the entry, the reset
   * - ``eba_notice``
     - notice ring
     - 8, one an entry
     - 328
     - a push into the entry
   * - ``eba_notice``
     - slot, peer, tag and length of a waiting message
     - 16, one an entry
     - 640
     - a launch into the entry
   * - ``eba_credit``
     - below-cap bits
     - 16, one for 16 peers
     - 256
     - a table write of one of its peers, the reset

Each pool thus has 53 clock gates (5 before) and the top's own logic 65 (25 before). Every gate
takes ``scan_en`` on its test enable, so scan shift still clocks every flop, and the eviction list
and the credit unit now take ``scan_en`` for this. The resets are synchronous, so a gate whose
bank has a reset also opens while the reset is asserted. The function at every port is the same
in every cycle, and no pipeline changed. The gated entries lose their hold multiplexers, so
synthesis gives the pool 13,028 cells (13,640 before) with the same 2,872 flops.

The slot allocator's state and available bits (384 flops) and the eviction list's unlisted
bitmap (128 flops) hold their values as long, but stay ungated. Gated in groups of eight and
sixteen slots, they let four more of the pool's mutants survive the bench, 27 of 30 against 29
(run B-2), since a fault that acts only while a group's gate is open for another slot shows at no
port in any run. The bench is held to its release 1.0.1 form, so these banks keep their clocks, at a cost
of about 0.4 mW in each pool.

Release 1.2 adds ``ECC_ERR_AT`` for diagnosis in the field (see Units). The change is in the
register block and the top's wiring alone and leaves the pool as it is. It is made as an ECO on
the routed top of release 1.1, so the frozen RTL and bench stay as they are, and the RTL change
and the bench's new run are patches that make applies to copies of them.

Release 1.4 mends the register port after a fabric reset (the Zither-EBA design review, R-28; see
Clocking and resets). The change is in the AHB slave and the top's two response outputs, and it is
a second pair of patches that make applies after the first. The top with both changes is laid out
anew with the flow of release 1.1 (run E-3), since the mend adds registers on ``fabric_clk``; the
top of release 1.1 keeps the fault.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL. The top-level
testbench is written from this specification and the Zither-EBA interface specification, not
from the RTL, and checks every egress beat, notice, credit word and register read against the
model. After every step the model checks that its weight sum equals the sum of its weights.
The pools are tested where they stand, through the top. The testbench prints
``FIGURE ingress_cycles_per_message`` and ``FIGURE egress_cycles_per_message`` (each at most
2.02 over a steady window of at least 2,000 messages in the workload), and
``FIGURE release_to_egress_cycles`` and ``FIGURE release_to_credit_cycles`` (the worst over the
latency run, at most 7 and 6).

Some runs end with directed phases, each named after the protocol model case or the mechanism
that it covers. A phase starts once its run has settled and its final checks have passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - What it covers
   * - ``workload``
     - sustained balanced traffic at full rate, matcher releasing at random
     - throughput figures, activity for power
   * - ``latency``
     - full-rate ingress and evictions, releases at the highest rate
     - worst latency figures, releases behind eviction grants
   * - ``evict_race``
     - releases and eviction grants of one slot two cycles apart, in both orders, then the phase
       ``evict_reused_slot``: an eviction grant whose slot is released and given to a new message
       before the grant reaches the pool
     - a message leaves once, as matched or as evicted (forwarding from R3); the grant is
       cancelled, no eviction notice before its arrival notice
   * - ``rel_errors``
     - releases of free slots, with the wrong peer, and duplicates two cycles behind the first,
       then the phase ``release_on_alloc``: a release of a free slot, or with another peer, taken
       as steering gives that slot to a message of another peer
     - no egress, no credit, ``REL_ERR`` counts; the release is refused and the new message is kept
   * - ``nocredit_framing``
     - messages without credit and framing errors mixed with traffic, then the phase
       ``nocredit_full``: messages without credit while every slot but one is held, followed at
       once by a credited message, and each slot in turn as the only free one
     - no slot taken, no notice, ``NOCREDIT`` and ``FRAME_ERR`` count; the credited message is
       stored without waiting
   * - ``gaps``
     - random idle cycles between and inside messages
     - framing and stores with gapped beats
   * - ``one_pool``
     - three pools full, every message steered to one pool back to back
     - offers and the taken count, no slot given twice
   * - ``slow_matcher``
     - slow releases against a low watermark, then the eviction-list phases in every pool:
       ``evict_order`` (three rounds: about 40 candidates a pool, every third released from the
       middle of each list, new messages in the freed slots, and a watermark that evicts all but
       the eight youngest), ``evict_positions`` (three rounds with every slot held: every third of
       the 48 listed candidates released, deepest first), ``evict_stamps`` (the list filled from
       empty and evicted one candidate at a time) and ``evict_each_position`` (for each of the 48
       list positions in turn: the list filled to exactly 48, the candidate at that position
       released alone, then new messages, and a watermark that evicts everything)
     - evictions stop at the watermark, candidates and age order, removal from any list position
       with older and younger entries listed around it: the other candidates evicted oldest
       first, then the first new one, which had room on the list, before the later ones, which
       waited unlisted; ``POOL_FREE``, ``POOL_EVICTED`` and ``EVICT_COUNT`` after each position
   * - ``ecc``
     - single and double flips in data and check bits through ``INJECT``, then the phase
       ``ecc_pools``: every slot held but one, in each pool in turn, with single errors in every
       word and double errors whose second position sets and clears each bit of its field, then
       in each pool every codeword position as a single error in every word, and every data bit
       paired with every check bit as a double error in every word
     - correction, ``egr_ecc_err``, counters read after each injection, in all four pools
   * - ``error_capture``
     - double-bit errors through ``INJECT`` in matched and evicted messages, in slots 511 and 0,
       before and after clears and with no access between a clear and the error beats, then a
       read and a clearing write of ``ECC_ERR_AT`` while an error beat waits at egress and is let
       go at each core edge across the access, and fabric and core resets (added in release 1.2);
       every step of that sweep starts its access where the fabric and core edges come in one
       order over the sweep's span, chosen from the two periods, so that it runs at any ratio of
       them (release 1.3.1)
     - capture, hold against later errors, clear, capture after a clear, the clear that meets an
       error beat in one cycle (at each offset exactly one of the read and the clear holds the
       beat), a clear cut by a fabric reset done in full or not at all, a core reset clearing it,
       ``ECC_UNCORR`` beside it
   * - ``regs``
     - register reads and weight changes during the workload, then the phase
       ``credit_back_to_back``: updates of one peer, and of the two peers of one word, in
       consecutive cycles (release then arrival, arrival then release, grant then grant, weight
       write then a release over the cap), and a round-robin check of grant words
     - bounded AHB wait, excess credits back after a lowered weight, throughput within 2.02;
       every credit word and total against the model
   * - ``resets``
     - each reset alone and both together, in mid-traffic and at the minimum length, from a
       random start state and in each cycle of a crossing; then a write and a read of
       ``WATERMARK`` whose address phase comes at the first and at the second rising edge of
       ``fabric_clk`` after ``fabric_rst_n`` rises, with the ports idle and under full traffic
       (release 1.4)
     - port behaviour in and after reset, first access after each reset, each access after a
       fabric reset answered with wait states and its own data and carried out
   * - ``budget``
     - weight 2 written to every peer, then weight 1 to every peer while the senders of peers 0
       to 127 spend their credits
     - 128 writes answered ERROR, ``REFUSED`` 128, ``WEIGHT_SUM`` 256; every peer ends with 2
       credits within the grant bound
   * - ``reclaim``
     - peer 0 at weight 255 holding 510 unspent credits and peer 1 at weight 1 holding 2, then
       peer 0 at weight 0, peer 2 at weight 1 and a ``RECLAIM`` of peer 0, with a late message
       of peer 0 and a release and an arrival of peer 0 in the cycle after a ``RECLAIM``
     - ``FREE_CREDITS`` 510 after the ``RECLAIM``, peer 2 served within the grant bound, the late
       message dropped and counted with no slot and no notice, the bypass after ``RECLAIM``
   * - ``clear_access``
     - a core reset alone, then register accesses (weight writes among them) started in each
       cycle of the table clear
     - ERROR for each of them, then ``WEIGHT_SUM`` equal to the sum of the weights and raises
       accepted
   * - ``reg_resets``
     - a fabric reset alone and a core reset alone in each cycle of a weight write that waits
       for its table cycle under full traffic, and of a ``RECLAIM``, with a register access in
       the first cycle after each reset ends
     - the access after the reset gets its own answer, the waiting access done in full or not at
       all
   * - ``stale_credit``
     - senders keep their credits through a core reset alone and go on sending
     - each such message dropped and counted in ``NOCREDIT``, no slot taken, no notice
   * - ``all_evicted``
     - sustained workload in which every message is evicted
     - descriptor macro load, every evicted message released, throughput within 2.02

The model checks the order of evictions in every run. A candidate that found fewer than
``EVICT_ENTRIES`` candidates of its pool ahead of it, counting those whose removal may still be on
its way, is taken as ordered. Once a younger candidate of the same pool is evicted, an older ordered
one that is still waiting must be evicted too, and must neither leave as matched nor be left
waiting when the block is quiet.

Other checks are a scan shift simulation through all chains (starting with idle clock gates),
a short four-state simulation in which no control output is unknown after reset, flat timing
across both levels, the early drop run on the floorplan and the sign-off IR drop at both levels,
the project's scripts for skew, utilization, channel widths, SLVT share, hold buffers, the
withdrawn macro and the scan chains, a structural check that the core scan inputs reach only
the pools' first scan flops (the reason for their false setup path in ``func``), a check that
the pool's supply via landings lie on its memories' supply bars (which the top-level DRC reads
without the bars), and the protocol models below.

Protocol models
---------------

The release, eviction and credit protocol was model-checked before the release and credit RTL,
with two Murphi models in ``model/`` that ``make model`` checks with Rumur. Both use one pool of
two slots and two peers, the smallest size at which requests for one slot or one table word
collide. Each has a switch for each mechanism that it found necessary. Set to 0, the switch removes
the mechanism and the model must find its counterexample, so the checks are seen to fail. The
pipeline model gained the weight budget, ``RECLAIM`` and the table clear with the RTL change after
freeze.

The message model has arrivals with their credit check, arrival notices, releases, eviction
grants and their commits, eviction notices, credit words, grants and weight writes that lower a
cap. Any message that its receiver does not expect in its state is an error. It checks that a
slot holds one message and is reused only after its release, that a release delivers the message
that its slot held and an eviction the same, that no eviction notice comes before its arrival
notice, that each message leaves egress at most once, that the totals and the free count add up
to the slots, and that from every state all messages can leave and all slots can be freed. The
eviction list has one entry, so that the second candidate waits in the unlisted bitmap. Its
weight writes are not held to the budget, which none of its checks needs.

The pipeline model steps one clock edge at a time. It holds the release register, the top's E1
and E2 stages with the descriptor macro and its write holding register, the pool's R1 to R3
with the slot-state array, the candidate list and the registered eviction request, the write
buffer, the notice FIFO, and the credit unit with the per-peer word of both peers, its
read-modify-write stage, the bypass, the free count, ``weight_sum``, the credit word and the table
clear. It has only the stalls and bypasses named in this specification. The register port takes
one access at a time and answers it once its table update is done. An access is either a weight
write, which registers ``weight_sum`` plus the new weight at its read and is refused in the update
cycle if that is above the budget plus the old weight, or a ``RECLAIM`` of either peer.

It checks that a slot is never both matched and evicted, that no release frees a slot twice or
frees a message that it was not sent for, that the per-peer counts always match the slots and the
senders' credits, that back-to-back updates of one peer see each other, that a credited message
always finds a slot, and that a release waits at most one cycle for its pool. For the credit
budget it checks after every step that ``weight_sum`` equals the sum of the weights, that the caps
fit in the slots, that the totals and the free count add up to the slots, and that no peer's
``outstanding`` is above its ``granted``. It also checks that a lowered weight is never refused
and that a release or arrival of a peer in the cycle after its ``RECLAIM`` sees the new total.
After a core reset these hold once the clear is done. The same liveness property as in the
message model stands for deadlock.

A cap is twice the weight, so the budget is half the slots: 256 for the block's 512 slots, and 1
for the model's two. With weights of 0 or 1 only one peer can have weight 1 at a time, and a
write of 1 to the other peer is refused. A budget equal to the slots would let each cap take both
slots, which is the fault that the budget fixes. ``weight_sum`` is 16 bits in the model. The clear
writes one peer's word at each edge, so it takes two cycles where the block takes 128.

The pipeline model has two kinds of start state. In the first, software has lowered peer 1 to
weight 0 while its sender held one credit and has given peer 0 the whole budget, so both peers
have traffic and peer 1 holds a credit that a ``RECLAIM`` can move to the free count. The others
are the state after a core reset, in which each peer's word still holds an old weight (0 or 1)
and an old total (0 to 2), ``weight_sum`` is 0 and the clear is about to start. A sender may go on
spending credits that a ``RECLAIM`` took from it. Such a message finds no credit and is dropped,
and the model counts those credits apart so that the senders' credits still match the table.

.. list-table:: Results of ``make model`` (Rumur 2025.02.02, one thread)
   :header-rows: 1

   * - Model
     - Switch at 0
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     -
     - 1,606,200
     - 11,430,392
     - 63.4
     - no error
   * - pipeline
     -
     - 477,356
     - 1,110,732
     - 64.1
     - no error
   * - messages
     - ``CREDIT_BEFORE_STEERING``
     - 1,239
     - 3,953
     - 0.0
     - credited message finds no free slot
   * - messages
     - ``EVICT_NEEDS_LISTED``
     - 2,512
     - 10,958
     - 0.1
     - eviction takes a message before its arrival notice
   * - pipeline
     - ``COMMIT_FORWARD``
     - 12,147
     - 22,708
     - 0.5
     - message both matched and evicted
   * - pipeline
     - ``CREDIT_BYPASS``
     - 233
     - 232
     - 0.0
     - back-to-back updates of one peer see each other
   * - pipeline
     - ``DESC_FORWARD``
     - 682
     - 901
     - 0.0
     - errant release frees a slot
   * - pipeline
     - ``WEIGHT_REFUSAL``
     - 131
     - 130
     - 0.0
     - the caps fit in the slots
   * - pipeline
     - ``RECLAIM_BYPASS``
     - 244
     - 247
     - 0.0
     - release or arrival after a reclaim sees its result
   * - pipeline
     - ``REGISTERS_AFTER_CLEAR``
     - 226
     - 376
     - 0.0
     - ``weight_sum`` equals the sum of the weights

Run times vary with the machine's load. The whole of ``make model`` took 3 minutes 22 seconds,
of which about a third went to generating and compiling the ten verifiers. Every cover point of
both models is reached in these runs, and ``make model`` fails if one is not.

Rules from the models
~~~~~~~~~~~~~~~~~~~~~

Each rule below is stated where it belongs in this specification. The table collects them with
the counterexample that shows why, and the bench run, or the phase of a run, that covers them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Without it
     - Bench run
   * - The credit check is made before steering, so a message without credit never takes a slot.
     - Two messages of peer 0 without credit take both slots. Peer 0 is then granted two credits
       and its credited message finds no free slot (``CREDIT_BEFORE_STEERING``).
     - ``nocredit_framing`` (phase ``nocredit_full``)
   * - An eviction commits only a slot that is held and listed when the grant reaches the pool.
     - The grant names slot 0, whose message is then released. Slot 0 is given to a new message,
       and the grant evicts it before its arrival notice is queued (``EVICT_NEEDS_LISTED``).
     - ``evict_race`` (phase ``evict_reused_slot``)
   * - The lookup in R1 takes the state that the request in R3 writes to the same slot.
     - A release of slot 0 enters R1 and an eviction grant of slot 0 follows two cycles later. The
       eviction's lookup reads held and listed while the release's free is still pending, and the
       message leaves as matched and again as evicted (``COMMIT_FORWARD``).
     - ``evict_race``
   * - The per-peer update bypasses the previous cycle's write, half by half.
     - A register write lowers peer 0's weight to 0, and a grant to peer 0 takes the table in
       the next cycle. The grant reads the old weight and gives a credit over the new cap of 0
       (``CREDIT_BYPASS``).
     - ``regs`` (phase ``credit_back_to_back``)
   * - The peer check compares with a descriptor write of the slot that is still waiting, if
       there is one.
     - A release of free slot 0 with peer 0 is taken as steering gives slot 0 to a message of
       peer 1. The release's descriptor read holds off the new descriptor's write and returns the
       old peer, the lookup sees held, and the release frees peer 1's message
       (``DESC_FORWARD``).
     - ``rel_errors`` (phase ``release_on_alloc``)
   * - A weight write is taken only if ``weight_sum`` less the old weight plus the new one is
       within the budget.
     - Peer 0 has weight 1, the model's whole budget, and a write of 1 to peer 1 is taken. The caps
       then add up to four credits for two slots, in which state one peer can keep every credit
       while the other gets none (``WEIGHT_REFUSAL``).
     - ``budget``
   * - The write of a ``RECLAIM`` is bypassed to the next update of its peer like any other
       write.
     - A ``RECLAIM`` of peer 1 (weight 0, one unspent credit) reads the word as peer 1's sender
       spends that credit. The arrival reads the word at the edge of the ``RECLAIM``'s write and
       gets the old total, so it passes, and peer 1 would have ``outstanding`` 1 with ``granted``
       0 (``RECLAIM_BYPASS``).
     - ``reclaim``
   * - No register write reaches the table before the clear after a core reset is done, because
       the register port answers ERROR until then.
     - Peer 1's word holds weight 1 from before the reset. A write of 0 to peer 1 is taken at the
       first edge of the clear and reads the word at the edge at which the clear reaches it, so
       it gets the old weight. The write is accepted and leaves ``weight_sum`` at 0 - 1 (65,535
       in 16 bits) while the weights add up to 0 (``REGISTERS_AFTER_CLEAR``).
     - ``clear_access``
   * - The slot state change and the per-peer update of a release take place at the same edge.
     - (decision) ``outstanding`` would differ from the slots held for a cycle, and a credited
       message could find no slot.
     - ``workload``
   * - The pool marks a slot listed at most two cycles after its notice is queued, and ignores a
       ``wr_list`` for a slot that is not held.
     - (decision) a release could look up a slot that is not yet a candidate.
     - ``workload``
   * - A release waits at most one cycle behind an eviction grant.
     - (decision) credit return is 6 cycles under load, not 5.
     - ``latency``
   * - The register port takes its next access only once the update of the last one is done,
       after a fabric reset alone too.
     - (assumed by the model) a weight write read before the previous one's update would
       register an old ``weight_sum``, and two raises could both be taken.
     - ``reg_resets``

With ``REGISTERS_AFTER_CLEAR`` at 0, a register write takes the table during the clear like any
other user, and the clear waits a cycle when the write's update needs the write port. A write
taken in this way also brings back an old total when the word holds one, so the credits no longer
add up to the slots. The clear's own priority over every other user of the table keeps such a write off the
table as well, and the model does not tell the two apart.

Three further decisions were needed to write the models. A second release by the same peer after
its slot was given to a new message of that peer can't be told from a legal one, and the
Zither-EBA interface specification leaves its outcome undefined. The models therefore keep
steering off a slot while an errant release of that slot by the new message's peer is on its
way, and no other errant release is restricted. The liveness property asks that every message
can leave and every slot can be freed, but not that every credit comes back, because credits
held unspent by a peer whose weight was lowered return only when the peer spends them or a
``RECLAIM`` moves them. The pipeline model compares each update with the one that the table's true
contents give, which checks the bypass. A read taken before the clear has reached its word is
left out of that compare, because the clear has no bypass, and the invariants judge its result.

The counterexample of ``COMMIT_FORWARD``, with edges counted from the release:

.. list-table::
   :header-rows: 1

   * - Edge
     - Request pipeline
     - Slot 0
   * - E0
     - release of slot 0 taken
     - held, listed
   * - E1
     - release in R1, lookup reads held and listed
     - held, listed
   * - E2
     - release in R2, pool registers ``st_evict_req`` for slot 0
     - held, listed
   * - E3
     - eviction grant in R1, release in R3, lookup reads held and listed
     - held, listed
   * - E4
     - release commits and beat 0 goes to egress, eviction in R2 with the stale verdict
     - free
   * - E5
     - eviction in R3
     - free
   * - E6
     - error: the eviction commits and the message leaves again as evicted
     -

The counterexample of ``DESC_FORWARD``, with edges counted from the errant release:

.. list-table::
   :header-rows: 1

   * - Edge
     - Release (slot 0, peer 0)
     - Slot 0 and its descriptor
   * - E0
     - release taken
     - free, descriptor peer 0 (old), a peer 1 message checked and steered to slot 0
   * - E1
     - descriptor read of slot 0 takes the macro, release in R1
     - held by peer 1, descriptor write of peer 1 waits behind the read
   * - E2
     - peer check against the read data passes, lookup saw held
     - held, descriptor written with peer 1
   * - E3
     - release in R3 with the peer check passed
     - held
   * - E4
     - error: the release frees peer 1's message
     -

The counterexample of ``RECLAIM_BYPASS``, with edges counted from the ``RECLAIM``'s table
request:

.. list-table::
   :header-rows: 1

   * - Edge
     - Table
     - Peer 1's word
   * - E0
     - ``RECLAIM`` of peer 1 waits for the table, peer 1's sender holds one credit
     - ``granted`` 1, ``outstanding`` 0, weight 0
   * - E1
     - ``RECLAIM`` reads the word, ingress takes peer 1's message
     - unchanged
   * - E2
     - ``RECLAIM`` writes and the free count becomes 2, the arrival reads the old word
     - ``granted`` 0, ``outstanding`` 0
   * - E3
     - error: without the bypass the arrival passes on ``granted`` 1
     -

The counterexample of ``REGISTERS_AFTER_CLEAR``, with edges counted from the first edge of the
clear:

.. list-table::
   :header-rows: 1

   * - Edge
     - Table and clear
     - Peer 1's weight and ``weight_sum``
   * - E0
     - write of weight 0 to peer 1 taken, clear writes peer 0's word
     - 1 (old), 0
   * - E1
     - the write reads peer 1's word as the clear writes it, and gets the old word
     - 0, 0
   * - E2
     - error: the write is accepted (0 is at most 1 + 1) and takes the old weight off the sum
     - 0, 65,535

The models leave out the data beats and ECC, the egress merge and skid buffer (egress latency is
checked only as far as the pool's response), all pools but one, the offer queue (steering takes
the lowest free slot), framing errors, the watermark and age arithmetic (the eviction condition
is a free input each cycle), the register crossing with its answers and the fabric reset, and the
second descriptor macro. Weights are 0 or 1, so a cap is 0 or both slots. In the pipeline model
each peer has a word of its own, so the write mask is not modeled, and the free count changes at
the edge of the table write rather than a cycle later. The grant engine runs round robin on its
own, a waiting table request holds ingress after one cycle (standing for once in 128), and the
matcher takes every notice in the cycle it is offered.

Each run of the pipeline model makes one errant release or one register write, not both, so two
register writes never meet and the rule that the port takes one access at a time is assumed. The
core-reset start states offer their register write only during the clear and have no traffic
after it, because traffic after the clear is that of the other start state once software has
written weights. A core reset in mid-traffic, the credits that senders still hold after it, and
a second ``RECLAIM`` are not modeled. These limits keep each model within five minutes. With two
register writes in a run, the pipeline model has about 2.1 million states and runs for more than
six minutes.
