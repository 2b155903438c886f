# CUJAM-PRX

CUJAM-PRX is the partial-page read extractor of a data-center SSD
controller. It turns read requests for 4,104-byte sectors into codeword
reads for the flash sequencer, takes decoded codewords back from four LDPC
decoders in any order, rebuilds each sector across its codeword seams,
checks its T10 protection information and sends it to the host as one
contiguous AXI4-Stream burst. It is built in ASAP7 at 1.2 GHz, as four
copies of the hardened slice `prx_slice` under the top `prx_top`, with 36
SRAM macros, memory BIST and full scan.

![prx_slice as routed](runs/prx_slice_final.png)

The design is **not signed off**. The slice is signed off at its own
level: rebuilt from the committed scripts through its ECO stage, filled,
streamed and given its views, its whole sign-off run gives SIGNOFF PASS
(run P19). The top was built again from synthesis on those views and taken
through its ECO stage to GDS (P21), and its whole sign-off run failed on
slack (setup -11.3 ps, hold -2.1 ps at FF), port-register skew (50.5 ps
against 41.7 ps) and gatesim (a testbench assertion, fixed since). Two
further ECO runs on P21's routed database (P22, P23) drove the slices' slow
input pins from a BUFx4 at the pin, counted every port register and
repaired to wider margins. On P23, sign-off's slack, clock and electrical
checks give hold met in every mode and corner, setup -37.3 ps on a host
data path, one slew pin over and the port-register skew in the table. Flat
timing across both levels misses setup by 37.3 ps and hold by 5.4 ps at
the decoder inputs (see `signoff/pending`). The own checks on the final
databases (floorplan, scan chains, BIST map, four-state reset, scan shift)
pass. The ECO script now also moves late port registers up the clock tree,
and that version has not been run in full.

The RTL is frozen (see "RTL freeze" below).

## Targets and results

Each row names the run that gave its figure (`runs/runs.rst`). Bench
figures come from the self-checking testbench on RTL. Figures that rest on
the fakeram macros' typical-only timing views are estimates, and so is
power, which uses the macro figures that the specification gives.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, four slices busy | 129.0 cycles a sector | 129.00 | bench (`workload`) |
| Single-sector reads, 600-cycle latency | 129.0 cycles a sector | 129.00 | bench (`single600`) |
| March C- over all 36 macros | under 20,000 cycles | 2,577, all pass | bench (`bist`) |
| Slice cells | estimate 24,000, ceiling 72,000 | 17,656 synthesized | P1, P19 |
| Top cells (own logic) | estimate 14,000, ceiling 42,000 | 25,135 synthesized | P20, P21 |
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off, P19 |
| Slice setup at 833.3 ps, SS | 0 ps | +2.8 ps (estimate) | sign-off, P19 |
| Slice hold, SS and FF, every mode | 0 ps | +3.7 ps (estimate) | sign-off, P19 |
| Slice slew, clock-pin slew | Liberty's 320 ps, 60 ps at TT | pass | sign-off, P19 |
| Slice port registers from the mean | 41.7 ps | pass | sign-off, P19 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed, slack, clocks and gatesim failed (gatesim passes after the assertion fix) | sign-off, P21 |
| Top setup at 833.3 ps, SS | 0 ps | -37.3 ps, 111 endpoints (estimate; P21 -11.3 ps) | sign-off slack check, P23 |
| Top hold at SS and FF, every mode | 0 ps | +2.6 ps (estimate; P21 -2.1 ps) | sign-off slack check, P23 |
| Top slew and capacitance | Liberty's limits | 1 pin over, 329.9 ps against 320 ps (P21 pass) | sign-off electrical check, P23 |
| Top routing | no marker, no open | pass | sign-off, P21 |
| Top RTL comparison, structure, equivalence | pass | pass | sign-off, P21 |
| Top static IR drop | 2% (of 3%, shared with the slice) | VDD 1.69%, VSS 1.82% (estimate) | sign-off, P21 |
| Top port registers from the mean | 41.7 ps | 43.0 ps late, 14 of 543 registers (P21 50.5 ps) | sign-off clock check, P23 |
| Slices' clock against the top's registers, tree | within 30 ps (integration rule) | within 10 ps SS, 16 ps FF (placement estimate) | P12 tree |
| Flat timing across levels, every mode | 0 ps | setup -37.3 ps SS (func, mbist), hold -3.5 ps FF (func, mbist), -5.4 ps FF (shift) (estimate) | flat timing, P23 |
| Slices' clock against the top's registers, flat | within 30 ps (integration rule) | -6.0 to -0.8 ps at SS, -7.3 to -1.2 ps at FF | flat timing, P23 |
| Top LVS, DRC | clean | pass (drc on 318 of 1,586 windows) | sign-off, P21 |
| Scan shift, four-state reset, final netlists | all 40 chains, no unknown control output | pass (705-706 and 974-975 flops) | netlist simulation, P19 and P23 |
| SLVT share | at most 35% | 0.4% slice, 0.3% top (final databases) | own check, P19 and P23 |
| Slice utilization at start | 53% | 52.99% | P1 |
| Slice aspect | at most 1.3:1 | 1.005 (132.2 x 131.5 um) | P1 |
| Top aspect | at most 3:1 | 2.36 (602.2 x 255.7 um) | P12 |
| Channels between slices | at most 12 um | 10.15 to 10.37 um | P12 |
| PLL keep-out | no cells, rows or M1-M7 routing | clean (own check) | P12 |
| Scan chains | 8 a level, at most 1,000 flops | slice 705-706, top 974-975 | own check and netlist simulation, P19 and P23 |
| BIST map | every macro on a controller | 36 of 36 | `scripts/bist_map.tcl`, P19 and P23 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | sign-off, landing checks |
| Coverage | 90% of lines and branches | pass at both levels | sign-off, landing checks |
| Slice static IR drop | 1% | pass (estimate) | sign-off, P19 |
| Slice DRC, LVS, routing | clean | pass (drc on 40 of 196 windows) | sign-off, P19 |
| Slice power, workload | | 59.2 mW (estimate) | sign-off, P19 |
| Top power with four slices, workload | | 288.4 mW (estimate) | sign-off, P21 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
design review table, both Murphi models, the RTL (frozen), the testbench
with eleven runs, and the slice, signed off at its level (P19). The top is
built to GDS on the signed-off slice's views. Its whole sign-off run (P21)
and, on the later ECO database (P23), sign-off's slack, clock and
electrical checks, flat timing and the own checks on the final databases
have run. Rows that name P21 come from the last whole run, on the earlier
database.

Open, each with its figure in `signoff/pending`: the top's setup, its one
slew pin and its port-register skew (late registers now), and flat setup
and hold. The slice's Liberty view has no transition limit on its input
pins and gives them scalar setup and hold times, so the top's stages
before the ECO leave long, slow wires on slice 0's issue-bus pins, and
the decoder inputs have too little setup room at the top to take the hold
delay that flat timing asks for. The runs record (`runs/top_closure.rst`)
lists the next changes. The mutant survivors are listed in
`runs/mutants.rst`.

## RTL freeze

The RTL is frozen. A change to `rtl/` now needs a reason from a report, a
review finding or a failing test, named in its commit. The outlines are
fixed with it and stand as goals in `signoff/prx_slice.toml` and
`signoff/prx_top.toml`: the slice is 132.192 x 131.490 um (53% utilization
of its synthesized cells with scan and its eight banks), the top 602.208 x
255.690 um (plan, section "RTL freeze and outlines").

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `prx_pkg` |
| `tb/` | top-level testbench, reference model, own macro models |
| `tests/unit/` | unit benches of each RTL unit |
| `tests/cases/` | bad inputs that each own check must reject |
| `model/` | Murphi models of the slot and entry protocol (`make model`) |
| `constraints/` | SDC by level and mode (func, mbist, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | plan, interface, design review, integration notes, protocol model |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The project needs these tools on the path: `signoff` (the machine's
sign-off command, which judges every check and is the only sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog and KLayout's Python module, plus the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur`.

The test command is

    make ci

which runs sign-off's lock, design, bench, coverage and mutant checks at
both levels, the flow of both levels through placement with the own stage,
floorplan and scan checks and the failing cases of those checks, early
sign-off of both placed levels, the netlist simulation and the BIST map.
For this the top reads views of the placed slice. `.ci/run` calls it.

`make signoff` builds both levels from a clean checkout to GDS (both
through their ECO stage, as `ECO_LEVELS` names them), then runs `signoff run`
on the slice and on the top, the flat timing script in every mode at SS
and FF (`make flat-timing`), and the own checks on the final databases:
floorplan, scan and SLVT targets, the BIST map, the four-state reset and
the scan shift through all 40 chains (`make final-checks`). It also checks
that `signoff/prx_top.sources.toml`, the M9 bump array that `make
bump-sources` writes from the top's grid, is current. It takes hours.
It has not yet run from a clean checkout in one go: the P19 slice and the
P21 top were built by its make targets one level at a time in one build
folder that started empty, P22 and P23 by its ECO target on P21's routed
database, and its checks (`make flat-timing`, `make final-checks` and
each level's `signoff run`) were started one by one.
`make check-netlist-cases` and `make check-flat-cases` show those checks
failing on their bad cases, and `make model` runs the protocol models.
Outputs go to `build/`.

The project's own scripts cover what `signoff` does not measure: flat
timing across the levels with each slice's SPEF on its instance, and the
slices' clock arrival against the top's registers (`scripts/flat_timing.tcl`),
the floorplan, scan and SLVT targets (`scripts/check_floorplan.tcl`), the
netlist simulations (`scripts/netlist_sim.sh`) and the BIST map
(`scripts/bist_map.tcl`). The SDC sets no clock-path slew limit, so clock
slew is left to `signoff`'s own clock check.
