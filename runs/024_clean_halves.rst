Run 024: release 1.1 from a clean clone, then the ECO on it
============================================================

Run 024 rebuilt release 1.1 with ``make release-signoff`` at commit 6c05528,
in a fresh clone whose build folder was empty, at 8 threads. It is the release
half of ``make signoff``. It took 3 h 48 min (12:33 to 16:21), beside run 025
for most of that time::

    SIGNOFF PASS mitosis_evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0

Its figures are release 1.1's: setup +0.068 ns, hold +0.030 ns, 111.2 mW,
static drop 5.69 mV, utilization 56.7%, 105,102 placed cells, clock slew
132 ps, and current density at most 32.0% of the LEF limit (a VSS Metal1
rail). Against release 1.1's manifest::

    differs  5_1_slow.odb  manifest 53cb6aa70adaf6be, folder 23a6630f219ea223
    differs  5_1_grt.odb  manifest 910fdb6197613a72, folder b23743ba67d97a36
    build/mitosis_evp matches release 1.1 manifest: no (39 of 41 entries match; differs: 5_1_slow.odb 5_1_grt.odb)

The two global-route databases differ, as ``5_1_slow.odb`` did in run 021,
and every later stage matches byte for byte: the detailed route, the final
database, netlist, SDC, DEF, the GDS and SPEF with their dates blanked, and
every view. The cause of the difference in those two files was not looked
into. It does not reach the routed layout.

The ECO half (run 026)
----------------------

The ECO half ran in a second fresh clone at commit 44692b7, whose build
folder began with a copy of run 024's release folder taken when its views
were written: ``make eco-signoff``, without ``--record``, so that the record
check compares its figures with run 025's rows in runs/signoff.csv. The start
matched release 1.1's manifest (``final.odb``, ``final.gds``), and the changed
netlist passed equivalence before the layout work.

The ECO took 47 minutes to its database (15:44 to 16:31) and the half ended
at 17:19, 94 minutes in all::

    SIGNOFF PASS mitosis_evp_gap: 31 passed; not applicable: rebuilt, levels, faults
    eco-signoff: command 0, floorplan 0, scan_shift 0, four_state 0, current_density 0
    run 026's ECO matches release 1.2 (run 025) manifest: yes (29 of 29 entries match)

The record check passed against run 025's rows, and the ECO's folder equals run
025's in every entry of release 1.2's manifest: the patched synthesis, the ECO's
logic, the netlist stage, the ECO's database, the final database, GDS, SPEF,
views and IR tables. The ECO therefore repeats exactly on a release 1.1 rebuilt
from a clean clone, and its figures are run 025's (248 cells added, 669 nets
rerouted, setup +0.068 ns, hold +0.030 ns, 111.5 mW, 5.71 mV).

What this is not
----------------

The two halves ran as two commands at two commits, 6c05528 and 44692b7, and
the ECO half's folder was a copy of the release half's. The files that build
release 1.1 are the same at both commits; the content hashes of its stages
reran nothing in the ECO half. ``make signoff`` as one command from one clean
checkout has not run. At these times it would take about 5 h 20 min.

Run 027 later ran ``make signoff`` as one command from one clean checkout
(runs/027_one_signoff.rst).
