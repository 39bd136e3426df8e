Own checks
==========

The sign-off command judges the bench, equivalence, crossings, timing, layout and power of the
block. Four short scripts in scripts/ measure the targets that it does not: a four-state
simulation after reset, the SLVT share of cells, the insertion delay and skew of the core clock
tree, and a shift through every scan chain. A fifth, flow/reset_reach.tcl, lists what each reset
pin reaches within a cycle. They are run from the repository root through the make targets in
flow/own_checks.mk, and their outputs go to build/checks/own/.

Each script prints what it read and then one line per result, starting with PASS or FAIL. It exits
with 1 on any miss, and also when an input is missing, a line of its input or of the tool's output
cannot be parsed, or a tool stops with an error. A check that cannot run therefore fails.

.. list-table::
   :header-rows: 1
   :widths: 18 42 18 22

   * - Script
     - Checks
     - Limit
     - Make target
   * - xcheck.py
     - Control outputs stay known after both resets, in RTL or in a netlist
     - No X or Z
     - ``xcheck``, ``xcheck-netlist``
   * - slvt_share.py
     - Share of SLVT standard cells
     - 28%
     - ``slvt-share``
   * - clock_tree.py
     - Insertion delay and skew of ``clk`` at the slow corner
     - 350 ps, 80 ps
     - ``clock-tree``
   * - scan_flush.py
     - A pattern shifts through every chain in exactly its length
     - Every chain
     - ``scan-flush``
   * - reset_reach.tcl
     - Flops and clock gates that a reset pin reaches within a cycle, in functional mode
     - Only the synchronizer's first flop
     - ``reset-reach``, ``reset-reach-synth``, ``reset-reach-synth-l4``

Make variables choose the inputs. ``FINAL_ODB`` defaults to the routed database in the flow's
results folder. The clock tree is measured on ``CLOCK_ODB``, by default the same database, with
the parasitics that the flow extracted from it (``CLOCK_SPEF``, 6_final.spef beside it). The
four-state simulation of a netlist reads ``FINAL_ODB``, since only a database after placement
has its scan chains stitched.

Four-state simulation
---------------------

xcheck.py builds tb/xcheck_tb.sv with Icarus Verilog (``-g2012``) around the RTL files of
design.json, or around a netlist given with ``--netlist``. The macros take their models from
macros/, and standard cells, the clock gate ICGx1_ASAP7_75t_L included, take the PDK's own
Verilog models. The PDK ships RVT models only, so a copy with the names of the LVT and SLVT cells
is written under build/ at run time. Icarus reads these models and reports only that it ignores
the ``ifnone`` timing paths of the sequential cells, which carry no function.

The testbench starts with ``rst_n`` and ``reg_rst_n`` asserted and every input at a known value,
releases both, and then writes two groups and the threshold, reads registers back, and sends three
descriptors. One of them splits, and the testbench sends each copy that carries a handle back on
the return port. From the release of the second reset on, every ready and valid output,
``reg_ack`` and every bit of ``scan_out`` is sampled on each falling edge of either clock, for
1000 ``clk`` cycles. The run must see three descriptors accepted and at least one return and one
copy transferred, so that a block that does nothing cannot pass.

.. code-block:: sh

   make xcheck
   make xcheck-netlist FINAL_ODB=build/flow/results/asap7/mcs/base/6_final.odb

The option ``--patch FILE`` applies a patch to copies of the RTL files that it names, under
build/, and simulates those copies in their place.

Reset reach
-----------

Either reset may fall at any point of a cycle (Interface, Resets). A flop or a clock gate enable
that a reset pin reaches through logic within a cycle can take the fall at an edge while a
neighbour that takes part in the same decision sees it only after the edge, or go metastable, so
in functional mode each pin may reach only the first flop of its own synchronizer
(Specification, Clocks and resets). flow/reset_reach.tcl, run by OpenSTA (``sta``), reads a
gate-level netlist with the slow Liberty of the stock kit and the macros' views, creates ``clk``
at 1.111 ns and ``reg_clk`` at 10 ns as asynchronous clocks, holds ``test_mode`` and ``scan_en``
at 0, and puts each reset pin at its clock's edge. It then finds every endpoint of a path from each
pin, through logic and through the asynchronous set and clear arcs of flops alike, constrained
or not, and writes one line for each to reset_reach.tsv. It fails on any endpoint that is not a
flop named ``u_reset_sync.sample_q`` of a synchronizer, on a pin that reaches nothing, and on a
netlist that does not link or a port that is missing. For each synchronizer flop found it also
prints the worst slack of the paths that the flop launches, which is the time that its output has
to settle after an edge that meets the fall; that figure judges nothing, since sign-off times
those paths. With ``REACH_SPEF`` the parasitics are read and the clocks propagated.

``make reset-reach`` runs it on the level's final netlist with its extraction (one of the own
checks), ``make reset-reach-synth`` and ``make reset-reach-synth-l4`` on the synthesized netlist
of each size, in CI. ``make reset-reach-selftest``, also in CI, runs it on three netlists in
tests/cases/: reset_reach_good.v must pass; reset_reach_clear.v, where the load enable comes from
a flop that the pin clears at once, and reset_reach_direct.v, where the pin gates a load enable
straight, must fail.

SLVT share
----------

slvt_share.py counts the instances of standard cells by threshold voltage, taken from the
``_L``, ``_R`` and ``_SL`` endings of the cell names, and fails when the SLVT share is above 28%.
Fill, tap and decap cells are left out of the count, as are the macros, and the number left out is
printed. A netlist is read statement by statement and flattened, so a module that is placed twice
counts twice. For an .odb the script runs itself again in ``openroad -python``.

.. code-block:: sh

   make slvt-share FINAL_ODB=build/flow/results/asap7/mcs/base/3_place.odb

Clock tree
----------

clock_tree.py runs OpenROAD on a database after clock tree synthesis. It reads the slow corner's
Liberty files and the SDC that flow/config.mk gives the flow, sets ``clock_tree_built`` before
reading the SDC and propagates every clock. Parasitics are estimated from the placement unless a
SPEF file is given with ``--spef``. The sinks of a clock are found by tracing from its port
through buffers, inverters and clock gates: the clock pins of every register, and for ``clk`` the
26 clock pins of the macros (``clk`` of the eight fakeram_256x128 and the two fakeram7_256x34,
``rclk`` and ``wclk`` of the eight fakeregfile_128x64). The script fails on any other load of the
tree, on a register or macro clock pin that no clock reaches, and unless ``clk`` reaches exactly
these 26 macro pins and ``reg_clk`` none. ``make clock-tree`` measures both clocks; the limits
below apply to ``clk``, and the figures of ``reg_clk`` are printed without a limit.

The arrival at each sink is the late arrival of the rising edge, with the derates of the SDC.
Insertion delay is the largest arrival and skew the difference between the largest and the
smallest. The script also prints the mean arrival at the port registers (those on paths from the
data inputs or to the outputs, scan ports aside) and their spread about that mean. That figure has
no limit here, because the sign-off command judges port skew.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Figure
     - Limit
   * - Insertion delay of ``clk``
     - 350 ps
   * - Skew over registers and macro clock pins
     - 80 ps

The arrivals are written to arrivals.tsv, with the columns kind, pin, arrival_ps and
port_register, and ``--arrivals FILE`` judges such a table instead of a database. ``--ideal``
leaves the clocks ideal, which serves to try the script on a placed database before a tree
exists. OpenSTA then still counts the delays of the clock port's driving cell and of the clock
gates into the unbuffered nets, so the figures of such a run say nothing about the tree.

.. code-block:: sh

   make clock-tree CLOCK_ODB=build/flow/results/asap7/mcs/base/4_cts.odb CLOCK_SPEF=

Scan shift
----------

scan_flush.py simulates the shift mode of a netlist with stitched chains in Icarus Verilog, with
the PDK's cell models as above. Given an .odb, it first writes the netlist with OpenROAD. The
chain map scan_chains.tsv, which the stitching step writes beside the database, gives each chain's
clock and its flops in order. Every flop must be an SDFH cell, whose only output is QN, so each
stage inverts and a chain of odd length inverts the pattern.

Both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high and both resets released. A
random pattern is shifted into every ``scan_in`` bit for the length of the longest chain plus 64
cycles. For each chain, the script finds the delay and inversion at which its ``scan_out`` bit
repeats the pattern over at least 64 cycles, and passes the chain only when that delay is exactly
the chain's length and the inversion is that of its stages. It also fails unless every scan flop
of the netlist is in exactly one chain and every ``scan_in`` bit has a chain.

.. code-block:: sh

   make scan-flush FINAL_ODB=build/flow/results/asap7/mcs/base/3_place.odb

Lane count and drop at placement
--------------------------------

scripts/check_lanes.py counts the lanes of a synthesized netlist, the distinct ``g_lane[N]``
blocks of the top, and compares them with the ``MCS_LANES`` define of the level's design file (3
where the file gives none). The flow runs it after every synthesis, and ``make
check-lanes-selftest`` runs it on the three-lane netlist against design_l4.json, where it must
print ``FAIL lanes`` and exit with 1.

``make drop-place`` (``make drop-l4`` for the derivative) estimates the static drop of a placed
database, which sign-off's ``ir`` cannot judge before routing. A sign-off power run on the placed
database writes the workload's activity and then stops at the extraction, which is expected.
flow/drop_place.tcl gives each cell its power from the timer with that activity at TT, each macro
the power of the limits, M8 and M9 sign-off's resistance, and feeds each net only at the sources
of the sign-off configuration, and OpenROAD's ``analyze_power_grid`` reports the worst drop of each
net. scripts/drop_map.py draws the worst drop in each 4 um square. The estimate leaves out the
clock tree and the hold buffers and is not sign-off's: on the released block's placement it read
3.05% on VDD and 5.67% on VSS where sign-off read 2.43% and 2.90% after routing, and it serves to
compare grids.

Self-test
---------

``make own-checks-selftest`` runs each script on a bad input in tests/cases/ and passes only when
each exits with 1 and prints the expected failure. The intact tiny netlist must pass.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Script
     - Bad input
     - Expected line
   * - xcheck.py
     - xcheck_no_reset.patch removes the reset of the egress output valid flop
     - ``FAIL egr0_valid unknown``
   * - slvt_share.py
     - slvt_heavy.v, six cells of which three are SLVT, in two levels
     - ``FAIL slvt share``
   * - clock_tree.py
     - clock_arrivals_bad.tsv, one register at 383.6 ps and 134.1 ps of skew
     - ``FAIL skew``
   * - scan_flush.py
     - scan_tiny_broken.v, in which chain 0 skips its middle flop
     - ``FAIL chain 0``
   * - scan_flush.py
     - scan_tiny.v, two chains of three and two flops, one behind a clock gate
     - ``PASS scan flush``
