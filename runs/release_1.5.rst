Release 1.5
===========

Release 1.5 holds both revisions of ``csm``, the base at 943 ps
(``route_943_w2``) and the ECO revision at 909 ps (``eco909_w2``), on the RTL
of commit 9f0a7f6. Its reorder writer holds the deskew FIFO while its
buffer is nearly full, and its merge has the link whose chunk it waits for
send that chunk in pieces as it arrives (see Reorder buffer and Merge in
the specification). The flow is that of 11d1a6f and the ECO scripts are
those of 4163df1, both unchanged.

Cause and fix
-------------

Up to release 1.4 a full reorder buffer was an overflow at once, and the
merge could read a chunk only after its descriptor, which the writer sent
after the chunk's last word. With link 1 ahead by just under two lines,
link 1 held its lines 0 and 1 when link 0's VSS arrived, took in its line
2 while link 0's line 0 arrived, and went on with its line 3 while link
0's chunk was read out after its end. Only then could a read of link 1's
line 0 free a word. At 4096-byte lines link 1 would have needed about
1,760 words at the bound, and three whole lines are already 1,536, one
more than a buffer holds with one word free. Release 1.4 therefore lost
every picture with link 1 ahead by more than 1,543 to 1,990 input words
(by chunk count and duty), inside the bound of about 2,054.

Commit 9f0a7f6 mends both halves of that:

- The merge raises ``piece_request`` for the link whose chunk it waits for
  while that link's table is empty. The writer then sends the chunk being
  written as pieces of 34 words or more, each ending two words before the
  write pointer. A piece is staged and read as a chunk, but it leaves the
  order where it is. Link 0's line is read while it arrives, and link 1's
  first read follows link 0's last word closely.
- The writer takes no entry while 1,528 words or more are in use, so the
  link's words wait in its deskew FIFO. It cuts the frame as on an
  overflow only when the FIFO reaches 112 entries while it holds, before
  the FIFO loses an entry.

Function
--------

The new bench runs were judged on the RTL before any layout. Each fails
on the RTL of release 1.4 (commit 876b41e) and passes on 9f0a7f6. The
``bound_*`` runs put link 0's VSS 8 words before link 1's third HSS, three
pictures back to back at one word a cycle and the PCS at the UHBR20 duty.
The ``_909`` runs use the ready pattern of the 909 ps clock and run at
that clock in ``make bench-909``.

===========================  ======  ======================================  =======
Run                          Table   Release 1.4 RTL                         9f0a7f6
===========================  ======  ======================================  =======
``bound_4096`` (and _909)    48, 16  no picture sent, ``ABORT_CAUSE`` 0x002  pass
``bound_3840`` (and _909)    48, 16  no picture sent, 0x002                  pass
``bound_3584`` (and _909)    48, 16  no picture sent, 0x002                  pass
``bound_2048x2`` (and _909)  48, 16  no picture sent, 0x002                  pass
``bound_512x8`` (and _909)   48      no picture sent, 0x002                  pass
``lead_4096_1795`` (_909)    48, 16  no picture sent, 0x002                  pass
``lead_3840_1683``           48, 16  one picture of three sent, 0x002        pass
``lead_3840_1683_909``       48, 16  no picture sent, 0x002                  pass
``hold_0``                   48, 16  bench watchdog, picture not sent        pass
``table_loss_16``, ``_48``   16, 48  picture 2 not sent                      pass
===========================  ======  ======================================  =======

``bound_512x8`` with 16 entries is the specification's stated exception
(a 16-entry table holds under two lines of eight slices), and it fails
there with a descriptor table overflow (0x008) on both RTLs.
``table_loss_16`` and ``table_loss_48`` changed with the hold: link 1's
second picture now fills the held buffer and the FIFO below its cut level
(five 2534-byte chunks, where five of 2538 bytes are cut), and
``PEAK_ROB_1`` reads 1,528 to 1,531. ``hold_0`` came from the sign-off's
mutant check on the first bench of this RTL, in which the mutant
``u_rob0.hold`` stuck at 0 survived, since no run needed link 0's writer
to hold. In the final bench every mutant is caught.

``make lead-margin`` (at 4f16f2d, 48 entries) holds every lead up to the
bound at every line length, with either link ahead and at both duties,
and ``make lead-margin-bad`` fails as it must. On release 1.4's RTL the
same target held link 1 to these leads, in input words:

==========  ==============  ==============  =====
Chunks      943 ps, 0.572   909 ps, 0.551   Bound
==========  ==============  ==============  =====
1 x 4096    1,565           1,543           2,054
1 x 3840    1,682           1,665           1,926
1 x 3584    1,762           1,747           1,798
2 x 2048    1,812           1,824           2,057
1024 x 4    1,930           1,942           2,063
512 x 8     1,990           1,986           2,075
==========  ==============  ==============  =====

On 9f0a7f6 the largest lead held is the bound less one word in every row,
with ``PEAK_ROB_1`` 1,529 where the writer held its FIFO (1,462 and 1,375
at 3840 and 3584 bytes, where it did not). The measurement stops at the
bound. ``make desc-margin`` gives the same figures as on release 1.4: link
1's 16-entry table peaks at 15 entries at 0.572 and 16 at 0.551 with the
links in step, and a lead of 6 and 1 words overflows it.

The function checks of the sign-off command on the working tree of
4f16f2d (``signoff run signoff/csm.toml --only
lock,design,bench,coverage,mutants``) passed: bench 16 of 16 items, lines
99.8% and branches 99.5%, mutants 30 of 30 and 20 of 20. The Murphi models
were not changed and do not cover the hold or the pieces (``make model``
was not run).

How it was built
----------------

``route_943_w`` was built in a clean clone at 9f0a7f6, with an empty build
folder, by ``make signoff-base SIGNOFF_ARGS=--record``. The flow reached
the GDS in 1 h 35 min. The post-route repair met a pin without an access
point (DRT-1231, ``u_merge/g_table[0].entry_reg[879]/SE``) in its first
attempt and routed clean in its second, with that pin's net unrouted. Its
first sign-off failed on one bench item, because the clone's cases were
those of 9f0a7f6, before ``table_loss_48`` was changed for the hold, and
the run was stopped. The clone was moved to 4f16f2d, which changes only the
bench, the margin targets and the Makefile's bench targets. The stage
fingerprints were unchanged, so ``make gds`` ran nothing, and ``make
signoff-base SIGNOFF_ARGS=--record`` ran the own checks, the views and the
sign-off again (``route_943_w_signoff``). It failed on one clock pin alone::

    FAIL  clocks       14 of 16 items passed, 418 s
            fail slew/func/TT: 77.9 ps (at most 60), u_rob0/g_queue[0].place_reg[14]/CLK; 1 of 10459 pins over
    SIGNOFF FAIL csm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register is the first flop of scan chain 5, so it is a port register.
The tree stage had given it a sibling buffer of its own, ``port_clock_9``,
and the post-route repair found it 39.0 ps late at SS and took it back to
the buffer's input net. That net is the output of the write-queue place's
clock gate, an ICGx1 that also drives the root buffer of the place's tree
and a second sibling buffer, 7.8 fF in all. The gate's edge there was 64.5
ps at TT before the wire, and the repair judged slow edges before it moved
the register, so it did not see this one. In the sign-off's TT session
the timer gives the pin 68.1 ps with the ICGx1, 37.1 ps with an ICGx2 and
27.7 ps with an ICGx3. Commit 2de9aff sizes such a gate to ICGx2 when it
takes a bypassed register, as the repair already does for the gate of a
late register.

The clone was moved to 2de9aff and ``make gds route-picture eco-paths``
rebuilt the base from the post-route repair as ``route_943_w2``, 29 min 8 s
to the GDS. The repair met the same DRT-1231 pin in its first attempt and
routed clean in its second. It read::

    REPAIR port register u_rob0/g_queue[0].place_reg[14]/CLK is 39.0 ps late at SS, buffer port_clock_9 removed
    REPAIR gate u_rob0/g_queue[0].u_gate/u_icg takes the wire of u_rob0/g_queue[0].place_reg[14]/CLK

and added 25 hold cells, against 21 in ``route_943_w``.

The flow's figures of the base along the way (setup at SS, hold at FF):

======================================  =========  =========  =================================
Stage                                   Setup      Hold       Note
======================================  =========  =========  =================================
placement                               +43.8 ps   -14.0 ps   flow estimate, 37,908 instances
clock tree                              +21.8 ps   +4.8 ps    port skew 21.5 ps at SS
global route, repaired                  -13.1 ps   +5.0 ps    no overflow
detailed route                          -21.1 ps   -1.8 ps    0 violations, 23 iterations
``route_943_w`` repair                  -20.9 ps   +1.6 ps    buffer removed, 21 hold cells
``route_943_w`` ECO stage               +3.3 ps    +3.1 ps    3 rounds, 38 swaps; port 35.1 ps
``route_943_w2`` repair                 -20.8 ps   +3.1 ps    gate sized, 25 hold cells
``route_943_w2`` ECO stage              +3.3 ps    +3.1 ps    3 rounds, 36 swaps; port 28.6 ps
======================================  =========  =========  =================================

After the GDS of ``route_943_w2``, its own checks and views (``make
check-scan-shift check-scan-capture check-reset-x check-final views``) ran
beside its sign-off, which was the command that ``make signoff-base``
runs (``signoff run signoff/csm.toml -D build=build/csm --out
build/signoff/csm -j 8 --record``), and beside the ECO revision's build.

``eco909_w`` was made on ``route_943_w`` beside its sign-off and dropped
with it. ``eco909_w2`` was made in the same clone by ``make eco-revision
ECO_BASE=/var/cache/rel15-build/csm/8_final.odb THREADS=14`` on a copy of
``route_943_w2``'s final database, with the ECO scripts of 4163df1, in 22
min 17 s beside the base's sign-off. Its round reports read::

    round_1   swapped 115   func_setup_slow_ps  -30.7 -> 8.5
    round_2   nothing to move                    8.5 -> 8.5    nets_rerouted 0
    ok   touched_total            115        at most 1891 (4% of 47290)
    ok   slvt_share               0.0210     at most 0.32 of 43693 cells

Hold at FF stayed at +3.1 ps. The sizing round found no path to mend, so
it routed nothing, and no ECO script or patch of release 1.4 was needed
beyond the scripted rounds. Its own checks (``make eco-touch eco-touch-bad
eco-check-final eco-check-scan-shift eco-check-paths eco-check-paths-bad``,
then ``check-scan-capture`` and ``views`` on the ECO folder) passed, each
bad case failing as it must. It keeps no endpoint under the ECO step,
against 173 on the base.

Verdicts
--------

=============================  ===========================================
Run                            Verdict
=============================  ===========================================
``route_943_w_signoff``        SIGNOFF FAIL csm: 27 passed; failed:
                               clocks; not applicable: frozen, antenna,
                               rebuilt, levels, faults, record
``route_943_w2_signoff``       SIGNOFF PASS csm: 28 passed; not
                               applicable: frozen, antenna, rebuilt,
                               levels, faults, record
``route_943_w2_release``       SIGNOFF PASS csm: 29 passed; not
                               applicable: frozen, antenna, rebuilt,
                               levels, faults
``eco909_w2_signoff``          SIGNOFF PASS csm_eco: 29 passed; not
                               applicable: antenna, rebuilt, levels,
                               faults, record
``eco909_w2_release``          SIGNOFF PASS csm_eco: 30 passed; not
                               applicable: antenna, rebuilt, levels,
                               faults
=============================  ===========================================

The lock was compared in every run. ``route_943_w2_signoff`` and
``eco909_w2_signoff`` ran with ``--record`` and wrote the ``csm`` and
``csm_eco`` rows of ``runs/signoff.csv``, and each release run compared
every recorded figure with its revision's rows. The ECO sign-off runs the
bench at 909 ps, so there the ``_909`` cases ran at their own clock.

Own checks of ``route_943_w2``, each with its bad case failing as it must,
all passed: scan shift through 16 chains, scan capture of a held
register-port write, the four-state reset, final utilization and SLVT
share, the endpoint count under 34 ps, and the view check.

Figures
-------

==================================  ==========================  ==========================
Figure                              ``route_943_w2``            ``eco909_w2``
==================================  ==========================  ==========================
clock period                        943 ps                      909 ps
setup at SS, func                   +3.3 ps                     +8.5 ps
worst setup path at SS              ``u_rob0/queue_read_reg``   ``u_rob1/queue_read_reg``
                                    to ``u_bank_4`` write       to ``u_bank_4`` write
                                    data (estimate)             data (estimate)
hold at FF / TT / SS                +3.1 / +5.7 / +3.9 ps       +3.1 / +5.7 / +3.9 ps
worst hold path at FF               ``u_pack/g_entry[3].``      the same
                                    ``data_reg[2]``
port-register skew at SS            28.6 ps (47.15)             28.6 ps (45.45)
clock-pin slew at TT                41.8 ps                     41.8 ps
static drop, VDD / VSS              1.34% / 1.38%               1.38% / 1.42%
power on the workload at TT         117.6 mW, 103.6 mW in       120.0 mW, 105.5 mW in
                                    macros                      macros
instances                           47,290                      47,290
cells swapped                       none                        115
standard-cell area                  7,611.9 um2                 7,611.9 um2
SLVT share                          1.8%                        2.1%
final utilization                   64.2% (flow), 64.5%         64.5% (check-final)
                                    (check-final)
endpoints under 34 ps at 943 ps     173, 932 cells, 1.97%       none
fill-pointer, FEC loops, SS         +272.7, +55.1 ps            +189.2, +21.1 ps
bench PEAK_ROB_0 / PEAK_ROB_1,      529 / 256 (538 / 263        529 / 256
workload                            in release 1.4)
==================================  ==========================  ==========================

Drop and power are estimates, since the SRAM views are typical only, and
so is setup at SS on both revisions, whose worst path ends at an SRAM. The
loop figures are each revision's at its own period, on the flow's
extraction: the base's from ``make eco-paths``, the ECO revision's from
its last round's report.

Stage times
-----------

8 threads except where stated.

=========================================  ============  ======================
Stage                                      Time          Note
=========================================  ============  ======================
synthesis, floorplan, grid                 1 min 9 s
global placement, detailed placement       5 min 27 s
clock tree                                 9 min 24 s
global route and its repair                16 min 48 s
detailed route                             34 min 25 s   14 threads; 31 min 23 s
                                                         in the router, 24.4 GB
post-route repair                          21 min 4 s    14 threads
ECO stage, finish, GDS                     7 min 1 s
``eco909_w2`` rounds and GDS               22 min 17 s   14 threads
=========================================  ============  ======================

What stays open
---------------

- The lost chunks' words hold room until the next frame starts or is
  dropped (``make model`` fails on it at the models' sizes, and was not
  run on this RTL).
- The Murphi models keep the writer without the hold and the pieces.
- ``make lead-margin`` stops at the bound, so it gives no margin beyond
  it. No register shows the deskew FIFO's level, so how close a lead at
  the bound brings the FIFO to its cut level was not measured.
- The SRAM clock-pin edges at TT were not read on release 1.5.
