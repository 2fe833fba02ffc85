Run 020: one make signoff in an empty build folder
==================================================

Run 020 is ``make signoff`` at commit 5b01ba4 in a fresh clone, with build/
linked to a new, empty folder and 8 threads (``set_thread_count 8`` in the
flow). Its flow files are those of run 019 (019_delay_trim.rst), whose build
folder had begun with run 018's databases up to the tree. No input hash was
renewed by hand. The kit's extra DRC rules ran on run 019's GDS beside it, at
the lowest scheduling priority and 5 jobs.

The run took 3 h 24 min (21:15 to 00:39):

=========================================  ============
stages                                     wall time
=========================================  ============
synthesis to detailed placement            11 min
clock tree and its repair                  5 min
global routing, both sessions              14 min
detailed routing with antenna rounds       87 min
ECO, two passes                            43 min
final database, GDS and views              10 min
sign-off command                           28 min
project's own checks                       6 min
=========================================  ============

Result
------

::

    PASS  slack        42 of 42 items passed, 354 s
    PASS  clocks       13 of 13 items passed, 684 s
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  lvs          12 of 12 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mitosis_evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS utilization 56.7% (target 56%, database with its clock tree allowed 54% to 58%)
    signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0

Every check of the command passed, and so did the project's floorplan check,
the scan shift through all eight chains of the routed netlist, the four-state
run and the current density at 1.25 times the peak power. ``make`` exited 0.

Repeatability
-------------

The build repeated run 019 exactly. We compared the two build folders file by
file:

- Every database from synthesis to the tree (``1_synth.v`` to ``4_cts.odb``),
  the detailed route (``5_2_detailed.odb``), the routed database after the ECO,
  ``final.odb``, ``final.def``, ``final.v`` and ``final.sdc`` are byte-equal.
- The global-route databases (``5_1_slow.odb``, ``5_1_grt.odb``) differ in
  bytes, while their route guides, timing and congestion reports and logs are
  equal. We did not find which field differs.
- ``final.spef`` differs only in its ``*DATE`` line. ``final.gds`` differs
  only in the date fields of its BGNLIB and BGNSTR records (417 of them).
  With those fields blanked, both files give the same SHA-256.
- The hand-off views (abstract LEF, the three Liberty files, both netlists and
  both SDC files) are byte-equal, and the view read-back checks passed as in
  run 019.
- The detailed router's marker count at every iteration, the ECO's 51 removed
  delay cells and its slack after each pass are those of run 019 (-1.441 to
  +0.068 ns of setup, -0.059 to +0.030 ns of hold).
- The sign-off run's figures equal run 019's, apart from the RTL simulation
  time, and its setup and hold reports are byte-equal.

So run 019's figures, worst paths and maps are also run 020's, and the extra
DRC run on run 019's GDS checked the same geometry as run 020's.

Release 1.1's manifest is runs/020_manifest.txt, which ``make manifest`` wrote
from run 020's build folder. It holds the SHA-256 of 41 stage files, views and
IR maps, with the GDS and SPEF dates blanked. ``make manifest-compare`` on run
019's build folder found 39 of the 41 entries matching. Only ``5_1_slow.odb``
and ``5_1_grt.odb`` differ, as described above.

=============================  ===============================
item                           run 020
=============================  ===============================
setup, slow, func              +0.068 ns (slice-4 accumulator)
recovery, slow                 +3.01 ns
setup, typical / fast          +1.52 / +2.16 ns
hold, fast / typical / slow    +0.030 / +0.072 / +0.130 ns
hold, shift mode               the same as functional
clock slew, typical            132 ps
port-register skew, slow       0.283 ns (core_clk); 0.318 ns
                               (scan_clk, shift mode)
slew / capacitance misses      0 / 0 pins
IR drop at peak (VDD / VSS)    4.60 / 5.69 mV
power, peak workload           111.2 mW
current density, worst         32.0% (VSS Metal1 rail)
mutants                        27 of 30
placed cells, utilization      105,102, 56.7%
wire length                    7.93 m
=============================  ===============================

The layout is 020_final_route.png, the worst paths 020_worst_paths.txt and
the IR and current-density maps 020_ir_drop.png and 020_current_density.png.
The pictures are byte-equal to run 019's.

Extra DRC rules
---------------

The kit's extra rules (``signoff/mitosis_evp_drc_extra.toml``) ran on run 019's
GDS, from 21:15 to 00:18, beside this run, at the lowest scheduling priority
and with its OOM score at 1000, so that the kernel would end it before the flow
if memory ran short. It did not::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 10990 s
            note: density was not checked
    SIGNOFF PARTIAL mitosis_evp_drc_extra (not signed off): 1 passed; not run: ...

Every one of the nine parts ended with no marker. Since the two GDS files hold
the same records apart from their dates, this covers run 020's geometry, but the
rules were not run on run 020's file itself. The SRAM macros were not checked
inside, and the density rules were not run.

Noticed and left alone
----------------------

- The record's ``excepted_endpoints`` is 12, against 10 in run 017. The
  functional slack tables of run 017 list five endpoints under the reset's
  maximum delay, and run 020's list six. The new one is the antenna diode
  ``ANTENNA_4`` on the ``core_rst_n`` input net (+7.31 ns at the slow corner).
  The count of 12 fits that endpoint at two corners, but we did not read how
  the command counts.
- ``6_gds.log`` warns that Metal4 with purpose BLK has no GDS layer, so the
  Metal4 obstructions over the macros (flow/route.tcl) are left out of the GDS.
  They are routing blockages only and have no mask shapes.
- Detailed routing still needs 45 iterations, with the markers of the middle
  iterations over ``u_pix_delay``.
