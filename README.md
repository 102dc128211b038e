# Apalis-DMX

Apalis-DMX is the receive deskew and ODU demultiplexer of one 800G FlexO port. It takes the eight
128-bit lane streams from the FEC decoders, finds the FlexO frame in each at any bit offset,
removes up to 400 ns of skew between the eight FlexO instances in SRAM, puts them in instance
order, and splits the OTUC8 payload into up to 32 lower-order ODUs, marking every 16-byte block
with its tributary and as data or stuff. It is built on the ASAP7 kit at 1.0625 GHz (941.176 ps)
as four copies of a hardened lane-pair partition (`dmx_lane_pair`, eight 256x64 SRAMs each, with
memory BIST) and a top level (`apalis_dmx`) that holds the spine.

![Placed lane-pair partition](runs/dmx_lane_pair_place.png)

The placed partition (run pair-place-2): eight SRAM macros in four columns hanging from the south
edge, pin channels between facing columns, the 12 um street between the macro rows, the lanes'
search logic in the north band and the spine-facing strip on the east edge.

**Status: not signed off.** The partition has been scanned, clock-tree built, routed and streamed
to GDS once (run pair-backend), with 61 route markers where north-edge lane pins sit on the M5
supply straps and a setup miss of 31.1 ps after extraction. No sign-off run of either level has
been made, the top is floorplanned but not placed, and the spine is over its size limit. The open
items stand in `signoff/pending` and in the runs table.

## Targets

Figures come from the runs in `runs/index.rst`, on the commit that adds this README or an earlier
one named in that table. SRAM figures rest on its abstract, typical-only model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941.176 ps at SS, 28 ps setup uncertainty | partition WNS +99.5 ps at placement (ideal clock), -83.3 ps at global route before the select fix | pair-place-3, pair-place-2 |
| throughput | 128 bits per lane per cycle | 128 (`FIGURE lane_bits_per_cycle`) | bench, workload |
| skew absorbed | at least 400 ns (425 words) | 425 words pass; buffer 512 words (481.9 ns), alarm above 480 | bench, skew_limit |
| read latency | at most 8 cycles | 7 by design; all eight lanes aligned in every output cycle | bench, every run |
| 10N march | all 32 macros within 4,000 cycles, pass/fail per macro | about 2,600 cycles; a stuck bit fails exactly its macro | bench, mbist |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 20 of 20; top not judged (tool row in `signoff/pending`) | CI, signoff mutants |
| partition cells | about 24,000 | 23,675 synthesized, 25,651 placed with 2,779 taps | pair-place-3, pair-place-2 |
| spine cells | about 19,000 (sign-off bar 57,000) | 75,636 (66,151 without buffers) | top-synth-2 |
| partition utilization | 53% | 53.0% | pair-place-2 |
| macro street congestion | no overflow | 0 overflow on M2 to M5 | pair-place-2 |
| scan | 24 chains, balanced within 10% | partition: 6 chains of 855/856 flops; top chains not stitched | pair-backend |
| early macro clock | at least 45 ps ahead of the collar registers at FF | 49.2 ps at FF, 81.0 ps at SS | pair-backend |
| partition routing | no DRC marker | 61 markers (lane pins on M5 straps) | pair-backend |
| SLVT share | at most 28% of cells | 0% (no SLVT cell used) | pair-place-2 |
| setup at SS, hold at SS and FF, all modes | no violation | partition func: setup -31.1 ps, hold 0.0 ps after extraction (own report, not sign-off); top not run | pair-backend |
| static IR drop | 2% per rail (top 1.7%, partition 0.3%) | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (clock gate, synchronizers), `pair/` the partition, `spine/` the spine, `apalis_dmx.sv` the top |
| `tb/` | the self-checking top-level testbench and the project's SRAM model |
| `model/` | the Python reference model and the writer of `tests/cases/` |
| `doc/` | specification, interface specification, design review table |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts by stage and level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | CI and the floorplan and scan target check |
| `runs/` | the runs table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with
read_slang), OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and jq,
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

The test command is `bash .ci/run`. It runs `signoff run --only lock,design,bench,mutants` on
both levels, synthesizes and places the partition with the flow's checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply connections), synthesizes the
top, runs `signoff run --early` on both levels, and holds the placed partition to the floorplan
targets with `scripts/check_floorplan.py`, which must also fail on the bad floorplans in
`tests/cases/`.

`make place-pair`, `make groute-pair`, `make scan-pair`, `make cts-pair`, `make route-pair`,
`make gds-pair` and `make views-pair` build the partition stage by stage into `build/`, and
`make top-synth` and `make top-floorplan` build the top. A partition stage reruns only when the
content of one of its inputs changes. `make signoff` is meant to rebuild every level and run the
sign-off; today it stops after the partition's global route and the top's placement.
