Run 039: ECO routing with the clock rule off
============================================

A ``make signoff`` of commit 4bccae1 from a clean checkout stopped in the last
ECO session with routes left open::

    Error: eco_last.tcl, 180 ECO last: 5 nets without a wire, 7 router markers and 0 antenna violations are left: _017929_ _017930_ _017932_ net50612 _019644_
    make: *** [Makefile:152: build/mitosis_evp/5_7_last.odb] Error 1

That run's reports were not at hand here, so run 039 rebuilt the layout and
read the same nets in it. It is ``make build/mitosis_evp/5_2_detailed.odb`` at
commit 4bccae1 in a fresh clone with an empty build folder (started 14:40),
then ``make signoff`` at commit f54bdd6 in the same folder, which began at the
first ECO pass (17:56). Both ran at 8 threads on 8 pinned cores.

Stages up to the detailed route
-------------------------------

Every stage up to the detailed route repeats runs 034 and 038: 95,253 cells
and 2.71 mm2 after synthesis, -0.342 ns after the slow global-route session's
repair, no marker after the detailed route, and 40 antenna nets with 47
diodes. The detailed-route database was written at 16:47, 2 h 07 min after the
start (4 h 16 min in run 038 on another machine).

Cause
-----

We found two ways in which a marker stays on a net that an ECO session routes.

The tree builder gives 946 clock nets a non-default rule of double spacing at
the default width. A session that did not route the design reads their wires
without the TAPER segments at the pins, so its router held the double spacing
up to every clock pin. Run 038's passes and trial read about 4,000 markers over
the whole die that no iteration changed, and every iteration walked the whole
die. A scratch probe outside the project, on the flow scripts' own example
design for this kit, took the wires off every signal net of its routed
database and routed them again in a new session. Its router kept 21 markers in
six iterations with the rule in place (Metal1 spacing between the two ruled
clock nets and the buffers at their ends), and none after 4 iterations with the rule
taken off the two wired nets for the router's run.

The first ECO pass of run 039 showed the second way. Its antenna repair placed
four diodes on ``_017929_``, the first net of the reported stop, one of them
(``ANTENNA_159``) in the row below ``clkbuf_3_7__f_u_feature_store.u_slice6.addend_clock``.
The router then left a Metal2 short at that diode's pin against
``clknet_1_1_0_u_feature_store.u_slice6.addend_clock``, the buffer's input net,
which the pass did not route and so could not move::

    violation type: Short
        srcs: net:_017929_ net:clknet_1_1_0_u_feature_store.u_slice6.addend_clock
        bbox = (2476.7000, 539.6000) - (2476.9000, 539.8000) on Layer Metal2

The short stayed through the pass's second route of its own nets. The pass
hands both nets to the next pass, which routes them again. The fourth pass
handed its marker nets to no stage, and the last session took the wire off a
clock net on a marker only when the net had no rule, so a marker against a
ruled clock wire could not be cleared there.

Fix
---

* Commit f54bdd6: each ECO session gives every wired net with the clock rule
  to the router without it, which keeps the width and the kit's spacing, and
  sets the rule back after the router; the wires that the router left on their
  paths are still taken back from the start database with their RULE and TAPER
  codes. The last session takes the wires off the fourth pass's marker nets and
  routes them in its first round.
* Commit d796d1e: a marker on a net of a round of the last session takes the
  wire off every signal net on it, ruled clock nets included, for the next
  round.

First ECO pass
--------------

The pass repeats run 038's repair (49 delay cells removed, 372 new cells, 372
new nets and 1,735 nets routed again, 420 of them with a new guide). Its
router read no marker on any net that it left alone::

    ECO router: 939 wired nets routed around with the default rule
    [INFO DRT-0199]   Number of violations = 7235.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    ECO router markers: 1 on the pass's nets, 0 on nets that it left alone
    ECO pass 0: 939 wires with a non-default rule taken back from the start database, 0 moved by the router

================================ ==================== ====================
first ECO pass                   run 038 (4bccae1)    run 039 (f54bdd6)
================================ ==================== ====================
markers on nets left alone       about 4,000          0
markers on the pass's nets       2                    2 (the short above)
antenna round                    5 nets, 11 diodes    4 nets, 7 diodes
setup, slow (ns)                 -0.075               -0.074
hold, fast (ns)                  +0.021               +0.017
time of the pass                 1 h 20 to 1 h 35     42 min
================================ ==================== ====================

The layout after the pass, drawn by ``scripts/layout_image.py`` from its DEF,
is runs/039_eco_pass0.png.

Trials of the last session
--------------------------

Two trials ran ``flow/eco_last.tcl`` outside the flow on 7 other cores.

The first ran commit f54bdd6 on a copy of the detailed route prepared as in run
038: the 10 clock buffers that leave clock pins over 0.2 ns were sized to
sg13g2_buf_16 and legalized, and their nets and the 61 nets with Metal1 or
Metal2 wires over them lost their wires. The wires of 30 signal nets on cells
beside buffers of ruled clock nets were taken off too, and 64 more such nets
were listed as the fourth pass's marker nets. A first copy, sized without
legalization, left overlapping cells and was not used. The session routed all
174 open nets with no marker on them and the 14 that its antenna round left in
a second round, and ended with no open net, in 26 minutes with the copy's
preparation::

    ECO last, round 0: 174 signal nets without a wire: _002726_ ...
    ECO last, round 0: 0 router markers on the round's nets
    ECO last, round 1: 14 signal nets without a wire: net52831 ...
    ECO last, round 1: 0 router markers on the round's nets
    ECO last, round 2: 0 signal nets without a wire:
    ECO last: 946 wires with a non-default rule taken back from the start database, 0 moved by the router

Its first round's router went from 817 markers over the whole die to none in
seven iterations. No clock pin was over 0.2 ns after the sizing, so no driver
moved, and the trial's timing (-2.011 ns setup, -0.167 ns hold) is that of the
detailed route before any ECO pass.

The second trial ran commit d796d1e on the first pass's database, with that
pass's four marker nets listed as the fourth pass's, ``_017929_`` and the
clock net among them. It moved ``clkbuf_3_1_0_u_feature_store.u_slice5.addend_clock``
(a buf_16 with 6 clock pins over 0.2 ns) to the middle of its sinks, the first
time that this part of the session ran, and then routed 22 open nets, among
them ``_017928_`` to ``_017933_``, which the first pass's antenna round had
left without a wire. The short at ``_017929_``'s diode was gone, but a new one
stayed through all three rounds, and the session stopped as the reported run
did::

    ECO last, round 0: 22 signal nets without a wire: _006736_ _017928_ _017929_ _017930_ ...
    ECO last, round 0: 2 router markers on the round's nets
    ECO last, round 1: 2 signal nets without a wire: {u_feature_store.u_slice6.addend\[41\]} net59783
    ECO last, round 1: 2 router markers on the round's nets
    ECO last, round 2: 2 signal nets without a wire: {u_feature_store.u_slice6.addend\[41\]} net59783
    ECO last, round 2: 2 router markers on the round's nets
    Error: eco_last.tcl, 216 ECO last: 2 nets without a wire, 2 router markers and 0 antenna violations are left: {u_feature_store.u_slice6.addend\[41\]} net59783

The short lies on Metal2 at (2477.66, 542.08) to (2477.86, 542.37), on the
input pin of the delay cell ``hold57776`` (``net59783``), which sits beside
``clkbuf_3_7__f_u_feature_store.u_slice6.addend_clock`` and above
``hold59783`` and the diode ``ANTENNA_159``. The router ran
``u_feature_store.u_slice6.addend[41]`` north over that pin on Metal2 in every
round. Each round gives both nets the same global route, so a round repeats the
one before it. The reported stop named ``_017929_`` first, so it was likely of
this kind, a pin-access conflict in a cluster that the first pass's antenna
repair packed, which neither fix clears. Its markers were not read.

Second pass
-----------

The second pass (written at 19:17, 39 minutes) read +0.051 ns setup and
+0.026 ns hold on its own extraction, again with no marker on nets that it left
alone. Its antenna round placed 12 diodes on 5 nets, and 7 markers stayed on
its own nets, among them a Metal4 short of ``_025991_`` along 118 um of a
macro's routing blockage at x = 522.14 um. The third pass routes those nets
again.

A third trial, a scratch copy of the session on the same database, also took
the wires off every net with a pin on a cell within 5 um of a marker of a
round's nets (23 nets). Its second round routed 18 nets and kept the same short
at the same place, so rerouting the neighbours does not clear it either. That
copy is not part of the flow.

What is open
------------

The last session still stops on a short that its three rounds cannot clear
(second trial), so ``make signoff`` of main still stops at ``5_7_last``. A
fix has to give the router room at such a spot, for example by moving the
cells whose pins a marker touches apart before the next round, or by routing a
marker's nets with other global routes. Neither was written or tried, and
rerouting the neighbours (third trial) did not help.

The reported run's own layout and reports were not read. The third pass
(pass 2, 9 new cells, written at 19:37 after 20 minutes) read +0.049 ns setup
and +0.027 ns hold, with no marker on its own nets and no antenna violation. Pass 3, the last session on the
flow's own database, the final database, GDS, views, sign-off run and own
checks of run 039 had no result when this record was written (pass 3 was
running), and the layout is not signed off.
