Own sign-off checks on broken inputs
====================================

Each of the project's own checks (``scripts/signoff/``) was run once on an input broken on
purpose, to show that it fails there. ``make own-checks-bad`` repeats all of them. Every target
``own-check-NAME-bad`` makes its broken copy in ``build/own_checks/bad/`` (with
``tests/cases/break_layout.py``), or reads one from ``tests/cases/``, and passes only when the
check refuses it. The runs used the placed layouts of both levels (``OWN_PLACED=1``), since
neither level was routed at the time, and the RTL of the day.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Verdict
   * - ``no-256x64``
     - the pool's synthesized netlist with one 128x64 memory renamed to the withdrawn
       ``fakeram_256x64``, and the kit's own memory LEF and Liberty lists, which still hold it
     - 28 passed, 3 failed
   * - ``utilization``
     - the placed pool's DEF without the rows of its north half
     - 4 passed, 1 failed
   * - ``channels``
     - the placed top's DEF with ``u_pool3`` moved 4 um east and one cell moved into the
       channel east of ``u_pool0``
     - 5 passed, 2 failed
   * - ``slvt-share``
     - the placed pool's netlist with every RVT cell renamed to its SLVT twin
     - 1 passed, 1 failed
   * - ``hold-buffers``
     - the placed top's netlist with every second cell renamed as a hold buffer
     - 1 passed, 2 failed
   * - ``flat-timing``
     - ``tests/cases/eba_top_fast_clock.sdc``, the top's functional constraints with
       ``core_clk`` at 300 ps (slow corner only); and the final inputs, which did not exist yet
     - 1 passed, 3 failed; 0 passed, 4 failed
   * - ``four-state-reset``
     - ``tests/cases/eba_notice_no_valid_reset.sv``, the notice unit with ``ntf_valid`` left
       out of its reset
     - 6 passed, 1 failed
   * - ``scan-shift-pool``
     - the placed pool's netlist with the 700th scan input cut
     - 1 passed, 1 failed
   * - ``scan-shift-top``
     - the placed top's netlist with the 700th scan input cut
     - 1 passed, 8 failed

Lines from the reports:

.. code-block:: text

   FAIL  build/own_checks/bad/eba_pool_withdrawn.v: 256x64 on 1 lines, first: fakeram_256x64 \u_store.g_bank[1].g_lane[0].u_sram.u_macro  (
   FAIL  /opt/orfs/flow/platforms/asap7/lef/fakeram_256x64.lef: 256x64 on 4 lines, first: the file's own name
   FAIL  /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib: 256x64 on 45 lines, first: the file's own name

   FAIL  utilization 107.78% (5495.1 of 5098.5 um2), target 52% within 1

   FAIL  channel u_pool2 to u_pool3: 14.04 um wide (at most 12), 103.17 um shared height
   FAIL  channel u_pool0 to u_pool1: 1 standard cells inside (_23994_)

   FAIL  pool: SLVT 89.2% of 16532 cells, over 25% (L 1785, SL 14747, other 9)

   FAIL  top: 10579 cells named as hold buffers, 0 inserted by the logs' count
   FAIL  top: hold buffers 935.0 of 5216.6 um2, 17.92% of cell area, under 10%

   FAIL  func/SS setup slack -11417.0 ps
   FAIL  func/SS build/signoff/eba_top/parasitics/SS.spef: missing

   FAIL  ntf_valid unknown in 401 of 401 samples, first in sample 1 (now x)

         scan input 700 of 2867 cut (.SI(_02516_)) in build/own_checks/bad/cut_3_place.v
   FAIL  chain 0: the pattern never reached scan_out[0] within 3124 edges (last bit x)
   ok    chain 1: 256 bits through 1434 flops, as sent at scan_out[1]

What the demonstrations leave open
----------------------------------

Two checks failed on the unbroken placed layouts too, so their broken runs show less than the
others.

Flat timing. Without a clock tree and without parasitics the placed netlists read about 10 ns
of clock latency and 2.4 ns of skew, so every slack is far negative either way. The broken
constraints only move the slow corner's setup slack from -10606 ps to -11417 ps. The check's
verdict on a routed hierarchy has not been seen yet.

Scan shift of the top. On the unbroken placed top, chains 0 to 7 return only unknown values,
because the ``scan_en`` pins of all four pools sit on nets with no driver (for example
``.scan_en(net4495)`` on ``u_pool0``). The scan-enable tree that is built when the top's chains
are stitched takes up every ``SE`` pin but not the pools' ``scan_en`` pins. To see the cut on
its own, a copy of the netlist with the four pool pins joined to the ``scan_en`` port was run
by hand (``build/own_checks/manual/``). Chain 4 then never delivers the pattern, while the other
chains shift through 2553 to 2555 flops.

.. code-block:: text

   FAIL  chain 4: the pattern never reached scan_out[4] within 5370 edges (last bit x)
   FAIL  chain 5: 256 bits through 2555 flops, the chain report gives 2557

The two-flop difference from the chain report on chains 0 to 7 is not a fault of the
design. The top was being laid out again during the run, and its chain report was replaced by
the new run's before its placed netlist was.

Release 1.1's limits
--------------------

Release 1.1 holds the pool's hold buffers to 3% of its cell area and the core-clock skew across
the hierarchy to 90 ps. The hold buffer check passes the pool of P-7 (2.74%) and refuses release
1.0.1's pool netlist and logs (P-5):

.. code-block:: text

   ok    pool: 2150 cells named as hold buffers, 2150 inserted by the logs' count
   FAIL  pool: hold buffers 181.2 of 2444.5 um2, 7.41% of cell area, at most 3%

The flat timing check refused the trial top T-13a with the 100 ps limit (102.2 ps at SS), and
passed T-14 at 90 ps (66.6 ps).
