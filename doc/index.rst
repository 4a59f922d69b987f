.. ============================================================================
.. index.rst : Kakamega-OFB documents
.. ============================================================================

============
Kakamega-OFB
============

Kakamega-OFB is the OTUCn-M frame builder of an 800G coherent transport DSP,
in ASAP7 at 1.5 GHz. It interleaves eight 100G OTUC slices, stripped of their
unequipped tributary slots, into one line frame of 120 to 160 slots on a
640-bit bus. The documents below specify it and its hand-off.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   floorplan
   partition_budgets
   release_notes
