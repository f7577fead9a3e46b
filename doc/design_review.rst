Zither-EBA design review
========================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it: area and pins against the floorplan, timing across boundaries and corners, the
clock and power plans, and the design's own hazards. Each fault below was shown with a failing
case, and the plan was fixed before the RTL. Rows DR-1 to DR-10 come from that review. Rows R-11
to R-18 were found later, by the project's own work and by the protocol models, and had the same
treatment. Rows R-19 to R-22 come from a second reading of the plan after RTL freeze, and rows
R-23 to R-26 from a review of the plan's amendment that answered it (the weight budget,
``RECLAIM`` and the register port around resets). Row R-27 is a fault of the bench, found when
the 1 GHz grade's top ran it (runs B-3 and B-4); its fix is in the bench alone. Row R-28 is a
fault of the register port after a fabric reset, found by a probe of the released design; its
fix is the RTL patch of release 1.4 (run B-5), and the top of release 1.1 keeps the fault. The
fixes are part of the Zither-EBA specification, whose section RTL freeze records the RTL change
that they needed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - A message is steered to pool 2 and its beats are due at the macros in the two cycles in
       which a release of another pool 2 slot reads them. If the read wins, the beats are lost
       and the message's own release later returns old data with valid check bits. If the write
       wins, the release misses its 7-cycle limit.
     - Each pool has a write buffer of two encoded beats. Reads always win, buffered beats go in
       at the next free cycle, the notice waits for the real write, and steering skips a pool
       whose buffer holds a beat.
     - ``workload`` with releases aimed at the pool just steered to, every payload checked,
       ``latency``
   * - DR-2
     - high
     - Steering takes the offered slot 17 of pool 0. The pool's next offer shows two cycles
       later, so a message steered in between is also given slot 17, one message is overwritten
       and its credit is lost for good.
     - Each pool offers two free slots, and steering counts the slots it has taken from each
       pool until the pool's offers catch up.
     - ``one_pool``, with a check that no notice names a held slot
   * - DR-3
     - high
     - At full rate arrivals and releases take every cycle of the per-peer table. A grant for a
       newly weighted peer, or a register read, then waits until traffic stops, and
       ``ahb_hreadyout`` stays low for thousands of cycles.
     - A waiting grant or register access takes the table for one cycle by holding ingress, at
       most once in 128 cycles, which keeps ingress at 2.016 cycles a message.
     - ``regs`` (bounded wait, throughput within 2.02)
   * - DR-4
     - high
     - With a watermark of 8 and 7 free slots, eviction never raises the free count, because
       the evicted slot stays allocated, so the pool evicts all its held messages and then every
       arrival. An arrival could also be evicted before its credit check and its notice.
     - Eviction compares free plus evicted slots with the watermark. A slot becomes a candidate
       only once its credit check has passed and its notice is queued.
     - ``slow_matcher``, the message model
   * - DR-5
     - medium
     - The link drops ``ing_valid`` between the two beats, which valid/ready allows. The second
       beat misses its planned write cycle and collides with a read.
     - Ingress collects both beats before steering and sends them to the pool on consecutive
       cycles.
     - ``gaps``
   * - DR-6
     - medium
     - A duplicate release of slot 5 of pool 0 by peer A arrives after the slot was given to a
       message of peer B. The pool sees a held slot and sends B's message to A's receive, with
       B's credit.
     - The release's peer is compared with the descriptor's before the slot's state changes,
       and a mismatch is counted and dropped like a release of a free slot. A duplicate by the
       same peer after reuse can't be detected, so releasing each notice once is a rule for the
       matcher.
     - ``rel_errors``
   * - DR-7
     - medium
     - ``scan_en`` registered at the pool boundary arrives one cycle late, so the first shift
       pulse captures in the pools and idle clock gates miss a pulse, and the chains slip out of
       step.
     - ``scan_en`` reaches every scan flop and clock gate unregistered through a buffer tree, is
       held at 0 in ``func`` and is timed only in ``shift``.
     - scan shift simulation through every chain, starting with idle clock gates
   * - DR-8
     - high
     - About 280 mW on 0.07 mm2 is about 4 W/mm2. Point feeds on a 40 um bump grid give the top
       alone 3% to 6% of static drop, against the 1.5% first planned for it.
     - The 2.5% limit is split as 0.5% in the pool and 2.0% in the top. Each bump is fed as the
       points under a 16 um pad, and the M8 and M9 mesh is sized from an early drop run.
     - early drop runs (``make early-drop-pool``, ``make early-drop-top``), ``signoff`` ir at
       both levels, R-17
   * - DR-9
     - medium
     - An evicted message uses its descriptor three times. If steering ignores the descriptor
       macros, every message can land in pools 0 and 1, which puts 1.5 accesses a cycle on one
       single-port macro, and ingress falls to a message every three cycles.
     - All three accesses are counted, the write holding register is two deep, and steering
       prefers the pool pair whose descriptor macro has no write waiting.
     - ``all_evicted`` (throughput within 2.02)
   * - DR-10
     - medium
     - Latency was counted with the block otherwise idle, which the requirement doesn't allow.
       Under load a release could lose cycles to writes and evictions.
     - Latency is counted with ``egr_ready`` high under any ingress and eviction traffic.
       Releases win the macros and egress, and release table updates win over arrivals, so the
       worst cases are 7 and 6.
     - ``latency``
   * - R-11
     - high
     - An eviction grant reaches a pool's request register two cycles after a release of the
       same slot, while the release's commit is still pending. Its lookup reads the old state,
       held and listed, and the message leaves once as matched and again as evicted. A
       duplicate release taken two cycles after the first passes the same way and returns a
       second credit.
     - The pool forwards the state that the committing request (R3) writes to the lookup of the
       request in R1, so the grant sees the slot free and is cancelled, and the duplicate
       release sees it free and is counted in ``REL_ERR``.
     - pipeline model (``COMMIT_FORWARD``), ``evict_race``
   * - R-12
     - high
     - The plan checked the credit after steering. A message without credit then takes a slot
       and has to free it again, and while it holds the slot a credited message can find none
       free, against the rule that credited messages always find a slot.
     - The credit check is made in ingress once both beats are in and the framing is good,
       before steering, so a message without credit never takes a slot.
     - message model (``CREDIT_BEFORE_STEERING``), ``nocredit_framing``, ``nocredit_full``
   * - R-13
     - high
     - A release of free slot 0 by peer 0 is taken as steering gives slot 0 to a message of
       peer 1. The release's descriptor read holds off the new descriptor's write and returns
       the old peer, the pool sees the slot held, and the release frees peer 1's message. Peer
       1's credit is then lost, and nothing is counted in ``REL_ERR``.
     - While a descriptor write waits in the holding register, the peer check of a release of
       that slot compares with the waiting entry instead of the macro's data.
     - pipeline model (``DESC_FORWARD``), ``release_on_alloc``
   * - R-14
     - high
     - An eviction grant names slot 0, read from the pool two or three cycles earlier. The
       message in slot 0 is released meanwhile and the slot is given to a new message, which the
       grant then evicts before its arrival notice is queued. The matcher gets an eviction notice
       for a message it has not been told of.
     - A grant commits only if the slot is held and listed when it reaches the pool, and is
       cancelled otherwise.
     - message model (``EVICT_NEEDS_LISTED``), ``evict_reused_slot``
   * - R-15
     - low
     - The plan gave credit return as 5 cycles under load. A release that waits one cycle
       behind an eviction grant gets its verdict, and so its credit update, one cycle later, and
       its credit word is seen at 6.
     - None needed: 6 is within the limit. The specification gives 5 unloaded and 6 worst.
     - pipeline model (release waits at most one cycle), ``latency``
   * - R-16
     - medium
     - Every message is evicted at full rate. Each pool had one eviction outstanding, and asked
       for the next only about six cycles after a grant, and every request read both beats,
       also a release of an evicted slot. With the pool's macros busy six cycles in eight, a
       pool's message waited long for its write, all four pools were often still writing when
       steering needed one, and ingress fell to 2.06 cycles a message and egress to 2.06.
     - A request reads its second beat only if its verdict leaves it something to send, which
       gives that cycle to the write buffer. A grant marks its list entry at R1 and the pool
       asks at once for its oldest unmarked entry, counting grants on their way with the spare
       slots. The release unit ignores a request that names the slot it granted in the last
       three cycles.
     - ``all_evicted`` (2.001 and 2.005), ``slow_matcher``, ``evict_race``
   * - R-17
     - high
     - The first routed top dropped 3.25% on VDD and 3.69% on VSS against 2.0%. The analysis
       draws a pool's power at the middle of each M5 strap, 2.7 mA a strap, and the nearest
       stacked via there was up to 3 um away with one column of three cuts. The per-peer table
       in the north-west corner stood 20 um and more from any bump.
     - Over the pools the top's M8 runs at 0.48 um every 1.44 um, the pool's straps are 0.216 um wide, which gives
       each stack two columns of cuts, and every site of the 40 um checkerboard whose pad lies on
       the die has a bump (13 by 4).
     - runs G-1 and G-2, early drop runs, ``signoff`` ir at both levels (P-5, T-9; P-7, T-14)
   * - R-18
     - medium
     - The far pools are 400 um from the scan input ports on the west edge. Timed at the
       functional period, a pool chain fed straight from its port would miss setup by about 270 ps
       (estimated from the path of the flop that stood ahead of pool 3, 123 ps to spare),
       and the first layout put a top flop ahead of each pool, which the comparison with the RTL
       rejects, since the RTL connects the port to the pool.
     - The ports feed the pools directly. In ``func`` the paths from the core scan inputs are
       false for setup, because ``scan_en`` is held at 0 and every scan flop then takes its data
       input. Shift times their setup and both modes their hold.
     - own check ``scan-inputs`` (the ports' only loads are the pools' first scan flops, enabled
       from ``scan_en``), scan shift simulation, ``signoff`` rtl and equiv
   * - R-19
     - high
     - Software gives every peer weight 2, so the caps add up to 1,024 against 512 credits. The
       grant engine fills peers 0 to 127 to their cap of 4 and has nothing left. From then on
       every release of those peers finds its peer within the cap and returns the credit to it,
       and peers 128 to 255 are never served.
     - The weights are a budget of 256. A weight write that would take their sum over it is
       refused with ERROR and counted in ``REFUSED``, and lowering a weight is always accepted,
       so the caps never add up to more than 512.
     - ``budget``
   * - R-20
     - high
     - Peer 0 has weight 255 and holds 510 credits, and its sender stops without spending them.
       Software sets its weight to 0, but a total falls only on a release, so the 510 credits
       stay with peer 0, the free count stays at 0 and a newly weighted peer gets nothing.
     - A ``RECLAIM`` write moves the peer's unspent credits to the free count in one table
       update. Software first sets the weight to 0, has the sender discard its credits and lets
       its messages in flight arrive. A message that still comes later finds no credit and is
       dropped and counted.
     - ``reclaim``
   * - R-21
     - medium
     - After a core reset alone every total is 0 and all 512 credits are free, while the senders
       and the transmit side keep the credits that they held before. Once weights are written
       the grant engine hands the same credits out again, a sender holds more than its total,
       and the messages beyond it are dropped for want of credit.
     - None in the RTL. The Zither-EBA interface specification, Resets, makes it a rule for
       software: senders and the transmit side discard their credits, and the messages in
       flight arrive, before any weight is written above 0. Those messages are dropped and
       counted in ``NOCREDIT`` and take no slot.
     - ``stale_credit``
   * - R-22
     - medium
     - Every message is evicted and then released. If a release of an evicted slot read both
       beats or took an egress cycle, it would add to each message's share of its pool's macros
       or of egress, and the block would fall below one message in two cycles each way.
     - None needed: already closed by R-16. Such a release reads beat 0 only, gives beat 1's
       cycle to the write buffer and sends nothing to egress.
     - ``all_evicted`` (every evicted message released, throughput within 2.02)
   * - R-23
     - high
     - A core reset alone ends, and software at once writes weight 0 to peer 200, which had
       weight 7. The write reaches the table about ten cycles into the clear, before the clear
       has reached word 100, reads the old 7 and leaves the weight sum at 0 - 7, which wraps to
       a value far above 256. Every later raise is refused until the next core reset.
     - The register port answers every access with ERROR from the assertion of the core reset
       until the clear is done, and the clear takes the table ahead of every other user. The
       reference model checks after every step that its weight sum equals the sum of its
       weights.
     - ``clear_access``, the model's check
   * - R-24
     - high
     - A weight write now learns at its table cycle whether it is refused, so under full traffic
       it waits over a hundred core cycles for its answer. A fabric reset alone arrives during
       that wait and a register read follows in the first cycle after it. The core's answer to
       the old write comes back and is taken as the read's.
     - The fabric side drops an answer that comes back for an access that a fabric reset ended,
       and the core completes that access in full or not at all, so the first access after the
       reset gets its own answer. Register accesses take the held table cycle ahead of grants,
       and the wait has the bound given in the Zither-EBA interface specification, Registers.
     - ``reg_resets``
   * - R-25
     - medium
     - The run first planned for the budget wrote weight 2 to every peer and expected every
       peer to be served. Under the budget the writes to peers 128 to 255 are refused, so the
       run could never pass.
     - The run expects those 128 writes to end with ERROR and ``REFUSED`` to read 128, then
       writes weight 1 to every peer and checks that each receives 2 credits within the grant
       bound of the Zither-EBA interface specification, Credits.
     - ``budget``
   * - R-26
     - low
     - The plan's ingress paragraph still let a message take a slot before its credit check. A
       message that arrives late after a ``RECLAIM`` would then take a slot, could bring a pool
       below its watermark and cause an eviction.
     - None needed: already closed by R-12. The credit check is made in ingress before
       steering, so a message without credit never takes a slot.
     - ``nocredit_framing`` (phase ``nocredit_full``), ``reclaim``
   * - R-27
     - medium
     - The bench's check of a clearing write of ``ECC_ERR_AT`` and an error beat in one core
       cycle (run ``ecc,error_capture``) compares steps in which the beat is taken a number of
       core edges after the access's address phase. Each step waited for an address phase 0.25 to
       0.55 ns after a core edge, a window that fitted a 1.111 ns core period. At 1.0 ns no
       address phase falls in it and the run stops at the watchdog; at 0.96, 0.98, 0.99, 0.999,
       1.001 and 1.01 ns the steps cross the clocks in different numbers of core edges and
       disagree, and at 1.25 ns the run stops again. The design is not at fault; the check
       could not be run at the 1 GHz grade.
     - The bench's sweep chooses, from the two periods, one order of fabric and core edges over
       its span, and every step waits for an address phase that meets that order, with every
       edge of the span clear of a core edge. Steps then cross alike at any ratio of the two
       periods, on the RTL and on both netlists.
     - ``make bench-error-capture-periods`` (34 core periods from 0.95 to 1.25 ns, two seeds),
       ``make bench-error-capture-mutants`` (the rule inverted two ways, at 1.0 and 1.111 ns),
       ``ecc,error_capture`` on ``eba_top-eco`` and ``eba_top-1ghz`` (runs B-3, B-4)
   * - R-28
     - high
     - The slave's reset is ``fabric_rst_n`` through a two-flop synchronizer, so it holds the
       slave for two rising edges of ``fabric_clk`` after the input rises. A master starts a
       read of ``ID`` or a write of a weight at the first of them, as AHB-Lite allows. The slave,
       still in reset, shows ``ahb_hreadyout`` high: the access ends at once with OKAY, a read
       returns 0 and a write is lost, while the master is told that it was done.
     - The slave takes an address phase that comes while its synchronized reset still holds it,
       gives it wait states and raises its request to the core only once the reset has ended;
       two registers mark such an access for the two edges after it. While ``fabric_rst_n`` is
       low the top holds ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the input itself.
     - ``resets`` (``release_accesses``: a write and a read at F1 and F2, ports idle and under
       full traffic; ``first_access_after_fabric_reset``), ``reg_resets``, and
       ``make bench-fabric-reset-before``, which must fail on the RTL before the mend (run B-5)

Cases that were worked through and found sound: a release and an eviction of one slot in the
same cycle (the pool takes them in one order), weight changes while a peer has messages in
slots (the totals stay consistent), egress held not ready for a long time, and a message
without credit while every slot is held (no sender then holds a credit).
