FJORD-PIMC integration notes
============================

``fjord_pimc`` is one flat hard block, instantiated four times at the top, one
per receive branch. These notes are what the top needs from it.

Views
-----

``make views`` writes the GDS, the LEF abstract, Liberty timing models at SS
and FF (each written in a session with one corner loaded), the netlist, the
SPEF and the SDC. The Liberty models are written from constraints without a
driving cell on the clock ports, because the model would otherwise count that
cell into every arc.

Clocks and resets
-----------------

- ``core_clk`` at 1.0 GHz and ``ahb_hclk`` at 400 MHz are asynchronous. The
  block holds every crossing between them.
- ``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles and
  ``ahb_hresetn`` for at least 4 ``ahb_hclk`` cycles, both clocks running.
- ``scan_en`` is 0 in functional mode. Chains 0 to 7 run on ``core_clk``, chain
  8 on ``ahb_hclk``.

Power
-----

- The block's supply pins are its M7 straps, one VDD and one VSS every
  10.8 um, north to south. M8 and M9 are left to the top.
- The top's M8 straps must run east-west at a 21.6 um pitch, VDD at
  y = 5.4 + 21.6k um and VSS at y = 16.2 + 21.6k um in block coordinates, so
  that they cross the block's M7 pins at the points where the block's IR drop
  is analysed.
- The static IR limit of 3% per rail is shared: the block aims at 1.0% at
  those crossings and leaves 2.0% to the top's M8, M9 and bumps, because the
  drops of the levels add.
- For the top's analysis the macros are counted at 2.0 mW for each 256x64 or
  128x64 and 3.5 mW for each 256x128.

Ports
-----

Port budgets are those of the specification (``doc/interface.rst``). Every
input is buffered at the block's edge and every output driven by a buffer.
