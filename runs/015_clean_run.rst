Run 015: patches kept, capture registers kept, one clean run
============================================================

Run 013 left three faults of the routing-session ECO and one of the scan
stitch:

- ``extract_parasitics`` in the routing session took the router's patches off
  every wire, so the written database had 28,661 Min_Area markers and the
  kit's DRC 3 M2.b markers. The kit's extra rules on run 013's GDS (below)
  count the same loss as 86,081 M2.d, 12,170 M3.d and 4,365 M4.d markers
  (minimum area).
- Sizing for setup resized three SRAM capture registers, and legalization
  then put them 75 to 169 um from their DOUT pins.
- ``repair_design`` judges each net by the placement estimate, so nets that
  the extraction finds over their load or slew limit were left alone (2 slew
  and 15 load misses at sign-off).
- ``buffer_ports`` passes over outputs tied to a constant, so the scan_out
  ports had no port buffer of their own, and the stitch put ``scan_out[3]``
  and ``scan_out[4]`` on Q nets that also feed logic (traced on every
  database of run 013 from ``3_stitch.odb`` on).

Changes (commit 5010abd)
------------------------

- ``flow/extract.tcl``: the routing session writes a copy of its database,
  extracts it in a process of its own and reads the SPEF back for each
  corner. The session's own wires are never extracted. Nets that the repair
  makes or changes take the placement estimate instead of no wire.
- Capture registers and their DOUT nets are marked do-not-touch for load and
  setup repair. They are released for hold repair, which otherwise stops
  with ``RSZ-3009`` where it would buffer behind such a register (seen in a
  trial session on run 013's ``5_2_detailed.odb``).
- Drivers of the load and slew misses that the extraction shows get the next
  larger size of their cell, in up to three rounds with the SPEF read again
  between them.
- Setup repair by sizing and pin swaps (``-sequence sizeup,swap``) in three
  rounds, with the SPEF read again after each, since every touched net falls
  back to the estimate.
- ``flow/scan.tcl``: every scan port gets a ``sg13g2_buf_4`` of its own at
  the stitch, placed inside the core in front of its pin.

Trial on run 013's routed database
----------------------------------

The repair part of the new ECO was run in a session of its own on run 013's
``5_2_detailed.odb`` (no incremental route is possible there), as a check of
the script before the clean run:

================================  ==================  ===================
step                              setup WNS / TNS     hold WNS
================================  ==================  ===================
before (extraction)               -0.709 / -16.73     -0.271
one setup round, then hold        -0.287 / -2.64      +0.030
three setup rounds, then hold     -0.151 / -0.49      +0.030
================================  ==================  ===================

(Slow and fast corners in one session, the SPEF read again after the repair,
so changed nets carry their old extraction. These figures are no sign-off.)

The clean run
-------------

``make signoff`` in an empty build folder at commit 5010abd, 8 threads,
started at 01:10 and reaching the GDS at 04:12: synthesis to the tree in 23
minutes, global routing in 34, detailed routing with two antenna rounds in 77
(46,296 violations after the first pass, 0 at the end, 35 antenna nets then
1), the ECO in 42 and the final stage and GDS in 6.

The ECO, condensed from the flow's log (slow and fast corners, extracted apart)::

    ECO before            worst slack max -1.550   tns max -28.898   worst slack min -0.412
    ECO keeps 768 capture registers
    [INFO RSZ-0038] Inserted 2 buffers in 48 nets.
    ECO sized up 17 drivers of load and slew misses
    ECO sized up 1 drivers of load and slew misses
    ECO setup round 0: -0.470    round 1: -0.281    round 2: -0.334
    [INFO RSZ-0032] Inserted 84 hold buffers.
    ECO after             worst slack max -0.356   tns max -1.964   worst slack min -0.053

The worst path before the ECO was ``u_record_out.product[16]`` driving
355 fF with 2.24 ns of slew into ``rec_tdata[28]`` (-1.550 ns). The flow's figures after the ECO equal the
sign-off run's to the picosecond, so the extraction in its own process
matches the sign-off extraction.

Sign-off
--------

The sign-off run inside the first ``make signoff`` was ended by the kernel's
OOM killer (exit 137), because the kit's extra DRC rules ran beside it (see
below). ``make signoff`` was started again at the same commit: make found
every stage up to date by its input hashes and ran the views' read-back, the
sign-off run and the project's own checks. That run ended in
``SIGNOFF FAIL`` with 24 checks passed, and only because the pending rows of
routing and DRC had nothing left under them::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row mitosis_evp:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row mitosis_evp:drc: remove the row
    SIGNOFF FAIL mitosis_evp (not signed off): 24 passed; failed: routing, drc; open: mutants, slack, clocks, electrical

Commit 2d167a7 removes those rows and records run 015's slack
(``signoff run --only slack --record``). A third ``make signoff`` at that
commit repeats the sign-off run on the same layout, with the same figures::

    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN mitosis_evp (not signed off): 26 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

=============================  ===============================  ===============================
item                           run 013 (sign-off)               run 015 (sign-off)
=============================  ===============================  ===============================
setup, slow, func              -0.213 ns (2 endpoints, TNS      -0.356 ns (13 endpoints, TNS
                               -0.28)                           -1.96)
recovery, slow                 +2.001 ns                        +1.834 ns
hold, fast / typical           -0.125 / -0.014 ns               -0.053 ns (4 endpoints) / +0.056
clocks                         slew 211 ps (typical), core_clk  slew 213 ps (typical); port
                               port skew 0.508 ns               skew passes
slew / capacitance misses      2 / 15 pins (slow)               7 / 12 pins (slow)
scan port buffers              scan_out[3], [4] missing         pass
routing (router's checker)     28,661 Min_Area, 8 spacing       pass
DRC, main rules                3 M2.b                           pass
LVS, IR, antennas, gatesim     pass                             pass
IR drop at peak (VDD / VSS)    4.21 / 5.75 mV                   4.20 / 5.78 mV
power                          112.7 mW                         112.7 mW
floorplan check                fail (3 capture registers)       pass
mutants                        25 of 30                         25 of 30
=============================  ===============================  ===============================

The floorplan check, the scan shift through all eight chains of the final
netlist and the four-state run passed in every invocation. The
current-density check of the second invocation failed with "VDD.log does not
state the supply voltage of VDD exactly once", because the third invocation
had begun to empty the sign-off folder while the check read it. The third
invocation ran it again, and it passed at 33.1% of the limit at 1.25 times the
peak power (VSS Metal1 rail, 14.6% on TopMetal2). The worst paths are in
015_worst_paths.txt and the layout in 015_final_route.png.

Extra DRC rules
---------------

``signoff run signoff/mitosis_evp_drc_extra.toml --only drc`` splits the
kit's deck with its extra rules into parts. On run 013's GDS (6 cores,
01:19 to 04:45) every part that finished was clean except the minimum-area
rules of the lost patches (86,081 M2.d, 12,170 M3.d, 4,365 M4.d) and the
3 M2.b markers. Its ``extra0`` part took 9,880 s and found nothing. The
latch-up part (``extra4``, LU.c and LU.c1) had not finished after 3 h 17 min
and was stopped to free memory for run 015's sign-off run.

On run 015's GDS (4 cores, from 04:14) the parts ``extra1``, ``extra2``,
``extra3``, ``extra5`` (the minimum-area rules), ``front`` and ``wells``
finished with 0 markers, in 886 to 1,570 s each. The latch-up part was
stopped after 42 minutes, and the OOM killer ended the run itself at 05:15,
whose OOM score had been raised so that it would go first, so ``extra0``, the latch-up rules and
the ``back`` part have no result on run 015's layout. The latch-up rules
are checked on neither layout.


Next
----

- The size-up of drivers matched no pin whose name holds a bracket: the names
  were escaped twice for ``get_pins``, and the step skipped them silently. It
  reached only the 17 and 1 drivers without brackets, and bus bits such as the
  ``sg13g2_buf_2`` 395 um from slice-5 ``A_DIN[47]`` kept their size. The
  escaping is corrected after this run, and an unmatched name is now printed.
  In a trial session on run 015's ``5_2_detailed.odb`` (repair_design and the
  size-up only, no routing) the corrected step sized 21 and then 1 drivers and
  left 4 slew misses of 15. The 12 load misses stayed: they sit on
  ``u_flat_field.coef_q`` and ``u_smooth.delay_q``, which are the capture
  registers of the coefficient and pixel-delay macros, so the ECO keeps them
  out of sizing, although ``sg13g2_sdfrbp_2`` would allow 600 fF. Those
  registers need the larger size before routing, or sizing in place with a
  bounded legalization.
- ``A_DIN[11]`` of slice 5 is driven by a hold delay cell 226 um from the pin,
  which has one size only: such cells must sit at the macro pin.
- The clock slew miss at typical sits on the same slice-3 entry leaf as in
  run 013: its ``sg13g2_buf_16`` drives two pairs of entry registers 355 um
  apart, although leaf clusters are bounded at 100 um. That leaf must be
  split after the tree is built.
- Hold at ``u_record_out.beat`` from the entry registers of slices 1 and 6:
  the record-output branch is clocked late, and the ECO's hold repair judged
  the new buffers' nets with the placement estimate.
