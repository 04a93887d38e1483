Clock tree and routing at 943 ps
================================

The repaired placement (35,218 instances, 58.4%) was taken through the clock
tree, repair on the tree, global and detailed routing, fill and the GDS, with
``clk_core`` at 943 ps and the 20 ps setup margin. The tree is one
``clk_core`` tree from the north pin and a small ``clk_reg`` tree, both of
``BUFx12_ASAP7_75t_L``, with clock wires estimated on M5. The 18 SRAM clock
pins (12 + 2 ``clk``, 2 x ``rclk``/``wclk``) leave the net for the build and
are then hung on the nearest ungated leaf of the ``clk_core`` register tree.

Clock tree
----------

The first tree was read wrongly in two ways. The SRAM pins of ``u_rob0`` banks
0 and 1 landed on a ``clk_reg`` leaf, because the leaf search did not check the
root, and the whole repair worked against that crossing::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -927.068 | ... | u_rob0/u_bank_1/u_macro/ce_in

The leaf search now traces each leaf to the ``clk_core`` port. Second, a
session that estimated parasitics before the clocks were propagated left the
clock nets without wires and read a mean latency of 232 ps at SS, against 330
ps with the M5 estimate. The clocks are now propagated before every estimate.

The functional constraints hold ``scan_en`` by case analysis, so repair had
passed over its net: one net reached 9,787 scan enables, with 38 ns of slew
against a 320 ps limit. The tree stage lifts the case analysis for one
``repair_design``, which built a 149-buffer tree.

Hold at the SRAM inputs
-----------------------

The SRAM inputs need 50 ps of hold. Hold repair put its buffers on the
driver's net, so the FEC parity loop, which shares ``u_fec/word_reg`` with the
buffer's write data, went through thirteen hold buffers::

   u_fec/word_reg[77]/QN -> hold11012 ... hold4702 -> u_fec/g_codeword[2].u_parity/remainder_reg[31]/D
   -26.62   slack (VIOLATED)

Every SRAM input whose net feeds other pins now gets a buffer of its own
first (1,048 inputs), so hold delay lands on the SRAM branch only.

The scan chains are stitched by place, not by clock branch, so about 4,600
scan inputs missed hold at FF and took 8,589 hold buffers, more than the
repair's default limit of new buffers (``RSZ-0060 Max buffer count
reached``). The limit is now 50%. Stitching the chains by leaf after the tree
would save most of these buffers.

Port register skew
------------------

Port registers are the flops reached from the DSI inputs and ``pcs_ready`` and
those that drive ``pcs_*``, ``stat_*`` and ``scan_out``. After the tree they
sat up to 62 ps from the mean at SS, mostly scan chain ends. A port register
more than 30 ps off (18 ps at FF) gets a ``BUFx2`` ahead of its clock pin when
early, or is hung on the net above its leaf buffer when late, once after the
tree and again after hold repair.

Results of the tree stage
-------------------------

=================================  ===========  ===========  ===========
Figure                             hold on      SRAM         after
                                   drivers      branches     global route
=================================  ===========  ===========  ===========
setup slack at SS (ps)             -26.6        -9.9         -12.6
setup TNS at SS (ps)               -233.8       -61.9        -12.6
hold slack at FF (ps)              +2.6         +5.0         -9.9
hold slack at SS (ps)              +9.1         +9.1
port register skew SS / FF (ps)    28.1 / 16.9  28.1 / 16.9
mean latency SS / FF (ps)          345 / 202    345 / 202
instances                          46,965       47,887
utilization                        62.2%        62.4%
LVT / RVT / SLVT                   76.1 / 23.0  76.9 / 22.3
                                   / 0.9        / 0.8
=================================  ===========  ===========  ===========

RVT comes from the hold buffers (``BUFx2_ASAP7_75t_R``). Repair added SLVT
only where setup needed it.

Global route
------------

Global routing on M2 to M7 (clocks M4 to M7) ended with no overflow and
22.4% of the resources used (M2 34.7%, M3 31.6%, M6 22.7%, M5 11.9%, M7 1.2%).
Its first pass had two overflowing cells at the mouth of the ``u_rob0`` pin
channels next to ``u_merge`` (y = 92 um), which the extra iterations cleared.
By guide length, the middle band between the reorder rows uses 29.2% of its
tracks against 13.4% for the block, so it is the busiest region, as planned,
but it is not full. On global-route parasitics the slack fell to -75.4 ps on
the FEC parity loop and repair brought it to +2.0 ps, with 753 more hold
buffers. The checks found no antenna violation (the technology LEF has no
antenna rules).

The global route and its repair took 315 s. Detailed routing started from the
written global-route database (``7_global_route.odb``) after the first
attempt stopped on a deprecated option (``DRT-0509 -bottom_routing_layer is
deprecated``); the layers now come from ``set_routing_layers`` alone.

Detailed route
--------------

On 8 threads the first pass took 29 minutes and 18.8 GB and left 19,120
violations::

   [INFO DRT-0199]   Number of violations = 19120.
   [INFO DRT-0267] cpu time = 03:47:56, elapsed time = 00:29:24, memory = 18203.60 (MB)

The second pass took 32 minutes and left 3,500. The run was stopped at
07:02 UTC in its third pass, when the session that had started it ended, and
it wrote no routed database. So the routed figures, the fill, the GDS and
the sign-off run are not in this record. The router's log is buffered and
ends inside the first pass's summary, so the 3,500 comes from the router's
progress output, not from a line kept here. At this rate a clean route takes
well over an hour on this block, most of it spent on the violations of the
first pass, and the next run should start it with that time in hand.

ECO paths
---------

``scripts/count_eco_paths.tcl`` counts the endpoints under 34 ps of setup
slack at 943 ps at SS and the distinct cells on their data paths (clock
network and macros left out). It refuses a database without a clock tree or
without routed wires, and was seen to fail on the placed database::

   Error: count_eco_paths.tcl, 14 .../5_place.odb has no clock tree: clk_core drives u_rx1/window_valid_reg directly
   count_eco_paths refused the database without a clock tree, as it must

On the tree stage's database, with placement parasitics in place of the
extracted ones, it gave 128 endpoints and 717 cells, 1.50% of 47,871
instances, against the ECO's 4%. The routed count is still to be taken.

What was not checked
--------------------

Detailed routing, extraction, fill, the GDS, the routed ECO count and the
sign-off run had not finished. Hold at FF read -9.9 ps on global-route
parasitics after the incremental reroute, against +5.0 ps in the repair
session, so hold on extracted wires may need another repair.
