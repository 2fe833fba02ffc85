Run 037: the ECO with the routing session's guides kept
=======================================================

Run 037 is ``make signoff SIGNOFF_FLAGS=--record`` at commit c3db0f8 in run
034's build folder, at 8 threads on 8 pinned cores, started at 21:47. Its
stages up to the detailed route are run 034's. It runs the ECO with the fixes
of runs 035 and 036 (runs/035_eco_opens.rst, runs/036_eco_fresh_guides.rst):
clock buffers sized up for clock slew, nets with unchanged pins routed along
their guides from the routing session, new guides only for the other nets of a
pass, the pass's clock nets carried on a marker, and a last pass at the fast
corner for hold on ``ctl_clk`` paths.

First pass
----------

The first pass sized the same 11 clock buffers as run 036, removed 49 delay
cells and reached +0.052 ns on the estimate. It routed 372 new nets and 1,735
others again. The new nets and the 420 nets whose pins had changed got new
guides, and the other 1,315 kept the routing session's guides. The router left
only run 034's short::

    ECO router markers: 2 on the pass's nets, 3986 on nets that it left alone
    Short  net:_007883_ net:u_feature_store.u_slice0.acc\[13\]  Metal2
    ECO misses: setup -0.075, hold 0.021, 14 slew and load pins

One antenna round repaired 5 nets. ``repair_design`` repaired 14 nets on the
estimate, and the size-up of drivers that follows it then found no miss, so
the extraction after the pass still shows 14 slew and load pins (up to 2.919
ns against 2.507 at ``u_record_out.beat[347]``, behind ``_140554_``, which
run 035's first pass had buffered) and one path at -0.075 ns. The second pass
starts from that extraction.

Second pass
-----------

The second pass buffered the two drivers with no larger size (``_140554_`` and
``_142299_``) and sized up six others. Its setup rounds stayed at -0.075 ns on
the estimate, a path from the capture register ``u_flat_field.coef_q[94]``
through an sg13g2_nand3_1 (1.65 ns of slew into 121 fF) to
``u_ff_coef1.bist_fail``, but the routed changes cleared it. It placed 30
cells, changed 12, routed 30 new nets and 181 others (157 with new guides),
among them both nets of the short, and the router left no marker on them::

    ECO router markers: 0 on the pass's nets, 4048 on nets that it left alone
    ECO misses: setup 0.055, hold 0.026, 2 slew and load pins

The two pins left are the ``A_BM[56]`` inputs of both coefficient macros, at
0.600 ns against the macro's 0.595 ns limit.

Third and fourth passes
-----------------------

The run was stopped during the third pass and started again from the second
pass's database at commit 11550b1, whose changes since c3db0f8 are records
only, so every stage input kept its hash. The third pass sized up the two
drivers of ``A_BM[56]``, added 9 hold buffers and routed 45 nets with no
marker; the fourth, at the fast corner alone, added 9 hold buffers on
``ctl_clk`` paths (-0.016 ns before)::

    ECO misses: setup 0.056, hold 0.030, 0 slew and load pins     (third pass)
    ECO misses: setup 1.975, hold 0.029, 0 slew and load pins     (fourth pass, fast corner only)

Sign-off
--------

The sign-off command failed on four checks and passed the other 24::

    FAIL  parasitics   0 of 3 items passed, 365 s
            fail slow_1p08V_125C: 60 of 115577 loaded nets have no or partial parasitics
    FAIL  clocks       11 of 13 items passed, 783 s
            fail slew/func/typ_1p20V_25C: 174.62 ps (at most 150),
              u_feature_store.u_slice5.addend[31]$_DFF_PN0_/CLK; 6 of 16687 pins over
    FAIL  routing      5 of 6 items passed, 882 s
            fail opens: 60 of 115607 signal nets open
    FAIL  lvs          11 of 12 items passed, 1270 s
    PASS  mutants      2 of 2 items passed, 1317 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL mitosis_evp (not signed off): 24 passed; failed: routing, lvs, parasitics, clocks

The 60 open nets have no wire at all, and none of them is on the lists of
nets that the passes routed. Each pass's database was read for them: the
detailed route of run 034 has all 60 wires, and the passes took 23, 24, 0 and
2 of them. The passes that lost nets are exactly the three that ran an
antenna round (``repair_antennas`` after the detailed route, 11, 8 and 3
diodes); the third pass had no antenna violation and lost none. The nets lost
include the ones the diodes joined (``clknet_8_184_0_clk_regs`` carries
``ANTENNA_66`` to ``ANTENNA_69``) and nets beside them. The antenna repair takes
their wires off, and since every net that the pass left alone has no guide in
the pass's session, the router does not route them again and reports no
marker. In the global router's public source (``updateDirtyNets`` in
``GlobalRouter.cpp``; the installed build's own source was not read), the
repair destroys the wire of every net that the diodes and their legalization
touch and routes again only those whose pins moved; the others keep the
session's global route, which a pass has cleared for every net outside its
own.

The six clock pins are the slice-5 addend registers 26 to 31, behind
``clkbuf_3_1_0_u_feature_store.u_slice5.addend_clock``, an sg13g2_buf_16 that
the first pass had sized up and that has no larger size. It sits 230 um north
of its six registers with 245 fF of wire, and the slew at its output is 0.108
ns against 0.218 ns at the far register (slow corner), so the wire sets it.

Bench (16 runs), gate-level bench (24 runs), equivalence, crossings, coverage,
antennas, DRC with the kit's main rules, IR drop, power (129.6 mW on the
stream), setup (+0.056 ns) and hold (+0.029 ns) passed, but the timing checks
read the 60 nets without parasitics. The mutants check passed with the three
survivors of the Open items of the README (``evp_labeler.sv`` now line 87), and
the goals check passed with a record latency of 58 cycles. Of the project's
own checks, the floorplan check and the scan shift through all eight chains
passed.

Fix
---

A last ECO session (``flow/eco_last.tcl``, stage ``5_7_last``) moves a clock
buffer of the largest size that leaves clock pins over 0.2 ns at the slow
corner to the middle of its sinks, routes every signal net with two or more
pins and no wire, and fails if a net stays open. A first start of it on this
run's fourth-pass database was cut off in its detailed route when the machine
stopped, with the build folder lost, so run 038 builds the layout again from
an empty folder.

=============================== ============ ============ ============ ============ ============
figure (flow's own extraction)  before       first pass   second pass  third pass   fourth pass
=============================== ============ ============ ============ ============ ============
setup, slow corner              -2.126 ns    -0.075 ns    +0.055 ns    +0.056 ns    not loaded
hold, fast corner               -0.160 ns    +0.021 ns    +0.026 ns    +0.030 ns    +0.029 ns
slew and load pins              19           14           2            0            0
router markers on the pass      none         1 short      none         none         none
nets left without a wire        0            23           47           47           49 (60 nets)
=============================== ============ ============ ============ ============ ============

The last row counts the 51 open nets that the probe found by name in each
database; the other 9 of sign-off's 60 have escaped names that it did not
match.
