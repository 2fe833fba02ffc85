Run 025: third ECO of release 1.2, signed off
=============================================

Run 025 is ``make eco`` and then ``make eco-signoff ECO_SIGNOFF_FLAGS=--record``
at commit edb7540 in a fresh clone, whose build folder began with a copy of
run 023's release 1.1 folder (itself a copy of run 021's rebuild at commit
4afed07). The start matched release 1.1's manifest::

    match    final.odb
    match    final.gds  dates blanked
    start matches release 1.1 manifest: yes (2 of 2 entries match)

The sign-off run gave::

    SIGNOFF PASS mitosis_evp_gap: 30 passed; not applicable: rebuilt, levels, faults, record
    eco-signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0

Release 1.2's manifest, written from this folder by ``make manifest``, is
runs/025_manifest.txt.

Equivalence: two causes, both fixed
-----------------------------------

Run 023's equivalence check found 132 registers differing. Cone by cone, with
the registers of both netlists as free inputs, they come from two causes.

- **Counter names.** The 112 counter bits differed by name, not by function.
  Synthesis flattens ``count [COUNTERS]`` with counter 0 in the highest bits,
  so in release 1.1 ``count[0:15]`` holds ``REC_COUNT`` and ``count[80:95]``
  ``ERR_SHORT``. With seven counters every release counter moves up by 16 bits
  and ``ERR_GAP`` takes ``count[0:15]``, while the ECO had named its flops
  ``count[96:111]``. The patched RTL now keeps ``ERR_GAP`` in a register of its
  own, ``gap_count``, beside the array of six, so release registers keep their
  names. Run 023's record read these 112 as following from command bit 3,
  which was wrong.
- **Engine values that never occur.** The check compares next states over every
  value of the registers, including engine values with more than one state bit
  set. There synthesis does not simply OR the branches: for ``core_req``, an
  ERR_GAP write in IDLE gives 0 when CORE_WAIT is set as well and the request
  is acknowledged, and for the read data the COEF_WAIT branch decides when
  that bit is set. Each changed next state was compared against the
  synthesized patched RTL with a SAT miter on the two cones until it matched:

  ===================== ==================================================
  register              next state in the ECO (``wg``: ERR_GAP write in
                        IDLE, ``rg``: ERR_GAP read in IDLE)
  ===================== ==================================================
  engine bit 4          release's, or ``wg``
  engine bit 5          ``wg`` ? (CORE_RELEASE and not ``core_ack``, or
                        COEF_RELEASE and not ``coef_ack`` and
                        ``engine_write``) : release's
  ``core_req``          ``wg`` ? (not CORE_WAIT, or not ``core_ack`` and
                        ``core_req``) : release's
  ``core_cmd[2:0]``     ``wg`` ? 6 : release's
  ``axil_bresp[1]``     release's and not ``wg``
  ``axil_rdata[15:0]``  ``rg`` and not COEF_WAIT ? ``gap_count`` : release's
  ``axil_rresp[1]``     ``rg`` and not COEF_WAIT ? 0 : release's
  ===================== ==================================================

  Command bit 3 inside the engine's case statement would have needed the
  acceptance of ``LINE_COUNT`` and BIST writes, which depends on ``idle``, a
  signal of many units with no single register to tap. The patched RTL
  therefore loads bit 3 (``core_cmd_gap``) outside the engine on every write
  taken in IDLE, with 1 only for ERR_GAP. The core reads the command only while
  a request is open, so this changes no behaviour. The bench, unit test and
  mutants on the new patch:

  ::

      PASS  bench        16 of 16 items passed
      PASS  coverage     3 of 3 items passed
      PASS  mutants      2 of 2 items passed   (27 of 30, control logic 20 of 20)
      UNIT_TEST PASS evp_regs_tb  (486 checks; the four broken copies fail as expected)

``make eco`` now builds the changed netlist first and runs sign-off's
equivalence check on it alone (``-D stage=eco_netlist``). In this run it
passed in 45 s, about four minutes after the start, before any cell was
placed. On the first try it failed only on the pending row of run 021, which
was then removed.

Routing
-------

The restore now takes back only release nets with a non-default rule whose
path the router left unchanged, comparing the wires' points and vias without
their rule and taper codes. On run 023's routed database all 941 such nets
had an unchanged path and the 103,828 other unguided release nets were
identical to the start. In this run::

    ECO router markers: 0 on the ECO's nets, 3318 on release nets that it left alone
    ECO: 941 release wires with a non-default rule taken back from the start database
    ECO: 0 release nets moved by the router keep its wires

The router's own 3,318 markers all lie on release clock wires read without
TAPER. Sign-off's router check of the final database found none::

    PASS  routing      6 of 6 items passed (0 violations, 0 shorts, 0 of 105475 nets open)

The ECO
-------

``make eco`` took 66 minutes (12:52 to 13:57) at 8 threads, beside run 024's
release build: the netlist and its equivalence check to 12:54, the ECO session
to 13:47, then the final stage, GDS and views.

=================================== ================ ================
                                     run 023          run 025
=================================== ================ ================
mapped cells (registers)             206 (19)         228 (19)
tap, branch and repair buffers       3, 12, 5         3, 12, 5
antenna diodes                       5                4
new nets / release nets routed again 227 / 433        249 / 448
release nets under new cells         351              359
router markers on the ECO's nets     1                0
release wires taken back             104,769          941
=================================== ================ ================

The logic grew by 22 cells for the exact terms and the taps on engine bits 1,
2, 4 and 6, ``core_req``, ``engine_write`` and ``coef_ack``.

Sign-off figures
----------------

=================================== ================= =================
figure                              release 1.1        run 025
=================================== ================= =================
frozen: ports, pins, order, outline  -                  unchanged
cells added / removed / resized /    -                  248 / 0 / 0 / 0
moved (goals 300, -, -, 0)
nets rerouted (goal 700)             -                  669
setup, slow / typical / fast         +0.068 / +1.523 /  +0.068 / +1.523 /
                                     +2.163 ns          +2.163 ns
hold, slow / typical / fast          +0.130 / +0.072 /  +0.130 / +0.072 /
(both modes)                         +0.030 ns          +0.030 ns
recovery, slow (func)                +3.006 ns          +3.001 ns
clock slew, typical                  132 ps             132 ps
power at peak workload               111.2 mW           111.5 mW
IR drop at peak, VDD / VSS           4.60 / 5.69 mV     4.61 / 5.71 mV
current density at 1.25 x            32.0%              32.0% (VSS Metal1)
placed cells, utilization            105,102, 56.7%     105,354, 56.8%
=================================== ================= =================

The worst paths are release 1.1's, and no ECO cell is on a worst path. The
ECO's timing before it began, on the release's extraction, read setup
+0.068 ns and hold +0.030 ns, and the final stage's own report, with
``scan_en`` left free, reads +0.068 ns and +0.130 ns at the slow corner (run
021's showed the new counter flops' scan-enable pins at -0.006 ns there). Equivalence (6 of 6), the RTL comparison (6 of
6), the gate-level bench (24 of 24), LVS, DRC with the kit's main rules,
antennas, electrical (worst fanout 8 of 8), clocks and mutants all passed. The
new flops lengthen chain 1 to 2,100 and chain 2 to 2,083 flops, as in run 021,
and the scan shift passed through all eight chains.

The layout picture with the ECO's cells in red is runs/025_eco_route.png.

Not run here
------------

The release half was not rebuilt in this run: the build folder started from
run 021's rebuild, which matched the manifest. ``make signoff`` as one command
over both layouts from a clean checkout has not run. The kit's extra DRC
rules and density rules were not run on this GDS.
