Run 003: placement with the labeler's area cut
==============================================

The CI run (``bash .ci/run`` in a fresh clone) of commit 57c2fe2: the labeler's
clock-gated merge table and three-bit label state on top of run 002. Slow
corner, 5% OCV, 220 ps setup uncertainty, ideal clocks.

.. image:: 003_labeler_cut.png
   :width: 600

From the floorplan log and build/mitosis_evp/reports/place_timing.txt::

    FLOORPLAN logic cells 59437, flops 16664, cell area 1376279 um2, after scan 1708865 um2, macros 1143113 um2
    FLOORPLAN core 2688.00 x 2067.66 um, 5.558 mm2
    worst slack max -0.020
    tns max -0.035
    worst slack min -0.635
    u_feature_store.ent_valid$_DFFE_PN0P_/Q  u_record_out.product_part[106]$_DFF_PN0_/D  -0.020  22

The outline shrank, so the ten tap landings moved and the power sources of
signoff/mitosis_evp.toml were copied again from reports/power_taps.txt in the
next commit; the floorplan check, extended to compare them, passed
on this database with the new sources. Two endpoints still miss, on the same
record-output multiplier paths as in run 002.

The CI run printed::

    OPEN  mutants      1 of 2 items passed, 524 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ci: function 0, flow 0, early 0, floorplan 0
    4 passed, 0 failed

========================== ============ ============
figure                     run 002      run 003
========================== ============ ============
logic cells                69,113       59,437
flops                      16,958       16,664
placed instances           100,108      88,805
buffers placed             12,472       11,139
core (mm2)                 5.74         5.56
placed utilization         53.1%        52.9%
WNS (ns)                   -0.073       -0.020
TNS (ns)                   -0.157       -0.035
hold, ideal (ns)           -0.621       -0.635
========================== ============ ============

Hold stays open until the tree: the SRAMs ask for 0.906 ns of hold on A_DIN at
the slow corner. Not done: clock tree, routing, IR.
