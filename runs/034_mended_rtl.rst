Run 034: main with the record-order and REC_COUNT mends
========================================================

Run 034 builds main's RTL at commit 719cccd: the labeler lets a lone closing go
ahead of earlier closings and resumes the interrupted batch after it, and the
record stage counts every record without a filler beat in ``REC_COUNT``
(doc/plan.rst, Record format and Records and latency). The flow is release
1.3's, with clock buffers sized to their load, and the ECO runs in sessions of
its own (runs/033_eco_session.rst). It started as ``make
build/mitosis_evp/5_2_detailed.odb`` in a fresh clone with an empty build
folder at 13:03, at 8 threads on 7 pinned cores beside run 033, and went on
with ``make signoff`` in the same folder after a ``git pull`` to commit f86a7db
at 15:49, and to commit 37c62ff before the ECO's second pass. The RTL, the
constraints and every stage up to the detailed route are those of commit
719cccd.

============================== ========================== =========================
stage                          run 034 (719cccd)          run 033 (a672adc)
============================== ========================== =========================
synthesis                      95,253 cells, 2.71 mm2     81,380 cells, 2.57 mm2
placement utilization          53%                        52%
after the tree (slow)          -0.879 ns, skew 0.787 ns   -0.166 ns, skew 0.855 ns
global route, slow session     -0.342 ns after repair     -0.068 ns after repair
global route overflow          0                          0
detailed route                 no marker, 1 antenna round no marker, 2 antenna rounds
ECO pass 0, before (extracted) -2.126 ns, hold -0.160 ns  -1.803 ns, hold -0.464 ns
ECO pass 0, router             2 markers on its nets      0 markers on its nets
ECO pass 0, after (extracted)  +0.010 ns, hold +0.016 ns  -0.080 ns, hold +0.028 ns
ECO pass 1, after (extracted)  +0.034 ns, hold -0.024 ns  stopped (signal 11)
============================== ========================== =========================

The synthesized netlist is 13,873 cells larger than run 033's, most of them
buffers (sg13g2_buf_1 3,445 to 7,015, sg13g2_buf_4 376 to 1,300, sg13g2_buf_8
478 to 1,341). The only RTL difference between the two runs is the labeler's
closing order, whose lone-closing decision takes the closing bits of all 256
labels through one tree in the line-end cycle and reaches every label's state.

The ECO's first pass placed 373 cells, among them sg13g2_buf_4 drivers beside
three cells with no larger size, and removed 91 delay cells; its setup rounds
ended at -0.043 ns on the placement estimate. Its router left one Metal2 short
between a rerouted accumulator bit of slice 0 (``u_slice0.acc[13]``) and a
neighbour after the 8 iterations. Pass 0 ran with commit f86a7db, which does
not route such nets again, so that net was handed to the second pass by hand
(``eco0_marker_nets.txt``, which commit 37c62ff makes each pass write).

The second pass found no setup, slew or load miss, placed 22 hold buffers for
the margin of 0.03 ns, routed them and the marked net with 118 others, and
routed the marked net once more in the same session. The short stayed::

    ECO router markers: 2 on the pass's nets, 4061 on nets that it left alone
    violation type: Short
        srcs: net:_007883_ net:u_feature_store.u_slice0.acc\[13\]
        bbox = (1777.3400, 2020.3100) - (1777.5400, 2020.3450) on Layer Metal2
    ECO pass1_after   worst slack max 0.034   worst slack min -0.024 (u_record_out.beat[190], area[7])

The neighbour ``_007883_`` kept its wire and, with its guide cleared, could
not move. The next pass must route both nets of such a marker, so that the
neighbour gets a guide back. The two hold misses at the fast corner (-0.024
and -0.010 ns) came with the new routes of the second pass.

The layout after the ECO is runs/034_eco_route.png. The final stage was
running when this record was written: no GDS, views, sign-off run or own check
of this layout exists yet, and its figures above are the flow's own
extraction.
