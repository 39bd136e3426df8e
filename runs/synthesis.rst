First synthesis
===============

The first full synthesis of ``mcs`` counts the standard cells at both accepted
lane counts, so that LANES can be set to the count nearest 50,000 cells. Both
runs use the same RTL and settings and differ only in the top's LANES
parameter (``make synth-count``).

Settings
--------

Yosys maps at the slow corner (CORNER = WC) into LVT, RVT and SLVT cells, LVT
first, so flops and clock gates are LVT. The stock adder map is left out and
SYNTH_ARGS is ``-noabc``, so that one ABC pass maps for delay against the
1111 ps period. DFFHQx4 is not used because it has no scan twin, and every
flop maps to DFFHQNx1 with an inverter on QN. Synthesis is hierarchical,
which keeps the per-unit reset copies and the 16 egress queues apart instead
of merging equal registers across the die. The macros are black boxes from
their Liberty views, and the 190 clock gates are the RTL's own
``mcs_clock_gate`` instances.

These settings were not compared with the stock ones (adder map, ABC inside
the generic pass, flat synthesis). The placed design meets the period with
them, with 36 ps to spare at the slow corner on global-route parasitics (run
``place_lanes3``), so no comparison was run.

Counts
------

Buffers are those that ABC inserts. Global placement removes them, and timing
repair then inserts what the placed design needs.

====== ======= ======= ============= ============ ====== ============ ======
LANES  cells   buffers cells without area (um2)  flops  clock gates  SLVT
                       buffers
====== ======= ======= ============= ============ ====== ============ ======
4      72,585  9,767   62,818        9,520        10,874 190          34.2%
3      61,708  8,358   53,350        8,179        10,204 187          36.1%
====== ======= ======= ============= ============ ====== ============ ======

The count excludes the 18 macros. Flops include the four synchronizer flops
with an asynchronous reset.

Where the cells are
-------------------

================== =========== ===========
unit               LANES = 4   LANES = 3
================== =========== ===========
egress queues (16) 25,008      21,872
lanes              22,009      16,393
handle allocator   6,686       6,372
crossbar           6,582       5,594
intake             3,191       2,957
group table        2,722       2,643
residue store      2,497       1,852
control            2,162       2,162
order tracker      1,474       1,609
================== =========== ===========

The egress queues and the lanes hold two thirds of the cells. The queue
storage (16 queues of eight 40-bit slots and their output registers) does
not depend on LANES, so the flop count falls by only 6% from four lanes to
three.

Lane count
----------

LANES is set to 3, because three lanes come nearest to 50,000 cells whether
the ABC buffers are counted (61,708 against 72,585) or not (53,350 against
62,818). The throughput limit follows the lane count and is restated in the
specification for three lanes.

Die size
--------

``scripts/die_size.py`` sizes the core from the synthesized area with every
flop swapped for its scan twin (SDFHx1 is 25% larger than DFFHQNx1), adds the
macros, and divides by the 48% utilization. The die is 1.3 times as tall as
wide with a 2.16 um margin round the core, so that rows and the M4 tracks of
the macro pins both fall on the core edges.

====== ============== ============= =============== =====================
LANES  cells (um2)    scan adds     macros (um2)    die (um)
====== ============== ============= =============== =====================
4      9,520          792           14,233          202.716 x 263.520
3      8,179          744           14,233          196.074 x 254.880
====== ============== ============= =============== =====================

SLVT
----

ABC picks the flavour of each gate by delay, and a third of the cells came
out SLVT against the limit of 28%. Placement and timing repair change the
mix, so the share is judged on the placed design.
