# CUJAM-PRX

CUJAM-PRX is the partial-page read extractor of a data-center SSD
controller. It turns read requests for 4,104-byte sectors into codeword
reads for the flash sequencer, takes decoded codewords back from four LDPC
decoders in any order, rebuilds each sector across its codeword seams,
checks its T10 protection information and sends it to the host as one
contiguous AXI4-Stream burst. It is built in ASAP7 at 1.2 GHz, as four
copies of the hardened slice `prx_slice` under the top `prx_top`, with 36
SRAM macros, memory BIST and full scan.

![prx_top after placement](runs/prx_top_small.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size. Clock tree, routing, GDS and the whole sign-off run are the next
work.

## Targets and results

Figures come from commit `16adbff` unless the row says otherwise. Bench
figures are from the self-checking testbench on RTL (`make ci`, run named in
brackets). Placement timing is at SS with placement parasitics and ideal
clocks, so it is an estimate until the routed run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, four slices busy | 129.0 cycles a sector | 129.00 | bench (`workload`) |
| Single-sector reads, 600-cycle latency | 129.0 cycles a sector | 129.00 | bench (`single600`) |
| March C- over all 36 macros | under 20,000 cycles | 2,577, all pass | bench (`bist`) |
| Slice cells | estimate 24,000, ceiling 72,000 | 17,656 | synthesis, run P1 |
| Top cells (own logic) | estimate 14,000, ceiling 42,000 | 25,085 | synthesis, run P3 |
| Setup at 833.3 ps, slice | WNS 0 (placement: -42 ps) | +33.7 ps placed | run P1 (`11e7fd9`) |
| Setup at 833.3 ps, top | WNS 0 (placement: -42 ps) | -3.2 ps placed | run P3 |
| Hold at SS and FF | 0 ps | not run | |
| SLVT share | at most 35% | 0.0% slice, 0.1% top | runs P1, P3 |
| Slice utilization at start | 53% | 52.99% | run P1 |
| Slice aspect | at most 1.3:1 | 1.005 | run P1 |
| Top aspect | at most 3:1 | 2.51 (602 x 239 um) | run P3 |
| Channels between slices | at most 12 um | 10.15 to 10.37 um | run P3 |
| PLL keep-out | no cells, rows or M1-M7 routing | clean (own check) | run P3 |
| Scan chains | 8 a level, at most 1,000 flops | slice 705-706, top 974-975, all 40 flushed | runs P1, P3, netlist simulation |
| Four-state reset | no control output unknown | all known and idle | netlist simulation (`62321bb`) |
| BIST map | every macro on a controller | 36 of 36 | `scripts/bist_map.tcl` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, slice and control passing | `signoff --only mutants` (`26946d0`) |
| Static IR drop | slice 1%, top 2% | not run | |
| Port budgets, skew, slew | as locked | early sign-off passes both levels | `signoff --early` |
| DRC, LVS, antennas | clean | not run | |
| Flat timing across levels | 0 ps | not run | |

## What is closed and what is open

Closed in this state: the specification (`doc/interface.rst`,
`doc/plan.rst`), the design review table, both Murphi models, the full RTL,
the testbench with eleven runs that all pass, early sign-off of the
constraints at both levels, and placement of both levels on designed
floorplans within 5% of the period.

Also run on the placed netlists: the four-state reset check, the scan
flush through all 40 chains and the BIST map (`runs/netlist_checks.rst`).

Open: routing and GDS of both levels (the scripts exist and the slice's tree
and global route are built, see `runs/`), views from the routed slice, the
whole `signoff run` at both levels, flat timing and static IR drop.
`signoff/pending` lists the misses that are known. The mutant survivors are
listed in `runs/mutants.rst`.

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
sign-off command, which judges every check), Yosys with `read_slang`,
OpenROAD, Verilator and KLayout's Python module, plus the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur`.

The test command is

    make ci

which runs sign-off's lock, design, bench and mutant checks at both levels,
the flow of both levels through placement with the own stage, floorplan and
scan checks and the failing cases of those checks, early sign-off of both
placed levels, the netlist simulation and the BIST map. For this the top
reads views of the placed slice. `.ci/run` calls it. `make check-netlist-cases`
shows the netlist checks failing on their bad cases, and `make model` runs
the protocol models. `make place-top` builds both levels
from a clean checkout, the slice routed first so that the top reads its
routed views. `make place-top SLICE_VIEWS_FROM=placed` stops the slice at
placement. Outputs go to `build/`.
