X-3: exception endpoints of release 1.1
=======================================

``make exception-endpoints-top`` on the routed top of T-14 (trial T-14d). The layouts of this
release missed hold in the shift mode from ``scan_en`` to the core scan enables (run T-13),
against ``scan_en``'s budget counted from the fabric clock's registers.

A first form set the two pairs across the clocks false on both checks, with ``-through
[get_ports scan_en]``. The script could not count a false path on both checks, which leaves no
check timed on its points, so it learned to lift such an exception, count the setup paths of its
selection and set it again: 9,026 core and 72 fabric scan enables. Sign-off then failed that form
twice. Its ``exceptions`` check found that neither false path matched a path, and its
``constrained`` check found the scan enables of each side with no bound against the other clock's
budget, since a full false path removes the crossing's bound.

The form kept starts the shift crossing exceptions at the other clock, as before X-2, and still
ends them at the registers of each side:

.. code-block:: text

   shift   68  set_max_delay   setup                     9067
   shift   70  set_max_delay   setup                      110
   shift   72  set_false_path  hold (counted on setup)   9067
   shift   74  set_false_path  hold (counted on setup)    110
   shift   83  set_max_delay   setup                        2
   shift   85  set_false_path  hold (counted on setup)      2

The 9,067 endpoints are the register crossing's 37, the 9,026 core scan enables and the four
pools' ``scan_en`` pins; the 110 are the crossing's 38 and the 72 fabric scan enables. Every
``func`` row keeps its count of X-1 but the case analysis, which now leaves 9,163 scan enables
untimed: the 9,098 scan flops and the 65 clock gates of the top, 40 of them new in this release.
The integration notes' table gives each row with its reason. The excepted endpoints that sign-off
records, counted for each check and mode, come to 18,520 (316 in release 1.0.1, 18,562 before
X-2), and the exceptions to 15, as in release 1.0.1. ``make
exception-endpoints-top-refuses`` still refuses the shift constraints with a dead exception added.
