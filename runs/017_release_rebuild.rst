Run 017: the release commit rebuilt
===================================

Run 015's build folder did not outlive its machine, so its GDS could not be
given the kit's extra DRC rules, and its layout could not be read again. We
rebuilt commit 646ef69, whose flow files are those of commit 5010abd that made
run 015, in an empty build folder at 8 threads on the present machine. The
flow first ran as ``make signoff`` and was stopped during the placement stage,
then resumed as ``make gds`` from the stages already saved, so that it ended at
the GDS that the extra DRC needed and no sign-off run started beside that
DRC. ``make signoff`` followed later on the same build folder. Beside it
ran run 016, so both shared the 15 cores during routing.

The rebuild does not repeat run 015. Placement and the tree give run 015's
figures exactly (global placement -0.74 / -8.03 ns, tree repair -0.404 /
-1.191 ns with hold +0.044 ns), but the routed design differs: the ECO began
from -0.920 ns where run 015's began from -1.550 ns, and it added 307 hold
buffers where run 015's added 84. We did not find the stage where the two part,
because run 015's global-route reports were not kept. So a layout is tied to
the machine that routed it, and the figures of a release name its run.

Flow
----

Synthesis to the tree in 17 minutes, global routing in 24, detailed routing
with its antenna rounds in 56 (48,147 violations after the first pass, 0 at
the end of every round), the ECO in 43 and the final stage and GDS in 5::

    ECO before            worst slack max -0.920   tns max -28.247   worst slack min -0.231
    ECO keeps 768 capture registers
    ECO sized up 6 drivers of load and slew misses
    ECO setup round 0: -0.641    round 1: -0.570    round 2: -0.641
    [INFO RSZ-0032] Inserted 307 hold buffers.
    ECO after             worst slack max -0.658   tns max -0.710   worst slack min -0.032

Sign-off
--------

``make signoff`` then built the views, ran the sign-off command and the
project's own checks on that layout::

    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: -0.65789, recorded as -0.35645 (within 0.147)
    SIGNOFF FAIL mitosis_evp (not signed off): 25 passed; failed: record; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    signoff: command 1, floorplan 0, scan_shift 0, four_state 0, current_density 0

The record check failed only because runs/signoff.csv held run 015's setup
figure. ``signoff run --only slack --record`` renewed it from the same layout.
Routing, DRC with the kit's main rules, LVS, antennas, gatesim, equivalence,
crossings and IR drop passed, as did the floorplan check (56.9%), the scan
shift through all eight chains, the four-state run and the current density.
The sign-off ran the bench of commit 646ef69, so its mutants figure is that
bench's 25 of 30. The present bench catches 27 of 30 (README).

=============================  ===============================  ===============================
item                           run 015 (sign-off)               run 017 (sign-off)
=============================  ===============================  ===============================
setup, slow, func              -0.356 ns (13 endpoints, TNS     -0.658 ns (2 endpoints, TNS
                               -1.96)                           -0.71)
recovery, slow                 +1.834 ns                        +1.902 ns
hold, fast / typical           -0.053 / +0.056 ns (4            -0.032 / +0.048 ns (1
                               endpoints at fast)               endpoint at fast)
clock slew, typical            213 ps (3 pins)                  194 ps (3 pins)
slew / capacitance misses      7 / 12 pins (slow)               3 / 0 pins (slow)
routing, DRC, LVS              pass                             pass
IR drop at peak (VDD / VSS)    4.20 / 5.78 mV                   4.19 / 5.76 mV
power                          112.7 mW                         112.6 mW
current density, worst         33.1% (VSS Metal1)               34.7% (VSS Metal1)
placed cells                   105,805                          105,959
mutants (bench of the run)     25 of 30                         25 of 30
=============================  ===============================  ===============================

The worst setup path is again the slice-2 BIST compare: ``mem_data[50]``
feeds ``bist_fail`` through a sg13g2_o21ai_1 into 93 fF (1.43 ns of slew) and
a sg13g2_nand4_1 into 92 fF (2.00 ns), which have no larger size in the kit,
so the ECO, which may only size, cannot help it. The three slew misses are
slice-5 ``A_DIN[11]``, ``[47]`` and ``[60]``, as in run 015. The worst paths
are in 017_worst_paths.txt and the layout in 017_final_route.png.

Extra DRC rules
---------------

``signoff run signoff/mitosis_evp_drc_extra.toml --only drc`` ran on run
017's GDS at 3 jobs from 10:32, beside run 016's routing and run 017's
sign-off run. At about 11:20 the kernel's OOM killer ended run 016's routing
session, the ``extra0`` part and then the DRC run itself, whose OOM scores had
been raised so that they would go before the sign-off run. ``extra1``,
``extra2``, ``extra3`` and ``extra5`` had finished by then.

A second run at 5 jobs started at 12:00 with no flow beside it:

=========================  ================  ===========
part                       finished          markers
=========================  ================  ===========
extra1                     12:28             0
extra2                     12:36             0
extra5 (minimum area)      12:43             0
wells                      12:51             0
front                      12:55             0
back                       13:01             0
extra3                     13:19             0
extra0                     14:36             0
extra4 (latch-up)          running at 14:55  none yet
=========================  ================  ===========

The marker counts are read from each part's report as it finished
(``extra0`` took 8,892 s). That run ended with the session before the latch-up
part finished.

A third run at 5 jobs, ``--out`` a folder of its own, started at 15:22 beside
runs 018 and 019, at the lowest scheduling priority. All nine parts finished,
the latch-up part last, and the check passed::

    PASS  drc          3 of 3 items passed, 14033 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

So the release layout has no marker of the kit's extra rules, latch-up
included. The SRAM macros are not checked inside, and the density rules were
not run.
