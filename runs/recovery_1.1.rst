Recovery for release 1.1
========================

Release 1.1 is to recover the cells of ``route_943_k`` that do no logic,
above all its hold buffers, and to cut its detailed-routing time, at the
same locked limits. This record holds the baseline, the trials at the tree
stage and the global route, the first trial routed in detail and signed off
(``route_943_n1``, the base only), the trials of the ungated tree's delay
(``clock_943_p1`` to ``p4``) and ``route_943_p4``, which passed sign-off in
both revisions. Its settings became the flow's defaults at commit 3dd930e,
and ``make release`` from a clean clone of that commit rebuilt both
revisions with the same figures and passed the release bars
(``route_943_r``, ``eco909_r``; ``runs/release_1.1.rst``).

The machine
-----------

The work ran on a machine that is slower than the one of release 1.0 for
most steps: synthesis alone took 55 s here (``speedtest``, the current
flow, nothing else running) against 48 s for synthesis, floorplan and grid
together there, and the base's sign-off about 25 minutes here against 12
there (``runs/release_1.0.rst``). In the session of the first trials the
tree stage took 960 s here (377 s for ``route_943_k``) and the global stage
2,926 s (17 min), with other runs beside them. So every trial was first
judged at the tree stage and the global route, and one was then routed.
Its detailed route took 52 minutes here (below), so the comparison of
routing times with ``route_943_k`` is, if anything, in release 1.0's
favour.

Baseline
--------

``make cell-roles`` (``scripts/count_cell_roles.tcl``) counts a database by
role, follows each hold buffer through hold buffers and SRAM branches to the
pins it delays (and on through logic, up to eight levels, when it delays a
logic cell), gives the cause of each scan and data miss, and sets each SRAM
clock pin against the median arrival of the flops that write the SRAM. It
also sums the sign-off's per-instance power table by role. It refuses the
placed database, which has no clock tree (``make cell-roles-bad``).

The baseline was taken on ``route_943_k2``, a rebuild of release 1.0's flow
(commit bfb42e9) on this machine through the global route. Its tree stage
reports the same figures as ``route_943_k`` (62 long leaves cut into 71
parts, 44 leaf buffers moved, 65 dummy loads moved), but its global stage
does not: 48,984 instances against 48,980, setup -7.8 ps against -2.3 ps.
So the rebuild is not bit for bit ``route_943_k`` from the global stage on.
Both databases were counted on the placement estimate:

==============================  ============  ============
Role                            tree stage    global route
==============================  ============  ============
logic                           29,806        29,806
clock tree                      2,237         2,237
hold buffers                    5,014         7,352
SRAM input branches             1,048         1,048
fanout and wire repair          2,956         4,620
setup repair                    0             6
port buffers                    318           318
instances                       44,976        48,984
standard-cell area, um2         6,941.2       7,328.6
hold buffer area, um2           365.5         536.0
==============================  ============  ============

Hold buffers at the global route by the endpoint they delay:

=======================================  =======
Endpoint                                 Buffers
=======================================  =======
scan inputs (alone, with logic, through  2,534
logic)
SRAM inputs (alone, with logic, through  3,133
logic, or with flop data inputs)
flop data inputs (alone, with logic,     1,639
through logic)
logic only                               46
=======================================  =======

The figures given for ``route_943_k`` before this count (3,819 hold
buffers, 2,542 on scan inputs, 640 on flop data inputs, 635 on SRAM inputs)
came from an earlier probe of its final database. Its scan class matches
this count, but its total is about half. Most hold buffers on SRAM and data
inputs stand ahead of logic, not at the pin, and from its figures that
probe did not follow them there. The
aims below are read against the new count. The final database of
``route_943_k`` was not rebuilt here, so its count, its area by role and
its power by role (which needs the sign-off's power table) are still to be
taken.

Causes
------

Scan inputs. Of the 2,513 hold buffers that stand directly at an SI pin at
the global route, 2,479 serve hops from one clock leaf to another, with the
capturing flop a median 4.2 ps later at FF than the launching one, and 30
serve hops within one leaf. From the kit's Liberty at FF, an
SDFHx1 gives QN 29 to 37 ps after its clock (0.7 to 2.9 fF) and its SI
needs up to 12 ps of hold, so a hop without skew has about 10 to 25 ps of
slack over the 8 ps uncertainty. The tree stage repairs to 5 ps over it
and placed 1,037 buffers on hops whose median skew was 15.7 ps. The
global stage repairs to 15 ps over it and placed 1,442 more, on hops of a
few ps of skew. So most scan hold buffers are bought by the global stage's
margin, not by a miss. One scan path that took eight buffers went from a
gated branch at 178 ps to an ungated leaf at 261 ps, the spread of the
tree (167 to 266 ps at FF).

SRAM inputs. The SRAM clock pins arrive at 226 to 256 ps at FF against
their writers' medians of 176 to 205 ps. The pin hangs on a sibling of the
nearest ungated leaf buffer, and on ``u_rob1/u_bank_0`` the path reads a
24.7 ps wire into the sibling from its level-3 net, 28.1 ps of sibling
with a 28 fF load, and 14.1 ps of wire to the pin. Many writers sit on
gated branches that arrive early (``u_fec/word_reg[3]`` at 158 ps, its SRAM
at 285 ps, seven hold buffers on one data input).

Flop data inputs. Of the 333 hold buffers that stand directly at a D pin,
194 delay paths from input ports and 139 paths through logic. For the 1,590
that stand ahead of logic feeding flop data inputs, the worst hold path
through each names the cause: 1,298 serve paths between two clock leaves,
with the capturing flop a median 20.7 ps later at FF than the launching one
(988 with both arrivals known), 290 serve paths from input ports and 2
paths within one leaf. So the data class, too, is bought by skew between
leaves and by the margins, and the skew arises in the tree's balance of
gated against ungated branches, which no trial changed.

Trials
------

Each trial starts from the same placement as ``route_943_k2``. The tree
stage ran at 8 threads, the global stage at 3 (``global_943_*``) or 4, so
the global figures of the trials compare among themselves more closely
than with ``route_943_k2``'s at 8.

- ``HOLD_CELLS=delay`` frees the kit's HB1xp67 to HB4xp67 for hold repair
  alone. Hold repair then takes the HB4xp67, about 34 ps at FF for
  0.102 um2 against a BUFx2's 16 ps for 0.073 um2.
- ``SRAM_CLOCK=tap`` moves each SRAM clock pin from its sibling to a
  BUFx12 on the ungated ``clk_core`` net whose arrival, with the buffer and
  the wire from that net's driver, comes nearest the writers' median at FF.
  The buffer stands beside the tapped net's driver, so that net gains one
  pin and no wire, and no tap may take more than the write paths' setup
  slack at SS allows. This is the third attempt at the SRAM clock, after
  ``clock_943_g`` (the pin on a net predicted to arrive at the SRAMs'
  level, which failed on write-path setup) and ``clock_943_h`` (siblings
  climbing the tree, which loaded the upper nets and broke port skew). Its
  write-path slack at SS stayed at 48 ps or more on every SRAM.
- ``HOLD_MARGIN_GLOBAL=5 HOLD_MARGIN_LAST=5`` lowers the global stage's two
  hold margins from 15 and 10 ps, as a measure of what they cost. The
  margins are not yet derived (below).
- ``CLOCK_NDR=trunk`` keeps the tree builder's double spacing only on the
  ungated trunks (10 nets of 356). The descriptor table alone holds 98 of
  the double-spaced gated roots, in the two densest 25 um tiles of the
  block (71.2% and 67.0% cell area), where the detailed route of runs
  ``j`` and ``k`` left 37% to 38% of its violations.

Tree stage, placement estimate:

=================================  ======  ======  =========  =========
Figure                             k2      l1      l2, l3     l6
=================================  ======  ======  =========  =========
settings                           1.0     delay   delay and  delay and
                                                   tap        tap (2)
hold buffers                       5,014   2,107   1,593      (1)
hold buffer area, um2              365.5   214.9   162.6
instances                          44,976  42,069  41,554     41,791
standard-cell area, um2            6,941.2 6,790.6 6,737.9    6,761.5
setup at SS, ps                    +17.4   +17.4   -13.4      -13.1
port skew SS / FF, ps              19.9 /  19.9 /  38.7 /     19.9 /
                                   17.2    16.0    15.1       15.7
=================================  ======  ======  =========  =========

(1) not counted. (2) the second version of the taps, which also moves every
pin off its sibling and shares a tap between pins on one net. ``l3`` is the
tap with the kit's BUFx2 for hold (3,284 hold buffers, setup -13.1 ps; at
the global route -12.3 ps and 47,325 instances).

Global route, placement estimate for the counts, the guides' estimate for
timing:

=================================  ======  ======  ======  ======  ======
Figure                             k2      l1      l2      l4      l5
=================================  ======  ======  ======  ======  ======
hold buffers                       7,352   3,880   3,272   3,498   1,881
on scan inputs                     2,534   1,688   1,655   1,713   757
on SRAM inputs                     3,133   1,149   554     627     525
on flop data inputs                1,639   1,043   1,063   1,158   599
instances                          48,984  45,469  44,823  44,921  43,433
standard-cell area, um2            7,328.6 7,183.2 7,115.3 7,120.8 6,974.6
setup at SS, ps                    -7.8    -11.1   -56.8   -5.6    -15.0
hold at FF, ps                     +10.0   +10.1   +10.1   +9.9    +5.0
port skew SS / FF, ps              21.4 /  41.0 /  33.2 /  51.8 /  34.1 /
                                   15.1    38.4    29.3    52.0    26.9
guide demand, M2 to M7             765,181 734,762 732,543 707,347 732,543
=================================  ======  ======  ======  ======  ======

``l4`` is ``l2`` with ``CLOCK_NDR=trunk``, ``l5`` is ``l2`` with the 5 ps
margins. Their global stages read different setup from the same tree
(-56.8, -5.6 and -15.0 ps), which says more about the repair's order than
about the settings.

Second round
------------

The second round put the settings together and added ``TREE_SETUP_PASSES=2``,
a setup repair at the end of the tree stage that keeps every hold buffer.
Run on the ``l2`` tree alone, it took setup at SS from -13.4 to +23.5 ps
with 31 resizes and hold unchanged, so the tree stage's setup loss with the
taps arises after its first setup repair (which had met its margin,
at +21.3 ps in ``l6``) and a second sizing pass recovers it. Which later step costs it
was not found. ``m1`` and ``m3`` share the tree of the third
tap version, ``n1`` adds the setup pass to it, and ``m2`` is ``l1``'s tree
with the 5 ps global margins.

=================================  ======  ======  ======  =======
Figure                             k2      m2      m3      n1
=================================  ======  ======  ======  =======
hold cells                         no      yes     yes     yes
SRAM taps                          no      no      third   third
global hold margins, ps            15, 10  5, 5    5, 5    5, 5
clock-root spacing                 all     all     trunk   trunk
tree setup pass                    no      no      no      yes
tree stage setup at SS, ps         +17.4   +17.4   -13.1   +20.2
hold buffers                       7,352   2,411   2,017   2,036
on scan inputs                     2,534   755     765     764
on SRAM inputs                     3,133   1,066   679     679
on flop data inputs                1,639   590     573     593
hold buffer area, um2              536.0   245.7   205.8   207.8
instances                          48,984  43,958  43,367  43,374
standard-cell area, um2            7,328.6 7,028.2 6,959.7 6,959.5
setup at SS, ps                    -7.8    -15.9   -4.2    -16.4
hold at FF, ps                     +10.0   -2.9    +5.0    +5.1
port skew SS / FF, ps              21.4 /  19.1 /  21.7 /  27.3 /
                                   15.1    20.0    27.1    27.4
guide demand, M2 to M7             765,181 734,762 707,946 708,449
densest tiles, cell area           71.2%,  n/a     69.2%,  69.2%,
                                   67.0%           64.9%   65.1%
=================================  ======  ======  ======  =======

On ``n1`` the data buffers ahead of logic fall to 638: 522 between two
leaves (capture a median 24.5 ps later at FF) and 116 from input ports. The
fewer buffers come from the hold cells and the margins; the skew between
leaves is as large as before.

The third tap version moved 14, 10 and 5 pins in its three passes, so its
per-pin correction does not settle, and it put ``u_rob0/u_bank_3`` at
285.2 ps, later than its sibling had been. ``m2`` ends with hold at -2.9 ps
on the guides, since its last hold repair at 5 ps stopped short. ``m1``,
the ``m3`` tree at the released margins and spacing, ends with 3,684 hold
buffers, 45,471 instances, setup -2.7 ps and hold +10.1 ps, but port skew
on the guides of 36.2 and 42.9 ps at SS and FF (``u_rx0/pin_data_reg[24]``).

What the trials show
--------------------

- The kit's hold cells halve the hold buffers at the global route (7,352 to
  3,880 in ``l1``) and cut their area from 536.0 to 395.7 um2, with no
  setup cost at the tree stage.
- The global stage's margins are the larger part of the scan and data hold
  buffers. At 5 ps in place of 15 and 10, with the hold cells, scan inputs
  take 755 to 765 buffers against 2,534, under the aim of 1,271, and flop
  data inputs 573 to 593 against 1,639. Hold then reads +5.0 ps on the
  guides in ``m3`` and ``n1``, and -2.9 ps in ``m2``. Whether 5 ps is
  enough on routed wires is what the margin derivation must show.
- The taps (third attempt) bring the clock pins of 5 of 16 SRAMs within
  15 ps of their writers' median at FF on the ``m3`` global route (9 with
  the first version, ``l2``) and 3 more within 25 ps, and the SRAM-input
  hold buffers fall to 679 against 3,133 (1,066 with the hold cells alone,
  ``m2``). Eight stay 35 to 86 ps late, where no tap within 60 um is early
  enough or the prediction missed. The second version (``l6``) moved every
  pin off its sibling and put ``u_rob1`` banks 2 and 3 at 280 to 284 ps,
  so the third keeps a sibling where the best tap is predicted more than
  20 ps late. The write paths
  keep 48 ps or more of setup at SS. The aim of 317 was set against the
  earlier count of 635; against the new count of 3,133 the SRAM class is
  down by 78%, and against either the aim is not shown on a routed
  database.
- With everything together (``m3``, ``n1``) the global route has about
  43,370 instances against 48,984, standard-cell area 6,960 um2 against
  7,329 (-5.0%), 2,017 to 2,036 hold buffers against 7,352, 7.4% less guide
  demand, and the two densest tiles 2 points lighter. Setup on the guides
  reads -4.2 and -16.4 ps from two trees that differ only in the last
  setup pass, so the global stage's repairs are too noisy to rank the two.
  The base rebuild reads -7.8 ps there, and ``route_943_k`` reached +3.1 ps
  after routing and ECO.
- Port skew on the guides stays within the 45.45 ps bar in ``m3`` and
  ``n1`` (27.4 ps at most), but went to 36 to 52 ps in ``l1``, ``l4`` and
  ``m1``. On the placement estimate ``l1`` reads 19.3 ps, so the rise is
  in the guides' estimate of a few leaf nets. Only sign-off on routed
  wires decides it.
- The clock-root rule takes 3.4% off the guides' demand (``l4`` against
  ``l2``), most of it on M4 to M7. Its effect on the detailed route is not
  measured.

Routed trial: ``route_943_n1``
------------------------------

.. image:: route_943_n1.png

Routed block of ``route_943_n1``, signal layers M2 to M7 (``make
route-picture``).

``route_943_n1`` is the ``n1`` tree and global route (``global_943_n1``)
taken on by the flow's stages at their usual thread counts: detailed
routing, post-route repair and the ECO swaps at 14 threads, finish at 8.
The flow files are those of commit 06b1d45, with ``HOLD_CELLS=delay
SRAM_CLOCK=tap TREE_SETUP_PASSES=2 HOLD_MARGIN_GLOBAL=5 HOLD_MARGIN_LAST=5
CLOCK_NDR=trunk`` on make's command line.

Detailed route, from ``make route-iterations`` (``scripts/route_iterations.py``
on the router's log and its per-iteration reports; the router writes no
report after iteration 0)::

   iteration          0       1      2      3     4    5    6    7 to 27
   route_943_k
     violations       18,934  3,899  3,011  205   68   12   12   2, ... 0
     minutes          19.6    29.5   25.3   20.6  12.1 18.2 5.0  21.8, then under 1
   route_943_n1
     violations       14,173  2,308  1,544  54    8    8    2    1, ... 0 (iteration 27)
     minutes          14.3    14.6   6.6    4.1   0.8  0.3  3.2  under 1 each

The stage took 52.1 minutes in all (47.8 in its iterations, the rest pin
access, extraction and reports) against 2 h 38 min for ``route_943_k``,
under the aim of 90 minutes at 14 threads, with a memory peak of 24,372 MB
as the router reports it. After iteration 1, the two descriptor-table tiles
(x 125 to 150, y 75 to 100 um and x 75 to 100, y 50 to 75 um) hold 194 and
217 of 2,308 violations (18%), against 693 and 744 of 3,899 (37%) on
``route_943_k``. The cause that changed is the double spacing taken off
the 98 gated roots in the table (``CLOCK_NDR=trunk``); 5,600 fewer cells
(mostly hold buffers) and 7.4% less guide demand come with it, and this run
does not separate the three. From iteration 4 on, 8.0 minutes went to
one or two M5 spacing violations at the north edge of the die, between
the ``clk_reg`` and ``rst_reg_n`` pins (x = 24.36 um) and between the
``clk_core`` and ``rst_core_n`` pins (x = 107.50 um), which the router
cleared only at iteration 27; the pins were not moved.

Timing through the stages, the flow's own figures until sign-off:

==========================================  ===========  ==========
Stage                                       setup at SS  hold at FF
==========================================  ===========  ==========
global route, on the guides                 -16.4 ps     +5.1 ps
detailed route, flow's extraction           -11.3 ps     -0.5 ps
post-route repair (no slew or load miss)    -11.3 ps     -0.5 ps
ECO, four rounds, 17 threshold swaps        +3.5 ps      +0.6 ps
sign-off, ``func``                          +3.5 ps      +0.6 ps
==========================================  ===========  ==========

Sign-off of the base (``signoff run signoff/csm.toml`` from the trial's
snapshot of the repository, so without the lock check): the first run failed
only ``record``, on cell area (6,959.5 against 7,324.1 um2) and wire length
(421,901 against 446,933 um), the two figures that the recovery changes.
Run again with ``--record``: SIGNOFF PASS, 27 checks passed. The own checks
that ``make signoff`` runs before it passed: ``check-scan-shift``,
``check-scan-capture``, ``check-reset-x`` and ``check-final``, each with its
bad case failing as it must, and ``views`` and ``eco-paths`` (their bad
cases are not part of that target and were not run).

The ECO revision does not close. ``make eco-revision`` on a copy of the
final database read setup at 909 ps of -30.5 ps (TNS -854.0 ps) on the
flow's extraction; round 1 swapped 103 cells to -22.6 ps on one endpoint,
and round 2 swapped 2 more and left it at -22.6 ps. The endpoint is the
enable of a clock gate, ``u_frame/u_in_spare_gate/u_icg/ENA``, from
``u_frame/slot_reg[1]``. At SS the launching flop's clock arrives at
427.9 ps through the ungated tree (its root's four delay buffers take
173 ps, one of the hops 56.5 ps where legalization spread them), while the
gate's own clock pin, near the root of the gated tree, sees 152.4 ps. Every
cell on the data path is SLVT already, so threshold swaps cannot close it.
The chain was stopped there: the revision's own checks, views and sign-off
were not run. So ``route_943_n1`` passes the base and fails the 909 ps
revision, and its settings stay behind their variables.

Figures against release 1.0 (``route_943_k``, ``route_943_k_signoff``).
Hold buffers of ``route_943_k`` are the count of its rebuild at the global
route (``route_943_k2``; no later stage adds any); power by role was not
taken on ``route_943_k``, whose final database was not rebuilt here. Power
and drop rest on the SRAMs' typical-only views and are estimates.

==========================================  ================  ================
Figure                                      route_943_k       route_943_n1
==========================================  ================  ================
instances                                   48,980            43,374
standard-cell area, um2                     7,324.1           6,959.5 (-5.0%)
final utilization (sign-off)                63.6%             62.4%
hold buffers                                7,352 (k2)        2,036
on scan inputs                              2,534             764
on SRAM inputs                              3,133             679
on flop data inputs                         1,639             593
SRAM input branches                         1,048             1,048
wire length, um                             446,933           421,901
detailed route, 14 threads                  2 h 38 min        52.1 min
violations after iteration 0                18,934            14,173
setup at SS, ``func``                       +3.1 ps           +3.5 ps
hold at FF, both modes                      +3.1 ps           +0.6 ps
port-register skew (sign-off's figure)      29.4 ps at SS     34.9 ps
clock-pin slew at TT                        47.7 ps           36.1 ps
static drop (sign-off's figure)             1.39% (VSS)       1.38%
power, workload at TT                       117.5 mW          116.9 mW
of it in macros                             103.6 mW          103.6 mW
leakage                                     2.13 mW           2.14 mW
SLVT share                                  1.4%              1.7%
endpoints under 34 ps, cells on paths       156, 1.41%        104, 1.18%
fill-pointer and FEC loops, setup at SS     +272.8, +61.8 ps  +275.0, +48.8 ps
909 ps revision                             +8.2 ps, PASS     -22.6 ps, fails
==========================================  ================  ================

Standard-cell power of ``route_943_n1`` by role, from ``make cell-roles``
on the sign-off's per-instance table (workload at TT, mW)::

   role                      internal  switching  leakage
   logic                     4.80      1.38       0.048
   clock tree                3.11      2.38       0.013
   fanout and wire repair    0.35      0.58       0.012
   SRAM branch               0.09      0.36       0.001
   hold                      0.05      0.08       0.000
   port buffer               0.02      0.03       0.000

The table gives the macros 53.6 mW (51.4 internal, 2.1 leakage); the
sign-off's total of 103.6 mW for them also counts ``power.macro_mw``. At
the final database 5 of the 16 SRAM clock pins stand within 15 ps of their
writers' median at FF; 8 are 28 to 63 ps late (``u_dsk0``, ``u_rob0`` banks
2 to 5, ``u_rob1`` banks 2, 3 and 5) and 3 are 19 to 32 ps early
(``u_rob0`` bank 1, ``u_rob1`` banks 0 and 1).

Hold margin
-----------

``make hold-margin`` (``scripts/compare_hold_estimate.tcl``) ran on
``route_943_n1``'s final database with the sign-off's fast extraction: of
the 12,745 endpoints within 40 ps of a hold miss, the placement estimate
reads a median of 0.0 ps, a 90th percentile of 2.1 ps and a 99th of
11.0 ps more slack than the extraction, at most 37.3 ps (``u_rob0``
stage-data inputs, which the global stage repairs on its guides). The tree
stage's 5 ps over the uncertainty thus covers the estimate's optimism at
nine endpoints in ten with 3 ps to spare, and stays. The global stage's
5 ps margins reached hold +0.6 ps at sign-off on this run. The derivation
was asked on ``route_943_k``, whose final database was not rebuilt here;
it was made on ``route_943_n1`` instead.

Ungated tree delay: ``clock_943_p1`` to ``p4``
----------------------------------------------

The 909 ps miss and the data-input hold class share one cause: the ungated
flops arrive late. On ``n1``'s tree at FF the 621 ungated flops have a
median clock arrival of 231.0 ps, while 159 of the 168 gated branches
(8,631 flops) arrive more than 15 ps earlier, the earliest
(``u_frame`` output and spare stages, ``u_fec`` words, ``u_pack`` stages)
54 to 60 ps earlier. The tree builder puts the 168 clock gates on one tree
and the ungated flops on another, and balances the two with 36 delay
buffers, four of them stacked ahead of the ungated tree's root.

- ``clock_943_p1``: the builder's own ``-delay_buffer_derate 0.5``. It
  left the 36 delay buffers as they were (the balancing that places them,
  CTS-0033, does not read it), so the option was dropped.
- ``clock_943_p3`` and ``p4``: ``CLOCK_BALANCE=median``
  (``flow/csm/clock.tcl``) takes delay buffers off the end of the chain
  nearest the ungated root while the ungated flops' median arrival at FF
  lies later than the gated flops' by more than half the next buffer's
  delay. Both ran at 4 threads with ``HOLD_CELLS=delay
  TREE_SETUP_PASSES=2`` and the sibling SRAM clock, and reported the two
  medians at each step (measurement only, not in the committed flow).

The reports located the skew. Right after the builder the medians at FF
are 187.8 ps ungated and 181.1 ps gated; the SRAM siblings and the first
port-register balance add 5 ps to the ungated side, and the first
``repair_design`` and legalization of the repair 21 ps more (193.0 to
214.1 ps), where the legalization spreads the chain's stacked buffers. ``p3`` trimmed before legalization and took
one buffer off; ``p4`` trims after it, took two off and ended the stage at
189.2 ps ungated against 187.6 ps gated.

=================================  ========  ========  ========  ========
Tree stage, placement estimate     p1        p3        p4        n1
=================================  ========  ========  ========  ========
SRAM clock                         sibling   sibling   sibling   tap
delay buffers taken off            (none)    1         2         (none)
ungated / gated median at FF, ps   n/a       199.6 /   189.2 /   231.0 /
                                             187.6     187.6     n/a
hold buffers                       2,107     1,705     1,623     n/a
instances                          42,069    41,675    41,606    41,686
standard-cell area, um2            6,790.6   6,748.7   6,740.9   6,751.2
setup at SS, ps                    +20.0     +20.4     +24.5     +20.2
port skew SS / FF, ps              19.9 /    18.8 /    36.9 /    19.9 /
                                   16.0      13.1      14.1      15.6
=================================  ========  ========  ========  ========

(``p1`` ran at 1 thread, the others at 4, ``n1`` at 8; ``n1``'s medians
were read by a probe of its final tree.) At the global route with the 5 ps
margins and ``CLOCK_NDR=trunk`` (``global_943_p4``, 4 threads), ``p4`` has
1,870 hold buffers (scan inputs 731, SRAM inputs 718, flop data inputs 421)
against ``n1``'s 2,036, 43,255 instances, 6,945.2 um2, setup -15.3 ps, hold
+5.0 ps and port skew 35.7 and 15.7 ps at SS and FF. Its SRAM clock pins
stand 2 to 49 ps after their writers' median at FF, on siblings and
without taps. Routed: ``route_943_p4``
------------------------

``route_943_p4`` takes ``global_943_p4`` on through the flow's stages
(detailed route, repair and ECO at 14 threads, finish at 8), from the same
snapshot of the flow as ``p4``'s tree stage (commit 898ac63's flow with the
five arrival reports).

- Detailed route: 54.2 minutes (48.8 in 24 iterations), 14,641 violations
  after iteration 0 (14.4 minutes), 2,363 after iteration 1, 1,530, 53,
  then 4 and 2; the last two are the same north-edge pin pair as in
  ``route_943_n1``, cleared at iteration 28. Memory peak 24.4 GB as the
  script reads the router's MB.
- Flow's extraction after the route: setup -28.2 ps (TNS -48.9 ps) at SS,
  hold +0.6 ps at FF. The ECO stage's four rounds swapped 14 cells to
  setup +3.6 ps and hold +1.3 ps.
- Final: 43,255 instances, 6,945.2 um2 of standard cells, SLVT 1.6%,
  utilization 62.0% (flow's figure). ``make eco-paths``: 211 endpoints
  under 34 ps at 943 ps with 582 cells on their paths (1.35%); the packer
  fill-pointer loop +274.7 ps and the FEC remainder loop +39.2 ps.
- 909 ps revision: round 1 read -30.4 ps (TNS -2,737 ps) at SS, the worst
  again the enable of ``u_frame/u_in_spare_gate/u_icg``, and after 46
  threshold swaps +8.1 ps with TNS 0 on the flow's extraction. The trim
  of the ungated tree's delay chain is what let swaps close that path.

Sign-off of the base (``signoff run signoff/csm.toml --record`` from the
trial's snapshot, so without the lock check): SIGNOFF PASS, 27 checks
passed, with setup +3.6 ps at SS in ``func``, hold +1.3 ps at FF,
port-register skew 42.2 ps (the sign-off's figure, against 34.9 ps on
``route_943_n1`` and the 909 ps bar of 45.45 ps), clock-pin slew 48.9 ps at
TT, static drop 1.38%, power 116.9 mW on the workload at TT (103.6 mW of it
in the macros, an estimate) and wire length 420,960 um. The own checks
before it (``check-scan-shift``, ``check-scan-capture``, ``check-reset-x``,
``check-final`` with their bad cases failing, ``views``, ``eco-paths``)
passed. The ECO revision's own checks (touch, 46 of 43,255 instances or
0.11%; final; scan shift; paths, each with its bad case failing), its
scan capture and its views passed.
Sign-off of the 909 ps revision (``signoff run signoff/csm_eco.toml
--record``, same snapshot): SIGNOFF PASS, 28 checks passed, with setup
+7.5 ps at SS in ``func`` and hold +1.3 ps at FF. So ``route_943_p4``
passes both revisions. Its tree and global route ran at 4 threads and
from a snapshot whose ``clock.tcl`` held five extra arrival reports
(measurement only), so a rebuild by ``make`` at the flow's 8 threads is a
different run; the settings stay behind their variables until such a run
(the release) passes both revisions.

Final database of ``route_943_p4`` by role and class, from ``make
cell-roles`` on its final database and its base sign-off's per-instance
power table (workload at TT)::

   role                      cells    area, um2   internal, switching, leakage, mW
   logic                     29,806   5,696.2     4.79   1.38   0.048
   clock tree                2,257    410.8       3.12   2.36   0.013
   hold buffers              1,870    190.8       0.05   0.09   0.000
   SRAM input branches       1,048    76.4        0.09   0.36   0.001
   fanout and wire repair    4,359    547.9       0.35   0.57   0.012
   port buffers              318      23.2        0.02   0.03   0.000

Its hold buffers serve scan inputs (731: 724 on hops between two clock
leaves, the capture a median 7.5 ps later at FF), SRAM inputs (718) and
flop data inputs (421: 429 worst paths between two leaves with the
capture a median 18.3 ps later at FF, 116 from input ports). The ungated
trim took the data class from 593 (``route_943_n1``) to 421 and the
between-leaf skew of its paths from 24.5 to 18.3 ps. With the SRAM clock on
siblings, every SRAM clock pin stands within 39 ps of its writers' median
at FF (``u_fec`` buffers 33 and 39 ps late, the rest -2 to +26 ps), yet the
SRAM class (718) is no smaller than with the taps (679 on ``route_943_n1``):
most of those buffers (497) stand ahead of logic that also feeds the SRAM's
other inputs, and 221 at the pins.

Before and after
----------------

Release 1.0 (``route_943_k``, ``eco909_k``) against release 1.1
(``route_943_r``, ``eco909_r``, which repeat ``route_943_p4`` line for
line). Hold buffers of release 1.0 are those of its rebuild at the global
route (``route_943_k2``); its power by role was not taken. Power and drop
rest on the SRAMs' typical-only views and are estimates.

==========================================  ================  ================
Figure                                      release 1.0       release 1.1
==========================================  ================  ================
instances                                   48,980            43,255
standard-cell area, um2                     7,324.1           6,945.2 (-5.2%)
logic / clock tree area, um2                n/a               5,696.2 / 410.8
hold / SRAM branch area, um2                536.0 (k2)        190.8 / 76.4
fanout and wire repair area, um2            n/a               547.9
hold buffers                                7,352 (k2)        1,870
on scan inputs                              2,534             731
on SRAM inputs                              3,133             718
on flop data inputs                         1,639             421
SRAM input branches                         1,048             1,048
clock tree cells                            2,237 (k2)        2,257
logic power: internal, switching, leakage   n/a               4.79, 1.38, 0.048 mW
power, workload at TT (base)                117.5 mW          116.9 mW
static drop VDD / VSS (base)                1.34 / 1.39%      1.33 / 1.38%
detailed route, 14 threads                  2 h 38 min        44.8 min
violations after iteration 0                18,934            14,641
setup at SS, func: base, 909 ps             +3.1, +8.2 ps     +3.6, +7.5 ps
hold at FF, both modes                      +3.1 ps           +1.3 ps
port-register skew at SS                    29.4 ps           42.2 ps
clock-pin slew at TT                        47.7 ps           48.9 ps
final utilization                           63.6%             62.3%
SLVT share: base, 909 ps                    1.4%, 1.65%       1.6%, 1.7%
instances touched at 909 ps                 94 (0.19%)        46 (0.11%)
==========================================  ================  ================

Against the aims: scan-input hold 731 (aim at most 1,271, met); SRAM-input
hold 718 (aim at most 317, not met after three attempts, best 679 on
``route_943_n1``); flop data-input hold 421, cut at its cause, the late
ungated tree; detailed route 44.8 minutes (aim under 90, met); the hold
margin of 5 ps derived on ``route_943_n1``; both revisions signed off under
the release bars. Port-register skew rose from 29.4 to 42.2 ps at SS, inside
both bars (47.15 and 45.45 ps).

Still open
----------

- SRAM-input hold: 718 buffers in release 1.1 (679 at best, on
  ``route_943_n1`` with the taps) against the aim of 317. This class has had
  its three attempts (``clock_943_g``, ``clock_943_h``, the taps). The SRAM
  clock pins now stand within 39 ps of their writers' median at FF, yet most
  of these buffers stand ahead of logic that feeds the SRAM's other inputs,
  whose cause was not separated further.
- Baseline on ``route_943_k``'s own final database, and its power by role:
  not rebuilt on this machine. Its hold count is taken from the rebuild at
  the global route, and the margin was derived on ``route_943_n1``.
- The last router iterations clear two north-edge pin pairs, which were not
  moved.
