Ottoman-SGC
===========

Ottoman-SGC is the quantized sparse gradient codec of the training NIC, one
block per 200G port. It merges the peers' INT4 gradient blocks into 32-bit
accumulators and sends each slot, requantized with error feedback, when its
last peer has arrived. It is built in ASAP7 for 1.1 GHz, and the same layout
is also signed off at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   floorplan
   budgets
   verification
   eco
   design_review
