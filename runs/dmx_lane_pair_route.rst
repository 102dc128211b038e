Lane-pair partition: scan, clock tree and route
================================================

This run took the partition from the placed database of the RTL with local memory-phase and
BIST-select registers through ``make cts-pair`` and ``make route-pair``: scan insertion by
odb, the clock tree with an early macro branch, repair at SS and FF, global and detailed route
on M2 to M5. Setup is read at SS and hold at FF, both corners loaded, with
``constraints/dmx_lane_pair/func.sdc`` read again after the tree so that port delays count from
the registers' mean clock arrival.

Scan
----

OpenROAD's ``scan_replace`` does not work on this kit, and ``swapMaster`` needs the same pin
list on both cells, so ``flow/dmx_lane_pair/scan.tcl`` rebuilds each ``DFFHQNx1`` as an
``SDFHx1`` under its own name with its CLK, D and QN nets. All 5,133 flops were swapped. The six
chains are cut from the flops sorted south to north and walked in 2 um columns from west to
east, so each chain ends beside its ``scan_out`` pin on the east edge::

    scan: chain 0, 855 flops, output through INVx2_ASAP7_75t_L
    scan: chain 1, 856 flops, output through BUFx2_ASAP7_75t_L

``SDFHx1`` has only QN, so every stage inverts. An even chain delivers ``scan_in`` unchanged,
and an odd chain has its ``scan_out`` buffer swapped for an inverter, so every chain is
non-inverting. The tie cell that held ``scan_out`` low is removed. A trace of the routed chains
from each ``scan_in`` through buffers and inverters to ``scan_out`` found 855 or 856 flops and an
even number of inversions in each; on the unscanned placement it fails.

The first cut of the chains walked each band in rows. Its band edges fell in the middle of a row,
so the last strip held only a few lane-0 read-data registers, and ``scan_out[0]`` came from the
pin channel 100 um west of its pin (-44 ps at SS). Walking in columns fixed that. The stage also
reads the shift-mode SDC, because with ``scan_en`` held at 0 ``repair_design`` left the enable
unbuffered to all 5,133 SE pins (a 4.7 ns slew into each macro's chip-enable gate). In shift
mode it inserted 241 buffers on the enable and the longest SI hops.

Clock tree
----------

The macros' clock pins are taken off the clock net before ``clock_tree_synthesis``, which then
builds the register tree alone (BUFx12 root, BUFx4 to BUFx12, M5 wire estimate). After it, a
BUFx12 at the east end of the macro street takes the clock from the pin, and its trunk runs
west along the street to four BUFx12, one beside each pair of facing macro clock pins in the two
pin channels. A first version with one BUFx8 a lane drove 116 fF and gave 240 ps of slew at the
macros, and only 4 ps of offset at FF. With a buffer a pair the offset is::

    cts: slow macro clock 186.6 ps, collar registers 267.6 ps (600), offset 81.0 ps
    cts: fast macro clock 108.6 ps, collar registers 157.8 ps (600), offset 49.2 ps

which meets the specification's 45 ps at FF (about 85 ps at SS). Hold repair with a 10 ps
margin then ran in the functional mode and again in scan shift, where ``scan_en`` is free. The
functional pass inserted 1,499 hold buffers, nearly all on SI pins, whose hold check OpenSTA
keeps with ``scan_en`` at 0. The shift pass added 67.

Route
-----

Global route on M2 to M5 has no overflow. Its parasitics cost about 78 ps of setup against
the placement estimate, and one more round of repair with incremental global routing brought
TNS from -5,601 to -572 ps but left the worst path at -77 ps.

Detailed route did not converge. After the fourth pass 61 markers stayed on M5 and M3 and did not
move in three further passes::

    Viol/Layer          M3     M5
    Metal Spacing        2     43
    Short                4      3
    eolKeepOut           0      9

The cause is in the floorplan. The north-edge ``lane_data`` pins are on M5 at an even step over
each lane's macro columns, and 43 of them lie on or within 0.074 um of the M5 supply straps
(5.4 um pitch from 1.0 um), for example ``lane_data[237]`` at x = 69.58 um against a strap from
69.33 to 69.56 um. The router cannot move a pin or a strap. The pin rows must skip the straps,
or the straps must leave the pin rows free, and the partition must then be placed again. Until
then the router stops after five passes so that the stage ends, and the markers are counted
below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC markers
     - design area (um2)
   * - placement, ideal clock
     - +99.5
     - 0
     - not repaired
     - 0
     - not routed
     - 8,735 (53%)
   * - scan, shift mode, ideal clock
     - +155.0
     - 0
     - not repaired
     - 
     - 
     - 9,184 (56%)
   * - tree built, before repair
     - -78.3
     - -170.7
     - -51.5
     - 
     - 
     - 
   * - after repair, placement estimate
     - -0.5
     - -0.5
     - +5.6
     - 
     - 
     - 9,493 (58%)
   * - global route
     - -79.0
     - -5,601.3
     - -17.7
     - 0
     - 
     - 
   * - global route, after repair
     - -77.0
     - -572.1
     - -5.0
     - 0
     - 
     - 
   * - detailed route, extracted
     - -31.1
     - -215.9
     - 0.0
     - 0
     - 61
     - 9,544 (58%)

After extraction 50 endpoints miss setup. The worst are the read address from the spine
into the collar address registers, where one buffered net reaches all eight collars and a
collar's AND gate sees 564 ps of slew (limit 320)::

     470.6  837.4 v input external delay
     223.7 1189.1 v u_sram_l0_c3/_405_/Y (AND2x2_ASAP7_75t_R)
       0.0 1226.4 v u_sram_l0_c3/addr_q[7]_reg/D (SDFHx1_ASAP7_75t_L)
     -31.1   slack (VIOLATED)

The timing views were written from ``final.odb`` and ``final.spef``, one corner a session, with
a clock latency of 280.1 ps at SS, 224.0 at TT and 191.4 at FF. The abstract LEF is written in
the typical session. The layout picture is ``dmx_lane_pair_route.png``.

The design area includes the eight macros (5,618 um2).

Not done or not checked
-----------------------

* Detailed route is not clean (see Route). The floorplan's pin rows need the fix above before
  the route can be.
* Setup misses by 31.1 ps after extraction (50 endpoints), and max-slew violations remain on the
  read-address nets into the collars. No repair was run after detailed route.
* No sign-off run was made on this database: it was ready at 20:00, too late for a run. The
  IR-drop, power and deck checks were not run.
* The mbist mode was not repaired on its own. Its only difference is the case on the BIST select.
* The macro timing rests on its typical-only view, with the SDC's 10% derate.
