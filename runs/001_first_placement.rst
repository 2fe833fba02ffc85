Run 001: first placement of the full design
===========================================

The first run of the whole RTL (commit 89217f8) through synthesis, floorplan,
scan replacement, power grid, global placement, scan stitching and detailed
placement with repair. Slow corner, 5% OCV, 220 ps setup uncertainty, ideal
clocks.

Synthesis gave 108,960 cells without buffers (125,661 with them) and 18,284
flops, 3.6 times the plan's 31,000 instances. The floorplan sized the core to
2,860 x 2,200 um (6.29 mm2) from 1.70 mm2 of cells, 2.07 mm2 after scan, a 15%
repair margin and 1.14 mm2 of macros. The feature column stands upright on the
east side, since the core is taller than the 1,530 um it needs.

.. image:: 001_first_placement.png
   :width: 600

Timing after detailed placement, from build/mitosis_evp/reports/place_timing.txt::

    worst slack max -1.668
    tns max -44.465
    worst slack min -0.654
    u_feature_store.u_slice4.s3_addend_valid$_DFF_PN0_/Q  u_feature_store.u_slice4.acc[41]$_DFFE_PN0P_/D  -1.668  72
    u_run_sums.s3_line[1]$_DFF_PN0_/Q                     u_run_sums.sum_y_acc[4]$_DFFE_PN0P_/D           -1.415  59

The worst path holds a 24-stage chain of nand2 pairs (a ripple carry, 2.9 ns)
followed by 45 rebuffer cells in a row (4.4 ns) that repair_timing inserted and
then could not fix. Removing the rebuffer chains on the placed database alone
left -1.965 ns, so the ripple carry is the cause and the chains only hide it.
The generic ``abc -fast`` pass inside Yosys's ``synth`` turns the Brent-Kung
adders into ripple chains. On the unplaced netlist, synthesis with ``synth
-noabc`` moved the slice merge from +0.58 ns to outside the ten worst paths
(worst register path +1.41 ns with ideal wires), for 4% more cells.

Hold at -0.654 ns is with ideal clocks before the tree and is not judged here.

Fixes that followed:

* flow/synth.tcl runs ``synth -noabc``.
* flow/place.tcl removes rebuffer chains after the first repair and repairs
  again without buffering.
* The feature path (store, slices, run sums, record output) moved its queue
  storage behind clock gates and replaced multipliers by running sums (commit
  94c96af), 70,750 to 39,502 cells in unit synthesis.

==================== ============ =============
figure               run 001      next run
==================== ============ =============
cells (no buffers)   108,960      run 002
WNS (ns)             -1.668       run 002
TNS (ns)             -44.5        run 002
==================== ============ =============

Not checked in this run: the floorplan check, signoff --early, and the
power-grid drop.
