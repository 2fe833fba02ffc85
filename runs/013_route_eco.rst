Run 013: ECO on the routed layout, in the routing session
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
``GlobalRouter::getPinGridPositions``; the ECO now repairs setup by sizing and
pin swaps alone, loads the placement estimate ahead of the extraction so that
touched nets take it, keeps 0.05 ns of setup margin in the hold repair, and
runs two rounds.
