# Mitosis-EVP

Mitosis-EVP is the event processor of an imaging flow cytometer chip. It takes one
column of four 12-bit channels per cycle from the camera deserializer over AXI4-Stream,
corrects every pixel for flat field, smooths and thresholds one selected channel,
labels 8-connected objects run by run, folds each run into a feature entry, and sends
each finished object to the sort classifier as an eight-beat record. It is one flat
block on IHP SG13G2 at 136 MHz with 13 SRAM macros.

![routed layout, run 015](runs/015_final_route.png)

The block is **not signed off**. Release 1.0 is the routed layout of run 015 on the 56%
outline of the specification (56.9% utilization, 5.994 mm2 die), built by one `make signoff`
in an empty build folder at commit 5010abd (runs/015_clean_run.rst). Its sign-off run ends in
`SIGNOFF OPEN`: 26 checks passed, among them routing, DRC, LVS, IR drop, antennas, gatesim,
equivalence and crossings. Slack, clocks, electrical and mutants stayed open, with setup
-0.356 ns (13 endpoints) and hold -0.053 ns (4 endpoints) left, and mutants pass since (see
below). Every miss is in [signoff/pending](signoff/pending) with its cause. The RTL is frozen at commit 4d524d1
(doc/plan.rst, RTL freeze).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| pixel stalls on the peak workload | 0 cycles | 0 | bench `+test=peak_workload` on RTL, sign-off run of run 015 |
| record interval while records wait | 8 cycles | 8 | bench `+test=peak_workload` on RTL, sign-off run of run 015 |
| record latency | 96 cycles | 50 | bench `+test=latency` on RTL, sign-off run of run 015 |
| setup, all clocks, slow corner with OCV | 0 ns | **-0.356 ns** (13 of 35,670 endpoints, TNS -1.96 ns; slice-2 BIST compare, slice-5 feature macro and accumulator, record output); recovery +1.83 ns; fast +2.06 ns, typical +1.40 ns | sign-off run of run 015 |
| hold, both modes, slow, typical and fast corners | 0 ns | slow +0.097 ns, typical +0.056 ns, fast **-0.053 ns** (4 endpoints, `u_record_out.beat`); the same in shift mode | sign-off run of run 015 |
| static IR drop at 1.25 x peak power | 2% (1.6% at peak) | VDD 4.20 mV (0.35%) at peak, 5.25 mV (0.44%) at 1.25 x; VSS 5.78 mV (0.48%), 7.22 mV (0.60%) | sign-off run of run 015 (112.7 mW) |
| strap and via current density | 70% of the LEF limit | 33.1% (VSS Metal1 rail), 14.6% on TopMetal2 | `scripts/current_density.py` on run 015's IR files |
| memory BIST on the final netlist | pass | pass (`+test=mbist` and the other 11 runs, synthesized and final netlists, 24 of 24) | sign-off gatesim, run 015 |
| placed instances | about 31,000 (estimate) | 105,805 cells and 13 macros, without filler cells (antenna diodes included) | sign-off run of run 015 |
| utilization and die area | 56%; die at most 6.0 mm2 | 56.9%, 5.994 mm2 | sign-off run of run 015 |

Bench figures come from `signoff run signoff/mitosis_evp.toml` on the RTL of commit 4d524d1.
In run 015's sign-off run the layout passes routing, DRC with the kit's main rules, LVS,
equivalence, the RTL comparison, crossings, antennas, the grid and IR drop. The routing stage's
ECO now extracts a copy of the database in a process of its own, so the router's metal patches
stay (run 013 lost them and failed routing and DRC). Of the project's own checks on run 015, the
floorplan check, the scan shift through all eight chains, the four-state run and the current
density passed. Mutants were 25 of 30 against 26 in that run. The stream_errors run now also
sends lines with gaps inside them, which reach the dropped flags, and a mutants check on that
bench catches 27 of 30 (control logic 20 of 20). The three survivors are two extra SRAM reads
whose data no output uses and a forwarding compare of the labeler whose operands were equal on
every stream found. The kit's extra DRC rules were run on run 015's GDS in part: six of their
nine parts finished with no marker, and the latch-up part and two others have no result
(runs/015_clean_run.rst). Run 015's worst paths are in runs/015_worst_paths.txt, and its IR
and current-density maps in runs/015_ir_drop.png and runs/015_current_density.png.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layout, views and figures are those of run 015, made by
`make signoff` in an empty build folder at 8 threads at commit 5010abd. The sign-off run inside
that invocation was ended by the OOM killer, because the extra DRC rules ran beside it, and
`make signoff` was run again at the same commit, which found every stage up to date by its input
hashes. Commit 2d167a7 then removed the two pending rows that nothing failed under any more, and
a third `make signoff` at that commit repeated the sign-off run and the project's own checks on
the same layout. The flow files at the tag are those of commit 5010abd. The release is **not
signed off**: `SIGNOFF OPEN`, with slack, clocks, electrical and mutants open as listed above and in
signoff/pending, and the latch-up rules of the kit's extra deck not checked.

The commit after the tag corrects the ECO's lookup of pin names for the size-up of drivers
(runs/015_clean_run.rst, Next). No layout has been made with it yet.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mitosis_evp` is the top |
| tb/ | the self-checking top-level bench, the four-state and scan shift benches |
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
                     # check on it (21 minutes at commit 583ca06 in a fresh clone)
    make place       # synthesis to detailed placement, databases in build/mitosis_evp/
    make cts grt route final gds views
                     # clock tree, global and detailed routing with the ECO on the routed
                     # layout's own extraction (flow/detailed.tcl), final database, netlist,
                     # SDC and SPEF, GDS, and the hand-off views in build/mitosis_evp/views/
                     # with their read-back checks
    make signoff     # everything above from a clean checkout, the whole sign-off run on
                     # 8 cores and the project's own checks (about four hours)
    make views-bad   # the view read-back checks on broken copies, which must fail
    signoff run signoff/mitosis_evp_drc_extra.toml --only drc
                     # the kit's extra DRC rules on the final GDS (over three hours with
                     # its latch-up part, up to 15 GB; run it alone, never beside the
                     # sign-off run)
    make check-floorplan four-state scan-shift scan-shift-bad current-density

The project's own checks cover what the sign-off command does not: `scripts/check_floorplan.tcl`
(floorplan, landing and scan targets), `scripts/scan_shift.sh` (a shift through all eight chains
of the routed netlist in Verilator), `scripts/four_state.sh` (a four-state Icarus run in which no
control output is unknown after reset) and `scripts/current_density.py` (strap and via current
density at 1.25 times the peak-workload power, with the IR and current-density maps). The views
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
- The ECO on the routed layout runs in the detailed-routing session (flow/detailed.tcl). An ECO
  in a session of its own made the routed timing worse once everything was routed again
  (runs/009_closure_trials.rst), and cannot route incrementally (runs/013).
