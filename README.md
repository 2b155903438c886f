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

The design is **signed off**. P42 is one uninterrupted `make signoff`
from a clean clone at commit 1ed5e7c, in an empty build folder. It built
both levels to GDS in 4.3 hours and ran the checks in 1.3 hours: both
levels give SIGNOFF PASS, and flat timing across both levels and the own
checks pass. Its final netlists, DEFs and slice views are identical,
byte for byte, to those of P41 and P39, and every sign-off figure is the
same as P41's except the RTL simulation's run time. P41 was the first
`make signoff` to reach SIGNOFF PASS, in the folder of the clean build
P40, where it had been started three times (`runs/top_closure.rst`).

The RTL is frozen (see "RTL freeze" below).

## Targets and results

Each row names the run that gave its figure (`runs/runs.rst`), with the
commit of its checks. Bench
figures come from the self-checking testbench on RTL. Figures that rest on
the fakeram macros' typical-only timing views are estimates, and so is
power, which uses the macro figures that the specification gives.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, four slices busy | 129.0 cycles a sector | 129.00 | bench (`workload`) |
| Single-sector reads, fixed decoder latency of 602 cycles (setting 600) | 129.0 cycles a sector | 129.00 | bench (`single600`) |
| March C- over all 36 macros | under 20,000 cycles | 2,577, all pass | bench (`bist`) |
| Slice cells | estimate 24,000, ceiling 72,000 | 17,656 synthesized | P1, P19 |
| Top cells (own logic) | estimate 14,000, ceiling 42,000 | 25,135 synthesized; 25,171 with the lane gates | P20, P21; P35 |
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, P41 (1ed5e7c) |
| Slice setup at 833.3 ps, SS | 0 ps | +6.5 ps (estimate) | sign-off, P41 (1ed5e7c) |
| Slice hold, SS and FF, every mode | 0 ps | +7.3 ps at FF (estimate) | sign-off, P41 (1ed5e7c) |
| Slice slew, clock-pin slew | Liberty's 320 ps, 60 ps at TT | 268.8 ps, 46.1 ps | sign-off, P41 (1ed5e7c) |
| Slice port registers from the mean | 41.7 ps | 22.7 ps | sign-off, P41 (1ed5e7c) |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off, P41 (1ed5e7c) |
| Top setup at 833.3 ps, SS | 0 ps | +7.5 ps (estimate) | sign-off, P41 (1ed5e7c) |
| Top hold at SS and FF, every mode | 0 ps | +4.4 ps at FF (estimate) | sign-off, P41 (1ed5e7c) |
| Top slew and capacitance | Liberty's limits | pass, worst slew 307.3 ps against 320 ps | sign-off, P41 (1ed5e7c) |
| Top clock-pin slew | 60 ps at TT | 48.5 ps | sign-off, P41 (1ed5e7c) |
| Top routing | no marker, no open | pass | sign-off, P41 (1ed5e7c) |
| Top RTL comparison, structure, equivalence | pass | pass | sign-off, P41 (1ed5e7c) |
| Top static IR drop | 2% (of 3%, shared with the slice) | VDD 1.69%, VSS 1.82% (estimate) | sign-off, P41 (1ed5e7c) |
| Top port registers from the mean | 41.7 ps | 29.0 ps | sign-off, P41 (1ed5e7c) |
| Slices' clock against the top's registers, tree | within 30 ps (integration rule) | within 10 ps SS, 16 ps FF (placement estimate) | P12 tree |
| Flat timing across levels, every mode | 0 ps, every net annotated | setup +5.3 ps SS, hold +3.6 ps FF (estimate), every net annotated | flat timing, P41 (1ed5e7c) |
| Slices' clock against the top's registers, flat | within 30 ps (integration rule) | +1.3 to +7.3 ps at SS, -4.2 to +4.5 ps at FF | flat timing, P41 (1ed5e7c) |
| Top LVS, DRC | clean | pass (drc on 318 of 1,586 windows) | sign-off, P41 (1ed5e7c) |
| Scan shift, four-state reset, final netlists | all 40 chains, no unknown control output | pass (705-706 and 974-975 flops) | netlist simulation, P41 (1ed5e7c) |
| SLVT share | at most 35% | 0.4% slice, 0.4% top (final databases) | own check, P41 (1ed5e7c) |
| Slice utilization at start | 53% | 52.99% | P1 |
| Slice aspect | at most 1.3:1 | 1.005 (132.2 x 131.5 um) | P1 |
| Top aspect | at most 3:1 | 2.36 (602.2 x 255.7 um) | P12 |
| Channels between slices | at most 12 um | 10.15 to 10.37 um | P12 |
| PLL keep-out | no cells, rows or M1-M7 routing | clean (own check) | P12 |
| Scan chains | 8 a level, at most 1,000 flops | slice 705-706, top 974-975 | own check and netlist simulation, P41 (1ed5e7c) |
| BIST map | every macro on a controller | 36 of 36 | `scripts/bist_map.tcl`, P41 (1ed5e7c) |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | sign-off, landing checks |
| Coverage | 90% of lines and branches | pass at both levels | sign-off, landing checks |
| Slice static IR drop | 1% | VDD 0.57%, VSS 0.86% (estimate) | sign-off, P41 (1ed5e7c) |
| Slice DRC, LVS, routing | clean | pass (drc on 40 of 196 windows) | sign-off, P41 (1ed5e7c) |
| Slice power, workload | | 59.3 mW (estimate) | sign-off, P41 (1ed5e7c) |
| Top power with four slices, workload | | 289.4 mW (estimate) | sign-off, P41 (1ed5e7c) |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
design review table, both Murphi models, the RTL (frozen, with one change
since, named with its report), the testbench with eleven runs, and both
levels, built to GDS by `make signoff` from a clean clone and signed off
with flat timing and the own checks (P41, and P42 in one go). No row is left in
`signoff/pending`, which is removed.

Open: the mutant survivors listed in `runs/mutants.rst`. The ECO's split
of slow loads reads the route from before the ECO, so a net that the ECO
itself makes is only counted by the timing ECO, not split. The top's
slowest pin (307.3 ps against 320 ps) lies on such a net
(`runs/top_closure.rst`).

## RTL freeze

The RTL is frozen. A change to `rtl/` now needs a reason from a report, a
review finding or a failing test, named in its commit. The outlines are
fixed with it and stand as goals in `signoff/prx_slice.toml` and
`signoff/prx_top.toml`: the slice is 132.192 x 131.490 um (53% utilization
of its synthesized cells with scan and its eight banks), the top 602.208 x
255.690 um (plan, section "RTL freeze and outlines"). One change has
been made since: commit 5ae5325 gives each 32-bit lane of the host payload
register its own clock gate, for the clean build's global-route report, in
which the single gate's enable missed setup by 54.1 ps.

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
through their ECO stage, as `ECO_LEVELS` names them, and the top through
its timing ECO on the extracted route, as `TIMING_ECO_LEVELS` names it),
then runs `signoff run` on the slice and on the top, the flat timing
script in every mode at SS and FF (`make flat-timing`), and the own
checks on the final databases: floorplan, scan and SLVT targets, the BIST
map, the four-state reset and the scan shift through all 40 chains (`make
final-checks`). It also checks that `signoff/prx_top.sources.toml`, the
M9 bump array that `make bump-sources` writes from the top's grid, is
current. The two sign-off runs, flat timing and the final checks run side by
side, since each reads only the final databases. A whole run takes about
six hours (P42: the slice 1.6 hours, the top 2.7 hours, the checks 1.3
hours).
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
