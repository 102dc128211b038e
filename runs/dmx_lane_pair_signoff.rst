Lane-pair partition: whole sign-off runs (pair-signoff-1 and pair-signoff-2)
===========================================================================

``signoff run signoff/dmx_lane_pair.toml -j 6`` was run whole, in the func, mbist and shift modes
at SS, TT and FF, on the database of the first timing ECO (pair-signoff-1) and, with
``--record``, on that of the second (pair-signoff-2). Both runs are on the RTL of commit f68c7c5
and the flow of the commit that adds this record. Both ended ``SIGNOFF FAIL``. Figures that
involve the SRAM rest on its abstract, typical-only model and are estimates.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - pair-signoff-1
     - pair-signoff-2
   * - slack
     - hold -0.5 ps at SS (``scan_in[2]`` into an SI pin) and -0.3 ps at FF (``lane_data[143]``),
       in every mode; setup met
     - setup -29.4 ps at SS in func (``rd_addr[3]`` into a collar address register, 4 endpoints)
       and -19.8 ps in shift (``scan_en`` into the read-data rows, 27 endpoints); hold met
       (+4.2 ps)
   * - electrical
     - 11 inputs meet gates with no pin buffer (``rd_addr[*]`` and others); 13 pins over the
       320 ps slew limit, worst 390 ps at a collar multiplexer
     - every switching port buffered; 6 pins over the slew limit at SS, worst 409 ps at
       ``rd_data[23]_reg/D``
   * - ir
     - VDD 0.574%, VSS 0.343% (share 0.3%)
     - VDD 0.569%, VSS 0.339% (share 0.3%)
   * - record
     - no row in ``runs/signoff.csv``
     - written by ``--record``
   * - every other check
     - passed or N/A
     - passed or N/A (24 passed: lock, placement, grid, size, structure, design, crossings, lvs,
       parasitics, corners, macros, routing, equiv, coverage, bench, exceptions, constrained,
       clocks, sdc, power, rtl, drc, gatesim, mutants)

The second run's figures::

    synth_cells=23667 die_area_um2=16748 core_area_um2=16469 cell_area_um2=4051.1
    power_mw=77.123 setup_slack_ns=-0.029361 hold_slack_ns=0.004174 timed_endpoints=38788

The size check counts 22,216 cells in the final netlist without buffers and ties, against the
locked 48,000. Mutants pass both bars; the one survivor of the 30 is ``u_bist.done`` stuck at 1 in
the drain count compare of ``dmx_bist``.

Diagnosis
---------

The second ECO fixed the pin buffers and hold, but its fresh global route of every net also
rerouted the clock nets, and the mean register clock latency fell from 302.8 to 248.0 ps at SS.
The read address then lost setup to its new pin buffer and to the gap between the mean
port-register clock and the collar registers' clock (see ``runs/dmx_lane_pair_route.rst``), and
one read-data row net came out long enough to break the slew limit.

The IR drop is in the M1 and M2 rails between the M5 straps, which stand 5.4 um apart: the worst
points are clock leaf buffers at mid-pitch. The partition's share of the 2% limit is 0.3%, and
it draws 77 mW, 32 mW of it the eight macros at 4 mW each.

Next steps
----------

* The ECO should keep the clock nets' wires, and repair slew with the routed parasitics after it.
* The read address's input budget is to be set from flat timing, which gives the wire from the
  spine register.
* M5 straps at half the pitch (2.7 um) halve the rail length. They move the north-edge pin
  tracks, so the partition and the top floorplan have to be rebuilt.

Third run on the same database (pair-signoff-3)
-----------------------------------------------

The top's level check found the partition's report older than the spine's RTL changes of commits
b6aed7e and 67ab328, so the partition's whole run was repeated on the database of pair-signoff-2
with the configuration of commit 1f96d12 (15 minutes, ``-j 8``). The figures are unchanged
(setup -29.4 ps, 6 slew pins, VDD 0.569%) and every miss is now a pending row::

    SIGNOFF OPEN dmx_lane_pair (not signed off): 25 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
