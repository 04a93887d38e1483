# Bassanite-CSM

Bassanite-CSM is the dual-link DSI to DisplayPort compressed-stream merger of a
phone-to-display bridge. It takes the two DSI links of a compressed picture
(left half on link 0, right half on link 1), checks their packets, stores
about three lines of chunks per link in SRAM, and sends the chunks in picture
order as a DisplayPort 128b/132b stream in 64-slot MTPs with Reed-Solomon
parity to the PCS. It is one flat ASAP7 partition, `csm`, with 16 SRAM
macros, to be signed off at 1.06 GHz and then, by timing ECO on the routed
database, at 1.10 GHz.

![Routed block](runs/route_943_u2.png)

Routed block at 943 ps (run `route_943_u2`, release 1.3, signal layers M2 to M7): link 0's
six reorder banks along the north edge, link 1's along the south edge,
deskew FIFOs west, FEC group buffers east, and the merge, packer and framer in
the band between the rows.

**Release 1.3: both revisions of the mended RTL sign off from a clean
build.** Three function faults at the ports were mended in the RTL after
release 1.2. An abort drops only the frame its cause belongs to, and the
frames queued behind it or started while it waits are merged. A frame
start no longer idles the read port, so pictures of one 16-byte chunk are
carried at the full input. With a 16-entry descriptor table, eight 16-byte
slices a line in step at the UHBR20 duty no longer overflow. The release
was built in a clean clone beside the locked limits by `make gds
route-picture eco-paths` and `make release` (RTL of commit ce3b32a, flow
of 6b558b0; `runs/release_1.3.rst`): the base `route_943_u2` at 943 ps
and the ECO revision `eco909_u2` at 909 ps, one round of 118 threshold
swaps on a copy of the base (a second round found nothing to change). All
four sign-off runs, two with `--record` and two with `--release`, end in
SIGNOFF PASS with the locked limits compared, and `runs/signoff.csv` holds
the figures they recorded. The first build of the base, `route_943_u`,
failed its sign-off on the clock edge of two registers (75.2 ps at TT
against 60). The post-route repair now gives such registers a clock buffer
of their own, and the base was rebuilt from that stage. `signoff/pending`
is empty.

Release 1.2 (commit a1325d4, `runs/release_1.2.rst`) signed off both
revisions of the RTL before these mends (`route_943_t`, `eco909_t`), as did
release 1.1 (design and scripts at commit 3dd930e, records at 4e85691;
`runs/release_1.1.rst`) and release 1.0 (commit 46ca4e0,
`runs/release_1.0.rst`). The closure runs are recorded in
`runs/closure_943.rst`, `runs/closure_943_j.rst`, `runs/closure_943_k.rst`,
`runs/recovery_1.1.rst` and `runs/route_943_s.rst`, the ECO revision in
`runs/eco_909.rst`, the first pass in `runs/first_pass_943.rst` and the
supply study in `runs/ir_943.rst`. The core is 212.976 x 142.020 um and
the die 215.136 x 144.180 um (`runs/rtl_freeze.rst`).

## Targets and results

Figures of release 1.3 come from its sign-off runs (`route_943_u2_signoff`,
`eco909_u2_signoff` and the two release runs), from the flow's own reports
of `route_943_u2` and `eco909_u2`, and from the bench runs of the
sign-off and of `make bench-entries16` (PEAK_DESC figures);
the last column gives release 1.2's base (`route_943_t`, commit a1325d4,
the RTL before the mends). Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Specification | Base, 943 ps (`route_943_u2`) | ECO, 909 ps (`eco909_u2`) | Release 1.2 base (`route_943_t`) |
| --- | --- | --- | --- | --- |
| Input throughput, both links | at least 67.5 Gbps | 67.85 Gbps | 67.85 Gbps | 67.85 Gbps |
| Output throughput | at least 135.0 Gbps | 135.74 Gbps | 135.74 Gbps | 135.74 Gbps |
| An abort drops only its cause's frame (pictures queued behind it and started while it waits) | every other picture merged | pass (`abort_queued_0`, `abort_queued_1`) | same RTL | fails, pictures queued behind the abort lost |
| One-chunk pictures of 16 bytes at the full input, 1 and 4 slices | no abort | pass, PEAK_DESC 1 and 10 of 48, and of 16 (`start_rate_1`, `start_rate_4`) | same RTL | fails, the tables overflow |
| Eight 16-byte slices a line in step at the UHBR20 duty, 16 entries | no abort | pass, PEAK_DESC_1 16 of 16 (`slices8_in_step`, `slices8_in_step_split`) | same RTL | fails |
| Short chunks (17 to 40 bytes) at the rated input | no abort, every picture merged | pass, 48 and 16 entries | same RTL | pass, 48 and 16 entries |
| Bench runs, RTL and netlist | all pass | 16 of 16 items | 16 of 16 items | 16 of 16 items |
| Coverage, lines and branches | 90% | 99.8%, 99.4% | 99.8%, 99.4% | 100%, 99.6% |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | 96.7%, 100% |
| Final netlist equal to synthesis and RTL | proved | pass | pass | pass |
| `clk_core` setup at SS | slack at least 0 | +3.4 ps, from an SRAM read (estimate); +37.0 ps at the `stat_link_sync` output | +8.4 ps between registers, +9.7 ps at the `stat_link_sync` output | +3.4 ps |
| Hold, both modes | slack at least 0 | +0.2 ps at FF (into an SRAM write input, estimate), +9.3 at TT, +8.0 at SS | +0.2 ps at FF (estimate), +9.3 at TT, +8.0 at SS | +3.1 ps at FF, +9.4 at TT, +14.7 at SS |
| Port-register skew | within 5% of the period of the mean | 29.3 ps at SS against 47.15 | 29.3 ps at SS against 45.45 | 27.7 ps at SS against 47.15 |
| Clock-pin slew at TT | at most 60 ps | 36.3 ps | 36.3 ps | 33.6 ps |
| Routing, DRC, LVS, antenna | clean | 0 violations | 0 violations | 0 violations |
| Static IR drop per rail, with the bump map and phase of the integration notes (Power) | 2% | 1.34% VDD, 1.38% VSS (estimate) | 1.37% VDD, 1.41% VSS (estimate) | 1.37% (estimate) |
| Power, workload at TT | reported | 117.4 mW, 103.6 mW of it in macros (estimate) | 119.7 mW, 105.5 mW in macros (estimate) | 116.9 mW, 103.6 mW in macros (estimate) |
| SLVT share | at most 32% (25% at the base) | 1.9% | 2.2% | 1.7% |
| Endpoints under 34 ps at 943 ps | cells on their paths within 4% | 237 endpoints, 1,153 cells, 2.48% | none | 192 endpoints, 644 cells, 1.41% |
| Cells touched by the ECO | at most 4% | | 118 threshold swaps, 0.25% | |
| Fill-pointer and FEC remainder loops, setup at SS | reported | +261.4 ps, +26.6 ps | +243.3 ps, +13.2 ps | +282.8 ps, +51.9 ps |
| Macro area | 11,797 um2 or more | 11,798 um2 | 11,798 um2 | 11,798 um2 |
| Die area | at most 31,020 um2 | 31,018 um2 | 31,018 um2 | 31,018 um2 |
| Final utilization | reported | 63.7% (64.0% by `make check-final`) | 64.0% by `make eco-check-final` | 63.4% |
| Instances | about 50,000 (estimate) | 46,428 routed | 46,428 | 45,770 |
| Standard-cell area | reported | 7,469.0 um2 | 7,469.0 um2 | 7,383.6 um2 |
| Detailed route, 14 threads | under 90 minutes | 39.4 min | no new route | 28.4 min |
| `DESC_ENTRIES` | 16 to 48 | 48 (16 checked by `make bench-entries16`) | 48 | 48 |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Scan chains | 16, no domain crossing | 16, shift and capture simulations pass | 16, shift and capture simulations pass | same |
| Reset, four-state | no control output unknown | pass | same RTL | pass |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views` | built by `make views` | built |

The ECO revision's loop figures are those of `make eco-check-paths` at
943 ps less the 34 ps step (+277.3 and +47.2 ps on its database).

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the function
checks of the sign-off command (`--only lock,design,bench,coverage,mutants`),
the new bench cases on a 16-entry descriptor table (`make bench-entries16`),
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
| `make clock`, `global_route`, `route`, `repair`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, slew, load and hold repair and the sizing of late port registers' clock gates on the routed database (only touched nets rerouted), the threshold-swap ECO (with the clock paths of late port registers), fill and the GDS |
| `make eco-paths` | endpoints of the final database under 34 ps at 943 ps, the cells on their paths, and the slack of the packer fill-pointer and FEC remainder loops |
| `make check-final` | final utilization and SLVT share of the final database, and once with every LVT cell made SLVT, which must fail |
| `make views` | hand-off views of a final database (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode) with their check; `VIEW_DB`, `VIEW_GDS`, `VIEW_OUT` and `VIEW_PERIOD` select the revision |
| `make eco-revision` | the 909 ps revision: ECO rounds on a copy of the base's final database in `$(BUILD)/eco909`, each with its touch check; the last round may size cells and add hold buffers (`ECO_LAST_MOVES`) |
| `make eco-touch-bad`, `eco-check-final`, `eco-check-scan-shift`, `eco-check-paths` | the own checks on the ECO database, each with its bad case |
| `make signoff` | the base to the GDS with its views, own checks and sign-off, then the ECO revision with its views, own checks and sign-off (hours, outside CI) |
| `make release` | both revisions built and signed off with `--record` (`make signoff SIGNOFF_ARGS=--record`), then the sign-off command's release bars on each in runs of their own (`make release-bars`, which builds nothing); run it in a clean checkout beside the locked limits, so that the lock is compared |
| `make cell-roles` | cells, area and hold buffers by role, endpoint and cause, the SRAM clock pins against their writers at FF, and the sign-off's power by role, on the final database; `make cell-roles-bad` feeds it the placed database, which it must refuse |
| `make route-iterations` | violations, minutes and memory of each detailed-routing iteration, with the densest tiles of its violation report; `make route-iterations-bad` feeds it the global route's log, which it must refuse |
| `make hold-margin` | each near-miss endpoint's hold slack at FF on the flow's estimate against the sign-off's extraction, on the final database; `make hold-margin-bad` runs it without an extraction, which it must refuse |
| `make model` | the Murphi models of the merge protocol (outside CI); it fails on the open finding on lost chunks' words (`doc/protocol_check.rst`) |
| `make model-lost-own` | the same models with the lost chunks' own words counted as the overflowing picture's own, which pass |
| `make desc-margin`, `make lead-margin` | peak table use of a 16-entry table with eight 16-byte slices, and the largest lead of either link held at 4096-byte lines, on the bench (outside CI); each `-bad` target must fail |

The design has one level, `csm`, so there is no flat-timing script across a
hierarchy. A stage reruns when the contents of its inputs change. Every stage runs at
8 threads but detailed routing and the post-route repair, which run at 14,
since runs repeat exactly only at a fixed count. `make signoff` builds
the base, its ECO revision, their views, own checks and sign-offs from a
clean checkout. Release 1.1 took 1 h 41 min to the base's GDS and then
about three hours on this machine; release 1.2 took about 1 h 22 min to
the base's GDS and 1 h 27 min after it, and release 1.3 1 h 48 min to the
base's GDS and 2 h 12 min for `make release` after the rebuild of its
repair stage. The tree stage does not repeat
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
their own, placed at their centroid. When the
router ends the post-route repair on a pin without an access point
(DRT-1231), the make rule runs the stage again with that pin's net
unrouted as well, up to three times. The 909 ps
revision's rounds hold the base's HB hold cells, because the setup
repair's threshold swap would turn them into plain buffers. The sizing
last round with hold buffers (`ECO_LAST_MOVES=vt_swap,sizeup`) is no longer
the default and not part of any build or CI; it last ran at commit b510edc
(`eco909_s2`, whose route was stopped).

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

- The tree stage does not repeat exactly at a fixed thread count: from the
  same placement, its first detailed placement after hold repair mirrored
  one cell more in `route_943_s` than in `route_943_t`, and the layouts
  differ from there. Release 1.3 was made in one clean clone by `make gds
  route-picture eco-paths` (commit ce3b32a) and `make release` (b79141c),
  whose base sign-off failed, and by the same two commands at 6b558b0,
  which rebuilt from the post-route repair (`runs/release_1.3.rst`).
- The post-route repair meets the same pin without an access point
  (DRT-1231, `u_merge/g_table[0].entry_reg[1970]/SE`) in every build of
  this RTL so far, so each costs a second repair attempt of about 22 minutes.
- The ECO rounds' sizing route (`ECO_LAST_MOVES` with `sizeup`, not the
  default) retries a pin without an access point (DRT-1231) inside its
  own session, but the router ends the session on that error, so the retry
  cannot act there. The post-route repair's make rule retries in a new
  session, which routed `route_943_t` clean at its second attempt.
- The sign-off's clock-pin slew item counts register clock pins only.
  Three SRAM clock pins have edges over 60 ps at TT on both revisions of
  release 1.3 (`u_rob1/u_bank_2` 86.5 ps, `u_rob0/u_bank_2` 82.8 ps,
  `u_rob0/u_bank_3` 60.3 ps; estimates on the typical-only SRAM views),
  which the post-route repair's buffers do not reach.
- The worst hold path at FF has +0.2 ps on both revisions, from
  `u_rob0/g_queue[1].place_reg[46]` into the write data of
  `u_rob0/u_bank_5` (an estimate). The repair's clock buffers took load
  off that register's tree net and so clocked it earlier.
- Read from the views alone in OpenSTA, some register paths of
  `route_943_u2` have up to about 5 ps more setup slack than the sign-off
  gives them (a merge path +9.4 ps against +4.0). The SRAM write path
  agrees. The cause has not been found, so the views' setup figures should
  be read with that margin (`doc/integration.rst`).
- The view check (`scripts/check_views.tcl`) reads a Liberty table's
  values only where they stand on one line. The models written here hold
  scalar and one-dimensional tables only, but a two-dimensional table would
  go unread.
- When link 1 leads with 4096-byte lines, its buffer overflows inside the
  skew bound of two lines, at a lead of more than 1,543 to 1,990 input
  words by chunk count and clock (`make lead-margin`, design review R3-1).
  Its words come free as they are read, but at the full bound link 1 would
  hold three whole lines, 1536 words, before any could be read, one more
  than the buffer holds with one word always free. No release order mends
  that with six 256x64 macros a link, so the interface gives the smaller
  limits. With link 0 leading every lead up to the bound is held.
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
- One mutant survives the sign-off command's RTL mutant check (a write
  treated as a read inside `csm_regs`). With the specified clocks no port
  shows it in functional mode (`runs/mutants_943_f.rst`). In the stitched
  netlist it is a capture fault, and `make check-scan-capture` shows it
  there with one pattern, which the RTL check does not read.
- The design has 46,428 instances after routing (`route_943_u2`), near the
  hand-off sheet's estimate of 50,000, at the largest accepted descriptor
  table. No logic was added to reach a size.
- The FEC's field, generator and symbol order are stated in the specification
  and have not been compared with the DisplayPort 2.x standard.
