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
through its ECO stage to GDS (P21). Its latest whole sign-off run is on
P29, the ECO of commit 5e87214 on P21's routed database, and gives
SIGNOFF FAIL with 26 checks passed. Setup misses by 20.6 ps at 38 host
data and merge write-data registers, and stands as an open item in
`signoff/pending`. The electrical check failed only on the pending row of
slew, which P29 meets (289.4 ps against 320 ps), and the row is removed.
Hold, port skew, the clock-pin slew and every other check of the top
pass. Flat timing across both levels misses setup by 20.6 ps and hold by
2.8 ps, the hold misses all on `dec_valid` into the slices. The own
checks on the final databases (floorplan, scan chains, BIST map,
four-state reset, scan shift) pass.

The ECO script has changed since the slice's P19. Run on P19's routed
slice, the current ECO gives a different slice (P30), which passed every
sign-off check of the slice, but in two runs (`runs/slice_signoff.rst`).
The top still reads P19's views.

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
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks (run again on the P19 database with the current RTL) | sign-off, P19 |
| Slice setup at 833.3 ps, SS | 0 ps | +2.8 ps (estimate) | sign-off, P19 |
| Slice hold, SS and FF, every mode | 0 ps | +3.7 ps (estimate) | sign-off, P19 |
| Slice slew, clock-pin slew | Liberty's 320 ps, 60 ps at TT | pass | sign-off, P19 |
| Slice port registers from the mean | 41.7 ps | pass | sign-off, P19 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed, slack open, electrical failed only on the stale pending row of slew | sign-off, P29 |
| Top setup at 833.3 ps, SS | 0 ps | -20.6 ps, 38 endpoints (estimate) | sign-off, P29 |
| Top hold at SS and FF, every mode | 0 ps | +9.7 ps at FF (estimate) | sign-off, P29 |
| Top slew and capacitance | Liberty's limits | pass, slew 289.4 ps against 320 ps | sign-off, P29 |
| Top clock-pin slew | 60 ps at TT | 42.3 ps | sign-off, P29 |
| Top routing | no marker, no open | pass | sign-off, P29 |
| Top RTL comparison, structure, equivalence | pass | pass | sign-off, P29 |
| Top static IR drop | 2% (of 3%, shared with the slice) | VDD 1.69%, VSS 1.82% (estimate) | sign-off, P29 |
| Top port registers from the mean | 41.7 ps | 39.1 ps | sign-off, P29 |
| Slices' clock against the top's registers, tree | within 30 ps (integration rule) | within 10 ps SS, 16 ps FF (placement estimate) | P12 tree |
| Flat timing across levels, every mode | 0 ps, every net annotated | setup -20.6 ps SS (func, mbist), hold -0.8 ps FF (func, mbist), -2.8 ps FF (shift) (estimate), every net annotated | flat timing, P29 |
| Slices' clock against the top's registers, flat | within 30 ps (integration rule) | -7.7 to -2.5 ps at SS, -8.1 to -4.2 ps at FF | flat timing, P29 |
| Top LVS, DRC | clean | pass (drc on 318 of 1,586 windows) | sign-off, P29 |
| Scan shift, four-state reset, final netlists | all 40 chains, no unknown control output | pass (705-706 and 974-975 flops) | netlist simulation, P19 and P29 |
| SLVT share | at most 35% | 0.4% slice, 0.4% top (final databases) | own check, P19 and P29 |
| Slice utilization at start | 53% | 52.99% | P1 |
| Slice aspect | at most 1.3:1 | 1.005 (132.2 x 131.5 um) | P1 |
| Top aspect | at most 3:1 | 2.36 (602.2 x 255.7 um) | P12 |
| Channels between slices | at most 12 um | 10.15 to 10.37 um | P12 |
| PLL keep-out | no cells, rows or M1-M7 routing | clean (own check) | P12 |
| Scan chains | 8 a level, at most 1,000 flops | slice 705-706, top 974-975 | own check and netlist simulation, P19 and P29 |
| BIST map | every macro on a controller | 36 of 36 | `scripts/bist_map.tcl`, P19 and P29 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | sign-off, landing checks |
| Coverage | 90% of lines and branches | pass at both levels | sign-off, landing checks |
| Slice static IR drop | 1% | pass (estimate) | sign-off, P19 |
| Slice DRC, LVS, routing | clean | pass (drc on 40 of 196 windows) | sign-off, P19 |
| Slice power, workload | | 59.2 mW (estimate) | sign-off, P19 |
| Top power with four slices, workload | | 288.8 mW (estimate) | sign-off, P29 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
design review table, both Murphi models, the RTL (frozen), the testbench
with eleven runs, and the slice, signed off at its level (P19). The top is
built to GDS on the signed-off slice's views, and its latest whole
sign-off run (P29), flat timing and the own checks on the final databases
have run on the same database. Its hold, port-register skew, slew and
clock-pin slew are met.

Open, each with its figure in `signoff/pending`: the top's setup (host
data behind one late select register that the ECO's move does not reach,
and merge write data, which meet or miss by a few ps from one route to the
next), and flat setup and hold (`dec_valid` into the slices' skid
buffers, whose setup at the top has only 28 ps to give). The runs record (`runs/top_closure.rst`) gives the
figures and the next changes. The mutant survivors are listed in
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
folder that started empty, P22 to P29 by its ECO target on P21's routed
database, and its checks (`make flat-timing`, `make final-checks` and
each level's `signoff run`) were started one by one. Since P19 the ECO
script has changed at the slice too, so such a run would build a slice
like P30 and a top on its views, neither of which has been built.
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
