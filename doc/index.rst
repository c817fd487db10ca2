Paignton-RVC
============

Paignton-RVC is the remote victim cache controller of one LLC slice, with a
forwarded-clock link to a stacked SRAM die, built as one flat ASAP7 block
named ``rvc``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   tx_lanes
   scan
   integration
   verification
   design_review
