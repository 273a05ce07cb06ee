cleburne-sla
============

.. toctree::
   :maxdepth: 1

   specification
   interface
   implementation
   design_review
   transmit_control
   shaping_engine
   lanes
   correlator
   crossings
   model
   verification
   integration
