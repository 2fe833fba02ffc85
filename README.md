# Mitosis-EVP

Mitosis-EVP is the event processor of an imaging flow cytometer chip. It takes one
column of four 12-bit channels per cycle from the camera deserializer over AXI4-Stream,
corrects every pixel for flat field, smooths and thresholds one selected channel,
labels 8-connected objects run by run, folds each run into a feature entry, and sends
each finished object to the sort classifier as an eight-beat record. It is one flat
block on IHP SG13G2 at 136 MHz with 13 SRAM macros.

![routed layout, run 020](runs/020_final_route.png)

Release 1.2 (tag `v1.2`, commit 204712e) is the signed-off release. One `make signoff` at
that commit, from a clean checkout in an empty build folder, gave `SIGNOFF PASS` for release 1.1
(30 checks) and for release 1.2 (31 checks), with every own check passing (run 027,
runs/027_one_signoff.rst). Release 1.3, a recovery of peak power, is under way on main and is
**not a release yet** (Release 1.3 below). Main's layout gives `SIGNOFF PASS` with every own
check passing in runs 040 and 041 (runs/040_round_sessions.rst), which began at the last ECO
stage in an earlier run's build folder; no `make signoff` of main from an empty folder in one go
has passed here yet. Main also mends two faults seen at the ports: a record
that closes alone in its line now leaves within the latency target however many records of
earlier lines still wait (58 cycles behind 85 waiting records, where it took 178), and
`REC_COUNT` counts a record that leaves whole while a core reset begins. Both are in the bench,
model and cases, and run 040's layout carries them. [signoff/pending](signoff/pending) holds one row of the
project's own, the clock-tree skew target of the specification, which the sign-off command does
not check (Open items below).

Release 1.1 is the layout of run 020 (runs/020_clean_signoff.rst), made by `make signoff` at
commit 5b01ba4 from a clean checkout in an empty build folder, which repeated run 019 exactly.
Its RTL was frozen at commit 4d524d1 (doc/plan.rst, RTL freeze).

Release 1.2 adds one register, `ERR_GAP` at 0x002C, which counts input lines with a gap in
them (doc/interface.rst, Registers). It is made as an ECO on release 1.1's routed database: the
RTL, constraints and flow of release 1.1 stay as they are, the RTL, model and bench change is
one patch (eco/err_gap.patch at commit 740dd00), and `flow/eco_gap.tcl` changes the routed
layout (doc/plan.rst, ECO of release 1.2). Its third ECO run, run 025 at commit edb7540, gave
`SIGNOFF PASS` for `signoff/mitosis_evp_gap.toml` (30 checks passed) with every own check passing
on the ECO's layout (runs/025_eco_third.rst); runs 021 and 023 failed and are recorded. Release
1.2 is tagged `v1.2`. One `make signoff` at that tag, from a clean checkout in an empty build
folder, then built and signed off both layouts in 5 h 02 min: `SIGNOFF PASS` for release 1.1
(30 checks) and for release 1.2 (31 checks, the record check included), with every own check
passing on both, the release 1.1 layout equal to run 020's past global route and the ECO's
equal to run 025's in every manifest entry (run 027, runs/027_one_signoff.rst).

Release 1.3, under way on main, recovers peak power (doc/plan.rst, Power). Its first step
folds `ERR_GAP` into the RTL, model, bench and case generator, so that `make signoff` on main
builds one layout from the folded RTL. The ECO's make rules have left main, and its files stay in
the tree outside the build and CI: releases 1.1 and 1.2 are rebuilt by `make signoff` from a
checkout of commit 740dd00, the last one whose Makefile carries the ECO. From release 1.3 on, sign-off's power figure is taken over the stream of the
peak workload (`from_ns` and `to_ns` in `[power]`). The power, IR-drop and current-density
figures of releases 1.0, 1.1 and 1.2 below average the whole peak_workload run, of which about
59% is reset, table initialization and coefficient writes.

Release 1.0 is the earlier layout of run 017, on the same outline, pins and landings. It is
not signed off, with setup -0.658 ns (2 endpoints), hold -0.032 ns (1 endpoint), 3 slew misses
at SRAM data inputs and 194 ps of clock slew at typical.

## Targets and results

| target | limit | release 1.0 (run 017) | release 1.1 (run 020) | release 1.2 (run 025) | main (run 040) |
|---|---|---|---|---|---|
| pixel stalls on the peak workload | 0 cycles | 0 | 0 | 0 | 0 |
| record interval while records wait | 8 cycles | 8 | 8 | 8 | 8 |
| record latency | 96 cycles | 50 | 50 | 50 | 58 |
| setup, all clocks, slow corner with OCV | 0 ns | **-0.658 ns** (2 of 35,670 endpoints, TNS -0.71 ns; slice-2 BIST compare, record output); recovery +1.90 ns; fast +2.04 ns, typical +1.37 ns | +0.068 ns (slice-4 accumulator); recovery +3.01 ns; fast +2.16 ns, typical +1.52 ns | +0.068 ns (the same path); recovery +3.00 ns; fast +2.16 ns, typical +1.52 ns | +0.049 ns (slice-1 accumulator); recovery +2.04 ns; fast +1.94 ns, typical +1.26 ns |
| hold, both modes, slow, typical and fast corners | 0 ns | slow +0.107 ns, typical +0.048 ns, fast **-0.032 ns** (1 endpoint, slice-1 to slice-0 entry word); the same in shift mode | slow +0.130 ns, typical +0.072 ns, fast +0.030 ns; the same in shift mode | slow +0.130 ns, typical +0.072 ns, fast +0.030 ns; the same in shift mode | slow +0.104 ns, typical +0.069 ns, fast +0.012 ns; shift mode +0.079, +0.053 and +0.012 ns |
| clock slew, typical corner | 150 ps | **194 ps** (3 pins of the slice-3 entry leaf) | 132 ps | 132 ps | 138 ps |
| slew and load at the slow corner | Liberty limits | **3 slew misses** (slice-5 SRAM data inputs) | none | none | none |
| static IR drop at 1.25 x peak power | 2% (1.6% at peak) | VDD 4.19 mV (0.35%) at peak, 5.24 mV (0.44%) at 1.25 x; VSS 5.76 mV (0.48%), 7.20 mV (0.60%); 112.6 mW | VDD 4.60 mV (0.38%) at peak, 5.75 mV (0.48%) at 1.25 x; VSS 5.69 mV (0.47%), 7.12 mV (0.59%); 111.2 mW | VDD 4.61 mV (0.38%) at peak, 5.76 mV (0.48%) at 1.25 x; VSS 5.71 mV (0.48%), 7.14 mV (0.59%); 111.5 mW | VDD 5.00 mV (0.42%) at the stream's power, 6.26 mV (0.52%) at 1.25 x; VSS 6.35 mV (0.53%), 7.94 mV (0.66%); 129.7 mW |
| strap and via current density | 70% of the LEF limit | 34.7% (VSS Metal1 rail), 14.6% on TopMetal2 | 32.0% (VSS Metal1 rail), 14.4% on TopMetal2 | 32.0% (VSS Metal1 rail), 14.4% on TopMetal2 | 42.6% (VSS Metal1 rail), 16.9% on TopMetal2 |
| peak-workload power on the stream window (typical) | at most 85% of release 1.3's baseline (goal) | not measured | 159.3 mW (run 028's measurement of run 027's layout) | 159.6 mW (the same); VSS drop 7.83 mV (0.65%), current density 46.8% at 1.25 x | 129.7 mW (goal 135.7 mW) |
| memory BIST on the final netlist | pass | pass (`+test=mbist` and the other 11 runs, synthesized and final netlists, 24 of 24) | pass (24 of 24) | pass (24 of 24) | pass (24 of 24) |
| placed instances | about 31,000 (estimate) | 105,959 cells and 13 macros, without filler cells (antenna diodes included) | 105,102 cells and 13 macros | 105,354 cells and 13 macros (248 added by the ECO) | 114,871 cells (178 antenna diodes) and 13 macros |
| utilization and die area | 56%; die at most 6.0 mm2 | 56.9%, 5.994 mm2 | 56.7%, 5.994 mm2 | 56.8%, 5.994 mm2 | 56.3%, 5.994 mm2 |

Bench figures come from `signoff run signoff/mitosis_evp.toml` on the RTL of commit 4d524d1.
In run 017's sign-off run the layout passes routing, DRC with the kit's main rules, LVS,
equivalence, the RTL comparison, crossings, antennas, the grid and IR drop. Of the project's own
checks on run 017, the floorplan check, the scan shift through all eight chains, the four-state
run and the current density passed. Mutants were 25 of 30 against 26 in that run, which used the
bench of commit 646ef69. The stream_errors run now also sends lines with gaps inside them, which
reach the dropped flags, and a mutants check at commit 7394161 catches 27 of 30 (control logic
20 of 20); the survivors are under Open items. Run 017's worst paths are in
runs/017_worst_paths.txt, and its IR and current-density maps in runs/017_ir_drop.png and
runs/017_current_density.png.

The release 1.1 column is run 020's sign-off run, which ran the present bench and caught 27 of
30 mutants. Its worst paths, layout and maps are runs/020_worst_paths.txt,
runs/020_final_route.png, runs/020_ir_drop.png and runs/020_current_density.png.

The main column is run 040's sign-off run, whose power window is the stream of the peak
workload, so its IR-drop and current-density figures are taken at the stream's power; its
layout and maps are runs/040_final_route.png, runs/040_ir_drop.png and
runs/040_current_density.png.

The release 1.2 column is run 025's sign-off run of `signoff/mitosis_evp_gap.toml`, with the
bench on the patched RTL (runs/025_eco_third.rst); its layout picture, with the ECO's cells
marked, is runs/025_eco_route.png.

The kit's extra DRC rules passed on run 019's GDS, whose records equal run 020's apart from
their dates (runs/020_clean_signoff.rst), on run 017's GDS (14,033 s), and on release 1.2's GDS
of run 026 (12,450 s, runs/027_one_signoff.rst); Open items says what was not run.

## Open items

Each item names the run that gave its figure.

- **Mutants.** The sign-off mutants check caught 27 of 30 in run 020 (bar 26) and 20 of 20 in
  control logic, and 27 of 30 with release 1.2's bench on its RTL (`signoff run
  signoff/mitosis_evp_gap.toml --only mutants`, same survivors). Two survivors are extra SRAM
  reads whose data no output uses: slice-1 `A_REN` on write cycles and the slice-4 macro
  enable on idle cycles. The top-level bench may not reach inside the block, so `make
  unit-feature` (tb/evp_feature_store_tb.sv) covers them: it matches every enable of the seven
  feature macros to the operation table of doc/plan.rst (Operations), passes on the RTL and
  fails on both changes applied to a copy (`make unit-feature-bad`). The sign-off check does not
  run that test, so it still counts both as survivors. The third survivor, the labeler's
  forwarding compare (`evp_labeler.sv` line 87), decides nothing on a legal stream and has no
  test. A second draw of the same check (`signoff run signoff/mitosis_evp.toml --only mutants
  --seed 2`) caught 25 of 30 with the bench of either release, below the bar, and 16 of 20 in
  control logic. The bench of commit 96c6d2e answers three of its survivors. With it that draw
  catches 28 of 30 and 16 of 20 in control logic, the same draw on release 1.2's RTL
  (`signoff run signoff/mitosis_evp_gap.toml --only mutants --seed 2`) 28 of 30 and
  16 of 20, and the default draw still 27 of 30 and 20 of 20, with the three survivors
  above.

  | survivor of the second draw | change | check added |
  |---|---|---|
  | record output, `evp_record_out.sv` line 83 | `operand[27]` stuck at 0 in one Booth digit of the y-moment multiplier | the shapes run starts at line 0x23456789, so the conversion multiplies by first lines with mixed high bits (31 of its records need that digit) |
  | flat field, `evp_flat_field.sv` line 259 | bit 0 of the channel 3 pixel inverted in `pixel - offset` | the mbist run's second segment adds two-pixel runs whose weaker pixel sums to exactly `THRESHOLD`, and pairs that leave only a run of one pixel at it |
  | label pool, `evp_labeler.sv` line 864 | label 8 never free | the pool_exhaustion run holds all 256 labels behind a stalled record link, and only the run after them is lost (`ERR_LOST` reads 1) |

  The six survivors left change nothing that the interface description defines at the ports,
  so they have no test.

  | survivor | change | reason |
  |---|---|---|
  | run sums, `evp_run_sums.sv` line 130 | `x_max_acc[2]` inverted at its output | The hold path takes the inverted bit back, so the bit flips in every cycle in which no kept column loads the register. The feature store takes the addend in the second cycle after the run's last column, after exactly one such cycle, when the bit reads right again. The column after the last one of a run is never kept, also across a gap. |
  | flat field, `evp_flat_field.sv` line 183 | `coef_q` without reset | It differs only while the core is in reset, where only a coefficient read cut by the reset uses it. That read ends with SLVERR, whose data the interface does not define, and the RTL itself returns the word or 0 there, depending on the cycle of the reset. |
  | feature store, `evp_feature_store.sv` lines 644 and 645 | the dropped flag of label 16, or of label 166, never written | Only lines with gaps inside them reach the drop path (Mitosis-EVP specification, Reach of the drop path), and the records of their objects are undefined (Mitosis-EVP interface, Pixel stream). |
  | feature store, `evp_feature_store.sv` line 561 | `verdict_ops` without reset | It is read only while a verdict waits, and the push that starts the wait writes it. |
  | record output, `evp_record_out.sv` line 130 | `step` without reset | No entry is taken while the reset request is pending, and the record reset lasts at least four cycles, so the conversion is back at its offer step when the reset ends. In test mode the record stage takes `core_rst_n` directly, and the feature store, reset with it, offers no entry before the table initialization has ended. |

  These reasons are derived by hand from the RTL, not proved. The check's own proof left each
  of the six undecided. With the new bench, sign-off's bench, coverage, power, gate-level and
  default mutant checks passed again on run 026's layouts of both releases (run 027): the same
  figures, 24 of 24 gate-level runs, 27 of 30 and 20 of 20 mutants with the three survivors
  above.
- **Layout of main.** Main's RTL (commit 719cccd, both mends) with the sized tree passes the
  sign-off command and the project's own checks in run 040 (runs/040_round_sessions.rst), at
  commit 253b07a. That run began at the last ECO session in run 039's build folder, whose
  earlier stages had inputs of the same content (runs/039_clock_rule_off.rst). No `make
  signoff` of main from an empty build folder in one go has passed here yet; one takes about
  5 h 30 min on this machine. Run 041, `make signoff` at commit 32d386f in the same folder,
  ran the last ECO session again (a comment of flow/eco_last.tcl had changed), got a database
  of the same content and `SIGNOFF PASS` with 29 checks, its figures matching run 040's record.
  Runs 034 to 039 record the ECO
  faults on the way (open nets after antenna rounds, the clock rule held at every clock pin,
  and a short that the last session's rounds could not clear while they shared one router
  session).
- **ECO setup repair.** In run 033 the ECO's second pass stopped with signal 11 in
  `grt::GlobalRouter::addDirtyNet`, called from a pin swap of `repair_timing` in a session that
  had not run a global route yet (runs/033_eco_session.rst). The other passes swapped pins in the
  same state without a crash. The ECO now repairs setup by sizing alone (run 034's passes had
  swapped 1 to 4 pins each); the crash itself was not diagnosed.
- **Router crash in the ECO.** Runs 028 and 031 stopped with signal 11 in
  `drt::FlexPA::updateDirtyInsts` when the ECO's incremental global route ran in the session
  that had routed the design. The ECO now runs in sessions of its own (flow/eco.tcl), and run
  033's pass ended with no router marker on its nets (runs/033_eco_session.rst). The crash
  itself was not diagnosed.
- **Release 1.3 baseline.** Run 028 (the folded RTL with release 1.2's flow) was not closed, so
  the power goal of 135.7 mW still stands on release 1.2's stream figure, and the baseline's
  streaming power, breakdown, IR drop and current density are not measured on its own layout.
- **Sized tree.** The tree of release 1.3 spreads 0.77 to 0.87 ns at the slow corner after the
  tree (runs 029, 033, 034), against 0.60 ns for the baseline's tree and the specification's
  0.5 ns.
- **Lone-closing decision.** The labeler decides at the line end, in one cycle, whether exactly
  one of 256 labels closes, and the result reaches every label's state. Synthesis gave 95,253
  cells for main against 81,380 for the same design without it (runs 034 and 033), most of the
  difference buffers. Deciding a cycle ahead of the state update would take it off that path;
  not done.
- **Order check of the bench.** The ports show neither labels nor hand-overs, so the bench
  checks the record order with allowances: up to four records already past the hand-over may
  leave before a lone closing, lines whose records may have waited together are judged
  loosely, and label order inside a batch is not checked. The record-age bound behind a
  backlog (832 cycles in the latency run, 346 measured) is derived by reasoning, not proved.
- **Mutants that the bench does not catch.** Written against the gated RTL, the default draw
  picked three mutants that survived. Built by hand on copies of the present RTL and run through
  the bench in Verilator (not through sign-off's mutants check), all three pass every run there
  too: the port-B BIST pass of the two-port macros never run (`evp_mbist.sv`, `bist_port` stuck
  at 0), the fail bit of `u_label_mem` never set, and `A_BIST_REN` of `u_line_buf` held high.
  The bench injects BIST failures into four macros only and cannot tell a port-B pass from a
  port-A pass, so the first two need bench runs; the third only adds reads that are not
  compared. The bench is locked for this release, so gating waits for those runs.
- **Clock-tree skew.** The specification's target of 0.5 ns after the tree (placement
  estimate, slow corner) is missed at 0.726 ns rising and 0.792 ns falling (run 020), from
  ungated leaf clusters and gated branches with no tree net within reach. It stands in
  signoff/pending under a key of the project's own; the sign-off clocks check, which holds the
  port registers, passes at 0.283 ns (doc/plan.rst, Skew and insertion targets).
- **Detailed routing time.** Run 020's detailed route took 45 iterations, most of them over
  `u_pix_delay`, where slice-5 and slice-6 addend registers sit south of the macro. Not fixed.
- **Extra DRC rules.** The kit's extra rules (`signoff/mitosis_evp_drc_extra.toml`), which the
  sign-off configuration leaves out at this size, passed on run 019's GDS with no marker in all
  nine parts, latch-up included (10,990 s). Run 020's GDS has the same records apart from their
  dates, but the rules have not run on that file itself. On release 1.2's GDS (run 026, equal
  to runs 025 and 027 apart from dates) they passed with no marker in all nine parts
  (`signoff/mitosis_evp_gap_drc_extra.toml`, 12,450 s, runs/027_one_signoff.rst).
- **Density rules** of the deck were not run.
- **SRAM macros** are black boxes to DRC and LVS and were not checked inside.
- The Metal4 routing blockages over the macros have no GDS layer (a warning of the GDS step);
  they steer the router only.
- **ECO routing session.** A routing session that did not route the design reports about 1,660
  Metal1 and Metal2 spacing markers on release 1.1's clock wires, which it reads without their
  TAPER segments, and 3,318 after the antenna round (run 025). The ECO takes those 941 wires
  back from the start database, and sign-off's router check of run 025's layout found no
  violation. Each routing iteration of that session walks the whole die (about 2 to 6
  minutes).

## Release 1.3

Release 1.3 recovers peak power on the same outline, pins, landings, macro placement and grid,
with release 1.2's function built from the RTL (doc/plan.rst, Power; doc/design_review.rst,
review of the power recovery). It is **not a release yet**: main's layout passed sign-off in run 040, but the baseline
is not measured on its own layout and the clock-tree skew target misses (Open items). Where it
stands:

| step | commit | state | record |
|---|---|---|---|
| `ERR_GAP` folded into the RTL, model, bench and case generator; cases equal the locked ones | e63f614 | bench 16 of 16, mutants 27 of 30 (20 of 20), coverage passes | runs/028_baseline.rst |
| power window set to the stream of the peak workload | e63f614 | releases 1.1 and 1.2 read 159.3 and 159.6 mW there | runs/028_baseline.rst |
| baseline: the folded RTL with the release 1.2 flow (run 028) | e63f614 | routed with no marker; the detailed-route ECO stopped with signal 11 in the router, twice at the same point | runs/028_baseline.rst |
| breakdown (`make power-breakdown`), on release 1.2's stream until the baseline is signed off | b078e7a | clock 56.0 mW, 54.3 of it in 4,603 sg13g2_buf_16 | runs/028_breakdown.rst |
| lever 1: clock buffers sized to their load, no dummy loads | c1dfd61 | stage estimate 127.6 mW against 159.3 mW for the baseline's tree | runs/029_tree_trials.rst |
| lever 1, full run from the baseline's placement (runs 030, 031) | ba2c191 | routed with no marker; 128.7 mW estimated before the ECO against 160.3 mW for the baseline; the ECO stopped with signal 11 in the router as in run 028 | runs/029_tree_trials.rst |
| gating of the run-sum accumulators and the BIST registers | none | written and simulated, not applied: the default mutant draw falls to 24 of 30 | doc/plan.rst, Power |
| ECO in sessions of its own, after the router crash of runs 028 and 031 | 01e95af, f86a7db | run 033: pass 0 from -1.803 / -0.464 ns to -0.080 / +0.028 ns, no router marker on its nets | runs/033_eco_session.rst |
| record order: a lone closing goes first, the batch it interrupts resumes after it; `REC_COUNT` counts every record without a filler beat | 719cccd | bench 16 of 16, mutants 27 of 30 (20 of 20 in control logic), coverage passes; latency 58 cycles | doc/plan.rst, Records and latency; doc/design_review.rst, C1 to C3 |
| full run of main from an empty folder (run 034) | f86a7db | see the record | runs/034_mended_rtl.rst |
| ECO passes on run 034's routed layout, to the sign-off command (run 035) | 6f6f5b0 | `SIGNOFF FAIL`: 115 open nets, hold -0.013 ns on a `ctl_clk` path, 11 clock pins over 150 ps | runs/035_eco_opens.rst |
| ECO with guides kept, clock buffer sizing and a fast-corner pass (runs 036, 037) | c3db0f8 | run 036 stopped in its first pass; run 037 `SIGNOFF FAIL`: 60 nets without a wire, 6 clock pins over 150 ps, +0.056 / +0.029 ns | runs/036_eco_fresh_guides.rst, runs/037_eco_kept_guides.rst |
| last ECO session: a buf_16 clock driver moved to its sinks, every net without a wire routed, an error if one stays open (run 038) | 0775cd0 | run 038 from an empty folder: equal to run 034 up to the detailed route, two of four ECO passes done (+0.055 ns setup, +0.026 ns hold), last session run only as a trial, not signed off | runs/038_clean_rebuild.rst |
| ECO routers with the clock rule off the wired clock nets; the last session routes the fourth pass's marker nets again and moves ruled clock wires off its markers (run 039) | f54bdd6, d796d1e | a `make signoff` of 4bccae1 elsewhere stopped in the last session (5 nets open, 7 markers); run 039's first pass: no marker on nets left alone, 42 min; a trial on the first pass's database stops on a 2-net short that three rounds keep; not signed off | runs/039_clock_rule_off.rst |
| last ECO session: every routing round, and the clock-wire and timing step, in an openroad session of its own (run 040) | 253b07a | `SIGNOFF PASS` (28 checks) and every own check: setup +0.049 ns, hold +0.012 ns, 129.7 mW on the stream (goal 135.7 mW); run from the last ECO stage in run 039's folder; skew 1.144 ns against 0.5 ns (pending) | runs/040_round_sessions.rst |

The power goal of `signoff/mitosis_evp.toml` is 135.7 mW, 85% of release 1.2's 159.6 mW on the
stream, which stands for the baseline until the baseline's own sign-off run measures it. The
power, IR-drop and current-density figures of releases 1.0, 1.1 and 1.2 in the table above,
except the stream row, average the whole peak_workload run.

## Release 1.2

Release 1.2 adds `ERR_GAP` (0x002C, cleared by a write): the number of input lines in which `pix_tvalid`
was low in a cycle while the line was being taken, from its first beat until column 255 or an
early `pix_tlast`, counted once a line and saturating at 0xFFFF (doc/interface.rst, Registers). A
clear and a count in the same cycle leave 0, as for every counter. The clears now reach the core
as a 4-bit command, in which the `ERR_GAP` clear is 14, so that it no longer decodes as the
`LINE_COUNT` load (doc/plan.rst, Registers and counters; doc/design_review.rst, E1 to E4).

It is an ECO on release 1.1's routed database, and release 1.1's RTL, constraints and flow are
not edited (release 1.3 folded the change into the RTL). The files below stay in the tree as they
were at commit 740dd00, outside the build and CI, and run at that commit, whose Makefile has their
rules, so `make` still rebuilds release 1.1 (run 021 rebuilt it at commit 4afed07 with
`SIGNOFF PASS` and the same figures, and matched its manifest, runs/020_manifest.txt, in 40 of
41 entries and in the ECO's start, the database and the date-blanked GDS). The pieces:

| piece | file |
|---|---|
| RTL, model, bench and case-generator change, one patch applied to a copy by `make eco-src` | eco/err_gap.patch |
| the added logic between taps on release registers, and its mapping | eco/evp_gap_eco.sv, flow/eco_gap_synth.tcl |
| the ECO on the routed database | flow/eco_gap.tcl |
| sign-off of the ECO: the locked limits, `[frozen]` against release 1.1's final database, goals on the frozen figures | signoff/mitosis_evp_gap.toml |
| unit bench of `evp_regs` (saturation, clear against count, command encoding), in `make ci` | tb/evp_regs_tb.sv |
| release 1.2's manifest (run 025) | runs/025_manifest.txt |

The ECO keeps ports, pins, their order, the outline and the placement of every release cell. It
maps the added logic into 228 cells with 19 scan flops, named as synthesis of the patched RTL
names them and stitched into chains 1 and 2. Each changed next state is the one that synthesis
gives the patched RTL for every value of the registers, including engine values that never
occur, and `make eco` runs sign-off's equivalence check on the changed netlist before it places
anything. The ECO places the new cells on free sites beside the logic they join, routes only its
own nets and the release nets whose pins change or whose Metal1 and Metal2 wires cross a new
cell, and takes back from the start database the clock wires whose TAPER segments the routing
session drops (runs/022_eco_trials.rst gives the trials that led there). The bench checks
`ERR_GAP` against the model within the existing twelve runs (16 of 16 on the patched RTL,
mutants 27 of 30 with control logic 20 of 20, coverage passing).

| figure (sign-off run) | release 1.1 (runs 020, 021) | first ECO (run 021) | third ECO (run 025) |
|---|---|---|---|
| verdict | `SIGNOFF PASS` | `SIGNOFF FAIL`: electrical (4 pins over the fanout limit), equivalence, RTL comparison and gate-level bench (idle tap) | `SIGNOFF PASS` (30 passed), own checks passed |
| frozen: ports, pins, pin order, outline, placement | | unchanged | unchanged |
| cells added, removed, resized, moved (goals 300, -, -, 0) | | 227, 0, 0, 0 | 248, 0, 0, 0 |
| nets rerouted (goal 700) | | 641 | 669 |
| setup, slow / hold, fast (both modes) | +0.068 / +0.030 ns | +0.068 / +0.030 ns | +0.068 / +0.030 ns |
| routing markers, DRC, LVS, antennas | none, pass, pass, pass | none, pass, pass, pass | none, pass, pass, pass |
| power, IR drop at peak | 111.2 mW, 5.69 mV | 111.4 mW, 5.71 mV | 111.5 mW, 5.71 mV |
| placed cells, utilization | 105,102, 56.7% | 105,331, 56.8% | 105,354, 56.8% |

Release 1.2 is tagged `v1.2`. Its layout, views and figures are those of run 025, made by `make
eco` and `make eco-signoff` at commit edb7540 on release 1.1's rebuild, and run 026 repeated them
exactly at commit 44692b7 on a release 1.1 rebuilt from a clean clone (runs/024_clean_halves.rst).
After edb7540 the tagged commit changes documents, run records, runs/signoff.csv, one comment in
eco/evp_gap_eco.sv and the list of files in the manifest script.

The bench figures (stalls 0, record interval 8, latency 50 cycles) are those of release 1.1 on
the patched RTL as well. The second ECO (run 023) fixed run 021's two causes but failed
equivalence on 132 registers and the router check; run 025 found the causes (the counters'
names and engine values that never occur) and fixed both (runs/023_eco_second.rst,
runs/025_eco_third.rst).

## Release 1.1

Release 1.1 is tagged `v1.1`. Its layout, views and figures are those of run 020, made by one
`make signoff` at commit 5b01ba4 in an empty build folder at 8 threads. The tagged commit changes
only documents and run records (README.md, doc/ and runs/) after 5b01ba4, so its RTL,
constraints, flow and sign-off files are those that built the layout. The hand-off views are
written by `make views` into build/mitosis_evp/views/, and doc/integration.rst describes them.

## Release 1.0

Release 1.0 is tagged `v1.0` at commit 646ef69. Its layout, views and figures are those of run
017, made in an empty build folder at 8 threads from that commit by `make gds` and then
`make signoff`, whose flow files are those of commit 5010abd. The tag first described run 015,
built from the same commit on another machine. That build folder did not survive its machine,
and the rebuild gave a different routed layout with the same placement and tree, so the
release's figures are run 017's (runs/017_release_rebuild.rst). The release is **not signed
off**, with slack, clocks and electrical open as listed above.

The commits between the two releases change the flow: the ECO's lookup of pin names for the
size-up of drivers, capture registers placed at their pins before global placement, drivers of
SRAM inputs put at the pins after hold repair, the split of wide clock leaves and its repeat for
fanout, a second ECO pass, nets into capture registers kept out of the ECO's `repair_design`,
the removal of hold delay cells that setup misses carry with hold to spare, and Metal4 blocked
over the macros for the detailed router. Run 016 made a layout with most of them and stopped in
its ECO (runs/016_capture_placement.rst), and run 018 stopped in its ECO as well
(runs/018_head_rebuild.rst). Run 019 has all of them and reached `SIGNOFF PASS` in a build
folder that began with run 018's databases (runs/019_delay_trim.rst), and run 020 repeated it
from an empty folder (release 1.1).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mitosis_evp` is the top |
| tb/ | the self-checking top-level bench, the four-state and scan shift benches, the unit bench of `evp_regs` |
| model/ | the bit-exact reference model (Python) |
| tools/ | `gen_cases.py`, which writes the bench's inputs and expected outputs into tests/cases/ |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | the Tcl flow, one file a stage, and the hand-off views |
| scripts/ | the project's own checks, the view read-back checks, the clock tree report, the pin and landing tables for the integration notes, the layout picture and the parasitic correlation |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | run table and records |

## Building and testing

The tools that the project needs are on the machine: `signoff` (the machine's sign-off
command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow
scripts' platform files in `$FLOW_HOME`.

    make ci          # the test command: lock, design, bench, mutants and coverage, the
                     # flow through detailed placement, signoff --early and the floorplan
                     # check on it (15 minutes at commit af52575 in a fresh clone)
    make place       # synthesis to detailed placement, databases in build/mitosis_evp/
    make cts grt route final gds views
                     # clock tree, global and detailed routing, the ECO on the routed
                     # layout's own extraction in four sessions of its own (flow/eco.tcl),
                     # final database, netlist, SDC and SPEF, GDS, and the hand-off views in
                     # build/mitosis_evp/views/ with their read-back checks
    make signoff     # everything above from a clean checkout, the whole sign-off run on
                     # 8 cores and the project's own checks (release 1.1: 3 h 24 min in run 020;
                     # main: 2 h 07 min to the detailed route and 2 h 04 min for the ECO's
                     # four passes in run 039, 30 min for the last ECO stage and 54 min from
                     # there to the end of the own checks in run 040)
    make power-breakdown SIGNOFF_OUT=build/signoff/mitosis_evp
                     # sign-off's power run by group, unit, clock cell and tree level,
                     # with gate and register load shares (make power-breakdown-bad must fail)
    make manifest manifest-compare
                     # SHA-256 of every stage's database, and of the GDS and SPEF with their
                     # dates blanked, to compare a rebuild stage by stage
    make views-bad   # the view read-back checks on broken copies, which must fail
    signoff run signoff/mitosis_evp_drc_extra.toml --only drc
                     # the kit's extra DRC rules on the final GDS (three to four hours
                     # with its latch-up part, up to 15 GB; beside a flow run, start it
                     # at the lowest priority and with a high OOM score)
    make check-floorplan four-state scan-shift scan-shift-bad current-density
    make unit-regs   # the unit bench of evp_regs, also part of make ci
    make unit-regs-bad
                     # the same bench on broken copies of that evp_regs, which must fail
    make unit-feature unit-feature-bad
                     # the feature store's macro enables against the operation table, on
                     # rtl/ (part of make ci) and on two broken copies, which must fail

The project's own checks cover what the sign-off command does not: `scripts/check_floorplan.tcl`
(floorplan, landing and scan targets), `scripts/scan_shift.sh` (a shift through all eight chains
of the routed netlist in Verilator), `scripts/four_state.sh` (a four-state Icarus run in which no
control output is unknown after reset) and `scripts/current_density.py` (strap and via current
density at 1.25 times the peak-workload power, with the IR and current-density maps).
`scripts/unit_test.sh` builds a unit bench in Verilator (or Icarus with `UNIT_SIMULATOR=icarus`)
and passes only when the bench's last line is its pass line. `tb/evp_regs_tb.sv` drives the
event inputs of `evp_regs` directly and checks counter saturation, a clear against an event in
each core_clk cycle around the clear, and the core command of every clear, the `LINE_COUNT`
load and the BIST start. The views
are read back by `scripts/check_views_lef.py` (LEF against GDS) and `scripts/check_views_timing.py`
(the Liberty views against the flat layout). Each has been seen to fail on a bad input in
tests/cases/. `scripts/clock_tree_report.tcl` writes the insertion delay and skew of each clock
at each corner.

## Deviations from the plan

- Three moment channels (`MOMENT_CHANNELS` = 3) and a one-line pixel delay macro
  (`u_pix_delay`) in place of the eighth feature macro, because the segmented line is one
  line behind the input (doc/design_review.rst, S1).
- The feature entry holds the last line modulo 256 (S4).
- The cell count is well above the plan's estimate of 31,000 instances. Most of it is flop
  storage that the specification sizes: the 16-run addend queue of the feature store, the
  128-entry merge table and the per-label state of the labeler. Runs 001 to 003 give the
  counts.
- The ECO on the routed layout runs in sessions of its own, one pass each (flow/eco.tcl). In the
  session that routed the design the router's pin access stays live, and its incremental update
  stopped runs 028 and 031 with signal 11. A session that did not route the design routes every
  net that has a guide and re-routes everything when all nets keep theirs (runs/009 and 013), so
  only the pass's nets keep guides. Such a session reads the clock wires without their TAPER
  segments, so its router gets the wired clock nets without their non-default rule, and those
  wires are taken back from the start database after the route (runs/033_eco_session.rst,
  runs/039_clock_rule_off.rst).
