Floorplan
=========

The floorplan places each unit beside the banks that serve it, so that every
path between a unit and its pins, and every path between neighbouring units,
stays short. The pins do not move. The pin and bank plan (`pins.rst
<pins.rst>`_) fixes the banks, and the regions below follow from it.
``constraints/floorplan.py`` builds the regions in nextpnr before placement
(``--pre-place``), and ``make pnr`` passes it to every seed.

Device grid
-----------

nextpnr counts tiles from the upper left corner of the LFE5U-85F. The I/O ring
is columns 0 and 126 and rows 0 and 95. Logic slices lie on rows 2 to 93,
except the block RAM rows 22, 46, 70 and 82 and the DSP rows 10, 34 and 58.
Each block RAM row holds 52 DP16KD sites.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Interface
     - Pins
     - Tiles
   * - link receive (bank 7)
     - left edge
     - rows 20 to 44
   * - link transmit (bank 2)
     - right edge
     - rows 20 to 44
   * - SDRAM (banks 0 and 1)
     - top edge
     - DQ and DQM at columns 6 to 87, address and command at 89 to 112
   * - NAND channels 0 to 3 (bank 6)
     - left edge
     - channel c at rows 47 + 12c to 56 + 12c
   * - NAND channels 4 to 7 (bank 3)
     - right edge
     - channel c at rows 47 + 12(c - 4) to 56 + 12(c - 4)
   * - configuration flash, status (bank 8)
     - bottom edge
     - columns 4 to 13

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Tiles (x, y)
     - Contents and reason
   * - sdram
     - 1 to 125, 1 to 22
     - Scheduler, PHY and all six ports with their crossing FIFOs. The ports'
       SDRAM side meets the scheduler and the data pins on the top edge, and
       the port FIFOs' block RAMs use row 22. The movers reach their ports
       through two register stages on nand_clk, which the placer puts
       between the two.
   * - link_rx
     - 1 to 40, 12 to 41
     - Lane alignment, training and the receive word FIFO, beside the
       receive lanes on bank 7. The link regions stop above the channel
       regions and leave room for the core's cells that settle among them:
       with narrower regions that overlapped the channels, the legalizer
       failed to place a link cell on two seeds of four.
   * - link_tx
     - 86 to 125, 12 to 41
     - Transmit lanes and the transmit word FIFO, beside bank 2.
   * - channels_left, channels_right
     - 1 to 52 and 74 to 125, 42 to 94
     - Channel sequencers and PHYs, each side beside its bank. The regions
       leave the middle 21 columns to the movers.

The transport core (framing, retry buffer, front, arbiter, tag engine,
registers), the movers, the configuration flash port, the per-channel command
crossings, the data stages between each channel and its mover lane, and the
movers' SDRAM register stages have no region. They are
bounded by the regions around them, so the core settles between the two link
halves under the SDRAM band and the movers between the two channel regions.
Regions for the core and the movers were tried and dropped (see the floorplan
run record): the analytic placer does not see regions, so legalizing into
them added about 40% of wire, and routing no longer converged.

Each region is one rectangle. The annealer that refines the placement draws
its moves from a region's bounding box, and a region made of two far
rectangles slowed it by more than ten times.

Assigning cells
---------------

Synthesis names most cells after a nearby net, which is often a net of another
unit, so a name alone would put a unit's logic into its neighbour's region. The
script assigns a cell in three steps:

1. by the source file of its flip-flop, memory or carry cell, which synthesis
   keeps in the ``src`` attribute (for example ``rtl/core/arbiter.sv``),
2. by its instance path, when the name points at the cell's own output net
   (one net name followed by one cell type and port),
3. by its neighbours, when at least 70% of the assigned cells it connects to
   through nets of up to 12 loads agree, over four passes.

Cells tied into one slice or one carry chain (carry, LUT to flip-flop data
input, distributed RAM write ports) take the region of the majority of the
group. The script prints each region's demand against its sites and stops the
run when a region would be more than 85% full.

Placement picture
-----------------

``make pnr-png`` draws the committed seed's placement, with one colour per
top-level unit (``runs/placement.png``).
