Run 008: a gated clock's latency with two corners loaded
========================================================

Hold repair after the tree ran with the fast corner alone (run 006), because
sessions with both corners loaded reported hold misses on ctl_clk paths that
sign-off, one corner at a time, did not. This run shows the cause on a small
case.

The case (tests/cases/generated_clock_corners/) is core_clk through four
sg13g2_buf_8 into an sg13g2_slgcp_1 gate, ctl_clk generated on the gate's GCLK
with ``-edges {1 2 5}`` as in constraints/func.sdc, and one hold path each way
between a core_clk and a ctl_clk flop. It needs no layout, and it runs in half
a second::

    sta -no_init -threads 1 -exit tests/cases/generated_clock_corners/clock_gate_corners.tcl

It times the case three times: fast corner alone, slow corner alone, and both
(``define_corners slow fast``). OpenSTA 3.1.0 and OpenROAD 26Q2 print the same
figures (ns):

============================== ========== ========== ========== ==========
figure                         fast alone slow alone both, fast both, slow
============================== ========== ========== ========== ==========
ctl_clk early arrival          0.869      2.136      0.869      **0.869**
ctl_clk late arrival           0.869      2.136      **2.136**  2.136
core_clk arrival               0.204      0.492      0.204      0.492
hold, core_clk to ctl_clk      -0.583     -1.489     **-1.850** -1.489
hold, ctl_clk to core_clk      0.893      2.229      0.893      **0.963**
============================== ========== ========== ========== ==========

With both corners loaded, the fast corner's hold path expands the capture
clock with slow-corner delays up to the gate::

   0.29    1.07 ^ u_gate_feed_2/X (sg13g2_buf_8)
   1.07    2.14 ^ u_ctl_gate/GCLK (sg13g2_slgcp_1)
          -1.85   slack (VIOLATED)

The generated clock's source latency, the arrival at the gate's output, is
taken as the earliest over all loaded corners for early arrivals and the
latest for late ones, at every corner. core_clk is timed right at each corner,
and a buffer after GCLK keeps its own corner's delay, so only the part up to
the gate is mixed. The error equals the difference of the two corners'
arrivals at the gate, and it is pessimistic in every direction: hold into
ctl_clk at the fast corner, hold out of ctl_clk at the slow corner, and setup
both ways by the same amount.

What the flow does with it
--------------------------

Since the error only adds pessimism, a session with both corners loaded can
repair hold with the slow corner's setup in view without hiding a real miss.
It over-repairs paths between core_clk and ctl_clk, which is the price of
keeping delay cells off paths that lack the setup margin (run 006 put five on
one slice-6 path). The flow now repairs design rules, setup and hold in one
session with both corners after the tree and after global routing, then hold
with the fast corner alone, then hold in shift mode. Sign-off and the final
report load one corner a session, as before.

The clock tree report (scripts/clock_tree_report.tcl) prints OpenSTA's
``report_clock_latency``, whose latency line for a generated clock adds the
source latency twice (in the fast case alone: source 0.87, network 0.87,
latency 1.74, against a real arrival of 0.869). Its SINKS lines, which read
each register's arrival, are right; the ctl_clk latency of 5.49 to 6.23 ns in
run 006's final report is this double count, and the registers' arrivals were
2.97 to 3.44 ns.

Not checked: the case has no layout or parasitics, and no report of this
behaviour in OpenSTA's issue tracker was found.
