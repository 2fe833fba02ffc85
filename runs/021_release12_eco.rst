Run 021: release 1.1 rebuilt, and the ERR_GAP ECO of release 1.2 on it
=======================================================================

Run 021 is one build folder, begun empty, that holds both layouts:

- Release 1.1: ``make signoff`` at commit 4afed07 (tag ``v1.1``; the flow files
  of 5b01ba4) in a fresh clone at 8 threads, 06:17 to 10:08, beside other runs.
  The release's stages and its sign-off did not change after that commit.
- Release 1.2, first attempt: ``make eco-signoff`` at commit aff5775 (the ECO
  script of run 022's trial 6) in a second clone of the project whose build/
  is the same folder, started when the release's own sign-off run began
  (09:29). Its first sign-off run was stopped on purpose, because
  runs/signoff.csv had no row of ``mitosis_evp_gap`` (the record check cannot
  compare), and ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` at commit
  64a0981 ran it again on the same layout.

So the ECO of this run started from a rebuild of release 1.1 made in this
session, not from a committed database, and ``make signoff`` (both layouts in
one command) was not run as one command from a clean checkout.

Release 1.1 rebuilt
-------------------

::

    SIGNOFF PASS mitosis_evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0

Its figures equal release 1.1's (setup +0.068 ns, hold +0.030 ns, 111.2 mW,
56.7%, 38 detailed-routing iterations in the routing session as in run 020).
``scripts/manifest.py compare`` against release 1.1's manifest
(runs/020_manifest.txt): 40 of 41 entries match. Only ``5_1_slow.odb``
differs, as between runs 019 and 020, while the route guide, every later
database, the netlists, GDS and SPEF (dates blanked) and every view match.
``make eco`` compared the start alone::

    match    final.odb
    match    final.gds  dates blanked
    start matches release 1.1 manifest: yes (2 of 2 entries match)

The ECO, first attempt
----------------------

The ECO session took 55 minutes (09:30 to 10:25), beside two other flows. It
mapped the added logic into 206 cells with 19 registers, added 3 tap buffers,
9 branch buffers, 9 repair buffers and 2 antenna diodes, and routed 227 new
nets and 441 release nets (82 whose pins changed, 359 with wires over a new
cell). The router ended with no marker on the ECO's nets, and 104,761 release
wires were taken back from the start database.

::

    SIGNOFF FAIL mitosis_evp_gap (not signed off): 26 passed; failed: gatesim, equiv, rtl, electrical;
    not applicable: rebuilt, levels, faults, record
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst eco_gap_clock_3/X 16 (at most 8),
      u_regs.read_addr[4]$_DFFE_PN0P_/Q 9 (at most 8)
    fail registers: 137 of 16683 registers' next states differ from the synthesised netlist:
      u_regs.axil_bresp[1], u_regs.axil_rdata[0], ...
    fail final/test=axil: ... LINE_COUNT after a refused write: read 12345678 from 0010, expected 00000000

Passed, among others: frozen (ports, pins, pin order, outline and placement
unchanged; 227 cells added, none removed, resized or moved, 641 nets
rerouted), the goals (cells_added at most 300, cells_moved 0, nets_rerouted at
most 700), routing (no marker), DRC with the kit's main rules, LVS, antennas,
slack at every corner in both modes, clocks, IR drop (5.71 mV at 111.4 mW) and
mutants. Timing is release 1.1's: the ECO's paths set no worst figure.

=================================== ================= =================
worst slack, both modes alike       release 1.1        ECO, first attempt
=================================== ================= =================
setup, slow / typical / fast         +0.068 / +1.523 /  +0.068 / +1.522 /
                                     +2.163 ns          +2.162 ns
hold, slow / typical / fast          +0.130 / +0.072 /  +0.130 / +0.072 /
                                     +0.030 ns          +0.030 ns
recovery, slow (func)                +3.006 ns          +3.003 ns
=================================== ================= =================

Two causes:

- **Fanout.** The script gave each register group one clock, reset and
  scan-enable branch, so the 16 counter bits hung on one buffer of each
  tree; and a tap buffer on ``u_regs.read_addr[4]``, which had 8 loads
  already, made 9. The script now takes at most 8 registers a branch, and a
  full tapped net hands its scan link to the tap buffer.
- **Function.** ``u_regs.engine[0]`` (the engine's idle state) resets to 1, so
  synthesis put it in a flop that resets to 0 and holds its inverse. The ECO
  tapped Q, so its added logic saw "idle" in every other state; equivalence
  found the next states of the read data, responses, command, request,
  counters and engine bits 4 and 5 differing, and the final netlist failed the
  axil and stream_errors runs. The tap is now Q_N.

Neither was seen before sign-off: the trials of run 022 judged routing and the
frozen figures, and the added logic was not simulated in the netlist before the
layout runs. The project's own checks on this layout all passed::

    eco-signoff: command 1, floorplan 0, scan_shift 0, four_state 0, current_density 0

(chains 2,082 to 2,100 flops, utilization 56.8%, the shift through all eight
chains of the ECO's netlist, the four-state run on the patched RTL, and current
density at most 32.0% of the LEF limit on a VSS Metal1 rail at 1.25 times,
as in release 1.1).
Its layout picture, with the ECO's cells in red, is runs/021_eco_route.png.

The second attempt is run 023 (the same release folder, copied, and the ECO at
commit b9f0841). It was still running when this record was written.
