Fabric routing unit
===================

.. toctree::
   :maxdepth: 2

   spec
   interface
   registers
   integration
   design_review
