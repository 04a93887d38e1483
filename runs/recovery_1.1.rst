Recovery for release 1.1
========================

Release 1.1 is to recover the cells of ``route_943_k`` that do no logic,
above all its hold buffers, and to cut its detailed-routing time, at the
same locked limits. This record holds the baseline and the trials made so
far. No trial has been routed in detail yet, so none is the flow's default,
and release 1.1 has not been built.

The machine
-----------

The work ran on a new machine that is about 2.5 to 3 times slower than the
one of release 1.0: the tree stage of the same placement took 960 s (377 s
for ``route_943_k``), the global stage 2,926 s (17 min). A detailed route,
2 h 38 min at 14 threads for ``route_943_k``, would take most of a session
here, so every trial below was judged at the tree stage and at the global
route, and none went further.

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

Still open
----------

- Hold margin. ``make hold-margin`` (``scripts/compare_hold_estimate.tcl``)
  compares each near-miss endpoint's hold slack at FF on the flow's
  placement estimate with the sign-off's extraction on a final database. It
  refuses to run without an extraction (seen), but it has not run on a
  final database, so no margin is derived yet and the released margins
  stay the defaults.
- Detailed-routing time: no trial was routed in detail, so the minutes and
  violations of each iteration before and after are not recorded.
- Both revisions: no trial reached the detailed route, the ECO revision or
  sign-off, so nothing is signed off at 1.1 and no setting has become the
  default.
- The baseline on ``route_943_k``'s final database, power by role (which
  needs the sign-off's power table) and the before-and-after table against
  ``eco909_k`` need final databases.
- The taps' per-pin correction does not settle, and several SRAM clock pins
  stay late.
- Flop data-input hold: the cause is known (skew between leaves, a median
  20.7 ps), but no trial fixes it where it arises, in the tree's balance.

The next run takes the ``n1`` settings (``HOLD_CELLS=delay SRAM_CLOCK=tap
TREE_SETUP_PASSES=2 HOLD_MARGIN_GLOBAL=5 HOLD_MARGIN_LAST=5
CLOCK_NDR=trunk``) through detailed routing, the ECO and sign-off, and
measures the hold margin on its final database before any of the settings
becomes the default.
