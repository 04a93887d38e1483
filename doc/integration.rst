Integration notes
=================

Bassanite-CSM is delivered as one hardened ASAP7 block, ``csm``, with a die
of 215.136 x 144.180 um and 16 SRAM macros inside it. We hand over its GDS,
LEF abstract, Liberty timing models, netlist, parasitics and constraints for
each revision. This note lists what the chip level must provide and what it
can rely on.

The figures below come from release 1.5, built in one clean clone from the
RTL of commit 9f0a7f6 and the ECO scripts of commit 4163df1. The clone was
built to the route at commit 9f0a7f6, with the flow of commit 11d1a6f, and
then rebuilt from the post-route repair at commit 2de9aff. That commit
changes only the repair, which now also sizes up the one-drive clock gate
that takes over the wire of a port register whose own buffer it removes.
The sign-offs ran in the same clone at commit 2de9aff, whose testbench is
that of commit 4f16f2d. The release was made by several make and sign-off
commands, not by one ``make release``.

The base revision is run ``route_943_w2``, built with its own checks and its
views by the prerequisites of ``make signoff-base``. Its sign-off,
``route_943_w2_signoff``, the command of ``make signoff-base`` with
``--record``, ends with SIGNOFF PASS for ``csm`` at 943 ps. The worst
register clock edge at TT is 41.8 ps. The ECO revision is run ``eco909_w2``,
built by ``make eco-revision`` on a copy of the ``route_943_w2`` database.
Its first round swaps the thresholds of 115 cells, and its second, which may
also size cells, finds no failing path and changes nothing. Its sign-off,
``eco909_w2_signoff``, the command of ``make signoff-eco`` with
``--record``, ends with SIGNOFF PASS for ``csm_eco`` at 909 ps. The base's
run with the release bars, ``route_943_w2_release``, ends with SIGNOFF PASS
for ``csm`` as well. The ECO revision's, ``eco909_w2_release``, ends with
SIGNOFF PASS for ``csm_eco``. Figures that rest on the SRAMs' typical-only
models are marked as estimates.

Release 1.5 changes the reorder buffers and the merge. A reorder writer holds
its deskew FIFO while 1528 or more of its buffer's words are in use, and the
merge asks for the chunk it waits for in pieces while that link's descriptor
table is empty (see Reorder buffer and Merge in the Bassanite-CSM
specification). Its ports, clocks and interface timing rules are those of
release 1.4. Both its revisions were built and signed off anew, so the
figures below replace those of release 1.4.

Revisions
---------

Both revisions ship, because the next stepping clocks the block from the DSI
side's 1.10 GHz clock.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Built from
   * - Base
     - 943 ps (1.06 GHz)
     - the flow from RTL to GDS (``flow/csm``)
   * - ECO
     - 909 ps (1.10 GHz)
     - timing-ECO rounds on the base's routed database (scripts in ``eco/``)

The ECO revision keeps the base's function, outline, pins, macro placement
and clock tree, so the pin table and the bump assumption below hold for both.
Its rounds may only resize cells, swap thresholds within the SLVT cap,
buffer and move cells, and touch at most 4% of the instances. Its timing
views differ from the base's and must be taken from its own view folder.

On ``eco909_w2`` the difference is small, because the clock tree is frozen
and its rounds only swapped thresholds. Its timing models, written at
909 ps, match every value of the base's to within 0.001 ps at every corner,
and its mean register arrivals are the base's, so the insertion-delay and
port timing tables below hold for both revisions. Its netlist leaves out the
same 291,126 fillers and 3,581 well taps. Its ``make views`` ran in 322 s at
eight threads, measured as for the base.

Read into OpenSTA alone as for the base, the ECO views give setup +8.5 ps
and hold +4.0 ps at SS. The worst setup path read alone runs from the head
pointer of the second reorder buffer's write queue
(``u_rob1/queue_read_reg``) to a write-data pin of
``u_rob1/u_bank_4/u_macro``, so that figure is an estimate. The worst path
that touches no SRAM has +9.0 ps and lies in the byte packer
(``u_pack/stage_rotate_reg[0]`` to ``u_pack/partial_reg[89]``). The hold
path is the base's.

``eco909_w2_signoff`` found the figures below, with the power taken on the
workload run at 909 ps (7.13 us of activity). Its clock arrivals are those
of the base sign-off. Its worst setup path is the SRAM write-data path that
the views alone give, with the same +8.5 ps, so that figure is an estimate.
Its worst path that touches no SRAM is the byte-packer path above, with
+8.9 ps, and its hold path is that of the base sign-off. The power and drop
are estimates, because the SRAM models are typical only.

.. list-table:: Sign-off figures of ``eco909_w2_signoff`` at 909 ps
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +8.5 ps
   * - Hold slack, SS
     - +3.9 ps
   * - Total power
     - 120.0 mW
   * - SRAM macros
     - 105.5 mW
   * - Static drop, VDD
     - 1.38% (9.65 mV)
   * - Static drop, VSS
     - 1.42% (9.94 mV)

``make signoff`` rebuilds the base from a clean checkout, runs the ECO
rounds, builds the views of both revisions and runs both sign-offs. It takes
hours. ``make views`` builds the views alone from a final database. Its
inputs are variables, so the ECO revision is built by the same target:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``VIEW_DB``
     - ``$(BUILD)/8_final.odb``
     - final database
   * - ``VIEW_GDS``
     - ``$(BUILD)/8_final.gds``
     - final GDS
   * - ``VIEW_OUT``
     - ``$(BUILD)/views``
     - view folder
   * - ``VIEW_PERIOD``
     - ``$(CORE_PERIOD)`` (943)
     - ``clk_core`` period in ps, 909 for the ECO revision

When ``VIEW_DB`` and ``VIEW_GDS`` name existing files outside the build
folder, the target never rebuilds a flow stage. The target ends with a check
that every view exists, is not empty and is of ``csm``, that no constraint
drives a clock port and that the clock-to-output delay grows from FF to SS
(``scripts/check_views.tcl``). ``make views-bad`` runs the check on a folder
without the FF model, which must fail. On ``route_943_w2`` the target ran in
353 s at eight threads, beside the base sign-off and the ECO revision's
rounds, measured from the time of ``csm.gds``, the first view it writes, to
that of ``logs/sdc_shift.log``, the last view log.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``csm.gds``
     - copy of the final GDS stream, standard cells merged in
   * - ``csm.lef``
     - abstract (``write_abstract_lef``): 322 signal pins, ``VDD`` and
       ``VSS`` as the M9 straps, and the exact obstruction of every layer up
       to M9
   * - ``csm.v``
     - netlist, without fillers and well taps
   * - ``csm_SS.lib``, ``csm_TT.lib``, ``csm_FF.lib``
     - timing models (``write_timing_model``) of cell ``csm`` in the
       functional mode, one session per corner with only that corner's cells
       loaded: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - ``csm_SS.spef``, ``csm_TT.spef``, ``csm_FF.spef``
     - parasitics of one extraction (see below)
   * - ``csm_func.sdc``, ``csm_shift.sdc``
     - constraints of the functional and scan-shift modes
   * - ``pins.rst``
     - the pin table of this note, from the revision's own database

The netlist leaves out 291,126 fillers and 3,581 well taps (on
``route_943_w2``). Tie cells stay, because they drive logic inputs. It has no
supply pins.

ASAP7 has one extraction rule set, ``rcx_patterns.rules`` of the platform, so
the three SPEF files are the same extraction under three names. The via
resistances are those of the platform.

The constraint files are written by ``write_sdc`` from a session that reads
the project's constraints on the final database with the clock tree marked
built. They run without the sign-off's procedures. Times are in ps and
capacitances in fF, the units of the kit's Liberty. The port delays appear as
numbers against ``-reference_pin``, the clock pin of the register nearest the
mean clock arrival at the slow corner. The exceptions keep their values, but
their written reasons stand only in ``constraints/func.sdc`` and
``constraints/shift.sdc``.

The project's constraints drive every input with a ``BUFx4_ASAP7_75t_L``.
The views drive the clock ports with no cell, because ``write_timing_model``
would add that driver's delay to every arc from the clock, and the chip's own
clock driver takes its place. On ``route_943_w2`` at TT this takes 19.0 ps
off the mean ``clk_core`` arrival at the registers and 21.0 ps off the
clock-to-output delay of ``pcs_valid``. The netlist, the SS parasitics and
``csm_func.sdc`` read into OpenSTA alone, with the SS cell and SRAM Liberty
that the view sessions load, give the slacks of the project's constraints on
the database with undriven clock ports. On ``route_943_w2`` they are setup
+3.3 ps and hold +4.0 ps at SS. The worst setup path runs from the head
pointer of a reorder buffer's write queue to an SRAM write-data pin
(``u_rob0/queue_read_reg`` to ``wd_in[58]`` of
``u_rob0/u_bank_4/u_macro``), so that figure is an estimate. The worst path
that touches no SRAM lies in the same buffer (``u_rob0/words_used_reg[6]``
to ``u_rob0/chunk_start_reg[9]``) and has +10.7 ps. The worst path inside
the merge controller (``u_merge/g_table[1].read_next_reg[2]`` to
``u_merge/g_table[1].head_q_reg[10]``) has +11.6 ps. The worst hold path
runs from the framer's spare input register to the scan input of a
descriptor-table register (``u_frame/in_spare_data_reg[120]`` to
``u_merge/g_table[0].entry_reg[2100]``).

The sign-off ``route_943_w2_signoff``, with the driven clock ports, found
setup +3.3 ps at SS on the same SRAM write-data path and hold +3.9 ps at SS
on the same hold path. It gives the reorder-buffer path above the same
+10.7 ps, but the merge-controller path less margin than the views alone,
+6.4 ps against +11.6 ps, so that path is the sign-off's worst that touches
no SRAM.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``clk_core``
     - 1.06 GHz (943 ps), 1.10 GHz (909 ps) in the ECO revision
     - PLL output in the first stepping, the DSI side's clock in the next
     - The DSI receivers and the PCS must be clocked by the same clock, so
       the data ports are synchronous.
   * - ``clk_reg``
     - 50 MHz
     - any
     - Asynchronous to ``clk_core``. It serves only the register port.

In scan shift both clocks run at 100 MHz. The ``clk_core`` tree starts at its
pin at the middle of the north edge, and the ``clk_reg`` tree at its pin in
the register-port group.

The insertion delay below is taken from the clock pin with no driver, on the
rising edge. The earliest and latest figures are the timing models'
clock-tree arcs, without OCV derates. The mean is that of every register's
clock pin, SRAMs left out, midway between early and late arrival with the 5%
derates, and is the arrival that the port budgets count from. At SS and TT
the latest ``clk_core`` pin is a register of the write queue in the first
reorder buffer (``u_rob0/g_queue[0].place_reg[55]``). At FF it is the clock
pin of an SRAM in the second reorder buffer (``u_rob1/u_bank_1/u_macro``),
so the latest ``clk_core`` figure at FF is an estimate. No other figure of
the table rests on an SRAM model.

.. list-table:: Insertion delay in ps, ``route_943_w2``
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean of registers
     - Latest
   * - ``clk_core``
     - SS
     - 252.4
     - 317.8
     - 401.4
   * - ``clk_core``
     - TT
     - 190.7
     - 238.3
     - 300.0
   * - ``clk_core``
     - FF
     - 155.3
     - 192.8
     - 250.6
   * - ``clk_reg``
     - SS
     - 110.2
     - 122.2
     - 129.8
   * - ``clk_reg``
     - TT
     - 82.6
     - 90.9
     - 96.7
   * - ``clk_reg``
     - FF
     - 67.1
     - 73.3
     - 78.2

The sign-off ``route_943_w2_signoff`` reports a ``clk_core`` mean of 348.2,
257.2 and 205.2 ps at SS, TT and FF, because it counts the port's
``BUFx4_ASAP7_75t_L`` driver.

Port timing
-----------

Port budgets: the DSI inputs and ``pcs_ready`` may arrive up to 400 ps
after the clock, and ``pcs_data``, ``pcs_valid`` and ``stat_*`` leave at
most 450 ps before the next edge, at both clock rates. Register-port signals
have 8 ns in and out of the 20 ns ``clk_reg`` period. The budgets count from
the mean clock arrival at the registers inside the block, so the chip must
clock the DSI receivers and the PCS near that arrival, not at the block's
clock pin. Each input is driven by the equivalent of a
``BUFx4_ASAP7_75t_L`` and each output sees 4 fF.

Seen from the clock pin, the timing models give the figures below. Setup and
hold are the largest of any bit, and output delays are read at 4 fF. A
negative setup means that the data may arrive after the edge at the pin,
because the capturing registers are clocked one insertion delay later. The
hold figures show the same shift, and they are the reason the sending
registers must be clocked near the block's mean arrival.

.. list-table:: Port timing from the clock pin in ps, ``route_943_w2``
   :header-rows: 1

   * - Ports
     - Arc
     - SS
     - TT
     - FF
   * - ``dsi0_*``, ``dsi1_*``
     - setup / hold to ``clk_core``
     - -109.9 / 208.8
     - -103.3 / 168.9
     - -100.2 / 145.8
   * - ``pcs_ready``
     - setup / hold to ``clk_core``
     - 82.3 / 174.4
     - 33.9 / 139.6
     - 9.5 / 123.2
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - setup / hold to ``clk_reg``
     - 114.5 / 43.9
     - 75.9 / 35.2
     - 54.8 / 33.9
   * - ``pcs_data``, ``pcs_valid``
     - ``clk_core`` to output
     - 420.9 to 485.6
     - 310.1 to 351.0
     - 245.7 to 275.0
   * - ``stat_*``
     - ``clk_core`` to output
     - 426.5 to 711.0
     - 315.5 to 522.0
     - 250.9 to 414.9
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg`` to output
     - 243.6 to 304.7
     - 176.1 to 214.0
     - 137.0 to 162.5

No port path starts or ends at an SRAM, so the table rests on no SRAM
model. The models hold the functional mode only. ``test_mode`` and
``scan_en`` are held low there and have no arcs, and the reset pins carry
only the one-period bound of the constraints. Shift timing is checked on the
netlist with its parasitics and ``csm_shift.sdc``.

We read the DSI row a second way, because it moved from -11.5 / 127.3 ps at
SS in release 1.4 while the receivers stayed the same. The final database of
``route_943_w2`` was timed in OpenSTA with its own parasitics, the project's
functional constraints with undriven clock ports, and zero input delay on
``dsi*_data`` and ``dsi*_valid`` against ``clk_core`` at its pin. Setup is
then the period less the worst slack and the 30 ps uncertainty, and hold is
the negated worst slack less the 8 ps uncertainty. Without derates this
gives the table's row at all three corners. At SS the setup figure comes
from ``dsi1_data[10]`` into ``u_rx1/pin_data_reg[10]`` and the hold figure
from ``dsi1_data[18]`` into ``u_rx1/pin_data_reg[18]``. With the sign-off's
5% derates the same reading gives -87.2 / 229.6 ps at SS, -86.5 / 184.5 ps
at TT and -87.0 / 158.8 ps at FF. The timing models hold no derate, so the
chip must allow for this difference itself.

The row follows the layout, not the receivers. Every DSI input reaches its
pin register through a hold cell (``HB4xp67_ASAP7_75t_R``), which takes
122.7 ps of the 160.1 ps data path of ``dsi1_data[10]`` at SS, and that
register's clock arrives 290.0 ps after the edge at the pin. The receivers
were also the same in releases 1.3 and 1.4, and the SS hold figure still
moved by 69 ps between them. Release 1.4's database was not read again, so
which of its hold cells and clock arrivals account for the move is not
known.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
inside the block through two-flop synchronizers, so they may come from any
domain. Each can be applied alone (see the interface specification). Hold
``test_mode`` low in functional use. With ``test_mode`` high the reset pins
drive the logic directly, so a test program must change them only while both
clocks are stopped. The shift-mode constraints time them as asynchronous
inputs, bounded to one shift period, with no hold or removal check.

Pins
----

The DSI pins lie on the west edge either side of the middle, ``dsi0`` above
on M6 and ``dsi1`` below on M4. The PCS pins face them on the east edge on
M4, and every other pin is on the north edge on M5. No pin is on the south
edge or above M6. Positions are measured along the edge from the die's
south-west corner. The table is generated by ``flow/csm/views_pins.tcl``
from the final database of ``route_943_w2`` (``make views`` writes it as
``pins.rst``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Position (um)
   * - West
     - ``dsi0_valid``
     - M6
     - 77.06
   * - West
     - ``dsi0_data[31:0]``
     - M6
     - 75.01 to 76.99
   * - West
     - ``dsi1_valid``
     - M4
     - 70.03
   * - West
     - ``dsi1_data[31:0]``
     - M4
     - 68.50 to 69.98
   * - East
     - ``pcs_ready``
     - M4
     - 70.90
   * - East
     - ``pcs_valid``
     - M4
     - 70.85
   * - East
     - ``pcs_data[127:0]``
     - M4
     - 64.70 to 70.80
   * - North
     - ``clk_reg``
     - M5
     - 24.34
   * - North
     - ``rst_reg_n``
     - M5
     - 24.38
   * - North
     - ``reg_req``
     - M5
     - 24.43
   * - North
     - ``reg_we``
     - M5
     - 24.48
   * - North
     - ``reg_addr[15:0]``
     - M5
     - 24.53 to 25.25
   * - North
     - ``reg_wdata[31:0]``
     - M5
     - 25.30 to 26.78
   * - North
     - ``reg_ack``
     - M5
     - 26.83
   * - North
     - ``reg_rdata[31:0]``
     - M5
     - 26.88 to 28.37
   * - North
     - ``clk_core``
     - M5
     - 107.47
   * - North
     - ``rst_core_n``
     - M5
     - 107.52
   * - North
     - ``test_mode``
     - M5
     - 148.85
   * - North
     - ``scan_en``
     - M5
     - 148.90
   * - North
     - ``scan_in[15:0]``
     - M5
     - 148.94 to 149.66
   * - North
     - ``scan_out[15:0]``
     - M5
     - 149.71 to 150.43
   * - North
     - ``stat_frame_active``
     - M5
     - 150.48
   * - North
     - ``stat_link_sync[1:0]``
     - M5
     - 150.53 to 150.58
   * - North
     - ``stat_abort``
     - M5
     - 150.62
   * - North
     - ``stat_error``
     - M5
     - 150.67

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps of the block's own M8 and M9 mesh, and M8 and M9 carry no signals.

The static IR-drop figure assumes supply bumps on a 50 um grid over the
block, VDD and VSS 25 um apart, each bump feeding the M9 straps under its
16 um pad. Measured from the die's south-west corner, the VDD bumps sit at
x = 8, 58, 108, 158 and 208 um and the VSS bumps at x = 33, 83, 133 and
183 um, both at y = 25, 75 and 125 um. The chip's bump plan must be at least
this dense over the block and must place the block on this phase, because the
block keeps the whole 2% static-drop budget per rail and leaves none for
the package. The phase matters because the two deskew FIFOs on the west
edge draw three times the current density of a reorder bank. In an earlier
study, measured on ``route_943_f`` and not repeated since, the
VSS drop over the FIFOs read 1.90% at 943 ps and about 1.97% at 909 ps with
the VDD columns at 25 um and the VSS columns at 50 um. With the first VDD
column anywhere from 3 to 10 um the worst rail stayed between 1.30% and
1.38%. These study figures are estimates.

On the testbench's sustained workload at 943 ps (7.25 us of activity on the
final netlist, TT, extracted parasitics), sign-off run
``route_943_w2_signoff`` gives the following. All of them are estimates,
because the SRAM models are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Total power
     - 117.6 mW
   * - SRAM macros
     - 103.6 mW
   * - Clock network
     - 6.0 mW
   * - Registers
     - 4.5 mW
   * - Other logic
     - 3.5 mW
   * - Static drop, VDD
     - 1.34% at 0.70 V (9.40 mV)
   * - Static drop, VSS
     - 1.38% (9.68 mV)

The SRAM figure is the macros' typical Liberty power on the workload
(53.6 mW) plus the specification's allowance per macro: 3 mW for each
``fakeram_256x64``, 2 mW for each ``fakeregfile_128x64`` and 5 mW for each
``fakeram_256x128`` (50 mW in all). The drop figures come from the ``ir``
check of ``route_943_w2_signoff`` itself, which feeds the grid from the bump
map above. The worst drop of each rail is at a deskew FIFO on the west edge
(``u_dsk1`` for VDD, ``u_dsk0`` for VSS). A sign-off run writes its power
and IR reports into the ``power`` and ``ir`` folders of its output
(``build/signoff/csm`` for ``make signoff``).

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds the ``clk_reg`` flops and chains 1 to 15 the ``clk_core`` flops.
``scan_en`` selects shift and is also the test enable of every clock gate.
The SRAMs are not in the chains.

What the views leave out
------------------------

- The GDS has no SRAM layout. The kit's SRAMs are abstracts only, so the
  chip must merge the real macros' layout at the same placements.
- SRAM timing and power are typical only, at every corner. The block's
  paths through the SRAMs carry a 10% derate in the constraints, but the
  timing models hold no derate.
- There is one extraction rule set, so no RC corner spread is in the
  parasitics.
- There are no noise, power or electromigration views, no antenna data in
  the abstract (ASAP7 has no antenna rules) and no power intent file.
- The timing models cover the functional mode only, without OCV derates and
  without a driver at the clock pins.
- The netlist has no fillers, well taps or supply pins.
