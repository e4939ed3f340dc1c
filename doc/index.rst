Quogue-SRME
===========

Quogue-SRME is the model engine of one emulated three-phase switched-reluctance
machine in the drive tester chip, built in IHP SG13G2 at 115 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   eco
   design_review
