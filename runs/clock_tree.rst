Runs cts_a to cts_v5: a clock tree over leaf drivers
====================================================

The first tree (``cts_trial``) came from the flow's tree builder, which split
the 189 clock gates from the ungated flops and balanced the two by a chain of
delay buffers. Its skew was 469 ps and its insertion delay 1,064 ps at SS.
These runs replace it, step by step, with a tree that the project builds
itself (``flow/clock_tree.tcl``). All of them start from the ``place_lanes3``
database and stop before timing repair, except ``cts_r``.

Structure
---------

Every sink reaches the tree through one leaf driver of at most 16 sinks
spanning at most 40 um, placed at the middle of its sinks. A gated group is served by clones of its
clock gate (ICGx4), so the gates stay at leaf level as the plan asks, ungated
flops by BUFx12f buffers, and each macro clock pin by a BUFx12f of its own
beside the pin. Above the 755 leaf drivers the script builds levels of 128,
32, 8 and 2 buffers by bisection into groups of equal count, a root at the
middle, and a BUFx24 at the clock pin that drives the trunk to the root. The
flow's tree builder is then given the two port nets only, and skips them::

  [WARNING CTS-0041] Net "clk" has 1 sinks. Skipping...
  [WARNING CTS-0041] Net "reg_clk" has 1 sinks. Skipping...

The script then times the tree with placed wires at both corners, upsizes a
leaf whose flops see more than 75 ps of slew, upsizes the buffers above the
latest groups and downsizes those above the earliest ones, never below BUFx4.
The nets above the two lowest levels get double width and spacing.

Figures
-------

Arrivals are at SS over the 10,261 register and 26 macro clock pins of
``clk``. "Platform RC" is the kit's clock wire estimate (51 ohm/um), "M5" the
estimate for M5 (19 ohm/um), and "GRT" a global route of the database with
its layer parasitics, which is the nearest to the routed figures.

========== =================================================== ========== ============ ========= ===========
run        tree                                                parasitics arrivals, ps skew, ps insertion
========== =================================================== ========== ============ ========= ===========
cts_trial  flow's builder, gates and flops split               platform   595 to 1064  469       1064
cts_a      leaf gates (ICGx2, 20 flops), flow's builder above  platform   397 to 660   263       660
cts_c      own levels of 64, 16 and 4, no pin buffer           platform   380 to 494   114       494
cts_d      levels of 128, 32 and 8, ICGx4 of 16, pin buffer    M5         299 to 377   78        377
cts_r      cts_d, balanced down to BUFx2, repaired, routed     GRT        331 to 406   75        406
cts_v3     root split two ways, BUFx24 at the pin              GRT        314 to 397   82        397
cts_v4     cts_v3, balanced down to BUFx4                      GRT        335 to 399   64        399
cts_v5     one level of 32 BUFx24 above the leaves             GRT        306 to 399   93        399
========== =================================================== ========== ============ ========= ===========

Restricting clock nets to M5 to M7 in the global route of ``cts_r`` moved
every arrival by about 14 ps (318 to 392 ps), and M4 to M7 by none. The
leaf gates and the flops below them are not restricted, since each flop pin
would then need a via stack from M5.

The latest path of ``cts_v3`` at global route shows where the time goes
(input arrival and output arrival of each stage, ps)::

  clock_clk_port   BUFx24    10.6   42.8
  clock_clk_root   BUFx24    77.6  127.4   trunk of 128 um, 107 ps slew at the root
  clock_clk_4_0    BUFx24   136.3  176.4
  clock_clk_3_0    BUFx24   192.8  237.3
  clock_clk_2_0    BUFx16f  250.0  286.5
  clock_clk_1_1    BUFx24   294.8  333.2
  clock_leaf_1     BUFx6f   342.0  380.1   16 flops spread over the control band
  flop CLK                  396.7

Each of the seven stages takes 30 to 50 ps and the wires add about 80 ps,
so the insertion delay stays near 400 ps whatever the fanouts. The trunk
alone costs 35 ps before the root. Skew is within the 80 ps target once the
buffers above the leaves are balanced, but the insertion delay misses 350 ps
by about 50 ps in every variant.

Timing with the tree
--------------------

``cts_r`` was repaired after the tree with the SDC read again, at both
corners. Setup needed 16 resizes, and hold 5,276 buffers (1.6% of area),
nearly all on scan-in pins, since chains are stitched by place and cross
leaf groups. After global routing, with no overflow (21.8% of the M2 to M7
resources), repair left setup at +0.02 ps and added 401 hold buffers.

Routed
------

The runs ``route_spaced`` and ``route_closure_1`` (``runs/route.rst``) use
this tree with leaf groups limited to 40 um and leaves upsized above 60 ps of
estimated slew, which took the global-route arrivals from 312 to 382 ps down
to 313 to 358 ps and the worst clock pin slew at TT from 85 to 45 ps. On the
extracted routed design ``make clock-tree`` measured:

=================================== ================ ================ ==========
figure                              route_spaced     route_closure_1  limit
=================================== ================ ================ ==========
clk register arrivals, SS           292.1 to 354.4   292.1 to 353.7
clk macro arrivals, SS              310.4 to 337.5   310.4 to 337.6
clk insertion delay                 354.4 ps         353.7 ps         350 ps
clk skew, 10,335 sinks              62.4 ps          61.6 ps          80 ps
port registers about their mean     -29.0 to +26.1   -26.1 to +16.5
reg_clk insertion and skew          115.9, 23.5 ps   115.9, 23.5 ps
=================================== ================ ================ ==========

The sign-off run's clocks check passed on both (clock pin slew and port
registers at every corner). The insertion delay misses by 3.7 ps. The
latest flop of ``route_closure_1`` is clocked through seven stages, of which
the third-level buffer takes 61 to 71 ps because it drives four branches
across a quarter of the die; a repeater on those branches, or a root nearer
the middle of the sinks, is the next step. The three structures tried (the
flow's builder, levels over leaf drivers, and the two-way root with spans
limited) gave 1064, about 400 and 354 ps.

Run route_grid: SLVT levels above the leaves
--------------------------------------------

The latest path of ``route_closure_1`` spent about 250 ps in seven buffer stages and about
100 ps in wires. Fewer levels had been tried (``cts_v5``) and left the wires longer, so this
attempt keeps the structure and makes every buffer above the leaves SLVT: the pin buffer, the
root and the levels of 2, 8, 32 and 128 (``CLOCK_TREE_LEVELS_clk``, ``CLOCK_TREE_ROOT``,
``CLOCK_TREE_PORT_BUFFER`` and ``CLOCK_BALANCE_SIZES`` in ``flow/config.mk``). The leaf clock
gates and leaf buffers stay LVT, so that gated and ungated groups keep the same leaf delay, and
the kit update, which bans SLVT clock gates, does not touch the tree. The buffers add about 0.3%
to the SLVT share.

============================ ================ ================
figure, SS, extracted        route_closure_1  route_grid
============================ ================ ================
clk insertion delay          353.7 ps         311.2 ps
clk skew, 10,335 sinks       61.6 ps          49.7 ps
third-level buffer           61 to 71 ps      32.7 ps
SLVT share of the cells      24.2%            25.7%
============================ ================ ================

The figures are ``make own-checks`` on the first closure round of ``route_grid``; the stage
table is in ``runs/route_grid.rst``. The 1,443 port registers of ``clk`` lie within -27.0 and
+17.0 ps of their mean of 288.5 ps (``route_closure_1``: -26.1 and +16.5 ps), and the 87 of
``reg_clk`` within -14.5 and +12.8 ps of 99.4 ps. The sign-off run's clocks check passed.
