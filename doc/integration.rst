Mitosis-EVP integration notes
=============================

Mitosis-EVP is the event processor of the imaging flow cytometer chip. It is one
flat hard block on IHP SG13G2 with 13 SRAM macros, clocked at 136 MHz. Pixels come
in on its west edge from the camera deserializer, object records leave on its east
edge towards the sort classifier, and control, clocks, resets and test pins sit on
its south edge. These notes give the chip team what it needs to place, feed, clock,
reset and test the block.

These notes describe release 1.1 and its views in build/mitosis_evp/views/. The
block is signed off. One ``make signoff`` at commit 5b01ba4 in an empty build
folder (run 020, runs/020_clean_signoff.rst) gave ``SIGNOFF PASS`` (30 checks
passed, the record check 20 of 20), and the project's four checks (floorplan,
scan shift, four-state and current density) passed. Run 020 repeated the layout
of run 019 (runs/019_delay_trim.rst) exactly. Their databases, netlist, SDC and
DEF are byte-equal, their GDS files differ only in date fields, and their
sign-off figures are equal. The figures below were read on run 019 and hold for
run 020 as well.

Release 1.2 adds the ``ERR_GAP`` register (0x002C, interface, Registers) as an
ECO on release 1.1's routed layout (run 025, runs/025_eco_third.rst). It keeps
the outline, every pin shape and its order, the landings and the placement of
every release 1.1 cell, so the chip's floorplan, supply feeds and pin
assignment need no change. What changes for the chip is in Release 1.2 below.
Release 1.2 passed its own sign-off in run 025 and is tagged ``v1.2``; the README
(Release 1.2) says what is still open.

Release 1.0 (run 017, tag ``v1.0``) has the same outline, pins and landings, so the
chip's floorplan and supply feeds need no change between the two. Their timing
views, port slacks and supply currents differ, and a figure holds only for the run
that it names.

Outline and orientation
-----------------------

The outline is a rectangle at 1.3:1 with the long side west to east, fixed since
RTL freeze. The core is surrounded by a margin of 21 sites (10.08 um) on the west
and east sides and three rows (11.34 um) on the north and south sides.

==================== ========================= ==============================
figure               fixed outline             run 019
==================== ========================= ==============================
die                  2,786.88 x 2,150.82 um    2,786.88 x 2,150.82 um
die area             5.994 mm2                 5.994 mm2
core                 2,766.72 x 2,128.14 um    2,766.72 x 2,128.14 um
core rows and sites  563 rows of 5,764 sites   563 rows of 5,764 sites
aspect (core)        1.300                     1.300
utilization          56% (target)              56.7% (routed)
==================== ========================= ==============================

The specification (Floorplan) derives the outline from the routed cell and macro
area of run 006 at 56% utilization, so every layout has this outline whatever its
own utilization turns out to be. The run 019 column is read from its final DEF and
abstract LEF, and its utilization is that of the floorplan check on the routed
database, which passed every rule. Release 1.0 (run 017) had the same outline at
56.9%.

====== ======================================= ====================================
edge   towards                                 carries
====== ======================================= ====================================
west   camera deserializer, adjacent           pixel stream (``pix_*``)
east   sort classifier, across the die         record stream (``rec_*``)
south  AXI4-Lite master, clock generator, test AXI4-Lite, ``core_clk``, ``ctl_clk_en``,
                                               resets, scan and test pins, two
                                               supply landings per rail
north  no signal neighbour                     three supply landings per rail
====== ======================================= ====================================

The chip routes no signal over the block. Metal1 to TopMetal1 carry the block's
own wiring and TopMetal2 its supply straps, which span the whole core.

Pins
----

Every signal pin sits on the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The 271 signal pins are placed by these rules:

* The pixel pins lie within the channel between the two flat-field macros at the
  north-west corner, because those macros reach the west edge and leave pins
  beside them no way in below Metal5.
* The record pins lie within 100 um of the core's mid-height on the east edge.
* ``core_clk``, ``ctl_clk_en`` and the two resets lie within 30 um of the middle of
  the south edge, the AXI4-Lite pins west of them and the test pins east of them.

``pix_tdata[63:48]`` and ``axil_wdata[31:30]`` are not read inside the block (the
pixel bus carries zero there and no register field reaches those bits).
``axil_bresp[0]`` and ``axil_rresp[0]`` are always 0, since the control port
answers only OKAY or SLVERR.

The table below is generated by ``scripts/pin_table.tcl`` from a routed database,
so it is replaced as a whole for each layout::

    INPUT=build/mitosis_evp/final.odb OUTPUT=pins.rst \
      openroad -no_init -no_splash -exit scripts/pin_table.tcl

Positions are pin centres in um from the south-west corner of the die, along the
edge (y on the west and east edges, x on the south edge). The script stops if a
pin touches no edge of the die. Supply pins are left out, since the landings have
their own table. The table below was generated from run 019's database and is
the same as that of release 1.0 (run 017).

.. Generated by scripts/pin_table.tcl (INPUT=build/mitosis_evp/final.odb, run 019).
.. Release 1.0 (run 017) gives the same table.

===== ================= === ==== ====== =========== ========= =======
edge  port              dir pins layer  pin (um)    from (um) to (um)
===== ================= === ==== ====== =========== ========= =======
west  pix_tdata[63:0]   in  64   Metal3 0.72 x 0.20 1910.58   1997.52
west  pix_tlast         in  1    Metal3 0.72 x 0.20 1969.80   1969.80
west  pix_tready        out 1    Metal3 0.72 x 0.20 1971.06   1971.06
west  pix_tvalid        in  1    Metal3 0.72 x 0.20 1972.32   1972.32
east  rec_tdata[63:0]   out 64   Metal3 0.72 x 0.20 1033.62   1116.78
east  rec_tvalid        out 1    Metal3 0.72 x 0.20 1034.88   1034.88
east  rec_tready        in  1    Metal3 0.72 x 0.20 1053.78   1053.78
east  rec_tlast         out 1    Metal3 0.72 x 0.20 1055.04   1055.04
south axil_rresp[1:0]   out 2    Metal2 0.20 x 0.72 60.96     1316.64
south axil_bresp[1:0]   out 2    Metal2 0.20 x 0.72 62.40     1266.24
south axil_wdata[31:0]  in  32   Metal2 0.20 x 0.72 63.84     1342.56
south axil_wvalid       in  1    Metal2 0.20 x 0.72 1187.04   1187.04
south axil_wstrb[3:0]   in  4    Metal2 0.20 x 0.72 1188.48   1192.80
south axil_wready       out 1    Metal2 0.20 x 0.72 1194.24   1194.24
south axil_araddr[15:0] in  16   Metal2 0.20 x 0.72 1212.96   1234.56
south axil_arready      out 1    Metal2 0.20 x 0.72 1236.00   1236.00
south axil_arvalid      in  1    Metal2 0.20 x 0.72 1237.44   1237.44
south axil_awaddr[15:0] in  16   Metal2 0.20 x 0.72 1238.88   1260.48
south axil_awready      out 1    Metal2 0.20 x 0.72 1261.92   1261.92
south axil_awvalid      in  1    Metal2 0.20 x 0.72 1263.36   1263.36
south axil_bready       in  1    Metal2 0.20 x 0.72 1264.80   1264.80
south axil_bvalid       out 1    Metal2 0.20 x 0.72 1267.68   1267.68
south axil_rdata[31:0]  out 32   Metal2 0.20 x 0.72 1269.12   1313.76
south axil_rready       in  1    Metal2 0.20 x 0.72 1315.20   1315.20
south axil_rvalid       out 1    Metal2 0.20 x 0.72 1318.08   1318.08
south ctl_clk_en        in  1    Metal2 0.20 x 0.72 1391.52   1391.52
south core_rst_n        in  1    Metal2 0.20 x 0.72 1392.96   1392.96
south ctl_rst_n         in  1    Metal2 0.20 x 0.72 1394.40   1394.40
south core_clk          in  1    Metal2 0.20 x 0.72 1395.84   1395.84
south scan_out[7:0]     out 8    Metal2 0.20 x 0.72 1444.80   1454.88
south test_mode         in  1    Metal2 0.20 x 0.72 1456.32   1456.32
south scan_en           in  1    Metal2 0.20 x 0.72 1457.76   1457.76
south scan_clk          in  1    Metal2 0.20 x 0.72 1459.20   1459.20
south scan_in[7:0]      in  8    Metal2 0.20 x 0.72 1460.64   1470.72
===== ================= === ==== ====== =========== ========= =======

Supply landings
---------------

The block has one supply, VDD at 1.2 V nominal, with VSS. Each rail enters at five
TopMetal2 landings, three on the north edge and two on the south edge. A landing
is a TopMetal2 stub, 20 um wide, that runs from its rail's outermost strap to the
die edge, and the block pin is that stub. The chip ring joins it at the die edge.
The north landings sit at a sixth, a half and five sixths of the core width from
its west edge, the south landings at a quarter and three quarters, and each VSS
landing is 25.2 um east of its VDD landing. These positions follow from the fixed
outline and are the power sources of the sign-off configuration. The landing list
(``reports/power_taps.txt``) and the abstract LEF of run 019 give the ten stubs
below, as those of release 1.0 did.

==== ===== =========================== ===================== ==================
rail side  stub centres, x (um)        stub, y (um)          centre y (um)
==== ===== =========================== ===================== ==================
VDD  north 471.29, 1,393.44, 2,315.59  2,107.94 to 2,150.82  2,129.38
VSS  north 496.49, 1,418.64, 2,340.79  2,133.14 to 2,150.82  2,141.98
VDD  south 701.76, 2,085.12            0 to 51.54            25.77
VSS  south 726.96, 2,110.32            0 to 26.34            13.17
==== ===== =========================== ===================== ==================

On the fixed outline the outermost TopMetal2 strap is VSS on both edges
(centred at y = 2,138.14 um on the north edge and 21.34 um on the south edge, 10 um
wide), with the outermost VDD strap 25.2 um inside it. The VDD stubs therefore
cross the line of the VSS strap. That strap is cut 10 um either side of each VDD
stub and has no TopVia2 cuts in the 40 um gap, and it stays joined to the grid
through its other cuts. Every landing can thus be reached on TopMetal2 from the
die edge without crossing the other rail. The chip's feed to a VDD landing must
keep its own spacing to the VSS strap ends beside it. The macros' supply pins
(VDD!, VDDARRAY! and VSS!) are joined to the same grid inside the block.

Landing currents
~~~~~~~~~~~~~~~~

The currents come from the sign-off IR run on the peak workload, fed at the centre
of each landing. The current through a landing is the sum of the currents in every
solver segment that leaves its window, which is TopMetal2 within the 20 um width
of the landing, from 25.2 um (half the strap pitch of one rail) inside its centre
out to the die edge. The window holds the stub and the part of the rail's
outermost strap under it, and no other source or load, so that sum is the
landing's current. The 1.25 x figures are the peak figures times 1.25, since the
grid is linear. The table is generated by ``scripts/landing_currents.py`` from the
landing list and the IR run's files::

    python3 scripts/landing_currents.py build/mitosis_evp/reports/power_taps.txt \
      build/signoff/mitosis_evp/ir > landings.rst

The script stops if a landing gets no solver segment, or if a rail's landings do
not add up, within 1%, to the IR run's power over the supply voltage (so no
current is lost in the sum).

The peak is the stream. Release 1.2's layout draws 159.6 mW at the typical
corner (1.2 V) on the stream window of the peak workload (run 028), so each rail
carries about 133 mA, 166 mA at 1.25 times. The IR files of that measurement are
not at hand, so the table below is an estimate: the stream current shared out at
the landing shares of run 019, whose IR run averaged the whole peak-workload run
(111.2 mW, 92.7 mA a rail, about 59% of it reset, table initialization and
coefficient writes) and fed a 20 x 20 um square at the centre of each landing.
The next sign-off run writes IR files of the stream window, from which the
script gives the measured table.

==== ===== ======== ======== ========= ================ =====
rail side  x (um)   y (um)   peak (mA) 1.25 x peak (mA) share
==== ===== ======== ======== ========= ================ =====
VDD  north 471.290  2129.380 25.0      31.3             18.8%
VDD  north 1393.440 2129.380 22.2      27.8             16.7%
VDD  north 2315.590 2129.380 24.6      30.8             18.5%
VDD  south 701.760  25.770   31.0      38.7             23.3%
VDD  south 2085.120 25.770   30.2      37.7             22.7%
VSS  north 496.490  2141.980 24.7      30.9             18.6%
VSS  north 1418.640 2141.980 22.9      28.6             17.2%
VSS  north 2340.790 2141.980 25.9      32.4             19.5%
VSS  south 726.960  13.170   33.1      41.4             24.9%
VSS  south 2110.320 13.170   26.3      32.9             19.8%
VDD  all                     133.0     166.3            100%
VSS  all                     133.0     166.3            100%
==== ===== ======== ======== ========= ================ =====

The chip's feed to each landing must carry the 1.25 x figure within its own
current-density limit. At 70% of the technology LEF's DC limit for TopMetal2
(16 mA/um), the largest landing current at 1.25 x (about 41 mA, the western VSS
landing on the south edge) needs 3.7 um of TopMetal2, against the 20 um of a
stub.

IR-drop budget
--------------

The specification limits the static drop to 1.6% per rail at the peak-workload
power, which is 2% (24 mV) at 1.25 times that power. The drops of the chip's grid
and of the block's grid add, so that limit has to be shared between the two levels.
The block is signed off against the whole of it, and the chip's share is what the
block leaves unused.

The sign-off IR run solves the block's grid with ideal supplies at its five
landings per rail, so its figure is the block's own drop from the landings to the
cells. The drop is linear in the load currents, so the 1.25 x figures are the
peak figures times 1.25. The figures below are release 1.2's layout on the
stream window at 159.6 mW (run 028, the worst-case drop of the ``ir`` check):

==== ======================== ============================ ====================
rail drop at peak power       drop at 1.25 x peak          left to the chip
==== ======================== ============================ ====================
VDD  5.69 mV (0.47%)          7.11 mV (0.59%)              16.9 mV (1.41%)
VSS  7.83 mV (0.65%)          9.79 mV (0.82%)              14.2 mV (1.18%)
==== ======================== ============================ ====================

The block uses 41% of the budget at 1.25 x on VSS and 30% on VDD. The chip's ring,
its grid down to the landings and everything outside therefore have 14.2 mV left
at that power on VSS. The figure is static only, with activity from a simulation
without cell delays (glitch power is left out). The strap and via current density
of the same measurement is at most 46.8% of the LEF limit at 1.25 x, on a VSS
Metal1 rail. The maps handed off, ``ir_drop.png`` and ``current_density.png`` in
build/mitosis_evp/views/, are drawn from the sign-off IR run of the build, which
holds the stream window from release 1.3 on. The maps kept in the repository
(runs/019_ir_drop.png and runs/019_current_density.png) are run 019's and average
the whole run.

Clocks
------

================ ========== ========= ============================================
clock            frequency  period    source and reach
================ ========== ========= ============================================
``core_clk``     136 MHz    7.353 ns  port ``core_clk``, through the scan clock mux,
                                      to every register, clock gate and SRAM
``ctl_clk``      68 MHz     14.706 ns ``core_clk`` through the clock gate
                                      ``u_ctl_gate``, enabled by ``ctl_clk_en``,
                                      to the control registers
``scan_clk``     25 MHz     40 ns     port ``scan_clk``, selected by ``test_mode``,
                                      to every register and SRAM in shift
================ ========== ========= ============================================

The sign-off uses 220 ps of setup and 50 ps of hold uncertainty on every clock and
5% on-chip variation on cells and nets.

``ctl_clk`` is not a port. The chip's clock generator drives ``ctl_clk_en`` high in
the ``core_clk`` cycle before each ``ctl_clk`` rising edge, in the same way as the
enable of its own gate for the AXI4-Lite master. The enable goes straight to the
gate without a register, so the block's ``ctl_clk`` rises on the same ``core_clk``
edge as the master's clock. ``ctl_clk_en`` must arrive within 2.941 ns (40% of the
core period) after the ``core_clk`` edge, counted like the port budgets below,
with a hold budget of 0. The AXI4-Lite ports are timed against ``ctl_clk``, and
paths between the two clocks are synchronous and timed in full. If ``ctl_clk_en``
stops, the control domain and the AXI4-Lite port stop with it. In shift mode
``scan_en`` holds the gate open.

Clock tree
~~~~~~~~~~

One tree carries ``core_clk`` to every register, clock gate and SRAM, and each
SRAM clock pin has a buffer of its own on the net of the nearest ungated leaf
buffer. After the tree is built, the flow moves each clock gate whose registers
arrive more than 0.1 ns from the mean to another net of the ungated tree, and gives
a root buffer with more than 8 loads a copy on the same input. The specification
(Clock tree) sets the targets at the slow corner: skew at most 0.5 ns over every
register clock pin and insertion at most 4.0 ns. The port budgets count from the
mean arrival, so the insertion delay costs the chip no budget.

The tree below is that of run 019 with extracted parasitics at the slow corner
(``build/mitosis_evp/reports/final_clock_tree.txt``), counted from the
``core_clk`` port. Its figures are OpenSTA's early and late latencies with the 5%
derates, so the spread is wider than that of the arrivals alone. The ``ctl_clk``
row gives the network latency from the gate output, and its skew also holds the
spread of the source latency through the gate.

=================================== ================= ========
sinks                               latency (ns)      skew (ns)
=================================== ================= ========
``core_clk``, 16,680 pins, rise     2.641 to 3.434    0.793
``core_clk``, 16,680 pins, fall     2.686 to 3.525    0.839
SRAM clock pins (16)                2.677 to 3.420
``ctl_clk`` registers (221), rise   2.650 to 3.114    0.697
=================================== ================= ========

The targets are judged after the tree with the placement estimate. The tree
report of run 020, which built its own tree and matches run 019's
(``build/mitosis_evp/reports/cts_clock_tree.txt``), gives 2.661 to 3.486 ns there
(skew 0.726 ns rising and 0.792 ns falling), so the skew target is missed and the
insertion target met. On the extracted layout of run 019 the latest falling pins
(3.525 ns, on ``u_record_out.beat[312]``) are within the 4.0 ns of the insertion
target, where those of release 1.0 were 0.065 ns over it.

The sign-off run gives the mean clock arrival at the registers, from which the
port budgets below count. These are the figures of run 019
(``clock_arrival_*`` in ``build/signoff/mitosis_evp/report.json``):

============ ======== ========= ======== ========
clock        mode     slow (ns) typ (ns) fast (ns)
============ ======== ========= ======== ========
``core_clk`` func     2.953     1.876    1.273
``ctl_clk``  func     2.928     1.854    1.253
``scan_clk`` shift    3.230     2.046    1.387
============ ======== ========= ======== ========

In the same run the port registers of ``core_clk`` spread 0.283 ns at the slow
corner, against 0.5 ns allowed (``u_record_out.tail[13]``, 3.236 ns against the
mean of 2.953 ns), and 0.206 and 0.164 ns at the typical and fast corners. Those of
``ctl_clk`` spread 0.038 ns, and those of ``scan_clk`` 0.318 ns in shift mode
(1.2 ns allowed). The worst clock-pin slew was 132.4 ps at the typical corner,
against 150 ps allowed, at ``u_feature_store.u_slice5.addend[17]``, and no clock
pin was over. The sign-off's clock skew figure was 0.490 ns.

With both corners loaded in one OpenSTA session, the generated ``ctl_clk`` takes
the earliest and the latest of the corners' source latencies at every corner
(run 008), which shows as false hold misses on paths into and out of the control
registers. The chip should time the block one corner a session, as its Liberty
views are written.

Resets
------

Both resets are active low and asynchronous at the pins. Each is asserted and
released through a two-flop synchronizer in its own clock, so the internal reset
changes only on a clock edge. ``core_clk`` must therefore run while a reset is
held. ``ctl_clk_en`` must keep pulsing while either reset is held: the control
reset reaches its logic only on ``ctl_clk`` edges, and a coefficient read that
waits through a core reset inside a pause of ``ctl_clk_en`` ends OKAY with 0 in
place of SLVERR. ``test_mode`` bypasses the synchronizers.

============ ====================================== ========================================
reset        minimum length                         effect
============ ====================================== ========================================
core_rst_n   4 ``core_clk`` cycles, 8 at power-up   Clears the core pipeline, labeler, label
                                                    pool and feature queue, then starts the
                                                    256-cycle table initialization. Keeps the
                                                    coefficient and feature memories.
ctl_rst_n    4 ``ctl_clk`` cycles (8 ``core_clk``)  Clears the control registers and
                                                    counters, so ``CTRL.STREAM_EN`` is 0.
============ ====================================== ========================================

At power-up both resets are asserted together, as the classifier's is. The
record stage is then reset at once, and ``rec_tvalid`` and ``rec_tlast`` are known
and low from the seventh ``core_clk`` edge, which is why ``core_rst_n`` must last
8 cycles then, as long as the shortest ``ctl_rst_n``. The specification asks for
no order between the two releases.

A reset of one domain alone does the following:

* A core reset alone drops ``pix_tready`` until the table initialization has
  ended, ends every coefficient access with SLVERR, and discards every open
  object, so objects open at the reset are never reported. A record that is
  leaving is completed first with filler beats (all ones), ``rec_tlast`` on the
  eighth beat, and the record stage is reset after that. The classifier must drop
  a record that holds a filler beat. ``REC_COUNT`` counts a record that left
  whole during the reset and none that holds a filler beat. The control registers keep their values, so
  ``pix_tready`` rises again after initialization if ``CTRL.STREAM_EN`` is still 1.
* A control reset alone holds every AXI4-Lite ready and valid output low while it
  lasts and returns every register to 0 apart from ``ID``, ``LINE_COUNT`` and the
  status registers. The core finishes the line in progress and stops at the next
  line boundary, where it samples the cleared ``STREAM_EN``. Software then sets the threshold, channel
  select and enable again.

After a reset ends, the first transfer is accepted in the first cycle in which
the ready is high. With ``ctl_rst_n`` first high at ``ctl_clk`` edge R+1, the
AXI4-Lite readies are high from edge R+3, and a request that waited through the
reset is taken at edge R+4.

Port budgets
------------

The sign-off runs use these budgets, which are the specification's limits.
Delays count from the block's mean clock arrival at its registers (previous
section), not from the clock pin, so the chip's neighbours must be clocked to that
arrival or the boundary timed from the Liberty views, which carry the real clock
arrival. Every input is modelled as driven by ``sg13g2_buf_4``.

================ ======== ============================= ========== ============ ============ ========
mode             edge     ports                         clock      input (ns)   output (ns)  load
================ ======== ============================= ========== ============ ============ ========
func             west     ``pix_*``                     core_clk   0 to 2.9     0 to 2.9     10 fF
func             east     ``rec_*``                     core_clk   0 to 3.7     0 to 3.7     20 fF
func             south    ``axil_*``                    ctl_clk    0 to 6.6     0 to 6.6     10 fF
func             south    ``ctl_clk_en``                core_clk   0 to 2.941
func             south    ``test_mode``, ``scan_en``,   core_clk   0 to 2.941   0 to 2.941   10 fF
                          ``scan_in``, ``scan_out``
shift            all      every port but the clocks     scan_clk   0 to 6.6     0 to 6.6     10 fF,
                                                                                             20 fF on
                                                                                             ``rec_*``
================ ======== ============================= ========== ============ ============ ========

The figures are the minimum and maximum external delay (0 to 2.9 means a hold
budget of 0 and a setup budget of 2.9 ns). In functional mode ``test_mode`` and
``scan_en`` are 0.

The two resets are the only timing exceptions. Each is bounded to one core period
(7.353 ns) from its pin to the first stage of its synchronizer, with no clock
latency counted and no hold check, because both edges are asynchronous.

The port slack in functional mode, setup at the slow corner and hold at the fast
corner, where each is worst, is read from the sign-off run's slack table
(``build/signoff/mitosis_evp/timing/func/``). These are the figures of run 019:

====== =============== ================== ================= =================== =================
edge   ports           input setup (ns)   input hold (ns)   output setup (ns)   output hold (ns)
====== =============== ================== ================= =================== =================
west   ``pix_*``       0.428              0.098             2.437               0.555
east   ``rec_*``       0.368              0.110             1.964               0.199
south  ``axil_*``      5.133              0.198             6.660               0.143
south  ``ctl_clk_en``  2.301              0.453
south  test pins       2.440              0.052             3.056               0.195
====== =============== ================== ================= =================== =================

In run 019 every port met its budget in functional mode. ``rec_tready`` had the
least setup room, 0.368 ns at the slow corner (into ``u_record_out.out_label[1]``),
and ``pix_tvalid`` had 0.428 ns (into ``px_data[13]``). The least input hold of a
functional port was 0.098 ns on ``pix_tdata[23]`` at the fast corner (into
``px_data[23]``), and ``rec_tready`` had 0.110 ns (into ``u_record_out.out_tail``).
The least hold on a test pin was 0.052 ns on ``scan_in[6]``. The slack table gives
each endpoint only its worst path, so an input path that is not the worst at its
endpoint is not seen there, while the output figures are exact. In shift mode
every port of run 019 had slack at all three corners, the least being 0.040 ns of
input hold on ``scan_in[6]``, 0.124 ns of output hold on ``axil_awready`` and
0.419 ns of removal on ``ctl_rst_n``, all at the fast corner. The flow repairs hold
at ``scan_clk`` in a shift-mode session of its own, where the reset inputs reach
their synchronizers with a minimum input delay of 0.

When the chip times the boundary from the Liberty views rather than from these
budgets, it should keep about 0.27 ns of setup margin on the block's inputs at the
slow corner (Views and corners).

Test
----

Scan
~~~~

Every flop but the six reset-synchronizer flops is a muxed-D scan flop (16,658 in
run 019), stitched into eight chains after placement. Each chain runs from its
``scan_in`` pin north through one vertical stripe of the core and back south, so
both ends lie near the test pins. Every ``scan_in`` and ``scan_out`` pin has a
``sg13g2_buf_4`` of its own, placed inside the core in front of the pin, so no
scan port shares a net with functional logic.

===== =============== ================ ======
chain input           output           flops
===== =============== ================ ======
0     ``scan_in[0]``  ``scan_out[0]``  2,082
1     ``scan_in[1]``  ``scan_out[1]``  2,082
2     ``scan_in[2]``  ``scan_out[2]``  2,082
3     ``scan_in[3]``  ``scan_out[3]``  2,083
4     ``scan_in[4]``  ``scan_out[4]``  2,082
5     ``scan_in[5]``  ``scan_out[5]``  2,082
6     ``scan_in[6]``  ``scan_out[6]``  2,082
7     ``scan_in[7]``  ``scan_out[7]``  2,083
===== =============== ================ ======

The chains are those of run 020, which stitched them in its own build and gave
the same report as run 019 (``build/mitosis_evp/reports/scan_chains.txt``), and
the floorplan check found the same counts on run 020's routed database.

To shift, the tester holds ``test_mode`` at 1, which puts every flop and SRAM on
``scan_clk`` and bypasses the reset synchronizers, and ``scan_en`` at 1, which
selects the scan inputs and opens every clock gate. ``scan_clk`` runs at up to
25 MHz. The resets stay released and the other functional inputs are held steady
on ``scan_clk``. Only shift is a sign-off mode, so the capture cycle
(``test_mode`` 1, ``scan_en`` 0) is not timed, and no test patterns are delivered
with the block.

The scan shift simulation of run 019 shifted through all eight chains of the
routed netlist (``build/mitosis_evp/final.v``) and passed, with every chain seen
at its full length and no errors.

Memory BIST
~~~~~~~~~~~

The SRAMs are not in the chains. ``evp_mbist`` runs March C- over all 13 macros,
both ports of each two-port macro, through their BIST ports, and is controlled
over AXI4-Lite:

#. Write 0 to ``CTRL.STREAM_EN`` and wait until ``STATUS.IDLE`` is 1.
#. Write ``BIST_CTRL`` with ``START`` set. The write ends with SLVERR, and BIST
   does not start, if the stream is enabled, the pipeline is not idle or BIST is
   already running.
#. Poll ``BIST_STATUS`` until ``DONE`` is 1. ``BUSY`` and ``STATUS.BIST_BUSY``
   read 1 meanwhile, and ``pix_tready`` stays low.
#. Read ``BIST_STATUS.FAIL``. A set bit names a failing macro.
#. Load the coefficients again, since BIST overwrites them, and then set
   ``STREAM_EN``. The labeler tables are initialized again before ``pix_tready``
   can rise.

To see that a failing compare is caught, set ``INJECT`` and ``INJECT_SEL`` with
``START``. The run must then fail exactly the macro that ``INJECT_SEL`` names.

======== ============= ====== ===========================================================
address  register      access fields
======== ============= ====== ===========================================================
0x0004   CTRL          RW     [0] STREAM_EN, [2:1] SEG_CHANNEL
0x0008   STATUS        RO     [0] INIT_DONE, [1] IDLE, [2] BIST_BUSY, [3] CORE_RESET
0x0030   BIST_CTRL     RW     [0] START (write 1), [1] INJECT, [7:4] INJECT_SEL (0 to 12)
0x0034   BIST_STATUS   RO     [0] DONE, [1] BUSY, [28:16] FAIL (a bit per macro)
0x1000   COEF          RW     4,096 bytes of coefficients, reloaded after BIST
======== ============= ====== ===========================================================

===== ================= =========================================== ===============================
index name              instance in the layout                      macro
===== ================= =========================================== ===============================
0     ``u_ff_coef0``    ``u_flat_field.u_ff_coef0.u_mem``           RM_IHPSG13_1P_256x64_c2_bm_bist
1     ``u_ff_coef1``    ``u_flat_field.u_ff_coef1.u_mem``           RM_IHPSG13_1P_256x64_c2_bm_bist
2     ``u_line_buf``    ``u_smooth.u_line_buf.u_mem``               RM_IHPSG13_2P_256x32_c2_bm_bist
3     ``u_pix_delay``   ``u_smooth.u_pix_delay.u_mem``              RM_IHPSG13_1P_256x64_c2_bm_bist
4     ``u_label_mem``   ``u_labeler.u_label_mem.u_mem``             RM_IHPSG13_2P_256x16_c2_bm_bist
5     ``u_equiv_mem``   ``u_labeler.u_equiv_mem.u_mem``             RM_IHPSG13_2P_256x16_c2_bm_bist
6..12 ``u_feat0`` to    ``u_feature_store.u_slice0.u_feat.u_mem``   RM_IHPSG13_1P_256x64_c2_bm_bist
      ``u_feat6``       to ``u_slice6``
===== ================= =========================================== ===============================

In the sign-off run of run 019 the bench's BIST run passed on the synthesized and
on the routed netlist, from three random start states and from all ones, with the
other eleven bench runs (24 of 24 netlist runs). That run used the bench of
commit 6d4268a. It includes injected failures on macros 1, 2, 5 and 12, each
reported on its own bit. The length of a BIST run in cycles has not been measured.

Views and corners
-----------------

``make views`` writes the hand-off views from the final database into
``build/mitosis_evp/views/`` and reads them back. Timing views are for functional
mode and are written one corner a session. The corners are those of the sign-off:
slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The SRAMs'
fast view is at -55 C, the only fast view the kit has for them.

============================= ======================================== ==========================================
view                          file                                     contents
============================= ======================================== ==========================================
GDS                           ``mitosis_evp.gds``                      routed layout with the cell and SRAM
                                                                       layouts
abstract LEF                  ``mitosis_evp.lef``                      outline, signal pins and the ten supply
                                                                       landings; Metal1 to TopMetal1 obstructed
                                                                       over the whole outline, TopMetal2 only
                                                                       over the straps, with the landings cut out
netlist                       ``mitosis_evp.v``                        without supply connections
netlist with supplies         ``mitosis_evp_pg.v``                     with VDD and VSS connections
SPEF                          ``mitosis_evp_<corner>.spef``            one extraction with the kit's rules, the
                                                                       capacitance scaled 1.12 (slow), 1 (typical)
                                                                       and 0.88 (fast) in the header, as the
                                                                       sign-off scales it
Liberty                       ``mitosis_evp_<corner>.lib``             port timing of the final layout
SDC                           ``mitosis_evp_func.sdc``,                each mode on its own, written at the slow
                              ``mitosis_evp_shift.sdc``                corner with the port budgets resolved to
                                                                       their reference pins
IR and current-density maps   ``ir_drop.png``,                         peak workload at 1.25 x its power
                              ``current_density.png``
IR and current tables         ``ir/VDD.voltage.csv``,                  the solver's node voltages and segment
                              ``ir/VSS.voltage.csv``,                  currents at 1.0 x the peak-workload power
                              ``ir/VDD.current.csv``,
                              ``ir/VSS.current.csv``
============================= ======================================== ==========================================

The corner names in the files are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The maps and tables are made by ``make views-maps`` from the
sign-off run's IR files, so they exist only after that run. Note that the maps are
drawn at 1.25 times the peak-workload power and the tables are not scaled.

Two read-back checks run within ``make views``, and the target fails if either
fails:

* The LEF against the GDS. The outline and every pin must agree within 2.5 nm.
* The slow and the fast Liberty, each placed in a wrapper, against the flat layout
  under the functional constraints. Every port slack must agree within 100 ps, with
  nominal delays on both sides. The typical Liberty is written but not read back.

In run 019 both checks passed on the views that ``make signoff`` at commit 6d4268a
wrote. The LEF agreed with the GDS on the outline, the 271 signal pins and the VDD
and VSS pins. Each of the slow and fast Liberty views agreed with the flat layout
at 490 port slacks with nominal delays, within 65 ps at the slow corner (hold at
``axil_rdata[5]``) and 8 ps at the fast corner (setup at ``axil_wstrb[2]``).

The Liberty views have these limits, and the chip should allow for them:

* The AXI4-Lite arcs are related to ``core_clk``. The model has no pin for the
  generated ``ctl_clk``, so ``ctl_clk`` is removed before the model is written, or
  the model would lose those arcs. The library's comment says that the ``axil_*``
  pins are timed on ``ctl_clk``, which is ``core_clk`` divided by two at the
  ``core_clk`` pin (edges 1, 2 and 5).
* The model has nominal delays and cannot carry the clock reconvergence credit of
  the flat timing. With 5% OCV it is therefore optimistic on input setup checks at
  the slow corner. In run 019 ``pix_tvalid`` read +0.666 ns in the view and
  +0.428 ns flat with the derates (0.238 ns apart), and ``rec_tready`` +0.563 ns
  against +0.368 ns. In run 006 ``pix_tvalid`` was 0.273 ns apart (+0.270 ns in
  the view, -0.003 ns flat). The chip should keep about 0.27 ns of margin on its
  input checks against the block.

Release 1.2
-----------

The ECO (Mitosis-EVP specification, ECO of release 1.2) adds 248 cells to
release 1.1's layout in run 025, among them 19 scan flops and four antenna
diodes, and moves or resizes none. Its
views are written by ``make eco`` into build/mitosis_evp_gap/views/ under the
same names and are read back by the same checks. For the chip:

* Software sees ``ERR_GAP`` at 0x002C, cleared by a write like the other error
  counters. In release 1.1 that address answers SLVERR.
* The core command of ``evp_regs`` has a fourth bit. It is internal to the
  block.
* The new flops join three chains right after a neighbour, so two chains grow:

  ===== =============== ================ ===============================
  chain input           output           flops (release 1.1 / 1.2)
  ===== =============== ================ ===============================
  1     ``scan_in[1]``  ``scan_out[1]``  2,082 / 2,100
  2     ``scan_in[2]``  ``scan_out[2]``  2,082 / 2,083
  ===== =============== ================ ===============================

  The other six chains keep their lengths, and the chains stay within 10% of
  each other (2,082 to 2,100). The floorplan check traced all eight chains
  on run 025's ECO layout with these lengths, and the scan shift passed
  through all of them.
* Timing, power and the IR maps of release 1.2 are those of its own sign-off
  run. On run 025's ECO layout every worst slack equals release 1.1's (setup
  +0.068 ns, hold +0.030 ns), the peak-workload power is 111.5 mW and the
  static drop 5.71 mV (runs/025_eco_third.rst). Its sign-off passed.

Sign-off results
----------------

``make signoff`` at commit 5b01ba4 in an empty build folder (run 020) built the
layout and the views, passed 30 checks and found four not applicable to this block (frozen, rebuilt,
levels and faults). Among the checks that passed are routing, DRC with the kit's
main rules, LVS, antennas, the power grid, IR drop, equivalence, crossings, the
bench on the synthesized and routed netlists, and the record check against the
figures that ``signoff run --record`` wrote from run 019's equal layout at
commit b844153. The router's checker found no violation and the kit's main deck no
marker. Of the project's own checks, the floorplan check on the routed database,
the scan shift, the four-state run and the current-density check passed, the last
at most 32.0% of the technology LEF's DC limit (on a VSS Metal1 rail, 70% allowed)
and 14.4% on TopMetal2.

Release 1.0 missed the setup, hold, electrical and clock-slew limits, and its
sign-off ran a bench that caught too few mutants. Run 019 meets all of them, as
the table shows.

=============== ================================================ ================================
item            run 019                                          release 1.0 (run 017)
=============== ================================================ ================================
setup           +0.068 ns at the slow corner, into               -0.658 ns at 2 of 35,670
                ``u_feature_store.u_slice4.acc[62]``, TNS 0.     endpoints (TNS -0.710 ns)
                Typical +1.523 ns, fast +2.163 ns, recovery
                +3.006 ns.
hold            +0.030 ns at the fast corner, the scan input of  -0.032 ns at the fast corner
                ``u_slice0.acc[13]`` from ``u_slice1.addend[4]`` at 1 endpoint
                in the feature store, in both modes. Typical
                +0.072 ns, slow +0.130 ns.
electrical      No pin over its slew, capacitance or fanout      3 pins over the slew limit at
                limit at any corner. The worst slew is 0.501 ns  the slow corner (slice-5 SRAM
                against 0.595 ns, at the ``B_BIST_DIN[15]``      data inputs)
                input of ``u_equiv_mem`` at the slow corner.
clocks          Clock-pin slew 132.4 ps at the typical corner    Clock-pin slew 193.6 ps at 3
                (150 ps allowed). ``core_clk`` port-register     pins of the slice-3 entry
                skew 0.283 ns (0.5 ns allowed).                  branch, port-register skew
                                                                 0.394 ns
mutants         27 of 30 caught (bar 26) by the bench of commit  25 of 30 caught by the bench
                6d4268a. The survivors are two SRAM reads whose  of commit 646ef69
                data no output uses and a labeler forwarding
                compare.
=============== ================================================ ================================

Open items
----------

- The sign-off configuration leaves the kit's extra DRC rules out above 10,000
  cells, so they run with their own configuration
  (``signoff/mitosis_evp_drc_extra.toml``). On run 019's GDS, whose records
  equal release 1.1's apart from their dates, they passed with no marker in any of
  their nine parts, the minimum-area and latch-up rules (LU.c, LU.c1) among them
  (runs/020_clean_signoff.rst). They have not run on the release GDS file itself.
- The deck's density rules were not checked. The SRAM macros are black boxes to
  DRC and LVS, so they were not checked inside.
