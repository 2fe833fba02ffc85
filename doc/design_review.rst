Design review
=============

The plan was reviewed twice before design work. Each finding below is a failing
case worked through the plan, with its severity, the fix that the
specification (Mitosis-EVP specification) now carries, and the bench run or
flow run that covers it. Bench runs are named by their plusargs, and figures
name the run that gave them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A run over columns 15-24 joins previous runs A (14-16) and B (20-25).
       B is absorbed at column 20, but columns 21-23 were already resolved to
       B by the look-ahead, so B is merged again and its entry added twice.
       The ``u_equiv_mem`` read of B can meet its write in one cycle.
     - serious
     - Every merge is forwarded into each look-ahead stage and the left
       neighbour loop. A colliding ``u_equiv_mem`` read is discarded and the
       held merge-table entry gives the root.
     - ``+test=shapes`` (Y-joins at several offsets); labeler assertion on
       colliding reads
   * - R2
     - Merge chains in one line: B absorbed into A, then A into C. A later run
       on B's other column resolves B to the dead A, so C's record is short and
       A can come out as a phantom record.
     - serious
     - Merge table in flops, flattened on every merge, with write-back of each
       absorbed label's final root before the table entry is dropped.
     - ``+test=shapes`` (two- and three-step chains, U inside U)
   * - R3
     - A line with about 54 merging runs leaves about 100 port cycles queued
       when a lone object closes, so its record leaves after 130-146 cycles.
     - serious
     - Legal stream stated per window (w + 48 port cycles), queue sized from
       it, absorbs folded into the survivor's run update, closing reads ahead
       of queued work.
     - ``+test=latency`` with a merge burst beside the closing object (50
       cycles against 96 in the sign-off run of run 013)
   * - R4
     - With a register on ``ctl_clk_en`` the block's ctl_clk rises one core
       cycle after the AXI4-Lite master's clock, leaving 0.5 ns of a 6.6 ns
       input, while the SDC times the in-phase case.
     - serious
     - The clock gate is enabled straight from ``ctl_clk_en``. The enable
       convention is stated in the specification.
     - bench clock generator with an edge-coincidence assertion; ``+test=axil``
   * - R5
     - With ``rec_tready`` low for about three lines the label pool runs out,
       a dropped run leaves no trace, and a later run of the same object
       starts a new object whose record is wrong without a flag.
     - serious
     - Lost marker in the ``u_label_mem`` word, lost flag carried into every
       object that touches it, ``ERR_LOST`` counter.
     - ``+test=pool_exhaustion``
   * - R6
     - A BIST start at column 100 corrupts the coefficient read, drops 156
       beats and overwrites about 200 live labels.
     - serious
     - BIST start only with the stream disabled and the pipeline idle
       (SLVERR otherwise), MEN and BIST_MEN low around BIST_EN changes, table
       initialization again after BIST.
     - ``+test=mbist`` (refused start mid-stream, then BIST, then a clean
       stream), also on the routed netlist (sign-off gate-level simulation,
       run 013)
   * - R7
     - Arms starting at lines 2^30-2 and 1 merge; a plain minimum keeps line 1
       and every converted y moment is wrong.
     - serious
     - First line merged by age against the current line. The line counter
       is writable over AXI4-Lite while the stream is disabled and the
       pipeline idle.
     - ``+test=wrap``
   * - R8
     - A core reset at beat 3 withdraws ``rec_tvalid``, and the classifier
       joins those beats to the next record.
     - minor
     - The open record is completed with all-ones filler beats and
       ``rec_tlast`` before the record stage is reset.
     - ``+test=reset_core`` in mid-record
   * - R9
     - Four facing pairs with every halo need about 1,570 um of core height;
       a lower outline over-fills the channels.
     - minor
     - Channel defined as 24 rows (90.72 um) between 20 um halos. The column
       turns R90 across the east half if the core is too low. On the fixed
       outline it stands upright (1,536.3 um tall in run 013, in a core of
       2,128.1 um).
     - floorplan check in CI, whose channel and halo rules passed on run
       013's final database, and the run 001 record
   * - R10
     - The plan left 1.4 ns after clock to DOUT; with the worst macro, OCV,
       uncertainty and setup about 1.2 ns is left.
     - minor
     - DOUT goes straight into a flop at the macro. The flow puts each
       capture register in front of its pin after global placement, and the
       floorplan check holds every DOUT load within 50 um of its pin. This
       was not kept in run 013. Its routing-session ECO resized three capture
       registers, legalization moved them 75 to 169 um from their pins, and
       the check failed on the final database. Run 013's flow did not keep
       capture registers out of the ECO.
     - placed timing at the slow corner, and the floorplan check (failed in
       run 013)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The mask of line y-1 is known only while line y arrives, but only the
       selected channel was kept for two lines. An object on lines 10 to 12
       would sum the intensities of lines 11 to 13.
     - serious
     - Three moment channels (the accepted lower figure). The freed 256x64
       macro becomes ``u_pix_delay``, a one-line delay of channels 0 to 2
       with two columns per word, and four bits a column go into
       ``u_line_buf``. The block keeps 13 macros.
     - every bench run compares intensity sums with the model
   * - S2
     - Forty nested arches: one run absorbs 39 labels and the common root is
       final only at the last merge. The write-backs of the final roots start
       at the line end, and the next line reads the outer labels before their
       write-back, getting a dead label.
     - serious
     - Merge-table entries stay in the look-up path until their own
       write-back has completed, also during the next line, and leave the
       table one by one. The table holds 128 entries, above the bound of the
       specification.
     - ``+test=shapes`` (40 nested arches); labeler assertion on table
       overflow
   * - S3
     - An asynchronous reset assertion changes the coefficient macro inputs
       inside their setup window while the stream reads them, and changes
       core flops next to a running ctl_clk edge.
     - serious
     - Both reset edges pass the two-flop synchronizer, so the internal reset
       asserts on a clock edge and is timed. Shadow registers in the core take
       the threshold and channel select only at line starts, and a control
       reset stops the stream at a line boundary.
     - ``+test=reset_core``, ``+test=reset_ctl``, ``+test=reset_both``;
       recovery and removal checks in the timing sign-off
   * - S4
     - The entry has no last line. An object that waits in the pool with the
       record link stalled would get the current line as its last line.
     - serious
     - ``last_line`` modulo 256 in the entry, written by every run and merged
       by age. The three-channel entry uses 442 of 448 bits.
     - ``+test=pool_exhaustion`` and ``+test=peak_workload`` compare height
       with the model

Review of the ERR_GAP change
----------------------------

Release 1.2 adds the ``ERR_GAP`` counter as an ECO on the routed layout of
release 1.1 (Mitosis-EVP specification, Registers and counters; ECO of release
1.2). The change was reviewed against the requirements, the interface and the
two RTL units it touches before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Counter 6 (``ERR_GAP`` at 0x002C) has the 3-bit command index 6,
       which is the ``LINE_COUNT`` load. A clear of ``ERR_GAP`` mid-stream
       would reload the line counter from the last written value, and a
       ``LINE_COUNT`` write would clear ``ERR_GAP``. Equivalence cannot see
       it, since the resynthesized RTL would carry the same fault.
     - serious
     - The core command gets a fourth bit, 1 only for the ``ERR_GAP`` clear
       (command 14), and every decode compares four bits. The ECO gates the
       release's decodes with that bit, and its cells count in the ECO's
       bounds.
     - ``+test=stream_errors`` (a clear mid-line with open objects, their
       records and ``LINE_COUNT`` compared; ``ERR_GAP`` read before and after
       a ``LINE_COUNT`` write), ``+test=axil``; ``make unit-regs`` (command
       of every clear, the ``LINE_COUNT`` load and the BIST start; fails on
       the 3-bit compare)
   * - E2
     - A line without ``pix_tlast`` on column 255 is discarded with
       ``pix_tready`` high, and its source's idle cycles fall before the
       line's ``pix_tlast``. A gap defined as "``pix_tvalid`` low before the
       last beat" counts that line, although nothing split it.
     - serious
     - The interval is the line state of ``evp_pixel_in``: from the first
       accepted beat to column 255 or an early ``pix_tlast``.
     - ``+test=stream_errors`` (short lines of 100 and 1 beats and a long
       line of 300 beats leave ``ERR_GAP`` at 0; a long line with gaps only
       in its discard is not counted)
   * - E3
     - The ECO starts from a rebuild of release 1.1, which is not committed.
       Runs 015 and 017 of one commit routed differently on two machines
       (an ECO start of -1.550 against -0.920 ns), so a frozen check against
       the rebuild can pass on a start that is not release 1.1.
     - serious
     - ``make eco`` compares the start database and the date-blanked GDS
       with release 1.1's manifest (runs/020_manifest.txt) and writes the
       result to the ECO's reports; the run record and the README say
       whether they matched.
     - runs/021_release12_eco.rst and runs/025_eco_third.rst (the starts of
       runs 021 and 025 matched the manifest)
   * - E4
     - Saturation needs 65,535 counted lines of at least 273 cycles each,
       far beyond the bench, which may not reach inside the block and
       already has its twelve runs.
     - serious
     - Saturation and the clear-and-count collision are checked by a unit
       bench of ``evp_regs`` in ``make ci``.
     - ``make unit-regs``; ``make unit-regs-bad`` fails on a counter that
       wraps and on one whose count wins over the clear

Found sound: a sign-off configuration of the ECO that includes the block's
locked limits passes ``signoff lock``; the read and SLVERR decodes extend to
0x002C without reaching ``BIST_CTRL``; the counters run on core_clk with the
control reset, so a core reset alone keeps ``ERR_GAP``; the scan hold of the
sign-off configuration covers new scan flops; the counter-to-read-data path is
timed from core_clk to ctl_clk.

Review of the power recovery
----------------------------

Release 1.3 recovers peak power on the same outline, pins, landings, macro
placement and grid, with release 1.2's function built from the RTL
(Mitosis-EVP specification, Power). The plan was reviewed against the
requirements, the specification, the RTL, the tree script, the sign-off
configuration and the run records of releases 1.1 and 1.2, with the buffer
figures recomputed from the Liberty. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The power figure averages the whole peak_workload run, and the stream
       only runs from 122,944 to 206,846 ns. About 59% of the window is
       reset, table initialization and coefficient writes, so a gate on a
       register loaded in 256 of 272 stream cycles looks ten times as
       useful as it is, and IR drop and current density are judged at 1.25
       times a figure below the true peak. Releases 1.1 and 1.2 carry the
       same window.
     - serious
     - The sign-off power window is the stream (``from_ns`` and ``to_ns``
       from the run's ``stream_start_ns`` and ``stream_end_ns`` figures).
       The baseline, the breakdown and the target are taken on it, and the
       README says that the figures of releases 1.0 to 1.2 average the
       whole run.
     - runs/028_baseline.rst (release 1.2's layout on the stream window:
       159.6 mW against 111.5 mW over the whole run; the baseline)
   * - P2
     - The levers were not weighed against a target. Combinational power is
       about 6 mW and the pixel input already zeroes invalid columns, so
       isolation in idle cycles saves almost nothing, and the flops' own
       clock energy is out of reach of the tree. The first bound of 85 mW
       had no derivation.
     - serious
     - The target is at most 85% of the baseline's streaming power. The
       breakdown of the baseline comes first, and the split of the saving
       between the tree, gating and isolation is derived from it in the
       specification before any change.
     - runs/028_breakdown.rst; the ``power_mw`` goal of the sign-off
       configuration
   * - P3
     - sg13g2_slgcp_1 reaches 150 ps at typical only up to about 35 fF, so a
       new gate either drives a buffer or is slow, and its branch lands
       about 0.2 ns (slow) after its ungated neighbours against +0.068 ns of
       setup and +0.030 ns of hold. A tree packed to the fanout limit leaves
       few nets for the gate moves.
     - serious
     - A new gate drives a buffer level, and its insertion, skew and hold
       effect is derived before layout. SRAM clocks never hang on a gated
       leaf.
     - no new gate so far: gating waits for a bench that can take its
       mutants (Mitosis-EVP specification, Power); the tree report and the
       clocks check of each decisive run cover the sized tree
   * - P4
     - Folding ERR_GAP into the RTL means a new synthesis, placement, tree
       and closure, and release 1.1 met timing only after its ECO. With the
       fold and the levers in one rebuild, a miss cannot be put down to
       either, and release 1.2's figure belongs to an ECO netlist that no
       build of the folded RTL gives.
     - serious
     - The folded RTL is rebuilt and signed off alone as the baseline, and
       the levers follow one decisive run at a time.
     - runs/028_baseline.rst
   * - P5
     - The plan quoted the buffer counts of run 006, and the scan chains are
       stitched again after every global placement, so they cannot be kept.
     - minor
     - Counts are taken again on the baseline. The chain targets are eight
       chains within 10% with no chain ending on a synchronizer's first
       stage.
     - floorplan check and scan shift of each run
   * - P6
     - The default mutant draw has one mutant of margin, a stuck gate enable
       changes only power, and the bench is locked.
     - minor
     - A power-only enable is replaced by the mutants check's own proof
       where it finishes. A survivor that needs a bench change is listed as
       pending with its case.
     - mutants check of each release run
   * - P7
     - The tree feeds each SRAM from the nearest ungated leaf, and gating the
       west pipeline removes the leaves near the coefficient macros and the
       line buffer.
     - minor
     - SRAM clock buffers are fed only from nets with no gate above them
       (``flow/cts.tcl``, macros on the register tree).
     - tree report

Found sound: the buffer figures against the Liberty (an sg13g2_buf_8 draws
about 0.08 pJ a cycle and an sg13g2_buf_4 half of it, with inputs of 8.57 and
3.70 fF); utilization moves by about 0.3 points for 2,000 smaller buffers;
IR drop and current density have room at 1.25 times a higher streaming power;
fanout 8 holds on clock nets; the test enable on ``scan_en`` in
``evp_clock_gate``.

Review of the closing order
---------------------------

A lone closing used to wait in the waiting state until every earlier batch had
been handed over, so behind 85 closings of one line it left after 177 cycles.
The first mend let every line's closings go ahead of all earlier ones. That
change was reviewed against the requirements, the specification and the RTL of
the labeler, feature store and record stage, with Verilator runs of the bench
and of streams built by the case generator. The rule of the table's fix is the
one in the RTL now.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - C1
     - Waiting closings starve while the link stays saturated. With 34
       closings a line (``peak_canvas(45)`` of the case generator) and one
       40-cycle stall of ``rec_tready``, each line end put 34 new closings
       ahead, and three records of line 10 left 9,322 cycles late, after the
       stream ended. The old rule gave at most 346 cycles.
     - serious
     - Only a lone closing goes ahead. The batch it interrupts is set aside
       and resumes right after it, ahead of the waiting closings, so a
       closing is overtaken by at most one lone closing per line.
     - record-age check of the bench on that stream
   * - C2
     - The order paragraph said that only a closing offered at the line end
       can leave before the new one. The close picker reads state a cycle
       old, so a label can also be offered in the cycle after the line end.
     - minor
     - The paragraph and the labeler's assertion allow a label taken after
       it was set aside.
     - labeler assertion in every bench run
   * - C3
     - The latency budget kept a 48-cycle wait at the feature port that a
       closing read never has, and no term for records already past the
       hand-over (42 cycles with no backlog, up to 62 behind one).
     - minor
     - Budget redrawn: three records ahead at 8 cycles, 2 cycles at the
       port, 70 in all.
     - latency run

Found sound: every transition of the label state, also when a label is taken
in the line-end cycle; a promotion next to a line end; the label pool, whose
held labels equal the link backlog under both rules; ``REC_COUNT``, which
counts a record whose beats were all loaded before the reset request and none
with a filler beat, and is sampled before the record stage is reset. Not
checked in the review: a backlog together with a feature-port burst at the
legal bound in the lone closing's own line, and the gate-level netlist.
