X-3: exception endpoints of release 1.1
=======================================

``make exception-endpoints-top`` on the routed top of T-14 (trial T-14d), after the shift
constraints gave each domain's scan enables their own clock's budget of ``scan_en`` alone
(0ba2057). The script could not count a false path on both checks, which leaves no check timed on
its points, and stopped with a failure on the two new lines. It now lifts such an exception,
counts the setup paths that its selection then has, sets it again and checks that they are gone.

.. code-block:: text

   shift   64  set_max_delay   setup                                      37
   shift   66  set_max_delay   setup                                      38
   shift   68  set_false_path  hold (counted on setup)                    37
   shift   70  set_false_path  hold (counted on setup)                    38
   shift   75  set_false_path  setup and hold (counted on setup, lifted)  9026
   shift   77  set_false_path  setup and hold (counted on setup, lifted)  72
   shift   86  set_max_delay   setup                                       2
   shift   88  set_false_path  hold (counted on setup)                     2

Every ``func`` row keeps its count of X-1 but the case analysis, which now leaves 9,163 scan
enables untimed: the 9,098 scan flops and the 65 clock gates of the top, 40 of them new in this
release. The two new ``shift`` rows cover the scan enables of each domain and nothing else, 9,026
of the core clock's and 72 of the fabric clock's. The integration notes' table gives each row
with its reason. ``make exception-endpoints-top-refuses`` still refuses the shift constraints with
a dead exception added.
