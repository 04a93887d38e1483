Flow decisions and the runs behind them
=======================================

The flow scripts give each step with its reason. The runs that showed the
reason are kept here, stage by stage, with the figure that decided it. The
full records are the closure files named in ``runs/runs.csv``.

Tree stage (``flow/csm/clock.tcl``)
-----------------------------------

==========================================  ============================================================  =================
Step                                        What the run showed                                           Run
==========================================  ============================================================  =================
SRAM clock pin on a sibling of its leaf     hung on the leaf net itself, up to 56 um of wire and the      ``clock_943_e``
                                            macro's pin slowed the leaf's flops to 104 ps of clock slew
                                            at SS
Long leaves cut at 40 um half-perimeter     one leaf of the ``u_rob0`` funnel gate spread 11 flops over   ``route_943_f``
                                            95 um, 68.6 ps of clock slew at TT against 60
Dummy loads left out of the leaf cut        a dummy load kept the ``u_rob0`` funnel leaf (nine flops in   ``route_943_j``
                                            two groups 60 um apart) out of the cut and the move; its
                                            five east flops read 63.7 ps at TT
Leaf buffers moved to their sinks           the ``u_rob0`` funnel leaf buffer stood 36 um from the        ``route_943_i``
                                            centroid of its ten flops and 81 um from the farthest, 64.0
                                            ps at TT; four east leaves stood 41 to 49 um from theirs
Scan chains ordered leaf by leaf            chains stitched by location alone took 8,589 hold buffers     ``clock_943_b``
Port registers judged pass by pass          37 late DSI input registers hung one level up in one step     ``route_943_i``
                                            overshot to 37 ps early; 37.2 ps at the tree stage became
                                            51.6 ps on routed wires
At most 16 registers on one late sibling    one net of 39 hung registers saw 148 ps of clock slew at SS   ``clock_943_e``
Siblings climb one level, once              siblings allowed to climb to the trunk made 72 port           ``clock_943_j``
                                            registers late at every pass
SRAM inputs on branches of their own        hold delay on a shared net cost the FEC parity loop 26 ps     ``route_943_f``
==========================================  ============================================================  =================

Global stage (``flow/csm/global_route.tcl``)
--------------------------------------------

==========================================  ============================================================  =================
Step                                        What the run showed                                           Run
==========================================  ============================================================  =================
Layer adjustments 0.5, 0.4, 0.25            80% of detailed-route violations on M2 and M3 at the cells'   ``route_943_a``
                                            pins, with guides at 35% and 33% there and 14% and 2% on M5
                                            and M7
Slew repair with the test case lifted       29 pins over Liberty's 320 ps at SS after routing, up to 561  ``route_943_d``
and 20% margin                              ps on a placement buffer and 502 ps on SRAM branches
Fanout 24 and wires 60 um                   76 pins still over: 60 on one buffer driving 82 loads over    ``route_943_f``
                                            46 um, the rest on 88 to 191 um nets to SRAM branches and
                                            reset loads
Hold margin 15 ps on the guides             14 SRAM address pins repaired to +5 ps on the guides missed   ``route_943_d``
                                            by 8.4 ps after routing
Setup repaired again after hold             +1.9 ps fell to -40.1 ps after the hold buffers and their     ``route_943_c``
                                            incremental route
Slew before the second setup repair         slew repaired after the last hold repair, with no setup       ``route_943_i``
                                            repair behind it, ended at -104.5 ps
Last hold repair on the final guides        hold repaired with 15 ps to spare read -23.2 ps after the     ``route_943_e``
                                            second setup repair
Port skew read at this stage                45.2 ps here at SS against 37.2 ps at the tree stage and      ``route_943_i``
                                            51.6 ps in sign-off
==========================================  ============================================================  =================

Later stages
------------

==========================================  ============================================================  =================
Step                                        What the run showed                                           Run
==========================================  ============================================================  =================
No fanout limit in post-route repair        held to 24 there too, it added 866 buffers on 399 nets and    ``route_943_f``
                                            the detailed route had not ended after an hour
ECO by threshold swaps only                 an ECO that inserted buffers left 465 broken nets after its   ``route_943_c``
                                            detailed route
Bump columns shifted 17 um west             with columns at 25 and 50 um the deskew FIFOs peaked at       ``route_943_f``
                                            1.90% of drop (1.97% at 909 ps); shifted, 1.34% and 1.38%
Detailed route at 14 threads                3 h 21 min at eight threads                                   ``route_943_i``
==========================================  ============================================================  =================
