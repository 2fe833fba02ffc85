Run 038: main from an empty build folder with the last ECO session
===================================================================

Run 038 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 291baba in a
fresh clone with an empty build folder, at 8 threads on 8 pinned cores,
started at 02:50. The machine of run 037 had stopped and its build folder was
lost, so the layout is built again from synthesis, with the ECO's last session
(``flow/eco_last.tcl``, stage ``5_7_last``) after the four passes
(runs/037_eco_kept_guides.rst, Fix). The RTL, the constraints and every stage
up to the detailed route are those of run 034.

Stages up to the detailed route
-------------------------------

Every figure that run 034's record gives up to the detailed route repeats, so
the build repeats at 8 threads on another machine:

============================== ========================== ==========================
stage                          run 038 (291baba)          run 034 (719cccd)
============================== ========================== ==========================
synthesis                      95,253 cells, 2.71 mm2     95,253 cells, 2.71 mm2
after the tree (slow)          -0.879 ns, skew 0.787 ns   -0.879 ns, skew 0.787 ns
global route, slow session     -0.342 ns after repair     -0.342 ns after repair
global route overflow          0                          0
detailed route                 no marker, 1 antenna round no marker, 1 antenna round
============================== ========================== ==========================

The detailed route needed 17 iterations to reach no marker, and its antenna
round found 40 nets, inserted 47 diodes and routed clean in 4 more::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 40 net violations.
    [INFO GRT-0015] Inserted 47 diodes.
    [INFO ANT-0002] Found 0 net violations.

The detailed route holds 8.41 m of wire, 2.13 m of it on Metal2 and 3.56 m on
Metal3. The layout after the detailed route, drawn by
``scripts/layout_image.py`` from its DEF, is runs/038_detailed_route.png.

Time
----

On this machine the stages took much longer than in earlier runs: synthesis
to the tree 43 minutes, the two global-route sessions 51 minutes, and the
detailed route 2 h 42 min (the first two iterations about 35 and 28 minutes
each), so the detailed-route database was written at 07:06, 4 h 16 min after
the start. The ECO's first pass started then and repeats run 037's first pass
so far (49 delay cells removed, 372 new cells, 372 new nets and 1,735 nets
routed again, 420 of them with a new guide). At this rate the whole ``make
signoff`` takes about 8 h 30 min.

Trial of the last session
-------------------------

The last session had not run to its end before. While the passes ran, it ran
once as a trial, outside the flow and on 7 other cores, on a copy of this
run's detailed-route database prepared so that each of its parts has work: the
10 clock buffers that leave clock pins over 0.2 ns at the slow corner (up to
0.408 ns at ``u_slice6.acc[32]``) were sized to sg13g2_buf_16 as the passes
size them, with their nets' wires taken off, and the wires of 21 other signal
nets were taken off, six of them nets that diodes join. The session found the
40 nets without a wire that this leaves::

    ECO last, round 0: 40 signal nets without a wire: _000719_ _006999_ ...

A first try of the trial extracted the database in its own preparing session
and wrote it from there. The last session's router then stopped on that copy
with DRT-1010 (non-orthogonal wire) on nets that nothing had touched, such as
``rec_tdata[54]``. Extraction changes the wires of the session that runs it,
which is why the flow extracts a copy in a process of its own (flow/setup.tcl,
Parasitics estimate), so the first try's copy is taken as damaged by it. The
second try prepared the copy without extraction and got past that point. Its
first two routing iterations read 4,435 and 4,086 markers over the whole die,
as the ECO's first pass did on the same layout (4,624 to 3,990 in its first
four iterations), most of them the clock-wire markers that a session which did
not route the design reports (README, Open items). The session judges only the
markers that name a net of its round, and the trial was still in its third
iteration when this record was written, so whether the round's nets route
clean, and the move of a clock buffer (which needs the passes' wires to find
a pin over 0.2 ns), are not yet seen.

The trial ran to its end in a second session on the same copy (cores 8 to
14, started at 09:45, database written at 12:13). Its first round routed all
40 nets with no marker on them; the antenna check then found one net, the
repair inserted 4 diodes and left 13 nets without a wire, which the second
round routed, again with no marker on them; the third round found no open
net::

    ECO last, round 0: 0 router markers on the round's nets
    [INFO GRT-0015] Inserted 4 diodes.
    ECO last, round 1: 13 signal nets without a wire: _019220_ ...
    ECO last, round 1: 0 router markers on the round's nets
    ECO last, round 2: 0 signal nets without a wire:
    ECO last: 946 wires with a non-default rule taken back from the start database, 0 moved by the router
    ECO last: 0 clock pins over 0.2 ns behind 0 drivers:

So the routing of open nets and the antenna rounds work as the stage intends.
The move of a clock driver was not exercised: after the trial's sizing no
clock pin was over 0.2 ns at the slow corner, so no driver moved. The trial's
timing (-2.029 ns setup, -0.161 ns hold) is that of the detailed route before
any ECO pass (-2.126 ns and -0.160 ns in pass 0's extraction) and says
nothing about the flow's result. No sign-off run read the trial's database.

ECO passes, second session
--------------------------

``make signoff`` was started again at 09:30 in the same folder, at commit
f9aff27, which differs from 291baba only in documents, so every stage up to
the detailed route was kept and the make began at the first ECO pass. The
passes gave, from the flow's own extraction after each pass (slow corner for
setup, fast for hold):

============== =========== ========== ============================ ===========
pass           setup (ns)  hold (ns)  new cells, nets routed       written
============== =========== ========== ============================ ===========
before pass 0  -2.126      -0.160
pass 0         -0.075      +0.021     372 new, 1,735 again         12:51
pass 1         +0.055      +0.026     30 new, 181 again            14:24
pass 2         running                9 new, 36 again
============== =========== ========== ============================ ===========

Pass 0 had 2 router markers on its own nets after its first route and an
antenna round of 5 nets (11 diodes); pass 1 none on its own nets and an
antenna round of 3 nets (8 diodes). A pass took 1 h 20 min to 1 h 35 min on
this machine, most of it in whole-die routing iterations of about 5 to 10
minutes each.

What was not run
----------------

At the time of this record (14:50) the third ECO pass was running. The fourth
pass, the last session on the flow's own database, the final database, GDS,
views, sign-off run and own checks of this layout have no result, and the
layout is not signed off. Stage databases up to the second pass are in the
build folder, so a later ``make signoff`` in it resumes at the third pass if
the folder survives.
