CEQ
===

The CEQ is a four-port conflating egress queue for a market-data
distribution switch, built in ASAP7 at 833.3 MHz as a top level with four
hardened port partitions.

.. toctree::
   :maxdepth: 2

   spec
   interface
   partition
   top
   models
   floorplan
   flow
   scan
   backend
   measurements
   integration
   design_review
