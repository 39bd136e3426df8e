Barbacena-MCS
=============

Barbacena-MCS is the multicast replication scheduler of a 51.2 Tb/s switch, one instance for each
quadrant of its 16 ingress pipelines. It takes descriptors from four ingress pipelines and returns
from the recirculation path, looks up each multicast group in a table of 2,048 groups, and sends
one copy to every egress pipeline that the group names, serving wide groups over up to four
generations through recirculation. The block is a flat ASAP7 design at 900 MHz with about 50,000
standard cells and 18 SRAM macros.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   flow
   eco
   protocol_models
   design_review
   own_checks
