Release 2.0, first release attempt at commit e85a2ce (not signed off)
=====================================================================

Fresh clone of e85a2ce beside the locked limits, empty build folder, 15 cores:
``make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4``.

A first call with ``SIGNOFF_FLAGS="--record --release"`` built synthesis and
every layout, then sign-off refused the pair of flags ("CI and releases compare
figures with the record; write it in a run of your own"). The second call, with
the default ``--record``, ran the partitions' sign-off on those layouts:

============== ========= ======== ======== ====== ========= ======== ======
configuration  verdict   setup ps hold ps  IR %   util %    power mW (typical) cells
============== ========= ======== ======== ====== ========= ======== ======
eou_lane_900   PASS (28) +38.1    +9.9     0.39   54.31     30.75    25,661
eou_lane       PASS (28) +102.0   +9.9     0.35   54.31     27.39    25,661
eou_coalescer_900 FAIL   +21.3    +9.9     0.53   52.63     42.83    20,586
eou_coalescer  PASS (28) +117.7   +9.9     0.47   52.63     38.15    20,586
============== ========= ======== ======== ====== ========= ======== ======

Setup is the slow corner's, hold the fast corner's, cells are placed cells;
figures from each run's report.json. ``eou_coalescer_900`` failed one item of
``clocks``: port_skew/func/SS/clk 60.7 ps against 55.55 ps (5% of 1.111 ns),
worst register ``u_link.g_lane[1].data_held[0]`` at 286.1 ps against a mean of
225.4 ps, 67 of 631 port registers over; the typical (51.0 ps) and fast
(47.3 ps) corners pass. make stopped there, so the top's two runs, the top's
equivalence proof and ``make checks`` did not run at this commit, and nothing
was recorded into the repository's ``runs/signoff.csv``.
