Run cts_trial: first clock tree on the three-lane placement
===========================================================

This run builds the clock trees on the ``place_lanes3`` database and reads
insertion, skew and timing before routing. The tree uses BUFx12, BUFx8 and
BUFx4 in LVT, clock wires are estimated on M5, and the 26 macro clock pins are
taken off ``clk`` before the tree and hung on the register tree after it. The
SDC is then read again with the tree built, and setup and hold are repaired at
both corners. The stage is ``make cts`` (``flow/cts.mk``), measured with
``scripts/clock_tree.py`` and with OpenSTA reports at both corners.

Tree
----

The tree builder gives ``clk`` two trees, one over the 189 clock gates and
one over the 1,306 ungated flops (``clk_regs``), and balances them by a chain
of ten delay buffers ahead of the register tree. That chain alone is 175 ps
at the fast corner, so the register tree starts 218 ps after the clock port,
and every flop is clocked late::

  [INFO CTS-0011]  Clock net "clk" for macros has 189 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1306 sinks.
  [INFO CTS-0037] Total number of delay buffers: 103
       1   10.1   10.0   16.6  193.9 ^ delaybuf_99_clk/Y (BUFx12_ASAP7_75t_L)

The first attempt hung each macro pin on the nearest register leaf.
Six pins shared one leaf up to 111 um away, and those macros missed hold by
287 ps. Each macro now has a BUFx12 of its own beside its pins, driven from
the net above the nearest leaf. Those buffers still take 152 ps at the fast
corner behind a repair buffer with 16 loads, so the macros are clocked last.

================================ ================ =================
figure                           clk              limit
================================ ================ =================
register arrivals, SS            595 to 1013 ps
macro arrivals, SS               693 to 1064 ps
insertion delay, SS              1064 ps          350 ps
skew, SS                         469 ps           80 ps
port registers (1,395)           -62 to +95 ps
setup skew, SS / FF              488 / 315 ps
hold skew, SS / FF               -370 / -272 ps
reg_clk register arrivals, SS    153 to 165 ps
reg_clk port registers (85)      -5 to +6 ps
reg_clk setup skew, SS / FF      403 / 361 ps
reg_clk hold skew, SS / FF       67 / 37 ps
================================ ================ =================

The arrivals are from ``scripts/clock_tree.py`` with the platform's clock
wire estimate, the skews from ``report_clock_skew`` with the M5 estimate,
which puts the latest flop at 709 ps and the latest macro at 832 ps. The
``reg_clk`` setup figures include its 300 ps uncertainty. For ``reg_clk``
the script also counts the 26 macro pins of ``clk`` and fails on them, so
only its register figures are given.

A second tree was built with ``-no_insertion_delay`` and no repair. The
builder then keeps the clock gates and the flops on one tree of 1,495 sinks
and adds no delay buffers, but the gated branches are not balanced::

  register arrivals: 355.9 to 963.3 ps
  macro arrivals: 398.3 to 738.8 ps
  FAIL skew 607.3 ps over 10287 sinks (limit 80 ps)
  port registers: 1395, mean 493.2 ps, from -137.2 to +113.5 ps of it

Timing
------

Setup is met at both corners after repair (56 cells resized, 8 buffers).
Hold is not. Repair found 7,722 endpoints short of its 10 ps margin, most of
them scan shift paths and macro inputs.

=============================== ============= ============= ==============
figure                          tree, before  after setup   hold repair,
                                repair        repair        stopped
=============================== ============= ============= ==============
setup WNS                       -111.6 ps     +5.1 ps       not read
setup TNS                       -9.7 ns       0             not read
hold WNS                        -245.0 ps     -245.0 ps     -218.7 ps
hold TNS                        -198.9 ns     -211.3 ns     -87.0 ns
hold endpoints                  7,722         4,366         not read
cells                           not counted   60,948        not written
cell area                       not counted   9,310 um2     +1.8%
=============================== ============= ============= ==============

The first and last columns are the repair's own figures, with its 10 ps hold
margin. The middle one is read from the written database without a margin.
The placement had 58,581 cells and 8,860 um2. All are at both corners with the M5 clock estimate. The worst hold paths
are, at SS and at FF::

  u_handle_alloc/pending0_q[202]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  801.8  556.8 -245.0 (VIOLATED)
  u_residue_store/g_bitmap[0].u_low/u_macro/wdata_in[23] (fakeregfile_128x64)  604.7  394.1 -210.6 (VIOLATED)

Hold repair was stopped twice before the end. With the macros straight on a
leaf it ran 9 minutes and 8,000 moves, left the worst path at -240 ps and
added 4.1% area. With the macro buffers it ran 2,240 moves in 4.5 minutes.
The database measured here has setup repair only, so the hold buffers that a
full repair needs are not known. Global routing, overflow and routed WNS were
not run.

Next
----

The skew comes from the tree, and hold repair cannot close it. Neither the
stock split, whose delay chain makes every flop late, nor one tree with
unbalanced gated branches comes near 80 ps. The gated branches need their
own balancing (the gates placed with their flops and the branches built as
listed clock nets), and the depth below the gates should be read from the
tree before the next run. Each macro buffer should be driven from a
leaf-level net beside the macro, not from the long repair net. Hold repair should then start at a skew under 80 ps and be run
to the end, with its buffer count, followed by global routing.
