Clocks and resets
=================

Two PLLs make every internal clock from the 25 MHz board oscillator. PLL A
sits in the upper right corner, takes the oscillator from its dedicated input
pin (B29), and makes the transport, NAND and link transmit clocks. PLL B sits
in the upper left corner beside the SDRAM banks, takes the oscillator through
the fabric, and makes the SDRAM clocks. The link receive side uses no PLL: its
edge clock comes straight from the forwarded clock on a PCLK pin, so relinking
never waits for a lock. Both PLLs run their VCO at 800 MHz, a multiple of
every output, so all outputs of one PLL keep fixed phases to one another.

The clock and reset unit is ``timaru_clocks`` in ``rtl/top``. The LPF is the
only source of frequencies for nextpnr, and ``scripts/check_clocks.py`` checks
each FREQUENCY line against the PLL and divider settings in the RTL.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 30 32

   * - Clock
     - Frequency
     - Phase
     - Source
     - Drives
   * - ref_clk
     - 25 MHz
     -
     - board oscillator, pin B29 (URC_GPLL1T_IN)
     - PLL A directly, PLL B through the fabric
   * - core_clk
     - 80 MHz
     - 0
     - PLL A CLKOS2
     - transport core, link framing, registers, configuration flash port
   * - nand_clk
     - 100 MHz
     - 0
     - PLL A CLKOS3
     - channel sequencers, data movers, NAND I/O registers
   * - nand_dqs_clk
     - 100 MHz
     - 90 degrees (2.5 ns)
     - PLL A CLKOS
     - NAND strobe output registers only
   * - tx_eclk
     - 200 MHz
     - 0
     - PLL A CLKOP, to the ECLKSYNCB of bank 2
     - link transmit serializers
   * - tx_clk
     - 100 MHz
     -
     - CLKDIVF of tx_eclk, right CLKDIV0
     - link transmit word logic
   * - rx_eclk
     - 200 MHz
     -
     - forwarded clock on pin N6 (PCLKT7_1), ECLKSYNCB of bank 7
     - link receive deserializers
   * - rx_clk
     - 100 MHz
     -
     - CLKDIVF of rx_eclk, left CLKDIV0
     - receive lanes, deskew, watch counter
   * - sdram_clk
     - 133.33 MHz
     - 0
     - PLL B CLKOS2
     - SDRAM controller and every SDRAM I/O register
   * - sdram_ck_clk
     - 133.33 MHz
     - 135 degrees (2.8125 ns)
     - PLL B CLKOS3
     - the forwarded SDRAM clock pin only

The phases are measured at the PLL outputs against the clock of the same PLL
with phase 0. The phase of nand_dqs_clk centres the write strobe on the NAND
data, and the phase of sdram_ck_clk centres the SDRAM read data on sdram_clk
edges. Both are derived in the I/O timing budget (`io_timing.rst
<io_timing.rst>`_).

PLL settings
------------

An output's frequency is the VCO frequency divided by its divider. The VCO
runs at the reference divided by CLKI_DIV, times CLKFB_DIV, times the divider
of the feedback output. Both PLLs use internal feedback from CLKOP
(FEEDBK_PATH INT_OP). An output's phase in VCO periods is CPHASE minus
(divider minus 1) plus FPHASE/8, so CPHASE equal to the divider minus 1 is
phase 0.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Setting
     - PLL A, EHXPLL_UR (X125/Y4)
     - PLL B, EHXPLL_UL (X1/Y4)
   * - CLKI_DIV, CLKFB_DIV
     - 1, 8
     - 1, 4
   * - phase detector, VCO
     - 25 MHz, 800 MHz
     - 25 MHz, 800 MHz
   * - CLKOP
     - DIV 4, CPHASE 3: tx_eclk 200 MHz
     - DIV 8, CPHASE 7: 100 MHz, feedback only
   * - CLKOS
     - DIV 8, CPHASE 9: nand_dqs_clk 100 MHz at 90 degrees
     - disabled
   * - CLKOS2
     - DIV 10, CPHASE 9: core_clk 80 MHz
     - DIV 6, CPHASE 5: sdram_clk 133.33 MHz
   * - CLKOS3
     - DIV 8, CPHASE 7: nand_clk 100 MHz
     - DIV 6, CPHASE 7, FPHASE 2: sdram_ck_clk 133.33 MHz at 135 degrees

A 133.33 MHz feedback output would need CLKI_DIV 3 and a phase detector at
8.3 MHz, below the 10 MHz minimum that the check applies (the phase
detector and VCO limits of the ECP5 and ECP5-5G Family Data Sheet, section
sysCLOCK PLL Timing, are taken as 10 to 400 MHz and 400 to 800 MHz). PLL B
therefore feeds back its unused 100 MHz CLKOP. nextpnr does not honour a
LOCATE for a PLL, so each EHXPLLL carries a BEL attribute in the RTL.

The phase steps are 1/8 of a VCO period, 156.25 ps. PLL B's dynamic phase
inputs are tied off. They can be brought to a register to train the SDRAM
read phase at start-up without any pin change.

Edge clock resources
--------------------

Each side of the device has its own edge clocks. The Trellis database
(ECLK_L and ECLK_R tiles) gives the sources that an edge clock synchronizer
can take:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Side
     - PLL outputs
     - Pins
   * - left, banks 6 and 7
     - CLKOP or CLKOS of the upper left or lower left PLL
     - PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1
   * - right, banks 2 and 3
     - CLKOP or CLKOS of the upper right or lower right PLL
     - PCLKT2_0, PCLKT2_1, PCLKT3_0, PCLKT3_1

Either corner PLL of a side can therefore feed any edge clock of that side,
and CLKOS2 and CLKOS3 reach no edge clock. A side has two CLKDIVF dividers.
CLKDIV0 takes ECLK0 of either bank of its side and CLKDIV1 takes ECLK1.
nextpnr gives each bank's first edge clock the index ECLK0, so two edge
clocks with dividers in the two banks of one side both ask for CLKDIV0. The
left ECLKBRIDGECS moves one of them to ECLK1, but the right bridge drives
ECLK0 only, so nextpnr cannot build two dividers on the right side.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 12 12

   * - Resource
     - Left side
     - Right side
     - Used
     - Device
   * - PLL
     - upper left (PLL B), lower left free
     - upper right (PLL A), lower right free
     - 2
     - 4
   * - ECLKSYNCB
     - bank 7 ECLK0 (rx_eclk)
     - bank 2 ECLK0 (tx_eclk)
     - 2
     - 8, and 2 bridge
   * - CLKDIVF
     - CLKDIV0 (rx_clk)
     - CLKDIV0 (tx_clk)
     - 2
     - 4
   * - ECLKBRIDGECS
     - free
     - free
     - 0
     - 2
   * - DDRDLL
     - free
     - free
     - 0
     - 4

NAND read capture and the DDR DLL
---------------------------------

The plan does not use the DQS group hardware for the NAND channels. The
channels keep the pin rule that puts DQ, DQS and RE_n of a channel in one
DQS group with DQS on the group's DQS pin, so that hardware stays possible
on the same pins.

Three findings settle it. No document available to the project states a
DDRDLLA lock range that covers 100 MHz: the ECP5 and ECP5-5G High-Speed I/O
Interface technical note (section DDR Memory Interface Design Rules and
Guidelines, and table DDR Memory Configurations Support) describes the four
DDRDLLs and the 90 degree code but gives the frequencies of the DDR2 and DDR3
memory interfaces only, whose own minimum clocks lie above 100 MHz, and the
previous family's DLL was specified from 133 to 500 MHz (Lattice knowledge
base, LatticeECP3 DDR3 at 100 MHz). Second, a DQS group PHY needs an edge
clock and a CLKDIVF in banks 3 and 6, beside the link's dividers on both
sides, which nextpnr cannot route on the right side (a probe run failed with
``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``). Third, nextpnr
packs IDDRX2F and ODDRX2F on one pin in output mode only
(``Use of IDDRXN and ODDRXN primitives on the same pin is unofficial``), so
generic X2 gearing cannot serve a bidirectional DQ pin.

Every NAND pin is therefore clocked by nand_clk through the X1 I/O
registers (IDDRX1F and ODDRX1F, one cell mode for input and output). Reads
capture each DQ bit with a trained DELAYF on its input and a trained RE_n
output delay, with the word latency trained in half nand_clk cycles. Writes
launch DQ on nand_clk and DQS on nand_dqs_clk, 2.5 ns later, so the strobe
sits in the middle of the data eye. The budgets are in the I/O timing
budget. No edge clock, CLKDIVF or DDRDLL serves the NAND channels.

Clocks of each unit
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Clock and reset inputs from ``timaru_clocks``
   * - link layer (``u_link``)
     - core_clk, core_rst_n and tx_eclk. It owns its ECLKSYNCB and CLKDIVF
       cells, makes rx_eclk, rx_clk and tx_clk itself, and derives the resets
       of its three domains from core_rst_n and link loss.
   * - transport front, arbiter, tag engine, registers
     - core_clk, core_rst_n
   * - NAND back end
     - core_clk, core_rst_n, nand_clk, nand_rst_n, nand_dqs_clk,
       nand_dqs_rst_n
   * - SDRAM controller
     - sdram_clk, sdram_rst_n, sdram_ck_clk, and each port's client clock
       and reset (core_clk or nand_clk)

The LPF names rx_clk and tx_clk through the link layer's instance, so the
link layer must be instantiated as ``u_link`` and keep those net names. The
flow must fail on the nextpnr warning ``does not exist in design``, which
shows a FREQUENCY line that no longer names a net.

Resets
------

The board reset pin (``board_rst_n``, A30, active low with a pull-up) and the
PLL lock outputs make the asynchronous reset sources. Each domain reset is
asserted at once and released by ``reset_sync`` on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Reset
     - Asserted by
     - Released on
   * - core_rst_n
     - board reset, PLL A unlocked
     - core_clk
   * - nand_rst_n
     - board reset, PLL A unlocked
     - nand_clk
   * - nand_dqs_rst_n
     - board reset, PLL A unlocked
     - nand_dqs_clk
   * - sdram_rst_n
     - board reset, PLL B unlocked
     - sdram_clk

nand_rst_n leaves its synchronizer on a global network through a DCCA,
because it reaches flip-flops on three sides of the die; over general routing
its release took 10 to 11 ns, more than a nand_clk period. The buffer carries
the active-high level, so the inversion after it folds into the flip-flops'
reset inputs, which the ECP5 slices take active high. nextpnr gives the seven
clocks the first seven globals and leaves one that may reach fabric pins, so
the other domain resets stay on general routing. nextpnr counts no delay on
the global network itself, so the routed reports understate this release
path by the network's insertion delay.

The link layer builds the resets of rx_clk and tx_clk from core_rst_n, which
PLL A's lock gates, and from link loss. The PLLs are never reset by the
design. The sdram_ck_clk domain holds only
the output register of the forwarded clock, whose inputs are constants, so
it has no reset. The watch counter and the CLKDIVF dividers of the link
layer are outside every domain reset.

Link-loss watch
---------------

A three-bit counter on rx_clk runs free, with no reset and no enable, so its
top bit toggles every four rx_clk cycles (divide by 8, 12.5 MHz) for as long
as the forwarded clock runs. That bit crosses to core_clk through
``sync_level``. When it has not changed for 1 us (80 core_clk cycles) the
link is declared down. Because the counter sits outside the link layer's
reset, it restarts with the forwarded clock while the link is held, and the
return of the clock is seen at once. The edge clock start-up of the
receiver (ECLKSYNCB STOP and CLKDIVF RST) is driven from core_clk for the same
reason.

Crossings
---------

Every crossing between unrelated clocks uses a cell from ``rtl/common``. The
crossings and their bounds are kept in one table, ``doc/crossings.csv``, which
is shown here and which ``scripts/routed_timing.py`` and
``scripts/pnr_summary.py`` read. Each row names the synchronizer instance that
carries it as module and instance, or none where the crossing has no
synchronizer, and ``scripts/check_crossings.py`` fails unless every instance
of a crossing cell in the RTL has a row. A bound applies to the routed delay of every
data path of its pair of clocks, from the launching register's clock-to-out to
the capturing register's setup time. Where a pair has several rows, the
smallest bound applies. A multi-bit crossing (Gray-coded FIFO pointers) must
arrive within the smaller of the two periods, so that at most one pointer bit
is in flight. A single-bit level must arrive within the destination period.

.. csv-table::
   :file: crossings.csv
   :header-rows: 1
   :widths: 11 11 28 12 18 10 10

The transfer from nand_clk to nand_dqs_clk is the one timed crossing. Both
clocks come from the VCO of PLL A, so the capturing edge follows the launching
edge by 2.5 ns, and the path must fit in that time less the skew between the
two global clocks and the setup time, which leaves 1.5 ns. The registers on
nand_dqs_clk hold only the strobe pattern and the strobe enable, so the path
is one register to one register.

The gearbox and divider resets of the link (rx_ddr_reset and tx_ddr_reset)
and the edge clock stops (rx_stop and tx_stop) come from core_clk flops with
no logic after them, because a decode of the step counter can pulse while
several of its bits change. The resets are released while the edge clock is
stopped, so no edge of the capturing clock meets them. They are still bounded by one period of the
capturing clock.

The nand_clk domain reset leaves its synchronizer over a global network
through a DCCA, and nextpnr counts the global network as zero delay. No
document available to the project gives the insertion delay or the skew of the
ECP5 primary clock network (the ECP5 and ECP5-5G Family Data Sheet could not
be read), so the check assumes an insertion delay of 4.0 ns and a skew of 0.45
ns. The release is bounded at one nand_clk period with the assumed insertion
delay added to its routed delay, and the two crossings that the same global
carries, into synchronizers on core_clk and sdram_clk, get the same addition.

Checking the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11 reports one critical path per clock and per clock pair, so a
pair whose worst path ends at a reset synchronizer shows none of its data
paths. It checks hold only within one clock, or between two clocks that share
one driver through combinational cells, and lists violations only when it
finds some. On a global clock it cannot find any, because it counts every
global net as zero delay and the shortest flip-flop clock-to-out (0.329 ns)
exceeds the largest hold time of any register input (0.278 ns). Between two
clocks related through LUTs it adds the cell delay of the LUTs as if the
launching clock were the late one, which raises the hold margin that a late
capturing clock takes away. The hold probe (``flow/hold_probe``) places such a
design. Its capturing clock arrives 1.9 to 2.3 ns late through four LUTs and
their routing, nextpnr lists no hold violation, and the check below finds a
miss of 2.21 ns.

``scripts/routed_timing.py`` reads the SDF that nextpnr writes in the routing
run (``--sdf``), the routed JSON and the LPF, and times every flip-flop, EBR,
distributed RAM and I/O register input from every clock-to-out over every
routed arc, with maximum delays for setup and minimum delays for hold. A clock
derived through LUTs is timed as its source clock, late by the delay of its
LUTs and their routing. The assumed skew of 0.45 ns is taken off every setup
slack, and each hold slack loses the skew of its class (see Hold and the
global clock tree below). For each clock it gives the worst setup slack with
its paths, the worst hold slack, and whether the clock times any fabric path
at all: rx_eclk and tx_eclk reach only the I/O gearing, the dividers and their
buffers, and are reported as timing no fabric path. For each pair of clocks it gives the worst
data crossing against the table, and, apart from them, the releases into reset
synchronizers. A crossing must end in a synchronizer cell from ``rtl/common``
unless a row of its pair names the cell none. Each clock's worst setup path
and each pair's worst path must agree with nextpnr's ``report.json`` within 2
ps. An SDF that nextpnr writes after reading back a routed JSON fails this,
because nextpnr then gives the second half of every CCU2 the carry delays of
the first half (FCI to FCO 56 ps instead of 0, FCI to F 328 ps instead of 293
ps). The check fails on a setup or hold miss, a crossing over its bound,
without one or outside a synchronizer, an unknown clock, a register input that
no timing check names, a clock pin on a global net whose wires cannot be
followed up to a spine, an unparsed SDF line or a missing file. ``make pnr``
runs it on every routed seed through ``scripts/pnr_summary.py``, and ``make
test-routed-timing`` runs it on a small hand-written case, on planted misses
and on the hold probe.

The check was run on seed 1 of eefcb0b, placed and routed again from the same
synthesized netlist, LPF and seed with ``--sdf`` added. The routed JSON and
``report.json`` came out identical to those of the recorded run, and every
worst path agrees with nextpnr's. The SDF written earlier from that routed
JSON fails the cross-check on sdram_clk (9.290 ns against 9.066 ns) and
differs from the new one only in those carry delays.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Worst path (ns)
     - nextpnr (ns)
     - Setup slack (ns)
   * - core_clk
     - 12.519
     - 12.519
     - -0.469
   * - nand_clk
     - 10.685
     - 10.685
     - -1.135
   * - nand_dqs_clk
     - 7.474
     - 7.474
     - 2.076
   * - rx_clk
     - 9.201
     - 9.201
     - 0.349
   * - tx_clk
     - 7.457
     - 7.457
     - 2.093
   * - sdram_clk
     - 9.066
     - 9.066
     - -2.016

Every data crossing met its bound. The largest were nand_clk to core_clk (6.43
ns with the assumed insertion, 10 ns bound) and
nand_clk to sdram_clk (6.13 ns, 7.5 ns bound), both through the nand_clk
reset's global, and sdram_clk to core_clk (4.23 ns, 7.5 ns bound). The
nand_clk reset release took 2.42 ns before the global network and 6.42 ns with
its assumed insertion delay.

Hold and the global clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A global clock reaches a register through four driven stages. The DCCA drives
the clock of each quadrant, which drives one vertical spine wire (G_VPTX) for
each tap column in each half of the die. In every row the spine drives two
branch wires at its tap column (L_HPBX to the left, R_HPBX to the right), each
spanning 9 to 14 columns, and a branch feeds the tile clock wire (G_HPBX) of
every tile along it. The clock mux of a tile drives its slices and I/O or
memory cells from that wire. ``scripts/routed_timing.py`` follows each
register clock pin up this tree in the ROUTING attribute that nextpnr writes
for the DCCA's net in the routed JSON. nextpnr binds the tile clock wire
without a pip from its branch, and drives the branch from the tap's copy of
the spine wire, so those two links are taken from the tap and spine table of
the Trellis database for the LFE5U-85F, as nextpnr's global router takes them.

A hold check is charged the skew of the last global wire that its launching
and capturing clock pins share. Setup keeps 0.45 ns on every path.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 26

   * - Class
     - Shared wire
     - Skew (ns)
     - Source
   * - same tile
     - the tile clock wire
     - 0
     - by construction
   * - same branch
     - the branch, not the tile clock wire
     - 0.15
     - assumed
   * - same spine
     - the spine, not the branch
     - 0.25
     - assumed
   * - other
     - no spine, or two clock nets, or a clock off the global network
     - 0.45
     - assumed

Registers in one tile take both edges from one tile clock wire, and only the
clock mux of each slice follows it, so that class is charged nothing. No
document available to the project gives the skew of any part of the ECP5
global network (the ECP5 and ECP5-5G Family Data Sheet could not be read, and
neither nextpnr 0.11 nor the Trellis timing database has delays for global
wires), so every other figure is assumed. The network as a whole keeps the
0.45 ns assumed for the crossings. The branch and spine figures share it out
by the stages in which the two clock paths differ. Two pins on one branch share
the DCCA, the quadrant clock, the spine and the branch driver, and differ in
their place along one wire of at most 14 columns and in their tile clock
muxes, which is one stage of four (0.11 ns), taken as 0.15 ns. Two pins on one
spine also differ in their rows along the spine (up to 25 rows) and in the tap
buffers that drive their two branches, which is two stages of four (0.225 ns),
taken as 0.25 ns. An equal share per stage is itself an assumption.

A check (one register input and one launching clock) may be reached from
launching registers in several classes, and its worst launch need not be its
shortest path. The check therefore keeps the shortest arrival from each
launching tile clock wire at every pin, and takes the worst after each one's
skew. A launching wire that arrives more than 0.45 ns after the earliest one
at a pin is dropped, since no class can make its path the worst below that pin.
For every clock the check also reports the hold slack and misses with 0.45 ns
on every check, and lists them without failing on them.

The release's hold verdict rests on the assumed branch, spine and network
figures. On seed 1 of eefcb0b (the routing-run SDF described above, checked by
``routed_timing.py`` of 52fc852), 1,791 checks miss with 0.45 ns on every
check and 16 miss under the classes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 14 16 14

   * - Clock
     - Checks
     - No skew (ns)
     - Uniform 0.45 ns, slack (ns)
     - Uniform 0.45 ns, misses
     - By class, slack (ns)
     - By class, misses
   * - core_clk
     - 30,792
     - 0.359
     - -0.091
     - 351
     - -0.048
     - 3
   * - nand_clk
     - 57,274
     - 0.359
     - -0.091
     - 1,078
     - -0.048
     - 12
   * - nand_dqs_clk
     - 50
     - 0.361
     - -0.089
     - 2
     - 0.284
     - 0
   * - rx_clk
     - 5,556
     - 0.359
     - -0.091
     - 154
     - -0.044
     - 1
   * - tx_clk
     - 430
     - 0.359
     - -0.091
     - 12
     - 0.085
     - 0
   * - sdram_clk
     - 3,813
     - 0.359
     - -0.091
     - 194
     - 0.096
     - 0

Each check is counted in the class of its worst launch. The table gives the
worst slack in ns of each class with the number of checks in parentheses. The
nand_clk checks of nand_dqs_clk are in the other class, because the two clocks
have their own global nets.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Same tile
     - Same branch
     - Same spine
     - Other
   * - core_clk
     - 0.359 (2,835)
     - 0.242 (1,878)
     - 0.159 (14,698)
     - -0.048 (11,381)
   * - nand_clk
     - 0.359 (5,319)
     - 0.234 (4,434)
     - 0.134 (26,462)
     - -0.048 (21,059)
   * - nand_dqs_clk
     - 0.361 (2)
     - 0.383 (2)
     - 0.284 (10)
     - 1.060 (36)
   * - rx_clk
     - 0.359 (330)
     - 0.236 (259)
     - 0.176 (3,001)
     - -0.044 (1,966)
   * - tx_clk
     - 0.359 (35)
     - 0.458 (26)
     - 0.378 (259)
     - 0.085 (110)
   * - sdram_clk
     - 0.359 (406)
     - 0.254 (196)
     - 0.156 (1,714)
     - 0.096 (1,497)

The 16 misses under the classes all run between tiles one or two columns apart across the edge of a tap region
(between columns 21 and 22, 43 and 44, 67 and 68, 86 and 87, or 104 and 105),
so their two branches hang from different spines. Ten end at the M input of a
flip-flop after one routed net of 0.30 to 0.31 ns, and six at the write data of
a distributed RAM. Three cross between the left and right quadrants (columns
67 and 68). These pairs are charged the whole network's 0.45 ns although their
spines are a few columns apart. The hand-written case of ``make
test-routed-timing`` holds a pair whose check passes in one tile, with a
shorter path from a third register of the tile, and fails when the launching
register moves to the lower spine of the same tap column.

Hold fix
~~~~~~~~

nextpnr 0.11 neither sees nor repairs hold on an ECP5 global clock, so the
flow repairs the misses of the routed check itself. ``make pnr`` places and
routes each seed into its ``unfixed`` folder, and ``flow/hold_fix.sh`` runs
the routed check on that result. Where the seed met every clock in nextpnr and
the check misses on hold alone, the same nextpnr command runs again with
``flow/hold_fix.py`` after routing, and its outputs are the seed's.

- ``routed_timing.py --hold-fix-list`` writes each hold miss with the routed
  arcs of its shortest path, last arc first, and the minimum delay the path
  lacks plus 20 ps. For each arc it also gives the maximum delay the arc may
  gain: every path through it must keep 100 ps more setup slack than the worst
  of its clock (or than zero, where the worst is negative), and stay 100 ps
  below the worst path of its crossing or pin group, so that no setup figure
  and no worst path of nextpnr's report moves.
- The second run places and routes exactly as the first, because nextpnr is
  deterministic for one netlist, command and seed. The script does not rely on
  that: it compares every routed net's wires and pips with the first run's
  routed JSON and stops nextpnr on any difference, and checks that each listed
  arc has the delay the list gives.
- For each miss, largest first, it takes the last arc of the path that can be
  lengthened: the part of the net's route that serves that arc alone is
  unbound and routed again from the same branch wire, over free general
  routing wires (the H00 to H06 and V00 to V06 spans) within four tiles of
  its two ends, on the shortest detour whose minimum delay covers what the
  path lacks and whose maximum delay stays within the arc's allowance. An ECP5
  pip's delay grows with the pips bound below its source wire, so each detour
  is timed again once bound, and kept only if it still does both. The other
  arcs of the net keep their delays, which the script checks. A distributed
  RAM's write address and data reach the RAM through the RAMW slice on fixed
  wires, so such a miss is fixed on the arc into the RAMW slice, which serves
  the RAM's four parts at once.
- A miss that no arc of its path can cover stops nextpnr, as does a route left
  open. nextpnr's router then runs again on the fixed routing: it must find
  every arc routed and change no net, and it times the fixed routing for
  nextpnr's log and report and writes its ROUTING attributes, which the
  routed JSON carries. nextpnr writes the routed JSON, SDF and configuration
  of the fixed routing in the same run, so the SDF still comes from a
  routing run.
- ``scripts/check_routing.py`` checks the fixed routed JSON against the first
  run's: every net off the clock networks is a tree of pips whose source
  wires it holds, no wire is in two nets, and exactly the nets the fix names
  differ. A seed whose second run or this check fails is marked failed.

``scripts/pnr_summary.py`` then runs the routed check on the fixed seed and
fails it where any setup slack, worst path or crossing figure differs from the
first run's, and where the committed seed keeps any hold miss.
``flow/hold_fix_probe`` (``make test-hold-fix``) places four flip-flops on
both sides of the edge between the spines of taps C13 and C31 with a counter
beside them. Its first run misses hold twice by 0.046 ns in the other class,
as the released layouts did. The fixed run meets the routed check and the
release summary, loads again into nextpnr with no arc left to route, and
packs. A first run whose routing differs in one pip and a miss of 5 ns each
stop the fix; the routing check fails a JSON whose pips do not drive their
wires and a record that names a net the fix left alone; and the summary
fails the first run as released seed and a fixed seed whose first run had
another setup slack.

The fix removes the misses of the assumed classes. It does not make the
classes less assumed, and the uniform 0.45 ns figures are left as they were.

Probe run
---------

``flow/pins_probe`` (``make test-pins-probe``) places and routes a small
design with the real top-level ports and the LPF: the clock unit, the link
clocking with IDDRX2F, DELAYF and ODDRX2F on every lane, the X1 NAND scheme
on channels 1 to 7, the DQS group cells (DQSBUFM, IDDRX2DQA, ODDRX2DQA,
DDRDLLA) on channel 0 through a probe-only lower left PLL and the left bridge,
and IFS1P3BX and OFS1P3BX registers on every SDRAM data pin. It ran clean
with nextpnr 0.11 (no warnings). The edge clocks landed on bank 7 ECLK0
(rx_eclk), bank 2 ECLK0 (tx_eclk) and bank 6 ECLK1 (the probe's DQS group
clock), with 3 of 4 CLKDIVF, 3 of 4 PLLs and 1 of 4 DDRDLLs in use. The
routed Fmax figures were core_clk 233 MHz, nand_clk 196 MHz, sdram_clk
221 MHz, rx_clk 255 MHz and tx_clk 223 MHz, and the routed crossings were
0.92 ns from rx_clk to core_clk and 1.15 ns from nand_clk to nand_dqs_clk.
These figures are for the probe, not for the full design.
