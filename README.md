# Bassanite-CSM

Bassanite-CSM is the dual-link DSI to DisplayPort compressed-stream merger of a
phone-to-display bridge. It takes the two DSI links of a compressed picture
(left half on link 0, right half on link 1), checks their packets, stores
about three lines of chunks per link in SRAM, and sends the chunks in picture
order as a DisplayPort 128b/132b stream in 64-slot MTPs with Reed-Solomon
parity to the PCS. It is one flat ASAP7 partition, `csm`, with 16 SRAM
macros, to be signed off at 1.06 GHz and then, by timing ECO on the routed
database, at 1.10 GHz.

![Routed block](runs/route_943_w2.png)

Routed block at 943 ps (run `route_943_w2`, release 1.5, signal layers M2 to M7): link 0's
six reorder banks along the north edge, link 1's along the south edge,
deskew FIFOs west, FEC group buffers east, and the merge, packer and framer in
the band between the rows.

**Release 1.5: both revisions signed off on the RTL that holds the skew
bound for either link.** With the 48 descriptor entries as built, every
picture is merged with either link ahead up to the skew bound, at every
line length up to 4096 bytes and at both clock periods. A 16-entry table
holds shorter leads from four slices a line, as the specification's Skew
bound section gives them (`make shape-margin`, `runs/shape_margin.rst`).
The reorder writer holds its deskew FIFO while its buffer is nearly full,
and the merge has the link whose chunk it waits for send that chunk in
pieces as it arrives (RTL of commit 9f0a7f6, design review R3-1). The layout was built in a
clean clone beside the locked limits (`runs/release_1.5.rst`). Its first
base, `route_943_w`, failed sign-off on one register clock pin, which the
post-route repair had moved onto a one-drive clock gate's net. Commit
2de9aff sizes such a gate up, and the base was rebuilt from the repair as
`route_943_w2`. It ends in SIGNOFF PASS with the locked limits compared,
in a run with `--record` (`route_943_w2_signoff`) and in one with the
release bars (`route_943_w2_release`). The 909 ps revision, `eco909_w2`,
was made by the ECO scripts of commit 4163df1 on a copy of that base. Its
first round made 115 threshold swaps (setup at SS from -30.7 to +8.5 ps),
and its sizing round found nothing to mend. It ends in SIGNOFF PASS in a
run with `--record` (`eco909_w2_signoff`) and in one with the release bars
(`eco909_w2_release`). No ECO script or patch of release 1.4 is specific
to its layout, so none is left outside the build.

After release 1.5 the bench gained the run `+test=zero_bytes`, with the
RTL unchanged. Its compressed packets hold 0x00 payload bytes at each of
the first four payload positions with the header at each byte offset, and
between them come long packets whose header word ends in a 0x00 payload,
checksum or ECC byte. Both frames must be merged whole.

Release 1.4 (RTL of commit 2851ca8, ECO scripts 4163df1, records up to
876b41e, `runs/release_1.4.rst`) signed off both revisions of the RTL
before this mend (`route_943_v3`, `eco909_v3`). It held link 1 only to
1,543 to 1,990 input words at 4096-byte lines and lost every picture at
larger leads inside the bound. Release 1.3 (commits ce3b32a and 6b558b0, records at f6131c0,
`runs/release_1.3.rst`) signed off both revisions of the RTL before these
changes (`route_943_u2`, `eco909_u2`). Release 1.2 (commit a1325d4,
`runs/release_1.2.rst`) signed off both revisions of the RTL before the
abort-scope mends (`route_943_t`, `eco909_t`), as did
release 1.1 (design and scripts at commit 3dd930e, records at 4e85691;
`runs/release_1.1.rst`) and release 1.0 (commit 46ca4e0,
`runs/release_1.0.rst`). The closure runs are recorded in
`runs/closure_943.rst`, `runs/closure_943_j.rst`, `runs/closure_943_k.rst`,
`runs/recovery_1.1.rst` and `runs/route_943_s.rst`, the ECO revision in
`runs/eco_909.rst`, the first pass in `runs/first_pass_943.rst` and the
supply study in `runs/ir_943.rst`. The core is 212.976 x 142.020 um and
the die 215.136 x 144.180 um (`runs/rtl_freeze.rst`).

## Targets and results

Figures of release 1.5 come from the sign-off runs `route_943_w2_signoff`
and `eco909_w2_signoff`, from the flow's own reports of `route_943_w2`,
the round reports and own checks of `eco909_w2`, and from the bench runs
of the sign-off, `make bench-entries16`, `make bench-909`, `make
desc-margin` and `make lead-margin`, and from `make shape-margin`, which
ran after the release on its RTL. The last column gives release 1.4's base
(`route_943_v3`, RTL of commit 2851ca8). Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Base, 943 ps (`route_943_w2`) | ECO, 909 ps (`eco909_w2`) | Release 1.4 base (`route_943_v3`) |
| --- | --- | --- | --- | --- |
| Input throughput, both links | at least 67.5 Gbps | 67.85 Gbps | 67.85 Gbps | 67.85 Gbps |
| Output throughput | at least 135.0 Gbps | 135.74 Gbps | 135.74 Gbps | 135.74 Gbps |
| Either link ahead up to the skew bound, lines of 3584 to 4096 bytes, both duties | every picture merged | pass (`bound_*` runs, 48 and 16 entries, at 943 and 909 ps); held up to the bound by `make lead-margin` | same RTL | link 1 held to 1,543 to 1,990 words at 4096-byte lines, not to the bound of about 2,054 |
| Either link ahead up to the skew bound, 48 entries, six-line pictures of 3 to 8 slices of 16 to 64 bytes and of 6 x 680, 7 x 584 and 8 x 512 bytes, both duties | every picture merged | pass, all 216 settings, `PEAK_DESC` at most 31 (`make shape-margin`) | same RTL | not measured |
| A clean picture after a table loss | merged whole | pass (`table_loss_16`, `table_loss_48`) | same RTL | pass |
| An abort drops only its cause's frame | every other picture merged | pass (`abort_queued_0`, `abort_queued_1`) | same RTL | pass |
| Eight 16-byte slices a line in step at the UHBR20 duty, 16 entries | no abort | pass, PEAK_DESC_1 16 of 16 (`slices8_in_step`, `slices8_in_step_split`) | same RTL | pass, 16 of 16 |
| Bench runs, RTL and netlist | all pass | 16 of 16 items | 16 of 16 items | 16 of 16 items |
| Coverage, lines and branches | 90% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.4% |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | 100%, 100% |
| Final netlist equal to synthesis and RTL | proved | pass | pass | pass |
| `clk_core` setup at SS | slack at least 0 | +3.3 ps, into the write data of `u_rob0/u_bank_4` (estimate) | +8.5 ps, into the write data of `u_rob1/u_bank_4` (estimate) | +3.6 ps |
| Hold, both modes | slack at least 0 | +3.1 ps at FF, +5.7 at TT, +3.9 at SS, between registers | +3.1 ps at FF, +5.7 at TT, +3.9 at SS, the base's paths | +3.1 ps at FF, +6.5 at TT, +11.5 at SS |
| Port-register skew | within 5% of the period of the mean | 28.6 ps at SS against 47.15 | 28.6 ps at SS against 45.45 | 36.6 ps at SS against 47.15 |
| Clock-pin slew at TT | at most 60 ps | 41.8 ps | 41.8 ps | 40.8 ps |
| Routing, DRC, LVS, antenna | clean | 0 violations | 0 violations | 0 violations |
| Static IR drop, with the bump map and phase of the integration notes (Power) | 2% | 1.34% VDD, 1.38% VSS (estimate) | 1.38% VDD, 1.42% VSS (estimate) | 1.34% VDD, 1.38% VSS (estimate) |
| Power, workload at TT | reported | 117.6 mW, 103.6 mW in macros (estimate) | 120.0 mW, 105.5 mW in macros (estimate) | 117.6 mW, 103.6 mW in macros (estimate) |
| SLVT share | at most 32% (25% at the base) | 1.8% | 2.1% | 1.9% |
| Endpoints under 34 ps at 943 ps | cells on their paths within 4% | 173 endpoints, 932 cells, 1.97% | none | 117 endpoints, 743 cells, 1.60% |
| Macro area | 11,797 um2 or more | 11,798 um2 | 11,798 um2 | 11,798 um2 |
| Die area | at most 31,020 um2 | 31,018 um2 | 31,018 um2 | 31,018 um2 |
| Final utilization | reported | 64.2% (64.5% by `make check-final`) | 64.5% (`make eco-check-final`) | 63.8% (64.1%) |
| Instances | about 50,000 (estimate) | 47,290 routed | 47,290, of which 115 swapped | 46,572 |
| Standard-cell area | reported | 7,611.9 um2 | 7,611.9 um2 | 7,498.9 um2 |
| Detailed route, 14 threads | under 90 minutes | 31.4 min (`route_943_w`) | no route | 29.4 min |
| `DESC_ENTRIES` | 16 to 48 | 48 (16 checked by `make bench-entries16` and `make bench-909`) | 48 | 48 |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Scan chains | 16, no domain crossing | 16, shift and capture simulations pass | 16, shift and capture simulations pass | same |
| Reset, four-state | no control output unknown | pass | same RTL | pass |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built and checked by `make views` | built and checked by `make views` | built |

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the function
checks of the sign-off command (`--only lock,design,bench,coverage,mutants`),
the new bench cases on a 16-entry descriptor table (`make bench-entries16`),
the cases with the 909 ps ready pattern clocked at 909 ps (`make bench-909`),
the flow from synthesis through global placement with its checks, the early
sign-off on the placed database and the four-state reset check, in about
fifteen minutes.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | flow stages, each writing `build/csm/N_STAGE.odb` |
| `make ci-flow` | synthesis through global placement and the flow checks, with their bad-input cases |
| `make early` | early sign-off on the globally placed database |
| `make check-scan-shift` | gate-level shift through all 16 chains of the final netlist, and once with a broken chain |
| `make check-scan-capture` | gate-level capture of a held register-port write on the final netlist, and once with the read-data clock gate enabled on every access; `CAPTURE_BUILD` selects the revision |
| `make bench-entries16` | the overflow run and the rate and frame-control runs of the bench on a copy of the RTL with `DESC_ENTRIES = 16`, outside the sign-off command |
| `make bench-909` | the cases with the ready pattern of the 909 ps clock (`tests/cases/*_909_*`), clocked at 909 ps on the 48-entry RTL and on a copy with `DESC_ENTRIES = 16`, which leaves out the eight-slice case, outside the sign-off command |
| `make clock`, `global_route`, `route`, `repair`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, slew, load and hold repair and the sizing of late port registers' clock gates on the routed database (only touched nets rerouted), the threshold-swap ECO (with the clock paths of late port registers), fill and the GDS |
| `make eco-paths` | endpoints of the final database under 34 ps at 943 ps, the cells on their paths, and the slack of the packer fill-pointer and FEC remainder loops |
| `make check-final` | final utilization and SLVT share of the final database, and once with every LVT cell made SLVT, which must fail |
| `make views` | hand-off views of a final database (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode) with their check; `VIEW_DB`, `VIEW_GDS`, `VIEW_OUT` and `VIEW_PERIOD` select the revision |
| `make eco-revision` | the 909 ps revision: ECO rounds on a copy of the base's final database in `$(BUILD)/eco909`, each with its touch check; the last round also sizes cells and adds hold buffers where hold falls short (`ECO_LAST_MOVES`) |
| `make eco-touch-bad`, `eco-check-final`, `eco-check-scan-shift`, `eco-check-paths` | the own checks on the ECO database, each with its bad case |
| `make signoff` | the base to the GDS with its views, own checks and sign-off, then the ECO revision with its views, own checks and sign-off (hours, outside CI) |
| `make release` | both revisions built and signed off with `--record` (`make signoff SIGNOFF_ARGS=--record`), then the sign-off command's release bars on each in runs of their own (`make release-bars`, which builds nothing); run it in a clean checkout beside the locked limits, so that the lock is compared |
| `make cell-roles` | cells, area and hold buffers by role, endpoint and cause, the SRAM clock pins against their writers at FF, and the sign-off's power by role, on the final database; `make cell-roles-bad` feeds it the placed database, which it must refuse |
| `make route-iterations` | violations, minutes and memory of each detailed-routing iteration, with the densest tiles of its violation report; `make route-iterations-bad` feeds it the global route's log, which it must refuse |
| `make hold-margin` | each near-miss endpoint's hold slack at FF on the flow's estimate against the sign-off's extraction, on the final database; `make hold-margin-bad` runs it without an extraction, which it must refuse |
| `make model` | the Murphi models of the merge protocol (outside CI); it fails on the open finding on lost chunks' words (`doc/protocol_check.rst`) |
| `make model-lost-own` | the same models with the lost chunks' own words counted as the overflowing picture's own, which pass |
| `make desc-margin`, `make lead-margin`, `make shape-margin` | peak table use of a 16-entry table with eight 16-byte slices, the largest lead of either link held at lines of 3584 to 4096 bytes, and the same at three to eight slices of 16 to 64 bytes and at 6 x 680, 7 x 584 and 8 x 512 bytes, on 16 and 48 entries, on the bench (outside CI); each `-bad` target must fail |

The design has one level, `csm`, so there is no flat-timing script across a
hierarchy. A stage reruns when the contents of its inputs change. Every stage runs at
8 threads but detailed routing and the post-route repair, which run at 14,
since runs repeat exactly only at a fixed count. `make signoff` builds
the base, its ECO revision, their views, own checks and sign-offs from a
clean checkout. Release 1.1 took 1 h 41 min to the base's GDS and then
about three hours on this machine; release 1.2 took about 1 h 22 min to
the base's GDS and 1 h 27 min after it, and release 1.3 1 h 48 min to the
base's GDS and 2 h 12 min for `make release` after the rebuild of its
repair stage. Release 1.4 took 1 h 32 min to the base's first GDS, and its
base's sign-off ran for 15 minutes beside 20 minutes of own checks and
views. Release 1.5 took 1 h 35 min to the base's first GDS, 29 min for
the rebuild from the post-route repair, and 23 min for its sign-off beside
its own checks, views and the ECO revision's build. The tree stage does not repeat
exactly at a fixed thread count (`runs/release_1.2.rst`), so each rebuild
is a layout of its own and is signed off as such.
`SIGNOFF_ARGS=--record` passes words to both sign-off runs. A release run
compares its figures with the record, so it must be a run of its own after
the recording one; `make release` makes the recording runs and then both
release runs (`make release-bars`). `build/` may be a link to a cache
folder.

Flow settings of release 1.1, each the default since `route_943_p4` passed
sign-off for both revisions with them: `HOLD_CELLS=delay` (the kit's HB
cells for hold repair), hold margins `HOLD_MARGIN_TREE`,
`HOLD_MARGIN_GLOBAL` and `HOLD_MARGIN_LAST` of 5 ps each,
`TREE_SETUP_PASSES=2` (a setup pass after the tree stage's hold repair),
`CLOCK_BALANCE=median` (delay buffers taken off the ungated flops' tree
until it meets the gated branches at FF) and `CLOCK_NDR=trunk` (double
spacing on the ungated clock trunks only). Release 1.0's settings stay
selectable: `HOLD_CELLS=buffers HOLD_MARGIN_GLOBAL=15 HOLD_MARGIN_LAST=10
TREE_SETUP_PASSES=1 CLOCK_BALANCE=builder CLOCK_NDR=all`. `SRAM_CLOCK=tap`
(SRAM clock pins driven from taps chosen by their writers' arrival) stays a
trial setting, off by default. Since `route_943_s` the post-route repair
adds hold cells below `HOLD_MARGIN_ROUTED` (3 ps) and sizes the clock gate
of a port register later than `PORT_SKEW_TARGET` (38 ps) at SS, and the ECO
stage swaps such a register's clock path to a faster flavour. Since
`route_943_u2` it also gives the registers whose clock edge is slower than
`CLOCK_SLEW_TARGET` (50 ps) at SS on the routed wires a clock buffer of
their own, placed at their centroid. Since `route_943_v3` a late port
register on a sibling clock buffer of its own goes back to the buffer's
input net, and one still late on the new extraction moves up the tree
through a BUFx4 halfway along its wire. Since `route_943_w2` a one-drive
clock gate that feeds such a removed buffer is sized to ICGx2, because it
then takes the register's wire as well. When the
router ends the post-route repair on a pin without an access point
(DRT-1231), the make rule runs the stage again with that pin's net
unrouted as well, up to three times. The 909 ps
revision's rounds hold the base's HB hold cells, because the setup
repair's threshold swap would turn them into plain buffers. Since
`eco909_v3` the last round sizes cells as well, with hold buffers where
hold falls short (`ECO_LAST_MOVES=vt_swap,sizeup`), and routes the nets it
changed with the clock trunk's double-spaced rule set aside.
`ECO_LAST_MOVES=vt_swap` keeps the last round to threshold swaps, as in
releases 1.1 to 1.3.

Tools needed: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), python3, and rumur (Debian package) for `make model`. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the register-file model written from its LEF and Liberty |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `model/` | Python reference model and case generator; `model/murphi/` protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and the per-stage Tcl of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol check |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

- The ECO revision's sizing route sets the clock trunk's double-spaced rule
  aside, so the router holds the rerouted nets to the default spacing
  beside the trunk. On release 1.4's `eco909_v3` no rerouted wire segment
  came within the double spacing of a trunk segment (read from its DEF,
  vias not counted), and the sign-off's routing check holds such nets to
  the LEF's spacing only. `eco909_w2` rerouted no net.
- The tree stage does not repeat exactly at a fixed thread count: from the
  same placement, its first detailed placement after hold repair mirrored
  one cell more in `route_943_s` than in `route_943_t`, and the layouts
  differ from there. Release 1.5's base was made in one clean clone by
  `make signoff-base SIGNOFF_ARGS=--record` at 9f0a7f6, signed off at
  4f16f2d (same layout inputs), rebuilt from the post-route repair at
  2de9aff by `make gds route-picture eco-paths`, and signed off by the
  own checks and the sign-off command that `make signoff-base` runs. Its
  ECO revision was made there by `make eco-revision` and the ECO's own
  checks, with the sign-off commands that `make signoff-eco` and `make
  release-bars` run, not by one `make release` (`runs/release_1.5.rst`).
- The tree stage can leave a port register far from its clock buffers, as
  it left `u_rob0/word_reg[30]` (the last flop of scan chain 15) 150 um
  east of the funnel clock's tree, 90.4 ps late at SS. The post-route
  repair now mends it by moving the register up the tree on the routed
  wires, which costs a detailed route for each step, and the step it
  takes is judged on the last extraction only.
- Every build of release 1.3's RTL met a pin without an access point
  (DRT-1231) in its first post-route repair attempt, and so did both
  builds of release 1.5 (at `u_merge/g_table[0].entry_reg[879]/SE`), which
  routed clean at the second. The builds of release 1.4 passed at the
  first attempt.
- The ECO rounds' sizing route retries a pin without an access point
  (DRT-1231) inside its own session, but the router ends the session on
  that error, so the retry cannot act there. `eco909_w2` routed nothing.
  The post-route repair's make rule retries in a new session, which routed
  `route_943_t` clean at its second attempt.
- The sign-off's clock-pin slew item counts register clock pins only.
  The SRAM clock pins were not read on release 1.5. Two had edges over 60
  ps at TT on both revisions of release 1.4 (`u_rob0/u_bank_3` 82.4 ps,
  `u_rob1/u_bank_3` 61.6 ps),
  read on each sign-off's TT extraction with its own Liberty set
  (estimates on the typical-only SRAM views). The post-route repair's
  buffers do not reach them. Release 1.3 had three (`u_rob1/u_bank_2`
  86.5 ps, `u_rob0/u_bank_2` 82.8 ps, `u_rob0/u_bank_3` 60.3 ps).
- In release 1.3 the worst hold path at FF had +0.2 ps on both revisions, from
  `u_rob0/g_queue[1].place_reg[46]` into the write data of
  `u_rob0/u_bank_5` (an estimate). The repair's clock buffers took load
  off that register's tree net and so clocked it earlier.
- Read from the views alone in OpenSTA, the merge controller's worst path
  of `route_943_w2` has +11.6 ps of setup slack at SS, where the sign-off
  gives it +6.4 ps. The SRAM write path and a reorder-buffer path agree
  with the sign-off. The cause has not been found, so the views' setup
  figures should be read with about 5 ps of margin (`doc/integration.rst`).
- The DSI inputs' setup figure in the views moved by about 100 ps from
  release 1.4, with the receivers unchanged. A direct reading on the final
  database gives the same figure, but release 1.4's database was not read
  again, so the cause of the shift is not known (`doc/integration.rst`).
- The view check (`scripts/check_views.tcl`) reads a Liberty table's
  values only where they stand on one line. The models written here hold
  scalar and one-dimensional tables only, but a two-dimensional table would
  go unread.
- `make lead-margin` holds either link up to the skew bound at every line
  length, but it stops at the bound and gives no margin beyond it. It and
  `make shape-margin` run one phase of the ready pattern, and where a lead
  of 0 and the bound less one word both pass they run no lead between. No
  register shows the deskew FIFO's level, so how close a lead at the bound
  brings the FIFO to the writer's cut level was not measured. The Murphi
  models keep the writer without the hold and the pieces, which only the
  bench covers.
- The receiver's search takes any VSS header with a zero syndrome, whatever
  its data bytes, so payload scanned after a lost framing can give a false
  VSS (design review R3-7).
- A frame or head frame 128 tags behind the latest is dropped as a frame
  lag, so a stall of the PCS, or a silence of one link in the middle of a
  frame, of more than a hundred pictures drops the frames that waited
  through it.
- After a table loss, the lost chunks' words (and at most two more) hold
  room until the merge starts or drops the link's next frame, whose
  descriptor carries their release. Both Murphi models, where one frame
  fills a buffer, drop a clean picture on them, so `make model` fails
  (`doc/protocol_check.rst`, Findings). At full size a table fills only
  with chunks of about 100 words or less, and no bench run loses a clean
  picture on them, but no run or proof covers every case.
- The pipeline model's packer never stalls and it has no wrong line or
  lost frame mark, since with stalls it passes six million states and its
  liveness check does not finish in five minutes; the protocol model checks
  one slice a line. Neither model has the merge's cut at an empty table that
  still drops descriptors (`doc/protocol_check.rst`). The rates are checked
  by the bench alone. `make bench-entries16` uses its own memory and
  clock-gate models, not the sign-off command's.
- SRAM-input hold: `make cell-roles` on `route_943_t` counts 2,835 hold
  cells, 785 of them on SRAM inputs (718 in release 1.1, against the aim of
  317 in `runs/recovery_1.1.rst`). The flow's hold estimate reads up to
  21.8 ps optimistic against the sign-off's FF extraction (`make
  hold-margin`; 29.6 ps on `route_943_s`).
- The detailed route of `route_943_t` held 1 or 2 violations in the
  north-edge tiles from iteration 6 and cleared them at iteration 19
  (`make route-iterations`); those pins were not moved.
- The bench run `+test=zero_bytes` was added after release 1.5 and has
  run on the RTL only; the sign-off's netlist runs of release 1.5 predate
  it, and the figure "16 of 16 items" above is theirs.
- One mutant survives the sign-off command's RTL mutant check (a write
  treated as a read inside `csm_regs`). With the specified clocks no port
  shows it in functional mode (`runs/mutants_943_f.rst`). In the stitched
  netlist it is a capture fault, and `make check-scan-capture` shows it
  there with one pattern, which the RTL check does not read.
- The design has 47,290 instances after routing (`route_943_w2`), near the
  hand-off sheet's estimate of 50,000, at the largest accepted descriptor
  table. No logic was added to reach a size.
- The FEC's field, generator and symbol order are stated in the specification
  and have not been compared with the DisplayPort 2.x standard.
