Release 1.1
===========

Release 1.1 holds both revisions of ``csm``: the base at 943 ps
(``route_943_r``) and the ECO revision at 909 ps (``eco909_r``, threshold
swaps on a copy of the base's routed database). Both were built by one
command, ``make release``, in a clean clone of commit 3dd930e (the release
commit) placed beside the locked limits, with an empty build folder, and
both pass the sign-off command's release bars with the lock and the record
compared. ``signoff/pending`` is empty. The records of these runs were
added after that commit; they change no design, constraint or flow file.

The flow settings of the release are the defaults of commit 3dd930e:
the kit's hold cells for hold repair, hold margins of 5 ps at the tree
stage and at both global-stage repairs, a setup pass after the tree stage's
hold repair, delay buffers taken off the ungated flops' tree until it meets
the gated branches at FF, and double spacing on the ungated clock trunks
only (``runs/recovery_1.1.rst``).

How it was built
----------------

``make release`` ran ``make signoff SIGNOFF_ARGS=--record`` (the base to
the GDS with its picture, own checks, views and sign-off, then the ECO
rounds, their own checks, views and sign-off) and then ``make
release-bars``, the two ``--release`` runs of the sign-off command on the
same databases. It ended with rc 0 after 17,449 s (4 h 51 min). Nothing
else ran on the machine but, for 12 minutes during the ECO rounds, the CI
command on another clone.

The tree stage, the global route, the detailed route, the ECO stage and
the final database reported the same figures, line for line, as the trial
``route_943_p4``, whose tree and global route had run at 4 threads: the
stages repeat at both thread counts here.

Stage times
-----------

Clock times from the stage logs' timers and the files' times; 8 threads
except where stated.

=========================================  ============  ======================
Stage                                      Time          Note
=========================================  ============  ======================
synthesis, floorplan, grid                 1 min 45 s
global placement, detailed placement       8 min 6 s
clock tree                                 13 min 39 s
global route and its repair                18 min 22 s
detailed route                             44 min 47 s   14 threads
post-route repair, ECO swaps               10 min 23 s   14 threads
finish, GDS                                3 min 28 s
picture, own checks, views of the base     25 min
base sign-off, ``--record``                28 min
ECO rounds (two), GDS                      35 min
ECO own checks, scan capture, views        28 min
ECO sign-off, ``--record``                 28 min
base sign-off, ``--release``               22 min
ECO sign-off, ``--release``                24 min
=========================================  ============  ======================

From the clean checkout to the base's GDS took 1 h 41 min (release 1.0:
3 h 12 min on a faster machine).

Detailed route, from ``make route-iterations`` on this run: 24 iterations in
40.2 minutes, 14,641 violations after iteration 0 (11.5 minutes), 2,363
after iteration 1, then 1,530, 53 and 4; 0 left after iteration 28.
Memory peak 23.8 GB.

Verdicts
--------

===========================  ==========================================
Run                          Verdict
===========================  ==========================================
``route_943_r_signoff``      SIGNOFF PASS csm: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults,
                             record
``eco909_r_signoff``         SIGNOFF PASS csm_eco: 29 passed; not
                             applicable: antenna, rebuilt, levels,
                             faults, record
``route_943_r_release``      SIGNOFF PASS csm: 29 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults
``eco909_r_release``         SIGNOFF PASS csm_eco: 30 passed; not
                             applicable: antenna, rebuilt, levels, faults
===========================  ==========================================

The lock was compared in all four runs. ``record`` is not applicable in
the ``--record`` runs, which write ``runs/signoff.csv``; the release runs
compared every recorded figure with it (24 of 24 items for the ECO
revision). ``antenna`` does not apply because the kit has no antenna rules,
and ``frozen`` only to the ECO revision (0 changes to ports, logic, pins,
pin order, outline and clock tree).

Own checks, each with its bad case failing as it must: scan shift through
16 chains, scan capture of a held register-port write, the four-state
reset, final utilization and SLVT share, the endpoint count under 34 ps,
and, on the ECO revision, the touch count (46 of 43,255 instances, 0.11%).
All passed on both revisions; the view check passed on both view folders.

Figures
-------

===================================  ================  ================
Figure                               Base, 943 ps      ECO, 909 ps
===================================  ================  ================
setup at SS, func                    +3.6 ps           +7.5 ps
hold at FF, func and shift           +1.3 ps           +1.3 ps
port-register skew at SS             42.2 ps (47.15)   42.2 ps (45.45)
port-register skew at TT / FF        25.3 / 18.2 ps    same tree
clock-pin slew at TT                 48.9 ps           48.9 ps
signal slew at SS                    294.9 ps          294.9 ps
static drop VDD / VSS                1.33 / 1.38%      1.37 / 1.42%
power on the workload at TT          116.9 mW          119.2 mW
of it in macros                      103.6 mW          105.5 mW
instances                            43,255            43,255
standard-cell area                   6,945.2 um2       6,945.2 um2
instances touched by the ECO                           46 (0.11%)
SLVT share                           1.6%              1.7%
final utilization                    62.3%             62.3%
wire length                          420,960 um        same wires
endpoints under 34 ps at 943 ps      211, 582 cells,   0
                                     1.35%
fill-pointer, FEC loops, SS          +274.7, +39.2 ps
===================================  ================  ================

Drop and power are estimates, since the SRAM views are typical only.

What stays open
---------------

- SRAM-input hold: 718 buffers in this release against the aim of 317,
  after three attempts (``runs/recovery_1.1.rst``).
- The baseline figures on ``route_943_k``'s own final database, and its
  power by role, were not taken; its final database was not rebuilt on
  this machine.
- Port-register skew at SS is 42.2 ps, within the 909 ps revision's bar of
  45.45 ps by 3.3 ps (29.4 ps in release 1.0).
- The last router iterations (about 3 minutes here) clear two north-edge
  pin pairs (``clk_reg``/``rst_reg_n``, ``clk_core``/``rst_core_n``), which
  were not moved.
