Tain-PWO
========

Tain-PWO orders the posted writes of one PCIe root complex on their way to
eight LLC banks.

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   constraints
   design_review
   integration
   verification
