Top floorplan and the stopped placement
=======================================

The top was floorplanned by ``flow/apalis_dmx/floorplan.tcl`` and ``pdn.tcl`` from the first
spine netlist and an abstract of the placed partition: a die of 689.904 x 140.940 um, the
partitions at 130.896 x 125.820 um in a row with 11.988 um channels, ``u_pair_2`` and
``u_pair_3`` mirrored (MY), and the spine in the 106.4 um between the inner channels.
``scripts/check_floorplan.py apalis_dmx`` passed it, and the early sign-off run of the top's
constraints on it gave::

    sdc 30/30, constrained 16/16, exceptions 3/3, placement 2/2, SIGNOFF PARTIAL

The first spine (104,340 cells, 11,879 um2) fills about 80% of its span, so the floorplan gave it
no region of its own and it spread into the channels. Global placement was still running after
24 minutes and was stopped. The smaller spine (75,636 cells, 9,430 um2) fills about 63% of the
span. A placed top is not part of this record, and the figures above are from a scratch run whose
netlist and abstract were not the committed ones.
