FJORD-PIMC integration notes
============================

``fjord_pimc`` is one flat hard block. The radio-unit top carries four
instances, one per receive branch, and all four share one set of views. These
notes give what the top needs to place, connect, power and time them. Every
figure comes from ``r28`` (``runs/r28_new_rtl.rst``), the RTL of
``aeccb24`` laid out by the committed flow from an empty checkout, which signs
off (``SIGNOFF PASS``), unless another run is named; the last section says what the sign-off does not cover. Timing through the
SRAMs rests on their typical-only models with a 10% derate, and their power
is an assumed figure, so every figure that depends on them is an estimate.

Views
-----

``make views`` writes the hand-off views from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``6_final.gds``
     - the fakeram macros stay empty cells
   * - abstract
     - ``views/fjord_pimc.lef``
     - pins and obstructions on M1 to M7
   * - timing
     - ``views/fjord_pimc_SS.lib``, ``views/fjord_pimc_FF.lib``
     - one corner a session, functional mode, ideal drivers
   * - netlist
     - ``6_final.v``
     - with the scan flops and chains
   * - parasitics
     - ``6_final.spef``
     -
   * - constraints
     - ``views/fjord_pimc_func.sdc``, ``views/fjord_pimc_shift.sdc``
     - the block's constraints of each mode, written out at SS

``make check-views`` reads the views back as the top will. It checks that the
LEF, each Liberty and the netlist have the same ports, directions and bus
ranges, that the supply pins are in the LEF alone, that the abstract has the
layout's outline and pin shapes, and that every Liberty setup, hold and
clock-to-output figure matches the block's own port path at that corner within
5 ps, bit by bit. It does not read the GDS, the SPEF or the SDC views. On the
views of ``r28`` it passes, with the worst arc 3.9 ps from the block's own
path at SS and 5.0 ps at FF, both on ``evt_done``'s clock-to-output, the FF
one at the tolerance (``r27``: 2.2 and 1.9 ps; ``r09``: 1.5 and 1.4 ps). On ``r08``'s views it failed: both Liberty
files carried ``VDD`` and ``VSS`` as signal inputs, and the clock-to-output
tables counted the 5 fF port load twice (8.2 ps late at SS). ``make views``
now removes the supply pins from the models and takes the load out of the
parasitics before it writes them.

The Liberty models carry no on-chip variation, and they give one, the latest,
clock-to-output figure. Against the block's own paths with the sign-off's 5%
derates (and the views' ideal drivers), ``make check-views`` measured on
``r28``:

.. list-table::
   :header-rows: 1

   * - the block needs more than the Liberty gives
     - SS
     - FF
   * - input setup
     - 42.2 ps (``ul_valid``)
     - 26.9 ps
   * - input hold
     - 40.8 ps (``evt_data[27]``)
     - 23.4 ps
   * - latest clock to output
     - 44.4 ps (``evt_done``)
     - 28.2 ps
   * - earliest clock to output, below the Liberty's figure
     - 87.6 ps (``ahb_hresp``)
     - 49.0 ps

The top's own 5% derate on cell delays adds about as much to the
clock-to-output arcs (about 37 ps on 740 ps at SS, read on ``r09``). It does not reach the input
constraints, which are check arcs. We therefore ask the top to keep the input
setup and hold amounts above as margin on the paths into each instance, and
the earliest-output amount as hold margin at the registers that capture the
block's outputs.

Outline and pins
----------------

The die is 231.282 x 154.440 um with the core 1.08 um inside it on every side
(``FLOORPLAN_CORE_WIDTH``, ``FLOORPLAN_CORE_HEIGHT`` and
``FLOORPLAN_CORE_MARGIN``). The six SRAMs stand in one row on the south edge,
which has no pins. Pins are 0.024 um wide, four tracks apart, and groups are
centred on the free part of their edge. The LEF gives every position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order along the edge
     - span in ``r09``
   * - west
     - M4
     - ``ref_a_valid``, ``ref_a_data``, ``ref_b_valid``, ``ref_b_data``,
       ``ul_valid``, ``ul_data`` (south to north)
     - y = 108.9 to 130.6 um
   * - north
     - M5
     - ``evt_valid``, ``evt_data``, ``evt_done``, ``evt_hit``,
       ``core_rst_n``, ``core_clk``, ``ahb_hclk``, ``ahb_hresetn``,
       ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata`` (west to east)
     - x = 96.3 to 131.5 um
   * - east
     - M4
     - ``cln_valid``, ``cln_data``, ``scan_en``, ``scan_in``, ``scan_out``
       (south to north)
     - y = 113.0 to 126.6 um
   * - south
     -
     - none
     -

The reference and uplink pins face west because the crest-reduction block
abuts there, and the cleaned output faces east towards the fronthaul framer.
The block routes on M1 to M7, and M8 and M9 over it belong to the top.

Power
-----

The supply pins are the block's M7 straps, which run the full core height.
Each net has one strap every ``PDN_M7_PITCH`` (10.8 um), ``PDN_M7_WIDTH``
(0.544 um) wide. The VDD straps are centred on the core, at
x = 1.998 + 10.8k um (k = 0 to 21), and the VSS straps lie halfway between
them, at x = 7.398 + 10.8k um (k = 0 to 20).

The top must run M8 straps east-west across each instance, one VDD and one
VSS every ``PDN_TOP_M8_PITCH`` (10.8 um), at exactly these rows in block
coordinates:

.. list-table::
   :header-rows: 1

   * - net
     - M8 strap centre lines
     - straps
     - crossings with the block's M7 pins
   * - VDD
     - y = 1.620 + 10.8k um, k = 0 to 14
     - 15
     - 330
   * - VSS
     - y = 7.020 + 10.8k um, k = 0 to 13
     - 14
     - 294

The grid stage writes these rows to ``reports/top_straps.txt`` and every
crossing to ``reports/ir_sources.toml``, and the sign-off configuration
analyses the block's IR drop fed at those crossings. The rows follow the
instance's orientation. They differ from ``r08``'s (21.6 um pitch, VDD at
y = 5.4 + 21.6k um), which left the block's north-east corner 13.7 um from
its nearest VDD feed point.

The specification allows 3% static IR drop per rail. The drops of the two
levels add, so the block takes 1.0% at the M7/M8 crossings and leaves 2.0% to
the top's M8, M9 and bumps. In ``r28`` the block's worst drop was 0.407% of
the supply on VDD and 0.393% on VSS (sign-off, fed at those crossings), an
estimate that rests on the macro figures below (``r27``: 0.538%; ``r09``:
0.718%; ``r08``, on the earlier grid: 1.047% on VDD).

For the top's IR analysis the macros are counted at these assumed figures,
18.0 mW an instance. Sign-off put the whole instance at 39.3 mW in ``r28``
(typical corner, workload activity, macros included at these figures;
``r27``: 39.4 mW).

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - assumed power
   * - ``fakeram_256x64``
     - ``u_pmat``
     - 2.0 mW
   * - ``fakeram7_128x64``
     - ``u_csnap``
     - 2.0 mW
   * - ``fakeram_256x128``
     - ``u_snap0`` to ``u_snap3``
     - 3.5 mW each

Clocks
------

``core_clk`` (1.0 GHz) and ``ahb_hclk`` (400 MHz) are asynchronous. The block
holds the only crossing between them, so the top may drive them from unrelated
sources. In scan shift both run at 100 MHz.

The port budgets count from the mean clock arrival at the block's registers,
not from its clock pin. The top must therefore treat each instance's clock pin
as a sink with an insertion delay of that mean, and balance its own registers
on the block's port paths against it. The Liberty's clock tree figures give
the spread.

.. list-table::
   :header-rows: 1

   * - clock
     - registers after the pin, SS
     - registers after the pin, FF
     - mean at SS, TT, FF (sign-off)
   * - ``core_clk``
     - 513.7 to 601.5 ps
     - 290.7 to 357.4 ps
     - 559.4, 411.0, 325.6 ps
   * - ``ahb_hclk``
     - 144.9 to 155.6 ps
     - 85.1 to 92.9 ps
     - 149.4, 110.4, 88.3 ps

The ranges are the flow's, on the routed and extracted database before the
ECO; the means are sign-off's. The registers on the block's ports must lie
within 50 ps of that mean (5% of the core period). In ``r28`` the worst was
42.1 ps at SS (sign-off; 35.4 at TT, 31.8 at FF), from -41.2 to +42.1 ps
about the mean at SS on the routed database before the ECO; the ECO's clock
swaps put none of the port registers that they delay more than 40.1 ps after
it.

Note that with ideal clocks OpenSTA takes the Liberty's clock tree delay off
every arc of the instance ("macro clock tree delay"), as if the top's tree
already delivered the pin that much early. With propagated clocks after the
top's tree is built, the arcs count from the pin.

Resets
------

Both resets are asynchronous, active low, and enter a two-flop synchronizer in
their own domain. The top needs no release timing, and the block bounds only
the wire from each pin to its synchronizer (1,000 ps). If ``core_rst_n`` is
first sampled high at edge ``z``, the core leaves reset at ``z + 1`` and
accepts its first valid at ``z + 2``. The fabric leaves reset the same way.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with ``ahb_hclk`` running
     - clears the sample path, coefficients, RLS weights, cache tags and every
       register, then rewrites ``P`` over 256 cycles. The sample and event
       ports ignore valids and the outputs are low, and every AHB transfer gets
       ERROR. A transfer in flight ends OKAY with data from before the reset,
       or ERROR.
   * - ``ahb_hresetn``
     - 4 ``ahb_hclk`` cycles, with ``core_clk`` running
     - the slave drives ``ahb_hreadyout`` high and accepts nothing. A transfer
       in flight ends as the interface specification's Requests that meet
       gives, and one whose address phase falls in the first two cycles after
       release gets ERROR. The core keeps running.

After a core reset the coefficients are zero until the first RLS update, so
the cleaned output equals the uplink input.

Port budgets
------------

The budgets are the specification's. An input budget is the latest arrival at
the pin after the mean register edge, and an output budget is the time left to
the top after the pin. Every minimum delay is 0. They assume a
``BUFx4_ASAP7_75t_L`` driving every input, the clocks included, and 5 fF on
every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
   * - ``ref_a_*``, ``ref_b_*``
     - ``core_clk``
     - input 400 ps
   * - ``ul_*``
     - ``core_clk``
     - input 450 ps
   * - ``cln_*``
     - ``core_clk``
     - output 550 ps
   * - ``evt_valid``, ``evt_data``, ``evt_done``, ``evt_hit``
     - ``core_clk``
     - 500 ps both ways
   * - ``ahb_*``
     - ``ahb_hclk``
     - 1,250 ps both ways (half the period)
   * - ``scan_en`` and the core chains' ``scan_in``, ``scan_out``
     - ``core_clk``
     - 500 ps
   * - the fabric chain's ``scan_in``, ``scan_out``
     - ``ahb_hclk``
     - 1,250 ps

In ``shift`` every port has half of the 10 ns period against its own domain's
clock, and ``scan_en`` is timed against ``core_clk`` alone.

Scan
----

The block has ``SCAN_CORE_CHAINS`` chains on ``core_clk`` and
``SCAN_FABRIC_CHAINS`` on ``ahb_hclk``, and the fabric chain takes the highest
index of ``scan_in`` and ``scan_out``. In ``r28`` that is twelve core chains
of 1,372 flops and one fabric chain of 134 on ``scan_in[12]`` and
``scan_out[12]``. The build's scan chains report gives each chain's order,
and ``make scan-flush`` each chain's polarity.

- In functional mode the top must hold ``scan_en`` at 0. The block's
  functional constraints hold it there by case analysis.
- In shift the top holds ``scan_en`` at 1 and runs both clocks at 100 MHz.
  The shift constraints apply the 1 at the flops and at the scan-output gates
  and time ``scan_en`` from its pin to the clock gates' test inputs.
- Each ``scan_out`` is the AND of its chain's last flop and ``scan_en``, so it
  is low out of shift.
- The SRAMs are outside the chains.

What is not signed off
----------------------

``r28`` passes the sign-off (``SIGNOFF PASS``, 27 checks in its clone, where
the lock was not at hand), and every project report passes. What that does
not cover:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - SRAM timing and power
     - typical-only models with a 10% derate and assumed power figures; every
       figure through the SRAMs is an estimate
   * - size
     - 98,007 routed cells against the requirements' estimate of about
       49,000; the specification's size section gives the reasons
   * - a clean rebuild
     - ``r29``, a whole build of ``6b4963f`` from an empty checkout, gave
       ``r28``'s figures at every stage and at sign-off; the release run on it
       passed (``runs/release.rst``, release 1.1)
   * - margins for flat timing at the top
     - the block was timed alone: hold +6.5 ps at FF is all the margin
       that flat timing at the top may take, and the port registers stand
       7.9 ps inside the 50 ps window at SS

The pin spans above come from ``r09``'s views; the floorplan script and the
ports have not changed since, and ``make check-views`` found the same pins
on each edge of ``r28``'s LEF.
