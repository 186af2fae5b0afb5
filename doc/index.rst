BGA void analyzer
=================

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   integration
   design_review
   vote_models
   model
   verification
   dft
   closure
