Muntinlupa-RCM
==============

The ring context manager of a USB4 host router, in ASAP7 at 1.2 GHz.

.. toctree::
   :maxdepth: 2
   :glob:

   plan
   interface
   integration
   design_review
   *
