Run 029: clock buffers sized to their load, judged at the tree
==============================================================

Lever 1 of release 1.3 is the clock tree. The tree builder makes every clock
buffer an sg13g2_buf_16, and on release 1.2's layout those 4,603 buffers draw
54.3 of the 56.0 mW of clock power in the stream (runs/028_breakdown.rst). A
leaf of eight sg13g2_sdfrbp_1 clock pins and its wire is about 40 fF, which an
sg13g2_buf_2 or buf_4 drives within the slew limits.

Every variant below was built by the tree step alone on run 028's placement
(``3_place.odb``, the baseline's), and judged there: the tree report's
latency and skew with the placement estimate, the setup and hold slack before
any repair with both corners loaded, and the stage estimate of
``scripts/stage_power.tcl``, which times the database at the typical corner
with the activity of release 1.2's stream-window power run. On the baseline
tree that estimate reads 159.3 mW against sign-off's 159.6 mW on release
1.2's routed layout, so it was taken as good enough to rank trees.

Variants
--------

All of them size each clock buffer, deepest first, to the smallest size whose
load stays under a bound read off the slow Liberty, and check the slews after
a fresh estimate. "Leaves" drive only registers and SRAMs, "branches" drive
buffers or clock gates. Every variant also leaves out the tree builder's dummy
loads (688 cells with no output, 2.6 mW in release 1.2's stream).

===== ==================================== ==================================
trial leaves                               branches
===== ==================================== ==================================
base  sg13g2_buf_16 (the baseline's tree)  sg13g2_buf_16
t1    buf_2 to buf_16, 0.18 ns at slow     buf_2 to buf_16, 0.10 ns
va    buf_2 to buf_16, 0.12 ns             buf_2 to buf_16, 0.10 ns
vb    buf_4 to buf_16, 0.18 ns             buf_4 to buf_16, 0.10 ns
vc    buf_2 to buf_16, 0.18 ns             left at sg13g2_buf_16
vd    buf_4 to buf_16, 0.18 ns             left at sg13g2_buf_16
ve    buf_2 to buf_16, 0.18 ns             buf_8 or buf_16, 0.10 ns
===== ==================================== ==================================

Results at the tree
-------------------

Latencies are ``core_clk`` at the slow corner over every register and gate
clock pin, skew is OpenSTA's at each corner, and slack is before any repair.

===== ============ ========== ========== ============= ============= ==============
trial insertion    skew slow  skew fast  setup TNS     hold TNS      estimate (mW):
      slow (ns)    (ns)       (ns)       (ns, ends)    (ns, ends)    clock, total
===== ============ ========== ========== ============= ============= ==============
base  2.66 - 3.26  0.60       0.30       -296 (956)    -131 (731)    56.4, 159.3
t1    3.05 - 3.91  0.86       0.33       -498 (1,513)  -150 (770)    23.1, 125.2
va    3.05 - 3.86  0.80       0.36       -424 (1,232)  -169 (884)    25.2, 127.6
vb    3.16 - 3.94  0.79       0.33       -387 (990)    -179 (953)    26.0, 128.5
vc    2.64 - 3.32  0.68       0.29       -304 (929)    -97 (595)     32.8, 134.9
vd    2.64 - 3.27  0.63       0.29       -345 (1,118)  -112 (656)    35.3, 137.8
ve    2.73 - 3.50  0.77       0.33       -396 (1,188)  -92 (661)     25.6, 127.6
===== ============ ========== ========== ============= ============= ==============

Sizes after the second sizing, which follows the gate moves::

    t1  buf_2 2,758  buf_4 1,273  buf_8   451  buf_16  85   (142 gates moved)
    vc  buf_2 2,182  buf_4   830  buf_8     7  buf_16   1   and about 1,550 branch buf_16 left
    ve  buf_2 2,185  buf_4   829  buf_8 1,430  buf_16 123   (128 gates moved; baseline 86)

Trial t1 went on as a full run (``make signoff`` at commit ba4f253 from run
028's placement) and was stopped after global routing. Its tree took 1,762
hold buffers in the first repair session against the baseline's 975, and its
global route ended with setup at -0.911 ns on 5 endpoints after repair
(baseline -0.209 ns on 2), with no overflow. The worst path is typical of the
rest: a slice-6 addend register to its SRAM's ``A_DIN[48]``, with five hold
delay cells on it (1.65, 0.72, 0.67, 0.71 and 1.02 ns), since the sized
branches stretched the launch and capture clocks apart::

    u_feature_store.u_slice6.u_feat.u_mem/A_DIN[48]    11.831   13.140   -1.309 (VIOLATED)
    u_feature_store.u_slice1.acc[61]$_DFF_PN0_/D        10.605   11.699   -1.094 (VIOLATED)
    u_flat_field.u_ff_coef0.bist_fail$_DFFE_PN0P_/D     10.686   11.597   -0.911 (VIOLATED)

With sg13g2_buf_2 and buf_4 allowed in the branches, each of the 15 levels
above a register takes 0.21 to 0.25 ns at the slow corner against about
0.16 ns for an sg13g2_buf_8, so the insertion grows by about 0.6 ns and the
part of it that two registers do not share carries more of the 5% derate.

A first start of run 029, at commit dbd979d, sized every buffer once before
the gate moves and checked slews on a database whose wire estimate the swaps
had dropped. Its tree spread 2.0 ns at the slow corner (3.86 to 5.86 ns), with
an sg13g2_buf_2 driving 187 fF, and it was stopped in the tree step. The
flow now reads the wire capacitance before any swap and sizes again after
the gate moves.

Decision
--------

Trial ve goes on as the decisive run (run 030, commit c1dfd61). It keeps the
branches fast, so its insertion is within 0.25 ns of the baseline's, has the
smallest hold TNS of all, and estimates 127.6 mW, 80% of the baseline tree's
estimate. Trial vc keeps the baseline's trunk and has the baseline's setup
TNS, but at 134.9 mW (84.7%) it leaves no margin to the target of 85%. The
setup TNS of ve before repair is a third worse than the baseline's, so the
repair and the detailed-route ECO are judged again in run 030.

Not run: a global route of trials va to ve; the trials' figures are the
tree step's and the estimate's only.

Runs 030 and 031: the decisive run of the sized tree
----------------------------------------------------

Run 030 is ``make signoff`` at commit c1dfd61 from run 028's placement. Its
tree repeated trial ve, and the first repair session after it took 1,254 hold
buffers (baseline 975) and left setup at -0.759 ns on 15 endpoints, most of
them ``u_record_out.rec_tdata`` (baseline -0.051 ns). It stopped in the slow
global-route session, after the hold repair::

    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 8%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route of that session had ended with no overflow after its extra
iterations; the gate branches of slices 1, 2 and 6 had crowded a few edges
of the slice channels (capacity 6 to 10, usage up to 12). The incremental
route after the repair has no ``-allow_congestion``, so the session stopped
before any map of that route was written. The incremental routes now allow
overflow, as the first route does, and the flow's overflow check ahead of
detailed routing decides (commit ba2c191).

Run 031 is run 030 again from its tree database at that commit. The slow
session's repair ended at -0.085 ns on 4 endpoints with 600 hold buffers
(baseline -0.209 ns and 363), global routing ended with no overflow, and
detailed routing reached no marker in 7 iterations. Before the ECO the
extracted design missed setup by 1.586 ns (TNS -74.25 ns) and hold by 0.216 ns
(TNS -5.12 ns), against -0.924 and -0.168 ns for the baseline. The ECO
trimmed 45 delay cells and its setup rounds reached -0.496 ns, and then it
stopped exactly where run 028's first start did::

    ECO pass 0: 218 new cells, 28 resized or moved cells
    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     8# drt::FlexPA::genInstRowPattern(...) in /usr/local/bin/openroad.bin
    11# drt::FlexPA::updateDirtyInsts() in /usr/local/bin/openroad.bin
    14# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The crash is in the pin access that the ECO's incremental global route runs
for its new cells, in a parallel section. The same script passed in run 027 on
release 1.1's netlist, so the cause lies in what the ECO places on the folded
design; it was not found in this session.

The stage estimate on the two detailed-routed databases before their ECOs
(placement estimate, release 1.2's stream activity)::

    run 028, baseline tree   clock 56.39 mW   total 160.3 mW
    run 031, sized tree      clock 25.62 mW   total 128.7 mW   (80.3%)

So the routed design, with its hold buffers, keeps the saving of the tree
stage. The placement of run 031's routed database is runs/031_detailed_route.png. Not run for either: the ECO to its end, the final stage, sign-off and
the own checks.
