Run 035: the ECO's passes on run 034's routed layout, and 115 open nets
=======================================================================

Run 035 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 6f6f5b0 in run
034's build folder, at 8 threads on 8 pinned cores. Every stage up to the
detailed route was run 034's (its input hashes were unchanged), so the run
started at the ECO: three passes of flow/eco.tcl, in which a router marker on
a pass's net carries every signal net on it to the next pass and setup is
repaired by sizing alone (commit 8b648f1). It reached the sign-off command,
which was stopped once its routing and LVS checks had failed.

ECO passes
----------

=========== ======================= ================= ======================= ===========================
pass        before (own extraction) cells             routed                  after (own extraction)
=========== ======================= ================= ======================= ===========================
0           -2.126 ns, hold -0.160, 373 new, 91 delay 373 new nets, 1,564     +0.024 ns, hold +0.016 ns
            19 slew and load pins   cells removed     again; 2 markers on its
                                                      nets (one Metal2 short)
1           +0.024 ns, hold +0.016  20 hold buffers   both nets of the short  +0.050 ns, hold -0.024 ns
                                                      and 133 others; no
                                                      marker on its nets
2           +0.050 ns, hold -0.024  6 hold buffers    27 nets; no marker      +0.050 ns, hold +0.010 ns
=========== ======================= ================= ======================= ===========================

The short of run 034 (``_007883_`` against ``u_slice0.acc[13]`` on Metal2)
came back in pass 0 and was gone after pass 1 routed both nets. Pass 1's hold
miss (``u_record_out.beat[190]``, from ``u_slice4.entry_word[62]``) came from
its own route of ``clknet_1_1_0_u_feature_store.u_slice4.entry_clock``, a clock
net over a new cell: the launch clock arrived 0.034 ns earlier and the flop and
mux 0.029 ns faster, which took the path from +0.039 to -0.024 ns. Pass 2's
hold buffers repaired it.

Sign-off
--------

The command's failing checks, from its log::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 115 of 115514 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        40 of 42 items passed
          fail hold/func/fast_1p32V_m40C: -0.012813 ns (at least 0), u_regs.coef_wdata[17]$_DFFE_PN0P_/Q
          to u_flat_field.u_ff_coef0.u_mem/A_DIN[49]; 3 of 35711 endpoints miss, by 0.0304 ns in all
    FAIL  clocks       11 of 13 items passed
          fail slew/func/typ_1p20V_25C: 266.87 ps (at most 150), u_feature_store.u_slice6.acc[32]$_DFF_PN0_/CLK; 11 of 16687 pins over
    FAIL  routing      5 of 6 items passed
          fail opens: 115 of 115544 signal nets open
    FAIL  lvs          11 of 12 items passed
          fail opens: 115 opens: net48057 is in 9 pieces, ...

Design, structure, bench (16 of 16), antenna, crossings, coverage, placement,
equivalence, electrical, corners, grid, exceptions, constraints, SDC, power,
gate-level bench (24 of 24), macros, RTL comparison, IR drop and DRC passed.
The mutants, goals and record checks had not run when the command was
stopped. Sign-off's power over the stream window was 129.6 mW at the typical
corner, summed from its instance table, against the goal of 135.7 mW.

Causes and fixes
----------------

- **Opens.** All 115 nets had no wire at all in the final database. A pass
  took the wires of its nets off after its global route, and
  ``global_route`` routes only nets without a wire: on pass 1's output it
  routed 94 nets and gave none of the pass's rerouted nets a guide. Pass 0's
  nets still carried their guides from the routing session, so the router
  found them; the nets of later passes had lost theirs in pass 0 and were left
  unrouted. Commit da0aa20 takes the wires off before the global route and
  stops a pass when a net that it routes has no guide.
- **Hold on a ``ctl_clk`` path.** In a session with both corners loaded,
  OpenSTA reports no hold path at the fast corner from ``coef_wdata[17]`` to
  ``A_DIN[49]``; with the fast corner alone it reads the sign-off figure
  (-0.013 ns). The ECO therefore never saw it. Commit aee3c76 adds a fourth
  pass that loads the fast corner alone and repairs hold on paths to and from
  ``ctl_clk``, as the global route's fast session does.
- **Clock slew.** ``clkbuf_4_9__f_u_feature_store.u_slice6.acc_clock``, an
  sg13g2_buf_4, drives four clock pins over 237 fF of routed wire: 419 ps at
  the slow corner. The tree sizes its buffers on the placement estimate.
  Commit 2ef5735 sizes up, in the ECO, each clock buffer that drives a clock
  pin over 0.2 ns at the slow corner. On this run's layout two rounds sized 10
  drivers and left 6 pins at 0.203 to 0.212 ns behind an sg13g2_buf_16.

The layout after pass 2, with the ECO's new and resized cells in red, is
runs/035_eco_route.png. No own check ran on it. Run 036 repeats the ECO with
the three fixes on the same routed database.
