Attempted build of release 3.0 at commit c0eb78b
================================================

Release 3.0 was built from a fresh clone of commit c0eb78b beside the
project's locked limits, with an empty build folder, on 15 cores. The
recipe of How to build and test was followed, with the sign-off runs at the
release bars in the build itself, so that ``record`` compares each run with the
rows that the main tree's runs of c525728 and b495241 committed::

   make ci
   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4 SIGNOFF_FLAGS=--release

``make ci`` passed (``ci: 24 passed, 0 failed``) in 15 minutes 41 seconds
(06:07 to 06:23 UTC), with the usual home folder. ``make signoff`` then
synthesized every level and laid out the partitions from CI's placement and
the two tops in 32 minutes. The flow ended where the main tree's layouts had
ended (the 32-row top at +0.29 ps of setup and +8.89 ps of hold after the
finishing stage, in the flow's 900 MHz view, against +0.3 ps in record
``2026-12-24-top-port-hold.rst``). It did not give release 3.0: the release
runs of the 32-row lane failed ``mutants``, and ``make`` stopped there.

Release runs
------------

The first two runs, 16 minutes each side by side::

   FAIL  mutants      1 of 2 items passed, 887 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF FAIL eou_lane_900 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eou_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The other partitions' runs then ran with ``make -k`` on the same build, two at
a time with ``-j 7``::

   SIGNOFF PASS eou_coalescer_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou64_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou64_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then the tops, two at a time with ``-j 7`` (about 37 minutes a pair). The
32-row top's runs passed every check but ``levels``, which reads the lane's
failed release runs::

   FAIL  levels       1 of 2 items passed, 0 s
           fail eou_lane: build/signoff/eou_lane_900/report.json says FAIL
   SIGNOFF FAIL eou_900 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eou (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eou64_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eou64: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So the derivative passed at the release bars at all four of its
configurations and the coalescer's two: ``eou64_900`` setup +21.4 ps, hold
+8.7 ps, 173.37 mW, IR drop 0.91%, mutants 27 of 30 and 20 of 20 in control
logic; ``eou64`` +70.4 ps, 154.50 mW, 0.82%.

Among the 32-row top's passed checks are ``mutants`` (26 of 30, 19 of 20 in
control logic, the same draw as before), ``goals`` and ``record`` (19 of 19):
setup +5.8 / +54.8 ps, hold +9.5 ps, 128.85 / 114.83 mW, IR drop 1.00% /
0.89%.

In every partition run ``record`` passed (17 of 17 items), so the layouts and
figures of this build agree with the main tree's within the record's
tolerance. The figures are those of the README's targets table: for example
``eou_lane_900`` setup +40.8 ps, hold +10.0 ps, 23.76 mW, IR drop 0.26%;
``eou64_lane`` 29 of 30 mutants and 18 of 20 in control logic at the release.

The 32-row lane's mutants
-------------------------

At a release only the lane configuration's own bench counts, which is the
unit's bench testing the lane where it stands. The lane testbench, which counts
in every other run, does not. The runs of c525728 had printed the same figure
as a note (``all: 83.3% by the design's own bench alone, which is what binds
at a release``) while they passed at 90.0% with the lane testbench. The five
survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the unit's pins do not show it
   * - 2: the eviction's ``wr_valid`` high between bursts
     - The top raises a lane's ``wr_ready`` only during that lane's burst.
       The lane testbench catches it.
   * - 3: the step adder's sticky bit read as 1 for a zero operand
     - Equivalent at the adder's outputs.
   * - 4: the update engine's last write taken at group 13
     - Only the cycle at which a row is counted and unpinned moves. The lane
       testbench catches it.
   * - 11: the step unit's clock gate held open
     - Only power changes; ``check-step-gate`` catches it.
   * - 28: the accumulator burst requested before its beat is loaded
     - The beat is in the output register before the top takes it. Logs of
       five runs with it are identical to those without it. At the lane's
       ports, accumulator responses that come back to back show it.

Two trials followed, neither of which is in the tree:

- Checks of each lane's ports inside the unit's bench, which fail mutants 2
  and 4 in copies of the lane. Sign-off's design check refuses such a bench:
  ``fail bench/inside: 36 places where the bench reaches inside the design:
  tb/eou_tb.sv:138 dut.u_lane0``.
- A row ``eou_lane_900:mutants`` in ``signoff/pending``. A run outside a
  release, where the check passes, then fails it: ``fail pending/*: nothing
  fails under the pending row eou_lane_900:mutants: remove the row``. The miss
  exists only at a release, so it cannot stand in the pending list, and it is
  listed in the README instead.

Release 3.0 therefore needs a bench of the lane's own as the lane
configuration's bench, one that sees the lane's port rules and the
arithmetic. Its power then comes from that bench's workload run.

The lane port bench
-------------------

Commit 45c142f makes the lane port bench (Verification, Lane port bench) the
bench of ``eou_lane`` and ``eou_lane_900``. Before that, scratch
configurations with it as the design's bench gave, on this build's layouts:
mutants 28 of 30 and 20 of 20 in control logic, coverage 99.454% of lines and
99.412% of branches, gate-level runs 18 of 18 on the synthesized and routed
netlists, and 23.825 mW on its workload against 23.764 mW for lane 0 on the
unit's.

The two lane configurations then ran whole with ``--record`` at 45c142f, in a
clone whose build folder links this build's layouts (a bench change moves no
layout), 16 minutes side by side::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their rows of ``runs/signoff.csv`` changed only in power (23.8248 and
21.2325 mW, from 23.764 and 21.1785) and in the bench figure, which is now
``bench_lane_cycles_per_row`` (67.98) in place of the unit's three. Both
survivors are the ones that change no output, the step adder's sticky bit and
the step unit's clock gate.

Then, in the same clone, the lane's two configurations and the 32-row top's
two ran at the release bars, four side by side with ``-j 4`` (65 minutes)::

   SIGNOFF PASS eou_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed in each (15 of 15 at the lanes, 19 of 19 at the tops). The
32-row top now counts 129.09 / 115.04 mW, since its lanes' power comes from
their own bench; its other figures are unchanged. With the derivative's and
the coalescer's runs above, every one of the ten configurations has passed at
the release bars on the layouts of c0eb78b, but not in one build of one
commit, so no release is named.

Power on duplicates
-------------------

The estimate of the unit's power on the duplicates run was made again on this
build's layouts, as in Verification (Activity for power): ``make
activity-eou_lane activity-eou_coalescer`` (the unit's bench with the
partition's routed netlist from its 900 MHz release run), then ``make
power-estimate-LEVEL STAGE=3_cts`` with that activity and with the sign-off
run's own. Typical corner, 900 MHz constraints, mW:

.. list-table::
   :header-rows: 1

   * - Activity
     - Lane
     - Coalescer
   * - Sign-off's, workload run
     - 11.5
     - 14.6
   * - ``make activity-LEVEL``, duplicates run
     - 5.50
     - 11.8

Sign-off's own logic power on the workload is 11.58 mW for a lane and
14.95 mW for the coalescer (``power_mw`` less the limits' fixed SRAM figures).
With four lanes, the top's own cells at sign-off's workload figure (4.86 mW,
``eou_900`` less its partitions) and the fixed SRAM figures (62.70 mW), the
unit comes to about 101.4 mW on the duplicates run, against 128.2 mW composed
the same way from the workload (sign-off: 128.85 mW).

Proofs and checks
-----------------

In the same build at c0eb78b, after the release runs, ``make equiv-eou`` and
``make equiv-eou64`` each gave ``Verdict: EQUIVALENT (exit 0)``, and ``make
checks`` gave ``checks: 43 passed, 2 failed``, the misses being the lanes'
utilization (``check-utilization-eou_lane``, ``check-utilization-eou64_lane``),
as at b495241.

Not run
-------

No ``make reports`` or ``make handoff`` was made, and no release is named,
since the build is of c0eb78b and the lane's bench changed after it. The lane
port bench was not run at the derivative's lane in sign-off.
