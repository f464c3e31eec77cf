Dingle-ED
=========

Dingle-ED is the six-engine CABAC entropy decoder and ROI-layer syntax parser of the NVR decoder SoC, built
in ASAP7 at 1.11 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   syntax
   units
   verification
   integration
   design_review
