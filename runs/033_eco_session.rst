Run 033: the ECO in a session of its own
========================================

Runs 028 and 031 stopped in the ECO of flow/detailed.tcl with signal 11 in
``drt::FlexPA::updateDirtyInsts``, which the ECO's incremental global route
called right after placing its cells. The router keeps its pin access alive
in the session that routed the design and updates it for every instance that
the ECO adds, moves or removes. A probe in a new session on run 031's routed
database did not crash. We therefore moved the ECO out of the routing
session: the route stage now ends at ``5_2_detailed.odb``, and
``flow/eco.tcl`` runs one ECO pass a session (``5_3_eco0.odb``,
``5_4_eco.odb``).

Run 033 is ``make build/mitosis_evp/5_2_detailed.odb`` at commit 39c2951 in a
fresh clone with an empty build folder, at 8 threads on 8 pinned cores beside
run 034, followed by ECO trials on its routed database. Its RTL is that of
commit a672adc, whose closing order was replaced before the release run
(doc/design_review.rst, C1), so its layout is a trial only.

============================== =========================
stage                          run 033
============================== =========================
synthesis                      81,380 cells, 2.57 mm2
placement utilization          52%
after the tree (slow)          -0.166 ns, skew 0.855 ns
global route overflow          0
detailed route                 11 iterations, no marker
empty folder to routed layout  12:23 to 14:40
============================== =========================

First trial
-----------

The first trial kept the old order of the pass: ``global_route
-start_incremental`` before the repair. In a session that did not route the
design the first removal of a delay cell stopped it::

    ECO trim: hold55123 (hold 0.993, fast delay 0.578, setup -1.803)
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The pass now repairs without an incremental global route and runs one full
global route of the repaired netlist afterwards. The nets that the pass made,
the nets whose pins changed, moved or changed size, and the nets whose Metal1
or Metal2 wires lie over a new or changed cell lose their wires. Every other
net loses its guide, so the detailed router of the new session routes only the
pass's nets.

Second trial
------------

::

    ECO pass0_before   worst slack max -1.803   worst slack min -0.464
    ECO pass 0: 235 new cells, 10 resized or moved cells
    ECO pass 0 routes 235 new nets and 926 nets again, 659 of them over changed cells
    ECO router markers: 0 on the pass's nets, 4065 on nets that it left alone
    ECO pass 0: 947 wires with a non-default rule taken back from the start database, 0 moved by the router
    ECO pass0_after    worst slack max -0.080   worst slack min 0.028

The router's 4,065 markers stay on untouched clock wires from the first
iteration to the eighth, as in release 1.2's ECO (run 025). The session reads
those wires without their TAPER segments, and the 947 wires with a
non-default rule are taken back from the start database. The pass took 37
minutes. Two misses were left that the ECO could not size away: an
``sg13g2_nand4_1`` of the coefficient BIST compare (``_089754_``) drove
320 um of wire at 2.96 ns of slew against 2.507 ns, and ``nand4`` has no
larger size. Two hold cells also drove just over 300 fF. The size-up now
puts an ``sg13g2_buf_4`` beside such a driver, which takes the net's loads,
once per driver (commit f86a7db).

Third trial
-----------

The first pass was run again with the buffer beside such drivers (a version
that buffered the nand4 twice, once from its input pin's line and once from
its output's, which commit f86a7db stops by keeping one buffer a driver). It
ended at -0.265 ns setup (slice-5 ``A_DIN[32]``) and +0.029 ns hold with no
slew or load miss and again no router marker on its nets. Its second pass
then stopped in the setup repair, before any routing::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::disconnect()
     4# rsz::SwapPinsMove::swapPins(...)

A pin swap of ``repair_timing`` reached the global router's callback in a
session that had not run a global route yet. The first passes of this run and
of run 034 swapped pins in the same state without a crash. Not fixed: the
setup repair of the ECO still swaps pins.

Not run on this layout: the final stage and sign-off. The run decided the
ECO's structure for run 034, whose routing started 40 minutes later.
