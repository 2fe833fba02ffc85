Run 007: parasitic estimate against the extraction
==================================================

Run 006 read -0.013 ns of setup at the slow corner after global routing and
repair, and -2.532 ns in the sign-off run on the extracted layout. The flow
estimates parasitics with the platform's layer values (the ``setRC.tcl`` that
flow/setup.tcl sources), which were correlated on other designs, while sign-off
extracts with OpenRCX, the kit's rules and cut resistances of 20 ohm (Via1 to
Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2). This run compares the two net by
net on the layout of run 006 and fits layer values that reproduce the
extraction. No database was written and the flow was not rerun.

What was compared
-----------------

Both estimates were made in one OpenROAD session on ``5_1_grt.odb`` at the slow
corner: ``estimate_parasitics -placement`` and, after a fresh
``global_route`` with the flow's layer adjustments, ``estimate_parasitics
-global_routing``. The guides of run 006 could not be used, because the
estimate refuses them once they are read back from a file::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

scripts/rc_correlation.py reads the two estimate SPEFs, the sign-off SPEF of the
slow corner and the routed DEF. For every net it sums the ground and coupling
capacitance and the resistance, and for the nets in the tables also the
resistance from the driver to the farthest sink. From the DEF it takes the
routed length per layer and the via count per cut layer, and it fits by least
squares over all 104,308 routed nets the capacitance per um of each layer and
the resistance per um of each layer and per cut::

    python3 scripts/rc_correlation.py --def build/mitosis_evp/final.def \
      --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
      --signoff build/signoff/mitosis_evp/parasitics/slow_1p08V_125C.spef \
      --estimate place=placement.spef --estimate grt=grt.spef \
      --paths paths.rpt

The worst paths are the 50 worst setup paths of a report made with the
sign-off SPEF read onto ``5_1_grt.odb`` (it reads -2.532 ns, as in sign-off).
Capacitance is fitted at the nominal scale. The three sign-off SPEFs differ only
in their ``*C_UNIT``, which is 1.12 at the slow corner and 0.88 at the fast
corner, so the corner values below are the nominal ones times these factors.

Findings
--------

- Resistance. The extraction gives 0.44 ohm/um on Metal2 to Metal5 and
  0.010 ohm/um on TopMetal1, and the fit returns the cut resistances of the
  extraction (20.1 ohm on Via1 to Via4, 4.07 ohm on TopVia1). The platform file
  has 2.54, 1.54, 0.63 and 0.68 ohm/um on Metal2 to Metal5, and 2 ohm per via.
  With the fitted values the resistance of 80% of the nets is within 0.2% of
  the extraction.
- Capacitance. The fitted values are close to the platform's on Metal2 to
  Metal4, but Metal5 is 1.93e-4 pF/um against 0.86e-4, and the long nets of
  this floorplan run on Metal5 over the feature column. The flow applies no
  corner factor, so it loses the 12% of the slow corner on every net. A fit by
  layer alone leaves a spread of 0.78 to 1.28 (10th to 90th percentile of
  fit over extraction), because coupling depends on the neighbors.
- Length. The routed length of the longest nets is three to five times their
  Steiner length, because they run around the feature macros (``net48483`` is
  routed over 2,010 um, where the placement estimate sees about 410 um). No layer value fixes this in
  the placement estimate, whose capacitance stays at 0.31 of the extraction on
  the longest 100 nets with the new values.
- Hold repair. ``5_1_grt.odb`` reads -2.027 ns at the slow corner with the
  flow's own values, against -0.013 ns at the end of the slow-corner session
  (``5_1_slow.odb``). The worst estimated path (``u_slice6.s3_acc_valid`` to
  ``acc[62]``, -1.675 ns in sign-off) runs through ``hold52482`` to
  ``hold52485``, four ``sg13g2_dlygate4sd3_1`` cells that add 2.67 ns. They are not in ``5_1_slow.odb`` and are in ``5_1_grt.odb``, so they
  are the four hold buffers of the fast-corner session
  (``[INFO RSZ-0032] Inserted 4 hold buffers.``), which times no slow-corner
  setup. On this path the gap between global routing and sign-off comes from
  the repair and not from the parasitic estimate. The worst sign-off path
  (``coef_q[61]`` to ``u_ff_coef0.bist_fail``) has no hold buffer, and its gap
  is the estimate's (see the table of path nets below).

Results
-------

Ratios of estimate to extraction (slow corner), median with the 10th and 90th
percentile:

================================= ================== ================== ==================
nets                              placement, stock   global route,      global route,
                                  C                  stock C / R        new C / R
================================= ================== ================== ==================
all routed (104,308)              0.88 (0.67-1.24)   1.06 / 0.74        1.12 / 1.31
longest 100                       0.28 (0.19-0.41)   0.58 / 1.23        0.95 / 1.01
                                                     (0.49-0.87 /       (0.80-1.18 /
                                                     0.88-1.85)         0.84-1.18)
worst 50 paths (195 nets)         0.84 (0.67-1.16)   0.95 / 0.84        1.03 / 1.17
                                                     (0.73-1.47 /       (0.84-1.57 /
                                                     0.51-1.41)         0.95-1.54)
================================= ================== ================== ==================

The new values overestimate the resistance of short nets by about 30%. The
likely cause is that the estimate counts a via stack at every pin and layer
change of the coarse global route, and each cut now costs 20 ohm (not checked
net by net). These nets carry a few fF, so the delay error is small.

Longest nets (C in fF, R in ohm, slow corner):

=================================== ======= ========= ========= ======= ======= ========= ======= =======
net                                 routed  C         C place   C grt   C grt   R         R grt   R grt
                                    (um)    sign-off  stock     stock   new     sign-off  stock   new
=================================== ======= ========= ========= ======= ======= ========= ======= =======
net48483                            2,010   353.5     71.5      203.5   282.6   1,407     1,548   1,001
clknet_4_10_1_clk                   1,506   228.4     120.6     187.4   311.0   1,385     1,276   1,618
net48480                            1,437   261.0     75.9      207.2   289.5   1,054     1,560   1,153
net48525                            1,406   241.5     75.5      88.4    117.6   1,020     617     729
net48475                            1,394   356.3     69.8      247.0   274.7   1,136     2,013   1,118
clknet_8_92__leaf_clk_regs          1,391   293.2     56.7      210.9   288.3   1,053     1,734   1,169
net48387                            1,380   254.0     74.0      189.0   246.9   1,251     1,862   1,138
u_slice5.mem_data[33]               1,376   279.8     94.0      176.9   284.3   1,229     1,275   1,131
net49274                            1,368   284.3     73.2      133.1   261.0   923       1,031   1,130
net47603                            1,366   312.5     71.0      175.2   196.4   1,043     1,286   885
u_slice1.s3_close                   1,366   275.6     228.7     155.3   258.9   1,064     1,105   894
net45838                            1,361   275.4     232.2     165.3   276.8   1,562     1,277   1,325
=================================== ======= ========= ========= ======= ======= ========= ======= =======

Nets of the two worst paths (``coef_q[61]`` to ``u_ff_coef0.bist_fail``, then
``u_slice6.s3_acc_valid`` to ``acc[62]``):

=================================== ======= ========= ========= ======= ======= ========= ======= =======
net                                 routed  C         C place   C grt   C grt   R         R grt   R grt
                                    (um)    sign-off  stock     stock   new     sign-off  stock   new
=================================== ======= ========= ========= ======= ======= ========= ======= =======
u_flat_field.coef_q[61]             893     207.6     40.9      115.7   199.2   775       876     807
_025931_                            43      10.6      7.3       8.6     9.4     139       105     203
_026173_ (o21ai_1 output)           1,049   273.5     44.9      103.7   217.7   823       747     696
_026174_                            48      9.2       8.2       9.6     10.0    142       147     186
net33691                            1,170   256.4     55.1      158.4   235.1   796       1,197   747
net46753                            273     42.9      46.5      48.4    51.3    280       519     324
net46752                            387     54.9      66.1      66.5    73.0    289       430     331
u_slice6.s3_acc_valid               406     67.2      69.4      73.6    80.4    700       765     667
net42275                            347     67.9      59.2      67.1    73.0    575       740     732
net42274                            159     27.6      26.5      29.6    31.9    492       379     539
net42273                            163     32.3      27.7      30.3    32.4    554       399     620
=================================== ======= ========= ========= ======= ======= ========= ======= =======

Setup at the slow corner on ``5_1_grt.odb``:

=========================================== ============ ==================
estimate                                    worst (ns)   ``coef_q[61]`` path
=========================================== ============ ==================
placement, platform values                  -1.657       not run         
global route, platform values               -2.027       not run       
placement, new values                       -1.843       not run       
global route, new values                    -2.048       -1.989
sign-off SPEF on the same database          -2.532       -2.532
=========================================== ============ ==================

The session for the missing path figures was stopped after its global route
had run 24 minutes on a loaded machine (it took 1.5 minutes before). On that
path the new values bring the load of the ``o21ai_1`` at ``_089941_`` to
0.221 pF against 0.277 pF in the extraction, and the slack to -1.989 ns
against -2.532 ns.

Values
------

Nominal values from the fit, in the units of ``set_layer_rc`` (kohm/um and
pF/um). The capacitance is multiplied by 1.12 for the slow corner and by 0.88
for the fast corner, with ``-corner``:

=========== =============== ================ ===================== =====================
layer       resistance      capacitance      platform resistance   platform capacitance
=========== =============== ================ ===================== =====================
Metal2      4.37e-4         1.505e-4         2.535e-3              1.691e-4
Metal3      4.41e-4         1.802e-4         1.543e-3              1.828e-4
Metal4      4.36e-4         1.637e-4         6.314e-4              1.665e-4
Metal5      4.39e-4         1.931e-4         6.841e-4              0.857e-4
TopMetal1   9.98e-6         1.395e-4         (LEF)                 (LEF)
Via1-Via4   2.0e-2                           2.0e-3
TopVia1     4.0e-3                           4.0e-4
TopVia2     2.2e-3                           2.2e-4
=========== =============== ================ ===================== =====================

For ``set_wire_rc`` the layer values are averaged over the routed length of
run 006. Signal nets (7.19 m) give 1.717e-4 pF/um, and clock nets (0.76 m) give
1.684e-4 pF/um. The resistance includes the vias spread over the length
(2.52e-3 kohm/um for signal and 2.19e-3 for clock), because the placement
estimate has no vias, and without them it would be 4.4e-4. Metal1 carries no
routed wire in run 006 and the flow routes signals from Metal2, so its values
were not fitted. TopVia2 carries no signal via, so it takes the extraction's
cut value. With ``-corner`` set, a multi-corner ``estimate_parasitics
-spef_file F`` writes one file per corner (``F_slow.spef``, ``F_fast.spef``),
each with its own values.

Not checked
-----------

- The fit rests on one layout (run 006). TopMetal1 is fitted from 31 mm of
  wire only.
- The estimates come from a fresh global route of ``5_1_grt.odb``, not from the
  route that detailed routing followed. A net's estimate differs by a few
  percent between two such sessions.
- Lengths from the DEF omit wire extensions and patches, and a via array counts
  as one via.
- Hold, the fast corner and the shift mode were not compared. No stage of the
  flow was rerun with the new values, so their effect on repair is not known.
- ``scripts/rc_correlation.py`` is an analysis script, not a check. It stops on
  an unknown via, a SPEF without ``*C_UNIT`` or a path report without nets.
