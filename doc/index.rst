Shiso-CKPT
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   protocol_model
