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

RUN023_SIGNOFF
