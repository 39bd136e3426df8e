Clean build clean_build_4: `make signoff` from an empty build/
===============================================================

What was run
------------

A clone of the repository into a folder of its own, with a plain, empty ``build/`` (no link), ran
``make signoff`` with an empty ``HOME``. The build took four invocations of ``make signoff`` in that
clone, each taking up where the one before stopped, since make redoes a stage only when the content
of its inputs changes:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it built
   * - ``clean_build_1``
     - 0c99da3
     - synthesis to global route, equal to run ``route_grid2``; killed by the kernel for memory in
       detailed route, beside two whole sign-off runs
   * - ``clean_build_2``
     - 422d93c
     - detailed route again; killed for memory beside the two release runs
   * - ``clean_build_3``
     - 422d93c
     - detailed route (36,641 / 9,067 / 8,216 / 468 / 15 / 2 / 2 / 0 violations, as ``route_grid2``)
       and the final database; stopped with the session in the closure round's routing
   * - ``clean_build_4``
     - 5701235
     - the closure round, the sign-off run and own checks of ``mcs`` beside the ECO and the
       hand-off views, then the sign-off run and own checks of ``mcs_eco``

Between 0c99da3 and 5701235 the only change to a stage's inputs was the closure round's thread
count in ``flow/pnr.mk`` (422d93c), and the closure round ran whole in ``clean_build_4``; the later
commits changed records and documents only. ``clean_build_4`` started at 06:59 and ended at 10:10:
closure round 52 minutes at 14 threads, ``mcs`` sign-off 57 minutes at ``-j 8`` beside the ECO
(70 minutes at 8 threads) and its own checks, hand-off views 12 minutes, ``mcs_eco`` sign-off 49
minutes at ``-j 8`` and the ECO's own checks. The log ends with the last own check's PASS line and
no make error, so the target exited 0. Commits after 5701235 add the ECO swap case, a drc window
count and records; none changes an input of a flow, ECO or hand-off stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - clean build
     - working build (runs ``route_grid2_closure``, ``eco_grid2``)
   * - closure round
     - ``closure:`` lines equal (115 cells added or resized, 112 net pins and 291 scan enable nets
       rerouted); 8,896 / 878 / 533 / 26 / 9 / 9 / 0 violations
     - the same
   * - ECO
     - ``eco_changes.tsv`` byte-equal (82 cells); final netlist byte-equal; DEF sections
       COMPONENTS, PINS, NETS and SPECIALNETS equal (the VIAS section lists one M8-M9 via in
       another order)
     - the same
   * - ``mcs`` sign-off (``--record``)
     - SIGNOFF PASS, 27 passed; 106 figures, all equal to the working build's run save the RTL
       simulation's time (5.9 s against 5.5 s); the record left runs/signoff.csv byte-equal
     - SIGNOFF PASS, 28 passed (``signoff_grid2``)
   * - ``mcs`` own checks
     - all pass: four-state check, SLVT 25.7% of 62,269, insertion 313.4 ps, skew 52.2 ps, scan
       flush 32 of 32
     - the same
   * - ``mcs_eco`` sign-off (``--record``)
     - SIGNOFF PASS, 29 passed, rebuilt 5 of 5 (the hand-off views equal the committed ones),
       frozen 5 of 5; 111 figures, all equal save the RTL simulation's time (4.0 s against 6.1 s);
       runs/signoff.csv byte-equal after the record
     - SIGNOFF PASS, 30 passed (``signoff_eco_grid2``)
   * - ECO own checks
     - all pass: no banned instance, macros and pins as frozen, four-state check, SLVT 25.7% of
       62,342, insertion 322.8 ps, skew 54.5 ps, scan flush 32 of 32
     - the same

The one check fewer at each level is ``lock``: from the clone's folder the locked limits that
sign-off compares the project with were out of reach, so it printed N/A. It passes in the working
checkout (runs ``signoff_grid2``, ``signoff_eco_grid2``, ``release_mcs``, ``release_eco``), and the
limits files in signoff/ are the same in both.

What this does not show
-----------------------

- The build was not one uninterrupted invocation: four, in one clone, across three commits, as
  above. By the sum of its stages' times, a single run from an empty build/ takes about five hours on
  this machine, with nothing memory-heavy beside detailed routing (16 to 18 GB).
- The release runs (``--release``) were not repeated on the clean build; its ``--record`` runs gave
  the same figures as the working build's, on which ``release_mcs`` and ``release_eco`` passed.
