Arnsberg-PCBF
=============

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array
correlator chip, built on ASAP7 for 1.0 GHz with the long-life set-up.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release
