B-5: register accesses right after a fabric reset
=================================================

Release 1.4 mends the register port after a fabric reset (the Zither-EBA design review, R-28).
This run shows the fault on the RTL of release 1.3.1, the bench's checks that fail on it, and the
mend passing them. The layouts that carry the mend are E-3 and C-7, and S-10 signs them off.

The fault
---------

``fabric_rst_n`` reaches the AHB slave through a two-flop synchronizer, which the kit's scan
flops, having no asynchronous reset, use for assertion and release alike. The slave therefore
stays in reset for two rising edges of ``fabric_clk`` after ``fabric_rst_n`` rises (F1 and F2).
In those edges its reset branch drove ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY without
looking at the bus, captured no address and held ``ahb_hrdata`` at 0. An address phase at F1 or
F2 thus ended at once with OKAY: a read returned 0, and a write had no effect. AHB-Lite lets a
master start a transfer at the first rising edge after the reset's release.

The checks
----------

The bench as locked in ``tb/`` holds three checks of such an access, restored for this release:
``first_access_after_fabric_reset`` (run ``resets``) fails a read of ``ID`` at F1 that ends OKAY
with wrong data; the answer check of every access fails an OKAY within the core reset or the
table clear; ``rr_first_access`` (run ``reg_resets``) fails an access after a fabric reset that
is ignored with a zero-wait OKAY, and tries again one that is refused at once with ERROR.

``eco/tb_fabric_reset.patch`` adds ``release_accesses`` to the end of the run ``resets``: a fabric
reset of the minimum length (20 ns) released between two fabric edges, at least 8% of a period
from either, then a write or a read of ``WATERMARK`` with its address phase at F1 or at F2, each
of the four with the ports idle and then under full traffic (eight peers, no gaps, ``egr_ready``
high). Each access must get wait states and OKAY, the read the register's value and the write
its effect, read back by the next access; its answer is held to the bound of Registers.

Before and after
----------------

The patched bench (``eco/tb.patch``, ``eco/tb_sweep.patch``, ``eco/tb_fabric_reset.patch``) was
built in Verilator on two copies of the RTL, one with ``eco/rtl.patch`` alone (the RTL of 1.3.1)
and one with ``eco/rtl_fabric_reset.patch`` after it, and each run ran with seed 1 at a core period
of 1.111 ns. ``make bench-fabric-reset-before`` builds and runs the first copy.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 1.3.1
     - RTL with the mend
   * - ``resets``
     - BENCH FAIL, 10 errors, then the bench stops: ``read of ID in the first fabric cycle
       after the reset gave 0x00000000 with OKAY`` (fabric reset alone, and with the core reset,
       where the read also ends OKAY inside the table clear), then ``release_accesses``: the
       write and the read at F1 and at F2 each ``answered OKAY after 0 wait states``, and the
       write not carried out (``WATERMARK`` still 0x11)
     - BENCH PASS; ``release_accesses: 8 accesses at F1 and F2 after a fabric reset, ports idle
       and under full traffic``
   * - ``reg_resets``
     - BENCH FAIL, 10 errors, then the bench stops: ``reg_resets: access to 0x000 after a fabric
       reset ignored with a zero-wait OKAY``, and the same for 0x008 and 0x7ec
     - BENCH PASS; no access refused or ignored after a fabric reset

The locked bench alone, with its restored checks, on the mended RTL: the sign-off command's
bench of ``eba_top-eco`` passed 16 of 16 items, all twelve runs. Its bench of the frozen top of
release 1.1 fails ``run/test=resets,reg_resets`` on the first of the checks above and passes the
other eleven runs; that item, and the gate-level runs, coverage and mutants that follow from it,
stand in ``tb/pending``.

The mend
--------

``eco/rtl_fabric_reset.patch``, after ``eco/rtl.patch``:

* The slave takes an address phase that comes while its synchronized reset still holds it, as it
  does when idle: another size, or a core in reset or clearing its table, gets the two-cycle ERROR
  at once; a word access waits in ISSUE with wait states, its request to the core still low,
  until the reset ends, and is then served as any other. Two new registers (``hold``) mark such
  an access for the two edges after it (three edges in all, for a first synchronizer flop that
  resolves late); one still held in reset after them, which only a fabric reset asserted again
  can cause, is cut as any other access that a fabric reset ends.
* The top holds ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY while ``fabric_rst_n`` is low,
  through one gate at each output, from the input itself, as AHB-Lite asks of a slave in reset.
  The slave's own outputs may then differ within the reset: the run ``resets`` drives a transfer
  in the middle of a long fabric reset, which the slave now takes and drops while the port shows
  it idle. No register samples ``fabric_rst_n`` other than its synchronizer, and the sign-off
  command's ``crossings`` passes on both tops of 1.4 with the reset's locked entry.

An access at F1 now takes 1 fabric cycle more than one at F3 (2 more if the synchronizer resolves
late), within the bound of Registers, which every access of the bench is held to.
