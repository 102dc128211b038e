Top clock trunk and route (runs top-groute-diag, top-cts-2, top-route-3)
========================================================================

These runs take the top of commit c61f222's RTL from its clock tree to a routed database. The
partition views are the routed partition's (pair-signoff-2).

Hold at global route (top-groute-diag)
--------------------------------------

The first global route (top-route-1) read a hold slack of -248.9 ps, against +8.6 ps after the
tree. A scratch session on the clock-tree database routed it again and reported the paths. Every
one of the worst is a lane input into a partition, and the capture clock reached the partition's
pin 288 ps after its last tree buffer::

     26.9  282.6 ^ clkbuf_1_1_1_clk/Y (BUFx12_ASAP7_75t_L)
    287.8  570.3 ^ u_pair_3/clk (dmx_lane_pair)
    110.6  689.0   library hold time
           -248.9   slack (VIOLATED)

The nets from the spine's tree to the outer partitions ran 150 um on M2 and M3 in the global
route (guides of 150 um on M2 and 153 um on M3 for ``clknet_1_0_1_clk``). The router takes a net
that ends on a register's clock pin for a leaf and routes it on the signal layers, and the
partition's clock pin is such a pin in its timing view. The tree had estimated these nets on M5.

The clock-tree stage now puts a BUFx12 in the channel at each partition's clock pin, so the long
net ends on a buffer and routes on the clock layers, and the route stage gives the clock layers
as M6 and M7, which the partitions leave free and signals use least (19% and 5% at global
route). The double-width rule moves to the nets that feed those buffers.

The same session also read the worst setup slack as -366.2 ps with placement parasitics, and not
the -1,974.9 ps of the clock-tree stage's report. That figure was on the ``rst_n`` bound, and came
from the stage reading the shift SDC and then the functional SDC again: the second read keeps the
first one's 2.0 ns input delay on ``rst_n``, which the functional mode does not set. The stage now
takes that delay off after the second read.

Clock tree with partition clock drivers (top-cts-2)
---------------------------------------------------

The partitions' pins now see the clock 380 to 406 ps after the west pin at SS, and their
registers (with the partition's own 248 ps) 28 to 54 ps ahead of the spine's mean, where
top-cts-1 had 52 to 101 ps::

    cts: slow spine registers 681.6 ps (9961), u_pair_0 pin 379.8 ps, u_pair_1 pin 406.1 ps, u_pair_2 pin 406.4 ps, u_pair_3 pin 378.4 ps
    cts: worst slack max -1974.2 tns max -67001.1 worst slack min 8.8 tns min 0.0

The ``rst_n`` figure is still in this report, because ``unset_input_delay`` without ``-clock``
removed nothing. The stage now names the clock; the route stage reads the functional SDC alone
and does not have the figure.

Global route (top-route-3)
--------------------------

Global route on M2 to M7, with the clock trunks on M6 and M7, again ended with no overflow. Hold
improved from -248.9 to -126.6 ps, but the failing endpoints rose to 1,866 (TNS -147,576 ps). They
are now scan hops between spine registers (QN to SI) in the functional mode, where launch and
capture hang on different branches of the spine's tree. On the worst the launch register's branch
came out 242 ps later than in the tree's estimate and the capture register's 413 ps later::

    placement parasitics   launch 414.8 ps   capture 425.7 ps   hold +13.2 ps (FF)
    global route           launch 656.8 ps   capture 839.0 ps   hold -126.6 ps (SS)

Two things make the estimate fragile. The register tree and the macro tree each run from the west
pin to the spine on their own (the register tree's nine latency buffers and the macro tree's two
wire buffers), so the common path ends at the pin and the 290 um of parallel wire does not cancel.
And the leaf nets route on the signal layers, mostly M2 and M3 at 36 to 46 ohm/um, against the
tree's estimate of M5 (19 ohm/um). A trunk of the top's own from the west pin to the spine, with
the tree built below it, is the fix for the next tree; its estimate should follow the leaves'
layers.

The detailed route ran on 10 threads at up to 40 GB. Its passes left these markers::

    pass      0       1       2      3    4    5    6    7    8    9   10   11   12   13
    markers   59,442  19,291  16,725 1,830 785  657  579  390  359  355  293  229  221  215

The first two passes took 23 and 26 minutes and the later ones 3 to 6 minutes each. After pass 13
the count fell by about 3% a pass, with short and end-of-line markers on M2 to M4 and 30 "rect
only" markers on M5, so the remaining 50 passes would have run past the session's end. The run
was stopped there and wrote no database, so this netlist has no routed top, GDS or top sign-off
run. The next route is of the spine of commit 67ab328, with the trunk described above.

=================================  =============  =============
figure                             top-route-1/2  top-route-3
=================================  =============  =============
hold at global route               -248.9 ps      -126.6 ps
hold TNS at global route           -122,334 ps    -147,576 ps
setup at global route              -430.9 ps      -430.8 ps
overflow                           0              0
markers after the first pass       57,494         59,442
markers at the last pass run       57,494 (0)     215 (13)
=================================  =============  =============

Markers are from the scratch run top-route-2 in the first column.

Clock tree of commit b6aed7e (top-cts-3)
----------------------------------------

The clock-tree stage on the spine of commit b6aed7e (from top-place-7, with the partition clock
drivers) ended with::

    cts: slow spine registers 693.4 ps (10257), u_pair_0 pin 386.6 ps, u_pair_1 pin 412.9 ps, u_pair_2 pin 413.2 ps, u_pair_3 pin 385.4 ps
    cts: worst slack max -274.1 tns max -4103.0 worst slack min -2.8 tns min -2.8
    cts: shift worst slack min 10.0

Every one of the worst setup paths runs from a scan lockup latch at the end of a spine segment to
a partition's scan input, in the functional mode::

    -274.1  scan_lockup_0_0   -> u_pair_0
    -244.6  scan_lockup_18_18 -> u_pair_3
    -236.6  scan_lockup_1_1   -> u_pair_0

The latch opens on the falling edge, so the path has half a period for the wire to the partition
(150 to 300 um) and the partition's own scan-input path, and the spine's clock is 300 ps later
than the partition's pin. These paths are timed in the functional mode because the kit's scan
flop has its SI setup check without a condition on SE: a scratch run of the partition's final
netlist in sta with its functional SDC found 12 timed paths from its six scan inputs, every one
ending on an SI pin through the partition's hold buffers (252 ps of slack there at the
partition's half-period budget). A flow-only false path was tried and withdrawn for that reason,
since sign-off times the same paths in the flat netlist.

The top's SDC now has, in the functional and BIST modes, a false path through the lockup latches'
outputs. Its proof is structural: ``scripts/check_lockup_paths.sh`` follows every lockup output
through buffers at the top, and every partition scan input inside the partition, and finds only
partition scan inputs and SI pins of scan flops whose SE is on the scan_en net, which those modes
hold at 0. It passes on the top-cts-3 database and the partition's final database, and fails on
the partition's placed database before scan, where the scan inputs reach nothing
(``lockup_paths_excerpt.txt``). Read with that SDC, the top-cts-3 database gives::

    worst slack max -33.9
    tns max -337.4
    worst slack min 8.1

with the worst paths on the deskew key (``u_deskew_read/key_a``), which commit 67ab328 shortens.
The stage's own repair had spent its passes on the lockup paths.

The first try of this stage stopped at the functional reports: OpenSTA cannot unset ``rst_n``'s
input delay, which the shift SDC sets with a reference pin. The stage now takes its functional
reports before it loads the shift SDC.

Clock tree of commit 67ab328 (top-cts-4)
----------------------------------------

The clock-tree stage on top-place-8, with the lockup false path in its first form (through the
lockup outputs for every clock; the committed form keeps the hclk and clk crossings bounded),
ended with::

    cts: slow spine registers 683.0 ps (10793), u_pair_0 pin 379.6 ps, u_pair_1 pin 407.3 ps, u_pair_2 pin 405.5 ps, u_pair_3 pin 378.6 ps
    cts: worst slack max -26.1 tns max -135.4 worst slack min 4.2 tns min 0.0
    cts: shift worst slack min 10.0

The worst paths are the GMP decoder's one-cycle accumulator loop and the OTUC framers' JC check::

    -26.1  u_gmp_decode/s8_sum -> s8_sum
    -14.2  g_frame[*].u_otuc_frame.block_payload -> jc_check
    -11.3  u_gmp_decode/s7_forward -> s8_writeback

The area is 78,829 um2. Timing is on placement parasitics; the route of this netlist is next.

Global route of commit 67ab328 (top-route-4, scratch)
-----------------------------------------------------

A scratch session ran the route stage's global route on the top-cts-4 database with 6 threads. It
used all 50 extra iterations (about 70 minutes) and stopped with congestion (GRT-0116)::

    M2              895179        443040           49.49%             1 /  0 /  8
    M4              888158        402797           45.35%             5 /  0 / 36
    M6             1205831        209627           17.38%             4 /  0 / 264
    Total          6765314       2027081           29.96%            12 /  0 / 313

The frozen RTL's global route had no overflow on the same floorplan, and M6 carries most of the
313 overflowed edges at 17% use, so the overflow sits in a few spots. The congestion map was not
read in this session, so the cause (the double-width trunks on M6 and M7 next to the lane pins
over the partitions is one suspect) is open, and no timing was read at this global route.

Own clk trunk and south pins on commit 67ab328 (top-place-9, top-cts-5, top-route-5)
------------------------------------------------------------------------------------

Two causes from the runs above were fixed at commit 5a28ca1, and the top of commit 67ab328 was
taken again from its floorplan.

The ODU outputs had been spread along the south edge from the middle of ``u_pair_1`` to the middle
of ``u_pair_2``. About half of them then ran east or west from the spine along the south edge on
M6, the one horizontal layer that is free over a partition, and the congestion report of
top-route-4 put the overflow in the channel beside the spine at y = 1 to 17 um (capacity 9 to 22
an edge, 1 to 6 over). The pins now stay over the spine, its two channels and 15 um of each inner
partition, and M6 and M7 keep 15% of their tracks for the detailed router in place of 25%.

The tree stage now builds a clk trunk of its own: a BUFx12 in the west margin and in each of the
two channels on the way, on the pin's row, the last one (the tap) in the channel beside the
spine. Every sink of clk hangs on the tap, and ``clock_tree_synthesis -clk_nets`` builds the
register tree, the partitions' tree, the two gated trees and hclk below it. With the tap alone the
builder balanced nothing (``Balancing latency for clock`` with no name, CTS-0179 on every
register pin, no delay buffer); a generated copy of clk on the tap's output, made for the
builder's session only and not part of the committed SDC, let it balance with four delay buffers.
A scratch run on the top-cts-4 netlist read hold -82.4 ps before repair with the named tap,
against -145.5 ps without it. The stage's run::

    cts: clk trunk of 3 buffers at x 1.0 139.0 282.9 um, y 76.68 um; trees on clk_tap, hclk, u_spine/odu_data_clk, u_spine/rd_data_clk
    cts: slow spine registers 497.8 ps (10793), u_pair_0 pin 373.9 ps, u_pair_1 pin 354.3 ps, u_pair_2 pin 353.3 ps, u_pair_3 pin 372.9 ps
    cts: worst slack max -30.6 tns max -386.1 worst slack min 5.7 tns min 0.0
    cts: shift worst slack min 10.0

The spine's registers now see clk 185 ps earlier than in top-cts-4. The partitions' registers
see their pin arrival plus the view's insertion delay (248 ps at SS), about 600 to 620 ps, so they
now sit about 110 ps after the spine's registers, where top-cts-4 had them 30 to 50 ps before.
How the builder weighed the views' insertion delay in its balance was not found out.

Global route (top-route-5) ended with no overflow in 11 minutes::

    M6             1295573        249357           19.25%             0 /  0 /  0
    Total          7128126       1917264           26.90%             0 /  0 /  0
    route: global route worst slack max -256.8 tns max -22365.3 worst slack min -31.2 tns min -6331.7

The worst setup paths are functional-mode paths from ``scan_in`` and ``hwdata`` across 300 um of
partitions to the spine's first chain flops and the AHB registers, with no repeater on the way,
and the tributary numbers from ``u_ts_demux/lane_trib`` into the GMP decoder's ``s3_cm``
(-215.3 ps), which the placement estimate on M6 had at -30 ps. The worst hold paths are lane data
into ``u_pair_0`` (-31.2 ps), where the partitions' registers are now late against the spine's
mean arrival. The stage has no repair at global route, so the detailed route started from this
database.

The detailed route ran on 10 threads at up to 35 GB. Its passes left these markers::

    pass      0       1       2       3      4      5      6      7    8    9    10   11   12   13   14   15   16   17
    markers   66,417  25,638  24,037  4,977  2,424  1,754  1,362  1,160 996  819  628  579  562  542  513  413  323  1,043

The first three passes took 22, 26 and 17 minutes and the later ones 4 to 26 minutes, growing
again from pass 11, and pass 17 raised the count from 323 to 1,043. After pass 15 the markers were short and end-of-line faults on M2 to M4 and
54 "rect only" markers on M4 and M5 (45 on M5), as in top-route-3. The run was stopped before it
ended and wrote no database, so this netlist again has no routed top, GDS, whole top
sign-off run or flat timing. The top's ECO (commit 2fe80b6) now repairs with bounded passes on
extracted parasitics and legalizes off the partitions, but it has not run.

Next, in this order: delay the spine's register tree below the tap by about 110 ps so that both
levels' registers meet; repair at global route with bounded passes (the scan and AHB inputs need
repeaters in the channels); find the "rect only" markers on M5 before the next detailed route.

=================================  =============  =============  ==============
figure                             top-cts-4      top-cts-5      top-route-5
=================================  =============  =============  ==============
spine registers, SS                683.0 ps       497.8 ps
partition pins, SS                 379 to 407 ps  353 to 374 ps
setup                              -26.1 ps       -30.6 ps       -256.8 ps (GR)
setup TNS                          -135.4 ps      -386.1 ps      -22,365 ps (GR)
hold                               +4.2 ps        +5.7 ps        -31.2 ps (GR)
shift hold                         +10.0 ps       +10.0 ps
overflow at global route           313 edges                     0
markers at the last pass run                                     1,043 (17)
area                               78,829 um2     79,200 um2
=================================  =============  =============  ==============

top-cts-4's overflow is from its scratch global route (top-route-4). The placement of this run
(top-place-9) read +1.1 ps and TNS 0 at 77,248 um2.

Bounded detailed route, final stage and GDS of commit 67ab328 (top-route-6)
---------------------------------------------------------------------------

The route stage of commit 5c3bb6c stops the detailed router after pass 12, so that the stage ends
at a known point. Its inputs up to the tree were those of top-route-5, and with the thread count
pinned at 10 the run repeated top-route-5 exactly: the same global route (no overflow, -256.8 ps,
hold -31.2 ps) and the same marker count after each pass up to pass 12, which ended at 562 after
146 minutes::

    [INFO DRT-0199]   Number of violations = 562.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     18      0     12      0      1      0
    EOL                 22      0     14      0     17      0      1      0      1
    Metal Spacing       15      0     51      0      5      0      1      0      6
    Rect Only            0      0      0      0     12      0     48      0      0
    Short               56      2     27      0     24      0      9      0      1
    eolKeepOut          93      0     48      0     63      0     15      0      0

The marker report (``route_drc.rpt``) was read for the first time. Two causes account for most of
it:

* 488 of the 562 markers lie at x = 300 to 320 um, 360 of them at y = 10 to 20 um, at the
  spine's south-west corner, on the time-slot demultiplexer's nets (``u_ts_demux`` and
  ``trib_slots``). The spine's cells are packed there, next to the first ODU pins.
* Every one of the 60 "rect only" markers is on a clock net with the double-width rule: ``clk``,
  the two trunk nets and the nets from the tree to the partitions' clock drivers. The rule doubles
  the width on every layer, and where such a wire drops through M4 and M5 to a buffer's pin the
  wide wire and the via enclosure make a shape that is not a rectangle, which the kit forbids on
  those layers. The rule is needed only on M6 and M7.

The ECO stage did not run (``TOP_ECO=0``). The final stage extracted the routed top and wrote
the databases and the GDS (no error from the stream-out)::

    finish: worst slack max -312.1 tns max -45527.0 worst slack min -53.8 tns min -12606.7  Design area 79200 um^2 78% utilization.

Setup fails on the spine's GMP decoder inputs from the slot demultiplexer (lane_trib into s3_cm,
-312.1 ps, through the congested corner) and on scan_in into the first flops of the chains
(-239.1 ps). Hold fails on the lane inputs into ``u_pair_0`` (-53.8 ps), where the partition's
port registers clock about 150 ps (SS) after the spine's registers that the ports are timed
against.

The picture of this run's final stage was replaced by that of top-route-9 (below).

Spine clock delay and west repeaters (top-cts-6, top-route-7)
-------------------------------------------------------------

Two changes for the causes above were taken from the top-place-9 scan database in a separate
folder while top-route-6 ran:

* The tree stage inserts BUFx4 clock buffers ahead of the register tree (at the head of the
  builder's own delay chain) and ahead of each gated tree's clock gate, in rounds, until the
  spine's registers at SS meet the partitions' port registers (the clock pin's arrival plus the
  port registers' late latency of 314.4 ps in the routed partition). Seven buffers went ahead of
  the register tree and eight ahead of each gate::

      cts: spine delay regs round 0, 4 buffers, 599.3 ps against 678.0 ps
      cts: spine delay regs round 1, 3 buffers, 673.3 ps against 676.8 ps
      cts: spine delay odu_data round 2, 1 buffers, 684.7 ps against 676.8 ps
      cts: slow spine registers 676.0 ps (10793), u_pair_0 pin 372.6 ps, u_pair_1 pin 352.9 ps, u_pair_2 pin 352.1 ps, u_pair_3 pin 371.8 ps
      cts: fast spine registers 416.0 ps (10793), u_pair_0 pin 241.5 ps, u_pair_1 pin 223.2 ps, u_pair_2 pin 222.4 ps, u_pair_3 pin 240.7 ps

* Each of the 135 signal nets of the west ports gets a BUFx6f repeater in the west margin and in
  each of the two channels on its way, on the port's row.

With both, hold repair needed 3,806 buffers against 7,972 in top-cts-5, and the paths between the
spine and the partitions met (read data from ``u_pair_2`` +8.5 ps). Setup is worse, -164.0 ps
with TNS -1,668.7 ps, almost all of it on scan_in into the first flop of each chain. There the
reference register of the port delay is at 705.2 ps (late) and the capture flop at 642.3 ps
(early), since 5% OCV of the larger latency is not recovered for a port, and repair removed the
middle repeater on some nets; inside the spine the chains' first flops lie up to about 300 ps of
wire from the spine's west edge. The chain heads need to be placed next to the spine's west edge.

The global route of this database (top-route-7) did not converge. It used all 50 extra
iterations, dropped the double-width rule on two clock nets (GRT-0273) and began a second and
third series of extra iterations, and it was stopped after 106 minutes, before it wrote a
congestion report. So neither the overflow's place nor the repair at global route that the stage
now holds has been seen. The repeaters in the narrow margin and channels, stacked on the ports'
rows at y = 110 to 135 um, are the first suspect and have not been checked.

=================================  =============  ==============  =============
figure                             top-route-6    top-cts-6       top-route-7
=================================  =============  ==============  =============
spine registers, SS                497.8 ps       676.0 ps
setup                              -312.1 ps      -164.0 ps       not reached
setup TNS                          -45,527 ps     -1,668.7 ps
hold                               -53.8 ps       +7.2 ps
shift hold                                        +10.0 ps
hold buffers at the tree stage     7,972          3,806
overflow at global route           0                              not converged
markers                            562 (pass 12)
area                               79,200 um2     78,955 um2
=================================  =============  ==============  =============

top-route-6's timing is from the final stage on extracted parasitics; the tree stage's figures
are on placement parasitics.

Cause of top-route-7's overflow, and the next floorplan (top-place-10 to top-route-9)
-------------------------------------------------------------------------------------

A scratch global route of the top-cts-6 database with 20 extra iterations, and the placement of
the new cells, showed the cause. The 135 west repeaters stood in three single columns, at
x = 1 um in the margin and at x = 140 and 284 um in the channels, 133 of them between y = 62 and
130 um, and the channel columns sat on the clock trunk's buffer (140.13, 76.68) and the
partitions' clock drivers (140.13 and 284.04, 70.47). Each repeater takes its net down from M6 and
M7 and back up, so the via stacks filled the same few vertical tracks as the double-width clock
nets' drops, and the router dropped the rule on those two clock nets first (GRT-0273 on
``clknet_1_0_1_clk_tap`` and ``clk_trunk_1_y``) and still did not converge.

The repeaters were also in the wrong place on most nets. Repair at placement had already
buffered the long west nets (BUFx16f ``wire*`` cells, legalized into the margin and the west
channel), and the repeaters went between the port and those buffers, so a signal ran to the
channel and back to the margin. On the scan outputs the opposite held: the scan-out gates
(``_03_`` to ``_12_``) sat beside the east partitions and drove the west pins about 430 um away
unbuffered, with ``scan_mode`` at 2.77 ns, because repair skips a net that case analysis holds
constant, and ``scan_mode`` is constant in every mode (in func also the gates' outputs).

The flow for the next run (top-place-10) changes five things:

* The west repeaters are gone. Placement repair now runs with scan_mode and scan_en free and with
  a margin (slew 20%, capacitance 15%), since 7,176 of the 8,868 slew misses of top-signoff-1 were
  within 25% of the limit.
* Each spine segment is a band of rows, and every chain starts at the spine's west edge. A chain
  for a west partition walks its band east and returns on the band's north half; one for an east
  partition walks east in 2 um columns. The chains keep their lengths (452 to 454 flops in the
  spine, 1,307 to 1,310 in all). The heads lie at x = 294.0 um (the spine's edge) for 19 chains
  and at 296 to 332 um for the rest, where top-cts-6 had them anywhere in the spine.
* The double-width clock rule covers M6 and M7 only.
* The rows stop one row short of the north and south edges, so the south edge's VSS rail is
  inside the die and gets its vias (the grid check of the floorplan database reads every VDD and
  VSS shape connected).
* The ODU pins lie over the spine and the inner half of each channel (1,109 slots for 1,073 pins
  at two tracks), not 15 um into each inner partition, so their drivers no longer crowd into the
  spine's south corners. On every track they gathered in the middle 69 um, so two tracks stay.

The first tree stage of this flow (top-cts-8) stopped at its first legalization::

    [INFO DPL-0035]  clkbuf_7_46__f_clk_tap_regs
    [ERROR DPL-0036] Detailed placement failed.

The builder centres each buffer on its sinks, and this leaf-level buffer of the register tree,
for registers in the bottom row, stood at y = -1.17 um, outside the die and so outside the spine
region's box, where it joined no group and the legalizer found no site for it. Every movable
cell is now moved inside the core before each legalization of the tree and route stages
(``keep_in_core``), and the stage ran again from the same scan database (top-cts-9).

With the chain heads at the spine's edge, the scan stage's shift timing on placement parasitics
(ideal clocks) went from -751.6 ps (TNS -486,252 ps) in top-cts-6's scan database to -242.5 ps
(TNS -62,739 ps). The tree stage (top-cts-9) met the partitions' port registers with the spine's
registers at 754.7 ps at SS, since the partition pins now arrive at 410 to 450 ps::

    cts: slow spine registers 754.7 ps (10793), u_pair_0 pin 450.2 ps, u_pair_1 pin 411.9 ps, u_pair_2 pin 410.5 ps, u_pair_3 pin 448.7 ps
    cts: worst slack max -48.6 tns max -1723.3 worst slack min 8.4 tns min 0.0
    cts: shift worst slack min 10.0

The worst setup path is now inside the GMP decoder (``s7_forward`` into ``s8_sum``, launch clock
800.3 ps against a capture of 711.3 ps), and no scan input is among the 20 worst. Hold repair
inserted 4,590 buffers (3,806 in top-cts-6).

The route stage of that database (top-route-8) did not converge either. Its global route reached
the 50th extra iteration and dropped the double-width rule on ``clknet_1_0_1_clk_tap``
(GRT-0273), as top-route-7 had done, and it was stopped. A global route of the same database with
three extra iterations and a congestion report (top-groute-9) put the overflow on M6 over the two
inner partitions::

    M6             1297632        328375           25.31%             5 /  0 / 1633

1,143 of the 1,749 overflowed edges had no capacity, and they lay in bands 10 um apart over the
partitions (y = 24.5, 34.8, 54.7, 65.0, 75.2, 84.9, 95.2, 104.9 and 114.6 um). These are the top's
M8 straps, whose via stacks reach each partition's M5 straps every 5.4 um through M6 and M7, so
no M6 track passes there. The nets in them were repair nets of the spine and ``hrdata``. The
route stage also kept 15% of M6 and M7 in reserve. With no reserve on M6 and M7 the same global
route finished clean in 3 minutes 48 seconds (top-groute-9a, M6 20.6% and M7 4.4% used), so the
reserve is now 0 on both. The route stage ran again on top-cts-9's database with 9 detailed-route
passes, to end within the session (top-route-9).

The route stage of top-route-9 routed globally with no overflow (M6 20.6%, M7 4.4%) and repaired
there::

    route: global route worst slack max -134.8 tns max -14973.4 worst slack min -13.1 tns min -319.7
    route: after repair worst slack max -71.6 tns max -3969.8 worst slack min -3.4 tns min -3.4  shift worst slack min -3.4

The detailed router ran faster than in top-route-6 (pass 0 in 14.7 against 21.7 minutes, at
20 GB against 38 GB), but its markers fell more slowly, and after the last of its nine passes
6,515 were left (996 for top-route-6 after the same pass):

=====  ===========  ===========
pass   top-route-6  top-route-9
=====  ===========  ===========
0      66,417       72,411
1      25,638       31,305
2      24,037       29,560
3      4,977        10,522
4      2,424        8,275
5      1,754        7,499
6      1,362        6,805
7      1,160        6,670
8      996          6,515
=====  ===========  ===========

The marker report puts 5,535 of the 6,515 at x = 300 to 320 um and y = 0 to 20 um, the spine's
south-west corner again, now in its bottom 20 um. Most are shorts and end-of-line keep-outs on
M2 to M4 among the spine's own nets (``u_ts_demux`` and the framers' ``frame_phase`` and
``frame_next_omfi`` fan-out, 1,138 and 283 marker entries), ``odu_data`` and repair nets. Moving
the ODU pins and the repair margins did not relieve the corner, so the cause is the slot
demultiplexer's placement there and the framers' broadcast nets into it, which the next placement
must spread.

The final stage (no timing ECO, ``TOP_ECO=0``) extracted the routed top, and the GDS was
streamed with no error::

    eco: routed setup -90.0 ps, hold -5.8 ps
    finish: worst slack max -90.0 tns max -12701.0 worst slack min -5.8 tns min -18.6  Design area 79085 um^2 78% utilization.

=========================  ===========  ===========
final stage                top-route-6  top-route-9
=========================  ===========  ===========
setup                      -312.1 ps    -90.0 ps
setup TNS                  -45,527 ps   -12,701 ps
hold                       -53.8 ps     -5.8 ps
hold TNS                   -12,607 ps   -18.6 ps
markers                    562          6,515
area                       79,200 um2   79,085 um2
=========================  ===========  ===========

No sign-off run, flat timing or own script has been run on this database yet, so the sign-off
figures are still those of top-signoff-1 on top-route-6.

.. image:: apalis_dmx_route.png
   :alt: The routed top of top-route-9

The picture is this run's final stage.

South-west corner at placement (top-place-11, top-place-12)
-----------------------------------------------------------

The cell area in the box x = 298 to 318 um, y = 0 to 21 um (400 um2 of rows) grew at every stage
of top-route-9, from 290 um2 placed to 362 um2 after the scan stage and 404 um2 after the tree,
more than the box holds::

    stage of top-route-9    place   scan   cts    route
    cell area in the box    290     362    404    404 um2

Most of the jump at the scan stage is the scan twins: ``SDFHx1`` is 1.35 um wide against
``DFFHQNx1``'s 1.08 um, and the box held 430 flops (the tag pipeline, the framers' phase
registers, read data and ODU output registers). The tree stage added 322 hold buffers and 97
clock buffers there. The ODU pins, meanwhile, lay in name order (``odu_data[79]``, ``[7]``,
``[800]`` ...), since the pin placer ran before any cell was placed, so each framer's 72 bits of
its block came from all over the south edge.

top-place-11 swapped the spine's 10,879 flops to their scan twins before global placement
(``flow/apalis_dmx/scan_swap.tcl``) and placed the ODU pins in a fixed order, block by block
(``doc/specification.rst``, Pin sides). The corner then held 337 um2 at placement (84%), now
with the twins' true area: the placer still packed it, because the flop rows behind ``u_pair_1``'s
east pins and the ODU output flops along the south edge meet there (5 um bins of 90 to 100% on
both edges). top-place-12 adds a partial placement blockage of 50% over the corner's 26 by 25 um
for the global placer only (the legalizer ignores it, which a test on top-place-11's database
showed: no cell moved), and it is taken out after global placement. The box then held 176 um2
(44%), and the densest 5 um bins moved to the blockage's north edge and east along the south
edge (90 to 100% at x 325 to 335 um and 375 to 385 um).

top-place-11 also showed that ``remove_buffers`` takes the port buffers of the lane inputs (780 of
top-route-9's lane inputs reached a partition pin unbuffered). The placement stage now holds
every buffer on a port's net with ``set_dont_touch`` while it runs; in a test on top-place-11's
global placement the 28 ports without a buffer (clocks, resets, test ports) stayed 28. The run
was stopped at its scan stage and top-place-12 ran with these changes.

==========================  =============  =============  =============
placement                   top-place-10   top-place-11   top-place-12
==========================  =============  =============  =============
corner box (400 um2)        290 um2        337 um2        176 um2
setup at placement          -26.9 ps       -51.5 ps       -35.0 ps
setup TNS at placement      -228.9 ps      -819.8 ps      -67.2 ps
design area at placement    77,435 um2     78,285 um2     78,229 um2
==========================  =============  =============  =============

The scan stage of top-place-12 (top-cts-10's input) gives ``scan_en`` a tree before repair, as the
partition has (``flow/common/scan_tree.tcl``): 241 ``BUFx12`` leaves for the scan flops of each
8 um tile and 17 ``BUFx16f`` branches for the leaves of each 40 um tile. Its shift timing at
placement went from -242.5 ps (top-route-9's scan stage) to +1,355.1 ps.

Clock tree of top-place-12 (top-cts-10)
---------------------------------------

The tree stage ran on top-place-12's scan database (commit 710e85b). The spine's registers were
delayed to 760.2 ps at SS to meet the partitions' port registers, as in top-cts-9::

    cts: slow spine registers 760.2 ps (10793), u_pair_0 pin 453.2 ps, u_pair_1 pin 415.2 ps, u_pair_2 pin 414.3 ps, u_pair_3 pin 452.5 ps
    cts: worst slack max -33.3 tns max -582.0 worst slack min 9.6 tns min 0.0
    cts: shift worst slack min -20.9

The functional hold repair inserted 4,310 buffers (top-cts-9: 4,590). The shift repair, now with
the hclk-to-clk hold exceptions taken out, found the 48 crossings of the AHB front end's write
data into the core registers and inserted 1,279 hold buffers there, about 27 on each path, and
still left -20.9 ps. The hclk registers sit at about 200 ps and the core registers at 760 ps, and
hold is repaired at FF, so the chains must be long at SS. In the functional mode these paths are
bounded to one core period (941 ps, ``set_max_delay -ignore_clock_latency``), and at the global
route of top-route-10 they read -535.3 ps::

    route: global route worst slack max -535.3 tns max -20443.8 worst slack min -7.6 tns min -71.4

Hold buffers cannot mend a skew of this size. The tree stage now delays the hclk tree to the
same arrival as the core registers instead, with the same delay chain that the spine's clk
trees get ahead of their roots (``spine_delay_hclk_*``), so that the two clocks arrive together
in shift. A tree stage with that change ran on the same scan database (top-cts-10b, below).
top-route-10 goes on from top-cts-10 to see the south-west corner routed, and its crossing
misses are this stage's.

Route of top-cts-10 (top-route-10, stopped)
-------------------------------------------

The route stage of top-cts-10 routed globally with no overflow, and repair there left the
crossings above at -391.8 ps with hold met in both modes::

    route: after repair worst slack max -391.8 tns max -6667.3 worst slack min 10.0 tns min 0.0  shift worst slack min 10.0

But the global route's wire was 15% longer than top-route-9's (1,447,272 against 1,261,470 um,
on 90,228 against 83,311 nets), every layer from M2 to M7 three to six points fuller, and the
detailed router's markers fell more slowly:

=====  ===========  ============
pass   top-route-9  top-route-10
=====  ===========  ============
0      72,411       100,426
1      31,305       58,682
=====  ===========  ============

It was stopped in pass 2. The extra nets are the crossings' hold buffers and the ``scan_en`` tree
(about 1,540); the extra wire points at the ODU pin order. In block order the eight copies of
each bit of the lane crossbar's output lie 17 um apart across the whole span, so each of the
1,024 read-data nets into the crossbar fans out over about 130 um of the south edge, where the
name order had by chance put the same bit of several blocks side by side (``odu_data[100]`` to
``[109]`` beside ``[1000]`` to ``[1009]``). A global-route comparison of the pin orders on one
floorplan follows (top-pins-1).

Clock tree with the hclk delay (top-cts-10b)
--------------------------------------------

The tree stage of commit f86ad1c ran on the scan database of top-place-12. The hclk tree took 22
delay buffers ahead of ``clkbuf_0_hclk`` and reached the core registers' arrival::

    cts: spine delay hclk round 0, 4 buffers, 311.6 ps against 749.3 ps
    cts: spine delay hclk round 1, 18 buffers, 753.8 ps against 748.2 ps
    cts: shift worst slack min 10.0

The shift hold repair then needed 224 buffers on 49 endpoints (1,279 in top-cts-10) and met with
its 10 ps margin. On the placement estimate the stage's database reads -31.0 ps of setup and
+8.8 ps of hold in func, and the crossings from hclk to clk meet their one-period bound with
+563.3 ps. This database was not routed.

ODU pin order (top-pins-1)
--------------------------

Three pin orders were placed on one floorplan of the flow of commit f86ad1c (the new grid, the
scan twins and the corner blockage) and globally routed from the global placement, with the route
stage's layers and adjustments:

==================================================  ==================  ==========
order                                               wire at global      overflow
==================================================  ==================  ==========
block by block (top-place-12, top-route-10)         not converged       yes, along
                                                                        the south
                                                                        rows
name order from the pin placer (top-route-9)        1,300,889 um        0
bit by bit, each bit of the eight blocks together   1,305,012 um        0
==================================================  ==================  ==========

In block order the global route overflowed along the bottom rows (y = 7 to 11 um), among
``ordered_data`` and ``odu_data`` nets running east and west. The bit order routes with as little
wire as the name order and is one that can be written down, so the flow now places the pins
bit by bit (``doc/specification.rst``, Pin sides). The next top run (top-place-13) starts from
this floorplan with every change of this record.

Top of every change against the new partition (top-place-13, top-cts-11)
------------------------------------------------------------------------

top-place-13 ran the flow of commit 6741732 (bit-ordered ODU pins, the new grid, the corner
blockage, the scan twins before placement, the port buffers held) against the partition of
pair-pdn-2, from the floorplan. Every VDD and VSS shape of the floorplan database connects with
the new grid. Placement met setup but for one path and the scan stage's shift timing held::

    placement: worst slack max -4.9 tns max -4.9, design area 78,234 um2
    scan: scan_en leaf buffers 247, branch buffers 17; shift worst slack max +1,353.4 ps

The corner box held 170 um2 (43%), and the lane crossbar now forms a band along the south edge
(x = 325 to 400 um, y = 0 to 20 um) at 40 to 60% in 5 um bins, where block order had spread it
over the whole span.

The new partition's port registers sit 373.4 ps behind its clock pin at SS
(``scripts/targets/port_clock.py`` on pair-pdn-2), 59 ps later than in pair-backend-2, whose
314.4 ps the tree stage still used. The tree stage was stopped in its delay rounds and started
again with the new figure (commit 186ad0a, top-cts-11).

The tree stage of commit 186ad0a (top-cts-11) brought the spine's registers to 825.8 ps at SS, the
hclk tree with them (826.8 ps after 25 delay buffers), and repaired::

    cts: slow spine registers 825.8 ps (10793), u_pair_0 pin 459.5 ps, u_pair_1 pin 421.6 ps, u_pair_2 pin 421.8 ps, u_pair_3 pin 459.7 ps
    cts: worst slack max -16.7 tns max -31.4 worst slack min 8.6 tns min 0.0
    cts: shift worst slack min 10.0

===================  ============  ============  ============
tree stage           top-cts-9     top-cts-10    top-cts-11
===================  ============  ============  ============
spine registers, SS  754.7 ps      760.2 ps      825.8 ps
setup                -48.6 ps      -33.3 ps      -16.7 ps
setup TNS            -1,723.3 ps   -582.0 ps     -31.4 ps
hold                 +8.4 ps       +9.6 ps       +8.6 ps
shift hold           +10.0 ps      -20.9 ps      +10.0 ps
hold buffers         4,590         4,310+1,279   5,015+217
design area          79,051 um2    79,116 um2    79,095 um2
===================  ============  ============  ============

(top-cts-9's shift figure did not include the hclk-to-clk crossings.) Its route stage (13
detailed-route passes, no timing ECO) was started at the end of the session. The global route
converged with no overflow after 21 extra iterations, on 1,404,908 um of wire over 89,999 nets
(top-route-9: 1,261,470 um over 83,311 nets), and read::

    route: global route worst slack max -66.9 tns max -2835.5 worst slack min -15.9 tns min -955.9

(top-route-9: -134.8 ps and -13.1 ps at the same point). Its repair at global route and the
detailed route had not finished at the time of this record.

Route of every change (top-route-11)
------------------------------------

The route stage of top-cts-11 ran again from its start, since the first run had ended with the
session. It repeated the first run's figures exactly (10 threads), then finished::

    route: global route worst slack max -66.9 tns max -2835.5 worst slack min -15.9 tns min -955.9
    route: after repair worst slack max -28.4 tns max -173.7 worst slack min 10.0 tns min 0.0  shift worst slack min 10.0
    route: detailed route passes 0 to 12

==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
router markers      pass 0  1       2       3       4       5       6       7       8       9       10      11      12
==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
top-route-9         72,411  31,305  29,560  10,522  8,275   7,499   6,805   6,670   6,515   --      --      --      --
top-route-11        92,940  51,075  51,059  17,710  11,629  8,960   7,620   7,166   6,636   6,000   5,696   5,152   4,750
==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The thirteen passes took 200 minutes on 10 threads (top-route-6: 146), and the last two 27
minutes each, most of it in a few workers on the dense regions. The markers no longer sit in the spine's south-west corner
(x = 300 to 320 um, y = 0 to 20 um, 5,535 of 6,515 in top-route-9). They moved east along the
south edge, into the band of the lane crossbar and the ODU output registers that top-place-13
showed at 40 to 60% density::

    region (20 um bins)         markers
    x 400-420, y 0-20           2,707
    x 360-380, y 60-80            789
    x 300-320, y 100-120          534
    x 300-320, y 120-140          207
    x 400-420, y 20-40            196
    types: EOL keep-out 2,243, short 1,048, EOL spacing 535, metal spacing 525, cut spacing 326
    layers: M2 1,685, M3 1,165, M4 1,117, M5 335

Extraction of the routed database shows what the detours there cost. The ECO read -867.7 ps of
setup on ``odu_data[987]``, whose register's clock arrives at 980.7 ps at SS (825.8 ps mean after
the tree) and whose output buffer takes 658 ps, and -147.2 ps of hold at FF on ``lane_data`` into
``u_pair_3``, against -28.4 ps and +10.0 ps on the global-route estimate::

    eco: pass 1 reads build/apalis_dmx_v8/route.odb: setup -867.7 ps, hold -147.2 ps, 4387 slew misses at the flow's extraction

The top's ECO (one incremental pass, commit aef5be6) put in 1,036 buffers for slew and long
wires, resized 1,137 cells and inserted 18,153 hold buffers for 4,090 endpoints, then left
39,585 nets to the router. The router took up every marker of the route as well, and would have
run its 64 passes; the pass was stopped 17 minutes into its detailed route. The ECO now stops the
router after ``TOP_ECO_ROUTE_PASSES`` passes (5), which has not been run. The routed database
went to the final stage and sign-off without an ECO.

The cause to fix next is the placement of the south band, not the ECO. The corner blockage of
top-place-13 cleared the south-west corner, and the crossbar band took its place.
