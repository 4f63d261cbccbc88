One flow for two products: the 32-row unit rebuilt
===================================================

The build now serves the 32-row unit and the derivative. The top's stage
scripts in ``flow/eou/`` take the lane's and the coalescer's module names from
the top's settings (``flow/TOP/settings.tcl``) instead of naming ``eou_lane``
and ``eou_coalescer``, the make rules of the top are written once for both tops,
and each top's checks, equivalence and pictures read only its own partitions.
The 32-row unit has to come out of this exactly as released, so we rebuilt it
and compared it file by file.

What was built
--------------

Two builds ran the same targets with the release's thread counts::

   make layout-eou_lane views-eou_lane layout-eou_coalescer views-eou_coalescer layout-eou \
     LAYOUT_THREADS=6 SYNTH_THREADS=4

one in a fresh clone of the unchanged main (commit 3e2fb41, whose flow, RTL and
constraints of the 32-row levels are those of release 2.1) and one in this
branch's build folder at commit 944482e, the first with the generalized flow.
Each took about 8.5 minutes from synthesis to the top's views. Both were also
compared with the build of release 2.1 (commit 19a50fa) that the release record
describes.

Before that, ``make -n`` of the top's stages, of the partitions' synthesis and
of every project check of the 32-row unit was compared between the two
commits. The stage commands and their environments are the same; the stamp
lists and the synthesis environment differ only by a blank, and the checks of
the 32-row unit no longer read the derivative's lane, which the unchanged main
had already added to their netlist, parasitics and LEF lists since the level
lists gained it.

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - Files, for ``eou_lane``, ``eou_coalescer`` and ``eou``
     - Compared by
     - Result
   * - Synthesized netlists
     - SHA-256
     - identical
   * - Final DEFs, and the top's DEF after each of its five stages
     - SHA-256
     - identical
   * - Routed netlists, the top's SPEF
     - SHA-256
     - identical
   * - Abstract LEFs and Liberty views at the slow, typical and fast corners
     - SHA-256
     - identical
   * - GDS
     - KLayout's ``strmcmp``
     - identical; the files differ only in the time stamps of their library
       and cell records

The main's build equals release 2.1's build in the same way, so the flow is
repeatable at these thread counts and the generalized flow gives release 2.1's
layout of the 32-row unit. ``strmcmp`` was seen to fail on two different
layouts (the lane's GDS against the coalescer's).

The lane core's cache size became a parameter after this, and the RTL of the
32-row levels changed with it. Synthesized again at commit 26881cd, the lane,
the coalescer and the top gave the same netlists byte for byte, so none of the
layout stages ran again.

Not checked here: the 32-row unit's sign-off runs, which read these same files.
