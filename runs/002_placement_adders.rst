Run 002: placement with prefix adders
=====================================

The second run of the whole flow, on the RTL of commit 94c96af (feature queue
storage behind clock gates, running sums in place of multipliers) with the
flow of commit f63abc8 (``synth -noabc``, rebuffer chains removed after the
first repair). Slow corner, 5% OCV, 220 ps setup uncertainty, ideal clocks.

Synthesis gave 86,071 cells without buffers (69,113 logic cells and 16,958
flops) and 1.468 mm2, 1.806 mm2 once every flop is counted as sg13g2_sdfrbp_1.
With the 15% margin for the tree and repair and the 1.143 mm2 of macros, the
core at 56% is 2,732.16 x 2,101.68 um (5.742 mm2) in a die of 2,752.32 x
2,124.36 um. The core is taller than the 1,570 um that the feature column
needs, so the column stands upright on the east side.

.. image:: 002_placement_adders.png
   :width: 600

Macros are orange, scan flops blue, other cells grey.

Timing after detailed placement, from build/mitosis_evp/reports/place_timing.txt
and place_worst_paths.txt (depth counts every cell on the path, repair buffers
included)::

    worst slack max -0.073
    tns max -0.157
    worst slack min -0.621
    u_feature_store.ent_valid$_DFFE_PN0P_/Q  u_record_out.product_part[114]$_DFF_PN0_/D  -0.073  26
    u_feature_store.ent_valid$_DFFE_PN0P_/Q  u_record_out.product_part[113]$_DFF_PN0_/D  -0.061  25
    u_feature_store.ent_valid$_DFFE_PN0P_/Q  u_record_out.product_part[85]$_DFF_PN0_/D   -0.023  25

Only three endpoints miss, all on the record output's partial products behind
the entry valid flag, and the worst lies well inside the placement goal of
-0.37 ns. The feature-slice merge that set run 001's slack is no longer among
the ten worst paths. The two repair rounds left one and five endpoints::

    final | 1 |  5 | 7 | 0 |  5 | +0.0% | -0.134 | -65.6 | -0.1 | 1 | u_feature_store.u_slice2.bist_fail$_DFFE_PN0P_/D
    final | 1 | 21 | 7 | 0 | 22 | +0.0% | -0.104 | -65.7 | -0.3 | 5 | u_record_out.product_part\[114\]$_DFF_PN0_/D

The hold figure is with ideal clocks at the fast corner, but its worst case is
real and will remain after the tree: the SRAMs' Liberty asks for 0.906 ns of
hold on A_DIN at the slow corner, and a flop next to the macro gives 0.335 ns.
402 endpoints miss hold, most of them macro data and address pins, so hold
repair after the clock tree will put delay cells on every macro input.

The floorplan check (``make check-floorplan``) passes on this database:
utilization 53.1%, outline aspect 1.296, 13 macros fixed on the grid, no cell
within a halo, the five facing pairs 130.72 um apart (24 rows between 20 um
halos), pins on their edges, eight chains of 2,116 and 2,117 flops. The check was
seen to fail on a copy with u_feature_store.u_slice1.u_feat.u_mem moved 40 um
south::

    FAIL macros at least 20 um apart u_feature_store.u_slice1.u_feat.u_mem/u_feature_store.u_slice2.u_feat.u_mem
    FAIL u_feature_store.u_slice0.u_feat.u_mem and u_feature_store.u_slice1.u_feat.u_mem channel 170.72 um between edges (90 um and two halos)
    FLOORPLAN CHECK FAILED: 2

``signoff run signoff/mitosis_evp.toml --early build/mitosis_evp/3_place.odb``
gave SIGNOFF PARTIAL with lock, sdc (21 items), constrained (19) and exceptions
(3) passing, 106,110 timed endpoints and 8 excepted ones.

==================== ============ ============
figure               run 001      run 002
==================== ============ ============
cells (no buffers)   108,960      86,071
flops                18,284       16,958
cell area after scan 2.07 mm2     1.806 mm2
core                 6.29 mm2     5.742 mm2
WNS (ns)             -1.668       -0.073
TNS (ns)             -44.5        -0.157
hold WNS, ideal (ns) -0.654       -0.621
utilization placed   not checked  53.1%
==================== ============ ============

Not checked in this run: routing congestion beyond the placer's estimate (its
final weighted congestion was 1.12), the channel mouths (no soft blockages were
needed by eye, and none are set), the power-grid drop, and the shift mode's
timing, which the early run reads but does not time. The cell count is 2.8
times the plan's 31,000 instances, though within 1.5 times the specification's
62,000 cells.
