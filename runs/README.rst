Runs
====

Each run that decided something has a record here. Timing is at the slow
corner with 5% OCV and 220 ps setup uncertainty; before the clock tree the
clocks are ideal and hold is not judged.

===== ====================== ============== ======== ======== ========= ======== ====== ==================
run   record                 stage reached  WNS (ns) TNS (ns) hold (ns) overflow DRC    area (cells, mm2)
===== ====================== ============== ======== ======== ========= ======== ====== ==================
001   001_first_placement    placement      -1.668   -44.5    -0.654    no route none   1.70 + 1.14 macros
002   002_placement_adders   placement      -0.073   -0.157   -0.621    no route none   1.47 + 1.14 macros
003   003_labeler_cut        placement      -0.020   -0.035   -0.635    no route none   1.38 + 1.14 macros
004   004_first_tree         global route   -0.762   -25.6    +0.050    not kept none   1.38 + 1.14 macros
005   005_route_probes       global route   -0.018   -0.018   +0.049    36 - 122 none   1.38 + 1.14 macros
006   006_first_route        GDS, sign-off  -2.532   -11.82   -0.149    0        0      2.15 + 1.14 macros
007   007_rc_correlation     analysis       -2.532   none     none      none     none   run 006's layout
008   008_clock_gate_corners small case     none     none     -1.850    none     none   none
009   009_closure_trials     tree; ECO      -2.383   -472.7   +0.078    0        none   2.17 + 1.14 macros
010   010_release_run        GDS, sign-off  -1.080   -6.24    -0.589    1        0      56.3% utilization
011   011_gates_resets       global route   -0.161   -0.95    -1.021    1        none   56% utilization
012   011_gates_resets       routed, final  -0.630   -12.09   -0.296    0        none   56% utilization
013   013_route_eco          GDS, sign-off  -0.213   -0.28    -0.125    0        3      56.9% utilization
015   015_clean_run          GDS, sign-off  -0.356   -1.96    -0.053    0        0      56.9% utilization
016   016_capture_placement  routed, no ECO -1.725   -12.67   -0.042    0        2 (a)  56.9% utilization
017   017_release_rebuild    GDS, sign-off  -0.658   -0.71    -0.032    0        0      56.9% utilization
018   018_head_rebuild       routed, no ECO -1.433   -11.15   -0.075    0        0 (a)  56.9% utilization
019   019_delay_trim         GDS, sign-off  +0.068   0        +0.030    0        0      56.7% utilization
020   020_clean_signoff      GDS, sign-off  +0.068   0        +0.030    0        0      56.7% utilization
021   021_release12_eco      GDS, sign-off  +0.068   0        +0.030    0        0      56.7% (1.1), 56.8% (ECO)
022   022_eco_trials         ECO trials     none     none     none      none     1,660  run 020's layout
023   023_eco_second         ECO, sign-off  +0.046   0        +0.130    0        none   56.8% (ECO)
024   024_clean_halves       GDS, sign-off  +0.068   0        +0.030    0        0      56.7% utilization
025   025_eco_third          GDS, sign-off  +0.068   0        +0.030    0        0      56.8% (ECO)
026   024_clean_halves       GDS, sign-off  +0.068   0        +0.030    0        0      56.8% (ECO)
027   027_one_signoff        GDS, sign-off  +0.068   0        +0.030    0        0      56.7% (1.1), 56.8% (ECO)
028   028_baseline           routed, ECO    -0.924   -17.77   -0.168    0        0      51.9% placed
029   029_tree_trials        global route   -0.911   -0.9     +0.050    0        none   run 028's placement
030   029_tree_trials        global route   none     none     none      stopped  none   run 028's placement
031   029_tree_trials        routed, ECO    -1.586   -74.25   -0.216    0        0      run 028's placement
033   033_eco_session        ECO pass 0     -0.080   -0.08    +0.028    0        0 (b)  2.57 + 1.14 macros
034   034_mended_rtl         ECO pass 1     +0.034   0        -0.024    0        2 (b)  2.71 + 1.14 macros
035   035_eco_opens          GDS, sign-off  +0.050   0        -0.013    0        0      2.71 + 1.14 macros
036   036_eco_fresh_guides   ECO pass 0     none     none     none      0        16 (b) 2.71 + 1.14 macros
037   037_eco_kept_guides    GDS, sign-off  +0.056   0        +0.029    0        0      2.71 + 1.14 macros
038   038_clean_rebuild      ECO pass 1     +0.055   0        +0.026    0        0 (b)  2.71 + 1.14 macros
039   039_clock_rule_off     ECO pass 0     -0.074   -0.074   +0.017    0        2 (b)  2.71 + 1.14 macros
040   040_round_sessions     GDS, sign-off  +0.049   0        +0.012    0        0      56.3% utilization
041   040_round_sessions     GDS, sign-off  +0.049   0        +0.012    0        0      56.3% utilization
===== ====================== ============== ======== ======== ========= ======== ====== ==================

Area is the synthesized cell area before scan and repair, plus the macros.
From run 004 on, slack is read after the clock tree and repair (hold at both
corners), and in run 006 by the sign-off run on the extracted layout, where the
area is the placed cell area of the routed design. Overflow is the global
router's total after its rounds; DRC counts the kit's deck markers. Run 007
compares estimates on run 006's layout and changes no design; run 008 times
a small gated-clock case, whose hold figure is the fast corner with both
corners loaded; run 009's figures are the final stage's own extraction at the
slow corner after the ECO trial on run 006's layout. In run 010, recovery of the reset
trees missed by a further -1.670 ns (-34.0 ns in all), outside the setup columns;
its DRC is the deck's default without the extra rules. Runs 011 and 012 are trials
of the tree and routing changes on run 010's netlist, read at global route (011) and
after routing with the final stage's own extraction (012); run 011's hold figure is that of
the slow-corner session with both corners loaded. Run 013 was the first release
layout: the ECO in the routing session, read by its sign-off run; its trial of that ECO on
run 012's global route is in the same record. Run 014, a second version of the ECO, was
stopped before its ECO began and has no figures. Run 015 is the release layout: one
``make signoff`` at commit 5010abd in an empty build folder, with the ECO's extraction in a
process of its own, read by its sign-off run; its DRC column is the deck's default.
Run 016 stopped in its ECO, so its figures are the flow's extraction of the routed
database before the ECO, and its DRC column counts the router's own markers (a): two
Metal5 shorts. Run 017 rebuilt run 015's flow commit on another machine and gave a
different layout; it is the release layout, and its DRC column is the deck's default.
Run 018 ran the flow of run 016 with its two fixes and was stopped during its ECO, so its
figures, like run 016's, are the flow's extraction before the ECO and the router's markers.
Run 019 started from run 018's databases up to the tree and is read by its sign-off run; its
DRC column is the deck's default.
Run 020 is one ``make signoff`` at commit 5b01ba4 in an empty build folder, read by its
sign-off run. It repeated run 019's layout exactly and gave ``SIGNOFF PASS``; its DRC column
is the deck's default.
Run 021 rebuilt release 1.1 at commit 4afed07 in an empty build folder (``SIGNOFF PASS``, its
manifest matching release 1.1's in 40 of 41 entries) and ran the ECO of release 1.2 on it, whose
sign-off failed on fanout, equivalence and the gate-level bench; its figures above are the
sign-off run's on both layouts. Run 022's DRC column is the router's count in a session that did
not route the design (none of them on the ECO's nets). The rows of ``mitosis_evp_gap`` in
signoff.csv are run 021's ECO layout, written by ``--record``.
Run 023, the second ECO, stopped with its session during the sign-off run; its row gives the
flow's own final report at the slow corner (hold there at the slow corner), and its DRC column
is empty because the deck had not run. Run 024 is ``make release-signoff`` at commit 6c05528 in
a clean clone with an empty build folder, and run 026 the ECO half (``make eco-signoff``) at
commit 44692b7 on a copy of run 024's release folder; both are read by their sign-off runs, with
the deck's default DRC. Run 025, the third ECO, is read by its sign-off run
(``SIGNOFF PASS``); its DRC column is the deck's default, and the rows of ``mitosis_evp_gap`` in
signoff.csv are now its figures, written by ``--record``.
Run 027 is one ``make signoff`` at commit 204712e (tag v1.2) in a clean clone with an empty build
folder, read by its sign-off runs of both layouts (``SIGNOFF PASS`` each), with the deck's
default DRC; the extra rules' pass on release 1.2's GDS is in the same record.
Run 028 is the release 1.3 baseline, ``make signoff`` at commit e63f614 in a clean clone with an
empty build folder; its row is the extraction before the detailed-route ECO, where the first start
stopped with signal 11 in the router (runs/028_baseline.rst). Runs 029 and 030 start from run 028's
placement with the sized tree; 029's row is the slow global-route session's own repair line, and
030 stopped in that session with GRT-0116; run 031 is run 030 from its tree with overflow allowed at
the incremental routes, and its row is the extraction before the ECO, where it stopped with signal 11
as run 028 did (runs/029_tree_trials.rst).
Run 032 was stopped in synthesis and has no figures. Runs 033 and 034 are the
first with the ECO in sessions of its own (flow/eco.tcl): their rows give the
flow's own extraction after the ECO's last pass that ran, at the slow corner
(hold at the fast corner): the first pass in run 033, the second in run 034, and (b) marks the router's markers on the pass's own nets,
not the deck's count. Run 033 built the RTL of commit a672adc as a trial of
that ECO; run 034 builds main's RTL of commit 719cccd and had not reached
sign-off when its record was written.
Run 035 ran the ECO's passes on run 034's routed layout and the sign-off command, which was
stopped after its routing and LVS checks had failed on 115 open nets; its setup figure is the
flow's extraction after the last pass, its hold figure the sign-off run's at the fast corner, and
its DRC column the deck's default, which passed. Run 036 was stopped in the first pass of the
next ECO; its DRC column counts the router's markers on the pass's nets after one antenna round,
in a report that keeps the first route's markers too. Run 037 ran four ECO passes and the sign-off command, which failed on 60
nets without a wire and on 6 clock pins over the slew limit; its row is the sign-off run's setup
at the slow corner and hold at the fast corner, and its DRC column the deck's default, which
passed.
Run 038 is ``make signoff`` at commit 291baba in a clean clone with an empty build folder,
continued at commit f9aff27 (documents only) in the same folder from its first ECO pass; its row
gives the flow's own extraction after the second pass (pass 1), setup at the slow corner and hold
at the fast corner, and (b) the router's markers on that pass's own nets. Its third pass was
running when the table was written.
Run 039 is ``make`` to the detailed route at commit 4bccae1 in a clean clone with an empty build
folder, then ``make signoff`` at commit f54bdd6 in the same folder from the first ECO pass; its row
gives the flow's own extraction after the first pass (pass 0), setup at the slow corner and hold
at the fast corner, and (b) the router's markers on that pass's own nets. Its second pass read
+0.051 ns setup and +0.026 ns hold with 7 markers on its own nets, its third pass none, and its
fourth pass was running when the table was written.
Run 040 is ``make signoff`` at commit 253b07a in run 039's folder, which began at the last ECO
session since every earlier stage's inputs had the same content; its row gives the sign-off run,
setup at the slow corner and hold at the fast corner.
Run 041 is ``make signoff`` at commit 32d386f in the same folder; it ran the last ECO session
again, which wrote a database of the same content, and its sign-off run matched run 040's
recorded figures.

runs/signoff.csv holds the figures of ``mitosis_evp`` only, since
``make signoff`` on main builds no other level. Run 040 wrote them with ``--record``. The rows of
``mitosis_evp_gap`` (release 1.2, run 025) stay in the file at commit 740dd00, whose Makefile
builds that level.
