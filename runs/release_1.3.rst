Release 1.3
===========

Release 1.3 holds both revisions of ``csm`` on the RTL whose aborts drop
only the frame that their cause cut short, whose frame starts leave the
read port busy and whose 16-entry tables carry eight slices a line in step:
the base at 943 ps (``route_943_u2``) and the ECO revision at 909 ps
(``eco909_u2``, rounds of threshold swaps on a copy of the base's routed
database). The RTL is that of commit ce3b32a and the flow that of 6b558b0,
whose post-route repair gives registers with a slow clock edge a buffer of
their own. ``route_943_u``, the same build before that repair, failed the
sign-off on two clock pins.

RTL trials
----------

The merge and reorder changes were judged at placement in a work tree
before the build, each a synthesis, floorplan and placement at 8 threads
(setup at SS on the flow's estimate):

====================================================  ===========  =========================================
RTL state                                             Worst slack  Worst path
====================================================  ===========  =========================================
release 1.2 RTL                                       +56.2 ps     receiver syndrome decode
first abort rewrite                                   +42.8 ps     deskew macro to the used-word count
skip of a word counted one cycle after the mark       +33.5 ps     used-word count loop (three operands)
skip shares the used count's increment                +55.1 ps     status output
8-bit tags, marks in flight                           +32.0 ps     used-word count loop
used-word count selects between two sums              +34.5 ps     write-queue head to the bank write data
error descriptors, 128-tag drop                       +25.0 ps     used count to the merge's read_valid
credits decided from the registered count             +40.0 ps     receiver syndrome decode
====================================================  ===========  =========================================

The swings between +32 and +55 ps on paths the changes did not touch show
the placement's noise. The two changes that moved a path for a reason were
the late select of the used-word count, which took the write decision out
of its adder, and the read offer built from the registered credit count,
which took this cycle's accept out of two paths to ``read_valid``.

How it was built
----------------

A first build of the same RTL reached the GDS, and its ``make release``
stopped at the scan capture check: the pattern builder set ``request_level``
high in the last two shift cycles for the request synchronizer, and
``reg_ack`` follows ``request_level`` within two places in chain 0 in this
stitching (``u_regif/reg_ack_reg conflicts with u_regif/request_level_reg in
chain 0``). Its machine was replaced before any sign-off ran, so that build
is not a run of this record. Commit b79141c stops ``clk_reg`` two cycles
before ``clk_core`` at the end of the shift, so the synchronizer loads the
final ``request_level`` as it loads a held request. The old builder fails
and the new one passes on the tree-stage database of ``route_943_u``, and
the new builder's bad case fails on ``acknowledge_rdata`` as it must.

``route_943_u`` was then built in a clean clone at ce3b32a, with an empty
build folder, by ``make gds route-picture eco-paths``. The post-route repair met a pin without an access point
(``u_merge/g_table[0].entry_reg[1970]/SE``, DRT-1231) in its first attempt,
and its make rule finished the stage at the second attempt with that pin's
net unrouted as well. The clone then pulled b79141c and ran ``make
release``, which rebuilt no stage of the base. Its own checks passed (scan
shift, scan capture, four-state reset, final utilization and SLVT share,
each with its bad case failing as it must), and so did the views, but the
sign-off ``route_943_u_signoff`` ended in SIGNOFF FAIL on one check::

    FAIL  clocks       14 of 16 items passed, 397 s
            fail slew/func/TT: 75.155 ps (at most 60), u_rob0/g_queue[0].place_reg[30]/CLK; 2 of 10253 pins over
            fail slew/shift/TT: 75.155 ps (at most 60), u_rob0/g_queue[0].place_reg[30]/CLK; 2 of 10253 pins over
    SIGNOFF FAIL csm (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All 26 other checks passed, setup +3.1 ps at SS and hold +3.0 ps at FF
among them. The lock was not compared, because the clone had no locked
limits beside it, and ``make release`` stopped there.

The two registers hang on the tree net
``clknet_3_7_0_u_rob0/g_queue[0].place_clk``, whose BUFx12 at x = 46 um
also drives a leaf buffer and a wire buffer at x = 168 and 182 um. The
registers stand at x = 16 um, so their edge waits on the long wire (21 ps
at the driver, 165 ps at the far buffers). The tree stage's wire estimate
did not show this, and the flow held no clock-pin slew target. Read on the
sign-off's extraction, every other register clock pin was under 53 ps at TT:

=========================================  ==========  ==========
Clock pin                                  TT          SS
=========================================  ==========  ==========
``u_rob0/g_queue[0].place_reg[30]/CLK``    75.2 ps     86.7 ps
``u_rob0/g_queue[0].place_reg[29]/CLK``    75.1 ps     86.6 ps
``u_rob0/g_queue[1].place_reg[30]/CLK``    52.7 ps     66.2 ps
next register (``u_merge`` table)          36.3 ps     43.1 ps
=========================================  ==========  ==========

Commit 6b558b0 makes the post-route repair measure every register clock
pin at SS on the extracted wires and put a BUFx4 at the centroid of those
over ``CLOCK_SLEW_TARGET`` (50 ps) on each net, before its hold repair. On
the routed database of ``route_943_u`` it found the four pins above on two
nets, and their edge fell to 13.4 ps in a trial session. The clone pulled
6b558b0, and ``make gds route-picture eco-paths`` and ``make release``
rebuilt the base from the post-route repair as ``route_943_u2``, with the
locked limits now beside the clone.

The flow's figures of the base along the way (setup at SS, hold at FF):

==============================  =========  =========  ==========================
Stage                           Setup      Hold       Note
==============================  =========  =========  ==========================
clock tree                      +20.9 ps   +5.0 ps    flow estimate
global route, repaired          -24.6 ps   +4.5 ps    no overflow
detailed route                                        0 violations
``route_943_u`` repair          -46.9 ps   -6.1 ps    41 cells added
``route_943_u`` ECO stage       +3.1 ps    +3.0 ps    4 rounds, 69 swaps
``route_943_u2`` repair         -47.4 ps   -12.4 ps   2 clock buffers, 44 cells
``route_943_u2`` ECO stage      +3.4 ps    +0.2 ps    5 rounds, 92 swaps
==============================  =========  =========  ==========================

The two clock buffers took four registers' load off two tree nets, so the
other registers on those nets are clocked earlier. The repair's own hold
pass judged the change on the global route's estimate of the new nets, and
the extraction after it read -12.4 ps at FF. The ECO stage's swaps took
hold back to +0.2 ps, and its last round found no cell left to swap on the
worst hold path.

Stage times
-----------

Stage timers of the builds, with the first repair attempts from the files'
times; 8 threads except where stated.

=========================================  ============  ======================
Stage                                      Time          Note
=========================================  ============  ======================
synthesis, floorplan, grid                 0 min 56 s
global placement, detailed placement       3 min 57 s
clock tree                                 8 min 17 s
global route and its repair                15 min 58 s
detailed route                             39 min 27 s   14 threads
``route_943_u`` repair, first attempt      11 min 43 s   14 threads, DRT-1231
``route_943_u`` repair, second attempt     21 min 43 s   14 threads
``route_943_u`` ECO swaps, finish, GDS     6 min 29 s
``route_943_u2`` repair, first attempt     11 min 5 s    14 threads, DRT-1231
``route_943_u2`` repair, second attempt    22 min 40 s   14 threads
``route_943_u2`` ECO swaps, finish, GDS    11 min 39 s
picture, endpoint count, own checks        11 min
views of the base                          5 min
base sign-off, ``--record``                18 min
ECO rounds (two), GDS                      25 min
ECO own checks, scan capture               13 min
ECO views                                  6 min
ECO sign-off, ``--record``                 21 min        beside a CI run
base sign-off, ``--release``               17 min
ECO sign-off, ``--release``                16 min
=========================================  ============  ======================

From the clean checkout to the GDS of ``route_943_u`` took 1 h 48 min, and
the rebuild of ``route_943_u2`` from its repair stage 45 min. The times
after the GDS come from the files' times.

Verdicts
--------

===========================  ==========================================
Run                          Verdict
===========================  ==========================================
``route_943_u_signoff``      SIGNOFF FAIL csm: 26 passed; failed:
                             clocks; not applicable: lock, frozen,
                             antenna, rebuilt, levels, faults, record
``route_943_u2_signoff``     SIGNOFF PASS csm: 28 passed; not
                             applicable: frozen, antenna, rebuilt,
                             levels, faults, record
``eco909_u2_signoff``        SIGNOFF PASS csm_eco: 29 passed; not
                             applicable: antenna, rebuilt, levels,
                             faults, record
``route_943_u2_release``     SIGNOFF PASS csm: 29 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults
``eco909_u2_release``        SIGNOFF PASS csm_eco: 30 passed; not
                             applicable: antenna, rebuilt, levels, faults
===========================  ==========================================

The lock was compared in every run but the first. The ``--record`` runs
wrote ``runs/signoff.csv``, and the release runs compared every recorded
figure with it. The record committed with this release is the one that
the ``route_943_u2`` and ``eco909_u2`` runs wrote.

Own checks, each with its bad case failing as it must, all passed on both
revisions of ``route_943_u2``: scan shift through 16 chains, scan capture
of a held register-port write, the four-state reset, final utilization and
SLVT share, the endpoint count under 34 ps, and, on the ECO revision, the
touch count (118 of 46,428 instances, 0.25%). The view check passed on
both view folders.

Figures
-------

===================================  ================  ================
Figure                               Base, 943 ps      ECO, 909 ps
===================================  ================  ================
setup at SS, func                    +3.4 ps (SRAM     +8.4 ps between
                                     read, estimate)   registers
output setup at SS                   +37.0 ps          +9.7 ps
hold at FF / TT / SS                 +0.2 / +9.3 /     same
                                     +8.0 ps
port-register skew at SS             29.3 ps (47.15)   29.3 ps (45.45)
clock-pin slew at TT                 36.3 ps           36.3 ps
static drop, VDD / VSS               1.34% / 1.38%     1.37% / 1.41%
power on the workload at TT          117.4 mW          119.7 mW
of it in macros                      103.6 mW          105.5 mW
instances                            46,428            46,428
standard-cell area                   7,469.0 um2       7,469.0 um2
instances touched by the ECO                           118 (0.25%)
SLVT share                           1.9%              2.2%
final utilization (flow report)      63.7%             same cells
endpoints under 34 ps at 943 ps      237, 1,153        0
                                     cells, 2.48%
fill-pointer, FEC loops, SS          +261.4, +26.6 ps  +243.3, +13.2 ps
===================================  ================  ================

Drop, power and the figures that end at an SRAM pin are estimates, since
the SRAM views are typical only. The ECO revision's loop figures are those
of its endpoint count at 943 ps less the 34 ps step.

The hold margin at FF is thin. The worst path runs from
``u_rob0/g_queue[1].place_reg[46]`` into the write data of
``u_rob0/u_bank_5`` (+0.2 ps, against the SRAM model's 50 ps hold time).
Its register hangs on the same tree net as the registers that the repair
moved to a clock buffer. With their load gone, the net's far branch clocks
that register earlier, and the ECO stage's swaps found no cell left on the
path. The figure rests on the typical-only SRAM view.

What stays open
---------------

- The tree stage has no clock-pin slew target. The post-route repair
  finds the slow edges on the routed wires, and its buffers cost hold on
  the same nets, which the repair's own hold pass judges on the global
  route's estimate of the new nets.
- The sign-off's clock-pin slew item counts the 10,253 register clock
  pins, not the SRAMs'. Read on its TT extraction, three SRAM clock pins
  have edges over 60 ps on both revisions (``u_rob1/u_bank_2`` 86.5 ps,
  ``u_rob0/u_bank_2`` 82.8 ps, ``u_rob0/u_bank_3`` 60.3 ps; estimates,
  since the SRAM pin loads come from the typical-only views).
- Every build of this RTL so far has met DRT-1231 on the same pin in its
  first repair attempt.
- The release was made by several make commands across the commits named
  above rather than by one ``make release``.
