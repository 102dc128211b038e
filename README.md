# Apalis-DMX

Apalis-DMX is the receive deskew and ODU demultiplexer of one 800G FlexO port. It takes the eight
128-bit lane streams from the FEC decoders, finds the FlexO frame in each at any bit offset,
removes up to 400 ns of skew between the eight FlexO instances in SRAM, puts them in instance
order, and splits the OTUC8 payload into up to 32 lower-order ODUs, marking every 16-byte block
with its tributary and as data or stuff. It is built on the ASAP7 kit at 1.0625 GHz (941.176 ps)
as four copies of a hardened lane-pair partition (`dmx_lane_pair`, eight 256x64 SRAMs each, with
memory BIST) and a top level (`apalis_dmx`) that holds the spine.

![Routed lane-pair partition](runs/dmx_lane_pair_route.png)

The routed partition (run pair-pdn-6): eight SRAM macros in four columns hanging from the
south edge, pin channels between facing columns, the 12 um street between the macro rows, the
lanes' search logic in the north band and the spine-facing strip on the east edge.

**Status: the partition is signed off; the top is not.** The partition of run pair-pdn-6 (M5
grid, scan-enable tree and a timing ECO in five passes, the last of which buffers detoured nets)
is main's partition build, and its whole sign-off run ends SIGNOFF PASS with 27 checks
(pair-signoff-8; rebuilt from an empty build folder as pair-pdn-7 and passed again as pair-signoff-9): setup +3.3 ps at SS and hold +14.1 ps at FF in every mode, no slew miss, IR drop
0.17% and 0.19% against the partition's 0.3%. Two of its own targets stay open: the utilization
(59.3% against 53%) and the macros' early clock, whose least lead at FF fell to 28.8 ps against
45 ps when the ECO routed the macro trunk again; hold at the macro inputs is met
(`runs/dmx_lane_pair_pdn.rst`). After the RTL freeze at commit c61f222, two spine changes
with named reasons from the placed-timing reports (commits b6aed7e and 67ab328) brought the
top's placed timing from -286.6 ps to +0.4 ps (run top-place-8).

The top of top-route-17 (commits 6603d89 and e7bee94 on the grid of 05a0912: the `trib_slots`
band under the spine's north-west edge held to 45% at placement and the bus's loads padded, and an
ECO whose slew and setup steps use no BUFx2 or BUFx3) is routed, passed through one ECO pass that
routes every signal net again, and signed off whole (top-signoff-8): SIGNOFF FAIL, 22 checks pass,
among them grid, power, ir, levels, crossings, equiv, rtl, bench, gatesim, mutants and coverage.
The IR drop is met (VDD 1.574%, VSS 1.486% against the top's 1.7%; 1.749% and 1.679% with the
partition's, against 2%). The strip of top-route-16 is gone: the route stage ends at 42 markers
(83) and the ECO pass at 174 (545), now in the spine's south-west corner and at two mux clusters of
the GMP decoder's lane selection, with 167 routing faults, 25 LVS shorts and five small DRC rules
there. Open are setup (-94.6 ps at SS, 152 endpoints, led by two `scan_in` paths; worst logic path
-45.0 ps), one hold path at -8.9 ps, 222 slew pins at SS, and one clock pin of the gated `rd_data`
tree at 88.2 ps against the 60 ps clock slew limit, which failed the clocks check because it had no
pending row in that run. M4.W.3 (734) lies wholly on the kit SRAMs' pins inside the partitions and
stands as a `tool:` row (see Tools). Flat timing (flat-7) reads -68.8 ps setup and -8.9 ps hold at
SS; the scan shift through all 24 chains of the final netlists passes with no macro enabled
(`runs/top_route.rst`, `runs/top_signoff.rst`). Every open item stands in `signoff/pending` and in
the runs table.

Since then (`runs/top_route.rst`, last two sections): the scan inputs' paths are false in func and
mbist, proved structurally by `scripts/check_lockup_paths.sh`; global placement holds its
routability density to 0.80; the ECO gives far clock sinks a buffer of their own and routes in 16
passes; and a new stage (`top-vt`) swaps threshold-voltage flavours on the routed database, which
on top-eco-6's database took setup from -45.0 to +0.2 ps with 834 SLVT cells, slew misses from 222
to 187 pins and hold from -9.8 to -1.9 ps (trial top-vt-0; a sign-off timing run agreed on the
swapped path). ECO margins of 40 ps and 20% (top-eco-7) cost the route 3:16 and 359 markers and
read -107.1 ps on the rerouted wires anyway, so the ECO is back at top-eco-6's margins and leaves
setup to the Vt stage. The whole design was then built again from an empty build folder: the
partition reproduced pair-pdn-6 and passed sign-off again (pair-signoff-9). Commit cf39c42 then
mended two spine faults (a write cut by `hresetn` after `req` rose was lost, and a bad IID masked
the IDLE spread alarm), so the figures above, top-signoff-8's, are of the spine before those
mends. The mended top is laid out again on the same partition: placed at -13.7 ps (top-place-21),
-23.9 ps after the tree (top-cts-19) and -35.3 ps after the route stage's global-route repair
(top-route-20), whose detailed route did not finish in the session; its ECO, the Vt stage and a
sign-off run are still to come. The route markers of the last runs lie where
the spine is densest in signal pins, and a third of its 8 um bins carry 14 or more pins per um2,
so the spine is dense in pins throughout rather than in one cluster. Flat timing and the hand-off
views now fail on negative slack, and the hand-off views judge each port budget against the
outside delay that flat timing measures in the partition's terms; the budgets are still the first
cut, to be reworked from the mended top's flat timing.

![Routed top](runs/apalis_dmx_route.png)

The routed top (run top-route-17 after its ECO pass, top-eco-6): the four partitions, the east
pair mirrored, with the spine between them and the fly-over wires on M6 and M7.

## Targets

Figures come from the runs in `runs/index.rst`, each on the commit and flow that its record names;
the partition's latest are from pair-pdn-6 and pair-signoff-8 and the top's from top-route-17 and top-signoff-8. SRAM figures rest on its abstract, typical-only
model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 941.176 ps at SS, 28 ps setup uncertainty, every mode | met in every mode: setup +3.3 ps at SS, hold +14.1 ps at FF, no slew miss (sign-off, SIGNOFF PASS) | pair-pdn-6, pair-signoff-8 |
| core clock, top | as above | top of top-route-17 after one ECO pass (sign-off): setup -94.6 ps in func and mbist at SS (152 endpoints, led by `scan_in[3]` and `scan_in[2]` into spine SI pins; worst logic path -45.0 ps), -1.4 ps at TT, hold -8.9 ps at one endpoint (-6.8 ps at FF); flat -68.8 ps and -8.9 ps at SS. top-signoff-7 read -102.5 ps over 232 endpoints and -28.8 ps. Estimates before: -1.6 ps placed, -31.4 ps after the tree, -68.9 ps after the global-route repair, -75.8 ps at the routed top's extraction, -24.4 ps after the ECO's repair on those wires, -92.4 ps in the flow's final report | top-signoff-8, flat-7, top-place-18, top-cts-16, top-route-17, top-eco-6 |
| flat timing | no negative setup or hold slack in any mode and corner across both levels (`scripts/flat_timing.sh`) | open: setup -68.8 ps at SS in func and mbist, hold -8.9 ps at SS and -6.8 ps at FF | flat-7 |
| partition port budgets | one set that holds in all four placements, reworked from flat timing with extracted parasitics | open: the first-cut budgets (lane inputs 400 ps, spine inputs 50% and spine outputs 75% of the period) were not reworked; the hand-off file, written from flat-2, reads -513.4 ps setup on the spine inputs (u_pair_2, shift) and -22.2 ps hold on the spine outputs (`scripts/handoff_views.py`) | flat-2, flat-3 |
| throughput | 128 bits per lane per cycle | 128 (`FIGURE lane_bits_per_cycle`) | bench, workload |
| skew absorbed | at least 400 ns (425 words) | 425 words pass; buffer 512 words (481.9 ns), alarm above 480 | bench, skew_limit |
| read latency | at most 8 cycles from read-address issue | 7 cycles, all eight lanes in one cycle (`scripts/targets/read_latency.py`) | workload |
| 10N march | all 32 macros within 4,000 cycles, pass/fail per macro | 2,600 cycles; a stuck bit fails exactly its macro | bench, mbist |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels (top 1,110 and 383, partition 313 and 128) | commit 67ab328 |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 20 of 20; top 28 of 30 and 20 of 20. The top's two survivors stay: a one-stage-shorter core reset pipeline (`u_spine.reset_stage[0]` stuck at 0) releases the core one edge earlier, within the bounds that the specification states, and `u_pair_2.data_read[4]` reset to 1 raises the partition's `rd_valid` for one cycle after reset, which only loads the spine's read-data register once more and changes no top port | CI on commit 67c587f; top again with the reset-release check of `core_reset` (`signoff run --only mutants`) |
| partition cells | about 24,000 | 23,667 synthesized, 22,216 in the final netlist without buffers and ties | pair-signoff-2 |
| spine cells | about 19,000 (sign-off bar 57,000) | 73,527 synthesized (76,031 at the freeze) | top-synth-4 |
| partition utilization | 53% | 53.0% at placement, 59.3% at the final stage (`scripts/targets/utilization.py`) | pair-backend-2, pair-pdn-6 |
| top outline | about 5:1, one partition high, channels at most 12 um | 747.792 x 140.940 um (5.3:1), spine 160 um, channels 11.976 um (718 x 141 um with a 130 um spine until top-floorplan-2) | top-floorplan-3 |
| scan | 24 chains at the top, balanced within 10% | 24 chains of 1,307 to 1,310 flops in the final netlist (0.23%), 25 lockup latches, no synchronizer first stage at a lockup latch (sign-off crossings pass); partition 6 chains of 855/856 | top-eco-6, top-signoff-8, pair-pdn-6 |
| macros off in shift | no `ce_in` while `scan_en` | none of the 32 macros during a shift through all 24 top chains of the final netlists, `scripts/scan_shift.py` | top-eco-6 with pair-pdn-6 |
| early macro clock | at least 45 ps ahead of the collar registers at FF | least lead over a collar's earliest register 28.8 ps at FF (open; 29.4 ps in pair-pdn-5, 45.4 ps in pair-pdn-2); macro inputs meet hold, +18.6 ps at FF in flat timing (`scripts/targets/macro_clock.py`) | pair-pdn-6, flat-5 |
| top constraints | `signoff run --early` | passes on the placed top and on the top after its tree (5 checks each), and on the placed partition | top-place-8, top-cts-3, top-place-15, CI |
| four-state reset | no unknown control output after reset | passes; fails with either reset left out (`scripts/xcheck.sh`) | CI |
| SLVT share | at most 28% of cells | 0% at both levels and assembled (no SLVT cell used) | top-eco-6, pair-pdn-6 |
| static IR drop | 2% per rail, split 1.7% top and 0.3% partition | met: top VDD 1.574% and VSS 1.486% with thirteen M8 pairs, partition 0.17% and 0.19%, both levels 1.749% and 1.679% (sign-off ir passes); top-signoff-6 read 2.237% with seven pairs | top-signoff-8, pair-signoff-8 |
| top routing | no overflow, no DRC marker | top-route-17: 0 overflow at global route (9 extra iterations), 42 markers after 13 passes (83 in top-route-16), 40 of them at two mux clusters of the lane selection at y 100 to 112 um, none under the north edge or at the `clk` pin; after the ECO pass 174 (545), 97 in the spine's south-west corner. Sign-off: 167 routing faults, 40 shorts, 25 LVS shorts and five small DRC rules there; M4.W.3 734, all on the SRAMs' pins inside the partitions (`tool:` row) | top-route-17, top-eco-6, top-signoff-8 |
| partition routing | no DRC marker, LVS clean | 0 markers; sign-off drc and lvs pass | pair-pdn-6, pair-signoff-8 |

## RTL freeze

The RTL is frozen at commit c61f222, after the runs of this table found a BIST status overlap
(busy and done seen together for one cycle) and a register write that one simulator misreads in
netlist form. From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit, and coverage runs in CI. Two spine changes followed for the top's placed
timing (commits b6aed7e and 67ab328, `runs/gmp_pipeline.rst`): an accepted Cm now lands two cycles
later and a register access takes one more wait state, and no other output cycle moved. Commit
cf39c42 mends two faults that new tests showed: a write cut by `hresetn` after `req` rose was
lost in most clock phases, and in IDLE a bad IID masked the spread alarm. The partition outline is 131.976 x 126.900 um (core
130.896 x 125.820 um), which the floorplan derives from 53% utilization at placement; the top is
747.792 x 140.940 um (core 747.792 x 140.400 um, one row short of the north and south edges since
commit 786b2de, so that the edge rows reach the grid), with a spine 160 um wide since commit cee8fbc. Scan flops, the clock tree and hold buffers take the partition to 59% at the
final stage, so a partition sized for 53% at the end would need a core of about 139 x 133 um.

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
| `handoff/` | the partition's pin order and port budgets with their flat-timing slack, written by `scripts/handoff_views.py` (the budget file from flat-2, by the form of the script that read slack alone) |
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
which must fail), and runs the target scripts on their hand-written cases.

`make final-pair gds-pair views-pair` builds the partition to GDS and timing views, and
`make top-gds` the top, each stage into `build/` and again only when the content of one of its
inputs changes. `TOP_ECO=0` passes the routed top to the final stage without the timing ECO, whose passes
(`TOP_ECO_PASSES`, one by default) each repair on the extracted wires and route every signal net
again from the guides (`TOP_ECO_ROUTE_PASSES` detailed-route passes, 16 by default).
`make top-fix` runs the detailed router again on the ECO's routed database, which keeps the clean
nets and works where markers are left, for `TOP_FIX_PASSES` passes; it keeps the result only if it
has fewer markers. Its default is 0, which passes the ECO's database on unchanged, until a trial
shows what the passes gain (`runs/top_route.rst`, last section).
The stage after it (`make top-vt`) keeps every wire and swaps threshold-voltage flavours on the
extracted database: the cells of paths short of setup and the drivers of pins over the slew
limit go to SLVT, and cells of hold misses to RVT where setup allows (`TOP_VT_SWAP=0` leaves it
out). `make top-place-picture` draws the placed top into `runs/`. `FLOW_THREADS` sets the
OpenROAD thread count of the partition's stages (8 by default). `make signoff` builds both
levels, runs the sign-off of each, then flat timing, the hand-off views, the scan shift through
the top's chains and `scripts/targets/run_all.sh`, and fails at the end if any of them failed.
`scripts/flat_timing.sh` times the assembled design in sta and fails on negative setup or hold
slack in any mode and corner (`--judge DIR` judges summaries already written),
`scripts/handoff_views.py build/dmx_lane_pair/dmx_lane_pair.lef constraints/dmx_lane_pair/dmx_lane_pair.sdc build/flat handoff`
writes the hand-off views from it and fails when a group's outside delay breaks its budget in
any placement or a group has negative slack, and
`scripts/scan_shift.py` shifts through the chains of a netlist.
