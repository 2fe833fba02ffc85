Run 036: fresh global routes for every net of the ECO
=====================================================

Run 036 repeats run 035's ECO on run 034's routed layout with its three fixes
(runs/035_eco_opens.rst): the pass's nets lose their wires before the global
route, clock buffers that drive a clock pin over 0.2 ns at the slow corner get
the next larger size, and a fourth pass at the fast corner repairs hold on
``ctl_clk`` paths. It is ``make signoff SIGNOFF_FLAGS=--record`` in the same
build folder at 8 threads, first at commit 2ef5735 and then at 95bee4a. It was
stopped during the first pass.

The first start stopped in the first pass's ``repair_design``, right after the
clock buffers' new sizes::

    ECO clock slew: clkbuf_4_9__f_u_feature_store.u_slice6.acc_clock from sg13g2_buf_8 to sg13g2_buf_16
    [ERROR EST-0104] inconsistent parasitics state

Commit 95bee4a restores the placement estimate before the extraction is read
again, as the start of each pass does; on run 035's layout that sequence went
through ``repair_design``.

The second start sized 11 clock buffers in two rounds (sg13g2_buf_2 to buf_4,
buf_4 to buf_8, buf_8 to buf_16; the slice-5 addend branch was already an
sg13g2_buf_16 and has no larger size), removed 49 delay cells from setup misses
against run 035's 91, and reached +0.052 ns on the estimate after three setup
rounds. It placed 372 cells, changed 71 and sent 372 new and 1,735 other nets
to the global route, which routed all of them afresh. The router then left::

    ECO router markers: 4 on the pass's nets, 3986 on nets that it left alone
    Short  net:_007883_ net:u_feature_store.u_slice0.acc\[13\]          Metal2
    Short  net:VDD net:clknet_1_0_0_u_feature_store.u_slice2.entry_clock  Metal2

and, after one antenna round for 22 violations, shorts of rerouted nets
against each other and against ``clknet_8_185_0_clk_regs`` on TopMetal1 over
the slice-5 and slice-6 macros (x near 2,300 um).

The global route of an ECO session sees none of the wires that stay: in a
trial on run 035's second-pass database it routed 94 nets, skipped every net
with a wire and read 0.06% usage in its congestion table. Run 035's first pass had routed the same
kind of nets along the routing session's guides, made by a global route of
the whole design, and left one short. Commit c3db0f8 keeps those guides for
every net of the pass whose pins are unchanged, gives new guides only to the
new nets, the nets whose pins changed and the nets that had lost their guide in
an earlier pass, and lets a marker carry the pass's own clock nets to the next
pass (the filter of commit 8b648f1 had dropped every net with a non-default
rule, so the clock short above could not have been routed again). The pass was
stopped in its routing at 21:47, and run 037 starts the ECO again with
commit c3db0f8.
