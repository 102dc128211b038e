# Apalis-DMX

Apalis-DMX is the receive deskew and ODU demultiplexer of one 800G FlexO port. It takes the eight
128-bit lane streams from the FEC decoders, finds the FlexO frame in each at any bit offset,
removes up to 400 ns of skew between the eight FlexO instances in SRAM, puts them in instance
order, and splits the OTUC8 payload into up to 32 lower-order ODUs, marking every 16-byte block
with its tributary and as data or stuff. It is built on the ASAP7 kit at 1.0625 GHz (941.176 ps)
as four copies of a hardened lane-pair partition (`dmx_lane_pair`, eight 256x64 SRAMs each, with
memory BIST) and a top level (`apalis_dmx`) that holds the spine.

![Routed lane-pair partition](runs/dmx_lane_pair_route.png)

The routed partition (run pair-pdn-9): eight SRAM macros in four columns hanging from the
south edge, pin channels between facing columns, the 12 um street between the macro rows, the
lanes' search logic in the north band and the spine-facing strip on the east edge.

**Status: neither level is signed off on main's flow.** Main's partition build is pair-pdn-9:
the flow with the scan twins placed from the start, the core sized for 54% at the final stage and
the reworked port budgets (`rd_valid` at 750 ps). Its whole sign-off run (pair-signoff-12,
`--record`) ends SIGNOFF OPEN with 25 checks passed: it meets setup (+1.1 ps at SS) and hold
(+14.3 ps at FF) in every mode and corner and passes LVS, routing, DRC, IR, crossings, gate-level
simulation and the macros' checks, and two checks stay open on the pending list: electrical (the clk
pin's net, 329.8 ps of slew at a tree root at SS against 320, since the pin is on the east edge
and the tree's roots stand 34 to 67 um west of it) and clocks (3 register clock pins at 118.3 ps
at TT against 60, one detoured leaf wire). Its utilization (54.55%) and the macros' early clock
(51.4 ps at FF) now meet their targets; the port registers' clock spread (44.5 ps against 30) does
not (`runs/dmx_lane_pair_pdn.rst`). The previous partition, pair-pdn-7 on the first-cut budgets,
passed whole (pair-signoff-9). After the RTL freeze at commit c61f222, two spine changes
with named reasons from the placed-timing reports (commits b6aed7e and 67ab328) brought the
top's placed timing from -286.6 ps to +0.4 ps (run top-place-8).

The top of main's flow, with the spine mends of commit cf39c42 (a write cut by `hresetn` after
`req` rose is performed once; the IDLE alarms are raised from separate conditions), is laid out
on the final views of pair-pdn-9 and run through the whole sign-off (top-signoff-10, `--record`,
`runs/top_signoff.rst`): placement and scan (top-place-24), the tree at -57.5 ps (top-cts-20),
global route and repair and one detailed-route pass (top-route-22), an ECO pass that routes all
91,251 signal nets again to no marker (top-eco-9), and the Vt stage (top-vt-3). That stage first
swaps the clock drivers of port registers far from their clock's mean, then 1,163 cells to SLVT.
Sign-off meets setup in every mode and corner (+0.8 ps at SS), the static IR drop (1.593% on VDD
and 1.282% on VSS against 1.7%, with the bump map that `scripts/bump_map.py` writes from the die and
`make signoff` checks against the built top), the port registers' clock spread (24.7 ps against
47.1 ps at SS), routing, LVS, clocks, crossings, equivalence, gate-level simulation and mutants,
and its figures are recorded in `runs/signoff.csv`. Open on the pending list: hold at 2 endpoints
(-11.9 ps at FF and -5.6 ps at TT, scan hops in the spine), 165 pins over the slew limit at SS,
the spine's cell count (65,797 against 57,000), DRC rule M4.W.3 (767 markers, all on the SRAMs'
pins inside the partitions, a `tool:` row) and the partition's open report. Flat timing (flat-10)
meets setup (+0.8 ps at SS) and misses hold by 12.2 ps at SS, at partition outputs into spine
registers, and by 11.9 ps at FF.

The partition's port budgets are reworked from flat timing of an earlier top with both levels'
extracted parasitics (flat-9r): five groups, since `mem_phase` and `rd_valid` reach far beyond
their neighbours; `rd_valid` then came down from 780 to 750 ps, since the partition's own part
of that path (a register clocked 37.6 ps after the mean, 110 ps to the pin) missed by 14.6 ps. On
the top of main's flow (flat-10) three of them break, each a listed miss: the lane inputs reach
551.6 ps outside against 540, the spine inputs 2,873.1 ps in shift against 2,600, and the spine
outputs' minimum of -60 ps is -195.2 ps at SS, where those outputs miss hold by 12.2 ps; after the
top's hold repair that minimum follows the partition's own clock-to-output at each corner.
Main's partition flow swaps the flops to their scan twins before global placement and sizes the
core for 54% at the final stage (136.944 x 132.300 um, 50.3% placed), the top's outline follows
the partition (771.984 x 147.420 um), and the top's tree takes the partition's latency from its
views.

![Routed top](runs/apalis_dmx_route.png)

The routed top of main's flow (top-eco-9 after the Vt stage top-vt-3, on the partition of
pair-pdn-9, judged by the whole sign-off run top-signoff-10 with the items above open): the four
partitions, the east pair mirrored, with the spine between them and the fly-over wires on M6 and
M7.

## Targets

Figures come from the runs in `runs/index.rst`, each on the commit and flow that its record names;
the partition's figures are from main's build pair-pdn-9 and its sign-off pair-signoff-12 (the last passing partition was pair-pdn-7, pair-signoff-9) and the top's from top-eco-9, top-vt-3 and top-signoff-10. SRAM figures rest on its abstract, typical-only
model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 941.176 ps at SS, 28 ps setup uncertainty, every mode | timing met in every mode: setup +1.1 ps at SS, hold +14.3 ps at FF; open: slew 329.8 ps at the clk pin's tree root at SS (limit 320) and clock-pin slew 118.3 ps at TT at 3 registers (limit 60). pair-pdn-7 on the first-cut budgets passed whole (+3.3, +14.1) | pair-pdn-9, pair-signoff-12, pair-signoff-9 |
| core clock, top | as above | the top of main's flow on pair-pdn-9 after one ECO pass and the Vt stage (sign-off, top-signoff-10): setup met in every mode and corner (+0.8 ps at SS); hold met at SS and missed at FF by 11.9 ps at 2 endpoints and at TT by 5.6 ps at 2 (`u_spine/rd_data[444]_reg/QN` to `u_spine/u_ts_demux/slot_written[107]_reg/SI` and `u_spine/out_tag[3]_reg/QN` to `u_spine/odu_data[627]_reg/SI`, scan hops in the spine). Flow estimates: -57.5 ps after the tree, -64.1 ps after the global-route repair, -127.0 ps on the ECO's rerouted wires and +0.8 ps (hold -14.0 ps) after the Vt swaps | top-signoff-10, flat-10, top-place-24, top-cts-20, top-route-22, top-eco-9, top-vt-3 |
| flat timing | no negative setup or hold slack in any mode and corner across both levels (`scripts/flat_timing.sh`) | open: setup met (+0.8 ps at SS); hold -12.2 ps at SS in every mode (partition outputs into spine registers, -675.0 ps in all) and -11.9 ps at FF (2 endpoints, a scan hop in the spine) | flat-10 |
| partition port budgets | one set that holds in all four placements, reworked from flat timing with extracted parasitics | reworked from flat-9r into five groups (lane inputs 540 ps, spine inputs 490, `mem_phase` 600, spine outputs 450 with a minimum of -60, `rd_valid` 750; shift 2200, 2600, 600, 3000, 750). Open on the top of main's flow with pair-pdn-9 (flat-10): lane inputs 551.6 ps outside at u_pair_0 at SS, spine inputs 2,873.1 ps in shift at u_pair_3, and the spine outputs' minimum -195.2 ps at SS at u_pair_1; `mem_phase` (537.4 ps), spine outputs' maximum (445.1 ps) and `rd_valid` (694.9 ps) hold (`handoff/dmx_lane_pair_budgets.csv`) | flat-9r, flat-10, pair-signoff-12 |
| throughput | 128 bits per lane per cycle | 128 (`FIGURE lane_bits_per_cycle`) | bench, workload |
| skew absorbed | at least 400 ns (425 words) | 425 words pass; buffer 512 words (481.9 ns), alarm above 480 | bench, skew_limit |
| read latency | at most 8 cycles from read-address issue | 7 cycles, all eight lanes in one cycle (`scripts/targets/read_latency.py`) | workload |
| 10N march | all 32 macros within 4,000 cycles, pass/fail per macro | 2,600 cycles; a stuck bit fails exactly its macro | bench, mbist |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels (top 1,110 and 383, partition 313 and 128) | commit 67ab328 |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 20 of 20; top 28 of 30 and 20 of 20. The top's two survivors stay: a one-stage-shorter core reset pipeline (`u_spine.reset_stage[0]` stuck at 0) releases the core one edge earlier, within the bounds that the specification states, and `u_pair_2.data_read[4]` reset to 1 raises the partition's `rd_valid` for one cycle after reset, which only loads the spine's read-data register once more and changes no top port | CI on commit 67c587f; top again with the reset-release check of `core_reset` (`signoff run --only mutants`) |
| partition cells | about 24,000 | 23,667 synthesized, 22,216 in the final netlist without buffers and ties | pair-signoff-2 |
| spine cells | about 19,000 (sign-off bar 57,000) | 73,527 synthesized (76,031 at the freeze) | top-synth-4 |
| partition utilization | 53% | 54.55% at the final stage (`scripts/targets/utilization.py`, 53 +- 2%), 50.2% placed; the core is sized for 54% at the final stage with the scan twins placed from the start (pair-pdn-7 had 59.3%) | pair-pdn-9 |
| top outline | about 5:1, one partition high, channels at most 12 um | derived from the partition: 771.984 x 147.420 um (5.2:1), spine 160 um, channels 12.0 um; judged whole by sign-off in top-signoff-10 | top-place-24, top-signoff-10 |
| scan | 24 chains at the top, balanced within 10% | 24 chains of 1,307 to 1,310 flops in the final netlist (0.23%), 25 lockup latches, no synchronizer first stage at a lockup latch (sign-off crossings pass); partition 6 chains of 855/856 | top-vt-3, top-signoff-10, pair-pdn-9 |
| macros off in shift | no `ce_in` while `scan_en` | none of the 32 macros during a shift through all 24 top chains of the final netlists, `scripts/scan_shift.py` | top-vt-3 with pair-pdn-9 |
| early macro clock | at least 45 ps ahead of the collar registers at FF | least lead over a collar's earliest register 51.4 ps at FF (u_sram_l1_c3; 28.8 ps in pair-pdn-6), `scripts/targets/macro_clock.py`; macro inputs meet hold in sign-off | pair-pdn-9 |
| top constraints | `signoff run --early` | passes on the placed top and on the top after its tree (5 checks each), and on the placed partition | top-place-8, top-cts-3, top-place-15, CI |
| four-state reset | no unknown control output after reset | passes; fails with either reset left out (`scripts/xcheck.sh`) | CI |
| SLVT share | at most 28% of cells | top 1.31% of its cells (1,163 SLVT cells after the Vt stage), assembled 0.55%, partition none (`scripts/targets/slvt_share.py`) | top-vt-3, pair-pdn-9 |
| static IR drop | 2% per rail, split 1.7% top and 0.3% partition | top 1.593% (VDD, 11.2 mV at u_pair_2) and 1.282% (VSS), sign-off ir passes; the own estimate on the floorplan read 1.605% and 1.284%. Partition 0.17% and 0.19%; both levels 1.773% and 1.472% | top-signoff-10, top-ir-3, pair-signoff-8 |
| top routing | no overflow, no DRC marker | 0 overflow at global route (after extra iterations, top-route-22); the ECO pass routes all 91,251 signal nets again to 0 markers (16 passes, top-eco-9). Sign-off routing and LVS pass; DRC finds only M4.W.3 (767, all on the SRAMs' pins inside the partitions, `tool:` row) | top-route-22, top-eco-9, top-signoff-10 |
| partition routing | no DRC marker, LVS clean | 0 markers; sign-off drc, routing and lvs pass | pair-pdn-9, pair-signoff-12 |

## RTL freeze

The RTL is frozen at commit c61f222, after the runs of this table found a BIST status overlap
(busy and done seen together for one cycle) and a register write that one simulator misreads in
netlist form. From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit, and coverage runs in CI. Two spine changes followed for the top's placed
timing (commits b6aed7e and 67ab328, `runs/gmp_pipeline.rst`): an accepted Cm now lands two cycles
later and a register access takes one more wait state, and no other output cycle moved. Commit
cf39c42 mends two faults that new tests showed: a write cut by `hresetn` after `req` rose was
lost in most clock phases, and in IDLE a bad IID masked the spread alarm. The partition's floorplan sizes its core for 54% utilization at the final stage,
with the scan twins placed from the start and the growth after synthesis of pair-pdn-7: core
136.944 x 132.300 um, die 138.024 x 133.380 um, 50.3% placed. The top's outline follows from the
partition (edge margins, four partitions, four 12 um channels and a 160 um spine; the partition
and 7 um above and below it): 771.984 x 147.420 um, core one row short of the north and south
edges. The signed-off builds so far (pair-pdn-7 and the tops on it) were made with the earlier
sizing for 53% at placement: 131.976 x 126.900 um and 747.792 x 140.940 um.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (clock gate, synchronizers), `pair/` the partition, `spine/` the spine, `apalis_dmx.sv` the top |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/` | the Python reference model and the writer of `tests/cases/` |
| `doc/` | specification, interface specification, design review table |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts by stage and level, the shared ECO and flat timing |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | CI, the floorplan check, the target scripts, the four-state and scan shift simulations, flat timing |
| `tests/` | testbench vectors and hand-written cases, and the small benches of the own scripts |
| `handoff/` | the partition's pin order, port budgets against the outside delays of flat timing and the port groups' slack, written by `scripts/handoff_views.py` from flat-10 |
| `runs/` | the runs table, run records, layout pictures and the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
read_slang), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and jq,
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

One sign-off item stands on the pending list as a limit of the command rather than of the design.
At the top, the drc check counts the M4.W.3 edges of the partition's power-via pads on the kit
SRAM's 96 nm supply bars inside the partitions. The partition's own run treats the SRAM, which has
no layout, as its LEF pins and does not count markers on them, and passes on the same GDS; at the
top the SRAM sits inside the partition macro and is neither drawn nor excused. The row's reason
starts with `tool:`, and `scripts/targets/nested_macro_drc.py` stands in: it places every SRAM's
pins through both levels and fails on any marker of the rule off them (run by
`scripts/targets/run_all.sh`, with bad cases in `tests/cases/`).

## Use

The test command is `bash .ci/run`. It runs `signoff run --only lock,design,bench,mutants,coverage`
on both levels, synthesizes and places the partition with the flow's checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply connections), synthesizes the
top, runs `signoff run --early` on both levels, holds the placed partition to the floorplan
targets with `scripts/check_floorplan.py` (which must also fail on the bad floorplans in
`tests/cases/`), runs the four-state check with and without a reset, compares the GMP decoder with its frozen
version (`tests/gmp_compare/run.sh`, which must also fail on a broken copy), runs the verdicts of
flat timing and of the hand-off views on hand-written summaries (one met, one with negative slack,
which must fail), runs the target scripts on their hand-written cases, and holds the sign-off
bump map to the top's die with `scripts/bump_map.py` (which must also fail on the map of the
earlier die).

`make final-pair gds-pair views-pair` builds the partition to GDS and timing views, and
`make top-gds` the top, each stage into `build/` and again only when the content of one of its
inputs changes. The top's global route and repair (`make top-groute`) and its detailed route are
stages of their own, so a cut-off detailed route restarts from `groute.odb`; the detailed route
runs `TOP_ROUTE_PASSES` passes, 1 by default, since the ECO routes every signal net again (13
when `TOP_ECO=0`). `TOP_ECO=0` passes the routed top to the final stage without the timing ECO, whose passes
(`TOP_ECO_PASSES`, one by default) each repair on the extracted wires and route every signal net
again from the guides (`TOP_ECO_ROUTE_PASSES` detailed-route passes, 16 by default).
`make top-fix` runs the detailed router again on the ECO's routed database, which keeps the clean
nets and works where markers are left, for `TOP_FIX_PASSES` passes; it keeps the result only if it
has fewer markers. Its default is 0, which passes the ECO's database on unchanged, until a trial
shows what the passes gain (`runs/top_route.rst`, last section).
The stage after it (`make top-vt`) keeps every wire and swaps threshold-voltage flavours on the
extracted database: the cells of paths short of setup and the drivers of pins over the slew
limit go to SLVT, and cells of hold misses to RVT where setup allows (`TOP_VT_SWAP=0` leaves it
out). Ahead of those swaps it takes the clock driver of each port register more than 37.6 ps
(80% of sign-off's bound) from its clock's port registers' mean arrival at SS to SLVT where the
register is late and to RVT where it is early, and the next driver up the tree in a later round
where that is not enough (`flow/apalis_dmx/port_clock.tcl`). `make top-place-picture` draws the placed top into `runs/`, and
`make top-ir-estimate` estimates the top's static IR drop on its floorplan with the bump map that
`scripts/bump_map.py` gives the die (`flow/apalis_dmx/ir_estimate.tcl`). `FLOW_THREADS` sets the
OpenROAD thread count of the partition's stages (8 by default). `make signoff` builds both
levels, checks the top's bump map against its die (`scripts/bump_map.py`), runs the sign-off of each, then flat timing, the hand-off views, the scan shift through
the top's chains and `scripts/targets/run_all.sh`, and fails at the end if any of them failed.
`scripts/flat_timing.sh` times the assembled design in sta and fails on negative setup or hold
slack in any mode and corner (`--judge DIR` judges summaries already written),
`scripts/handoff_views.py build/dmx_lane_pair/dmx_lane_pair.lef constraints/dmx_lane_pair/dmx_lane_pair.sdc build/flat handoff`
writes the hand-off views from it and fails when a group's outside delay breaks its budget in
any placement or a group has negative slack, and
`scripts/scan_shift.py` shifts through the chains of a netlist.
