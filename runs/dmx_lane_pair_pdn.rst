Lane-pair partition: power grid, read address and scan enable (pair-pdn)
=========================================================================

The partition's whole sign-off run pair-signoff-3 ended ``SIGNOFF OPEN`` on three items: static
IR drop over the partition's 0.3% share, setup misses in the functional and shift modes, and six
pins over the slew limit. This run changes the power grid, the scan enable's buffering, the
macro clock branch and the timing ECO's repair targets, and takes the partition again from the
floorplan to sign-off on the RTL of commit a14545f. Figures that involve the SRAM rest on its
abstract, typical-only model and are estimates.

The flow changes of these runs were made in a separate working copy of commit a14545f and joined
main after the last of them (pair-pdn-2), whose databases are main's partition build from then
on. The top's runs up to top-route-10 and top-pins-1 used the partition of pair-signoff-3, whose
supply straps lie elsewhere.

Power grid
----------

The M1 and M2 rails are fed only where an M5 strap crosses them, since the top lands on the
partition's M5 straps all along their length. In pair-signoff-3 the straps stood 5.4 um apart,
so a rail in the open rows ran at most 2.7 um from a feed point. The worst points were
elsewhere, at rows that end at a macro halo: the pin channels and the east strip. Such a rail
is fed from one side only, and in lane 1's pin channel the last VDD strap stood 4.9 um short of
the row end, where two clock buffers sat. Sign-off's own voltage map shows the drop growing
along that stub from the strap to the buffers::

    77.3280 0.699484 FILLER_284_1417            (under the strap)
    80.0820 0.697223 clkbuf_leaf_205_clk_regs
    82.1340 0.696015 clkbuf_2_2_0_clk_regs      (row end, 0.57%)

Candidates were judged with OpenROAD's ``analyze_power_grid`` in a session of our own: the
routed database of pair-signoff-3 with its grid taken off and rebuilt, each instance at its
power from that run's workload plus the specification's 4 mW per macro, and every M5 strap shape
as a source. On the unchanged grid this gives exactly sign-off's 0.57% and 0.34%, so the
placement and the workload are the same for every row of this table.

.. list-table::
   :header-rows: 1

   * - grid (M5 pairs of a VSS and a VDD strap)
     - pairs
     - VDD
     - VSS
   * - 0.312 um straps at 5.4 um (pair-signoff-3)
     - 24
     - 0.57%
     - 0.34%
   * - the same, fitted to the core's edges, and a pair at each row end beside a macro
     - 27
     - 0.28%
     - 0.27%
   * - 0.312 um straps at 4.5 um, with the row-end pairs
     - 33
     - 0.24%
     - 0.22%
   * - 0.216 um straps at 3.6 um, with the row-end pairs
     - 42
     - 0.16%
     - 0.13%
   * - 0.312 um straps at 2.7 um
     - 50
     - 0.10%
     - 0.16%
   * - 0.12 um straps at 5.4 um, row-end pairs and at most 2.5 um apart beside the macros
     - 36
     - 0.32%
     - 0.32%
   * - chosen: 0.216 um straps at 3.6 um over the full rows, at most 5 um apart beside the macros
     - 34
     - 0.19%
     - 0.18%

The strap width sets the number of cuts in each M2 to M5 via stack, so narrow straps lose more
than they save. The 3.6 um grid with row-end pairs was the first one built, but its five pairs
in each 12 um pin channel overflowed global route there (30 edges on M3 and M5, where pair-
signoff-3 had none), and the setup estimate at global route fell from +30.1 to -207.9 ps. The chosen grid keeps the 3.6 um
pitch over the north band, the street and the macros, and spreads three pairs over each pin
channel (one 0.2 um inside each end and one in the middle, where the macro clock buffers sit) and
six over the east strip. The channels then carry about the same M5 as before (three 0.528 um
pairs against two or three 0.72 um ones). ``flow/dmx_lane_pair/pdn.tcl`` derives the positions
from the rows and stops the floorplan if a row end beside a macro has no VDD or VSS strap within
1 um. With the middle pairs of the channels left out it stops as it should::

    no VDD strap within 1.0 um of the row end at 103.464 um (west)

Scan enable
-----------

The shift miss of pair-signoff-3 (-19.8 ps into the read-data rows) was not a budget problem.
``repair_design`` had buffered ``scan_en``, which reaches every one of the 5,133 scan flops, as a
single chain of 38 ``BUFx16f`` cells, each driving about 24 flops and the next buffer::

      2.0000    2.3112 v input external delay
      0.0531    2.4506 v load_slew1053/Y (BUFx16f_ASAP7_75t_R)
      ...
      0.0622    4.1946 v load_slew958/Y (BUFx16f_ASAP7_75t_R)
                4.2036 v gen_read[0].u_read_data.row[0]_reg/SE (SDFHx1_ASAP7_75t_L)

``flow/dmx_lane_pair/scan.tcl`` now gives the enable a two-level tree before repair, a buffer for
the loads in each tile of the core and one for those buffers in each larger tile. This run had
16 um tiles with ``BUFx8`` leaves (56) and 48 um tiles with ``BUFx12`` branches (9). The
enable's worst path then had +1,218 ps in shift on the clock-tree database, and sign-off met
setup in shift. Its slew did not hold, so the tiles are now smaller (see the last section).

Read address and slew
---------------------

The functional miss (-29.4 ps, ``rd_addr[3]`` into the four lane 0 collars' address registers)
and the six slew pins came from the last step of the flow. The timing ECO repairs on the
extracted parasitics of the old route and then routes every net again from a fresh global
route, the clock nets too, and nothing repairs after that. In pair-signoff-3 the collar address
registers were clocked 45 ps before the registers' mean arrival, from which the input budget
counts, and the new route gave ``rd_addr[3]`` a ``BUFx2`` driving 12.4 fF of the 100 um wire to
lane 0 (58 ps)::

      0.4706    0.7818 v input external delay
      0.0584    0.9433 v place491/Y (BUFx2_ASAP7_75t_R)
      0.0910    1.1076 v wire2944/Y (BUFx10_ASAP7_75t_R)
      0.2666 (capture clock latency, against 0.3112 for the mean register)
     -0.0294   slack (VIOLATED)

The constraints are unchanged. The ECO now repairs against ``constraints/dmx_lane_pair/repair.sdc``,
which the flow alone reads: the functional constraints with the spine inputs that feed the
collars (``rd_addr``, ``rd_en``, ``mem_phase``) 30 ps later and a slew limit of 256 ps, 20% inside
the 320 ps that sign-off holds.

Macro clock branch (first run, failed)
--------------------------------------

The first run with the new grid and scan tree stopped in the ECO, whose hold repair ran out of
buffers::

    eco: before worst slack max -41.6 tns max -67.4 worst slack min -81.9 tns min -30593.5
    [INFO RSZ-0032] Inserted 5848 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The misses were at the macros' inputs (493 of the 712 endpoints at FF). The macro clock, which
should lead the collar registers by about 49 ps at FF, arrived at 254.6 ps, 67 ps after its
global-route estimate, because the unbuffered trunk from the root at the street's east end to the
four lane buffers routed with 6.9 kohm and 49 fF (4.4 kohm and 41 fF in the database of
pair-signoff-3)::

     27.1   55.0 ^ macro_clock_root/Y (BUFx12_ASAP7_75t_L)
    189.1  244.1 ^ macro_clock_l0_lower_buffer/Y (BUFx12_ASAP7_75t_L)
    -81.9   slack (VIOLATED)

A global route of the clock-tree database under the old and the new grid gave the same macro
clock (187.2 and 189.0 ps at FF), so the grid is not the cause. ``flow/dmx_lane_pair/cts.tcl`` now
puts a middle buffer on the trunk between the lanes and fixes the branch's buffers in place once
legalized, so that later legalization never sends their nets back to the router. The placement
estimate of the macro lead at FF fell from 49.2 to 42.2 ps with the extra buffer, and is not
what the route gives (see above).

Figures
-------

The flow's own figures come from ``make gds-pair views-pair abstract-pair`` (four threads), and
sign-off's from ``signoff run signoff/dmx_lane_pair.toml -j 3`` on the result. Setup is read at
SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage (pair-pdn)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC markers
     - design area (um2)
   * - global route of the placement
     - +26.1
     - 0
     - not repaired
     - 0 (pair-backend-2: 0)
     - not routed
     - 
   * - tree built and repaired, placement estimate
     - +3.5
     - 0
     - +7.8
     - 
     - 
     - 
   * - global route, after repair
     - +3.9
     - 0
     - -25.8
     - 0
     - 
     - 
   * - detailed route, extracted, against the margins of the ECO
     - +5.8
     - 0
     - -19.8
     - 
     - 0
     - 
   * - timing ECO, routed again, extracted
     - +2.1
     - 0
     - -47.3
     - 
     - 0
     - 9,746 (59%)

The ECO inserted 1,932 hold buffers and 17 slew buffers. Global route of the placement used
214,624 um of wire against 220,823 um in pair-backend-2, and 13.5% of M5 against 12.6%.

.. list-table::
   :header-rows: 1

   * - sign-off check
     - pair-signoff-3
     - pair-pdn
   * - ir
     - VDD 0.569%, VSS 0.339% (share 0.3%)
     - VDD 0.20% (1.38 mV), VSS 0.20% (1.37 mV)
   * - setup, func at SS
     - -29.4 ps (``rd_addr[3]``, 4 endpoints)
     - +3.5 ps (worst of all modes)
   * - setup, shift at SS
     - -19.8 ps (``scan_en``, 27 endpoints)
     - met
   * - hold
     - met (+4.2 ps)
     - -48.9 ps at FF (51 endpoints, one clock leaf), -8.3 ps at SS (2 scan hops)
   * - slew at SS
     - 6 pins, worst 409 ps
     - 433 pins, worst 485 ps, 417 of them ``SE`` pins behind the ``scan_en`` leaf buffers
   * - port buffers
     - met
     - ``scan_in[1]`` reaches its first flop with no buffer
   * - power
     - 77.123 mW
     - 77.147 mW

Sign-off ended::

    SIGNOFF FAIL dmx_lane_pair (not signed off): 24 passed; failed: ir, record; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``ir`` fails only because nothing fails under its pending row any more, and ``record`` because
the figures in ``runs/signoff.csv`` are those of pair-signoff-2 (setup -29.4 ps, hold +4.2 ps).
Every other check that passed in pair-signoff-3 passed again.

Not done or not checked here
----------------------------

* The IR check now passes, but sign-off fails it because the pending row for it must go. The rows
  for slack and electrical still stand, with other causes (below).
* The hold misses come from the ECO's fresh route of every net, clock nets included. The net
  from ``clkbuf_6_35_0_clk_regs`` to its eight leaf buffers came out at 42 fF, and the wire to
  ``clkbuf_leaf_432_clk_regs`` and that buffer took 108.7 ps at FF. The repair
  margins of this run cover setup and slew only. The ECO should keep the clock wires, which
  needs an incremental global route (see ``runs/dmx_lane_pair_route.rst``).
* The ``scan_en`` tree of this run had 16 um tiles, and its ``BUFx8`` leaves drove up to 130
  flops (in lane 1's pin channel), 485 ps of slew once routed. Repair at the scan stage saw 230 ps on
  the placement estimate and let it stand. ``flow/dmx_lane_pair/scan.tcl`` now uses 10 um tiles
  with ``BUFx12`` leaves and 40 um tiles with ``BUFx16f`` branches. On the same placement, with a
  global route, the worst ``SE`` slew in shift at SS fell from 379 to 208 ps and the pins over
  320 ps from 818 to none. This change has not yet been run through the route and sign-off.
* The ECO buffers only inputs that reach a gate before a register. ``scan_in[1]`` drives its
  first flop directly, and in pair-signoff-3 a hold buffer (``hold5702``) happened to stand there.
* The extra buffer on the macro clock trunk was judged by the hold figures after route (the macro
  inputs no longer miss), not by a separate measurement of the macro lead after extraction.
* The grid's candidates were compared on one placement and workload (pair-signoff-3). The chosen
  grid's 0.20% after this run's own route leaves 0.1 point of the share.
* The partition's supply pins move, so the top's floorplan and grid must be built again from the
  new abstract.

Route stage hold repair
-----------------------

With the 10 um ``scan_en`` tiles the route stage stopped in its hold repair on global-route
parasitics, inside the router's own incremental update of the repaired nets::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (43, 105) usage=65534 limit=2500
    Error: route.tcl, 34 GRT-0228

A usage of 65534 is a count that went below zero. ``flow/dmx_lane_pair/route.tcl`` now repairs
slew and setup on the global routes as before, repairs hold on the placement estimate, and routes
the repaired placement again from scratch instead of patching it. The global-route estimate after
repair is then -69.7 ps of setup (TNS -297.4 ps) and -27.8 ps of hold, against +3.9 and -25.8 ps
in pair-pdn, because the fresh route is not the one that setup was repaired on. The detailed
router ended with no violations.

Timing ECO with an incremental route (pair-eco-4, failed)
---------------------------------------------------------

The ECO was first rebuilt to keep the wires of every net that repair did not touch. It holds the
clock tree cells in place (``FIRM``) through the legalization, starts the incremental global route
before the pin buffers and repair and ends it after the legalization, and takes the wire off a
net only when its terminals, its guides or a cell on it changed. The route stage leaves the
guides of every net in the database (27,611 nets with guides on pair-pdn's ``route.odb``), and
``global_route -start_incremental`` on a routed database sets up the router's grid again and
then reroutes only the nets that change. By the end of the incremental route (0.8 s) the 4,610
nets that repair and legalization had changed were without wires, and no other net had
changed, so 23,001 nets kept their wires, 696 clock nets among them.

The detailed router read the kept wires back from the database and skipped them in its first
passes, as it does for nets with wires of their own. Its connectivity check then failed on 3,929
nets, 152 of them clock nets, after the first pass had ended with 841,624 violations, and the
router stopped with a segmentation fault (exit 139)::

    Error2: bp.y() >= ep.y()( 101817 107037 ) ( 101817 107037 )     (92 wire segments)
    Completing 100% with 841624 violations.
    Error: clknet_6_34_0_clk_regs 8 pin not visited #guides = 109
    Error: checkConnectivity break, net _0020_

A net whose cells and guides had not changed lost its connection, so the wires as read back from
the database do not hold their pins. We found no setting of this OpenROAD (26Q2) that keeps them.
Repair and legalization took 44 s and the incremental global route 0.8 s. The first pass of the
detailed router took 12 min 45 s on two threads.

Timing ECO with a second repair pass (pair-eco-5)
-------------------------------------------------

The ECO is now the fallback. It repairs on extracted parasitics and routes every signal net again
from a fresh global route, as before. It then extracts the new route in the same session and
repairs slew, hold (functional and shift) and setup once more. Meanwhile every cell on a clock
net, tree cell or register, is held in place, so that the clock nets keep the wires that this
repair sees. The second pass routes only its own changes: the incremental global route takes
the wires off the nets that it routes again, the ECO takes them off any other net whose
terminals, guides or cells changed, and the detailed router, still holding the first route in
memory, routes just those nets. Fillers go in after the last detailed route, so that the second
pass has room for its buffers. In the same session the router's kept wires stay connected,
unlike those read back from the database.

On a copy of pair-pdn's ``route.odb`` the first pass gave these figures on the repair margins
of ``repair.sdc`` (all corners)::

    eco: eco_before worst slack max 5.8 tns max 0.0 worst slack min -19.8 tns min -92.9
    eco: eco_routed worst slack max -11.8 tns max -43.3 worst slack min 8.4 tns min 0.0
    eco: 1857 nets without wires, 86 more to route again, 27776 keep their wires (616 clock nets)

The copy ran an earlier form of the ECO, whose second pass held only the clock tree cells and did
not repair setup, and whose pin buffers also went on ports that drive several buffers (12
ports). Its second pass inserted 20 slew buffers and 132 hold buffers. The run was stopped in its
second detailed route, because with the full run beside it the two sessions held 18.8 GB. Its
figures after the ECO are therefore those of the full run below, on the new route.

Port buffers
------------

Every switching signal input now gets a buffer at its pin unless it drives only buffers. Clocks
are left out, and so are the inputs that case analysis holds in shift, the mode that holds the
fewest (``scan_mode`` alone). The full run buffered ``bist_start``, ``rd_addr[7:0]``, ``rd_en``
and ``scan_in[3:0]``. ``scan_en`` drives only its branch buffers and kept them.

Full run (pair-pdn-2)
---------------------

The partition was taken again from the floorplan with the 10 um ``scan_en`` tiles (129 ``BUFx12``
leaves, 16 ``BUFx16f`` branches), the route stage above and the two-pass ECO, on four threads.
Its ECO ran in 36 minutes:

.. list-table::
   :header-rows: 1

   * - ECO step
     - time (s)
   * - extraction
     - 17
   * - pin buffers, repair and legalization
     - 42
   * - fresh global route
     - 79
   * - detailed route of every signal net
     - 1,102
   * - extraction of the new route
     - 21
   * - second repair and incremental global route
     - 47
   * - detailed route of the second pass
     - 784

The second pass inserted 19 slew buffers and 196 hold buffers, resized 5 cells for setup, and
routed 2,587 nets again, while 26,134 kept their wires. Both detailed routes ended with no
violations and the connectivity check passed. Only 565 clock nets kept their wires in the second
pass, although no cell on a clock net moved. The incremental global route also routes again
the nets that cross a congested gcell, which probably accounts for the others. This was not
checked.

Setup is read at SS and hold at FF and SS, with the flow's own extraction of ``final.odb``.

.. list-table::
   :header-rows: 1

   * - stage (pair-pdn-2)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - DRC markers
     - design area (um2)
   * - tree built and repaired, placement estimate
     - +2.6
     - 0
     - +8.1
     - 
     - 
   * - global route of the tree
     - -100.2
     - -1,506.3
     - -92.2
     - 
     - 
   * - route stage repaired, fresh global route
     - -69.7
     - -297.4
     - -27.8
     - 0
     - 
   * - ECO, before repair (repair margins)
     - -68.0
     - -367.5
     - -24.8
     - 
     - 
   * - ECO, every net routed again (repair margins)
     - -34.2
     - -204.7
     - +8.1
     - 0
     - 
   * - ECO, second pass, extracted
     - -35.9
     - -254.7
     - -2.3
     - 0
     - 9,690 (59%)

.. list-table::
   :header-rows: 1

   * - after the ECO
     - pair-pdn
     - pair-pdn-2
   * - setup at SS, func
     - +2.1 ps
     - -35.9 ps (TNS -254.7 ps)
   * - setup at SS, mbist and shift
     - met
     - +39.7 ps and +804.4 ps
   * - hold at FF, every mode
     - -47.3 ps
     - -2.3 ps (one scan hop)
   * - hold at SS, every mode
     - -8.3 ps
     - +17.0 ps
   * - pins over the 320 ps slew limit at SS
     - 433, worst 485 ps
     - 8, worst 379 ps

The hold misses behind the rerouted clock leaf are gone, and with the 10 um tiles no ``SE`` pin is
over the slew limit. The
setup miss is the read address into lane 0's collars again::

     470.6  873.9 v input external delay
      44.4 1057.7 v wire2837/Y (BUFx12_ASAP7_75t_R)
     158.3 1215.9 v u_sram_l0_c0/_388_/Y (AND2x4_ASAP7_75t_L)
     -35.9   slack (VIOLATED)

The collar registers there are clocked 86 ps before the registers' mean arrival at SS, against
45 ps in pair-signoff-3. Their clock wires are those of the first pass's fresh route, which the
second pass keeps. The second pass repaired the
12 endpoints from -37.9 to +4.4 ps on the repair margins, but it times every net that it changes
with no wire at all (``EST-0027 no estimated parasitics. Using wire load models``). A resized
driver of the 100 um wire to lane 0 thus loses the wire's delay in repair's view. Giving repair
a placement estimate under the extracted parasitics stops the ECO (``EST-0104 inconsistent
parasitics state``).

Sign-off of pair-pdn-2
----------------------

``signoff run signoff/dmx_lane_pair.toml -j 3`` on the result extracts the layout on its own and
finds a much smaller setup miss than the flow's extraction of ``final.odb`` (-2.5 against
-35.9 ps)::

    fail setup/func/SS: -0.002451 ns (at least 0), rd_addr[6] to u_sram_l0_c0/addr_q[6]_reg/D; 5 of 10860 endpoints miss, by 0.008772 ns in all
    fail hold/func/FF: -0.002711 ns (at least 0), gen_lane[1].u_lane/u_aligner/out_word[56]_reg/QN to gen_lane[1].u_lane/u_aligner/coarse_1[10]_reg/SI
    fail slew/func/SS: 8 pins over; worst _4440_/B2 0.3794 ns (at most 0.32), u_sram_l1_c3/_432_/A 0.369 ns (at most 0.32)
    SIGNOFF FAIL dmx_lane_pair (not signed off): 24 passed; failed: ir, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - sign-off check
     - pair-pdn
     - pair-pdn-2
   * - ir
     - VDD 0.20%, VSS 0.20%
     - VDD 0.17% (1.21 mV), VSS 0.20% (1.38 mV)
   * - setup at SS
     - +3.5 ps
     - -2.5 ps in func (5 endpoints, TNS -8.8 ps), met in mbist and shift
   * - hold at FF
     - -48.9 ps (51 endpoints)
     - -2.7 ps (1 endpoint) in every mode
   * - slew at SS
     - 433 pins, worst 485 ps
     - 8 pins, worst 379 ps
   * - port buffers
     - ``scan_in[1]`` without a buffer
     - met
   * - power
     - 77.147 mW
     - 77.026 mW

``ir`` fails only on its pending row, which is removed with this run, and ``record`` because
``runs/signoff.csv`` still holds pair-signoff-2's setup figure (-29.4 ps). The rows for slack
and electrical in ``signoff/pending`` carry the new figures. Every other check passed, as in
pair-pdn.

Not done or not checked (pair-pdn-2)
------------------------------------

* The ECO does not keep the clock wires of the route stage, since the router cannot take wires
  back from the database. It keeps those of its own fresh route through the second pass.
* Repair in the ECO times the nets that it changes without wires, so its setup and slew fixes
  are optimistic where it resizes the driver of a long net. The 30 ps margin of ``repair.sdc``
  did not cover the read address into lane 0.
* The run on the copy of pair-pdn's ``route.odb`` was stopped in its second detailed route for
  memory. The two-pass ECO was proven on the full run's own database only.
* The pin buffers use the same rule at the top, which calls the same procedure. The top was not
  run again.
* The route stage's hold repair now works on the placement estimate, and its fresh global route
  leaves -69.7 ps of setup on the global-route estimate for the ECO.

Sign-off on main with the record (pair-signoff-4)
-------------------------------------------------

Once the flow of pair-pdn-2 had joined main (commit 6741732) and its databases had become main's
partition build, with the ir row gone from ``signoff/pending``, the whole run was repeated there
with ``--record`` (``-j 6``, 25 minutes)::

    SIGNOFF OPEN dmx_lane_pair (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It reads exactly as pair-pdn-2 (setup -2.5 ps in func on ``rd_addr[6]``, hold -2.7 ps at FF on one
scan hop, 8 slew pins, IR 0.17% and 0.20%), and it wrote the partition's rows of
``runs/signoff.csv``. Slack and electrical stand on their pending rows; every other check passes.

``scripts/targets/run_all.sh`` on this build reads the partition's utilization at 58.8% of the
core at the final stage (53% planned), the port registers' clock skew at 13.4 ps (SS) and 13.1 ps
(FF), and its IR drop at 0.173% and 0.197%. It refuses the top's IR figures, because the top's
last sign-off report (top-signoff-3) was made against the partition of pair-signoff-3.

ECO in more passes (pair-pdn-3, pair-pdn-4)
-------------------------------------------

pair-signoff-4 left the read address into lane 0's collars 2.5 ps short. The path is one
BUFx12 (``wire2837``) at x = 104.5 um driving the four collars' address gates at x = 26 to 31 um
over 80 um of M2 and M3 wire, 31.7 fF and 6.3 kohm, which gives 163 ps at the first load.

pair-pdn-3 ran the ECO with a third pass, the same as the second (commit aef5be6 without its
last two changes). The third pass "repaired" that path from -31.8 ps to +4.9 ps by swapping the
input pins of the four AND2x4 address gates, and nothing else::

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -31.823 | ... |  8 | u_sram_l0_c0/addr_q\[6\]_reg/D
    final |  0 |  0 |  0 |  0 |  8 | +0.0% |   4.942 | ... |  0 | u_sram_l1_c1/addr_q\[4\]_reg/D

A swapped pin takes the net off its extracted parasitics and onto the placement estimate, which
knows nothing of the 80 um detour on thin metal. Once routed again, the flow read -41.6 ps on
the same path (-35.9 ps in pair-pdn-2). The ECO now buffers every wire over 60 um
(``repair_design -max_wire_length 60``) and swaps no pins in its incremental passes.

pair-pdn-4 ran that flow (commit aef5be6, four threads). The first pass found 305 long wires and
put 315 buffers on them, and the three passes converged::

    eco: eco_routed_1 worst slack max -91.9 tns max -1956.6 worst slack min -12.1 tns min -175.9
    eco: pass 2: 4729 nets without wires, 84 more to route again, 24870 keep their wires (478 clock nets)
    eco: eco_routed_2 worst slack max -28.9 tns max -230.3 worst slack min 13.8 tns min 0.0
    eco: pass 3: 889 nets without wires, 0 more to route again, 28819 keep their wires (673 clock nets)
    finish: worst slack max -0.7 tns max -0.7 worst slack min 10.2 tns min 0.0  Design area 9766 um^2 59% utilization.

(The ECO's figures are read against ``repair.sdc``, which asks 30 ps more of the spine inputs.)
Its whole sign-off run (``-j 4``, 28 minutes) met setup and hold in every mode and corner for the
first time::

    SIGNOFF FAIL dmx_lane_pair (not signed off): 25 passed; failed: slack; open: electrical; ...
    fail pending/*: nothing fails under the pending row dmx_lane_pair:slack: remove the row
    fail slew/func/SS: 17 pins over; worst gen_lane[1].u_lane/_3575_/B 0.5335 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - pair-pdn-2 (pair-signoff-4)
     - pair-pdn-4
   * - setup at SS
     - -2.5 ps (5 endpoints)
     - +1.3 ps
   * - hold at FF
     - -2.7 ps (1 endpoint)
     - +14.8 ps
   * - slew at SS
     - 8 pins, worst 379 ps
     - 17 pins, worst 534 ps
   * - power
     - 77.026 mW
     - 77.156 mW

The worst slew pin is the single load of ``gen_lane[1].u_lane/_1825_``, a NAND2x2 at (104, 53) um
driving an OA21x2 at (81, 20) um through 40 fF of wire, about four times the Manhattan length.
The third pass changed the net on the placement estimate, and its route took the detour. The
slew misses are all of that kind, so the ECO now runs a fourth pass (pair-pdn-5).

The routed macro clock came out later in pair-pdn-4. Its trunk's wire rose from 3.4 to 5.0 kohm in
the first pass's full reroute (24.7 and 23.5 fF), and the least lead of a macro over its collar's
earliest register at FF fell from 45.4 ps (pair-pdn-2) to 29.4 ps (``scripts/targets/macro_clock.py``,
``u_sram_l1_c3``). Hold at the macro inputs is met in sign-off at every corner.

Fourth pass (pair-pdn-5, pair-signoff-6)
----------------------------------------

pair-pdn-5 is pair-pdn-4 with a fourth pass (commit eefa64c, four threads); its first three
passes repeated pair-pdn-4's exactly. The fourth routed 23 nets again and left the flow's figures
as they were::

    eco: eco_routed_3 worst slack max 0.7 tns max 0.0 worst slack min 15.0 tns min 0.0
    eco: pass 4: 23 nets without wires, 0 more to route again, 29686 keep their wires (709 clock nets)
    finish: worst slack max -0.7 tns max -0.7 worst slack min 10.2 tns min 0.0  Design area 9766 um^2 59% utilization.

Its build is now main's partition, and its whole sign-off run with ``--record`` (pair-signoff-6,
``-j 4``) reads::

    SIGNOFF FAIL dmx_lane_pair (not signed off): 25 passed; failed: slack; open: electrical; ...
    fail pending/*: nothing fails under the pending row dmx_lane_pair:slack: remove the row
    fail slew/func/SS: 17 pins over; worst gen_lane[1].u_lane/_3575_/B 0.5335 ns (at most 0.32)

Setup (+1.3 ps at SS) and hold (+14.7 ps at FF) are met in every mode, so the slack row is gone
from ``signoff/pending``. The fourth pass left the 17 slew pins exactly as they were. Its
``repair_design`` counted 75 nets over the ECO's 256 ps target and changed none of them::

    final |     +0.0% |       0 |       0 |            75 |         0
    [INFO RSZ-0034] Found 75 slew violations.

The repair finds the violation on the extracted wire but sizes its fix on the placement estimate of
the net, which for ``gen_lane[1].u_lane/_1825_`` is 56 um of Manhattan wire where the route holds
40 fF. The ECO therefore ends with a pass that puts a BUFx4f midway between the driver and each
load over 300 ps on the extracted parasitics, and routes both halves again (``buffer_detours`` in
``flow/common/eco.tcl``). On pair-pdn-5's final database it finds 18 such loads. That pass is run
as pair-pdn-6.

The utilization is 59.3% of the core at the final stage, and the least macro clock lead at FF is
29.4 ps, as in pair-pdn-4.

Detoured nets buffered (pair-pdn-6, pair-signoff-7, pair-signoff-8)
-------------------------------------------------------------------

pair-pdn-6 ran the ECO of commit cf3ce25 (four passes and the detour pass, four threads); its
first four passes repeated pair-pdn-5's. The fifth put a BUFx4f midway on 13 loads and routed 56
nets again::

    eco: 13 loads over 300 ps buffered midway
    eco: pass 5: 56 nets without wires, 0 more to route again, 29666 keep their wires (708 clock nets)
    finish: worst slack max -0.3 tns max -0.3 worst slack min 10.0 tns min 0.0  Design area 9767 um^2 59% utilization.

Its build replaced pair-pdn-5's as main's partition. The first whole sign-off run (pair-signoff-7,
``-j 8``, 22 minutes, ``--record``) passed every slew and capacitance item and failed only on the
pending row that still named them::

    FAIL  electrical   19 of 20 items passed, 141 s
            fail pending/*: nothing fails under the pending row dmx_lane_pair:electrical: remove the row
    PASS  slack        54 of 54 items passed, 141 s
    SIGNOFF FAIL dmx_lane_pair (not signed off): 26 passed; failed: electrical; ...

With the row removed, the run was repeated whole (pair-signoff-8, below).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - pair-pdn-2
     - pair-pdn-5
     - pair-pdn-6
   * - setup at SS
     - -2.5 ps
     - +1.3 ps
     - +3.3 ps
   * - hold at FF
     - -2.7 ps
     - +14.7 ps
     - +14.1 ps
   * - slew pins over 320 ps
     - 8
     - 17
     - 0
   * - power at TT
     - 77.026 mW
     - 77.156 mW
     - 77.141 mW
   * - utilization, final stage
     - 58.8%
     - 59.3%
     - 59.3%
   * - least macro lead at FF
     - 45.4 ps
     - 29.4 ps
     - 28.8 ps

The macros' early clock is still short (28.8 ps at FF against 45 ps). Its trunk is routed again in
the first pass with every other net, and the route that it gets there is 1.6 kohm longer than the
route stage's. Hold at the macro inputs is met in sign-off at every corner and in flat timing
(+18.0 ps at FF in flat-3), so the lead is an open target of the specification, not a sign-off
miss.

pair-signoff-8 is the same build's whole run with ``--record`` (``-j 10``, 18 minutes), after the
electrical row went from ``signoff/pending``::

    SIGNOFF PASS dmx_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off at its targets in every check that ``signoff`` makes. Its own targets
outside sign-off still open are the utilization (59.3% against 53%) and the macros' early clock
lead (28.8 ps against 45 ps at FF). A top sign-off run of ``levels`` alone (top-signoff-4c) now
passes on this report, and its pending row is gone. The top of top-signoff-4 was assembled from
pair-pdn-5, whose layout differs from pair-pdn-6 by the 13 detour buffers and their wires.

Rebuilt from an empty build folder (pair-pdn-7, pair-signoff-9)
---------------------------------------------------------------

The build folder of the earlier runs was gone, so ``make abstract-pair views-early-pair gds-pair
views-pair`` took the partition from synthesis to its views again, on main at commit 887a902 (no
partition input has changed since pair-pdn-6) and on eight threads. The run took 2:14 and gave
pair-pdn-6's figures line for line: 23,675 synthesized cells, the route stage's repair at -69.7 ps
(TNS -297.4 ps) and -27.8 ps of hold, the ECO's five passes with no marker left, and the final
stage at -0.3 ps of setup and +10.0 ps of hold on the flow's extraction, 59% utilization. The
views' clock latency is 294.0, 237.6 and 204.7 ps at SS, TT and FF (the early views of the
tree's database, which the top's placement read, give 222.0, 171.4 and 142.2 ps, so the top's tree
is built only on the final views).

pair-signoff-9 is the whole sign-off run of that build with ``--record`` (``-j 8``, 34 minutes,
beside the top's tree stage on four threads)::

    SIGNOFF PASS dmx_lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +3.3 ps, hold +14.1 ps, 77.141 mW and the other recorded figures of pair-signoff-8.

pair-signoff-10 is a second whole run on the same build, not recorded. It was started by mistake
by ``make -n signoff``: the target's recipe had just been made one shell line that held
``$(MAKE) top-gds``, and make runs such a line even under ``-n``. The run was left to finish and
stopped before the top's stages; it passed with pair-signoff-9's figures (setup +3.3 ps, hold
+14.1 ps, 77.141 mW). The recipe now takes the top's GDS as a prerequisite and holds no
``$(MAKE)``, so ``make -n signoff`` prints it and runs nothing.

Utilization, scan twins before placement and reworked port budgets (pair-pdn-8a, pair-pdn-8)
---------------------------------------------------------------------------------------------

Three changes go into the partition together, since each needs a new layout of both levels.

*Utilization.* pair-pdn-7's core was sized for 53% at placement, and its final database came to
59.3%. A cell count of its place and final databases gives the growth::

    place   SEQ 1,497.3 um2  BUF   51.5  INV 172.9  LOGIC 1,310.8  taps 81.0   SRAM 5,617.9
    final   SEQ 1,871.5 um2  BUF  232.1  INV 173.1  LOGIC 1,311.5  clock buffers 192.9  hold 287.2

so the scan twins (374 um2, swapped after placement), the clock tree (193), hold buffers (287) and
repair and long-wire buffers (180) came after the core was sized. Sized for 53% at the final stage
with the swap still after placement, the placed design would have been at 47.4%, outside the
floorplan check's 53 +- 3%. The flops now become their scan twins before global placement, as at
the top (``flow/common/scan_swap.tcl``), and the floorplan sizes the core for 54% at the final stage
with pair-pdn-7's growth after synthesis (679 um2): 136.944 x 132.300 um, 50.3% placed, about
53.9% expected at the end. The partition's scan stage now only stitches. A trial placement passed
``check_floorplan.py`` (utilization 50.3%, target 53 +- 3) and the early sign-off.

*Port budgets.* The first-cut budgets were reworked from flat timing of the mended top after its
route stage, with both levels' extracted parasitics (flat-9r, ``runs/top_signoff.rst``): each
worst outside delay over the four placements, three modes and two corners, with 35 to 40 ps of
margin. A per-pin reading showed that two ports reach far beyond their groups (``rd_valid`` 746.7
ps, ``mem_phase`` 564.3 ps at u_pair_0, SS), so they have budgets of their own and the rest follow
their own outside delays (lane inputs 540 ps, spine inputs 490, ``mem_phase`` 600, spine outputs
450 with a minimum of -60, ``rd_valid`` 780; in shift 2200, 2600, 600, 3000 and 780).

pair-pdn-8a ran with the first form of the new set, in which the whole output group had 780 ps
and the inputs 600. Its tree stage ended at -93.9 ps of setup and -23.3 ps of hold::

    Startpoint: rd_data[3]_reg ...  Endpoint: scan_out[0] (output port clocked by clk)
      93.1  424.1 v rd_data[3]_reg/QN (SDFHx1_ASAP7_75t_L)
      45.9  470.1 v wire1309/Y (BUFx6f_ASAP7_75t_L)
      58.2  528.3 ^ _4843_/Y (INVx5_ASAP7_75t_L)
    -780.0  434.7   output external delay
             -93.9   slack (VIOLATED)

The repair could not bring ``scan_out[0]`` and the read-data outputs under a budget that only
``rd_valid`` needed (RSZ-0062), and its last setup pass removed 659 buffers, hold buffers among
them. The run was stopped at its route stage and the groups split as above.

*The top's tree.* The tree stage set the spine's registers to the partition pins' arrival plus a
constant 373.4 ps (pair-pdn-2's port registers). With pair-pdn-8a's views at 235.3 ps of mean
latency against pair-pdn-7's 294.0 ps, every outside delay would have moved by about 59 ps, past
the new budgets. The view flow now writes the mean latency beside each view, and the tree adds
79.4 ps to it, the offset at which the budgets were measured.

pair-pdn-8 ran with the five groups (commit 96415f5) at nice 19 beside the top's ECO and CI. Its
tree stage ended at +5.3 ps of setup and +8.2 ps of hold (pair-pdn-7: +2.6 and +8.1), its views'
mean latency at 232.3, 180.7 and 150.9 ps (SS, TT, FF). The global route then overflowed::

    M3   412118   183974   44.64%   0 / 2 / 21
    M5   298350    39058   13.09%   0 / 2 / 44
    Total                           2 / 4 / 78
    [ERROR GRT-0116] Global routing finished with congestion.

with all 62 reported regions at x 65 to 90 um, y 35 to 45 um, where lane 1's pin channel meets
the street, 56 of them vertical. The route stage now keeps 15% of M3 and M5 in reserve (commit
e0e8d59; placement keeps 25%), and ran again from the tree's database: global route clean, -47.9
ps of setup and -133.9 ps of hold after its repair on the route's parasitics, no marker after its
detailed route. The ECO's first pass (-14.4 ps, -79.0 ps of hold at its extraction, 13 inputs
buffered at their pins, 27,618 nets to route again) stopped the same way in its incremental global
route, so the ECO takes the same reserve (commit 7c74b57), and the run was started again from the
ECO at the landing. That session was stopped before the ECO ended.

Started again from the route stage's database (same inputs, eight threads), the ECO repeated its
figures pass for pass: at extraction -14.4 ps of setup and -79.0 ps of hold, then -99.8 and -14.2
after the fresh route of every net, -27.2 and +13.2, -14.7 and +14.5, and -14.6 and +14.7 after the
fourth pass (one endpoint, tns = wns). Its last pass, which buffers loads over 300 ps of slew
midway, stopped after about a dozen insertions::

    [ERROR GRT-0183] Net net7464: heap underflow during 3D maze routing.
    [WARNING EST-0165] Exception during parasitic update: GRT-0183.
    [ERROR EST-0104] inconsistent parasitics state

net7464 is a net made in that session (the route stage's database ends at net4177). The timing
update that read the next load's slew also updated the parasitics of the nets changed so far by an
incremental global route, which failed on that net. The pass now lists all its loads before the
first insertion, so no update runs between two of them, and each ECO pass writes its routed
database (``eco_pass1.odb`` ...), from which ``ECO_RESUME_PASS`` starts a stopped session again.

The one endpoint left was ``rd_valid``, read on the route stage's database with the ECO's first
extraction::

    469.7  469.7   clock network delay (propagated)
     64.8  534.5 v rd_valid_reg/QN (SDFHx1_ASAP7_75t_L)
     19.5  554.0 ^ _4827_/Y (INVx1_ASAP7_75t_L)
     25.0  579.1 ^ place230/Y (BUFx6f_ASAP7_75t_L)
    432.1 1373.2   clock network delay (propagated)        (the mean's reference register)
   -780.0  565.2   output external delay
            -14.4   slack (VIOLATED)

The register is clocked 37.6 ps after the mean and the path has only the flop, one inverter (the
scan flop has only QN) and the port buffer, which the repair did not shorten (scan flops are on
the don't-use list, so the flop keeps its size). flat-9 read 685.0 ps outside on ``rd_valid`` after the top's ECO and flat-9r
746.7 ps before it, so the budget moves to 750 ps (commit a247e67), and the partition is built
again from its floorplan on it (pair-pdn-9).

pair-pdn-9: the partition on the 750 ps ``rd_valid`` budget
-----------------------------------------------------------

Built again from its floorplan at commit a247e67 (synthesis kept), eight threads. Floorplan,
placement, scan and tree took 9 minutes; the tree stage ended at +31.5 ps of setup and +7.6 ps of
hold (pair-pdn-8: +5.3 and +8.2), the macros' early clock at 45.7 ps ahead of their collars at
FF, and the early views' mean latency at 231.4, 180.2 and 150.6 ps. The route stage's global route
passed (15% reserve on M3 and M5), read -132.5 ps of setup and -38.4 ps of hold, -67.2 and -37.2
after its repair, and its detailed route ended with no marker.

The ECO's fresh global route of every net, after 2,701 hold buffers, stopped with GRT-0116 on 5
edges one track over in lane 1's pin channel (x 72 to 85 um, y 40 to 42 um), two of them at
capacity 0 on the way to ``u_sram_l1_c1/addr_q[6]``'s SRAM pin. The ECO's global routes now go on
past such edges and count them (commit 73142a0); the detailed router cleared them (9,784 markers
in its first pass, 0 after eight). Pass by pass::

    eco_before    -43.1 ps setup   -44.3 ps hold
    eco_routed_1  -183.5           -31.6    (u_sram_l1_c1's data_q: a 41-load BUFx3 with 483.7 ps on a detoured net)
    eco_routed_2    -4.1            +4.0
    eco_routed_3    +1.3           +13.5
    eco_routed_4    +1.3           +15.0
    pass 5: 19 loads over 300 ps buffered midway, 51 nets routed again, 0 markers

The detour pass ran to its end with its loads listed first. With ``-allow_congestion``, OpenROAD's
global route also wrote a copy of its congestion report under a garbled file name in the working
directory (two such files, removed by hand; not part of the flow's outputs).

The final stage's own report read -23.1 ps (``mem_phase`` to ``phase_q_reg`` with nine hold
buffers, and ``rd_addr[2]`` to ``u_sram_l1_c1/addr_q[2]_reg``). That session reads the SDC before
the SPEF, so the register that ``at_mean_arrival`` takes as the budgets' reference is picked on
no parasitics; read again after the SPEF, the same database reads +1.1 ps (+14.9 and +16.5 ps on
those two paths). The final stage now reads the SDC again after its extraction. The ECO reads
the SDC before each extraction too, and its repair file, ``repair.sdc``, still sets the collar
inputs' repair budget to half the period plus 30 ps (500.6 ps), which is 99.4 ps easier than
``mem_phase``'s 600 ps budget and 10.6 ps harder than the spine inputs' 490 ps. Both are weaknesses
of the ECO stage and are not changed here, since either change reruns the partition's ECO.

Final database: 54.55% utilization (target 53 +- 2%, ``scripts/targets/utilization.py``); the
macros' least lead over their collar's earliest register 51.4 ps at FF (target 45 ps,
``scripts/targets/macro_clock.py``); the registers on port paths spread to 44.5 ps from their
mean at SS and 35.4 ps at FF against the own target's 30 ps (``scripts/targets/port_clock.py``);
views' mean latency 319.1, 260.6 and 226.4 ps at SS, TT and FF (early views 231.4, 180.2, 150.6:
the ECO's fresh route of the clock nets adds about 88 ps at SS).

Sign-off of that final database (pair-signoff-11, -j 7, not recorded): setup and hold met in
every mode and corner (slack passes 54 of 54 items), LVS, routing, DRC, crossings, macros, power,
gatesim and RTL pass; two checks fail:

* electrical: 329.8 ps at ``clkbuf_0_clk/A`` and 321.4 ps at ``clkbuf_regs_0_clk/A`` at SS against
  320 ps. The clk pin is on the east edge (x 138.0 um) and the three tree roots stand 34 to 67 um
  west of it, 41.7 fF on the top's BUFx4 port driver.
* clocks: clock-pin slew at TT 118.3 ps at ``gen_read[0].u_read_data.row[93]_reg/CLK`` (3 of 5,133
  pins over 60 ps); its clock arrives 358.1 ps late at TT against 269.4 ps at its neighbours, a
  detour of its leaf wire from the ECO's fresh route of the clock nets.

For the first, a stage between the ECO and the final database puts one BUFx12 beside the clk pin
to drive the three roots and routes only the two changed nets (``flow/dmx_lane_pair/clock_input.tcl``).
Its first trials stopped on DRT-1231 (``gen_lane[0].u_lane/write_data[184]_reg/SE`` without an
access point, a pin at (14.7, 100.2) um, far from the change; eleven nets had lost their wires to
the incremental route, since the session's full global route again left the 5 congested edges).
With that pin's net (``scan_enable_leaf_5905``, 71 loads) taken off and the router run again, the
buffer stood at (133.488, 66.690) um and the route ended with 41 markers, so the stage was taken
out of the build (commit after 0f9b908) and stays in the tree as a trial; the partition on main is
pair-pdn-9's ECO database as it was. The clock input buffer belongs in the tree stage, ahead of
routing, with the leaf-wire detour: both are open (``signoff/pending``).

The final stage was then run again with the SDC read after its extraction (+1.1 ps, +15.0 ps),
and the whole sign-off run with ``--record`` (pair-signoff-12, -j 8, 30 minutes) repeated
pair-signoff-11's figures and ended::

    SIGNOFF OPEN dmx_lane_pair (not signed off): 25 passed; open: clocks, electrical

with both open checks on their pending rows.
