Volery-CCE
==========

Volery-CCE is the two-phase allreduce requester of one scale-up plane, hardened in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partitions
   integration
   design_review
   models
   verification
   release
