ILAMA-EVB
=========

ILAMA-EVB is the four-lane track-parameter decompressor and event builder of the trigger
interface chip, implemented in IHP SG13G2 at 117.5 MHz (releases 1.0 and 1.1) and at 125 MHz
(release 1.2, a speed grade).

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   design_review
   integration
