Top sign-off, flat timing and hand-off views
============================================

First whole sign-off run of the top (top-signoff-1)
---------------------------------------------------

``signoff run signoff/apalis_dmx.toml -j 8`` ran on the routed top of top-route-6 (commit 67ab328,
flow of commit 5c3bb6c, no ECO) with the partition of pair-backend-2, in every mode and corner, in
61 minutes. Its verdict::

    SIGNOFF FAIL apalis_dmx (not signed off): 17 passed; failed: equiv, rtl, crossings, grid, routing, ir, drc, lvs, electrical, record; open: size, slack, levels; not applicable: frozen, antenna, rebuilt, faults

The bench, gate-level simulation, coverage, mutants, design, structure, placement, macros,
power, parasitics, corners, clocks, exceptions, constraints and SDC checks pass. The misses, each
now a row in ``signoff/pending``:

=============  ===========================================================================
check          what the run found
=============  ===========================================================================
slack          func SS setup -312.1 ps (888 of 22,863 endpoints, -45.39 ns in all), FF hold
               -52.1 ps (lane inputs into ``u_pair_0``), output setup -114.9 ps on odu_data
electrical     8,868 pins over 320 ps slew at SS, worst 2.771 ns on the scan_mode net into
               the scan-out gates, 6,819 of them in the GMP decoder; 7 pins over capacitance
routing, drc   the router's 562 markers; DRC's M2 and M3 corner spacing (2,375 and 9,094)
               and M4 spacing and bends sit in the same corner at x 300 to 320 um
lvs            62 shorts at those markers, and 11 database wires missing from the GDS
grid, ir       the VSS rail of row 0 on the die's south edge reaches no strap (775 pins
               cut off); VDD drop 3.35% at ``u_pair_3`` against the top's 1.7%
equiv, rtl     24 ``u_pair_3/scan_in`` pins differ from the synthesized netlist and the RTL
crossings      the lockup latch ``scan_lockup_23_24`` (hclk) into ``u_pair_3``'s chain (clk)
               had no entry; one has been added with its reason
levels         the partition's report predates the spine's RTL changes and says FAIL
size           65,551 cells (buffers and ties aside) against 57,000
record         ``runs/signoff.csv`` had no row for the top; a second run writes it
=============  ===========================================================================

Most of the timing and electrical misses have one cause: the routed top had no repair after the
tree, so the long nets of scan_mode, scan_en and the west ports run unbuffered. Most of the
layout misses have another: the congested south-west corner of the spine. The equivalence
difference on ``u_pair_3``'s scan inputs was not explained in this session.

Second run with the record (top-signoff-2)
------------------------------------------

After the pending rows, the lockup crossing's entry and the partition's new run (pair-signoff-3)
landed at commit 1f96d12, the whole run was repeated on the same database with ``--record``
(67 minutes), which wrote the top's rows of ``runs/signoff.csv``::

    SIGNOFF OPEN apalis_dmx (not signed off): 18 passed; open: size, equiv, rtl, grid, routing, ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The crossings check now passes, and every other miss is the same as in top-signoff-1 and stands on
its pending row. The top is not signed off.

Flat timing (flat-1)
--------------------

``scripts/flat_timing.sh`` read both levels' final netlists and extracted parasitics (the
partition's for each of the four copies) in sta, every mode at SS and FF::

    flat: func slow worst slack max -449.2 tns max -64310.4 worst slack min -108.0 tns min -46160.2
    flat: func fast worst slack max -278.5 tns max -2870.7 worst slack min -109.6 tns min -78429.0
    flat: mbist slow worst slack max -449.2 tns max -64310.4 worst slack min -108.0 tns min -46160.2
    flat: mbist fast worst slack max -278.5 tns max -2870.7 worst slack min -109.6 tns min -78429.0
    flat: shift slow worst slack max -1808.6 tns max -10596743.0 worst slack min -292.6 tns min -58175.7
    flat: shift fast worst slack max -446.0 tns max -366042.9 worst slack min -201.5 tns min -86736.7

The flat run sees the paths inside the partitions that the top's own run does not. In shift the
worst path is scan_en into ``u_pair_3``'s read-data rows (-1,808.6 ps, the unbuffered scan_en
net), and the worst hold is in the AHB front end's write-data registers (-292.6 ps at SS). In
func the flat hold misses are odu_data outputs at FF (-109.6 ps).

Partition ports over the four placements, func at SS (worst setup and hold slack of each group,
in ps)::

    u_pair_0 lane_inputs 258 max 0.8 min 201.0
    u_pair_0 spine_inputs 19 max 140.4 min 108.1
    u_pair_0 spine_outputs 361 max 69.3 min 278.9
    u_pair_1 lane_inputs 258 max -25.4 min 245.7
    u_pair_2 lane_inputs 258 max -33.9 min 258.6
    u_pair_3 lane_inputs 258 max -64.7 min 272.4
    u_pair_3 spine_outputs 361 max 17.0 min 222.8

Hand-off views
--------------

``scripts/handoff_views.py`` wrote ``handoff/dmx_lane_pair_pins.csv`` (642 pins, from the
partition's abstract) and ``handoff/dmx_lane_pair_budgets.csv`` (the three budget groups of the
partition's SDC with their worst slack over the four placements, every mode and both corners).
The budgets were not changed: the lane-input budget misses setup by 64.7 ps at ``u_pair_3`` and the
spine-input budget by 1,808.6 ps in shift, and both misses come from the top's unrepaired nets, so
a new budget follows the next routed top and is not set from this one.

Other scripts on the final netlists
-----------------------------------

``scripts/scan_shift.py`` shifted through all 24 top chains of the final netlists (31,411 flops,
1,510 shift cycles) with no wrong bit and no macro enabled while scan_en was high
(``runs/scan_shift_top_excerpt.txt``). ``scripts/targets/run_all.sh`` on the final databases put
the SLVT share at 0% at both levels and assembled, the top's chains at 24 within 0.23%, and the
read latency at 7 cycles; the top's IR figure could not be read from the failed ir check
(``runs/targets_excerpt.txt``).

Equivalence of the partitions' scan inputs (equiv-2, rtl-2)
-----------------------------------------------------------

The equiv and rtl checks of top-signoff-1 and -2 failed on the macros item, on all 24 partition
scan inputs (six on each partition, listed from ``u_pair_3``), not on ``u_pair_3`` alone as the
first pending row said::

    fail  24 of 1124 macro inputs differ from the synthesised netlist: u_pair_3/scan_in[0], ...

In the RTL each partition's ``scan_in`` is wired to the top's ``scan_in`` port. After scan
insertion it comes from the lockup latch at the end of a spine segment, which neither the RTL nor
the synthesized netlist has, so no match can exist. In functional mode the partition's scan input
is unused: inside the partition it reaches only scan flops' SI pins, which scan_en = 0 deselects,
and the partition's own equiv and rtl checks prove it with scan_en held at 0. The top's
``[[inserted]]`` entry now also holds the four partitions' ``scan_in`` pins at 0. Both checks were
run alone on the top-route-6 netlist (``--only equiv``, ``--only rtl``) with that setting:

=====================  ===================================  ===================================
check                  top-signoff-2                        with the held pins (equiv-2, rtl-2)
=====================  ===================================  ===================================
equiv                  open, macros 24 of 1124 differ       all 7 items pass (52 s)
rtl                    open, macros 24 of 1124 differ,      all 7 items pass (521 s)
                       16 registers undecided
=====================  ===================================  ===================================

The 16 undecided registers of rtl went with the macro difference. The RTL's ``min_key[0]`` still
has no partner in the final netlist, and bits 8 to 31 of the AHB write-data registers exist only
in the final netlist (synthesis keeps them as scan flops while the RTL reads only bits 7 to 0).
Neither is a difference. Both pending rows are removed.

Whole run of the routed top of top-route-9 (top-signoff-3)
----------------------------------------------------------

``signoff run signoff/apalis_dmx.toml -j 8 --record`` ran on the routed top of top-route-9 (flow of
commit ac564df, nine detailed-route passes, no timing ECO) with the partition of pair-signoff-3, in
62 minutes::

    SIGNOFF FAIL apalis_dmx (not signed off): 20 passed; failed: grid; open: size, routing, ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The grid check passes on this floorplan (every VDD and VSS pin and shape connected) and fails only
because its pending row must go, so the row has been removed. Equiv and rtl pass on this netlist
too (10,881 registers of the synthesized netlist and 10,937 of the RTL proved equal).

=============  ===================================  ===========================================
check          top-signoff-2 (top-route-6)          top-signoff-3 (top-route-9)
=============  ===================================  ===========================================
setup, func    -312.1 ps                            -90.0 ps (GMP decoder, 561 endpoints)
output setup   -114.9 ps                            -43.5 ps (``odu_data[803]``)
hold, func FF  -52.1 ps                             -7.6 ps (``u_pair_1`` read data, 55)
setup, shift   -239.1 ps                            -1,345 ps (``scan_en``, 6,056 endpoints)
hold, shift    met                                  -423 ps at SS (hclk to clk, 48 endpoints)
slew           8,868 pins, worst 2,771 ps           1,114 pins, worst 829 ps
port buffers   met                                  780 lane inputs unbuffered
IR drop        VDD 3.35%                            VDD 3.43%, VSS 3.25%
grid           775 VSS pins cut off                 met
=============  ===================================  ===========================================

Three of the new misses are the flow's, and each has been traced:

* ``scan_en`` reaches the spine's scan flops through a chain of 19 ``BUFx24`` in series, each
  driving about 90 flops and the next buffer (3.13 ns from the port to the last ``SE`` pin). This
  is how ``repair_design`` buffers a net of 10,900 loads, as in the partition (pair-pdn).
* The placement stage's ``remove_buffers`` takes the port buffers between the lane pins and the
  partition pins too, so 780 of the 1,032 lane inputs reach a partition pin with nothing between
  (the other 252 got a hold buffer later).
* The shift repair of the tree and route stages reads the shift constraints on top of the
  functional ones, and ``read_sdc`` adds to what is loaded, so the functional
  ``set_false_path -hold`` between hclk and clk stayed and hid the shift crossings. With the
  spine's clock delayed to 715 ps at SS to meet the partitions' port registers, and hclk at
  200 ps, the AHB front end's write data reach the core registers 423 ps early. Taking the two
  hold exceptions out before the shift repair shows -500 ps on the tree database of top-route-9.

The slew misses and most of the setup misses remain from the missing ECO after the route, and the
routing, DRC and LVS misses from the spine's south-west corner. The IR drop has not been
diagnosed yet.

Flat timing of top-route-9 (flat-2)
-----------------------------------

``FLAT_JOBS=3 scripts/flat_timing.sh`` read the final netlists and extracted parasitics of
top-route-9 and of the partition of pair-signoff-3, three sessions at a time (``FLAT_JOBS`` is new;
six sessions side by side took about 30 GB)::

    flat: func slow worst slack max -134.4 tns max -13075.6 worst slack min -53.6 tns min -1139.2
    flat: func fast worst slack max 84.7 tns max 0.0 worst slack min -18.4 tns min -1813.5
    flat: shift slow worst slack max -1254.1 tns max -2036059.6 worst slack min -423.3 tns min -19624.0
    flat: shift fast worst slack max -504.3 tns max -218641.5 worst slack min -260.6 tns min -13137.6

(mbist reads the same as func.) Every port group of every placement now meets setup in func, where
flat-1 missed the lane inputs by up to 64.7 ps:

===========  ===============  ===============  ================
placement    lane inputs      spine inputs     spine outputs
===========  ===============  ===============  ================
u_pair_0     +228.0 / +45.6   +106.7 / +305.0  +315.3 / +27.3
u_pair_1     +194.0 / +61.6   +99.5 / +316.2   +488.2 / -22.2
u_pair_2     +199.8 / +56.0   +59.3 / +409.0   +461.6 / -16.8
u_pair_3     +223.3 / +44.3   +429.1 / +399.3  +260.8 / +23.1
===========  ===============  ===============  ================

(worst setup / worst hold slack in ps, func at SS). The remaining port misses are the spine
inputs in shift (-169.4 to -513.4 ps at SS, ``scan_en`` through the buffer chain above) and hold
on the inner partitions' read data into the spine's ``rd_data`` registers (-22.2 ps flat against
-5.8 ps on the partition's views in top-signoff-3; the views' min arcs are about 16 ps more
optimistic than the flat path). Both are the top's to fix, so the partition's budgets stay as
they are, and ``handoff/dmx_lane_pair_budgets.csv`` was written again from this run by
``scripts/handoff_views.py``. The func setup misses of the flat run are the top's own (the
``odu_data`` outputs and the GMP decoder). Its worst func hold is ``scan_in[18]`` into the SI pin of
``bist_busy_in[0]`` (-53.6 ps at SS), where the input delay counts from a clock arrival of 552.5 ps
against 727.6 ps at the flop. The top's SDC sets its input delays at the mean clock arrival of the
registers it finds, and in the flat design these include the partitions' own registers, so this
figure is not the top's own (top-signoff-3 has no scan_in hold miss); it was not checked further.

Own scripts on the routed top of top-route-9
--------------------------------------------

``scripts/scan_shift.py apalis_dmx`` on the final netlists of top-route-9 and the partition shifted
through all 24 chains (31,411 flops, 1,307 to 1,310 a chain, 1,510 shift cycles) with no wrong bit
and no macro enabled while scan_en was high (``runs/scan_shift_top_excerpt.txt``), so the band
segments and the lockup latches of the new scan stage shift correctly.
``scripts/targets/run_all.sh`` (which now takes the sign-off reports from ``PARTITION_REPORT``
and ``TOP_REPORT``) read top-signoff-3 for the IR lines: SLVT 0% at both levels, 24 chains
within 0.23%, read latency 7 cycles, and the top's drop of 3.43% (VDD) and 3.25% (VSS) over its
1.7% share, 4.0% with the partition's 0.569% (``runs/targets_excerpt.txt``).

Sign-off of top-route-11 (top-signoff-4)
----------------------------------------

The routed top of top-route-11, with no timing ECO, went through a whole run with ``--record``
(``-j 8``, 55 minutes), against the partition of pair-pdn-5::

    SIGNOFF FAIL apalis_dmx (not signed off): 18 passed; failed: crossings, power, clocks; open: size, routing, ir, drc, lvs, slack, electrical, levels; ...

The partition's own run was still writing its report when this one started, so ``power``,
``ir`` and ``levels`` stopped on "there is no file build/signoff/dmx_lane_pair/report.json".
They were run again alone once the report stood (top-signoff-4b, below).

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-3 (top-route-9)
     - top-signoff-4 (top-route-11)
   * - setup at SS (func)
     - -90.0 ps, 561 endpoints
     - -466.4 ps, 937 endpoints (``odu_data[982]_reg`` to ``frame_phase[72]_reg``)
   * - output setup at SS
     - -43.5 ps
     - -836.2 ps at ``odu_data[987]``, 155 outputs
   * - hold at FF
     - -7.6 ps
     - -128.2 ps, 1,515 endpoints (``lane_data[933]`` into ``u_pair_3``)
   * - slew and capacitance at SS
     - 1,114 pins
     - 4,387 pins (worst 1,836 ps at ``output2157/A``), 151 over capacitance
   * - port clock skew
     - met
     - 154.8 ps against 47.1 ps, 1,024 of 1,096 port registers (the ``odu_data`` registers)
   * - crossings
     - met
     - ``u_ready_sync.stage_1_reg`` feeds the lockup latch ``scan_lockup_23_24``
   * - router and DRC faults
     - south-west corner
     - south band at x = 410 to 420 um, y = 4 to 16 um; 177 LVS shorts
   * - grid, structure, equiv, rtl, bench, gatesim, mutants, coverage
     - pass
     - pass

Nearly every timing and electrical miss lies in the south band. The ``odu_data`` registers there
see their clock up to 155 ps late, the inverters after them drive up to 82.7 fF
(``u_spine/_07515_``), and the router's detours left the DRC faults in the same 10 um square
(30,140 M4 spacing, 46,345 M4 width and 97,159 M5 bend faults). The lane-input hold miss into
``u_pair_3`` (-128.2 ps) read +10.0 ps on the route stage's estimate.

Two faults are the flow's own. The chain stitching put a synchronizer's first stage ahead of a
lockup latch (fixed in ``flow/apalis_dmx/scan.tcl``, commit ef0c767, not yet run through the
top). The grid's M9 straps of 6.4 um break the kit's 2 um limit on M9 width (``M9.W.5``, 38
shapes), which our own IR analysis of top-ir-1 could not see. They must become narrower straps
in groups before the next floorplan.

Flat timing of this top with the partition of pair-pdn-5 (flat-3, ``FLAT_JOBS=2``) reads -906.0 ps
of setup and -114.6 ps of hold in func at SS, and -127.7 ps of hold at FF, all in the top. The
macros' inputs meet hold at every corner, by 18.0 ps at FF at the least
(``u_pair_3/u_sram_l0_c0/u_macro/addr_in[4]``) and 74.5 ps at SS, which answers the flat hold run
asked for the early macro clock at the lead of 29.4 ps. The partition's port groups miss where
the top does (u_pair_3's lane inputs -127.7 ps hold at FF, its spine outputs -94.8 ps setup at
SS), so the hand-off budgets were not written again from this run. The scan shift through all 24
chains of the final netlists of top-route-11 and pair-pdn-5 passes with no macro enabled.

Power, IR and levels again (top-signoff-4b)
-------------------------------------------

``signoff run signoff/apalis_dmx.toml --only levels,power,ir`` (``-j 3``, 10 minutes) on the same
databases, with the partition's report in place::

    PASS  power        4 of 4 items passed, 355 s
    FAIL  ir           2 of 3 items passed, 586 s
            fail pending/*: nothing fails under the pending row apalis_dmx:ir: remove the row
    drop/VDD pass 1.0663 % (at most 1.7), 7.46 mV at clkbuf_leaf_804_clk_tap_regs (423.036, 2.16)
    drop/VSS pass 0.822 % (at most 1.7), 5.75 mV at clkload247 (365.202, 121.23)
    OPEN  levels       0 of 1 items passed, 0 s
            fail dmx_lane_pair: build/signoff/dmx_lane_pair/report.json says FAIL

The top grid of commit 801627f meets the top's 1.7% share in sign-off (3.43% and 3.25% in
top-signoff-3), close to the 1.13% and 0.79% that our own analysis gave it in top-ir-1. With the
partition's 0.18% and 0.19% the two levels add to 1.24% and 1.02% against 2%
(``scripts/targets/run_all.sh``, ``runs/targets_excerpt.txt``). The ``ir`` and ``ir_split`` rows are
gone from ``signoff/pending``. The M9 straps that carry this result are 6.4 um wide and break
``M9.W.5`` (above), so the grid must reach the same drop with straps of at most 2 um. The power
of the whole top at TT is 345.4 mW, each partition counted with the 77.16 mW of its own run.

Sign-off of top-route-14 (top-signoff-5)
----------------------------------------

The routed top of top-route-14 (commit 1187303, no timing ECO) went through a whole run with
``--record`` (``-j 8``, 55 minutes), against the partition of pair-pdn-6 and its report::

    SIGNOFF FAIL apalis_dmx (not signed off): 21 passed; failed: crossings, clocks; open: size, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``crossings`` and ``clocks`` failed only on "nothing fails under the pending row": every other
item of both passes, so their rows are gone from ``signoff/pending``. The synchronizer first stage
no longer feeds a lockup latch (the scan stage's fix), and the port registers' clock skew is
within its bound now that the trunk net to u_pair_2, u_pair_3 and the ODU registers' delay chain
stays on M6 and M7 (423 um of its 449 um routed).

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-4 (top-route-11)
     - top-signoff-5 (top-route-14)
   * - setup at SS (func, mbist)
     - -466.4 ps, 937 endpoints
     - -100.6 ps, 320 endpoints, -7.6 ns in all (``u_ts_demux`` ``lane_trib[15]_reg`` to
       ``u_gmp_decode`` ``s3_slots[31]_reg``); -10.3 ps at TT from ``scan_in[0]``
   * - output setup at SS
     - -836.2 ps at ``odu_data[987]``
     - met
   * - hold at FF
     - -128.2 ps, 1,515 endpoints (``lane_data[933]`` into ``u_pair_3``)
     - -66.1 ps, 677 endpoints (``accumulator[65]_reg`` to ``rd_data[112]_reg``); -42.1 ps at
       SS, 441 endpoints (``u_pair_2`` ``rd_data[254]`` to ``rd_data[766]_reg``)
   * - slew at SS
     - 4,387 pins (worst 1,836 ps)
     - 1,867 pins (worst 814 ps at ``wire6047/A``), 256 at TT, 197 at FF
   * - capacitance
     - 151 pins
     - met
   * - port buffers
     - 24 ``scan_out`` ports driven by their ``scan_mode`` gates
     - the same 24
   * - port clock skew, crossings
     - 154.8 ps; a first stage ahead of a lockup latch
     - met; met
   * - grid, power, IR, levels
     - M9.W.5 on 38 straps; power and IR not run in the whole run (4b: 1.07% / 0.82%)
     - pass; IR 1.316% / 0.934% against 1.7%; levels pass
   * - router, DRC and LVS faults
     - south band at x = 410 to 420 um; 177 shorts
     - GMP decoder clusters at x = 300 to 310 um and 365 to 395 um; 108 shorts, 11 shapes of the
       database missing from the GDS; 34,762 min-area faults (below)
   * - structure, equiv, rtl, bench, gatesim, mutants, coverage, macros, corners, sdc
     - pass
     - pass

The routing check found 66,355 faults, 34,762 of them min-area on M2 to M6 (23,210 on M2, at pin
accesses such as the ``clk`` pin's) and 29,930 corner spacings, which top-signoff-4 did not have
(4,735 faults in all, one corner spacing). The router's own report of top-route-14 lists neither.
Read back: the routed database holds 207,841 patch shapes on its nets (``write_def`` of
``route.odb``) and the final DEF none. The ECO stage, even with ``TOP_ECO=0``, extracts the
routed top for its report and then wrote the database from memory, and the extraction drops the
router's patches (the finish stage already wrote its database ahead of extraction for that
reason). The stage now passes the routed database file on unchanged when the ECO is off (commit
ca3419c); the layout checks were run again on the corrected final database (top-signoff-5b).

Timing, read back path by path:

* The worst setup paths run from ``u_ts_demux``'s ``lane_trib`` registers into the GMP
  decoder's ``s3_cm`` and ``s3_slots`` registers. At the tree stage's placement estimate the same
  path had +51.5 ps; routed, its data arrives 133 ps later (1,810.9 against 1,665.3 ps at SS) on
  the same cells, with slews of 157 to 203 ps on their nets: the wires in the decoder's crowded
  clusters came out longer than the estimate (the same clusters hold the router's markers).
* The hold misses end at the ``rd_data`` registers of the spine, which the clock gate
  ``u_rd_data_gate`` feeds. Their clock arrives 119 ps later at FF than at the tree stage
  (657.4 against 538.0 ps): 43 ps on the trunk net to the ``rd_data`` delay chain (449 um routed,
  423 um of it on M6 and M7) and 64 ps on one leaf-level net of the gated tree,
  ``clknet_3_7__leaf_u_spine/rd_data_clk``, 158 um routed over M2 to M7 to seven leaf buffers
  (44.6 fF, 174 ps slew at FF, 25.1 fF at the tree stage's estimate). The launching register's
  clock (``accumulator[65]_reg``) moved by 11.5 ps. The tree is balanced on the placement estimate, which these long
  clock nets exceed.

Flat timing of top-route-14 with the partition of pair-pdn-6 (flat-4, ``FLAT_JOBS=3``) agrees with
sign-off: setup -100.6 ps in func at SS, hold -61.6 ps at SS and -66.1 ps at FF, in func, mbist
and shift alike. The macros' inputs meet hold by 18.3 ps at FF at the least
(``u_pair_0/u_sram_l0_c0/u_macro/addr_in[4]``). Through the partition ports the top's misses show
as spine outputs (``rd_data``) of u_pair_0 to u_pair_2 missing hold by 32.6 to 61.1 ps at SS and
u_pair_3's lane inputs by 30.9 ps at FF; u_pair_0's spine inputs miss setup by 42.9 ps at SS. The
hand-off budgets were not written again from this run. The scan shift through all 24 chains of
the final netlists passes with no macro enabled (``runs/scan_shift_top_excerpt.txt``), and the
target scripts (``runs/targets_excerpt.txt``) give the top's IR share as 1.316% and 0.934%, both
levels 1.490% and 1.128% against 2%.

Layout checks on the corrected final database (top-signoff-5b)
--------------------------------------------------------------

With the ECO stage fixed (commit ca3419c), ``make TOP_ECO=0 top-gds`` made the final database, DEF
and GDS of top-route-14 again from the routed database file; its DEF holds the 207,841 patch
shapes. ``signoff run signoff/apalis_dmx.toml --only routing,drc,lvs -j 8`` (own ``--out``, 32
minutes)::

    OPEN  lvs          6 of 7 items passed, 499 s
    OPEN  routing      4 of 35 items passed, 980 s
    OPEN  drc          3 of 18 items passed, 1942 s

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-5 (final database without patches)
     - top-signoff-5b (with patches)
   * - routing faults
     - 66,355 (34,762 min-area, 29,930 corner spacing)
     - 1,611 (761 end-of-line keep-outs, 349 shorts, 187 metal spacings, 185 end-of-line
       spacings, 104 cut spacings), against the router's own 1,605
   * - DRC rules failed
     - 20, among them 3,096 M2.S.6, 11,494 M3.S.6, 56,787 V1.M2.EN.2 and 11 shapes missing from
       the GDS
     - 15: M4 and M5 spacing, width and bend faults in the GMP decoder's clusters, and the
       M6.W.2 (772) and V6.S (41,017) faults below
   * - LVS
     - 108 shorts, 11 shapes missing from the GDS
     - 110 shorts; GDS and database agree

Every routing fault and short lies in the GMP decoder's clusters: 854 at x = 300 to 320 um,
y = 80 to 140 um (the spine region's west edge), and 744 at x = 360 to 400 um, y = 20 to 100 um.
The M6.W.2 and V6.S faults stand at the 2.7 um pitch of the M5 straps along the y of an M8 strap
(for example x = 300.00, 302.70, 305.40 um at y = 131.15 um), which we read as the grid's M5-to-M8
via stacks; top-signoff-4 had 773 and 41,349 of them in other windows. This is read from their
positions only, not traced to the shapes. The deck ran on 216 of the die's 1,080 windows.


Sign-off of the wider spine (top-signoff-6, top-signoff-6b, flat-5)
-------------------------------------------------------------------

``signoff run signoff/apalis_dmx.toml -j 8 --record`` on the final database of top-route-15 (no
timing ECO) ran in 56 minutes::

    SIGNOFF FAIL apalis_dmx (not signed off): 22 passed; failed: ir; open: size, routing, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - top-signoff-5 (top-route-14)
     - top-signoff-6 (top-route-15)
   * - setup at SS
     - -100.6 ps, 320 endpoints
     - -92.5 ps, 272 endpoints (-5.26 ns in all)
   * - hold
     - -66.1 ps at FF, -42.1 ps at SS
     - +2.5 ps at FF, -18.1 ps at SS (180 endpoints), -5.0 ps at TT
   * - slew pins over 320 ps at SS
     - 1,867
     - 912 (worst 475 ps)
   * - routing faults
     - 1,611 (top-signoff-5b)
     - 56 (53 at x = 327 to 360 um, y = 132 to 137 um, 3 rect-only at the ``clk`` pin), 16 shorts
   * - DRC rules failed
     - 15 (top-signoff-5b)
     - 6: M4.AUX.3, M4.S.1, M4.S.2, M4.W.3, M5.AUX.3 at the router's markers, and 10 M6.W.3
   * - LVS shorts
     - 110 (top-signoff-5b)
     - 10
   * - IR drop VDD / VSS
     - 1.316% / 0.934%
     - 2.237% (fail) / 1.653%

The setup miss starts at ``u_ts_demux/s1_slot[0]_reg``, whose fan-out reaches the lane selection
through six buffers in series. The hold misses are partition read data into the spine's
``rd_data`` registers at SS and TT; at FF hold is met, where top-signoff-5 missed by 66.1 ps at the
same registers, so the tree's shorter leaf nets did their part. The grid's V6.S and M6.W.2 faults
are gone.

The IR drop of VDD failed for two reasons. The bump map in ``signoff/apalis_dmx.toml`` stopped at
x = 697 um, from the 718 um die, so u_pair_3's east half had no VDD bump near it (worst point
u_pair_3 at x = 677.6 um). The map now also has VDD bumps at x = 735 um; a VSS column at 745 um
would hang over the east edge. Run again with ``--only ir`` (top-signoff-6b)::

    fail drop/VDD: 1.8756 % (at most 1.7), 13.1 mV at u_pair_1 (214.139, 70.506)

The rest is the via stacks on the partitions' M5 pins. To meet the deck's 45 nm V6 spacing and
640 nm M6 width, they now hold two columns and six rows of cuts (12) where they held 54, and the
drop at u_pair_1, whose position has not moved, rose from about 9.2 mV to 13.1 mV. A candidate
with three columns and seven rows at 82 nm pitch still gave only two columns on V6 and V7 (14
cuts), so more stacks are the way: two M8 straps of about 0.6 um in place of each 1.2 um strap
would put two stacks under each crossing. A scratch rebuild of the grid on the routed database
could not be judged by the IR check, which needs routed nets, and was dropped.

Flat timing (flat-5) reads the same setup (-92.5 ps) and a hold of -51.8 ps at SS from
``scan_in[19]`` into ``u_spine/bist_busy_in[0]_reg`` in func, a path that sign-off's worst hold
(-18.1 ps) does not show; we did not compare the two runs' constraints on it. At the partitions' ports the worst hold is -38.2 ps at SS (u_pair_1 spine
outputs), and the macro inputs meet hold by 18.6 ps at FF. The scan shift through all 24 chains of
the final netlists passes with no macro enabled. The target scripts give the same results as
before except the IR split, which reads this run's 2.237% (both levels 2.412%, fail).

LVS short at x 559.4, y 0.5 um traced: merged via cells in the GDS (top-signoff-6c)
------------------------------------------------------------------------------------------

The one short of top-signoff-6 away from the router's markers joined VDD, VSS and two clock nets
at M4 metal that the database does not hold. The GDS there holds the top's M2-to-M5 stack of a
VDD strap in the south channel under u_pair_2, and the cell ``VIA_VIA45_1_2_58_58`` of that stack
has two sets of shapes: the top's (M4 pad 104 x 24 nm, M5 120 x 46 nm) and a second with an M4
pad of 136 x 96 nm. The second comes from the partition's GDS, whose grid makes a via of the same
name, with a wide M4 pad, where its M5 straps land on the macros' M4 supply bars. The GDS merge
reads the partition's GDS into the layout streamed from the top's DEF, and KLayout merges cells of
the same name, so every ``VIA45_1_2_58_58`` at either level carried both pads. The wide pad is
36 nm taller than the top's on each side and reaches the next M4 track, where it touched the clock
wires. A 96 nm M4 pad is also an even multiple of the minimum width, which M4.W.3 forbids: the
51,171 M4.W.3 faults of top-signoff-6 lie all over the spine, where the top's stacks are, rather
than only at the router's markers.

The fix renames the partition's via cells (prefix ``dmx_lane_pair_``) in a copy of its GDS before
the merge (``flow/apalis_dmx/gds_vias.py``, run by the GDS stage). The GDS of top-route-15 streamed
again this way has the top's via alone in ``VIA_VIA45_1_2_58_58`` and the partition's in
``dmx_lane_pair_VIA_VIA45_1_2_58_58``. ``signoff run --only lvs`` on it (top-signoff-6c, the same
database and netlist)::

    OPEN  lvs          6 of 7 items passed, 345 s
            fail shorts: 11 shorts: VDD to u_spine/trib_slots[243], u_spine/trib_slots[130] to
            u_spine/u_gmp_decode/net4475, ... and 6 more

The short at x 559.4 um is gone. All eleven shorts are now at the router's markers on the
``trib_slots`` bus; VDD to ``trib_slots[243]`` is one of them and was part of the joined group
before. DRC was not run on this GDS (51 minutes); the whole sign-off of the next routed top runs it.

Sign-off of the top with the new grid and one full-reroute ECO pass (top-eco-5b, top-signoff-7, flat-6)
--------------------------------------------------------------------------------------------------------

After the fix of commit b498753 the ECO pass on top-route-16 (top-eco-5b, 14 threads) ran through:
extraction and repair in 10 minutes (498 slew buffers, setup -70.9 to -7.4 ps on the route stage's
parasitics with 11 buffers and 317 resized cells, 3,840 hold buffers, two resized lockup latches
freed for the legalization), then the detailed route of all 95,846 signal nets from the guides in
1:40::

    markers per pass: 75804 28268 25748 4360 2460 1830 1579 1426 1283 1095 746 605 545

532 of the 545 markers are in the ``trib_slots`` strip (x 320 to 360 um, y 120 to 140 um), where the
route stage had left 78: the ECO's new cells went into the strip that already held the route's
faults. ``signoff run signoff/apalis_dmx.toml -j 11 --record`` on its final database (48 minutes)::

    SIGNOFF FAIL apalis_dmx (not signed off): 22 passed; failed: ir; open: size, routing, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - top-signoff-6 (top-route-15, no ECO)
     - top-signoff-7 (top-route-16 and one ECO pass)
   * - setup at SS
     - -92.5 ps, 272 endpoints
     - -102.5 ps, 232 endpoints (-4.27 ns in all); worst logic path -75.7 ps; -5.9 ps at TT
   * - hold
     - -18.1 ps at SS (180 endpoints), -5.0 ps at TT, +2.5 ps at FF
     - -28.8 ps at one endpoint, every corner
   * - slew pins over 320 ps (SS / TT / FF)
     - 912 / 88 / 71
     - 260 / 155 / 137 (worst 607 ps)
   * - routing faults
     - 56, 16 shorts
     - 546 (all but two at the strip; two M6 spacing faults of ``clk`` at its pin), 127 shorts; the rect-only faults of ``clk`` are gone
   * - DRC rules failed
     - 6 (M4.W.3 51,171, M5.AUX.3 106,287, M6.W.3 10, ...)
     - 7, all small but M4.W.3 (934); M5.AUX.3 and M6.W.3 gone
   * - LVS shorts
     - 10
     - 59, all at the strip
   * - IR drop VDD / VSS
     - 2.237% / 1.653% (1.876% with the bumps extended)
     - 1.575% / 1.486%, met

IR: with thirteen M8 pairs the worst VDD drop is 11.0 mV (1.575%) at u_pair_1 (214.1, 70.5 um),
where it was 13.1 mV, and VSS 10.4 mV (1.486%); the two levels together read 1.750% and 1.680%
against 2%. The check itself reports a fail only because the pending row for it still stood
(``nothing fails under the pending row apalis_dmx:ir: remove the row``); the row is removed, and
``signoff run --only ir`` on the same database then reads (top-signoff-7b)::

    PASS  ir           2 of 2 items passed, 626 s

DRC: with the partition's via cells renamed in the GDS merge (top-signoff-6c) and the 96 nm trunk
rule, M5.AUX.3 (106,287), M6.W.3 (10) and most of M4.W.3 and M4.S.1 are gone. Six of the seven
rules left have 1 to 22 faults at the strip. M4.W.3 keeps 934, now inside the partitions' macro
rows (x 20 to 720 um, y 7.6 to 18 um), 96 nm edges of the partition's M5-to-M4 via pads on the
SRAMs' supply bars; the SRAM has no layout in the kit, so at the top those pads stand alone. Not
traced further. The deck ran on 225 of 1,125 windows.

Setup: the three worst paths start at ``scan_in`` ports and end at spine SI pins through buffers
that the ECO's repair inserted and sized on nets it timed without wires (EST-0027): on
``scan_in[4]`` a BUFx2 drives 46 fF with a 310 ps slew. The worst logic path is -75.7 ps
(``u_spine/wr_pos[13]_reg`` to ``u_deskew_read/key_a[36]_reg``). So the full-reroute ECO mends hold
(one endpoint left) and most slew misses, but its repair needs a second pass on its own wires, and
its new cells crowd the strip that limits the route. Hold: one path at -28.8 ps in every mode and
corner, ``u_gmp_decode/s6_stored_select[207]_reg`` into ``u_spine/rd_data[997]_reg/SI``.

Flat timing (flat-6, FLAT_JOBS=2): func and mbist setup -75.7 ps at SS, hold -30.1 ps at SS and
-28.4 ps at FF; macro inputs meet hold by 18.3 ps at FF and 76.1 ps at SS. Flat timing places the
``scan_in`` ports' reference at the mean clock arrival over both levels' registers, so it does not
show the -102.5 ps ``scan_in`` paths of sign-off. The scan shift through all 24 chains of the
final netlists passes with no macro enabled. The target scripts pass the IR split now (top
1.575%, both levels 1.750%); utilization and the macro clock stay open.

Whole sign-off run on the top of top-route-17 after one ECO pass (top-signoff-8)
--------------------------------------------------------------------------------

``signoff run signoff/apalis_dmx.toml -j 11 --record`` on the final database of top-eco-6, with the
partition of pair-pdn-6 (48 minutes), beside flat timing (flat-7, FLAT_JOBS=2), the scan shift and
the target scripts::

    FAIL  clocks       21 of 24 items passed, 1892 s
            fail slew/func/TT: 88.222 ps (at most 60), u_spine/rd_data[503]_reg/CLK; 1 of 10906 pins over
    SIGNOFF FAIL apalis_dmx (not signed off): 22 passed; failed: clocks; open: size, routing, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - top-signoff-7 (top-route-16, top-eco-5b)
     - top-signoff-8 (top-route-17, top-eco-6)
   * - setup at SS
     - -102.5 ps, 232 endpoints (-4.27 ns); worst logic path -75.7 ps
     - -94.6 ps, 152 endpoints (-1.70 ns), led by ``scan_in[3]`` and ``scan_in[2]``; worst logic path -45.0 ps; -1.4 ps at TT
   * - hold
     - -28.8 ps at one endpoint, every corner
     - -8.9 ps at SS, -6.8 ps at FF, one endpoint (``u_spine/rd_data[463]_reg`` to ``u_ts_demux/slot_value[303]_reg/SI``)
   * - slew pins over 320 ps (SS / TT / FF)
     - 260 / 155 / 137
     - 222 / 155 / 136 (worst 566 ps at ``wire7225/A``)
   * - clock pin slew at TT
     - met
     - one pin at 88.2 ps against 60 ps (``u_spine/rd_data[503]_reg/CLK``)
   * - routing faults
     - 546, 127 shorts
     - 167, 40 shorts
   * - DRC rules failed
     - 7 (M4.W.3 934)
     - 6: M4.AUX.3 4, M4.S.1 10, M4.S.2 6, V4.S 2, V5.S 1 at the router's markers, M4.W.3 734
   * - LVS shorts
     - 59
     - 25
   * - IR drop VDD / VSS
     - 1.575% / 1.486%
     - 1.574% / 1.486%

The routing faults, DRC rules and LVS shorts all stand at the router's markers of top-eco-6: the
spine's south-west corner (x 320 to 336 um, y 0 to 8 um, on the ODU side and the scan-enable leaf
nets), the mux cluster at x 308 to 312 um, y 104 to 112 um and a few at x 420 um. The M4.W.3
markers differ in number from top-signoff-7 because the deck checks another draw of 225 windows;
all 734 lie on the SRAMs' M4 supply pins (``nested_macro_drc.py``: 0 of 734 elsewhere).

Setup: the ``scan_in`` paths are now led by the port's own input delay, referenced to a spine
register's clock, which arrives about 75 ps later than that of the ``rd_data`` capture registers,
and the rest of the path crosses u_pair_0 and u_pair_1 on the fly-over layers; the BUFx2 of
top-signoff-7 is gone. The worst logic paths, ``u_gmp_decode/s7_forward[31]_reg`` at -45.0 ps and
``u_spine/wr_pos[13]_reg`` to ``u_deskew_read/key_a`` at -43.0 ps, are 30 ps better. Hold: one path
into an SI pin at -8.9 ps, not traced. Clocks: the
one clock pin over the slew limit is the far sink of ``clknet_2_0__leaf_u_spine/rd_data_clk``, a
leaf of the gated ``rd_data`` tree with 12 sinks spread over 32 x 52 um from its BUFx12 at
(326.3, 28.5) um, beside the south-west corner's markers; the tree held its clusters to 25 um,
and the ECO's full route routes every signal net again, clock nets included. Why this leaf spans
52 um was not traced. The row for it was added to the pending list after this run, so this run
reads fail where it would read open.

Flat timing (flat-7): func and mbist setup -68.8 ps at SS, hold -8.9 ps at SS and -6.8 ps at FF;
macro inputs meet hold by 18.2 ps at FF and 75.9 ps at SS. The scan shift through all 24 chains of
the final netlists passes with no macro enabled. The target scripts pass the IR split (top 1.574%,
both levels 1.749%) and ``nested_macro_drc`` (0 of 734); utilization (59.3%) and the macro clock
(28.8 ps) stay open.

M4.W.3 inside the SRAM footprints and the hold path at rd_data[997] (top-signoff-7, traced)
-------------------------------------------------------------------------------------------

All 934 M4.W.3 markers of top-signoff-7 lie on the M4 supply bars of the SRAMs inside the
partitions: 468 on VDD and 466 on VSS bars, none elsewhere (``scripts/targets/nested_macro_drc.py``,
u_pair_0 214, u_pair_1 180, u_pair_2 194, u_pair_3 346). Each is the edge of a 216 x 96 nm M4 pad
of the partition's M5-to-M4 power via (``via4_5_216_96``) sitting on a bar that the kit draws
96 nm tall itself, and 96 nm is four times the minimum width, which M4.W.3 forbids. The partition's
own sign-off runs the same GDS, and 110 such pads fell inside the windows that its deck checked
(pair-signoff-8) with no marker. The difference is in how sign-off treats the kit's SRAM, which
has no layout: at the partition level it is a black box, drawn as its LEF pins, and markers on
those pins on their layer are not counted. At the top the SRAM is not a master of the top's
layout but sits inside the partition macro, so it is neither drawn nor excused, and the pads'
edges count. This is listed as a ``tool:`` row for the rule alone, and the own script stands in:
it places each SRAM's pins through the SRAM's orientation in the partition and the partition's at
the top, and fails on any marker of the rule off those pins or on any input it cannot read (eight
hand-written cases in ``check_bad_inputs.sh``). A pad of three or five times the minimum width
would clear the rule at both levels; that needs a partition run.

The one hold miss (-28.8 ps, ``u_gmp_decode/s6_stored_select[207]_reg`` to
``u_spine/rd_data[997]_reg/SI``) was made by the ECO's full reroute. On the route stage's wires
the path read (slow corner)::

    137.8  836.5 v u_spine/u_gmp_decode/s6_stored_select[207]_reg/QN (SDFHx1_ASAP7_75t_L)
     66.0  902.5 v hold11144/Y (BUFx2_ASAP7_75t_R)

and on the final ones::

     59.8  762.2 v u_spine/u_gmp_decode/s6_stored_select[207]_reg/QN (SDFHx1_ASAP7_75t_L)
     32.1  794.3 v hold11144/Y (BUFx2_ASAP7_75t_R)

The capture clock moved by 1.7 ps. The ECO's hold repair saw a slack well above its 15 ps margin
on the detoured wires of the route stage, added nothing, and the reroute then took 112 ps out of
the data path. So hold that is repaired before a full reroute holds only as long as the route
keeps its detours; a short pass after the reroute has to catch what moved, and the trial of such a
pass with an incremental route stopped on DRT-1231 (top-eco-6t, ``top_route.rst``).

Outside delays of the partition's port groups (flat-8, a trial of the measure)
------------------------------------------------------------------------------

Flat timing now also writes, for each placement and port group, the outside delay as the
partition's SDC counts it, against the mean clock arrival at that partition's registers
(``flow/flat/flat_timing.tcl``), and ``scripts/handoff_views.py`` judges the budgets with it. The
measure was tried on the netlist of top-cts-18 without the top's parasitics (no routed top was in
the build folder), with pair-pdn-7 and its own parasitics, in func and shift at SS::

    u_pair_0 lane_inputs 258 mean 345.1 395.3 max 498.0 min 29.0
    u_pair_0 spine_inputs 12 mean 345.1 395.3 max 438.7 min 295.1
    u_pair_0 spine_outputs 355 mean 345.1 395.3 max 273.6 min -235.3
    u_pair_2 spine_inputs 19 mean 345.1 395.3 max 2408.9 min 218.5      (shift)

The mean clock arrival is 345.1 ps early and 395.3 ps late in every placement, since the top's
wires carry no parasitics here. Three findings stand even on these figures. The lane inputs
arrive up to 98 ps after the 400 ps budget, because the top counts their 376 ps from its own
reference clock arrival (about 479 ps in this netlist, from the latest arrival of 855 ps at the
partition's first cells), while the partition's registers see the clock at 395 ps on the mean. The spine outputs' hold requirement lies about 200 ps past the
partition's zero minimum, for the same reason in the other direction. In shift, the spine inputs
include ``scan_in``, which a lockup latch launches on the falling edge, so it arrives after half
the period and passes the 50% budget by about 430 ps; that is flat-2's -513.4 ps on the same
group. These are the measure's mechanics, not budgets: the rework needs a routed top with its
parasitics, and only after it can the partition be built again with the new set.

Flat timing of the mended top before its ECO, for the port budgets (flat-9r)
-----------------------------------------------------------------------------

The partition's budgets were reworked from flat timing with both levels' extracted parasitics:
the top of top-route-21 (its routed database, the ECO's own extraction of it, and a netlist
written from it) with the partition of pair-pdn-7, in every mode at SS and FF, by
``flow/flat/flat_timing.tcl`` of commit af55410 from a scratch folder (so the run is a trial and
its files are not kept in ``build/flat``). Before the ECO's repair it reads::

    flat: func slow worst slack max -95.1 tns max -9023.8 worst slack min -50.5 tns min -16076.1
    flat: func fast worst slack max 269.7 tns max 0.0 worst slack min -18.2 tns min -3567.2
    flat: shift slow worst slack max 694.1 tns max 0.0 worst slack min -57.5 tns min -16243.1

The worst hold paths run from a partition's read-data register (clock at 594.0 ps) to the spine's
(827.2 ps), which the ECO then repairs. The outside delays in the partition's terms, the worst over
the four placements, against the first-cut budgets::

    lane inputs     max 505.0 (u_pair_0, SS; 400)   min 12.5 (u_pair_3, FF; 0)    shift 2129.0 (2024)
    spine inputs    max 564.3 (u_pair_0, SS; 470.6) min 100.4 (0)                 shift 2517.9 (2000)
    spine outputs   max 746.7 (u_pair_0, SS; 705.9) min -127.6 (u_pair_1, SS; 0)  shift 2756.9 (3000)

A per-pin reading (the same script printing each pin, func at SS and FF, shift at SS) showed that
the spine inputs' maximum is ``mem_phase`` alone (the other inputs at most 448.8 ps) and the
spine outputs' maximum is ``rd_valid`` alone (the others at most 409.1 ps at SS, 331.7 at FF), in
every placement. The new budgets (``runs/dmx_lane_pair_pdn.rst``, last section) give those two
ports groups of their own.

Whole sign-off run on the mended top (top-signoff-9) and flat timing (flat-9)
------------------------------------------------------------------------------

``signoff run signoff/apalis_dmx.toml -j 8 --record`` on top-vt-2's final database with the
partition of pair-pdn-7 (98 minutes, beside flat-9 with FLAT_JOBS=2 and the partition's run)::

    FAIL  clocks       24 of 25 items passed
            fail pending/slew/func/TT: nothing fails under the pending row apalis_dmx:clocks:slew/func/TT: remove the row
    SIGNOFF FAIL apalis_dmx (not signed off): 22 passed; failed: clocks; open: size, routing, drc, lvs, slack, electrical

Setup is met in every mode and corner; hold misses by 16.8 ps at FF at 4 endpoints and 10.2 ps at
TT at 2, on ``u_spine/rd_data[509]_reg/QN`` to ``u_spine/register_wdata[17]_reg/SI``, a scan hop
with no cell between the two flops. 203, 160 and 143 pins are over the slew limit at SS, TT and
FF. LVS finds 17 shorts, routing passes 4 of 17 items and DRC finds M4.AUX.3 twice, all near x 386
to 392 um in the spine where the ECO route left its markers; M4.W.3 (tried again) reads 734 on the
SRAMs' pins inside the partitions, as before. The clock-slew row is removed. flat-9 reads setup
+1.5 ps at SS in every mode, hold -16.8 ps at FF and -27.4 ps in shift at SS; the hand-off views
are written from it (``handoff/``).
