Lane-pair partition: first placement and global route
======================================================

This run took the partition from its first full-size RTL (``SEARCH_WIDTH`` = 128) through
``make groute-pair``: synthesis, floorplan and power grid, timing-driven global placement,
``repair_design``, detailed placement and global route on M2 to M5. Timing is at SS with
``constraints/dmx_lane_pair/func.sdc`` and an ideal clock, since the tree is not built yet.

Figures
-------

=====================================  =========================================
item                                   result
=====================================  =========================================
cells at synthesis                     23,646 (8 macros, 5,124 flops, 2 ICG)
std-cell area at synthesis             3,094 um2, no SLVT
die / core                             131.98 x 126.90 um / 130.90 x 125.82 um
utilization, cells and macros          53% (``report_design_area``, taps included)
placed instances                       25,651 (2,779 taps, 168 placement buffers)
WNS / TNS, placement parasitics        +103.2 ps / 0 ps
WNS / TNS, global-route parasitics     -83.3 ps / -1,584.1 ps
hold at FF, ideal clock                -15.5 ps (macro ``wd_in``, before hold repair)
global-route overflow                  0 on every layer
=====================================  =========================================

The synthesized size at the other search widths came from scratch runs of the previous RTL
with ``-G SEARCH_WIDTH=N``: 23,696 cells at 128, 23,307 at 64 and 22,542 at 32, so 128
stays nearest the planned 24,000.

Congestion
----------

The router's own summary shows no overflow, so the 12 um macro street and the 16 um pin
channels carry the read data, address and clock without detours::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              299482        104486           34.89%             0 /  0 /  0
    M3              355336        154731           43.54%             0 /  0 /  0
    M4              292872         47558           16.24%             0 /  0 /  0
    M5              254957         43185           16.94%             0 /  0 /  0

The map (``dmx_lane_pair_congestion.png``) is densest in lane 1's street, where both lanes'
read words run east to the output registers, and in the two pin channels.

Worst paths
-----------

At placement the worst path is an output register to ``bist_busy`` (+103.2 ps), and the
register-to-register paths keep about 100 ps. The routed estimate is worse on two nets
that fan out across the whole macro block:

* The BIST select flop drives the collar multiplexers of all eight macros (about 600 loads
  behind one inverter and one buffer per collar). It sets the worst path::

      126.3  126.3 ^ _5943_/QN (DFFHQNx1_ASAP7_75t_L)     fanout 12
       60.3  186.7 v _2679_/Y (INVx3_ASAP7_75t_L)          fanout 19, 45.8 fF
      398.4  585.1 ^ u_sram_l1_c3/_245_/Y (INVx2_ASAP7_75t_L)  slew 345.0
      199.7  784.8 ^ u_sram_l1_c3/place529/Y (BUFx5_ASAP7_75t_R)  fanout 49
       90.1  956.2 ^ u_sram_l1_c3/_527_/D (DFFHQNx1_ASAP7_75t_L)
                     -83.3   slack (VIOLATED)

* ``mem_phase`` arrives with half the period used outside and then selects the read or
  write address in every collar, up to 100 um west of its pin (-64.6 ps on lane 1's
  collars, -34.2 ps on lane 0's).

Buffering after global route (``repair_design`` then ``repair_timing``, tried on the
previous netlist) moved the ``mem_phase`` paths from -29.9 to -47.6 ps at worst and did not
close them, so both need a change at their source. A copy of the BIST select register in
each collar would drive its own 74 multiplexers from a few microns away. The collar
address select can come from a phase register kept in the partition, since every partition
leaves reset in the same cycle as the spine's phase register, or the spine input budget
can be cut from 50% of the period.

Not checked here
----------------

No clock tree, hold repair, detailed route, IR drop or sign-off run was made. The macro
timing rests on its typical-only view, so every macro figure is an estimate.
