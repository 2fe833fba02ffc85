Run 013: ECO in the routing session, and the release run
=========================================================

Run 012's final stage left setup at -0.630 ns (slow corner, its own extraction
with the sign-off rules), and the worst paths were weak cells driving long
routed nets:

=====================================  ========  =========================================
endpoint                               slack     worst stage on the path
=====================================  ========  =========================================
``u_slice2.bist_fail``                 -0.630    ``sg13g2_nand4_1`` into 91 fF, 1.74 ns slew
``u_record_out.product_part[118]``     -0.585    ``entry_word[44]`` Q into 320 fF
``u_flat_field.difference[40]``        -0.496    ``sg13g2_nor3_2`` into 284 fF, 2.76 ns slew
``u_record_out.rec_tdata[25]``         -0.441    ``sg13g2_a21o_1`` into 125 fF
``u_labeler.writeback_root[2]``        -0.255    ``sg13g2_a221oi_1`` into 50 fF, 1.04 ns slew
=====================================  ========  =========================================

(``report_checks`` on run 012's ``final.odb`` with its ``final_slow.spef``.)
The global route's estimate did not see these loads, since the router made
the nets longer. They can be repaired only on the routed layout.

ECO in a session of its own
---------------------------

On run 012's ``5_2_route.odb``, with both corners extracted as sign-off does:

1. Setup repair by sizing alone (``repair_timing -sequence sizeup``) resized
   94 cells and took setup from -0.630 / -12.09 ns (WNS / TNS) to
   -0.511 / -1.81 ns on the extraction.
2. Those cells were legalized with the rest locked, the wires of the 239 nets
   on changed cells removed, and the changes routed with
   ``global_route -start_incremental`` / ``-end_incremental`` and
   ``detailed_route``. The router stopped while reading the database, on 81
   nets whose wires it had written itself, at SRAM pins and ports::

       [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(33.6, 1888.77) end=(34.08, 1951.2), layer Metal2 on net net39082

3. With the wires of every net on an SRAM or a port removed as well (3,810
   nets), the router assigned tracks to all nets and routed them afresh over
   the wires already there::

       Completing 60% with 694743 violations.

   It was stopped in its first pass, as run 006's trial was (runs/009).

The router therefore routes incrementally only within the session that
routed the design, as the antenna rounds do. The ECO moved into that session:
``flow/detailed.tcl`` runs the detailed step of ``flow/route.tcl``, writes
``5_2_detailed.odb``, extracts both corners, repairs loads, setup and hold,
legalizes the changed cells with the rest locked, and routes the changes in
the same session, with antenna rounds after it.

ECO in the routing session, on run 012
--------------------------------------

``flow/detailed.tcl`` of commit ffed0d6 from run 012's global route, on 7
cores. The detailed route repeated run 012's to the violation (48,069 after
the first pass, 0 at the end, 36 antenna nets in one round). The ECO then
repaired 14 slew and 13 load misses (5 cells resized, 3 buffers), resized 94
cells for setup and added 620 hold buffers, and its incremental route ended at
0 violations and, after two antenna rounds (5 nets, then 1), 0 antennas, about
45 minutes after the repair ended, its extraction included.

=============================  ===================  ===================  ===================
both corners, own extraction   before the ECO       ECO session, read    after routing
                                                    after the repair     and extraction
=============================  ===================  ===================  ===================
setup WNS / TNS (slow)         -0.630 / -12.09 ns   -0.511 / -1.8 ns     -0.568 / -7.26 ns
hold WNS / TNS                 -0.296 / -46.7 ns    +0.030               -0.006 / -0.008 ns
slew and load misses           14 and 13            none read            9 and 9
=============================  ===================  ===================  ===================

Hold is closed to within 6 ps. Setup came out worse after routing than the
session read it, and the worst endpoints moved (``u_slice1.acc[61]``
-0.568 ns, ``u_slice2.bist_fail`` -0.476 ns, the scan enables of the
``u_slice0`` slot clock gates -0.370 ns). The session's log shows why::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Every net that the repair touched lost its extracted parasitics and took the
wire load model, which has no wire. The hold buffers therefore looked free to
the setup check, and a resized driver of a long net looked repaired
(``_089203_``, ``sg13g2_nor3_2``, still at 2.76 ns of slew after the ECO).
Buffering for setup found no estimate either (``RSZ-0075 makeBufferedNet
failed``), and with the placement estimate loaded it crashed in
``GlobalRouter::getPinGridPositions`` (a separate session on run 012's final
database). A next version of the ECO, with the placement estimate loaded ahead
of the extraction so that touched nets take it, setup by sizing and pin swaps
alone, 0.05 ns of setup margin in the hold repair and two rounds, was started
on run 013's global route (run 014) and stopped in the antenna round of its detailed route, before the ECO, to free
memory for run 013's sign-off run. It is not in the flow.

Release run
-----------

Run 013 is the release layout. It began as ``make route`` on an empty build
folder at commit 3e6cd36 (8 threads, pinned). Once the global route had
finished, that make was stopped in its detailed route, and ``make route`` then
``make signoff`` continued it at commit ffed0d6, which changes only the routing
stage's inputs (``flow/detailed.tcl`` and the Makefile's recipe). Make reran
only that stage, by its input hashes; no hash was renewed by hand. The first
sign-off run was ended by the kernel's OOM killer after 18 minutes (see
below), and ``make signoff`` was run again.

============================  ======================  ======================  ======================
both corners, own extraction  global route (slow)     detailed route          after the ECO
============================  ======================  ======================  ======================
setup WNS / TNS               -1.042 / -50.7 ns       -0.709 / -16.73 ns      -0.213 / -0.28 ns
hold WNS / TNS                -0.262 / -23.7 ns       -0.271 / -17.32 ns      -0.125 / -0.13 ns
slew / load misses (slow)     not read                10 / 17                 2 / 1
============================  ======================  ======================  ======================

(Global route: the slow-corner session's report on the route's estimate. The
other two columns: the ECO's reports, ``route_eco_before.txt`` and
``route_eco_after.txt``.) The ECO resized 4 cells and added 2 buffers for
loads, resized 93 cells for setup and added 430 hold buffers; its incremental
route ended at 0 violations and, after one antenna round (4 nets), 0 antennas.

The sign-off run (signoff 1.6d, ``make signoff``, 36 minutes)::

    SIGNOFF FAIL mitosis_evp (not signed off): 23 passed; failed: routing, drc, record;
    open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

=============================  ===============================  ===============================
item                           run 010 (sign-off)               run 013 (sign-off)
=============================  ===============================  ===============================
setup, slow, func              -1.080 ns (18 endpoints)         -0.213 ns (2 endpoints, TNS -0.28)
recovery, slow                 -1.670 ns                        +2.001 ns
hold, fast / typical           -0.236 / -0.359 ns (345)         -0.125 / -0.014 ns (1 endpoint)
hold, slow                     -0.589 ns                        +0.101 ns
clocks                         slew 217 ps, scan_clk port skew  slew 211 ps (3 pins, typical),
                               1.35 ns                          core_clk port skew 0.508 ns
slew / capacitance misses      20 / 25 pins (slow)              2 / 15 pins (slow)
routing                        pass                             fail: 28,661 Min_Area, 8 spacing
DRC (main rules)               pass                             3 M2.b markers
LVS, IR, antennas, gatesim     pass                             pass
IR drop at peak (VDD / VSS)    4.22 / 5.84 mV                   4.21 / 5.75 mV
power                          113.5 mW                         112.7 mW
utilization                    56.3%                            56.9%
mutants                        25 of 30                         25 of 30
=============================  ===============================  ===============================

The worst paths are in 013_worst_paths.txt and the layout in
013_final_route.png. The causes of what is left:

- **Routing and DRC.** The router's checker found 24,234 Min_Area markers on
  Metal2, 3,279 on Metal3 and 1,148 on Metal4, and the note says why: "no wire
  has a patch: extract_parasitics drops them". The ECO extracts inside the
  routing session, which removes the router's patches from every wire, and the
  incremental route that follows restores them only on the nets it reroutes.
  The 3 M2.b markers of the DRC deck are at the three places of the router's
  8 spacing markers. The fix is to extract
  in a separate process on a database written for it, so that the routing
  session's wires keep their patches; it was not run.
- **Setup.** ``u_slice2.bist_fail`` (-0.213 ns, from ``expect_s3``) and
  ``u_record_out.rec_tdata[28]`` (-0.063 ns): sizing alone did not close them,
  and buffering is not available on the routed database (above).
- **Hold.** ``u_record_out.beat[43]`` from ``u_slice6.entry_word[43]``
  (-0.125 ns fast): the record-output beat branch is clocked 0.52 ns after the
  slice-6 entry registers, and the ECO's hold repair judged the new buffers'
  nets with no wire.
- **Clocks.** The slow-corner clock slew limit holds; at the typical corner
  3 pins of the slice-3 entry branch reach 211 ps, on the leaf net
  ``clknet_4_14__leaf_u_feature_store.u_slice3.entry_clock``, whose
  ``sg13g2_buf_16`` drives 4 gates spread over 115 x 355 um. The port skew of
  core_clk is 0.508 ns against 0.5, at ``u_record_out.out_tail`` (3.411 ns
  against a mean of 2.903 ns at the port registers).
- **Electrical.** 2 slew misses at slice-5 SRAM data inputs (0.686 ns against
  0.595), 15 load misses up to 348 fF (300 allowed), and ``scan_out[3]`` and
  ``scan_out[4]`` still reach logic with no buffer between: on the final
  database ``scan_out[3]`` sits on the net of ``u_regs.axil_awready``, ahead
  of its port buffer, and ``scan_out[4]`` on ``u_labeler.label_line[211]``.
  ``flow/scan.tcl`` connects each port's buffer to its chain's last flop; the
  step that later moved the ports was not traced.
- **Floorplan check.** It failed one rule: the capture registers of
  ``A_DOUT[10]`` in slices 2 and 5 (and one more) sit 124 to 169 um from
  their pins. The ECO resized them and legalization moved them; capture
  registers must be kept out of the ECO's sizing.
- **Record.** The record check compared the new slack with run 010's recorded
  figures; the slack figures were recorded afterwards (``signoff run --only
  slack --record``, setup -0.213 and hold -0.125 ns). The other recorded
  figures are run 010's, which run 013's matched within the check's tolerance.

The project's own checks: scan shift through all eight chains of the final
netlist, the four-state run and the current density (39.9% of the limit at
1.25 times the peak power, VSS Metal1 rail; 14.6% on TopMetal2) passed, and the
floorplan check failed on the rule above. The IR and current-density maps are
013_ir_drop.png and 013_current_density.png.

The kit's extra DRC rules were run once on this GDS
(``signoff run signoff/mitosis_evp_drc_extra.toml --only drc``) beside the
sign-off run and run 014. The kernel's OOM killer ended the maximal deck after
60 minutes (8.3 GB), and the first sign-off run too (its process at 11.3 GB),
so three jobs of that size do not fit in the machine's 47 GB together. The
extra rules are not checked on this layout.

Next
----

- Extract in a separate process inside the routing session: write the
  database, run the extraction on that copy with ``exec openroad``, and read
  the SPEF back, so that the routing session's wires keep their patches.
- Keep the SRAM capture registers (``mem_data``) and the scan_out port buffers
  out of the ECO (``set_dont_touch``), and limit the legalizer's displacement.
- Load the placement estimate ahead of the extraction, so that nets the repair
  touches are not judged with no wire, and keep setup margin in the hold
  repair (the run 014 version above).
- Build leaves of at most about 150 um on the slice-3 entry branch, and look at
  the record-output beat branch, which is clocked 0.5 ns after the slice-6
  entry registers.
