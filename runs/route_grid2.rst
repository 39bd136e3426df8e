Run route_grid2: the grid's via arrays, scan enable nets and long wires
=======================================================================

Run ``route_grid`` left three classes open (``runs/route_grid.rst``): V8 markers at the grid's
M8 to M9 arrays, setup -7.8 ps and slew on three pins at SS. This run takes the fixes for all
three, from the floorplan to GDS at commit 10ff54e, and closes on the routed database at commit
fc86971. Every step below names its run in runs/runs.csv.

Grid: V8 spacing
----------------

The markers were not inside one array. At each crossing of an M8 strap with an M9 strap of its
net, two via sets stood on top of each other: the core grid's M2 to M9 stack (two cuts on the rail
line) and the spread grid's M8 to M9 array (two rows of ten cuts across the 0.24 um strap). The
GDS at (98.14, 153.93) shows the stack's cut at y 153.880 to 153.920 and the array's row at
153.937 to 153.977, 17 nm apart. A script over the special vias of the floorplan database counted
the V8 cut pairs closer than 57 nm:

============================================== ============= ==========
grid                                           V8 cuts       pairs < 57 nm
============================================== ============= ==========
``route_grid`` (array at every crossing)       424,132       50,378
no spread array, lowest VSS strap moved up     55,582        0
the same with arrays over the macros only      166,962       0
============================================== ============= ==========

The stacks already join each M8 strap to the M9 straps of its net at every crossing over the
rows, since every M8 strap lies over a rail of its own net. So the spread grid lost its own
M8 to M9 connection, and its lowest VSS strap, which lay on the core's lower edge and took clipped
cuts (V8.W.1), starts one pitch up. ``signoff run --only drc`` on the routed database of this run
(``drc_base``) passed: no V8 marker, 81,512 markers in 19 rules that stock blocks break too.

Grid: drop over the macros
--------------------------

The whole sign-off run of the first closure round (``route_grid2_closure_1``, stopped once the
cause was clear) then read::

  fail drop/VDD: 13.722 % (at most 3), 96.1 mV at u_residue_store/g_context[0].u_context/u_macro (26.625, 128.688)
  fail drop/VSS: 41.206 % (at most 3), 288 mV at clock_clk_1_68 (36.234, 132.84)

A map of the worst drop per 20 um square put the whole excess over the macro columns. Over a
macro there are no rows and so no stacks: the arrays that had been removed were the only joint
between M8 and M9 there, and the macros' current now ran along the 0.24 um M8 straps to the
nearest row. ``flow/pdn.tcl`` now gives the macro grid its own M8 to M9 connection, where no
stack can stand. Sign-off's own IR script, run directly on that database with the grid built
again, read 2.43% on VDD and 2.90% on VSS (``ir_macro_arrays``), and the spacing script found no
pair under 57 nm.

The grid of a routed database can be built again in place: signals route on M2 to M7, and a
``pdngen -ripup`` and ``pdngen`` with the new ``pdn.tcl`` gave the same 4,093,409 special shapes
below M8, none added or lost, and added 111,380 V8 cuts over the macros. The closure round now
begins with that rebuild, so the fix reached this run's routed database without a new route.
For this run the floorplan's input digest was stamped again outside make after the change to
``pdn.tcl``; a run from a clean checkout builds the same grid at the floorplan.

Flow to GDS
-----------

Placement and the clock tree repeated those of ``route_grid`` exactly (wns +3.5 ps placed, 1,547
+ 3 hold buffers after the tree, leaf crossings 7,973 to 832). Global route added 141 + 5 hold
buffers (``route_grid``: 120 + 4, at 12 threads against 11 here) and read setup -18.4 ps, hold
+11.9 ps. Detailed route: 36,641 violations after the first pass, 0 after the last, 1 h 9 min at 11
threads. The flow's extraction read setup -12.1 ps and hold -6.2 ps at the end.

Closure round
-------------

``flow/closure.tcl`` now destroys the wires of every scan enable net before its incremental
detailed route, since each earlier round stopped on DRT-1231 at a scan enable pin that the round
had not touched. The round repairs with a setup margin of 15 ps and slew and capacitance margins
of 25%.

The first round (``route_grid2_closure_1``) changed 96 cells: 85 slew buffers on 64 nets, 1 resized,
3 + 1 hold buffers, 6 resized for setup; the flow then read +16.9 ps. Its route of the changed
nets and 291 scan enable nets took 26 minutes at 14 threads with 0 violations. In its sign-off run,
setup and hold were met in both modes at SS and FF (worst setup +18.0 ps at SS; worst hold +5.4 ps
in ``shift`` at FF), but six pins of ``u_residue_store`` were still over the slew limit::

  fail slew/func/SS: 6 pins over; worst u_residue_store/_3394_/Y 0.3582 ns (at most 0.32), u_residue_store/_3383_/Y 0.3566 ns (at most 0.32)

Each is an AO222x2 that drives one write data pin of a register file 137 um away (37.7 fF of
wire). The round's own extraction read the same 359 ps, yet ``repair_design`` passed them:
it reads the wires of the nets from its own estimate, and with parasitics read from SPEF it has
none (``EST-0027: no estimated parasitics. Using wire load models``), so only slew from pin
load is seen. A placement estimate of the same net read 237 ps, under the 240 ps of the margin.
``flow/wire_slew.tcl`` reads the extraction's slew at every signal driver and puts a buffer
halfway to the loads' centre where it is over the limit less the margin (35 drivers on the
routed database before repair, the six among them). ``insert_buffer`` stopped with a
segmentation fault in ``makeNewInstName`` on this database, so the script makes the buffer from
odb calls.

The second round (``route_grid2_closure``, the one that sign-off reads) runs from the same routed
database with the grid rebuild and the wire buffers. It changed 115 cells: the same 85 slew
buffers, 1 resize, 4 hold buffers and 6 setup resizes as the first round, and 19 wire buffers (the
other 16 of the 35 drivers had been buffered by ``repair_design`` before). The route of the
changed nets and the 291 scan enable nets took 19 minutes at 14 threads, 8,896 violations after
the first pass and 0 after the last.

Sign-off
--------

The whole sign-off run on that round (``signoff_grid2``, ``signoff run signoff/mcs.toml -j 9
--record``, figures in runs/signoff.csv) and ``make own-checks``:

==================================== ====================== ======================
figure                               route_grid_closure_1   route_grid2_closure
==================================== ====================== ======================
setup, worst, SS ``func``            -7.8 ps                +16.9 ps
hold, worst (``shift`` at FF)        met                    +5.0 ps
slew at SS, worst                    357 ps (3 pins over)   263.2 ps
static drop VDD / VSS                1.97% / 1.67%          2.43% / 2.90%
V8 markers                           14,214                 0
clk insertion / skew, SS             311.2 / 49.7 ps        313.4 / 52.2 ps
port registers about their mean      -27.0 / +17.0 ps       -27.7 / +17.8 ps
``reg_clk`` insertion / skew         112.3 / 27.4 ps        114.3 / 29.9 ps
SLVT share                           25.7%                  25.7%
scan flush                           32 of 32               32 of 32
==================================== ====================== ======================

The run ended ``SIGNOFF PASS mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (drc: 0 markers beyond 81,761 in 19 rules that stock blocks break too; power
138.2 mW at the workload window). The rows of drc, slack and electrical were taken out of
signoff/pending before it.

The drop on VSS is within the limit but above the 2.5% that the plan aimed at, to leave room for
the kit update. Over the rows each M8 strap now reaches M9 through the two V8 cuts of the core
stack at each crossing, against twenty before; a second via set at the same crossing is what broke
the spacing rule. A wider stack (more columns) would close M3 to M7 tracks under every M9 strap.

Not done in this run
--------------------

- The ECO level. ``make eco`` on this closure round was started after it and had not finished
  when this record was written; ``eco_trial_3`` ran the ECO to GDS on the first round's database.
  It ran later as ``eco_grid2`` (runs/eco.rst).
- The hand-off views, from the ECO block (written later from ``eco_grid2``, runs/eco.rst).
- A run from a clean checkout since the change to ``pdn.tcl``: the floorplan digest was stamped outside
  make, and the closure round's grid rebuild brought the change to the routed database. Later, run
  ``clean_build_4`` (runs/clean_build.rst) built this run and its closure round again from an empty
  build/ through make: equal detailed-route passes, equal DEF components and signal nets, and every
  sign-off figure equal.
