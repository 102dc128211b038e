Spine timing changes after the RTL freeze (top-synth-3 and -4, top-place-6 to -8)
=================================================================================

Reason
------

The placed top (top-place-4, ``runs/top_place.rst``) missed the specification's placed-timing
bar of about -47 ps by 240 ps, and after the clock tree (top-cts-1) the worst register paths were
all in the spine::

    -366.2  u_gmp_decode/report_pending  -> u_gmp_decode/check_valid, check_entry
    -295.5  u_gmp_decode/check_entry     -> u_gmp_decode/limit_p
    -285.4  u_gmp_decode/s7_forward      -> u_gmp_decode/s8_sum
    -148.6  access_addr (hclk)           -> u_ahb_regs.read_hold (clk, one-period bound)

At placement the worst had been -625.1 ps on the report path and -584.7 ps from ``reset_reg``
into the Cm tables (reset and clear fanning out to about 1,200 flops). These reports are the
reason for the change, as the RTL freeze asks.

Changes
-------

* The justification report sequencer takes five stages instead of three. The chosen lane is
  registered as a flat slot index before the slot-map look-up, the look-up result is registered
  before the check, and the slot count, P and the Cm <= P decision each get a stage. An accepted
  Cm is written to the next Cm two cycles later than before, 13 cycles after the framers report
  it, which is still about 470 cycles ahead of the next period start.
* The Cm tables and the accumulators have no reset. A valid bit per tributary is cleared instead,
  and an invalid value reads as zero, so a period start drives 32 flops rather than 576 and the
  register values are unchanged.
* Stage 7 forms m - P beside the reduction, so stage 8 adds two operands twice and selects. A
  per-lane flag registered one stage earlier zeroes the accumulator of the block behind a period
  start, and a separate write-back register takes the write and bypass loads off the looping sum.
* The AHB core side copies the address, write flag and write data when its synchronized request
  arrives and performs the access from those copies a cycle later. The crossing path ends on a
  core register, and the register read multiplexer has a full core cycle. The acknowledge comes
  one core cycle later, so an idle transfer has 5 or 6 wait states.

Checks
------

=======================================================  ==========================================
check                                                    result
=======================================================  ==========================================
``signoff run --only lock,design,bench`` (top)           16 of 16 items, BENCH PASS
random comparison with the frozen decoder                pass, 5 seeds x 50,000 cycles and 10 x
(``tests/gmp_compare/run.sh``)                           100,000; ``lane_data``, ``lane_trib_out``
                                                         and ``cm_status`` equal in every cycle,
                                                         ``alarm_cm`` exactly two cycles later
the same with one line broken (``--break``)              fails on every seed
``scripts/xcheck.sh``                                    XCHECK PASS
coverage (top)                                           100% of 1,087 lines and 384 branches
mutants (top)                                            27 of 30, 19 of 20 in control logic
=======================================================  ==========================================

The comparison keeps period starts, clears and configuration changes at least 20 cycles away
from reports, sends a period start only in a cycle that carries no block, as the spine does, and
uses OMFI 0 to 19. It runs in CI with three seeds, and with ``--break``.

Synthesis (top-synth-3) hardly moved the size:

=====================  ===============  ===============
                       commit c61f222   top-synth-3 
=====================  ===============  ===============
spine cells            76,031           75,765
GMP decoder cells      39,503           39,079
spine area             9,457 um2        9,629 um2
flops                  10,047           10,343
=====================  ===============  ===============

Placement (top-place-6 and top-place-7)
---------------------------------------

top-place-6 placed this RTL with the flow of top-place-5 (synthesis buffers removed, electrical
repair twice, no setup repair), from the routed partition's views. The worst register path fell
from -625.1 to -196.3 ps and TNS from -277,378 to -27,457 ps::

    -227.9  scan_in[18] -> u_pair_3            (before stitching, see below)
    -196.3  u_gmp_decode/s8_trib -> s7_a       (stage-6 bypass compares)
    -157.8  u_deskew_read/running -> key_a     (reference select and two subtractions in series)

The placement stage now ends with a setup repair bounded to 20 passes, as the clock-tree stage
has. A first try stopped at once on the scan input: before the scan stage stitches the chains
through the spine's segments, each scan input runs straight from its west pin to a partition,
about 600 um, a path that the stitched netlist does not have. The stage leaves those inputs out of
the repair with a false path of its own, which the scan stage's netlist no longer needs. A scratch
run of that repair on the top-place-6 database reached::

    final |       0 |     560 |        0 |      1 |    18 |    +0.0% |   -7.717 |    -3007.7 |      -43.1 |     10 | u_spine/u_deskew_read/key_a\[24\]_reg/D
    worst slack max -8.3
    tns max -54.0

with 560 cells resized (442 of them to a faster threshold voltage) and the area unchanged at
77,222 um2.

top-place-7 is the flow's placement stage with that repair, on the same RTL and views. It meets
the bar::

    worst slack max -7.8
    tns max -38.5
    -7.8  u_spine/u_deskew_read/running -> key_a
     1.0  u_spine/u_gmp_decode/s6_trib -> s7_a
     4.2  u_spine/u_gmp_decode/s7_forward -> s8_writeback

The area is 77,222 um2 (76% of the die with the partitions). Timing is at SS with an ideal clock,
scan flops not yet swapped in, and the scan inputs left out as above; the scan, clock-tree and
route stages of this RTL follow in the runs table.

Second change (commit 67ab328) and top-place-8
----------------------------------------------

top-place-6, before the repair, still had two spine paths that only sizing had closed. The second
change takes the GMP decoder's tributary compares a stage earlier: a lane in stage 5 is compared
with the lanes in stages 6 and 7, and the registered hits select the stored and bypassed values,
so stage 6 is one AND-OR of 40 terms. The deskew key forms the multiframe wrap as a change of the
upper 13 bits beside a 10-bit subtraction (the multiframe is 1,285 x 1,024 words). A read-only
look at the same database also showed the register read (-83.6 ps) and the slot map's reset
(-56.8 ps), so the register core reads its tables as AND-OR trees over a predecoded address and
the slot map clears a written flag per entry instead of 960 flops. No output cycle moved. The bench,
the comparison, the four-state check, coverage (100% of 1,110 lines and 383 branches) and the
mutants (27 of 30, 19 of 20) pass, and Yosys proved the deskew read, register core and slot
demultiplexer equal to their previous versions (by induction for the slot map). The spine
synthesizes to 73,527 cells (top-synth-4).

With 20 repair passes this RTL placed at -71.2 ps (on the deskew key, the repair having spent its
passes elsewhere), and forty more passes on that database reached -16.5 ps. The stage now allows
60 passes. top-place-8, the stage's run on commit 67ab328::

    final |       0 |     206 |        9 |      2 |    10 |    +0.0% |    0.305 |    -3000.0 |        0.0 |      0 | u_spine/u_deskew_read/key_a\[94\]_reg/D
    worst slack max 0.4
    tns max 0.0

     0.4  u_spine/u_deskew_read/running -> key_a
     1.3  u_spine/g_frame[*].u_otuc_frame.block_payload -> jc_main
     2.5  u_spine/u_gmp_decode/s8_sum -> s8_sum

The area is 77,162 um2. The placement picture is ``apalis_dmx_place.png``.

A mutant that inverts the zero condition of the new stored select (logical lane 2, tributary 20)
survived the bench, while the decoder comparison caught it with 11,773 mismatches on its first
seed. No bench run put tributary 20 on lane 2. Since commit a17b813 the workload and relock
vectors rotate the slot map so that every tributary meets every lane, and the bench checks at
least 16 marks with 0 < Cm < P for each mapped pair. The mutant now fails the workload with 187
errors, and the top's mutation score is 28 of 30 (19 of 20 in control logic). Only this one of
the 256 stored selects was run as a mutant, and the bypass and forward reads are still exercised
by the mfas_wrap and otuc_gmp maps alone.

What was not run here
---------------------

* The crossings check was not run on this RTL; the hclk registers keep their names, so the
  configuration's crossing list still names them.
* The comparison harness holds reports 20 cycles away from period starts and configuration
  changes, so a Cm report that meets a slot-map change in the same cycles is not compared.
