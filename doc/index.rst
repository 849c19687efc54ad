Ibanda-AGU
==========

Ibanda-AGU is the Hadamard-rotated INT4 attention-score unit of the inference
accelerator, one for each compute cluster. It turns BF16 query and key vectors
into BF16 scores at eight scores a cycle on a 1.06 GHz core clock in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
