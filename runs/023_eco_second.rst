Run 023: second ECO of release 1.2, with run 021's two faults fixed
====================================================================

Run 023 is ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` at commit b9f0841 in a
fresh clone, whose build folder began as a copy of run 021's release 1.1 folder
(``cp -a``; release 1.1 is not rebuilt). Against run 021's ECO it changes two
things in ``flow/eco_gap.tcl``: at most 8 registers on each clock, reset and
scan-enable branch, with a full tapped net handing its scan link to the tap
buffer, and the engine's idle state tapped on Q_N of ``u_regs.engine[0]``.

The ECO
-------

The start matched release 1.1's manifest again (``final.odb`` and the
date-blanked GDS). The ECO session took 47 minutes (10:54 to 11:41), partly
beside run 021's sign-off run:

==================================== ================ ================
                                     run 021          run 023
==================================== ================ ================
mapped cells (registers)             206 (19)         206 (19)
tap, branch and repair buffers       3, 9, 9          3, 12, 5
antenna diodes                       2                5
new nets / release nets routed again 227 / 441        227 / 433
release nets under new cells         359              351
router markers on the ECO's nets     0                1 (below)
release wires taken back             104,761          104,769
==================================== ================ ================

After its eight iterations the router kept one Metal2 spacing marker between a
new net and a release net that it did not route (``eco_gap_net_192`` and
``_055321_`` at 993.06, 586.89 um), and the three iterations after the antenna
repair left it. Sign-off's router check judges whether it is real.

Equivalence, ahead of the sign-off run
--------------------------------------

While the views were written, ``signoff run ... --only equiv,routing`` ran on
the ECO's final database in a folder of its own::

    FAIL  equiv        5 of 6 items passed, 194 s
          fail registers: 132 of 16683 registers' next states differ from the synthesised netlist:
          u_regs.axil_rdata[0], u_regs.axil_rdata[10], ... and 127 more

The 132 are ``axil_rdata[15:0]``, ``axil_rresp[1]``, ``core_cmd[3]``,
``core_req``, engine bit 5 and the 112 counter bits. Run 021's
``axil_bresp[1]``, ``core_cmd[2:0]`` and engine bit 4 now match. The check
compares each register's next state over all values of the registers, and ABC
gives a counterexample for each of these. Our reading, not yet shown on a
counterexample: the ECO's terms are right only while the one-hot engine holds
exactly one state. Synthesis of the patched RTL ORs the terms of every set
state bit (the case statement becomes a parallel multiplexer, and the FSM's
next state a sum of transitions), while the ECO overrides the release's
next state as a whole, for example ``core_req`` as the release's next state
or the ERR_GAP write, and engine bit 5 as the release's and not that write. The
two differ only where several state bits are set, which the engine cannot
reach, but the check does not exclude those values, and the counter bits
follow from ``core_cmd[3]``.

A third attempt must give those registers exactly the patched synthesis's
function over every value of the engine's bits: each changed term added beside
the release's own terms of the same state bit, which needs the engine's other
transitions into WRITE_RESPONSE (from CORE_RELEASE and COEF_RELEASE) and the
other branches of the read data as taps, or a patch of the RTL that changes
no FSM transition (the ERR_GAP write answered like the release's counter
writes, through the same branch). Neither was tried in this session.

Routing, ahead of the sign-off run
----------------------------------

The same run's router check failed::

    FAIL  routing      4 of 8 items passed, 889 s
          fail rules/Metal_Spacing/Metal2: 3 ... _055321_ and eco_gap_net_192 at 993.138 586.972 um ...
          fail rules/Short/Metal2: 11 ... _054142_ and _054479_ at 1077.120 546.420 um ...
          fail rules/Short/Metal3: 7 ... _000711_ and u_pixel_in.state[1] at 633.817 625.380 um ...

Most markers lie between two release nets, one routed again and one that the
ECO left without a guide (``_054142_``, the engine's Q beside the new Q_N tap,
and ``_000711_`` beside the pixel input's state). The router had moved those
unguided nets while it cleared its markers, and the restore of every unguided
release wire from the start database put them back over the new routes. Run
021 had no such case and passed. The restore exists for the clock nets whose
TAPER segments the session drops, so it must take back only nets with a
non-default rule; that change was not made in this session.

In the full sign-off run of ``make eco-signoff``, the gate-level bench passed
on the synthesized patched RTL and on the ECO's final netlist, every run from
three random starts and from all ones, axil and stream_errors included
(``PASS  gatesim  24 of 24``), with electrical, slack, clocks, frozen and power
passing as well. The bench thus finds the ECO's function right on the states
that it reaches, which supports the reading of the equivalence failure above.
The run was still going (RTL comparison, routing, DRC, LVS, mutants) when
this record was written.

The session ended while the sign-off run was still going, so the RTL
comparison, routing, DRC, LVS and mutants of this layout have no result.
Run 025 later showed that the 112 counter bits differed by name and not as a
consequence of command bit 3, as read above: with seven counters in one array,
synthesis moves every release counter up by 16 bits (runs/025_eco_third.rst).
