# cowra_llr

cowra_llr is one port of a 200GbE link-level retry exerciser. It emulates a
link partner that runs frame-level retry (go-back-N) and credit-based flow
control, with a 512-bit MAC stream from the receive PCS on the west edge and
one to the transmit PCS on the east edge, one 64-byte word per core cycle each
way. It is built in ASAP7 at 1.0 GHz as one flat block with 12 SRAM macros.
The chip top places eight copies.

![Layout](doc/layout.png)

The picture shows the final database of run r17: the ring banks in four
pairs along the south edge with their 24 um channels, the descriptor and
regfile macros at the north edge, flip-flops in blue, other cells in grey and
the upper power straps in brown.

## Targets

The targets of the specification against what has been measured are listed
below. A dash means that no run has measured it. Each run is listed in
`runs/README.rst` with its commit, and each layout figure names the RTL
that it is of. No layout of the current RTL has finished, so the routed
figures are those of r18, the last layout that finished (RTL of `84b408d`),
or of later runs of earlier RTL where named. The bench, mutant and
coverage figures are those of commit `22d1e28`, and the cell count is that
of r36 and r37, which run the current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, core_clk, routed | 0 ps | -203.3 ps, -54.37 ns TNS, 880 endpoints (sign-off, r18); r33: -155.5 ps (459) on its extracted routed parasitics, 0.0 ps after the setup repair after routing (flow's timer, changed nets estimated) | r18 (RTL of `84b408d`), r33 (RTL of `1bb3dd2`) |
| Setup at TT and FF, core_clk, routed | 0 ps | -19.5 ps (23) at TT (sign-off), +67.7 ps at FF (flow's final report, met at sign-off) | r18 (RTL of `84b408d`) |
| Hold at FF, func and shift, routed | 0 ps | -19.8 ps (22 endpoints) func, -41.5 ps (55) shift (sign-off, r18); r33: +10.0 ps func and shift after the hold passes after routing, before the route of their nets (flow's timer) | r18 (RTL of `84b408d`), r33 (RTL of `1bb3dd2`) |
| Hold at SS and TT, routed | 0 ps | SS met func, -42.3 ps (32) shift; TT -2.0 ps (1) func, -41.5 ps (34) shift (sign-off) | r18 (RTL of `84b408d`) |
| Hold buffers | 10% of standard-cell area | 3.71% (6,776 cells, 691.4 um2), table by cause in `doc/hold_buffers.rst` | r18 (RTL of `84b408d`) |
| NAK at west to first replayed word east | at most 12, equal on every replay | 11 min, 11 max | bench, workload |
| Received frame end to ACK out, east idle | at most 9 | 6 | bench, ack_turnaround |
| Throughput, tx shortfall (cycles - words - replays) | at most 0 | -14 (9,002 cycles, 14 replays) | bench, workload |
| Throughput, rx shortfall (cycles - words) | at most 0 | -7 | bench, workload |
| Replay starts in the workload | at least 8 | 14 | bench, workload |
| Skew within core_clk and ts_clk | 80 ps | core_clk 148.4 ps at SS, 145.3 at TT, 147.6 at FF; ts_clk 4.1 ps at SS (routed, before the repairs after routing); core_clk 78.0 ps (r26) and 110.2 ps (r28) at SS on the first global route of the H-tree | r24 and r26 (RTL of `d501cf3`), r28 (RTL of `b6a7bab`) |
| Insertion delay, core_clk and ts_clk | 350 ps | core_clk 391.9 ps at SS, 339.8 at TT, 317.4 at FF; ts_clk 227.7 ps at SS (routed, before the repairs after routing) | r24 (RTL of `d501cf3`) |
| SLVT share of cells | 35% | 20.8% of 124,920 cells, clock tree included | r17 (RTL of `84b408d`) |
| Static IR drop per rail | 3% | 2.85% VDD, 2.35% VSS (sign-off, TT, 21 bumps a rail) | r17 (RTL of `84b408d`) |
| Scan chains balanced | 16 chains within 10% | 1,124 flip-flops each; shift simulation passes (4,528 shift cycles) | r17 (RTL of `84b408d`) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30, one more set aside), 80% (16 of 20); the survivors are in `tests/cases/README.rst`, section 4 | `make function` (lock, design, bench, coverage, mutants) at commit `22d1e28` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | the same run at commit `22d1e28` |
| Routing DRC | none | 0 router violations, kit deck clean, LVS of the metal clean (r18); 0 router violations after detailed routing (r24, r32, r33) | r18 (RTL of `84b408d`), r24 (RTL of `d501cf3`), r32 (RTL of `ad6d3c3`), r33 (RTL of `1bb3dd2`) |
| Cells | about 107,000 in the specification since RTL freeze, first estimate about 50,000 (ceiling 100,000) | 121,998 with TRIGGER_SLOTS = 8 | synthesis of r36 and r37 (RTL of `1e66d79`) |

## Status

The design is **not signed off**. The outline is fixed (section 13.1 of the
specification) at a core of 328.212 x 162.000 um inside a 2.16 um margin, a
die of 332.532 x 166.320 um (55,306.7 um2).

The RTL at `1e66d79` mends every fault of the retry controller, frame
generator, script engine and transmit arbiter that the run records and the
review table list, each with a bench case that fails on the RTL before its
mend (`tests/cases/README.rst`). A control frame with the NAK flag that
cannot start a replay (a bad FCS, a PCS error, e outside the window, or e
passed by the ACK of a control frame one to three cycles ahead) makes no
descriptor read, so runs of such frames leave no idle cycle inside a
replay. The credit flag of a restored frame is loaded from the restored
credit, so a replay of one word that cuts a frame of a credit-checked class
leaves one idle cycle, as with the check off (specification 5.5). The RTL
passes all 12 bench runs and coverage. Section 2 of the test notes lists
the weaknesses that are still known and not checked by the bench.

None of these mends is laid out yet. r37 lays out the RTL of `1e66d79`
from synthesis with the flow of `2dbe93e` (`runs/r37_route_hold.rst`). In
that flow hold is repaired by cause on the global route's parasitics, and
setup once more after those passes, so that one detailed route takes every
net and the final stage takes it. Before its detailed route, setup at SS
read 0.0 ps with no failing endpoint, hold at FF -21.6 ps on one endpoint
and hold at SS +18.5 ps, at 62% utilization, with 5,610 hold buffers and
the global route overflowed by 354 in the band above the ring row (on M6
and M7, the clock layers). Its detailed route on 14 threads left 114,144
violations after its first iteration (41 min) and 55,251 after its second
(56 min), at a peak of 47.5 GB, and was stopped at the start of its third.
No stage after the detailed route has run, so r37 has no routed timing, final database,
hold-buffer table or sign-off figure yet. The repairs on the routed
database and the second route of their nets (`make eco`, then
`make final FINAL_INPUT=5_4_eco_route`) are no longer part of the flow
or of CI. They stay in the tree and are started that way at `cbda84b`,
where they have not yet been run on the flow's own detailed route.

The last layout that finished is r18: the database of r17 (RTL of
`84b408d`) with the route after the repairs of `30b96ff`
(`runs/r18_eco_route.rst`). Its whole sign-off failed on slack (setup at
SS -203.3 ps, hold in shift mode -42.3 ps), electrical (536 pins over slew
at SS), clocks (port skew 102.9 ps at SS) and the project's clock check
(core_clk skew 181.5 ps and insertion 492.0 ps at SS in r17). Every miss
stands in `signoff/pending` with its figure and cause. The hold-buffer
table in `doc/hold_buffers.rst` is that of r18's final database, and the
layout picture is that of r17. The layout runs of later RTL up to r35
reached at most the repairs after routing, and their figures are in
`runs/README.rst`. Three clock trees have missed the skew limit (the
tool's tree in r17, the branch trunk in r24, the H-tree in r26 and r28),
because the router detours trunk branches through the band above the ring
row (`runs/r27_comb_trials.rst`).

The cell count is 121,998 after synthesis in r36 (against a first estimate
of about 50,000). The 512-bit generator pipeline, the ring packing and
rotation, the statistics and the replay contexts of eight descriptors each
take most of it (`runs/r01_first_synthesis.rst`, `runs/r32_route.rst`).
A frame that would start in the cycle before the first replayed word
leaves as one word with `tx_eop` and `tx_error`, which spec 5.5 allows.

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
| `make route` | Global routing with setup repair, hold repair in five passes by cause and a last setup repair on its parasitics, and detailed routing |
| `make eco` | Not part of the flow: slew, load and setup repair, then hold repair in five passes by cause, on the routed database's extracted parasitics, and routing of the changed nets and of the scan enable nets beside new cells, or of every signal net when more than 10% of them changed; a stop on a pin without access (DRT-1231) gives two tries that also route every net of the named cells, then one of every signal net; `make final FINAL_INPUT=5_4_eco_route` takes its database |
| `make final` | Fill, final database, netlist, SPEF and GDS, from the detailed route |
| `make views` | Hand-off Liberty (one corner a session), LEF, SPEF, netlist, SDC and GDS under `build/cowra_llr/views/` |
| `make signoff` | Rebuilds every result, runs the full `signoff run`, the project's own checks and the read of the views; fails unless all pass |
| `make check-final` | The project's own checks of the final design: clock skew and insertion at SS, TT and FF, SLVT share, hold-buffer table, scan shift, four-state reset, chains and utilization |
| `make hold-table` | Writes the hold-buffer table by cause, `doc/hold_buffers.rst`, from the final database; `HOLD_TABLE_RUN` names the run |
| `make check-views` | Reads every hand-off view with the tool that takes it at the chip top (LEF in OpenROAD, Liberty, netlist, SPEF and SDC in OpenSTA, GDS in KLayout); `VIEWS_DIR` selects the folder |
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
committed files. In r17 `make signoff` ran whole, in a build folder where
`make final` had just built every stage from synthesis, and `make views`
wrote the hand-off views of the routed design there for the first time.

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
