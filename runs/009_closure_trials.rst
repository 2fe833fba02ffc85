Run 009: trials of the closure flow
===================================

Three trials ahead of the release run, each on a database of its own, to judge
the new steps before a whole run: the 56% outline through placement and the
tree, the tree's balance, and the ECO stage on the routed layout of run 006.
Slow corner with 5% OCV unless named.

.. image:: 009_trial_placement.png
   :width: 600

Placement and tree on the 56% outline
-------------------------------------

The flow of commit 9a4fdc5 up to the repair after the tree, with the cut
resistances of the extraction but the platform's layer values (the fitted ones
came in after it). The core is 2,766.72 x 2,128.14 um::

    FLOORPLAN core 2766.72 x 2128.14 um, 5.888 mm2
    PLACE 768 SRAM capture registers put in front of their pins

Placement met setup within 0.016 ns (ideal clocks), and the floorplan check
passed every rule but the utilization, 51.5% against the 52% to 58% then
allowed for a placed database. Run 006 grew its cells by a fifth from
placement to routing, so the check now allows 48% to 58% before the tree and
54% to 58% after it; the database after the tree was at 56%. Every SRAM
output's loads lay within 50 um of the pin.

The repair session with both corners found 2,580 hold misses, -1.841 ns at
``u_regs.read_addr[12]``, and stopped after 29 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst of them were paths into the control registers, which that session
reads up to 1.3 ns too pessimistic (run 008). Since then those sessions leave
hold on ``ctl_clk`` paths to the fast corner's own session. The shift-mode
session put 63 delay cells on the reset and test inputs and ended at +0.050 ns.

Tree balance
------------

The tree step alone, at the slow corner with the placement estimate, on the
trial placement. ``-balance_levels`` gave the same tree to the picosecond
(spread 1.050 ns both ways), so it was not kept. The registers' arrivals were
3.43 to 4.15 ns, 3.51 to 3.80 ns from the 1st to the 95th percentile. The late
tail was the control registers (mean 3.96 ns against 3.66) and a few gated
slice branches; the early one ungated slice leaves. Moving each clock gate
whose registers lie more than 0.1 ns from the mean to another tree net within
500 um, earlier or later by that difference:

=========================== ============ ===========
figure                      tree builder after moves
=========================== ============ ===========
clock gates moved           0            45
register arrivals (ns)      3.10 - 4.15  3.14 - 4.02
spread (ns)                 1.05         0.88
control registers (ns)      3.57 - 4.15  3.14 - 3.67
=========================== ============ ===========

One branch (``u_slice0.u_entry_gate``, 0.44 ns late) had no tree net within
reach. The step went into the tree stage; the target of 0.5 ns (doc/plan.rst,
Skew and insertion targets) is still missed.

ECO on the routed layout of run 006
-----------------------------------

flow/eco.tcl on run 006's ``5_2_route.odb``: the extraction as sign-off does
it, read at both corners, then repair and routing. The extraction matched
sign-off on the same layout (-2.532 ns setup at slow, -0.149 ns hold at fast).
Four attempts:

1. Repair, then the recipe of an incremental route (wires removed on the nets
   of new, resized or moved cells). The router stopped on 77 nets::

       [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2615.52, 1554.42) end=(2616.96, 1569.96), layer Metal3 on net net450

   Pin swaps and removed buffers change a net's pins without moving a cell,
   so those nets kept wires to pins they no longer had.
2. Wires removed on every net whose pin set changed. The router stopped on 75
   nets again, 72 of them on SRAM pins and one on a port, none of them
   changed: it cannot read back its own wires to off-grid pins.
3. Those nets unrouted too (4,697 in all). The router then routed every net
   afresh over the wires already there, with shorts everywhere::

       [INFO DRT-0199]   Number of violations = 1257151.
       [INFO DRT-0199]   Number of violations = 1244173.

   It was stopped after two passes.
4. Every signal wire removed after the repair and the design routed as the
   route stage does. The global route ended without overflow, and the first
   pass of the detailed route had 48,449 violations, as in run 006.

In the repair session design rules took 623 buffers (52 slew, 176 load and 5
fanout violations), setup went from -2.532 to -0.621 ns in the session's own
view, and hold took 291 delay cells, most at SRAM data inputs. New nets have
no extracted parasitics there and take the wire load model (EST-0027), so the
session's view of them is rough.

The fourth attempt routed to completion: 48,449 violations in the first pass, 0
after 14 passes, one antenna round (97 violations before repair, 0 after) and
0 violations again. The stage took 2 hours 3 minutes on 8 threads, beside
other runs. The final stage's own extraction of the result at the slow corner::

    worst slack max -2.383
    tns max -472.697
    worst slack min 0.078

================================= ============= ==============
slow corner, extracted            run 006       after the ECO
================================= ============= ==============
worst setup slack (ns)            -2.532        -2.383
setup TNS (ns)                    -11.82        -472.7
worst hold slack (ns)             -0.051        +0.078
utilization                       59.3%         60%
================================= ============= ==============

The worst paths after the ECO were new ones, ``u_smooth.u_pix_delay`` A_BIST_MEN
(-2.383 ns) and the ``u_record_out.tail_label`` registers (-1.8 ns). The repair
saw its new nets through the wire load model, and the routing after it changed
every wire, so the session's -0.621 ns was not the layout's. The ECO stage is
therefore left out of the sign-off chain (``make eco`` still runs it), and the
release run takes the final stage from the detailed route. A useful ECO needs
the new nets routed and extracted before it judges them, which takes a route
and an extraction per round; that was not tried.

Not checked in these trials: hold at the fast corner and shift mode after the
ECO, and the sign-off run on any trial database.
