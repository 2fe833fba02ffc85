Run 022: ECO trials of release 1.2 on release 1.1's layout
===========================================================

The ERR_GAP change (Mitosis-EVP specification, ECO of release 1.2) was first
tried with ``flow/eco_gap.tcl`` on run 020's own ``final.odb``, which is
release 1.1 (its GDS and database match runs/020_manifest.txt). Every trial ran
the whole script in one OpenROAD session at 8 threads, beside the rebuild of
run 021, and wrote nothing into run 020's folder. The first runs of the script
stopped on its own faults (a Tcl bracket, the parasitics state after the
netlist changed, repair trying to split a release net, VSS kept out of repair),
which were fixed before trials 3 to 6 below.

Routing in a session that did not route the design
--------------------------------------------------

Runs 009 and 013 found that the detailed router, in a new session, routes every
net afresh. Two probes on run 020's database showed why and what avoids it:

- With the incremental global route and no change, the router read 1,003,191
  route guides, the release's own, and assigned tracks to every net::

      [INFO DRT-0157] Number of guides:     1003191
      [INFO DRT-0184] Done with 322101 vertical wires in 8 frboxes and 492148 horizontal wires in 6 frboxes.

- With the guides of every net removed but one, whose wire was removed too,
  the router assigned tracks to that net alone (7 wires) and left the total
  wire length at 7,925,886 um against 7,925,890 um. It also reported about
  1,670 Metal1 and Metal2 spacing markers on release wires that no iteration
  changed (1,668 and 1,667 in the first two), while sign-off's router check
  of the same layout finds none.

The ECO therefore keeps route guides only on its own nets.

Trials
------

=====  ===========================================  =====================================
trial  change                                       result
=====  ===========================================  =====================================
3      guides kept on the 227 new nets and the 82   after 6 iterations 2,245 markers, 500
       release nets whose pins changed              of them on the ECO's nets (413 Metal2
                                                    shorts at the new cells' pins, against
                                                    release wires crossing them); stopped
                                                    in antenna repair (DPL-0036 on a
                                                    diode)
4      release nets with Metal1 or Metal2 wires     441 release nets routed again; after 8
       over a new cell routed again in their own    iterations 1,660 markers, none on the
       guides (359 nets)                            ECO's nets; 2 antenna nets, which two
                                                    rounds of jumpers left as they were;
                                                    stopped by hand
5      diodes for the antenna nets, with the        the repair found no site for either
       filler in windows only                       diode (DPL-0036); the routed database
                                                    before it (``eco_routed.odb``) went to
                                                    the frozen check: placement, ports,
                                                    pins, pin order and outline unchanged,
                                                    227 cells added, but 1,559 nets
                                                    rerouted
6      filler out before the diodes; release        killed by the kernel's OOM killer at
       wires taken back from the start database     12 GB during its last routing, with
       after routing                                run 021's sign-off and ECO beside it
=====  ===========================================  =====================================

Of trial 5's 1,559 rerouted nets, 941 were release clock nets that the
router had not routed: their DEF text differs only in the TAPER keyword, which
the session dropped from segments at their pins. A fresh session reads those
segments at the clock rule's width, which is where its 1,660 spacing markers
lie, and writes some of them back that way. A probe that took two such wires
back from a second copy of the start database (``dbWire append``) gave DEF text
equal to the start's, so the ECO now restores every release net that it did
not route again. The script of trial 6 is the one that run 021 ran
(runs/021_release12_eco.rst).

Logs of trials 3 to 6 are ``logs/eco_trial3.log`` to ``logs/eco_trial6.log`` in
the ECO's build folder of the project's main checkout; none are committed.
