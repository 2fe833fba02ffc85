# Mitosis-EVP

Mitosis-EVP is the event processor of an imaging flow cytometer chip. It takes one
column of four 12-bit channels per cycle from the camera deserializer over AXI4-Stream,
corrects every pixel for flat field, smooths and thresholds one selected channel,
labels 8-connected objects run by run, folds each run into a feature entry, and sends
each finished object to the sort classifier as an eight-beat record. It is one flat
block on IHP SG13G2 at 136 MHz with 13 SRAM macros.

![placed layout, run 003](runs/003_labeler_cut.png)

The block is **not signed off**. The RTL and its bench are complete and the design is
placed on its floorplan; clock tree, routing, GDS and the whole sign-off run are still
to come. Open items stand in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| pixel stalls on the peak workload | 0 cycles | 0 | bench `+test=peak_workload`, commit 94c96af (same on 17bd230) |
| record interval while records wait | 8 cycles | 8.000 | bench `+test=peak_workload`, commit 94c96af (same on 17bd230) |
| record latency | 96 cycles | 50 | bench `+test=latency`, commit 94c96af (same on 17bd230) |
| setup, all clocks, slow corner with OCV | 0 ns | -0.020 ns at placement, ideal clocks (TNS -0.035) | runs/003_labeler_cut.rst |
| hold, slow and fast corners | 0 ns | not measured (no clock tree yet) | |
| static IR drop at 1.25 x peak power | 2% (1.6% at peak) | not measured | |
| strap and via current density | 70% of the LEF limit | not measured | |
| memory BIST on the final netlist | pass | RTL only: pass | bench `+test=mbist` |
| placed instances | about 31,000 (estimate) | 88,805 | runs/003_labeler_cut.rst |

The figures name the run or commit that made them. Bench figures come from
`signoff run signoff/mitosis_evp.toml --only design,bench` on RTL.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mitosis_evp` is the top |
| tb/ | the self-checking top-level bench |
| model/ | the bit-exact reference model (Python) |
| tools/ | `gen_cases.py`, which writes every test input and expected output into tests/cases/ |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | the Tcl flow, one file a stage |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification (plan.rst), interface, design review |
| runs/ | run table and records |

## Building and testing

The tools that the project needs are on the machine: `signoff` (the machine's sign-off
command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow
scripts' platform files in `$FLOW_HOME`.

    make ci          # the test command: lock, design, bench and mutants, the flow through
                     # detailed placement, signoff --early and the floorplan check on it
                     # (about 18 minutes on 15 cores, run 003)
    make place       # synthesis to detailed placement, databases in build/mitosis_evp/
    make check-floorplan
    make early

The later stages (`make cts route views gds signoff`) are not written yet and stop with
"not yet".

## Deviations from the plan

- Three moment channels (`MOMENT_CHANNELS` = 3) and a one-line pixel delay macro
  (`u_pix_delay`) in place of the eighth feature macro, because the segmented line is one
  line behind the input (doc/design_review.rst, S1).
- The feature entry holds the last line modulo 256 (S4).
- The cell count is well above the plan's estimate of 31,000 instances. Most of it is flop
  storage that the specification sizes: the 16-run addend queue of the feature store, the
  128-entry merge table and the per-label state of the labeler. Runs 001 to 003 give the
  counts.
