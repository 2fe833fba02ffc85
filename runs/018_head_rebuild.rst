Run 018: run 016's flow with the ECO and tree fixes
===================================================

Run 016 stopped in its ECO (016_capture_placement.rst). Run 018 is ``make
signoff`` at commit c0a516d, which adds the two fixes made after it (nets into
capture registers kept out of ``repair_design``, the leaf and fanout split
repeated until no clock net has more than 8 loads), in an empty build folder
at 8 threads. It was stopped in its ECO, so it has no final layout and no
sign-off.

Flow
----

Synthesis, placement and the tree repeated run 016 exactly: global placement
-0.15 / -3.40 ns, tree repair -0.137 / -4.444 ns with hold +0.020 ns. The
global route's slow session ended at -1.286 / -43.34 ns with hold -0.076 ns
(run 016: -1.276 / -44.15 and -0.044), without overflow.

Detailed routing needed 33 iterations of its first pass, where run 017 needed
8. At the 10th iteration 218 markers were left, and 213 of them lay over
``u_pix_delay`` between x 2,200 and 2,400 um: 102 on Metal4, 52 on TopMetal1,
47 on Metal5 and 12 on Via4, with nets such as ``u_smooth.delay_q[31]`` and
``u_smooth.u_line_buf.bist_addr_q[1]`` in spacing and short markers against
the macro's own Metal4 supply pins and the VDD straps. The pass ended with no
marker, as did both antenna rounds (36 and 2 nets).

The routed layout before the ECO, against the flow's extraction::

    worst slack max -1.433   tns max -11.145   worst slack min -0.075   tns min -0.754
    max slew: 2 pins (u_flat_field.difference[11], 2.541 ns against 2.507)
    max fanout: 4 repair buffers at 9 and 10 loads, no clock net
    worst setup: u_feature_store.u_slice6.u_feat.u_mem/A_DIN[40]  -1.433

The tree fix holds: no clock net is over its fanout limit, where run 016 had
three. No SRAM input is over its slew or load limit. The worst setup path is
again slice-6 ``A_DIN[40]``, behind five hold delay cells.

The ECO ran its first pass without error, so the ``repair_design`` fix holds
as well. Its repair (2 drivers resized, 4 buffers in 5 nets, 54 cells sized
up and 13 pin swaps in the first setup round) reached +0.032 ns on its own
estimate and made 170 new cells. Routing them did not converge: 5 markers
were left after 64 iterations, and the antenna round's routing still had 9
to 10 at its 60th iteration.

Stopped
-------

The make process of run 018 was ended by mistake at 17:03, while its routing
session went on in the background. At 18:31 we ended that session as well, to
give the cores to run 019, which starts from the same global route with the
fixes below. Run 018 therefore has no ECO extraction, no GDS and no sign-off.
018_detailed_route.png shows its layout before the ECO.

What followed
-------------

- On run 016's routed database and extraction, every one of the 44 SRAM data
  inputs that missed setup kept 0.35 to 0.79 ns of hold at the fast corner
  (``A_DIN[40]``: -1.725 ns of setup, +0.786 ns of hold). Hold repair before
  routing works on estimates with margins, and at global routing the SRAM
  clock pins carry 0.3 ns more hold uncertainty. The ECO now removes a delay
  cell on a setup miss when the hold slack through it, less its fast-corner
  delay, stays above 0.1 ns (``trim_delay_cells`` in flow/detailed.tcl). On
  run 016's database that took 10 s, removed 58 delay cells and moved setup
  from -1.725 / -12.67 ns to -0.132 / -0.29 ns, with hold unchanged at
  -0.042 ns. Those figures read the changed nets on the old extraction, since
  the trial did not route.
- Metal4 is blocked over every macro (flow/route.tcl), because the SRAM LEF
  obstructs it only in part and the detailed router crowded the gaps over
  ``u_pix_delay``. The global router already counted Metal4 as blocked there,
  so its result does not change.
- A region adjustment on Metal5 over the macros was tried for the global
  route and taken out at once: it raised the router's Metal5 resources from
  1,672,282 to 19,701,850.
