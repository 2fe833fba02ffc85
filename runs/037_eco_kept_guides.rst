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
0.600 ns against the macro's 0.595 ns limit. The third pass started from that
extraction at 23:41. The third and fourth passes, the final stage, the views
and the sign-off run had not run when this record was written.

=============================== ================= ===================== =====================
figure (flow's own extraction)  before the ECO    after the first pass  after the second pass
=============================== ================= ===================== =====================
setup, slow corner              -2.126 ns         -0.075 ns             +0.055 ns
hold, fast corner               -0.160 ns         +0.021 ns             +0.026 ns
slew and load pins              19                14                    2
router markers on the pass      none              1 short (2 markers)   none
=============================== ================= ===================== =====================
