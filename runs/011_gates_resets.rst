Run 011: clock gates at their branches, reset trees and the clock estimate
==========================================================================

A trial of the fixes that run 010's sign-off paths called for, on the same RTL,
outline and synthesized netlist (``1_synth.v`` of run 010, same input hash).
The flow ran from the floorplan in its own build folder at 8 threads, with
commit 04f635e and the route changes described below; it is not a clean
``make signoff``.

Changes
-------

- Clock gates at their branches. After the tree, a gate whose loads lie more
  than 30 um away is moved to the mean of its loads (4 gates, the slice-3 entry
  gate among them). The gate moves of the tree step then found a net for every
  gate out of balance (36 moved, none left without a net).
- Reset trees. The 2,711 sg13g2_buf_1 and sg13g2_buf_2 cells on the three reset
  fanout trees are made sg13g2_buf_4.
- Clock wire estimate. The placement estimate's clock wires were fitted to the
  arrivals of 2,457 clock pins of run 010 against its SPEF. With the old value
  the estimate was late on average, and its spread did not change with the
  value, so only the mean is corrected:

  =================================================  =========  =========  ==============
  R (ohm/um), C fast, mean slow, mean spread (1 sd)
  =================================================  =========  =========  ==============
  2.19, 1.0 x                                        +0.331 ns  +0.467 ns  0.07 / 0.12 ns
  1.0, 1.0 x                                         +0.093 ns  +0.205 ns  0.07 / 0.12 ns
  0.7, 1.0 x                                         +0.036 ns  +0.147 ns  0.07 / 0.12 ns
  0.7, 0.85 x                                        -0.016 ns  +0.001 ns  0.07 / 0.12 ns
  =================================================  =========  =========  ==============

- scan_out port buffers. The stitch now feeds the port buffer of each scan_out
  from the chain's last flop, instead of connecting the port to the flop.
- Global routing. The first run of the slow-corner session stopped with a
  segmentation fault in detailed placement::

      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin

  The hold repair had added a net before ``global_route -start_incremental``
  opened the incremental route. Each repair now runs inside the incremental
  route, as the tool expects. The fast-corner session also repairs loads once
  more on its last route, since run 010's worst load misses were nets that the
  router had detoured (1.6 to 2.1 mm of wire over spans of 200 to 480 um).

Results
-------

After the tree and its three repair sessions (placement estimate, slow
corner):

================================  ==================  ==================
item                              run 010             run 011
================================  ==================  ==================
core_clk skew, slow               1.004 ns            0.675 ns
core_clk insertion, slow          3.161 to 4.165 ns   2.665 to 3.340 ns
core_clk skew, fast               0.485 ns            0.375 ns
hold buffers, both corners 2,220  1,350
setup WNS / TNS                   -0.482 / -4.27 ns   -0.426 / -1.66 ns
hold WNS, slow / fast             +0.045 / +0.053 ns  +0.045 / +0.051 ns
================================  ==================  ==================

Run 011's tree meets the 4.0 ns insertion target at the slow corner; the skew target
of 0.5 ns is met at the fast corner and missed by 0.175 ns at the slow one.

After global routing (global-route estimate; the slow-corner session loads
both corners, so its hold figure on ``core_clk`` paths is the slow corner's and
the fast corner's mixed as in run 008; the fast-corner session repairs and
reports hold on ``ctl_clk`` paths only):

==================================  ===================================  ===============================
item                                run 010                              run 011
==================================  ===================================  ===============================
overflow, final route               1 edge                               1 edge
setup WNS / TNS after repair        -0.390 / -6.42 ns -0.161 / -0.95 ns
setup endpoints left                55                                   27
recovery WNS                        +0.140 ns                            +1.731 ns
hold, slow session                  -1.500 ns                            -1.021 ns
hold, fast session                  +0.052 ns                            +0.052 ns
load repair on the last route none  4 nets over capacitance, 4 buffers
utilization                         56%                                  56% (3,314,819 um2 with macros)
==================================  ===================================  ===============================

The recovery and setup gains come from the reset buffers and the tree. The
slow session's hold is still worst on the slice-3 entry words (-1.021 ns),
because the slice-3 entry gate had not moved: the tree builder leaves each
gated branch's root buffer on top of its gate, here in the 20 um gap between
the slice-3 and slice-4 macros, where no row is free, and the legalizer then
pushed the gate to the channel south of the slice-4 macro (y = 1,209.6 um) and
the root buffer to the channel north of the slice-3 macro (y = 1,527.1 um). A
debug print of the tree step showed both at (2,197.4, 1,370.5) um before
legalization, so the first pass found them 0 um apart. The tree step now puts
the gates at their legalized loads once more after legalization (run 012).

Run 012
-------

Run 011's placement (the same ``3_place.odb``) with the second gate pass. The
tree step put 32 gates at their legalized loads; the slice-3 entry gate now
sits at (2,199.4, 1,542.2) um, 15 um from its root buffer, and the gate moves
that follow moved 35 gates. After the tree and its repair sessions (placement
estimate):

================================  =====================================================  ========  ========
item                              run 010                                                run 011   run 012
================================  =====================================================  ========  ========
core_clk skew, slow               1.004 ns                                               0.675 ns  0.675 ns
core_clk skew, fast               0.485 ns                                               0.375 ns  0.360 ns
hold buffers, both corners 2,220  1,350                                                  1,353
setup WNS / TNS                   -0.482 / -4.27 ns -0.426 / -1.66 ns -0.404 / -1.19 ns
================================  =====================================================  ========  ========

Global routing of run 012, slow-corner session (global-route estimate, both
corners loaded):

================================================================  =========  =========
item                                                              run 011    run 012
================================================================  =========  =========
overflow, first route                                             1 edge     0
hold right after the route                                        -1.059 ns  -0.301 ns
setup WNS after setup repair -0.164 ns                            -0.012 ns
setup WNS / TNS, session end -0.161 / -0.95 ns -0.396 / -4.04 ns
hold, session end                                                 -1.021 ns  -0.301 ns
recovery WNS                                                      +1.731 ns  +1.723 ns
================================================================  =========  =========

The slice-3 entry words no longer lead the hold list. What is left are hold
misses at SRAM data inputs (slice 2, A_DIN, up to -0.301 ns), which the hold
repair on the placement estimate does not see ("No hold violations found"), and
setup on the record-output multiplier (``u_record_out.product_part``), which
loses 0.38 ns between the setup repair and the end of the session, after the
hold repair and the incremental route. The SRAM data inputs have no setup to
spare for blind delay cells (``u_slice3`` A_DIN[54] missed setup by 0.020 ns in
run 011), so their hold has to be repaired with both corners on the
global-route estimate, which took too long in run 010; that is the next step.

The fast-corner session of run 012 ended with no overflow and hold on the
``ctl_clk`` paths at +0.055 ns. A trial of hold repair on the global-route
estimate with both corners loaded, inside the incremental route, started from
run 012's slow-session database (a fresh global route, setup -1.410 ns, hold
-0.312 ns)::

    [INFO RSZ-0046] Found 801 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.312 | -43.522 | u_feature_store.u_slice2.u_feat.u_mem/A_DIN[43]

It had not reported its next iteration after 10 minutes and was stopped, as in
run 010. Hold at the SRAM data inputs therefore needs another way that still
checks the slow corner's setup, for example a hold margin at the SRAM clock
pins in the placement-estimate repair, sized from the difference between the
two estimates there (0.29 ns on run 010's A_DIN[46] path).

That margin was then tried on the same database: 0.35 ns of hold uncertainty
(0.3 ns above the constraints' 0.05 ns) at the 16 SRAM clock pins, hold repair
on the placement estimate with both corners (651 endpoints, 524 buffers, 28 s),
the uncertainty removed, and a fresh global route:

==========================  =====================  ======================
global-route estimate       before                 after the repair
==========================  =====================  ======================
hold WNS / TNS              -0.312 / -43.5 ns      -0.308 / -14.8 ns
worst hold endpoint         slice-2 A_DIN[43]      u_record_out.beat[230]
setup WNS / TNS             -1.410 ns (fresh GR)   -1.558 / -39.0 ns (fresh GR)
==========================  =====================  ======================

No SRAM data input is left among the worst five hold endpoints. The setup
figures are those of a fresh global route with no setup repair after it, so
they only bound the cost. The slow-corner routing session now repairs hold
this way. What is left at the top of the hold list are the ``u_record_out.beat``
registers, whose branch the two estimates also judge differently.

Run 012 was then routed from its global route without the SRAM clock-pin
margin (the flow before that change): 0 router violations after 52 minutes,
36 antenna nets repaired in one round and routed again to 0 violations and 0
antennas. The final stage's own extraction (the sign-off rules, both corners
loaded, so hold on ``ctl_clk`` paths is left out as in the flow's other
shared sessions) against run 010's sign-off run:

==========================  ======================  ======================
item                        run 010 (sign-off)      run 012 (final stage)
==========================  ======================  ======================
setup WNS / TNS             -1.080 / -6.24 ns       -0.630 / -12.09 ns
worst setup endpoints       u_record_out.rec_tdata  u_slice2.bist_fail, u_record_out.product_part
recovery WNS                -1.670 ns               +1.959 ns
hold WNS / TNS              -0.589 ns (slow)        -0.296 / -46.7 ns
worst hold endpoints        u_slice3.entry_word     u_slice2 A_DIN
core_clk spread, slow       1.957 ns                1.440 ns
core_clk spread, fast       not read                0.800 ns
utilization                 56.3%                   56% (3,314,790 um2)
==========================  ======================  ======================

The recovery miss is gone, and the slice-3 entry branch no longer sets the
hold or the clock spread. Hold now misses at the SRAM data inputs, which the
margin above is meant to repair, and setup on the BIST compare of slice 2 and
the record-output multiplier, which the reset and clock changes did not touch.
The clock spread (1.44 ns at slow) is still far from the 0.5 ns target after
routing, against 0.675 ns on the placement estimate after the tree. No sign-off
run of run 012 was made. The layout of run 012 is 012_final_route.png.

The detailed route of run 011 was stopped in its second iteration to free
the cores for run 012's. Not done in this record: any sign-off run of either
layout, and a routing run with the SRAM clock-pin margin.

