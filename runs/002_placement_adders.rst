Run 002: placement with prefix adders and the smaller feature path
==================================================================

The RTL of commit 94c96af (feature path behind clock gates, running sums)
through the flow of commit f63abc8 (``synth -noabc``, rebuffer chains removed
after the first repair), synthesis to detailed placement with scan stitching.
Slow corner, 5% OCV, 220 ps setup uncertainty, ideal clocks.

.. image:: 002_placement_adders.png
   :width: 600

Macros are orange, scan flops blue, other cells grey. The feature column of
four facing pairs stands on the east side; the flat-field pair sits at the
north-west, ``u_equiv_mem`` faces down north of the middle region, and
``u_line_buf`` and ``u_label_mem`` face up along the south.

From the floorplan log and build/mitosis_evp/reports/place_timing.txt::

    FLOORPLAN logic cells 69113, flops 16958, cell area 1467759 um2, after scan 1806213 um2, macros 1143113 um2
    FLOORPLAN core 2732.16 x 2101.68 um, 5.742 mm2
    worst slack max -0.073
    tns max -0.157
    worst slack min -0.621
    u_feature_store.ent_valid$_DFFE_PN0P_/Q  u_record_out.product_part[114]$_DFF_PN0_/D  -0.073  26

The slice merges, 2 ns short in run 001, now meet timing. The worst paths run
from the store's entry-valid flop into the first stage of the record output's
Booth multiplier (26 levels). Three endpoints miss, by 23 to 73 ps, well
inside the 5% of the period (-0.37 ns) allowed at placement. The fix for
closure is in the RTL: the multiplier's operand select should start from a
registered copy of the entry-valid condition.

The placed database holds 100,108 instances, 12,472 of them buffers, and
16,958 scan flops in eight chains of 2,116 or 2,117. The floorplan check
(scripts/check_floorplan.tcl) passed every item, with a placed utilization of
53.1%. ``signoff run --early`` on the placed database passed sdc (21 items),
constrained (19) and exceptions (3), with 106,110 timed endpoints and 8
excepted ones (the reset bounds).

The floorplan check was also seen to fail, on a copy of this database with
``u_feature_store.u_slice1.u_feat.u_mem`` moved 40 um south::

    FAIL macros at least 20 um apart u_feature_store.u_slice1.u_feat.u_mem/u_feature_store.u_slice2.u_feat.u_mem
    FAIL u_feature_store.u_slice0.u_feat.u_mem and u_feature_store.u_slice1.u_feat.u_mem channel 170.72 um between edges (90 um and two halos)
    FLOORPLAN CHECK FAILED: 2

The hold figure is with ideal clocks, but its worst case will stay after the
tree: the SRAMs' Liberty asks for 0.906 ns of hold on A_DIN at the slow corner,
and the flop beside the macro gives 0.335 ns. Of the 402 endpoints that miss
hold, most are macro data and address pins, so hold repair after the tree will
put delay cells on the macro inputs.

==================== ============ ============
figure               run 001      run 002
==================== ============ ============
logic cells          90,674       69,113
flops                18,284       16,958
placed instances     not counted  100,108
core (mm2)           6.29         5.74
WNS (ns)             -1.668       -0.073
TNS (ns)             -44.5        -0.157
hold, ideal (ns)     -0.654       -0.621
==================== ============ ============

Not done in this run: clock tree, routing and hold repair; the labeler's own
area cut is not in this RTL. The placer's final weighted congestion was 1.12;
routing will show whether the channel mouths need soft blockages, and none are
set. The instance count is over three times the
plan's estimate of 31,000.
