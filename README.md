# cowra_llr

cowra_llr is one port of a 200GbE link-level retry exerciser. It emulates a
link partner that runs frame-level retry (go-back-N) and credit-based flow
control, with a 512-bit MAC stream from the receive PCS on the west edge and
one to the transmit PCS on the east edge, one 64-byte word per core cycle each
way. It is built in ASAP7 at 1.0 GHz as one flat block with 12 SRAM macros.
The chip top places eight copies.

![Layout](doc/layout.png)

The picture shows the final database of run r13: the ring banks in four
pairs along the south edge with their 24 um channels, the descriptor and
regfile macros at the north edge, flip-flops in blue, other cells in grey and
the upper power straps in brown.

## Status

The design is **not signed off**. The RTL is frozen (section 13.1 of the
specification), with the outline fixed at a core of 328.212 x 162.000 um
inside a 2.16 um margin, a die of 332.532 x 166.320 um (55,306.7 um2).

Run r13 is the first pass of the whole flow to GDS, and the first whole
`signoff run` on the routed design, both made on the RTL of commit
`0848df8` with the flow of commits `f4ed102` and `e21ff2a` (global routing
without its repair, see `runs/r13_routed_pass.rst`). Sign-off passed 23
checks, among them bench, coverage, mutants, gatesim, equiv, structure,
crossings, placement, macros, grid, routing, drc, lvs, power, sdc,
constrained and exceptions. It failed these:

| Check | Figure (r13) | Cause |
|---|---|---|
| slack | setup at SS -530.4 ps, 2,123 endpoints; hold at FF -42.9 ps (289), SS -21.8 ps (52), TT -32.6 ps (98), the same in shift | ring bank write data in one cycle with the byte shift; no hold repair on routed parasitics |
| electrical | 4,625 pins over the slew limit at SS, 40 over the load limit | the same nets, with no repair after global routing |
| clocks | core_clk port skew 67 ps at SS (limit 50), clock slew 161 ps at TT (limit 60) | late tree end at the tx registers, large leaf clusters |
| ir | 3.33% on VDD, 4.80% on VSS (limit 3%) | VSS bumps 12.5 um from the nearest VSS M8 strap; 2.80% on VSS with the feed points moved onto the straps |
| rtl | 3,408 registers not proved | synthesis regrouped unpacked arrays, so names paired wrongly |
| faults | late_clock_pin not judged | the clock check fails on the clean design |
| record | no row in `runs/signoff.csv` | first run; recorded from r13 since |

Since r13 the RTL has the bank input register (the NAK turnaround is 11
cycles, spec 8.1), synthesis maps register arrays to flip-flops with the
RTL's names, placement and the tree stage leave 20% margin under the slew
and load limits, and setup is repaired after global routing. Run r14 took
the frozen RTL through global routing (-4.3 ps at SS after repair), but its
global route overflowed 928 over banks 6 and 7, where only M6 runs
horizontally, and its detailed route was ended at 491 violations. Global
placement now holds the ring channels to 30% and the field east of bank 7
to 45% of cell density, and in run r15 the overflow fell to 169 with no hot
spot over the row (`runs/r15_ring_density.rst`). Clock gate clones are
bounded to 16 sinks within 20 um and are ICGx3 cells, and the worst hold at
FF after global routing rose from -199.6 ps (r14) to -57.3 ps (r15). In r15 the gates of
the port registers were also hung early on the tree, which made their
enables miss setup by 108.6 ps, so that was taken out again. Hold is now
repaired a second time on the routed database (`make eco`, five passes by
cause on extracted parasitics, then a route of the new buffers' nets),
which routed clean in 30 minutes when tried on the r13 database. The grid
repeats M8 every 12.5 um a net (not yet measured by a sign-off run). The
clock tree's skew and insertion delay, the port skew and the drop on VDD at
the north macros are still open.

The targets of the specification against what has been measured are listed
below. A dash means that no run has measured it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk, routed | 0 ps | -530.4 ps, -192.7 ns TNS, 2,123 endpoints (sign-off) | r13 |
| Setup at TT and FF, core_clk, routed | 0 ps | -204.6 ps (93 endpoints) at TT, -64.3 ps (4) at FF (sign-off) | r13 |
| Setup at SS, core_clk, after global routing | 0 ps | -4.3 ps, 7 endpoints after repair (-224.6 ps, 648, before), with the bank input register | r14 |
| Hold at FF, core_clk, after global routing | 0 ps | -57.3 ps, 466 endpoints, before the hold passes after routing (-199.6 ps in r14) | r15 |
| Hold at FF, func and shift, routed | 0 ps | -42.9 ps (289 endpoints) func, -42.9 ps (322) shift (sign-off) | r13 |
| Hold at SS and TT, routed | 0 ps | SS -21.8 ps (52), TT -32.6 ps (98) func (sign-off) | r13 |
| Hold buffers | 10% of standard-cell area | 3.02% (5,146 cells, 525.1 um2), table by cause in `runs/r13_routed_pass.rst` | r13 |
| NAK at west to first replayed word east | at most 12, equal on every replay | 11 min, 11 max | bench, workload |
| Received frame end to ACK out, east idle | at most 9 | 6 | bench, ack_turnaround |
| Throughput, tx shortfall (cycles - words - replays) | at most 0 | -14 (9,002 cycles, 14 replays) | bench, workload |
| Throughput, rx shortfall (cycles - words) | at most 0 | -7 | bench, workload |
| Replay starts in the workload | at least 8 | 14 | bench, workload |
| Skew within core_clk and ts_clk | 80 ps | core_clk 134.2 ps at SS, 119.9 at TT, 113.5 at FF; ts_clk 10.2 ps at SS | r13 |
| Insertion delay, core_clk and ts_clk | 350 ps | core_clk 442.8 ps at SS, 360.6 at TT, 318.9 at FF; ts_clk 332.2 ps at SS | r13 |
| SLVT share of cells | 35% | 20.8% of 117,072 cells, clock tree included | r13 |
| Static IR drop per rail | 3% | 3.33% VDD, 4.80% VSS (sign-off, TT, 21 bumps a rail) | r13 |
| Scan chains balanced | 16 chains within 10% | 1,073 to 1,074 flip-flops each; shift simulation passes | r13 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | signoff, frozen RTL |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | signoff, frozen RTL |
| Routing DRC | none | 0 router violations, kit deck clean | r13 |
| Cells | about 50,000 (ceiling 100,000) | 107,190 with TRIGGER_SLOTS = 8 | synthesis of this commit |

The cell count at the first synthesis was 112,301 with `TRIGGER_SLOTS` at 16
and 110,295 with it at 8 (r04), the accepted value nearest the estimate. The
count by unit and the reasons for the overrun are in
`runs/r01_first_synthesis.rst`.

What is open is listed in `signoff/pending`, each row with its figure and
cause, and in the run records under `runs/`. One case is known to be
unhandled and untested: a START during the drain after a STOP, when a later
NAK cut restores a frame of the stopped script, starts the new script's PRBS
state and frame index at once, so one of the two frames can leave with the
wrong payload. Since the bank input register, a frame that would start in
the cycle before the first replayed word leaves as one word with `tx_eop`
and `tx_error`, which spec 5.5 allows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's self-test, the unit benches, the statistics proof, `signoff run` for
lock, design, bench, coverage and mutants, the flow through global placement
with its constraint and supply checks, `signoff run --early` on the placed
database, and the floorplan and scan check. It prints one line per check and
a closing `N passed, N failed`.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages to placement, each saved under `build/cowra_llr/` and redone when its inputs' content changes |
| `make cts` | Clock trees, setup repair, and hold repair in five passes by cause |
| `make route` | Global routing with setup repair, and detailed routing |
| `make eco` | Slew, load and setup repair, then hold repair in five passes by cause, on the routed database's extracted parasitics, and routing of the changed nets |
| `make final` | Fill, final database, netlist, SPEF and GDS |
| `make views` | Hand-off Liberty (one corner a session), LEF, SPEF, netlist, SDC and GDS under `build/cowra_llr/views/` |
| `make signoff` | Rebuilds every result, runs the full `signoff run` and the project's own checks; fails unless all pass |
| `make check-final` | The project's own checks of the final design: clock skew and insertion at SS, TT and FF, SLVT share, hold-buffer table, scan shift, four-state reset, chains and utilization |
| `make run-STAGE` | One stage script alone on the database already in `BUILD_DIR` |
| `make ci-flow`, `make early`, `make check-floorplan` | Landing checks of the flow |
| `make ir-estimate`, `make power-sources` | Drop estimate at placement; the bump feed points for sign-off |
| `make bench`, `make function` | The top-level bench, and bench with coverage and mutants, through `signoff` |
| `make units`, `make formal` | Unit benches, and the statistics snapshot proof on smtbmc with z3 |
| `make model` | The two Murphi models with rumur (about six minutes, outside CI) |

The SDC files set no slew limit on clock paths (`set_max_transition
-clock_path`), so the own checks read no clock-pin slew. Clock slew is
judged by the clocks check of `signoff`.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. In r13 the steps of `make signoff` were run one by one
(`make final`, `make power-sources`, `signoff run` and `make -k check-final`);
the target has not been run whole, and `make views` has not run on a routed
design.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13,
SymbiYosys with z3, KLayout, the ASAP7 kit with OpenROAD-flow-scripts'
platform files and its GDS streaming script, rumur from Debian for the
Murphi models, and jemalloc (Debian package libjemalloc2), which detailed
routing preloads to keep its memory within the machine's.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification with the physical plan, interface, unit boundaries, review table, integration notes |
| `rtl/` | SystemVerilog by unit, wrappers for memories, clock gates, clock muxes and synchronizers |
| `tb/` | Top-level self-checking bench |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | Synthesis, scan, floorplan, grid, placement, clock tree, hold, routing, final and view scripts; `flow/checks/` holds the project's own checks |
| `signoff/` | Sign-off configuration, locked limits, bump feed points, planted faults and the pending list |
| `tests/` | Unit benches, the formal proof, the netlist benches of the own checks, the landing check driver and the bench's case list |
| `runs/` | Run table and records |
