Run released_check: the released levels after the lane define
==============================================================

The lane count of each level now comes from its design file, through the ``MCS_LANES`` define,
and the flow's settings moved the floorplan bands and grid straps out of the Tcl files into
flow/config.mk. Both changes touch inputs of every stage of ``make signoff`` for the released
levels, so no stage could be kept by its input digest, and each was rebuilt and compared with the
release's runs. The machine had no build of release 1.0 left, so every stage ran from an empty
build/.

Synthesis
---------

``make synth`` in a clone of release 1.0 (commit 2742124) and in the working checkout gave the
same three-lane netlist, byte for byte, and the same synthesis database::

  5ba027f3460a91dfb2c7cd5c9c59da693101c4dd  1_2_yosys.v   (2742124 and every later commit)
  02b816ebdc3554c7df5336f28ee793575c2b848e  1_synth.odb   (2742124 and f17c328)

The default of ``MCS_LANES`` sits in rtl/mcs_defines.sv, a file of its own, because the netlist
carries the source line of every cell and a define block at the top of rtl/mcs.sv moved them all
(the first try, at 82f6876, differed from the release in 108 source attributes and in nothing
else). The four-lane rules of the order tracker and the intake arbiter are generate branches
chosen by LANES, written so that the three-lane code keeps its lines. The netlist was synthesized
again after each of them (commits 77fba9a and 59635d9) and stayed byte-equal.

Later stages
------------

``make signoff`` then ran in one invocation in a fresh clone of commit f17c328, with an empty
build/ under /var/cache and an empty ``HOME``, at the pinned thread counts (flow 11, closure 14,
ECO 8, sign-off 8), beside the four-lane work. Every stage read the same netlist and the same
settings as release 1.0, and gave the same results:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - stage
     - release 1.0 (runs ``route_grid2``, ``route_grid2_closure``, ``eco_grid2``)
     - ``released_check`` at f17c328
   * - floorplan
     - die 197.748 x 257.040 um
     - the same die.mk
   * - placement
     - HPWL 616,671.7 um
     - HPWL 616,671.7 um
   * - detailed route
     - 36,641 / 9,067 / 8,216 / 468 / 15 / 2 / 2 / 0 violations
     - the same, 1 h 19 min at 11 threads
   * - closure round
     - 115 cells added or resized, 112 net pins and 291 scan enable nets rerouted,
       8,896 / 878 / 533 / 26 / 9 / 9 / 0 violations
     - the same
   * - ECO
     - 82 cells (73 slew and capacitance, 9 setup), 81 net pins and 310 scan enable nets
       rerouted, 8,279 violations after the first pass and 0 at the end
     - the same
   * - ``mcs`` sign-off
     - SIGNOFF PASS (``signoff_grid2``)
     - SIGNOFF PASS, 28 passed: setup +16.9 ps, hold +5.0 ps, power 138.17 mW, die 50,829 um2,
       47,988 timed endpoints; runs/signoff.csv byte-equal after ``--record``
   * - ``mcs_eco`` sign-off
     - SIGNOFF PASS (``signoff_eco_grid2``)
     - SIGNOFF PASS, 30 passed: setup +6.5 ps, hold +5.9 ps, power 138.7 mW, rebuilt 5 of 5
       (the hand-off views equal the committed ones), frozen 5 of 5; runs/signoff.csv byte-equal
       after ``--record``

The own checks passed on both databases as they did for the release (four-state check, SLVT 25.7%
of 62,269 and of 62,342 cells, scan flush 32 of 32, no banned instance, macros and pins as
frozen), save the clock tree check. At f17c328 it could not read the flow's settings, because
flow/config.mk now stops without a design file, and so ``make signoff`` ended with exit 2 after 5 h
28 min (15:45 to 21:14, beside the four-lane runs). The check was fixed to pass the level's design
file (commit dcda460) and run again on the two rebuilt databases: 313.4 ps of insertion and 52.2 ps
of skew for ``mcs``, 322.8 ps and 54.5 ps for ``mcs_eco``, as released. A whole ``make signoff``
has not been repeated since that fix.

Commits after f17c328 change inputs of the released flow only as follows: the four-lane RTL rules
(three-lane netlist byte-equal, above), the floorplan digest's list of inputs (flow/config.mk and
the level's own settings added, which changes no result), a fallback in flow/drop_place.tcl, and
make targets of the four-lane derivative and of CI.
