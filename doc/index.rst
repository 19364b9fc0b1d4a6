Modbury-SST
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   microarchitecture
   integration
   verification
   design_review
