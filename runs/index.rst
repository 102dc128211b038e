Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 28 ps setup
uncertainty and 5% OCV (10% on the SRAM's typical-only view), with an ideal clock until the tree
is built. Hold is at FF. Area is the standard-cell and macro area over the core. Every figure
that includes the SRAM rests on its abstract, typical-only model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 9 9 9 9 6 14

   * - run
     - level and RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - pair-place-1
     - partition, RTL of 16:23
     - global route
     - -29.9
     - -237.8
     - not run
     - 0
     - not run
     - 8,735 um2, 53%
   * - pair-place-2
     - partition, RTL of 17:36
     - global route
     - -83.3 (placement +103.2)
     - -1,584 (placement 0)
     - -15.5, ideal clock
     - 0
     - not run
     - 8,733 um2, 53%
   * - pair-place-3
     - partition, RTL of 18:05 (local memory selects)
     - placement
     - +99.5
     - 0
     - not run
     - not run
     - not run
     - 8,735 um2, 53%
   * - pair-backend
     - partition, RTL of 18:05, scanned (6 chains of 855/856)
     - detailed route, GDS, timing views
     - -31.1 (extracted)
     - -215.9
     - 0.0
     - 0
     - 61
     - 9,544 um2, 58%
   * - top-synth-1
     - top, partitions black-boxed, first spine
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 104,340 cells, 11,879 um2
   * - top-synth-2
     - top, smaller GMP decoder and one-hot crossbar
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 75,636 cells (66,151 without buffers), 9,430 um2
   * - top-floorplan-1
     - top, scratch partition abstract
     - floorplan; placement stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - 689.9 x 140.9 um die

Records
-------

* ``dmx_lane_pair_place.rst``: the partition's first placement and global route (pair-place-1
  and pair-place-2), with the congestion map and the two high-fanout nets that set the routed
  slack.
* ``dmx_lane_pair_route.rst``: scan, clock tree, routing, GDS and views of the partition
  (pair-backend), with the 61 route markers left by lane pins on the M5 supply straps.
* ``spine_area.rst``: the spine's size against its plan (top-synth-1 and top-synth-2).
* ``top_floorplan.rst``: the top floorplan and the stopped placement (top-floorplan-1).
