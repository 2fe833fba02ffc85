Run 028: the release 1.3 baseline, and releases 1.1 and 1.2 on the stream
=========================================================================

Run 028 is the baseline of release 1.3: ``make signoff`` at commit e63f614,
which folds ``ERR_GAP`` into the RTL, model, bench and case generator and
changes nothing else in the flow, in a fresh clone with an empty build folder
at 8 threads. It did not reach sign-off in this session. Beside it, the
layouts of releases 1.1 and 1.2 from run 027 were measured again on the new
power window.

The fold
--------

``eco/err_gap.patch`` was applied to the checkout and the cases written again
by the patched generator. The written cases equal the locked ones
(``signoff lock``: 0 of 56 locked files missing or changed), and on the
folded RTL::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 1144 s
    figures: bench_stream_start_ns=1.2294e+05 bench_stream_end_ns=2.0685e+05
             bench_pixel_stall_cycles=0 bench_record_interval_cycles=8 bench_record_latency_cycles=50

The mutants check caught 27 of 30 and 20 of 20 in control logic, with the
three survivors that the README lists for release 1.2. ``make unit-regs``
passes on ``rtl/`` (486 checks) and ``make unit-regs-bad`` fails on all four
broken copies. The line-buffer collision assertion of ``evp_smooth.sv`` is now
qualified by reset, the only other RTL change.

Releases 1.1 and 1.2 on the stream window
-----------------------------------------

``signoff run ... --only power,ir`` on run 027's final databases of both
releases, from a checkout of commit 740dd00 whose two configurations had only
``from_ns = "stream_start_ns"`` and ``to_ns = "stream_end_ns"`` added (not
committed there)::

    mitosis_evp_gap  PASS power  159.6 mW on the run test=peak_workload, mode func, corner typ_1p20V_25C
                     note: activity is counted from 122944 to 206846 ns of the run's 208030
                     PASS ir     drop/VDD 0.47433 % (at most 1.6), 5.69 mV; drop/VSS 0.65233 %, 7.83 mV
    mitosis_evp      PASS power  159.3 mW
                     PASS ir     drop/VDD 0.47358 %, 5.68 mV; drop/VSS 0.65125 %, 7.82 mV

============== ============= ============= ============= =============
figure (mW)    release 1.1,  release 1.1,  release 1.2,  release 1.2,
               whole run     stream        whole run     stream
============== ============= ============= ============= =============
power          111.2         159.3         111.5         159.6
clock          54.8          55.8                        56.0
sequential     43.6          53.1                        53.2
combinational  6.1           14.8                        14.8
macro          6.7           35.6                        35.6
============== ============= ============= ============= =============

The clock group hardly changes, since the tree runs in every cycle of both
windows. The macros draw five times more in the stream. The drops scale with
the power: 7.83 mV is 0.65% at the measured power and 0.82% at 1.25 times,
against 2%. ``scripts/current_density.py`` on the same IR files gives at most
46.8% of the LEF limit at 1.25 times (a VSS Metal1 rail; release 1.1 46.7%),
against 70% and against 32.0% on the whole run. All four checks pass on the
stream with the grid of ``flow/pdn.tcl`` unchanged.

The baseline build
------------------

============================== ======================= ======================
stage                          run 028 (baseline)      run 027 (release 1.1)
============================== ======================= ======================
synthesis                      81,581 cells, 2.57 mm2  81,481 cells, 2.57 mm2
placement utilization          51.9% (placed database) 52%
tree: hold buffers             975 + 2 + 38            959 + 3 + 52
after the tree (slow)          -0.051 ns               -0.137 ns, TNS -4.44
global route, slow repair      -0.209 ns, 2 endpoints  +0.032 ns
global route: hold buffers     363 + 29                343 + 1
global route overflow          0                       0
detailed route, iterations     13                      28
ECO, before (extracted, slow)  -0.924 ns, TNS -17.77   -1.441 ns, TNS -10.94
ECO, hold before (fast)        -0.168 ns, TNS -5.92    -0.059 ns, TNS -0.52
ECO, delay cells trimmed       50                      49
ECO, setup after round 2       -0.356 ns               +0.050 ns
============================== ======================= ======================

The one endpoint left after the ECO's setup rounds is the BIST fail flag of
the coefficient macro ``u_ff_coef0``, reached from the coefficient capture
register (which synthesis shares with the collar's read register) through a
64-bit compare whose ``sg13g2_nand4_1`` drove 68 fF with 1.23 ns of slew on
the placement estimate.

The first start then stopped in the ECO's incremental global route, right
after placing the first pass's cells::

    ECO pass 0: 241 new cells, 12 resized or moved cells
    Signal 11 received
    Stack trace:
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin
     8# drt::FlexPA::genInstRowPattern(...) in /usr/local/bin/openroad.bin

The crash is in the router's pin access for instance rows, which the
incremental global route calls for the ECO's new cells. The route stage was
started again from the same ``5_1_grt.odb``, and it repeated the first start
line for line: no marker after detailed routing, the same setup rounds
(-0.356, -0.367 and -0.356 ns), the same 241 new cells and the same signal 11.
The crash is therefore not a race of one run.

A probe on run 031's detailed-routed database (runs/029_tree_trials.rst) in a
session of its own, with pin access and a global route from scratch, 300
buffers resized and 200 new ones placed, ended its incremental route without
a crash. The fault needs the state of the session that routed the design, or
the ECO's own cells, and was not found. Detailed routing of the baseline took 13 optimization iterations in
its three passes before the ECO (the first route and two antenna rounds)
against 28 in run 027's release 1.1, whose extra iterations were over
``u_pix_delay``.

Not run on the baseline: its sign-off, the own checks on a final layout and
the power breakdown. Its figures above are the flow's own.
