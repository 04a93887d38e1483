Release 1.2
===========

Release 1.2 holds both revisions of ``csm`` on the mended RTL: the base at
943 ps (``route_943_t``) and the ECO revision at 909 ps (``eco909_t``,
threshold swaps on a copy of the base's routed database). Both were built
in a clean clone of the repository placed beside the locked limits, with an
empty build folder, and both pass the sign-off command's release bars with
the lock and the record compared. The flow files of the build are those of
commit 5c3a02a; later commits change records and documents only.
``signoff/pending`` is empty.

The flow settings are the defaults of that commit, which are those of
release 1.1 with three additions: hold cells and clock-gate sizing in the
post-route repair, clock-path and scan-flop swaps in the ECO stage, and the
base's HB hold cells held in the 909 ps rounds (``runs/route_943_s.rst``).

How it was built
----------------

``make release`` did not run as one command. The clone was made at commit
c729333 and ``make signoff-base SIGNOFF_ARGS=--record`` started there. The
post-route repair stopped when the router met a pin without an access point
(``u_merge/g_table[1].entry_reg[100]/SE``, DRT-1231) on a net that the
repair had not touched. A retry inside the session (e7b0c64) never acted,
because the router ends the session on that error. From commit 0173ac0 the
make rule reads the pin from the log and runs the stage again with that
pin's net unrouted as well. At that commit the second attempt stopped
too, because the script stripped the escapes from the router's instance
name, which the database holds with them; 5c3a02a keeps them. The clone
was brought to 5c3a02a and the same make command rebuilt
the repair stage and everything after it; synthesis to detailed route
were kept, since their inputs had not changed. The second half of ``make
signoff`` (ECO rounds, their own checks, scan capture, views and sign-off
with ``--record``) and ``make release-bars`` then ran at a1325d4, which
changes only the README.

The clean build is not the layout of ``route_943_s``, although inputs and
thread counts were the same. Placement repeated exactly, but the tree stage
did not: its first detailed placement after hold repair mirrored 12,760
cells against 12,761 in ``route_943_s``, from the same HPWL, and every
later stage differs from there (setup after the global route's repair
-5.4 ps against -27.7 ps).

Stage times
-----------

Clock times from the stage timers and the files' times; 8 threads except
where stated.

=========================================  ============  ======================
Stage                                      Time          Note
=========================================  ============  ======================
synthesis, floorplan, grid                 0 min 54 s
global placement, detailed placement       3 min 41 s
clock tree                                 8 min 30 s
global route and its repair                12 min 42 s
detailed route                             28 min 25 s   14 threads
post-route repair, first attempt           about 7 min   14 threads, DRT-1231
post-route repair, second attempt          14 min 36 s   14 threads
ECO swaps, finish, GDS                     5 min 7 s
picture, own checks, views of the base     12 min
base sign-off, ``--record``                13 min
ECO rounds (two), GDS                      17 min
ECO own checks, scan capture, views        11 min
ECO sign-off, ``--record``                 11 min
base sign-off, ``--release``               10 min
ECO sign-off, ``--release``                11 min
=========================================  ============  ======================

Stage time from the clean checkout to the base's GDS was about 1 h 22 min
with both repair attempts, the stopped runs at the older commits left
out.

Verdicts
--------

===========================  ==========================================
Run                          Verdict
===========================  ==========================================
``route_943_t_signoff``      SIGNOFF PASS csm: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults,
                             record
``eco909_t_signoff``         SIGNOFF PASS csm_eco: 29 passed; not
                             applicable: antenna, rebuilt, levels,
                             faults, record
``route_943_t_release``      SIGNOFF PASS csm: 29 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults
``eco909_t_release``         SIGNOFF PASS csm_eco: 30 passed; not
                             applicable: antenna, rebuilt, levels, faults
===========================  ==========================================

The lock was compared in all four runs. The ``--record`` runs wrote
``runs/signoff.csv``, and the release runs compared every recorded figure
with it (24 items each). The record committed with this release is the one
these runs wrote.

Own checks, each with its bad case failing as it must: scan shift through
16 chains, scan capture of a held register-port write, the four-state
reset, final utilization and SLVT share, the endpoint count under 34 ps,
and, on the ECO revision, the touch count (61 of 45,770 instances, 0.13%).
All passed on both revisions; the view check passed on both view folders.

Figures
-------

===================================  ================  ================
Figure                               Base, 943 ps      ECO, 909 ps
===================================  ================  ================
setup at SS, func                    +3.4 ps           +7.4 ps (output),
                                                       +8.1 between
                                                       registers
hold at FF / TT / SS                 +3.1 / +9.4 /     same
                                     +14.7 ps
port-register skew at SS             27.7 ps (47.15)   27.7 ps (45.45)
clock-pin slew at TT                 33.6 ps           33.6 ps
static drop, worst rail              1.37%             1.41%
power on the workload at TT          116.9 mW          119.1 mW
of it in macros                      103.6 mW          105.5 mW
instances                            45,770            45,770
standard-cell area                   7,383.6 um2       7,383.6 um2
instances touched by the ECO                           61 (0.13%)
SLVT share                           1.7%              1.8%
final utilization (flow report)      63.4%             same cells
endpoints under 34 ps at 943 ps      192, 644 cells,   0
                                     1.41%
fill-pointer, FEC loops, SS          +282.8, +51.9 ps  +248.8, +17.9 ps
post-route hold cells, nets routed   26, 53
===================================  ================  ================

Drop, power and the setup figures that end at an SRAM pin are estimates,
since the SRAM views are typical only. The ECO revision's loop figures are
those of its endpoint count at 943 ps less the 34 ps step.

Analysis of the base
--------------------

``make cell-roles``, ``route-iterations`` and ``hold-margin`` ran on
``route_943_t`` after the release runs, each with its bad input refused:

- 2,835 hold cells (288.9 um2), 785 of them on SRAM inputs and 1,083 on
  scan inputs alone.
- Detailed route: 14,728 violations after iteration 0 (8.9 minutes), 2,407
  after iteration 1, then 1,806, 53 and 14; 1 or 2 left in the north-edge
  tiles (y = 125 um) from iteration 6, and 0 at iteration 19. 25.5
  minutes in the iterations, memory peak 24.2 GB.
- Hold estimate against the sign-off's FF extraction, over 13,004
  endpoints within 40 ps of a miss: median 0.0 ps, 90th percentile 2.7 ps
  optimistic, worst 21.8 ps optimistic (a scan input of the descriptor
  table).

What stays open
---------------

- The tree stage does not repeat exactly at a fixed thread count (see
  above), so a rebuild gives a layout of its own, which must be signed off
  in its own right.
- The release was made by several make commands across the commits named
  above rather than by one ``make release``.
