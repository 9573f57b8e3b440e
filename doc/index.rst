Cinnabar-RLP
============

Cinnabar-RLP is the range-line processor of a side-scan sonar towfish, a full
chip in IHP SG13G2 with 74 pads, eleven single-port SRAMs and a 118 MHz core
(releases 1.0 to 1.6) or a 130 MHz core (releases 2.0 to 2.2, the 130 MHz grade).
It pulse-compresses the port and starboard baseband samples against each
side's chirp replica, tracks the bottom, and sends one 8-bit ground-range line
per side per ping to the host.

.. toctree::
   :maxdepth: 2

   interface
   arithmetic
   specification
   floorplan
   model
   verification
   design_review
   integration
   pad_map
   signoff
   release
