I/O timing budgets
==================

Each external interface is budgeted here from the pins inward. A figure
marked *assumed* is not yet taken from a data sheet of the part on the board,
and its source names where the value will come from. A figure marked *routed*
is read from the place-and-route run of commit eefcb0b, seed 1 (the routed
design written by nextpnr and an SDF written from it). ``scripts/io_budget.py``
prints every routed figure used here (``make io-budget`` on the committed
seed), so the next routed run can refresh them. Board trace delays and skews
are all assumed, for matched routing of about 9 cm. Every budget sums the
terms that move the data relative to its sampling edge and compares the sum
with the unit interval (UI). Static offsets that training removes are listed
but not summed.

The ECP5 figures come from two places. The ECP5 and ECP5-5G Family Data
Sheet, section External Switching Characteristics, gives the generic DDR
interface figures, quoted at 400 MHz in the examples of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note (sections Receive Centered Interface
and Transmit Aligned Interface). They are used unchanged at the lower clocks
here, which is conservative. The single-rate I/O register figures (tCO,
setup and hold with a PLL clock) and the DELAYF step are assumed, with the
data sheet's External Switching Characteristics as their source. Its tables
were not available when the routed figures were added, so these stay
assumed until they are typed in from it.

I/O registers
-------------

Every data, strobe, address and command pin of the SDRAM, NAND and link
interfaces has its flip-flop or DDR register in its own I/O cell, directly
at the pad. ``scripts/check_io_cells.py`` checks this on the routed design
(``make io-cells`` on the committed seed, ``make test-io-cells`` in CI on a
case cut from a routed design and on planted bad cases). It takes the port
list and directions from ``timaru_top`` and the sites from the LPF, and
classifies every port bit. A pin that is not in its I/O cell must be listed
in the check with its reason, and an unlisted pin, an unknown port or a pin
found in another form than its listing fails the check.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Interface
     - Pins
     - In I/O registers
     - Listed exceptions
   * - SDRAM
     - 93
     - 89
     - A9, A11 and A12, low in every command, and CKE, held high, are
       constants.
   * - NAND
     - 145
     - 136
     - R/B_n (synchronized in the fabric) and WP_n (a static level). The
       returned DQS is not read. The DQ and DQS output enables come from the
       fabric.
   * - link
     - 18
     - 17
     - The forwarded receive clock drives the bank 7 edge clock.
   * - board, flash, status
     - 10
     - 0
     - Every pin, each with its reason (reference clock, reset, flash
       port, status levels).

On 6813ece seed 1, and on golden seed 7 and update seed 4 of f71a705, the
check passes: all 266 port bits are found, 242 have
their registers in their I/O cells on the expected clock, and 19 are listed
exceptions. Each SDRAM DQ pin has its own tristate register, which drives
the pad's tristate input through an explicit ``BB`` buffer and is packed into
the I/O cell beside the output and capture registers. The configuration
flash data input (``cfg_dq[1]``) is read through an explicit ``BB`` and its
output (``cfg_dq[0]``) leaves through an ``OB``. On eefcb0b, before those
buffers, synthesis had demoted ``cfg_dq`` from inout to output (``Demoting
inout port timaru_top.cfg_dq to output``), because the RTL drove
``cfg_dq[1]`` only with ``1'bz``, and removed the flash port's reader.

The tristate enables of the NAND data pins and strobes stay in the fabric.
The RTL infers each tristate, which reaches the pad through an inverter, and
nextpnr packs a tristate register only when it drives the pad directly.
Their routed delays are budgeted with the NAND write below.

Routed figures and clock insertion
----------------------------------

nextpnr models the I/O cells and clock networks with a few fixed figures.
Every pin has the same figures, so the routed run gives no skew between two
I/O registers on one clock.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Figure
     - ns
     - Source
   * - pad to IOLOGIC input (PADDI), every input pin
     - 0.05
     - routed, eefcb0b seed 1
   * - IOLOGIC output to pad (IOLDO), every output pin
     - 0.10
     - routed, eefcb0b seed 1
   * - through the input delay element (INDD to DI)
     - 0.10
     - routed, eefcb0b seed 1, the delay itself not modelled
   * - I/O register clock to its fabric outputs
     - 0.50
     - routed, eefcb0b seed 1, a fixed figure of nextpnr
   * - I/O register setup and hold at its fabric inputs
     - 0.10, 0
     - routed, eefcb0b seed 1, fixed figures of nextpnr
   * - global and edge clock networks to every I/O register
     - 0
     - routed, eefcb0b seed 1, no delay in the model
   * - input and output buffers, DELAYF step, clock insertion
     - none
     - not in the model, so taken from the data sheet or assumed

The pad wires lie inside the I/O cell and are part of the data sheet's
pin-to-pin figures, so no budget adds them. The paths between the fabric
and the I/O registers are timed by nextpnr within their clocks' periods
and do not enter the budgets.

nextpnr gives the global and edge clock networks no delay, so the routed run
cannot show the clock insertion delay. The budgets take every time from the
clock pin or PLL output, and use data sheet figures that run from the clock
pin to the data pin (tCO) or from the data pin to the clock pin (tSU, tH).
Each of these contains the insertion delay of the clock network, with
opposite signs for output and input. The PLLs use internal feedback and do
not cancel the insertion delay, which makes tCO longer and tSU shorter by the
same amount, so every path that leaves on one clock and returns on a clock
of the same PLL, as the SDRAM read does, sees only the skew between the two
networks. That skew is listed as an assumed term in each budget, since the
routed model gives it as zero.

The PLL settings in the routed design give the clock phases that the
budgets use. Both PLLs run their VCO at 800 MHz, with phase steps of
156.25 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Clock
     - PLL output
     - Phase
     - Source
   * - nand_dqs_clk
     - PLL A CLKOS
     - 16 steps, 2.5 ns after nand_clk
     - routed, eefcb0b seed 1
   * - sdram_ck_clk
     - PLL B CLKOS3
     - 18 steps, 2.8125 ns after sdram_clk
     - routed, eefcb0b seed 1

Link receive
------------

Each lane runs at 400 Mb/s (UI 2.5 ns). The forwarded clock enters on pin N6
and drives the bank 7 edge clock at 200 MHz. Each lane passes through its
DELAYF into an IDDRX2F on that edge clock. The host sends the clock edge
aligned with the data, and training moves each lane's DELAYF until the
sampling edge sits in the middle of the eye. The DELAYF spans 128 steps of
about 25 ps (assumed), 3.2 ns, more than one UI, so every lane can be
centred whatever its static skew. Skew of whole UIs, up to 16, is removed by
word alignment in the fabric.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Term
     - ns
     - Source
   * - host clock to data jitter, dynamic part
     - 0.15
     - assumed, host transmitter
   * - crosstalk and inter-symbol interference on the board
     - 0.10
     - assumed
   * - receiver setup and hold window (tSU 0.32, tHO 0.32)
     - 0.64
     - data sheet, GDDRX2_RX.ECLK.Centered
   * - DELAYF step
     - 0.03
     - assumed, 25 ps
   * - drift after training (temperature and voltage)
     - 0.30
     - assumed
   * - sum
     - 1.22
     -
   * - margin in a 2.5 ns UI
     - 1.28
     - 0.64 ns each side
   * - lane to lane and lane to clock skew on the board
     - static
     - removed by training

In the routed run every lane's DELAYF and IDDRX2F sit in the lane's own
IOLOGIC, clocked by rx_eclk and rx_clk, and every delay starts at step 0
under the trainer's control (routed, eefcb0b seed 1). nextpnr has no figure
for the delay step or the edge clock, both of which the data sheet's
centred receive window already covers, so the margin stays 1.28 ns.

Link transmit
-------------

Each lane and the forwarded clock leave through an ODDRX2F on the bank 2
edge clock (tx_eclk, 200 MHz) with tx_clk from its CLKDIVF. The clock lane
sends the pattern 1010, so it leaves edge aligned with the data, as the link
interface document requires, and the host centres its own sampling point.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Term
     - ns
     - Source
   * - output skew, data to clock, tDIA plus tDIB (0.16 each)
     - 0.32
     - data sheet, GDDRX2_TX.Aligned
   * - tx_eclk jitter
     - 0.10
     - assumed, PLL output jitter
   * - valid data at the module's pins in a 2.5 ns UI
     - 2.08
     -

Every lane and the forwarded clock leave from an ODDRX2F in their own
IOLOGIC on tx_eclk and tx_clk (routed, eefcb0b seed 1). The routed model
gives them one pad wire each and no edge clock skew, so the skew term stays
the data sheet's and the valid window stays 2.08 ns.

NAND read
---------

A channel reads at 200 MT/s (UI 5 ns, NV-DDR2 timing mode 4). The module
toggles RE_n with an ODDRX1F on nand_clk through a trained output DELAYF.
The die returns DQS and DQ edge aligned after its access time tDQSRE, and
each DQ bit is captured by an IDDRX1F on nand_clk, one sample per UI, behind
its own trained input DELAYF. The two delays together span 6.4 ns, more than
one UI, so any phase of the returning data can be centred on a nand_clk edge.
The latency is trained in half nand_clk cycles by choosing which of the two
samples starts a word. Training reads a known pattern after the die is
configured, and is repeated often enough that the drift term below holds. The
interval is the back end's to set.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Term
     - ns
     - Source
   * - data hold skew factor of the die, tQHS
     - 0.80
     - assumed, Open NAND Flash Interface Specification, NV-DDR2 timing
       parameters, mode 4
   * - RE_n duty cycle distortion and jitter at the die
     - 0.20
     - assumed
   * - crosstalk and inter-symbol interference on the board
     - 0.20
     - assumed
   * - input register setup and hold window
     - 0.60
     - assumed, data sheet generic DDR X1 input
   * - DELAYF step
     - 0.03
     - assumed, 25 ps
   * - drift of tDQSRE and of the FPGA delays between trainings
     - 0.60
     - assumed, 0.3 ns each way
   * - nand_clk jitter and duty cycle at the I/O registers
     - 0.20
     - assumed
   * - sum
     - 2.63
     -
   * - margin in a 5 ns UI
     - 2.37
     - 1.19 ns each side
   * - tDQSRE, up to 25 ns, and bit to bit skew (tDQSQ and board)
     - static
     - removed by training

In the routed run each DQ bit has its DELAYF and IDDRX1F, and each RE_n its
ODDRX1F and output DELAYF, in the pin's own IOLOGIC on nand_clk, every delay
starting at step 0 under training (routed, eefcb0b seed 1). No term above
has a routed figure, so the margin stays 2.37 ns.

NAND write
----------

DQ leaves through an ODDRX1F on nand_clk and DQS through an ODDRX1F on
nand_dqs_clk, which lags nand_clk by 90 degrees. At the pins the strobe
edges therefore fall 2.5 ns after the data changes, in the middle of the
5 ns eye.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Term
     - ns
     - Source
   * - strobe offset from the data, nominal
     - 2.50
     - nand_dqs_clk phase, 16 steps, routed, eefcb0b seed 1
   * - skew between the two global clocks and the output registers
     - 0.30
     - assumed
   * - DQ to DQS skew on the board
     - 0.10
     - assumed
   * - duty cycle distortion and jitter
     - 0.15
     - assumed
   * - setup at the die, tDS
     - 0.40
     - assumed, NV-DDR2 timing parameters, mode 4
   * - setup margin, 2.5 - 0.55 - 0.40
     - 1.55
     -
   * - hold at the die, tDH
     - 0.40
     - assumed, NV-DDR2 timing parameters, mode 4
   * - hold margin, 2.5 - 0.55 - 0.40
     - 1.55
     -

The strobe pattern and its enable cross from nand_clk to nand_dqs_clk in one
register each. The routed path takes 1.02 ns against the 1.5 ns that the
clock plan allows (routed, eefcb0b seed 1). The DQ and DQS output enables
reach their pads 1.35 to 3.38 ns after the edge of the enable register
(routed, eefcb0b seed 1, nextpnr leaves these paths unconstrained). The bus
engine raises both enables with the write preamble, two nand_clk cycles
(20 ns) before the first data beat and strobe edge, and drops them two
cycles after the last, so the enable paths take no margin from the data.
The write margins stay 1.55 ns for setup and hold.

Command and address cycles (CLE, ALE, WE_n) are single rate at up to
40 MHz from nand_clk registers in the I/O cells and have tens of
nanoseconds of margin.

SDRAM
-----

The SDRAM runs at 133.33 MHz (T 7.5 ns) with CAS latency 3. An ECP5 I/O cell
has one clock for its input and output registers (nextpnr reports
``IOLOGIC has conflicting clocks`` otherwise), so each bidirectional DQ pin
captures and launches on the same clock, sdram_clk. The read timing is set
instead by the phase of the forwarded SDRAM clock: sdram_clk_out leaves
through an ODDRX1F clocked by sdram_ck_clk, which lags sdram_clk by the
phase derived below. Capturing on a phase-shifted clock in the I/O cell instead would
leave the write data in fabric registers, whose paths to the pins nextpnr
does not constrain, and would add a transfer between two related clocks.
Shifting the SDRAM's clock keeps every SDRAM signal in an I/O register on
sdram_clk.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Figure
     - ns
     - Source
   * - tCO of an I/O output register, PLL clock, 3.3 V, 8 mA
     - 2.0 to 3.9
     - assumed, data sheet tCOPLL
   * - skew between sdram_clk and sdram_ck_clk at the I/O cells
     - 0.3
     - assumed, two global clocks of one PLL, zero in the routed model
   * - board trace, clock and each data line
     - 0.5 to 0.7
     - assumed
   * - SDRAM access time from clock, tAC, CL 3
     - 5.4
     - assumed, typical 133 MHz SDR SDRAM
   * - SDRAM output hold, tOH
     - 2.7
     - assumed, typical 133 MHz SDR SDRAM
   * - input register setup and hold with a PLL clock
     - 0.85, 0.5
     - assumed, data sheet tSUPLL and tHPLL
   * - SDRAM input setup and hold, tIS and tDS, tIH and tDH
     - 1.5, 0.8
     - assumed, typical 133 MHz SDR SDRAM

Let P be the delay of sdram_ck_clk after sdram_clk. The SDRAM sees clock edge
n at P + tCO + board after sdram_clk edge n. The data it drives after that
edge is valid at the module's pins from the latest P + 0.3 + 3.9 + 0.7 + 5.4
+ 0.7 = P + 11.0 ns until the earliest P - 0.3 + 2.0 + 0.5 + 7.5 + 2.7 + 0.5 =
P + 12.9 ns, and is captured by sdram_clk edge n + 2, at 15.0 ns. Setup needs
P + 11.0 + 0.85 <= 15.0, so P <= 3.15 ns, and hold needs P + 12.9 - 0.5 >= 15.0,
so P >= 2.6 ns. The centre is 2.875 ns. The nearest phase step is 18 steps of
156.25 ps, 2.8125 ns or 135 degrees, which leaves 0.34 ns for setup and
0.21 ns for hold. The first word of a read is driven after clock edge CL - 1,
counting the edge that takes the READ as edge 0, so the controller takes it
CL + 1 sdram_clk cycles after the edge that launched the READ.

Commands, addresses and write data leave on sdram_clk and are sampled at the
SDRAM by the clock edge P later. Both paths use the same kind of output
register, so their tCO largely cancels, and the skew between them is taken
as 0.4 ns (assumed) plus 0.3 ns between the global clocks and 0.2 ns of board
skew, 0.9 ns in all. Setup is then 2.8125 - 0.9 = 1.91 ns against 1.5 ns, and
hold is 7.5 - 2.8125 - 0.9 = 3.79 ns against 0.8 ns.

The routed run confirms the structure that this budget rests on. Every DQ
bit is captured and launched by flip-flops in its own SIOLOGIC on sdram_clk,
every command, mask and used address pin leaves from one, and sdram_clk_out leaves
from an ODDRX1F on sdram_ck_clk, 18 phase steps (2.8125 ns) after sdram_clk
(routed, eefcb0b seed 1). No term of the read path has a routed figure. The
pad wires lie inside tCO and tSU, the clock networks have no delay in the
model, and the skew between them is zero there. The read margins therefore
stay 0.34 ns for setup and 0.21 ns for hold, and rest on assumed figures as
before. The window for P is 0.55 ns wide, three and a half phase steps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Steps
     - P (ns)
     - Setup margin, 3.15 - P
     - Hold margin, P - 2.6
   * - 16
     - 2.5000
     - 0.65
     - -0.10
   * - 17
     - 2.6563
     - 0.49
     - 0.06
   * - 18
     - 2.8125
     - 0.34
     - 0.21
   * - 19
     - 2.9688
     - 0.18
     - 0.37
   * - 20
     - 3.1250
     - 0.03
     - 0.53

Step 18 stays the setting, and the routed run gives no reason to move it.
Its margins are thin only against the assumed figures, whose spread (tCO
alone spans 1.9 ns) is wider than the window. When the data sheet values
and the board's trace lengths replace them, the phase is recomputed here and
set through CLKOS3_CPHASE and CLKOS3_FPHASE. The step that removes the
dependence on them is to train the phase at start-up: PLL B's dynamic phase
inputs (PHASESEL selecting CLKOS3, PHASEDIR and PHASESTEP, one 156.25 ps
step per pulse) are brought to a register, the controller reads a known
pattern at each step, and the phase is set in the middle of the passing
steps. That removes the static parts of tCO, board delay and tAC from the
budget and leaves skew, jitter and drift. Neither change needs a pin change.

Write enable
~~~~~~~~~~~~

Each DQ pin has its own tristate register in its I/O cell, clocked by
sdram_clk beside the output register, so the enable leaves the cell with
the same clock to output as the data and needs no routed figure. The eight
byte lanes take the bus direction from eight fabric copies, registered a
cycle ahead from the scheduler's write beat. On eefcb0b one fabric register
drove the enables of all 64 pads through the tristate inverters, reaching
them 3.43 to 8.09 ns after its edge (routed, eefcb0b seed 1), which led the
first write word by only 0.01 ns in the routed model.

The enable rises one cycle ahead of the first write word and falls one cycle
after the last. At the end of a write the bus is released within the
buffer's disable time (assumed no more than tCO, 3.9 ns) of the next edge. A
READ issued on the next cycle makes the SDRAM drive the bus from its clock
edge two cycles after the READ plus tLZ (1 ns, assumed), at the earliest
3 x 7.5 + 2.8125 + 2.0 + 0.5 + 1.0 = 28.8 ns after that same edge, so the bus
is free well before the SDRAM drives it. A write after a read waits
CAS + BL + 2 cycles, which leaves more.

Configuration flash
-------------------

After configuration the flash port drives the flash clock through USRMCLK on
the dedicated MCLK pin, and cfg_cs_n and cfg_dq from core_clk registers. The
budget assumes the port divides core_clk by four (20 MHz, 50 ns), changes
cfg_dq and cfg_cs_n with the falling clock edge, and samples the flash
output one core_clk cycle after the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Term
     - ns
     - Source
   * - flash clock register to USRMCLK
     - 4.27 to 4.77
     - routed, eefcb0b seed 1
   * - USRMCLK to the MCLK pin
     - 0 to 5
     - assumed
   * - cfg_cs_n and cfg_dq[0] registers to their pad cells
     - 4.60 to 6.02
     - routed, eefcb0b seed 1
   * - output buffer
     - 0 to 3
     - assumed
   * - output valid after the falling clock, tV
     - 8
     - assumed, typical 3.3 V SPI NOR flash
   * - flash input setup and hold
     - 2, 3
     - assumed, typical 3.3 V SPI NOR flash
   * - board trace
     - 0.5
     - assumed

The flash clock reaches its pin 4.27 to 9.77 ns after the core_clk edge that
sets it, and the data 4.60 to 9.02 ns after the edge that sets it. Data to
the flash changes with the falling edge, 25 ns before the rising edge, so
setup at the flash is at least 25 + 4.27 - 9.02 = 20.25 ns and hold at least
25 + 4.60 - 9.77 = 19.83 ns, against 2 and 3 ns. The earlier budget, with
both delays assumed, gave 20 and 17 ns. Data from the flash is valid at
most 9.77 + 8 + 0.5 + 3 (input path, assumed) = 21.27 ns after the falling
edge and is sampled 37.5 ns after it, 16.2 ns of setup margin. It stays
valid until the next falling edge at the flash, 50 ns plus at least 4.27 ns
later, 16.8 ns after the sample. The read path has no routed figure, because
in the run of eefcb0b the flash data pin is not read at all (see I/O
registers above).

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Budget
     - Assumed figures only
     - With routed figures, eefcb0b seed 1
     - Terms still assumed
   * - link receive
     - 1.28 (0.64 each side)
     - 1.28 (0.64 each side)
     - jitter, crosstalk, DELAYF step, drift
   * - link transmit, valid window
     - 2.08
     - 2.08
     - tx_eclk jitter
   * - NAND read
     - 2.37 (1.19 each side)
     - 2.37 (1.19 each side)
     - every term but the data sheet's
   * - NAND write, setup and hold
     - 1.55, 1.55
     - 1.55, 1.55
     - clock skew, board, duty cycle, tDS, tDH
   * - SDRAM read, setup and hold
     - 0.34, 0.21
     - 0.34, 0.21
     - every term but the phase
   * - SDRAM write, setup and hold
     - 0.41, 2.99
     - 0.41, 2.99, with the enable in the I/O cell since 0eb6129
     - every term but the phase
   * - flash output, setup and hold
     - 18, 14
     - 18.25, 16.83
     - USRMCLK to pin, output buffer, flash timing
   * - flash input, setup
     - 16
     - 16.2, with the data pin read through its buffer since 46b7b45
     - input path, flash timing

The SDRAM and flash margins are against the SDRAM's and the flash's own
setup and hold, the others against the UI.
