Run 016: capture registers placed first, SRAM input drivers at their pins
=========================================================================

Run 015 left four classes open at sign-off (runs/015_clean_run.rst), and its
databases show a cause behind three of them:

- The flow moved the 768 SRAM capture registers to their DOUT pins after
  global placement, so the logic that they feed stayed where the placer had
  pulled it. On run 015's ``3_stitch.odb`` 81 capture registers had a load more
  than 600 um away, and slice-2 ``mem_data[55]`` fed its BIST compare 1.3 mm
  away: the worst setup path of run 015 (-0.356 ns). The coefficient and
  pixel-delay capture registers drove up to 353 fF against the 300 fF of
  sg13g2_sdfrbp_1, and the ECO keeps them out of sizing.
- Hold repair places delay cells near the driving register, and repair places
  buffers along the wire. On run 015's ``4_2_slow.odb`` 284 single-load buffers
  drove an SRAM input from more than 200 um away, and 101 delay cells from 40
  to 200 um. The SRAM inputs allow 0.595 ns of slew; slice-5 ``A_DIN[11]``
  read 0.864 ns at sign-off behind a delay cell 226 um away.
- The slice-3 entry leaf's sg13g2_buf_16 drove two register pairs 355 um apart
  (213 ps of clock slew at typical against 150 ps). 56 leaf nets of run 015's
  final database span more than 300 um.
- The ECO repaired hold with the placement estimate on its new nets, and its
  84 hold buffers left -0.053 ns at ``u_record_out.beat`` once routed.

Changes (commit 3c08010)
------------------------

- ``flow/place.tcl``: the capture registers are put in front of their pins
  before global placement and held there (FIRM) while it runs. Before the
  repair, a capture register with a load more than 150 um away is made
  sg13g2_sdfrbp_2 (600 fF allowed).
- ``flow/setup.tcl``, ``place_at_macro_inputs``: after each hold repair (tree
  sessions, global-route sessions and the ECO, where only its own new cells
  move), a buffer or delay cell that drives an SRAM input alone from more than
  40 um away is put in front of the pin, outside the halo.
- ``flow/cts.tcl``: a leaf whose registers span more than 300 um (width plus
  height) is split in two along its longer side, each buffer at the middle of
  its half, as the fanout split already did for more than eight loads.
- ``flow/detailed.tcl``: the ECO runs a second pass of repair, routing and
  extraction when the extraction after the first still shows a setup, hold,
  slew or load miss. Cells are locked for legalization only if neither their
  cell nor their place changed.

Trials on run 015's databases
-----------------------------

Each change was run first on the database of run 015 in front of its stage,
in a session of its own, without routing:

=========================================  ==================  ==================
figure                                     run 015             trial
=========================================  ==================  ==================
global placement, setup WNS / TNS          -0.74 / -8.03 ns    -0.15 / -3.40 ns
capture registers, a load beyond 600 um    81                  22
capture registers, a load beyond 300 um    409                 364
placement repair, setup WNS / TNS          -0.015 / -0.015 ns  -0.040 / -0.404 ns
tree step, clock nets split                2 (fanout)          40
core_clk skew after the tree, slow         0.675 ns            0.675 ns
SRAM input drivers beyond 200 um           284 buffers         0
SRAM input drivers 40 to 200 um            154 buffers,        159 buffers,
                                           101 delay cells     62 delay cells
repair after the tree, setup WNS / TNS     -0.404 / -1.191 ns  -0.461 / -0.469 ns
repair after the tree, hold WNS            +0.044 ns           -0.004 ns
=========================================  ==================  ==================

(Placement-estimate figures of the flow's own reports; the tree and repair
trials start from run 015's ``3_place.odb``, so they show the tree split and
the driver placement apart from the new global placement.)

The ECO was run on run 015's ``5_2_detailed.odb`` with the router's commands
replaced by stubs, which is the only way to run it outside the routing
session. Its first pass repeated run 015's repair (sizing 21 and then 1
drivers, setup rounds -0.470, -0.281 and -0.334 ns, 84 hold buffers). That
trial ran a version of ``place_at_macro_inputs`` that moved every far driver of
an SRAM input, 590 of them, while the committed ECO moves only the cells that
it made itself. The second pass ran to its extraction, which wrote two nets
without terminals, and reading that SPEF stopped the session (``STA-1670``).
One of the two nets fed ``A_BIST_MEN`` of a two-port macro through a moved,
unrouted buffer, so we take the cause to be the missing routing of the trial,
which the flow does not have. That is not shown until a routed second pass
has run.

The routed run
--------------

``make signoff`` at commit 3c08010 in an empty build folder, 8 threads, from
07:57, beside run 017. Up to global routing the run repeats the trials above
(the same 528, 122 and 135 drivers moved to SRAM pins, a second machine giving
the same figures as the first):

=========================================  ==================  ==================
figure                                     run 017             run 016
=========================================  ==================  ==================
global placement, setup WNS / TNS          -0.74 / -8.03 ns    -0.15 / -3.40 ns
placement repair, setup WNS / TNS          -0.015 / -0.015 ns  -0.040 / -0.404 ns
tree repair, setup WNS / TNS, hold         -0.404 / -1.191,    -0.137 / -4.444,
                                           +0.044 ns           +0.020 ns
global route, slow session, setup          -1.227 / -45.80 ns  -1.276 / -44.15 ns
global route, slow session, hold           -0.232 / -19.25 ns  -0.044 / -0.234 ns
detailed route, violations left            0                   2 (Metal5 shorts)
routed, before the ECO, setup              -0.920 / -28.25 ns  -1.725 / -12.67 ns
routed, before the ECO, hold               -0.231 / -15.94 ns  -0.042 / -0.227 ns
routed, before the ECO, slew / load pins   5 / 28              2 / 0
routed, before the ECO, fanout over 8      7 nets              8 nets, 3 of
                                                               them clock nets
=========================================  ==================  ==================

(Global-route figures are the slow-corner session's report after its repair,
on the global route's estimate. The figures before the ECO are the flow's
extraction in its own process.)

Hold before the ECO fell from -15.9 ns of TNS to -0.23, no SRAM input is over
its slew limit any more, and the 28 load misses are gone. Three faults showed,
and the last of them stopped the run:

- Detailed routing needed all 64 iterations of each of its three passes and
  left two shorts to the Metal5 straps over slice 6 (``VDD`` with
  ``u_slice6.addend[31]``, ``VSS`` with ``u_line_buf.bist_addr_q[4]``), where
  run 017 reached 0 within 21 iterations. Both lie over ``u_pix_delay``'s macro
  (x 1,932 to 2,717 um, y 602 to 721 um), where Metal5 carries the macro's
  straps and the signal wires that cross it. We did not look further into why
  the router could not clear them there.
- The worst path before the ECO, -1.725 ns into slice-6 ``A_DIN[40]``, carries
  five hold delay cells. The first of them drives 167 fF (1.42 ns), and the
  sg13g2_mux2_1 before the cell that was moved to the pin drives 158 fF
  (0.80 ns), so moving the last cell to the pin put the long wire on weak
  drivers.
- The ECO stopped in its first ``repair_design``: its load splitting wanted to
  buffer the scan enable of slice-6 capture registers, which the ECO keeps
  untouched::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_feature_store.u_slice6.mem_data\[3\]$_DFF_PN0_/SCE' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net46838
      Error: detailed.tcl, 208 RSZ-3006

  The routed database before the ECO was kept (016_detailed_route.png), but a
  new session cannot route it incrementally, so the stage has to run again
  from global routing.

Also, the leaf split added a load to the net above each split leaf and left
three branch buffers of slices 2 and 4 at 9 and 10 loads, against the fanout
limit of 8 on clock nets.

Fixes after the run
-------------------

- ``flow/detailed.tcl``: the nets into capture registers (1,271) stay out of
  ``repair_design`` as the registers do. On run 016's routed database, in a
  session without routing, the repair then ended with 4 fanout nets buffered
  and no error.
- ``flow/cts.tcl``: the fanout and leaf split repeats until no clock net has
  more than 8 loads. On run 016's placed database the tree step then left no
  clock net over 8 (3 before).

The routing stage was started again at commit cd5f2e7 with the ECO fix,
beside run 017's sign-off run and the extra DRC. At 11:18, in its first
detailed-routing pass, the kernel's OOM killer ended it, whose OOM score had
been raised so that it would go before the sign-off run. The extra DRC's
``extra0`` part and the DRC run itself were ended in the same minutes. Run
016 therefore has no layout after the ECO and no sign-off, and the tree fix
has not been part of a routed run. Its before-ECO figures do not show it
ahead of run 017 on setup, and its routing left shorts, so the release stays
with run 017.
