Trial build of release 3.0 at commit 18ecdbc
============================================

Release 3.0's build was tried from a fresh clone of commit 18ecdbc beside the
project's locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It took 161 minutes (06:59 to 09:40 UTC): synthesis and the layouts of both
products in 22 minutes, the ten sign-off runs, each top's equivalence proof
and ``make checks``, which took 56 minutes. It did not give release 3.0,
since ``make checks`` missed one check and ``make`` ended with an error.

Sign-off and proofs
-------------------

Each configuration in one whole run with ``--record``::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   equivalence of each top (make equiv-eou equiv-eou64): EQUIVALENT, exit 0, scan_en held at 0, control rule off, the five partitions compared at their pins
   checks: 42 passed, 1 failed
   MISS: check-spares-eou64

The miss::

   eou64: 240 spare cells in 12 clusters, 11983 other standard cells, spares 2.00% of them
   FAIL  share    2.00% of the other standard cells, planned 1 to 2%

``signoff run NAME --release`` then ran on the same layouts, each with its own
``--out``, the six partition runs side by side with ``-j 2`` while the checks
ran, then the tops two at a time with ``-j 7``: ``SIGNOFF PASS`` at all ten
(29 checks passed at each partition, 30 at each top; ``record`` compared each
run with the rows that the build wrote). At a release the lane testbench does
not count for mutants: ``eou_lane`` caught 86.7% there, as in release 2.1.

The figures of the ten runs and of the checks are in *Comparison of the two
products* (``doc/products.rst``), written from this build by
``scripts/compare_products.py``. Among them: ``eou64`` closes at +16.9 ps of
setup at 900 MHz and +65.9 ps at 800 MHz in its own runs, hold +4.3 ps;
flat, +19.2 ps (inside the reused coalescer) and +66.5 ps, hold +1.0 ps at the
fast corner; taps 9.7 ps apart (slow), insertion 450.4 ps, skew 63.4 ps; IR
drop 0.85% and 0.76%; 161.81 and 144.21 mW. ``eou64_lane``: +52.8 and
+111.0 ps, hold +11.8 ps, 32.81 and 29.24 mW, IR 0.36% and 0.32%.

The 32-row unit against release 2.1
-----------------------------------

Release 2.1's commit 19a50fa was built again on the same machine (``make
layout layout-eou``, in a fresh clone) and compared with this build. For
``eou_lane``, ``eou_coalescer`` and ``eou``: the synthesized netlists, final
DEFs, routed netlists, abstracts and Liberty views at the slow, typical and
fast corners are identical by ``cmp``. The GDS files differ in their SHA-256,
and KLayout's ``strmcmp`` finds no difference (exit 0; exit 1 on the lane
against the coalescer). ``scripts/gds_digest.py``, which zeroes the time
stamps of the library and cell records, gives equal digests::

   ea4a96985721977476920d2feab284b269773caa98d4b540bf285621c2b8820d  eou_lane.gds
   c69b27c6293761c655ae57b6148af4c26f1ff8b3a464ce8ce5e651e717fee960  eou_coalescer.gds
   01dfb9c848c92b58d9163e6974ed436e1d3032e7fcea53598b9cb910daaecdb8  eou.gds

so the GDS differs from release 2.1's only in its time stamps.

What changed after it
---------------------

The derivative's top now has eleven spare clusters, one in the gradient
input's gap where it had two (Floorplan of the partitions, Derivative top,
Spare cells). That layout, built in the main tree at 08d6e0b, lost the buffer
on ``grad_valid`` to the clock-tree stage's setup repair, which sign-off's
``port_buffers`` item fails (``SIGNOFF FAIL`` in a run of ``--only
slack,electrical``). The clock-tree stage now buffers again any top input that
meets logic after its repair: one in ``eou64``, none in ``eou``, whose DEF,
netlist and views stay identical to this build's. On that layout ``eou64_900``
passes slack and electrical (+16.8 ps, hold +9.8 ps), the spare check passes
(220 cells, 1.82%, reach 56.4 um) and the flow ends at +15.6 ps and +8.8 ps.
A whole ``eou64_900`` sign-off run on that layout (without ``--record``, with
the partitions' reports of this build copied beside it, since their layouts are
the same) passed 28 checks, drc and lvs among them, with setup +16.8 ps and
hold +9.8 ps; it failed ``levels``, whose partition runs had judged the other
build's GDS files (same layout, other time stamps), and ``record``, which it
did not write. The whole release build is still to be run at the commit that
holds these changes.
