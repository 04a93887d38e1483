Release 1.0
===========

Release 1.0 holds both revisions of ``csm``: the base at 943 ps
(``route_943_k``) and the ECO revision at 909 ps (``eco909_k``, threshold
swaps on a copy of the base's routed database). Both pass the sign-off
command's release bars with the locked limits, and ``signoff/pending`` is
empty. The runs were made from commit 46ca4e0, the release commit. Commit
bfb42e9 adds only these records, the README and the integration notes. A
tag ``v1.0`` was named here but never reached the repository, so the
release is known by those two commits.

How it was built
----------------

A clean clone of commit 525d596 with an empty build folder ran
``make signoff SIGNOFF_ARGS="--record --release"``. It built the base to
the GDS, the layout picture, the own checks and the views, and then the
sign-off command refused the two words together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The clone was moved to commit 46ca4e0, which adds the scan capture check
and changes no stage script, and ran ``make signoff SIGNOFF_ARGS=--record``.
No stage fingerprint changed, so make rebuilt nothing. It ran every own
check of the base, the base's sign-off, the ECO rounds with their checks,
the ECO revision's views and its sign-off. The two release runs then ran
the sign-off command with ``--release`` on the same databases, from the
repository that holds the locked limits, with the record that the
``--record`` runs had written (``runs/signoff.csv``).

Stage times
-----------

=========================================  ==========  ======================
Stage                                      Time        Run
=========================================  ==========  ======================
synthesis, floorplan, grid                 48 s        clean build, 8 threads
global placement, detailed placement       3 min 19 s
clock tree                                 6 min 17 s
global route and its repair                16 min 40 s
detailed route                             2 h 37 min  14 threads
post-route repair, ECO swaps, finish, GDS  7 min 30 s
picture, own checks, views of the base     8 min
base sign-off, ``--record``                12 min      8 cores
ECO rounds (two), GDS                      18 min
ECO own checks                             8 min
ECO views                                  5 min
ECO sign-off, ``--record``                 12 min      8 cores
base sign-off, ``--release``               16 min      6 cores
ECO sign-off, ``--release``                10 min      12 cores
=========================================  ==========  ======================

From the clean checkout to the base's GDS took 3 h 12 min. The own checks
and the base's sign-off ran once in the first make and again in the
second. The base's release run overlapped the ECO rounds.

Verdicts
--------

===========================  ==========================================
Run                          Verdict
===========================  ==========================================
``route_943_k_signoff``      SIGNOFF PASS csm: 27 passed; not applicable:
                             lock, frozen, antenna, rebuilt, levels,
                             faults, record
``eco909_k_signoff``         SIGNOFF PASS csm_eco: 28 passed; not
                             applicable: lock, antenna, rebuilt, levels,
                             faults, record
``route_943_k_release``      SIGNOFF PASS csm: 29 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults
``eco909_k_release``         SIGNOFF PASS csm_eco: 30 passed; not
                             applicable: antenna, rebuilt, levels, faults
===========================  ==========================================

``lock`` was not applicable in the clean clone, which has no copy of the
locked limits beside it; the release runs compared the lock and the record.
``antenna`` does not apply because the kit has no antenna rules, and
``frozen`` only to the ECO revision.

Own checks, each with its bad case failing as it must: floorplan and flow
checks, the four-state reset, scan shift through 16 chains, scan capture
of a held register-port write, final utilization and SLVT share, the
endpoint count under 34 ps, and, on the ECO revision, the touch count.
All passed on both revisions; the view check passed on both view folders.

Figures
-------

===================================  ================  ================
Figure                               Base, 943 ps      ECO, 909 ps
===================================  ================  ================
setup at SS, func                    +3.1 ps           +8.2 ps
hold at FF, func and shift           +3.1 ps           +3.1 ps
port-register skew at SS             29.4 ps (47.15)   29.4 ps (45.45)
clock-pin slew at TT                 47.7 ps           47.7 ps
signal slew at SS                    273.4 ps          267.6 ps
static drop VDD / VSS                1.34 / 1.39%      1.37 / 1.42%
power on the workload at TT          117.5 mW          119.8 mW
instances                            48,980            48,980
instances touched by the ECO                           94 (0.19%)
SLVT share                           1.4%              1.65%
endpoints under 34 ps at 943 ps      156, 690 cells    0
===================================  ================  ================

Drop and power are estimates, since the SRAM views are typical only.

What stays open
---------------

- SRAM-input hold buffers: 635, not halved.
- detailed routing: 2 h 37 min at 14 threads against the aim of 90
  minutes.
- The first ``make signoff`` stopped on the two sign-off words together;
  the release bars were applied by direct runs of the sign-off command, not
  by make.
