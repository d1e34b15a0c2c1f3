==========
Tazawa-RSQ
==========

Tazawa-RSQ is the write-combining receive resequencer and L2 tag probe of a GPU
fabric endpoint, built in ASAP7 at 1.0625 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
