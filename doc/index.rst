Muntinlupa-RCM
==============

The ring context manager of a USB4 host router, in ASAP7 at 1.2 GHz, with its eight slices on a
switched supply.

.. toctree::
   :maxdepth: 2
   :glob:

   plan
   interface
   integration
   handoff
   design_review
   protocol_models
   verification_own
   *
