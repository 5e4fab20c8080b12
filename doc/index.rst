Sanukite-AOE
============

Sanukite-AOE is the remote atomic and ordering engine that serves one scale-up link port of the accelerator.
Every incoming header is checked for a conflict with lines whose updates are still under way.
Plain writes to a line that is held open are merged, 64-bit atomics are carried out beside the memory,
release, acquire and fence rules are kept for each stream, and completions go back to the link in stream order.
The design targets ASAP7 at 1.0625 GHz and consists of a top, aoe_top, with four placements of one partition, aoe_slice.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partition
   models
   constraints
   floorplan
   verification
   checks
   design_review
   integration
