AFF anti-flicker event filter
=============================

The AFF drops the event bursts that LED signals and street lamps cause in an automotive event-vision sensor. It sits
on the sensor's logic die between the pixel-array readout and the event formatter, and it is built as four identical
quadrant partitions under one top, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   quadrant
   top
   constraints
   floorplan
   integration
   models
   design_review
   verification
