P-5: pool with 0.216 um supply straps
=====================================

The pool was laid out again from synthesis with its M5 supply straps widened from 0.12 um to
0.216 um (run G-1 gives the reason), everything else as in P-4g. The width must be one that the
M5 rules allow, and 0.24 um was refused by the grid generator (PDN-0114), so 0.216 um it is.
Detailed routing ended without a marker. ``signoff run signoff/eba_pool.toml`` first failed
only on ``record``, since setup slack had moved from the recorded +110.7 ps to +80.3 ps, and
then passed with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eba_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P-4g
     - P-5
   * - Setup slack, func SS
     - +110.7 ps
     - +80.3 ps
   * - Hold slack, FF
     - +10.1 ps
     - +10.1 ps
   * - Cell area
     - 2,460.6 um2
     - 2,444.5 um2
   * - Static drop
     - 0.26%
     - 0.15%
   * - Power on the workload
     - 72.5 mW
     - 72.4 mW
   * - Clock skew, latency
     - 32 ps, 210 ps
     - 29 ps, 203 ps

The straps take 23% of the M5 tracks, against 14% before. The worst setup path now runs from
the read data register through ECC correction to the corrected-beat count
(``u_store.raw_data[162]`` to ``rsp_corr_count[1]``), where P-4g's ran inside the eviction list.
