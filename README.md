# Mitosis-EVP

Mitosis-EVP is the event processor of an imaging flow cytometer chip. It takes one
column of four 12-bit channels per cycle from the camera deserializer over AXI4-Stream,
corrects every pixel for flat field, smooths and thresholds one selected channel,
labels 8-connected objects run by run, folds each run into a feature entry, and sends
each finished object to the sort classifier as an eight-beat record. It is one flat
block on IHP SG13G2 at 136 MHz with 13 SRAM macros.

![routed layout, run 006](runs/006_first_route.png)

The block is **not signed off**. The last whole sign-off run is that of run 006, on the
first outline (59.3% utilization): `SIGNOFF OPEN` with 27 checks passed and three open
(slack, electrical, mutants). The flow has since moved to the 56% outline of the
specification, with supply landings at the die edge, SRAM capture registers at their pins,
a parasitic estimate fitted to the sign-off extraction (run 007), repair with both corners
(run 008) and a rebalanced clock tree (run 009); no whole sign-off run of that flow has
finished: run 010, the release run on that flow, routed to GDS and built and read back
its views, but its sign-off run had not ended when this was written, and the checks it had
reported already miss setup (-1.080 ns), hold (-0.589 ns), electrical limits and clock slew
and port skew (runs/010_release_run.rst). Release 1.0 is not made. The table below is still
run 006's. The misses stand in
[signoff/pending](signoff/pending). The RTL is frozen at commit 4d524d1 (doc/plan.rst,
RTL freeze).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| pixel stalls on the peak workload | 0 cycles | 0 | bench `+test=peak_workload` on RTL, run 006 |
| record interval while records wait | 8 cycles | 8.000 | bench `+test=peak_workload` on RTL, run 006 |
| record latency | 96 cycles | 50 | bench `+test=latency` on RTL, run 006 |
| setup, all clocks, slow corner with OCV | 0 ns | **-2.532 ns** (32 of 35,670 endpoints, TNS -11.82 ns) | sign-off run of run 006 |
| hold, slow and fast corners | 0 ns | **-0.149 ns** fast (117 endpoints), -0.051 ns slow; shift mode -0.590 ns at the ctl_rst_n synchronizer | sign-off run of run 006 |
| static IR drop at 1.25 x peak power | 2% (1.6% at peak) | 4.09 mV (0.34%) at peak, 5.12 mV (0.43%) at 1.25 x | sign-off run of run 006; map from `scripts/current_density.py` |
| strap and via current density | 70% of the LEF limit | 26.6% (VDD Metal1 rail), 9.4% on TopMetal2 | `scripts/current_density.py` on run 006 |
| memory BIST on the final netlist | pass | pass (`+test=mbist` and the other 11 runs, synthesized and final netlists) | sign-off gatesim, run 006 |
| placed instances | about 31,000 (estimate) | 104,186 without filler cells | runs/006_first_route.rst |
| utilization and die area | 56%; die at most 6.0 mm2 | 59.3%, 5.66 mm2 (run 006); the 56% outline gives a 5.994 mm2 die | runs/006_first_route.rst, doc/plan.rst |

Bench figures come from `signoff run signoff/mitosis_evp.toml` on the RTL of commit 4d524d1.
Coverage over the 12 bench runs is 99.2% of lines and 98.5% of branches. In the same run the
routed layout has no DRC marker (the kit's main rules; the extra rules were left out, as a
release of this size does) and passes LVS, equivalence, the RTL comparison, crossings, routing
and antennas, and draws 112.7 mW on the peak workload. The design is not signed off: setup,
hold and the slew and load limits miss (runs/006_first_route.rst), as do mutants (25 of 30
against 26) and the 56% utilization (59.3%). Mutants stay at 25 of 30 on the present bench
(CI at commit 583ca06); why the five survivors are not caught is in signoff/pending.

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
                     # clock tree, global and detailed routing, final database, netlist,
                     # SDC and SPEF, GDS, and the hand-off views in build/mitosis_evp/views/
                     # with their read-back checks
    make signoff     # everything above from a clean checkout, the whole sign-off run on
                     # 8 cores and the project's own checks (about four hours)
    make views-bad   # the view read-back checks on broken copies, which must fail
    make eco         # a repair of the routed database on its own extraction (not in the
                     # sign-off chain, see runs/009_closure_trials.rst)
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
- The ECO stage is in the flow but not in the sign-off chain, since its only trial made the
  routed timing worse (runs/009_closure_trials.rst).
