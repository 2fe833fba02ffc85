Run 027: one ``make signoff`` over both layouts
===============================================

Run 027 is ``make signoff`` as one command, at commit 204712e (tag v1.2), in a
fresh clone whose build folder was empty, at 8 threads. It builds and signs off
release 1.1, then runs the ECO of release 1.2 on that database and signs it
off. It started at 17:38 and ended at 22:40, 5 h 02 min in all::

    SIGNOFF PASS mitosis_evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0
    SIGNOFF PASS mitosis_evp_gap: 31 passed; not applicable: rebuilt, levels, faults
    eco-signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0
    signoff: release 1.1 0, release 1.2 0

Release 1.1
-----------

The release half ended at 21:13, 3 h 35 min after the start. Its figures are
release 1.1's: setup +0.068 ns, hold +0.030 ns, 111.2 mW, static drop
5.69 mV, utilization 56.7%, 105,102 placed cells, clock slew 132 ps, and
current density at most 32.0% of the LEF limit (a VSS Metal1 rail). Against
release 1.1's manifest::

    run 027's release matches release 1.1 manifest: no (39 of 41 entries match; differs: 5_1_slow.odb 5_1_grt.odb)

As in run 024, only the two global-route databases differ, and every later
stage matches byte for byte. Run 027's ``5_1_grt.odb`` equals run 024's, while
its ``5_1_slow.odb`` differs from both run 020's and run 024's. The cause was
not looked into. It does not reach the routed layout.

Release 1.2
-----------

The ECO started from that database. The start matched release 1.1's manifest
(``final.odb``, and ``final.gds`` with its dates blanked), and the changed
netlist passed sign-off's equivalence check (6 of 6 items, 39 s) before the
layout work.

The ECO reached its database at 21:57 and its final database and GDS at
22:01. The half ended at 22:40, 1 h 27 min after the release half. Its
sign-off run passed 31 checks, the record check against run 025's rows
included, and every own check passed (floorplan, scan shift through eight
chains of 2,082 to 2,100 flops, four-state, and current density at most 32.0%
of the LEF limit, a VSS Metal1 rail). Against release 1.2's manifest::

    run 027's ECO matches release 1.2 (run 025) manifest: yes (29 of 29 entries match)

The ECO's cell, rerouted-net and moved-net reports equal run 025's, so its
figures are run 025's: 248 cells added, none moved, 669 nets rerouted, setup
+0.068 ns, hold +0.030 ns, 111.5 mW, static drop 5.71 mV, utilization 56.8%
and 105,354 placed cells. The layout picture (runs/027_eco_route.png, the
ECO's cells in red) is byte-equal to run 025's.

Both layouts are therefore signed off from one clean checkout by one command,
with every own check passing.

Checks at the later bench
-------------------------

Commit 3c05816, after run 027 had started, adds three bench checks for
survivors of the second mutant draw (README, Open items). The layout files are
unchanged by it. The checks of the sign-off command that read the bench ran at
that commit on run 026's layouts of both releases, which equal run 027's in
every manifest entry past global route, at 3 cores (``--only
bench,coverage,mutants,gatesim,power``)::

    mitosis_evp      bench 16 of 16, coverage 3 of 3, power 3 of 3, gatesim 24 of 24, mutants 2 of 2
    mitosis_evp_gap  bench 16 of 16, coverage 3 of 3, power 3 of 3, gatesim 24 of 24, mutants 2 of 2

The default draw caught 27 of 30 and 20 of 20 in control logic on both, with
the three survivors that the README lists. Power read 111.2 and 111.47 mW, as
before. ``make ci`` passed in a fresh clone at commit d036f5a (7 passed,
0 failed, 14 min 51 s).

Extra DRC rules on release 1.2
------------------------------

The kit's extra rules (``signoff/mitosis_evp_gap_drc_extra.toml``) ran on run
026's release 1.2 GDS, whose records equal run 025's and run 027's apart from
their dates, beside run 027 at the lowest scheduling priority and 4 cores, from
17:38 to 21:06::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    PASS  drc          3 of 3 items passed, 12450 s
            note: density was not checked

Every one of the nine parts (front, back, wells and six of the extra deck)
ended with no marker in its report. The SRAM macros were not checked inside, and the density rules
were not run. The extra rules have not run on release 1.1's GDS since run 019.

Noticed and left alone
----------------------

- ``5_1_slow.odb`` differs between clean rebuilds (runs 020, 024 and 027),
  and ``5_1_grt.odb`` between run 020 and the later two. Neither difference
  reaches the detailed route.
- The line-buffer collision assertion in ``evp_smooth.sv`` is not qualified by
  reset, so a simulation from random register values can fire it before reset
  acts. Sign-off's runs do not start that way. The RTL is frozen.
- The extra DRC rules have not run on release 1.1's own GDS files of runs 020,
  024 or 027, and density rules have not run on either release.
