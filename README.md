# Mitosis-EVP

Mitosis-EVP is the event processor of an imaging flow cytometer chip. It takes one
column of four 12-bit channels per cycle from the camera deserializer over AXI4-Stream,
corrects every pixel for flat field, smooths and thresholds one selected channel,
labels 8-connected objects run by run, folds each run into a feature entry, and sends
each finished object to the sort classifier as an eight-beat record. It is one flat
block on IHP SG13G2 at 136 MHz with 13 SRAM macros.

![routed layout, run 010](runs/010_final_route.png)

The block is **not signed off**. The last whole sign-off run is that of run 010, the first
routed layout on the 56% outline of the specification (56.3% utilization, 5.994 mm2 die):
`SIGNOFF FAIL`, with 25 checks passed, clocks failed, and slack, electrical, mutants and
record open (runs/010_release_run.rst). Run 010 was not one uninterrupted `make signoff`:
it was continued twice after fixes to the routing stage, and its detailed route ran by hand
past the overflow guard (one edge). Release 1.0 is not made. The misses stand in
[signoff/pending](signoff/pending), and the flow changes that answer them (clock gates at
their branches, reset trees of larger buffers, the scan_out port buffers and a refitted
clock wire estimate) were tried in runs 011 and 012 (runs/011_gates_resets.rst). Run 012
routed clean, and the final stage's own extraction reads setup -0.630 ns, recovery +1.959 ns
and hold -0.296 ns (SRAM data inputs); no sign-off run of it was made. The RTL is frozen at commit 4d524d1
(doc/plan.rst, RTL freeze).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| pixel stalls on the peak workload | 0 cycles | 0 | bench `+test=peak_workload` on RTL, sign-off run of run 010 |
| record interval while records wait | 8 cycles | 8 | bench `+test=peak_workload` on RTL, sign-off run of run 010 |
| record latency | 96 cycles | 50 | bench `+test=latency` on RTL, sign-off run of run 010 |
| setup, all clocks, slow corner with OCV | 0 ns | **-1.080 ns** (18 of 35,670 endpoints, TNS -6.24 ns); recovery **-1.670 ns** (49 endpoints) | sign-off run of run 010 |
| hold, both modes, slow, typical and fast corners | 0 ns | **-0.589 ns** slow, -0.359 ns typical (slice-3 entry words), **-0.236 ns** fast (345 endpoints, SRAM data inputs); the same in shift mode | sign-off run of run 010 |
| static IR drop at 1.25 x peak power | 2% (1.6% at peak) | VDD 4.22 mV (0.35%) at peak, 5.28 mV (0.44%) at 1.25 x; VSS 5.84 mV (0.49%), 7.30 mV (0.61%) | sign-off run of run 010 (113.5 mW) |
| strap and via current density | 70% of the LEF limit | 34.8% (VSS Metal1 rail), 14.7% on TopMetal2 | `scripts/current_density.py` on run 010's IR files |
| memory BIST on the final netlist | pass | pass (`+test=mbist` and the other 11 runs, synthesized and final netlists, 24 of 24) | sign-off gatesim, run 010 |
| placed instances | about 31,000 (estimate) | 104,749 without filler cells (13 macros and 104 antenna diodes included) | final DEF of run 010 |
| utilization and die area | 56%; die at most 6.0 mm2 | 56.3%, 5.994 mm2 | floorplan check and sign-off run of run 010 |

Bench figures come from `signoff run signoff/mitosis_evp.toml` on the RTL of commit 4d524d1.
In run 010's sign-off run the routed layout has no DRC marker (the kit's main rules; the extra
rules were left out, as the command does at this size) and passes LVS, equivalence, the RTL
comparison, crossings, routing, antennas, the grid and IR drop. The project's own checks passed on
run 010: the floorplan check on the final database, the scan shift through all eight chains
of its netlist, the four-state run and the current density. Mutants stay at 25 of 30 against
26; why the five survivors are not caught is in signoff/pending. IR and current-density maps
of run 010 are in runs/010_ir_drop.png and runs/010_current_density.png.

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
