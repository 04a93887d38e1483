# Bassanite-CSM

Bassanite-CSM is the dual-link DSI to DisplayPort compressed-stream merger of a
phone-to-display bridge. It takes the two DSI links of a compressed picture
(left half on link 0, right half on link 1), checks their packets, stores
about three lines of chunks per link in SRAM, and sends the chunks in picture
order as a DisplayPort 128b/132b stream in 64-slot MTPs with Reed-Solomon
parity to the PCS. It is one flat ASAP7 partition, `csm`, with 16 SRAM
macros, to be signed off at 1.06 GHz and then, by timing ECO on the routed
database, at 1.10 GHz.

![Routed block](runs/route_943_i.png)

Routed block at 943 ps (run `route_943_i`, signal layers M2 to M7): link 0's
six reorder banks along the north edge, link 1's along the south edge,
deskew FIFOs west, FEC group buffers east, and the merge, packer and framer in
the band between the rows.

**Neither revision is signed off.** The base at 943 ps (run `route_943_i`,
scripts of commit 69cef66 and later, sign-off `route_943_i_signoff`) passes
every check but `clocks`: port-register skew at SS (51.6 ps against 47.15)
and clock-pin slew at TT on one leaf (64.0 ps against 60). The 909 ps ECO
revision (`eco909_i`, one round of 118 threshold swaps on a copy of `route_943_i`'s final
database) keeps that clock tree, so it carries the same two misses against
its 45.45 ps bar. Every miss is listed under "Open items" and in
`signoff/pending`. The closure runs are recorded in `runs/closure_943.rst`,
the first pass in `runs/first_pass_943.rst`, the supply study in
`runs/ir_943.rst`. The RTL is frozen at commit 0bfa4db with a core of
212.976 x 142.020 um and a die of 215.136 x 144.180 um
(`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named, on the commit that this README is part of
(base: `route_943_i_signoff`; ECO revision: `eco909_i_signoff`). Figures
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
| `clk_core` setup at SS | slack at least 0 | +3.3 ps | +6.8 ps |
| Hold, both modes, at FF | slack at least 0 | +3.8 ps | +3.8 ps |
| Port-register skew | within 5% of the period of the mean | 51.6 ps at SS, 37 of 231 over (miss); 24.3 ps at FF | 51.6 ps at SS against 45.45, 37 of 231 over (miss, frozen tree) |
| Clock-pin slew at TT | at most 60 ps | 64.0 ps, 5 of 9,626 over (miss) | 64.0 ps, 5 over (miss, frozen tree) |
| Signal slew and load | Liberty's 320 ps | 279.1 ps at SS, 0 over | 279.1 ps at SS, 0 over |
| Routing, DRC, LVS, antenna | clean | 0 opens, shorts, DRC or antenna violations | 0 violations |
| Global-route overflow | 0 | 0 (26.7% of resources) | no new guides |
| Static IR drop per rail | 2% | 1.34% VDD, 1.39% VSS (estimate) | 1.37% VDD, 1.42% VSS (estimate) |
| Power, workload at TT | reported | 117.5 mW, 103.6 mW of it in macros (estimate) | 119.8 mW (estimate) |
| Instances touched by the ECO | 4% of the base's at most | | 118 of 49,459 (0.24%), threshold swaps only |
| SLVT share | at most 32% (25% at the base) | 1.5% | 1.7% |
| Endpoints under 34 ps at 943 ps | cells on their paths within 4% | 75 endpoints, 592 cells, 1.20% | 0 endpoints under 34 ps at 943 ps |
| Fill-pointer and FEC remainder loops, setup at SS | reported | +276.8 ps, +3.9 ps | +204.7 ps, +13.0 ps (flow extraction at 909 ps) |
| Macro area | 11,797 um2 or more | 11,798 um2 | same macros |
| Die area | at most 31,020 um2 | 31,018 um2 (215.136 x 144.180 um) | same outline |
| Starting and final utilization | 56% at the start | 56.0%, 63.7% final | 63.7% final |
| Instances | about 50,000 (estimate) | 49,459 routed | 49,459 |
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
8 threads, since runs repeat exactly only at a fixed count; `make signoff
BUILD=build/run_i` rebuilds run `route_943_i`, its ECO revision and both
sign-offs from a clean checkout (about five hours of routing, then an hour
of ECO, views and sign-off). `build/` may be a link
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

- Port-register skew at SS (`signoff/pending`): the early DSI input
  registers of link 1 sit 51.6 ps before the mean against 47.15 at 943 ps
  and 45.45 at 909 ps. The tree stage now counts the same 231 port
  registers as sign-off and held them within 37.2 ps on placement wires;
  the routed clock wires moved them about 15 ps further.
- Clock-pin slew at TT (`signoff/pending`): five flops of one `u_rob0`
  funnel leaf read 64.0 ps, because the leaf buffer stands about 60 um from
  them. The tree stage cuts leaves whose flops spread, not leaves whose
  buffer stands away.
- Both misses are in the clock tree, which the ECO revision keeps, so the
  ECO revision carries them too. Closing them needs a new tree and a new
  route of the base.
- The SRAMs are clocked 30 to 80 ps after the mean at FF, and 627 hold
  buffers serve SRAM inputs (549 on `route_943_f`); the aim of halving them
  is not met. Two attempts to clock them earlier (`clock_943_g`,
  `clock_943_h`) broke port-register skew, and no third was made.
- Detailed routing takes 3 h 21 min at 8 threads (`route_943_i`); where the
  first passes' violations lie was not found, since this build of the
  router writes no per-iteration report.
- `make signoff` from a clean checkout has not been run as one command on
  this commit; its stages ran one by one on `build/run_i` with these
  scripts.
- One mutant survives (a write treated as a read inside `csm_regs`). With
  the specified clocks no port shows it in functional mode
  (`runs/mutants_943_f.rst`); it is visible through scan capture only, and
  no netlist test was written for it.
- The design has about 49,500 instances after routing, near the hand-off
  sheet's estimate of 50,000, at the largest accepted descriptor table. No
  logic was added to reach a size.
- The FEC's field, generator and symbol order are stated in the specification
  and have not been compared with the DisplayPort 2.x standard.
