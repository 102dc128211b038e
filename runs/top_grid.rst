Top power grid (top-ir-1)
=========================

The top's static IR drop read 3.43% (VDD) and 3.25% (VSS) in top-signoff-3, against the top's
1.7% share. The drop was judged with OpenROAD's ``analyze_power_grid`` in a session of our own on
the routed database of top-route-9: each partition at its own sign-off power (77.09 mW), the
spine's 34.7 mW (the top's 343.0 mW less the four partitions) spread evenly over its cells, the
bumps of ``signoff/apalis_dmx.toml`` as sources, and M8 and M9 at 0.4 ohm per square. On the
unchanged grid it gives 3.63% and 3.25%, close to sign-off's figures. Every figure here is an
estimate on the abstract SRAM model.

Cause
-----

The analysis joins a partition's M5 supply pins into one node and feeds the partition's current
in at three points of each strap: its centre (y = 70.5 um) and both ends. That node is the worst
point. Scaling one element of the path at a time to a hundredth of its resistance shows where the
drop is spent:

==========================  =======  =======
element made near-ideal     VDD      VSS
==========================  =======  =======
none                        3.63%    3.25%
the partitions' M5          0.59%    0.49%
M9                          2.77%    2.76%
M8                          2.63%    2.58%
M8, M9 and their vias       2.11%    2.13%
the M5 to M8 via stacks     3.48%    3.14%
==========================  =======  =======

Most of the drop lies in the partitions' own M5 between the points where the current enters and
the nearest M8 via stack. The M8 straps stand every 20 um from the die's edge, so VDD has no stack
over the top 18.7 um of a partition and VSS none over its bottom 18.2 um, and the strap centre is
4 um from the nearest VDD stack (about 13 mV of the 25.4 mV at the worst point). About 10 mV more
runs along M8 from the bumped M9 strap. The vias cost under half a millivolt.

Candidates
----------

Each candidate grid was built again on a copy of the database with pdngen and analysed the same
way. The M6 column counts the M6 tracks that the M8 via stacks block over one partition (of
1,983), since M6 carries the fly-over wires.

=====================================================  =======  =======  ===========
grid                                                   VDD      VSS      M6 blocked
=====================================================  =======  =======  ===========
1.6 um M8 and M9 every 20 um per rail (top-route-9)    3.63%    3.25%    318
M9 4.8 um                                              2.91%    2.81%    318
M8 2.0 um, the layer's widest                          3.20%    3.07%    393
M8 every 10 um per rail                                1.06%    2.29%    663
5 M8 pairs of 1.6 um over the partitions, M9 6.4 um    1.19%    0.98%    263
7 M8 pairs of 1.6 um over the partitions, M9 4.8 um    1.17%    0.82%    370
7 M8 pairs of 1.2 um over the partitions, M9 1.6 um    2.12%    1.28%    282
7 M8 pairs of 1.2 um over the partitions, M9 5.6 um    1.21%    0.87%    282
7 M8 pairs of 1.2 um over the partitions, M9 6.4 um    1.13%    0.79%    282
=====================================================  =======  =======  ===========

Lining the M8 straps up with the partitions' edges and centre matters more than adding straps.
The chosen grid (last row, ``flow/apalis_dmx/pdn.tcl``) runs seven VSS and VDD pairs of 1.2 um,
1.0 um apart, from each partition's south edge to its north edge (20.583 um apart), so that
every M5 strap end lies within 2.3 um of a stack of each net, and it widens M9 to 6.4 um with the
strap centres unchanged, so that each bump still lands on its own net. It blocks fewer M6 tracks
than the old grid. Five pairs would block fewer still, but their 30.7 um stack pitch would leave
about 5.7 mV in the partitions' M5 under a load spread along the straps, which the analysis does
not see. More M8 to M9 cuts are not possible (each 1.6 um crossing already holds 14 by 14 cuts).

Not done or not checked here
----------------------------

* The grid has not been built into a routed top yet: its DRC (the 1.0 um M8 pair spacing, M9
  density), the route over it, timing and a sign-off run are still to come. The routed top of
  record (top-route-10) has the old grid.
* At 6.4 um pdngen leaves out the easternmost VDD M9 strap (x = 715 um), which has no bump; the
  figures include its loss.
* The analysis joins the nodes of a wide strap greedily, so it can break an M9 strap just above an
  M8 to M9 via array and route the current the long way round. At the worst point this moved the
  drop from 25.4 to 24.7 mV, but its effect over the whole design was not measured. Sign-off's
  figures on the old grid are close to ours, so it may share this.
* The partitions' own analysis treats their M5 pins as ideal sources, and the top's lumps each
  partition's current at three points, so the drop along an M5 strap under its real, spread load
  is counted at neither level. By hand it is about 8.6 mV (VDD) for the old grid and at most
  2.5 mV for the chosen one.
* The partition's new grid (pair-pdn) moves its M5 straps, so these figures must be taken again
  against its abstract.

M9 pairs for the width rule (top-ir-2)
--------------------------------------

Sign-off's DRC of the routed top (top-signoff-4) flagged the 6.4 um M9 straps of the chosen grid:
the kit allows M9 no wider than 2 um (M9.W.5), and a long M9 edge wants 1 um of space (M9.S.8).
Each rail's strap is now a pair of 1.96 um straps 2.1 um apart, inside the old strap's footprint
and centred where it was, and each bump of ``signoff/apalis_dmx.toml`` feeds both straps of its
pair at five points each. A group of three 1.8 um straps 1.1 um apart (and 1.5 um apart) was
tried first: pdngen left out, without a message, every strap that stood 2 um or less from a strap
of an earlier ``add_pdn_stripe`` on the layer, so two straps a rail are what it builds.

The same own analysis as above (``analyze_power_grid`` with M8 and M9 at 0.4 ohm a square, each
partition at 77.09 mW, the spine's 34.7 mW spread over its cells), with the grid taken off the
routed database of top-route-11 and built again by the new ``flow/apalis_dmx/pdn.tcl``:

==============================================  =======  =======  ===========
grid on the routed database of top-route-11     VDD      VSS      M6 tracks
                                                                  blocked
==============================================  =======  =======  ===========
as routed, M9 6.4 um (sign-off: 1.07%, 0.82%)   1.12%    0.83%    282
M9 pairs of 1.96 um, sources on both straps     1.34%    0.93%    282
==============================================  =======  =======  ===========

Both stay inside the top's 1.7% share. The pairs carry 61% of the old M9 metal and add about
1.5 mV to the worst VDD point. The figure in sign-off waits for a routed top with the new grid
(top-route-12).

Bump map for the 771.984 um die (top-ir-3)
------------------------------------------

A clean build of commit 8d5eb05 with ``make signoff`` failed the top's IR check on VDD::

    apalis_dmx:ir:drop/VDD: 1.7623 % (at most 1.7), 12.3 mV at u_pair_3 (699.92, 73.746)

The top's outline follows the partition, and the partition of the new floorplan made the die
771.984 x 147.420 um, where the bump map of ``signoff/apalis_dmx.toml`` was still the one written
for the 747.792 um die. Its last VDD column stood at 735 um, 37 um from the east edge, where the
west edge has one at 15 um, and the VSS column at 745 um, which fits the new die, was missing.

``make top-ir-estimate`` (``flow/apalis_dmx/ir_estimate.tcl``) now judges a bump map on the
top's floorplan before anything is routed: each partition at pair-signoff-12's 77.67 mW, the
spine's 27.55 mW (top-signoff-9's 338.22 mW less four partitions) spread over the 2,957 taps
between the inner partitions, M8 and M9 at 0.4 ohm a square and the other layers at the
platform's per-length resistance times their minimum width. On the floorplan of main's flow
(pair-pdn-9) it reads the old map's drop exactly as sign-off did:

======================================================  ==========================  =========================
bump map                                                VDD                         VSS
======================================================  ==========================  =========================
747.792 um die's map (sign-off of the clean build:      1.757%, 12.3 mV at          1.658%, 11.6 mV at
1.7623%, 12.3 mV at u_pair_3 (699.92, 73.746))          u_pair_3 (699.92, 73.746)   u_pair_3
rows re-centred on the die's centre line (scratch       1.80%                       1.77%
floorplan of the same outline, partitions alone)
map of ``scripts/bump_map.py`` for this die             1.605%, 11.2 mV at          1.284%, 9.0 mV at
(VDD column at 755 um, VSS column at 745 um)            u_pair_2 (549.92, 73.746)   u_pair_1
======================================================  ==========================  =========================

The re-centred rows are worse, so the rows stay on the 40 um grid from the south edge. The map is now
written by ``scripts/bump_map.py`` from the die: 40 um per rail as before, and one more column on
a rail's last strap pair that a pad fits over where the grid leaves more than 20 um to the east
edge (VDD at 755 um here). ``make signoff`` and ``make signoff-top`` check the map against the
built top's DEF first, and CI runs the check against this die and against the old map, which
must fail.

Sign-off read the new map on the routed top of main's flow (top-signoff-10, top-vt-3's final
database with the partition of pair-pdn-9), and its ir check passes::

    drop/VDD: 1.5933 % (at most 1.7), 11.2 mV at u_pair_2 (549.92, 73.746)
    drop/VSS: 1.2817 % (at most 1.7), 8.97 mV at u_pair_1 (221.727, 73.746)

The estimate was 0.012% above sign-off on VDD and 0.002% on VSS, at the same points. The margin
is 0.107% (0.75 mV) on VDD, so an increase of the partitions' power by about 7% would take VDD
over 1.7% again.
