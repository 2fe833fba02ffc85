Run 040: last ECO session with one router session per round
============================================================

``make signoff`` of main stopped in the last ECO session (stage ``5_7_last``)
on another machine with 5 nets without a wire and 7 router markers, and run
039's trial stopped the same way. We ran the last session of commit aae3a0f on
run 039's own fourth-pass database (``5_6_eco.odb``) outside the flow, and it
stopped as the report did::

    ECO last, round 0: 58 signal nets without a wire: _013852_ _014323_ ...
    ECO last, round 0: 6 router markers on the round's nets
    ECO last, round 1: 6 signal nets without a wire: _025991_ _026180_ net45625 {coef_rdata\[7\]} {u_feature_store.u_slice6.addend\[41\]} net59783
    ECO last, round 1: 6 router markers on the round's nets
    ECO last, round 2: 6 signal nets without a wire: (the same six)
    ECO last, round 2: 6 router markers on the round's nets
    Error: eco_last.tcl, 216 ECO last: 6 nets without a wire, 6 router markers and 0 antenna violations are left: ...

The six markers are three two-net Metal2 shorts, each reported twice, and each
round reported them with the same boxes::

    srcs: net:_026180_ net:coef_rdata\[7\]
    bbox = (533.1800, 1682.3750) - (533.3800, 1683.0950) on Layer Metal2
    srcs: net:_025991_ net:net45625
    bbox = (531.7400, 1694.1350) - (531.9400, 1694.4250) on Layer Metal2
    srcs: net:u_feature_store.u_slice6.addend\[41\] net:net59783
    bbox = (2477.6600, 542.0750) - (2477.8600, 542.3650) on Layer Metal2

Cause
-----

Both nets of every short lose their wires after a round and are routed again in
the next, yet the short came back at the same place. In round 0 the short
between ``addend[41]`` and ``net59783`` is plain: ``addend[41]`` kept a Metal2
wire from x 2477.66 to 2477.86 and y 538.34 to 545.68, over the input pin of
``hold57776``, which ``net59783`` had to reach, and round 0 could not move it.
From round 1 on both nets were the round's own.

Two scratch trials on the first pass's database (the input of run 039's
second trial) separated the causes:

* A variant that moved the cells under a marker that came back (here
  ``hold57776``, two rows up) left the short at the same box over filler
  cells, with no pin under it, and added three new shorts (five markers)
  around the moved cell. The cell's pin access was therefore not the cause, and the variant was
  dropped.
* The database written after round 0, with both nets left without a wire, was
  read in a new openroad session, and the same two nets were routed there::

      ECO last, round 0: 2 signal nets without a wire: {u_feature_store.u_slice6.addend\[41\]} net59783
      [INFO DRT-0199]   Number of violations = 1.
      [INFO DRT-0199]   Number of violations = 0.
      ECO last, round 0: 0 router markers on the round's nets

In the public OpenROAD source, ``TritonRoute::initDesign`` reads the database
only on the first ``detailed_route`` of a session and afterwards only updates
its own copy. We did not read what that update does with a wire taken off in
the database between two calls. What we saw is that a second route in the same
session kept each short and that a new session cleared it.

Fix
---

Commit 253b07a runs every round of the last session in an openroad session of
its own (flow/eco_last_round.tcl, up to five rounds), and so does the step that
takes the clock wires back from ``5_6_eco.odb`` and reports timing
(flow/eco_last_finish.tcl). flow/eco_last.tcl keeps the clock-driver move and
the carried marker nets, writes the database, runs the rounds and stops with
the same error as before if a round after the fifth leaves a net, a marker or
an antenna violation. Each round writes its figures to
``reports/route_last_roundN.txt`` and its router report to
``reports/route_last_drcN.rpt``.

The ECO passes (flow/eco.tcl) also route their own marker nets a second time
in the pass's session. That second route may keep its markers in the same way.
The next pass, in a new session, routes those nets again, and the passes of run
039 ended with no marker, so this was left as it is.

Run
---

Run 039's folder held every database up to ``5_6_eco.odb``, made at commits
4bccae1 (to the detailed route), f54bdd6 (first pass) and a4566bc (passes 1 to
3). ``make signoff SIGNOFF_FLAGS=--record`` at commit 253b07a in that folder,
at 8 threads on 7 pinned cores, compared the content of every stage's inputs,
found them unchanged up to ``5_6_eco.odb`` and began at ``5_7_last``
(22:51). This is not one uninterrupted run from an empty folder: the stages
before ``5_7_last`` come from run 039, whose inputs have the same content at
253b07a. Commit f51d2ce changes only a comment of flow/eco_last.tcl, so run 041
below ran ``5_7_last`` again.

::

    ECO last: clkbuf_3_1_0_u_feature_store.u_slice5.addend_clock placed at 2251680 540540
    ECO last, round 0: 58 signal nets without a wire: _013852_ _014323_ ...
    ECO last, round 0: 6 router markers on the round's nets
    ECO last, round 1: 6 signal nets without a wire: _025991_ _026180_ net45625 {coef_rdata\[7\]} {u_feature_store.u_slice6.addend\[41\]} net59783
    [INFO DRT-0199]   Number of violations = 14.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    ECO last, round 1: 0 router markers on the round's nets
    ECO last: 946 wires with a non-default rule taken back from the start database, 0 moved by the router
    worst slack max 0.049
    worst slack min 0.012
    ECO last: 0 clock pins over 0.2 ns behind 0 drivers:

The last session took 30 minutes: round 0 ended 17 minutes after the start
(the extraction before it and the clock-driver move included), round 1 took
10 minutes and the last step 3. The
final stage, GDS, views, the sign-off command and the project's own checks
followed::

    SIGNOFF PASS mitosis_evp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0

The lock check is not applicable in that folder, since the locked files are
compared only in the project's own checkout (``signoff lock`` passed there).

========================================= ===================== =====================
figure                                    run 039, 5_6 (a4566bc) run 040 (253b07a)
========================================= ===================== =====================
last session                              stopped, 6 nets open  0 open, 0 markers
setup, slow, sign-off (ns)                not reached           +0.049 (slice-1 accumulator)
hold, fast, sign-off (ns)                 not reached           +0.012 (slice-4 entry to record beat)
clock slew, typical (ps)                  not reached           138 (at most 150)
routing, DRC, LVS, antennas               not reached           0, 0, 0, 0
power on the stream, typical (mW)         not reached           129.7 (goal 135.7)
IR drop at 1.25 x (mV)                    not reached           VDD 6.26, VSS 7.94 (0.66%)
current density at 1.25 x                 not reached           42.6% of the LEF limit (VSS Metal1)
cells without filler, macros              not reached           114,871 (178 diodes), 13
utilization                               not reached           56.3%
mutants, all and control                  not reached           27 of 30, 20 of 20
gate-level runs (synthesized and final)   not reached           24 of 24
========================================= ===================== =====================

The clock tree's skew, the project's own target, is still missed: 1.144 ns
rising and 1.165 ns falling for ``core_clk`` at the slow corner on the final
layout (reports/final_clock_tree.txt), against 0.5 ns. signoff/pending keeps
that row with this figure.

The layout is runs/040_final_route.png (the moved clock driver in red), and
the IR and current-density maps are runs/040_ir_drop.png and
runs/040_current_density.png.

Run 041 at main's head
----------------------

``make signoff`` at commit 32d386f in the same folder (00:31 to 01:46, 8 threads
on 8 pinned cores) ran the last ECO stage again, since the comment changed the
content of its inputs. The stage repeated run 040's rounds (58 nets and 6
markers, then 6 nets and none) and wrote a database of the same content, so
make ran neither the final stage nor the GDS again. The sign-off run compared
every figure with run 040's record::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mitosis_evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0

``.ci/run`` in a fresh clone of commit f51d2ce with an empty HOME, at 7 pinned
cores, passed in about 22 minutes (``6 passed, 0 failed``).

Not run
-------

* ``make signoff`` from an empty build folder at 253b07a or at main's head
  (about 5 h 30 min here).
* The kit's extra DRC rules, as in the earlier runs of main.
* The session's error after a fifth round that leaves a net, a marker or an
  antenna violation was not reached in any run of commit 253b07a, so that path
  was not seen to fail here.
* The scratch trials' scripts are not in the project.
