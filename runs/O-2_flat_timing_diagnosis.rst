O-2: flat timing diagnosed
==========================

The flat misses of O-1 were all on port paths. The worst setup path ran from
``u_release.rel_ready`` to the ``rel_ready`` port, launched 457 ps into the cycle by the clock
tree, against an output budget taken from an ideal clock edge:

.. code-block:: text

   456.8 ^ u_release.rel_ready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   838.0 v rel_ready (out)
  -600.0  481.0   output external delay
  -357.0   slack (VIOLATED)

The constraints count the port budgets from the mean clock arrival at the registers once the
tree is built, and the flat session read them without saying so. The budgets therefore stood
at an ideal edge while the clocks were propagated, which costs every output path the tree's
latency in setup and every input path the same in hold. The pool's views were not at fault.
The flat session now marks the tree as built when it reads parasitics.

Rerun on the same layouts (P-4g and T-7), both modes, with sign-off's netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Core-clock skew (ps)
   * - func, SS
     - +8.0
     - +28.5
     - 79.0
   * - func, FF
     - (not judged)
     - +8.8
     - 58.8
   * - shift, SS
     - +4152.1
     - +28.5
     - 79.0
   * - shift, FF
     - (not judged)
     - +8.8
     - 58.8

The worst flat setup path runs from ``u_pool3/rsp_verdict[0]`` to ``u_release.credit_legal``,
+8.0 ps against the top's +1.0 ps on the pool's views. The check still refuses its broken input
(the functional constraints with a 300 ps clock).
