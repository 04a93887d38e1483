# Bassanite-CSM

Bassanite-CSM is the dual-link DSI to DisplayPort compressed-stream merger of a
phone-to-display bridge. It takes the two DSI links of a compressed picture
(left half on link 0, right half on link 1), checks their packets, stores
about three lines of chunks per link in SRAM, and sends the chunks in picture
order as a DisplayPort 128b/132b stream in 64-slot MTPs with Reed-Solomon
parity to the PCS. It is one flat ASAP7 partition, `csm`, with 16 SRAM
macros, to be signed off at 1.06 GHz and then, by timing ECO on the routed
database, at 1.10 GHz.

![Routed block](runs/route_943_j.png)

Routed block at 943 ps (run `route_943_j`, signal layers M2 to M7): link 0's
six reorder banks along the north edge, link 1's along the south edge,
deskew FIFOs west, FEC group buffers east, and the merge, packer and framer in
the band between the rows.

**Neither revision is signed off.** The base at 943 ps (run `route_943_j`,
scripts of commit 69000e1, sign-off `route_943_j_signoff`) passes every
check but `clocks`, and within `clocks` it misses only clock-pin slew at TT
on one leaf (63.7 ps against 60, five flops). Port-register skew is closed:
25.5 ps at SS, within the 909 ps bar of 45.45 ps. The 909 ps ECO revision
(`eco909_j`, one round of 105 threshold swaps on a copy of `route_943_j`'s
final database) keeps that clock tree, so it carries the same slew miss.
Every miss is listed under "Open items" and in `signoff/pending`. The
closure runs are recorded in `runs/closure_943.rst` (run `i`) and
`runs/closure_943_j.rst` (run `j`), the first pass in
`runs/first_pass_943.rst`, the supply study in `runs/ir_943.rst`. The RTL
is frozen at commit 0bfa4db with a core of 212.976 x 142.020 um and a die
of 215.136 x 144.180 um (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named, on the commit that this README is part of
(base: `route_943_j_signoff`; ECO revision: `eco909_j_signoff`). Figures
that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Base, 943 ps | ECO revision, 909 ps |
| --- | --- | --- | --- |
| Input throughput, both links | at least 67.5 Gbps | 67.85 Gbps | 67.85 Gbps |
| Output throughput | at least 135.0 Gbps | 135.74 Gbps | 135.74 Gbps |
| Bench runs, RTL and both netlists | all pass | all pass | all pass |
| Coverage, lines and branches | 90% | 99.8%, 98.9% | 99.8%, 98.9% |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | 96.7%, 100% |
| Final netlist equal to synthesis and RTL | proved | pass | pass |
| Frozen netlist, pins, outline and tree | kept by the ECO | | 0 changes |
| `clk_core` setup at SS | slack at least 0 | +3.7 ps | +8.3 ps |
| Hold, both modes, at FF | slack at least 0 | +0.2 ps | +0.2 ps |
| Port-register skew | within 5% of the period of the mean | 25.5 ps at SS, 21.3 at TT, 23.1 at FF, 0 of 231 over | 25.5 ps at SS against 45.45, 0 over (frozen tree) |
| Clock-pin slew at TT | at most 60 ps | 63.7 ps, 5 of 9,626 over (miss) | 63.7 ps, 5 over (miss, frozen tree) |
| Signal slew and load | Liberty's 320 ps | 283.8 ps at SS, 0 over | 283.8 ps at SS, 0 over |
| Routing, DRC, LVS, antenna | clean | 0 opens, shorts, DRC or antenna violations | 0 violations |
| Global-route overflow | 0 | 0 (26.5% of resources) | no new guides |
| Static IR drop per rail | 2% | 1.34% VDD, 1.39% VSS (estimate) | 1.37% VDD, 1.42% VSS (estimate) |
| Power, workload at TT | reported | 117.5 mW, 103.6 mW of it in macros (estimate) | 119.8 mW (estimate) |
| Instances touched by the ECO | 4% of the base's at most | | 105 of 49,185 (0.21%), threshold swaps only |
| SLVT share | at most 32% (25% at the base) | 1.4% | 1.7% |
| Endpoints under 34 ps at 943 ps | cells on their paths within 4% | 155 endpoints, 668 cells, 1.36% | 0 endpoints under 34 ps at 943 ps |
| Fill-pointer and FEC remainder loops, setup at SS | reported | +274.0 ps, +35.9 ps | +198.6 ps, +8.5 ps (flow extraction at 909 ps) |
| Macro area | 11,797 um2 or more | 11,798 um2 | same macros |
| Die area | at most 31,020 um2 | 31,018 um2 (215.136 x 144.180 um) | same outline |
| Starting and final utilization | 56% at the start | 56.0%, 63.6% final | 63.6% final |
| Instances | about 50,000 (estimate) | 49,185 routed | 49,185 |
| `DESC_ENTRIES` | 16 to 48 | 48 | 48 |
| Signal routing layers | M1 to M7 | M2 to M7, none above | M2 to M7 |
| Scan chains | 16, no domain crossing | 16, shift simulation passes | 16, shift simulation passes |
| Reset, four-state | no control output unknown | pass | same RTL |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views` | built by `make views` (`VIEW_PERIOD=909`) |

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the function
checks of the sign-off command (`--only lock,design,bench,coverage,mutants`),
the flow from synthesis through global placement with its checks, the early
sign-off on the placed database and the four-state reset check, in about
seven minutes.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | flow stages, each writing `build/csm/N_STAGE.odb` |
| `make ci-flow` | synthesis through global placement and the flow checks, with their bad-input cases |
| `make early` | early sign-off on the globally placed database |
| `make check-scan-shift` | gate-level shift through all 16 chains of the final netlist, and once with a broken chain |
| `make clock`, `global_route`, `route`, `repair`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, slew and load repair on the routed database (only touched nets rerouted), the threshold-swap ECO, fill and the GDS |
| `make eco-paths` | endpoints of the final database under 34 ps at 943 ps, the cells on their paths, and the slack of the packer fill-pointer and FEC remainder loops |
| `make check-final` | final utilization and SLVT share of the final database, and once with every LVT cell made SLVT, which must fail |
| `make views` | hand-off views of a final database (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode) with their check; `VIEW_DB`, `VIEW_GDS`, `VIEW_OUT` and `VIEW_PERIOD` select the revision |
| `make eco-revision` | the 909 ps revision: ECO rounds on a copy of the base's final database in `$(BUILD)/eco909`, each with its touch check |
| `make eco-touch-bad`, `eco-check-final`, `eco-check-scan-shift`, `eco-check-paths` | the own checks on the ECO database, each with its bad case |
| `make signoff` | the base to the GDS with its views, own checks and sign-off, then the ECO revision with its views, own checks and sign-off (hours, outside CI) |
| `make model` | the Murphi models of the merge protocol (outside CI) |

The design has one level, `csm`, so there is no flat-timing script across a
hierarchy. A stage reruns when the contents of its inputs change. Every stage runs at
8 threads but detailed routing and the post-route repair, which run at 14,
since runs repeat exactly only at a fixed count; `make signoff
BUILD=build/run_j` rebuilds run `route_943_j`, its ECO revision and both
sign-offs from a clean checkout (about four hours of routing, then an hour
of ECO, views and sign-off), and `SIGNOFF_ARGS=--record` (or `--release`)
passes words to both sign-off runs. `build/` may be a link
to a cache folder.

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

- Clock-pin slew at TT (`signoff/pending`): five flops of one `u_rob0`
  funnel leaf read 63.7 ps against 60. The leaf holds nine flops in two
  groups 60 um apart and one of the tree builder's dummy loads, which kept
  it out of the tree stage's leaf cut and leaf-buffer move. The next tree
  must pass over dummy loads in both. A cut of such leaves on the routed
  database stopped in the detailed router (DRT-1231, `route_943_j2`) and is
  not in the scripts. The ECO revision keeps the tree, so it carries the
  miss too.
- Hold at FF is met with +0.2 ps in both modes (`u_merge/frame_done_reg/SI`,
  a scan hop); no margin is left.
- The SRAMs are clocked 24 to 84 ps after the mean at FF, and 635 hold
  buffers serve SRAM inputs (549 on `route_943_f`); the aim of halving them
  is not met. Two attempts to clock them earlier (`clock_943_g`,
  `clock_943_h`) broke port-register skew, and no third was made.
- Detailed routing takes 2 h 43 min at 14 threads (`route_943_j`; 3 h 21
  min at 8 on `route_943_i`). The per-iteration reports show the
  violations in two tiles of the `u_merge` descriptor table, around a
  double-spaced clock root, and at the grid's M2-to-M5 via stacks
  (`runs/closure_943_j.rst`); neither was changed, and the aim of 90
  minutes is not met.
- `make signoff` from a clean checkout has not been run as one command.
  Run `route_943_j` took synthesis through placement from run `i` by their
  fingerprints (no script of those stages changed) and ran each later stage
  by make on `build/run_j`; its two sign-offs were run directly with the
  sign-off command and `--record`.
- One mutant survives (a write treated as a read inside `csm_regs`). With
  the specified clocks no port shows it in functional mode
  (`runs/mutants_943_f.rst`); it is visible through scan capture only, and
  no netlist test was written for it.
- `doc/integration.rst` still gives its timing tables from the views of
  `route_943_f`; the views of `route_943_j` and `eco909_j` were built and
  checked by `make views` but not read into the notes.
- The design has about 49,200 instances after routing, near the hand-off
  sheet's estimate of 50,000, at the largest accepted descriptor table. No
  logic was added to reach a size.
- The FEC's field, generator and symbol order are stated in the specification
  and have not been compared with the DisplayPort 2.x standard.
