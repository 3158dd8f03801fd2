Badenite-MPR specification
==========================

Badenite-MPR is the multipath ray renderer of a GNSS antenna-array signal
simulator. It renders GPS L1 C/A at complex baseband, 10 MS/s, for eight
antenna element lanes. Every 100-clock frame it processes 96 ray slots and
emits one complex sample per lane. A ray is one satellite path, direct or
reflected, with its own delay, Doppler and attenuation. The rendering die
carries four instances for a 32-element array under test.

The block is one flat ASAP7 hard macro (level ``mpr``, top module ``mpr``)
with nine single-port SRAM macros. Releases 1.0 to 1.2 were closed at
1.0 GHz and release 1.3 is the 1.1 GHz speed grade. The current sources are
release 1.4, the 1.1 GHz grade with its power recovered, the same block
cycle for cycle at its ports, on the same outline and pins. The same
sources are also hardened in a wide outline at 1.0 GHz for a second die
(section "Wide outline"). The ports, registers and everything seen at them
are specified in the interface specification (``doc/interface.rst``). This
document gives the function, the arithmetic and the implementation plan.

The statement of work estimated about 50,000 placed cells. With ``LANES`` =
8, the count of the allowed 7 to 9 that lies nearest that estimate, release
1.4 places 58,666 cells (run r22), 17% above it. The count by class, taken
by instance name on run r22's final database (the clock and hold cells as
the power table finds them):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Logic: synthesised cells, clock gates and their copies by location, repair buffers
     - 53,539
     - 7,671.6
   * - Clock tree buffers
     - 2,331
     - 407.8
   * - Hold cells
     - 1,731
     - 176.6
   * - Port buffers
     - 457
     - 33.3
   * - Spare cells
     - 608
     - 80.9
   * - All placed cells
     - 58,666
     - 8,370.2

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 0.909 ns (1.1 GHz; 1.000 ns up to release 1.2), setup at SS 0.63 V 100 C, hold at SS, TT and FF, 5% OCV
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Frame
     - 100 clocks: slots 0 to 95 read rays, cycles 96 to 99 are the parameter write window
   * - Lanes
     - ``LANES`` = 8 (the record format fits 9)
   * - Sample word
     - ``LANES`` x (16-bit I, 16-bit Q), 256 bits, one word per frame
   * - Latency
     - 14 clocks from the slot 95 address edge to ``smp_valid``
   * - Modes
     - ``func`` (``clk`` 0.909 ns, ``pclk`` 10 ns) and ``shift`` (both 10 ns, ``scan_en`` high)
   * - Memories
     - 2 x fakeram_256x64 (code table), 3 x fakeram_256x128 (ray parameters), 4 x fakeram7_128x64 (ray state)
   * - Register fanout
     - at most 32 loads, counted through buffers and inverters

Signal model
------------

The rendered signal of ray r at element lane e is

.. math::

   s_{r,e}(n) = g_{r,e} \cdot c_r(x_{r,e}(n)) \cdot d_r(x_{r,e}(n)) \cdot e^{j 2\pi \theta_{r,e}(n)}

where ``x`` is the code position in chips, ``c`` the C/A chip as +1 or -1,
``d`` the navigation data bit of the code period that holds ``x``, and
``theta`` the carrier phase in cycles. This is the PSK signal model of
*Advanced GNSS receiver design*, chapter "Receiver theory", section 5.1
(equations 5-1 and 5-2) taken to baseband. The element delay moves the code
and the carrier together, and 1,540 carrier cycles of L1 fit in one chip, so
a delay of one chip turns the carrier by 1,540 cycles.

Each ray keeps self-initialised code and carrier NCOs that advance once per
sample by the ray's code rate and carrier rate, as the correlator of the
real-time GPS L1 software receiver paper does (section "Code, Carrier
Phase, and Carrier Frequency Measurements", equations 22 and 23). The
geometry engine steers the phases through the rates and can restart a ray.

A logic 1 of a chip or a data bit is -1 and a logic 0 is +1, so the sign of
a product is the exclusive OR of the bits.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Code phase ``P``
     - 42 bits unsigned: integer chip ``P[41:32]`` in 0 to 1022, fraction ``P[31:0]``, LSB 2^-32 chip
   * - Carrier phase ``PHI``
     - 32 bits unsigned, cycles modulo 1, LSB 2^-32 cycle
   * - Code rate
     - 32 bits unsigned, chips per sample, LSB 2^-32 chip (below one chip per sample)
   * - Carrier rate
     - 28 bits two's complement, cycles per sample, LSB 2^-32 cycle
   * - Element delay ``D``
     - 22 bits two's complement, LSB 2^-21 chip, range [-1, +1) chip
   * - Gain
     - 12 bits unsigned
   * - Table output
     - 10 bits two's complement, -511 to +511
   * - Accumulator
     - 29 bits two's complement
   * - Output
     - 16 bits two's complement, I and Q

Rendering arithmetic
--------------------

Every frame, each of the 96 rays is processed once, in its slot, and every
lane adds the ray's contribution to its I and Q sums. A ray is *active* in
a frame when its record in the active page was written while that page
was the shadow page, its enable bit is set, and the code table was ready at
the start of the frame. An inactive ray contributes zero and its state is written back
as zero.

Phase advance
~~~~~~~~~~~~~

The state as read holds ``P``, ``PHI`` and three data bits (previous,
current and next). For an active ray in the first frame after the swap that
made its record active, with the record's restart bit set, the state as read
is replaced by ``P = 0``, ``PHI = 0`` and all three data bits equal to the
record's data bit. The sequencer then computes, with ``c = P[41:32]`` and
``F = P[31:0]``:

- ``S = F + code_rate`` (33 bits, carry ``k = S[32]``)
- ``P' = {c + k, S[31:0]}``, with ``c + k = 1023`` wrapping to 0
- ``PHI' = PHI + sign_extend(carrier_rate)`` modulo 2^32

``P'`` and ``PHI'`` are written back and also rendered in this frame, so the
first rendered sample of a ray is one rate step from its start.

Data bits
~~~~~~~~~

The record's data bit is the bit of the next code period. It is copied into
the state's next bit in every frame except when ``c`` is 1022, because from
chip 1022 onward a lane that leads the ray may already have rendered the
next code period with the stored bit. A swap that changes the record's bit
just before the code wrap therefore never changes the bit inside a chip.

- ``N = (c == 1022) ? next : record_bit``
- with a wrap (``c + k = 1023``): previous becomes current, current becomes ``N``, next becomes ``record_bit``
- without a wrap: previous and current stay, next becomes ``N``

A wrap can only happen from ``c = 1022``, since the code rate is below one
chip per sample.

Code window and lane chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The code window is the four chips ``c - 1``, ``c``, ``c + 1`` and ``c + 2``
(modulo 1023) around the integer phase as read. Window position ``j`` (0 to
3) carries chip ``c - 1 + j``, and its sign bit is that chip exclusive-ORed
with the data bit of its code period: the previous bit where
``c - 1 + j < 0``, ``N`` where ``c - 1 + j >= 1023``, and the current bit
otherwise.

Lane ``e`` with delay ``D_e`` computes its position relative to the window,
in units of 2^-32 chip:

- ``X = S + (sign_extend(D_e) << 11)`` (35 bits, two's complement)
- ``j = floor(X / 2^32) + 1``, always 0 to 3

and takes the sign bit of window position ``j``.

Carrier and table
~~~~~~~~~~~~~~~~~

- ``theta = PHI' + (1540 * D_e) << 11`` modulo 2^32, where ``1540 * 2^11 = 2^21 + 2^20 + 2^13``
- ``k = theta[31:22]``, quadrant ``q = k[9:8]``, offset ``m = k[7:0]``
- ``T[m] = floor(511 * sin(2 pi (m + 0.5) / 1024) + 0.5)``, a 256-entry quarter-wave table

The half-step offset makes the table symmetric, so the cosine is the table
read backwards:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine
     - sine
   * - 0
     - ``T[255 - m]``
     - ``T[m]``
   * - 1
     - ``-T[m]``
     - ``T[255 - m]``
   * - 2
     - ``-T[255 - m]``
     - ``-T[m]``
   * - 3
     - ``T[m]``
     - ``-T[255 - m]``

Gain, accumulation and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``I_r = g_e * cosine`` and ``Q_r = g_e * sine`` (22 bits), both negated when the lane's sign bit is 1
- ``A_I`` and ``A_Q`` are the sums over the 96 slots of the frame (29 bits; the largest sum, 96 x 4095 x 511, needs 28 bits and a sign)
- with the lane's output shift ``h`` (0 to 15): ``y = (A + (h > 0 ? 2^(h-1) : 0)) >> h``, an arithmetic shift, which rounds half up
- ``y`` saturates to -32768 and +32767; a saturation of I or Q sets the lane's sticky saturation bit
- a lane that is disabled for the frame sends zero and sets no saturation bit

Code table
----------

After every core reset the code generator fills the code macros with the 32
C/A codes, PRN 1 to 32, by the G1 and G2 shift registers of the GPS
interface specification, *IS-GPS-200, Navstar GPS Space Segment/Navigation
User Segment Interfaces*, section 3.3.2.3, with the G2 phase selections of
Table 3-Ia. Both registers start at all ones, and chip 0 is the first chip
out. PRN p (stored as 0 to 31) occupies 16 words of 64 chips: chip
``64 w + i`` is bit ``i`` of word ``w``, and bit 63 of word 15 (chip 1023)
is zero. Even words lie in code macro 0 and odd words in code macro 1, at
address ``8 p + (w >> 1)``. Any four consecutive chips, including the wrap
from 1022 to 0, then lie in one even and one odd word, so the window never
needs more than one read of each macro. Each macro is read only when the
window needs its word: the word of the window's first chip ``a = c - 1``
always, and the next word only when the window runs past the first word's
last chip (``a[5:0] >= 61``) or past chip 1022 (``a = 1020``, that is
``c = 1021``, where chip 1023 is skipped). That is 48 of the 1,023 chip
positions. A macro that is not read keeps its last word on its outputs, and
no window position selects it then.

The generator writes one word per clock, 512 words from frame 0 cycle 0, and
the table is ready from frame 5. The ready flag is sampled at frame starts
only, so every ray first renders in frame 6, whatever its slot.

Ray record
----------

A record is three 128-bit beats, and beat ``b`` is record bits
``[128 b + 127 : 128 b]``. Beat ``b`` is stored in parameter macro ``b``, so
one record fills one row of all three parameter macros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[22 e + 21 : 22 e]``, e = 0 to 8
     - lane e element delay
   * - ``[198 + 12 e + 11 : 198 + 12 e]``, e = 0 to 8
     - lane e gain
   * - ``[337:306]``
     - code rate
   * - ``[365:338]``
     - carrier rate
   * - ``[370:366]``
     - PRN, 0 to 31 for PRN 1 to 32
   * - ``[371]``
     - next data bit
   * - ``[372]``
     - ray enable
   * - ``[373]``
     - restart
   * - ``[380:374]``
     - ray index, 0 to 95
   * - ``[383:381]``
     - reserved, written as zero

With eight lanes the lane 8 fields are stored and ignored. The parameter
macro row is ``{page, ray[6:0]}``.

Ray state
---------

The state of ray r is one 128-bit word at row r of a state bank, built from
two fakeram7_128x64 macros: ``P`` in ``[41:0]``, ``PHI`` in ``[73:42]``,
previous, current and next data bits in ``[74]``, ``[75]`` and ``[76]``, and
zeros above. Bank A is read in even frames and bank B in odd frames, and each
frame writes the other bank, so every slot reads one ray and writes back an
earlier one without a port conflict. The bank select travels down the
pipeline with the slot, and the write-back leaves registers that are never
cloned, four edges after the slot's address edge, so ray 95's write lands
before slot 0 of the next frame reads that bank.

The macros are not initialised. Rays are inactive at least until frame 6 after
a core reset, and an inactive ray writes zero, so by the first active frame
both banks hold zeros for every ray.

Pipeline
--------

Edges count from the edge that launches slot s's SRAM address (edge 0, the
start of frame cycle s).

.. list-table::
   :header-rows: 1

   * - Edge
     - Sequencer
     - Lane
   * - 0
     - slot address to parameter and state macros
     -
   * - 2
     - parameter and state words registered
     -
   * - 3
     - restart and activity applied, phase advance, code addresses, write-back registered
     - ``1540 x D`` shift-add
   * - 4
     - state written; broadcast of new phases, window request and ray fields
     -
   * - 5
     - code words registered
     - lane chip offset, lane carrier phase
   * - 6
     - window and sign bits registered
     - quarter-wave lookup, first stage
   * - 7
     -
     - lookup second stage, lane sign applied to the table value
   * - 8, 9
     -
     - gain multiply, two stages
   * - 10
     -
     - accumulate (single-cycle loop)
   * - 11 to 13
     -
     - shift and round, saturate, disabled-lane select
   * - 14
     -
     - port registers ``smp_data`` and ``smp_valid`` (``smp_data`` gated to one load a frame)

The code path (window fetch) and carrier path (offset, lookup) meet at edge
7 with equal depth: the lane's sign negates the table value there, so the
multiply is a plain 12-bit by 10-bit signed product. The accumulator clear is the slot-0 flag carried
down the pipeline, one copy per lane and per I and Q half. The lane enable
and output shift of the frame travel beside that flag, so every stage
switches at its own frame boundary and no output word mixes settings.

A core reset clears each lane's I and Q sums, its slot-0 flags, its output
shift copies and its sticky saturation bit. The ports show the reset of the
sums through the output stages (interface specification, "Resets") and that
of the sticky bit through ``SAT``. The slot-0 flags and the shift copies
cannot be seen there. Slot 0 of frame 0 rewrites them, and until then they
meet only cleared sums, or sums that hold products of slots in flight at
the reset, which the interface leaves open. Their reset keeps unknown
values out of gate-level simulation.

Registers that would drive more than 32 loads are cloned in the RTL to
``ceil(loads / 31)`` copies with indexed names and a keep attribute, because
synthesis otherwise merges equal registers, and one load of every register
is kept for its scan connection. The broadcast fields, the slot-0 flags, the
reset tree and the written-flag clear are cloned so.

Stage balance at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz grade keeps the stages above and the latency of 14: no logic
moved between edges and no stage was added. Once the clock tree shared a
common trunk and balanced by region (runs r15 and r16), no pipeline edge
failed at placement or on the global routes, so the plan's moves of logic
from the heavy edges (phase advance and ``1540 x D``, the multiply, the
accumulate) to the light ones were not needed. The grade's RTL changes
for timing are the stream's write select and the fanout copies (see RTL
freeze). On the release layout (run r19, ``make path-groups`` on the
flow's extraction, ``func``, every endpoint within 150 ps of failing),
the worst setup slack of each edge is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Logic
     - Worst (ps)
     - Endpoints within 150 ps
   * - lane 8 to 9
     - gain multiply, first to second stage
     - +16.2
     - 97
   * - sequencer 2 to lane 3
     - ``1540 x D`` shift-add into the lane's offset
     - +31.2
     - 17
   * - lane 10 to 11
     - accumulate to shift and round
     - +55.9
     - 59
   * - sequencer 5 to 6
     - window bits
     - +98.7
     - 12
   * - lane 4 to 5
     - broadcast to lane chip offset and carrier phase
     - +126.4
     - 8
   * - lane 10 to 10
     - the single-cycle accumulate loop
     - +136.1
     - 4
   * - lane 7 to 8
     - lookup to the multiply's first stage
     - +141.8
     - 2
   * - lane 5 to 6, 6 to 7, 11 to 14; sequencer 3 to 4
     - lookup, shift and round, saturate, select, port registers; phase advance and write-back
     - over +150
     - 0

The inputs stand between: ``prm_data`` to the stream's beat registers
+27.8 ps (301 endpoints), ``prm_valid`` to the beat clock gates +37.9 ps.
The run's record has every group with an example path.

On release 1.4's layout (run r22, the same measure) the edges stand in
another order, with the same stages: sequencer 2 to lane 3 (``1540 x D``
into the lane's offset) is the worst at +1.1 ps, ``prm_data`` into the
beat registers +4.3 ps, the multiply 8 to 9 +22.9 ps and the accumulate
to round 10 to 11 +40.1 ps. The SRAM clock gates' enables have +210.9 ps
at the least. Run r22's record lists the groups.

Configuration and crossings
---------------------------

The APB register file runs on ``pclk``. The lane enables, the output shift
and the clear requests are copied into the ``clk`` domain by a toggle
handshake with two-stage synchronisers, and the status (code table ready,
stream error counts, sticky saturation) returns by a second handshake that
repeats continuously. Every reset starts a configuration transfer: the APB
side sends its registers after its own reset, and the core, after its
reset, raises a request that makes the APB side send again. The crossings
are bounded to one core period in the constraints.

Test and clock gating
---------------------

Every flip-flop is a scan flip-flop (ASAP7 SDFH, whose only output is QN, so
chains invert). There is no asynchronous reset anywhere. The ``pclk``
flip-flops form chain 0 and the ``clk`` flip-flops chains 1 to 9, each of at
most about 1,000 flip-flops. The chain count was fixed at the trial
synthesis, which gave about 8,450 ``clk`` flip-flops. Clock gates are ASAP7 ICG cells behind
``mpr_icg``, with the test enable on ``scan_en``. Each lane is gated on its
enable, its output stages (edges 11 to 13) to the three cycles in which the
frame's last sums pass through them, and its output shift copies to the
cycle after its slot-0 flag. The record buffer is gated on a beat capture,
the port registers to one load a frame, the code generator off once the
table is complete, and the APB registers on a write. Every functional clock
gate is forced open while its domain's reset tree leaf is asserted, so that
reset reaches the registers behind it.

Each SRAM is clocked through a gate of its own in its wrapper, whose enable
is the macro's ``ce_in`` itself and nothing else. A macro therefore sees a
clock edge in exactly the cycles in which it is read or written, and none
while a reset holds its ``ce_in`` low. After a core reset the code macros
are clocked in the code generator's 512 write cycles and then only for
reads. In ``shift`` the test enable opens every SRAM gate, so each macro
is clocked in every shift cycle with whatever ``ce_in``, ``we_in`` and
address the scan registers hold, as before release 1.4. Its contents are
lost by a shift. A shift also changes the APB registers, so after test both
resets are applied in the power-on order (interface specification, Resets),
and the core reset refills the code table.

Floorplan
---------

The outline is 1.4 times as tall as wide, and the core is sized from 54%
utilisation of cells and macros together at the trial synthesis. The macros
stand in three columns on the west side, because the stream enters there
and the sequencer reads every macro.

- Column A, flush with the west core edge: parameter macros 0 and 1, mirrored so that their pins face east.
- Column B, across a channel of about 20 um for the record buffer and the sequencer: parameter macro 2 and the four state macros, pins facing west.
- Column C: the two code macros, mirrored to face east toward the lane array, with the window logic beside their pins.
- The lanes fill the east side as horizontal rows, lane 0 at the north, each beside its own 32 output pins.

West pins are on M6 because column A obstructs M1 to M4 and carries M4
supply stripes. East pins are on M4 and north pins on M5. Macros lie on the
manufacturing grid, flush with a core edge or at least 14 um from it, with
room at their pin edges for hold buffers.

Port buffers and spare cells
----------------------------

Every port that switches in ``func`` or ``shift`` mode has a BUFx2 of its
own on the free site nearest its pin, so that the die sees a short wire
into one known pin, as the timing models assume. The floorplan stage places
these buffers on the cut rows before global placement, fixes them (FIRM and
dont_touch) and marks the net at the pin dont_touch, so that hold and repair
buffers go behind them. The exceptions are the clock inputs, whose trees
start at the pin, the inputs that no logic reads, the outputs tied to a
constant, and the scan outputs, which get their buffers when the chains are
stitched. The west pins lie over column A, so their buffers stand in the
channel beyond the hold-buffer room of the column A pins, 20 to 23 um from
the pin. ``scripts/check_port_wires.py``
requires every port's first or last cell within 5 um of the row nearest its
pin.

Spare cells allow a late functional fix in the metal layers alone. We use
groups of 16 cells, all LVT and all of kinds that the block's logic already
uses:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - TIELOx1, TIEHIx1
     - 1 each
   * - SDFHx1 (used with ``SE`` low as a plain flip-flop)
     - 2
   * - ICGx2
     - 1
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
   * - BUFx2, AOI21x1, OAI21x1, XOR2x2, AO22x1
     - 1 each

One group can build a sticky status bit (a flip-flop whose ``D`` is its own
output ORed with the event, from a NOR2 and an inverter, with a NAND2 or the
AOI21 for the clear), a two-bit compare (two XOR2 and a NOR2), a 2:1 select
(AO22 and an inverter on the select, since the library has no multiplexer)
or a gated clock for one new register. The groups stand on a regular grid of
6 columns by 8 rows over the core; the grid points over a macro are dropped,
which leaves 38 groups (608 cells, about 1% of the placed cells, and 81 um2,
or 0.3 points of utilisation). Every row
site, and so every register, is within 30 um of a group's centre, which the
floorplan stage checks. The cells are named ``spare_<group>_<role>`` and are
fixed before global placement. Every input is tied to the group's own TIELO
and every output is left open. The spare flip-flops and clock gates have
their clock pins tied low, so they are in no scan chain and no clock tree,
and they are not dont_touch, which would stop the tree builder.
Release 1.2 uses seven of these cells, from groups 1 and 5 (see "Release
1.2: a metal-only change" below).

Power, clock and threshold voltage
----------------------------------

- M1 and M2 rails, M5 and M6 straps, sparse M7 straps for via landings, and an M8 and M9 mesh that carries the block's supply pins. Macro grids join the macros' M4 supply pins from M5 and M6.
- Static IR drop stays under 3% on each rail, at the workload's power with 3.3 mW per fakeram_256x128, 2.2 mW per fakeram_256x64 and 1.65 mW per fakeram7_128x64 at 1.1 GHz (estimates; 3, 2 and 1.5 mW at 1.0 GHz).
- One clock tree for ``clk`` from its north pin, built with M5 wire RC. The tree builder gives the flip-flops and the clock gates trees of their own from the port. The gates' root is moved onto the end of the flip-flops' trunk, the buffers from the north pin to the centre of the block, so every pair of registers shares that trunk and CRPR takes back its OCV. The SRAM clock gates are hung on the register tree after the tree is built, each beside its macro's clock pin, from the net above the nearest ungated leaf or, where the macro's clock would then arrive after the latest flip-flop group, from a level higher, so that the balance never pads the other groups up to a late macro clock. Port registers are clocked within 50 ps (5% of the period) of the mean arrival at every corner, and the clock slew at TT is at most 60 ps.
- Every clock gate is copied once for each compact group of its registers (at most 50 um in width plus height, halved down to 6 registers), since a lane's first stages sit beside the sequencer and its last ones in its row. After the tree is built, and again on the global routes, the groups (the registers below one gate, or on one ungated leaf) are balanced to the latest one's mean arrival within 12 ps. Each round pads the highest net of the tree whose groups are all early by more than 12 ps with one BUFx12 ahead of all its loads, so an early region is padded once where its paths share the delay, and a group alone gets a BUFx2 ahead of its gate or leaf buffer. Release 1.2 padded every early group on its own, with 1,716 buffers. The delay that the shared trunk takes out of the branches goes back at its top (BUFx12 beside the pin) until the tree stage's mean register arrival is within 12 ps of release 1.2's tree on the same placement (422.7 ps on the stage's estimates), because the die balances its own tree to that insertion.
- The tree's own budgets at SS are 500 ps of insertion delay and 50 ps of skew, which the clock-tree script checks. The skew budget keeps every register within the port rule's 50 ps of the mean without moving it, and keeps the hold repair between any two registers to what 50 ps of skew and 10 ps of uncertainty call for. The insertion budget allows for the balancing, which brings every group up to the latest one.
- LVT is the main flavour (flip-flops, clock tree and most logic). SLVT is used only on critical paths, at most 25% of cells.
- The ECO stage repairs the routed block first by swapping cells in place between LVT, RVT and SLVT, which share footprint and pins, so that no wire changes. Where the clock groups spread by more than 40 ps, the clock cells that only one group uses go to RVT where the group is early and to SLVT where it is late (leaf buffers only to SLVT, so that no leaf's clock slew grows). Inside 40 ps the groups are left alone, because each swap moves the skew of every path through its group (on run r16's layout, 285 such swaps took setup from +6.2 to -6.6 ps). A data-path cell of a hold miss goes to RVT where its setup slack allows, and the driver of a net over its slew limit goes one flavour faster. Only what the swaps leave goes to buffers and the router.
- The port registers' insertion is trimmed in the same stage to release 1.2's, which the die's tree is balanced to. The levels of each clock's tree above its first clock gate, flip-flop or SRAM are swapped a whole level at a time, from the port down, to RVT to delay the registers or to SLVT to advance them, and a level is kept only if it brings the worse of the two corners closer to its target. The targets are release 1.2's figures in its views' clock reports (``clk`` 386.4 and 227.5 ps, ``pclk`` 124.9 and 74.8 ps at SS and FF), on their measure: at each corner, each port register's latency from the clock pin, midway between its early and late arrival, averaged. The stage's session loads both corners, so it reads each corner's arrivals from the timer's paths by corner, and it takes off the port's driving cell, which the views replace by its slew alone. On r18's layout the stage's figure and the views agreed within 0.2 ps for ``clk``. For ``pclk``, whose pin net is long, the stage also takes off that net's wire delay and reads 4.1 ps under the views. Run r18 trimmed to a different measure, the mean late arrival at SS and the mean early arrival at FF with the driving cell (release 1.2: 437.1 and 218.6 ps). That measure counts the derates and the driving cell's delay, which fell with the common trunk's light pin net, and the views of r18 read its ``clk`` port registers 14.2 ps (SS) and 13.0 ps (FF) later than release 1.2's, outside the 10 ps that the die allows. An RVT level moves SS about three times as far as FF, so a tree whose SS and FF errors differ in sign cannot be brought to zero at both, and the trim stops at the best balance of the two.
- Every path gets hold repair with 5 ps of margin, and the paths from the inputs with 27 ps (22 ps more), in the tree and global-route stages, with no hold cell put on an input path with less than 30 ps of setup slack. An input path's hold counts from the registers' mean clock arrival to its own register's arrival. The global routes overestimated net capacitance by 43% against extraction of release 1.2's layout (and counted each pin's M2 stub on top of its route), so the clock arrived 47.5 ps later there than at sign-off and hold cells were sized for delays the layout does not have. The global-route stage therefore uses per-layer RC fitted to that extraction, after which sign-off read input hold at most 26.7 ps worse than the global routes (49.5 ps before). Such a path often holds only its port buffer, which is dont_touch, so the ECO stage has no cell to swap on it.

Power at 1.1 GHz
----------------

The die was budgeted for release 1.2's power, so the 1.1 GHz grade must
draw at most 85.9 mW at TT on the locked workload, in its power window
(frames 103 to 280) at the signed-off period of 909 ps, as the sign-off
power check reports it (``power_mw``). The cell count and cell area stay
at or below release 1.3's (58,690 cells, 8,365.2 um2). Release 1.3 draws
93.77 mW. Of that, 20.90 mW is the specification's fixed SRAM power
(3.3, 2.2 and 1.65 mW per macro), which the check adds to every macro
whatever it does, so the savings come from the other 72.87 mW. Every
SRAM was clocked in every cycle, and its clock pin draws 2.69 pJ a cycle
in the views, 26.6 mW for the nine. The views give the macros' other
inputs 0.013 pJ a transition, and the check counts almost none of it
(``make power-table``).

Release 1.4 (run r22) draws 84.80 mW. The savings, largest first:

- Each SRAM is clocked only when its ``ce_in`` is high (see Test and clock
  gating). Each code macro is read only when the window needs its word
  (see Code table). On the workload the odd-word macro is read in 6.4
  cycles a frame and the even-word macro in 96, and the other seven macros
  in 96 to 96.5, against 99.9 clocked cycles before (run r22).
- Registers that are read once a frame are clocked only then: each lane's
  output stages (edges 11 to 13, 150 flip-flops a lane, 2.3 mW in release
  1.3) and its 48 output shift copies (0.5 mW). These stages followed the
  accumulator every cycle, although only the frame's last sum reaches the
  port register.
- Registers that hold once their work is done are clocked only while it
  lasts: the code generator after the table is complete (0.37 mW) and the
  stream's written flags, by group of eight rays, only at a swap or a
  record write (0.26 mW).

Downsizing cells with setup slack beyond a guard band of 100 ps at SS was
tried on release 1.3's routed layout with the sign-off's activity and
parasitics: 5,626 cells went to a smaller drive of their family, the power
fell by 0.13 mW and the worst setup slack by 4.2 ps, through the loads and
slews of the cells beside them. The flow does not use it. Holding idle
macro inputs and broadcast buses was not done, because at full load the
buses idle in 4 cycles of 100 and the unread code macro's address is
worth about 0.05 mW.

The SRAM gates are ICGx8DC in the layout, where the wrappers instantiate
ICGx2, because the macro clock pin is 25 fF and ICGx2 would add 44 ps at
SS to the macro's clock against the release 1.3 buffer. Each gate's
enable is the registered ``ce_in`` and has the address's budget less the
gate's delay and setup, which ``make path-groups`` lists as a group of its
own.

Wide outline
------------

A second die, a tester for 16-element arrays, places two instances side
by side in a row, with its geometry engine to their north and its
upconverters to their south, and runs them at 1.0 GHz. For it we harden
release 1.4's block again in an outline 1.4 times as wide as tall. The
sources, the bench, the reference model, the ports with their budgets and
drivers, and the latency of 14 clocks are release 1.4's, and synthesis
takes release 1.4's settings, so the synthesised netlist is release 1.4's.
Only the floorplan, the pins, the clock tree and everything placed and
routed after them are the outline's own. The limits are the statement of
work's at 1.0 GHz (``signoff/mpr_wide.limits.toml``), and the
configuration is ``signoff/mpr_wide.toml`` with ``design_wide.json``,
which differs from ``design.json`` only in the period of ``clk``.

``flow/outlines/wide.json`` holds the outline's settings and
``flow/outlines/tall.json`` release 1.4's. The floorplan, pin, spare-cell,
clock and ECO scripts read the file that ``OUTLINE`` names (``make ...
OUTLINE=wide``, in ``build/flow_wide``), so the two outlines share every
script.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 196.560 x 140.400 um (27,597 um2), core 192.240 x 136.080 um; cells and macros fill 54.4% of the core at synthesis
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``; ``pclk`` 10 ns
   * - Power
     - at most 85.9 mW at TT on the workload, frames 103 to 280 (10,400 to 28,000 ns), the die's budget for one instance
   * - Clock tree at SS
     - skew at most 50 ps, insertion at most 500 ps, port registers within 50 ps of the mean at every corner, clock slew at most 60 ps at TT. The second die balances its tree to this block's own insertion, so no insertion target is trimmed to
   * - Spare cells
     - 36 groups of 16 on an 8 x 6 grid, none over a macro, every row site within 29.2 um of a group

Pins by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - north
     - ``prm_valid``, ``prm_data[127:0]``, ``prm_last``, ``prm_ready``, ``prm_epoch``
     - M5
     - 36.9 to 187.9 um, over the three channels and the free east part of the edge and over no macro, the controls in the middle of the data bits
   * - south
     - ``smp_valid``, ``smp_data[255:0]``
     - M5
     - lane k's 32 bits under the k-th eighth of the core, lane 0 at the west; ``smp_valid`` at the middle
   * - west
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``, the APB ports with ``pclk`` and ``presetn``, then ``rst_n`` and ``clk``
     - M6
     - scan and APB from 134.2 down to 48.5 um, ``rst_n`` at 43.3 um and ``clk`` at 41.3 um, below the macro band

Every pin has a row within 5 um. Column 1 stands 14.26 um in from the
west core edge, so the west edge has rows along its whole length.

The macros stand in a band of five columns flush with the north core
edge, as release 1.4's three columns turned and cut to the core's height.
The data flow runs from north to south: the stream fills the parameter
macros, the sequencer reads all nine macros every slot and broadcasts each
ray to the lanes, and each lane's word leaves at its own pins in the south.

.. list-table::
   :header-rows: 1

   * - Column
     - Macros
     - Pins face
     - West edge (um)
     - Then
   * - 1
     - parameter macro 0 (lane fields)
     - east
     - 16.416
     - channel 1, 15 um: lane-field read registers, record buffer
   * - 2
     - parameter macro 1 (lane fields)
     - west
     - 48.136
     - joint, 2.16 um
   * - 3
     - parameter macro 2 (code and carrier rates)
     - east
     - 67.016
     - channel 2, 20 um: phase advance, state write-back
   * - 4
     - the four state macros, stacked with 0.96 um gaps (89.28 um)
     - west
     - 103.736
     - joint, 2.16 um
   * - 5
     - the two code macros, stacked (84.96 um)
     - east
     - 122.616
     - channel 3 and the east region: window logic, lanes' first stages

The state macros face the rates' parameter macro across channel 2, and the
code macros stand back to back with the state macros, as in release 1.4, so
the phase advance, its write-back and the code bank select keep release
1.4's distances. Below the band, 47 um high, lie the sequencer, the lanes
with lane 0 at the west, APB and the crossings at the west beside their
pins. The lanes also fill the east region of about 55 um beside the code
macros.

The ``clk`` trunk runs straight from the west pin along the band's south
edge to the root point (96, 42) um, the centre of the sequencer and the
lanes below the band. The tree builder roots its trees at the centre of
all sinks, which lies in channel 2, inside the band. The clock-tree stage
therefore moves both roots to the root point and spreads the trunk's
buffers evenly along the straight run from the pin. Clock gate copies are
split to 30 um and at least 4 registers, since at release 1.4's 50 um and 6
registers one copy took a lane's first stages both in channel 1 and under
the band, and its branch was the latest of the tree. The SRAM gates stand
beside their macros and hang from the nearest branch of the register
tree, and balance is by group, as in release 1.4. ``pclk`` and the APB
registers stay at the west edge.

Release 1.5 (run r26) closes the wide outline at these figures, with the
fixed SRAM power and the SRAM views as estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT on the workload
     - 77.51 mW (macros 41.18, clock 11.05, sequential 13.65, combinational 11.63, leakage 1.23)
   * - Setup at SS, ``func`` and ``shift``
     - +9.9 ps and +750.4 ps
   * - Hold at SS, TT and FF
     - +14.5, +9.2 and +3.3 ps
   * - ``clk`` insertion at SS, skew
     - 380.8 to 408.7 ps, 27.9 ps; port registers within 11.5 ps of the mean
   * - Static IR drop
     - ``VDD`` 1.94%, ``VSS`` 1.74%
   * - Placed cells, cell area
     - 58,770, 8,390.2 um2

RTL freeze
----------

The RTL was frozen at commit f1f4b09 after the first full pass (run r04).
The outline joined the targets at freeze: a die of 141.696 x 196.560 um
and a core of 137.376 x 192.240 um (1.40 times as tall as wide), which
held that netlist at 54% utilisation. ``flow/floorplan.py`` now writes
these figures as fixed values, so a change of the netlist does not move
the outline, and ``scripts/check_floorplan.py`` reports utilisation
against them.

Until release 1.0, an RTL change with a reason from a report goes into
``rtl/`` directly and is listed here. After the release, changes are made
as ECOs on the frozen database, with the RTL change as a patch under
``eco/`` and a sign-off configuration of its own.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - b39d148
     - Each lane's I and Q accumulators and its output shift setting are
       reset (two more reset leaf copies per lane, 29 loads each).
     - The four-state simulation of the netlist showed X sample words in
       frame 0 and an X saturation status read after reset. The
       accumulator started unknown, and the mapped adder logic kept the X
       through the slot-0 load (terms of the form ``a AND NOT a``).
   * - 5c44dee
     - Each lane half registers its product's sign twice more, for the
       sign extension into the accumulator, and the lanes take their reset
       from two middle-level branches (lanes 0 to 3 and lanes 4 to 7)
       instead of one.
     - After b39d148 the fanout script found the product's sign register
       driving 35 to 38 loads and the lanes' reset branch 32, which its
       scan input takes to 33, over the specification's 32.
   * - 1508310
     - The stream builds each write-block select from the arriving beat
       beside the held record, instead of a mux behind ``record_taken``.
     - At 909 ps the path from ``prm_valid`` to ``write_block`` passed
       seven gates and missed by 2.5 ps at placement (run r14). A proof by
       induction (``make formal``) shows the new select equal to the old.
   * - 95604b3
     - Each lane's accumulator halves take two reset copies each, the C/A
       shift registers four copies, and each quarter of the wave table
       three index copies (high, middle and low value bits).
     - Synthesis for 909 ps gave a lane reset copy and ``g2_q[9]`` 34
       loads, and a wave-table index copy 33. The low value bits, not the
       high ones, load the index most. The largest is now 27.

Release 1.2: a metal-only change
--------------------------------

Release 1.2 counts strobes refused while a swap is pending as epoch errors
and reads ``ID`` version 2 (see the interface specification, Epochs and
Register map). It is made on release 1.1's routed block in the metal
layers alone, as a mask change of a re-spin would be. Releases 1.1 and
1.2 are built from commit abb72c4, whose ``eco/`` holds the patch and the
change script named below. The sources of later releases carry release
1.2's function.

- The RTL, bench and reference-model change is ``eco/release_1_2.patch``. Make applies it to a copy of the sources under ``build/eco``, and the flow's own synthesis of that copy gives the netlist that ``equiv`` proves the layout against. The new RTL term is ``strobe_refused = prm_epoch && pending``, ORed into the epoch error.
- The patch stage first holds the rebuilt release 1.1 layout to ``runs/release_1_1.fingerprint`` (its GDS layer by layer and its DEF section by section) and stops on any difference.
- ``eco/release_1_2.tcl`` finds its nets by query: the gated strobe behind the ``prm_epoch`` port buffer, the pending register's true output, the accepted-strobe gate, and the two gates that give the incomplete-record error in both polarities, which are the only gates behind the accepted strobe that reach nothing but the epoch counter. The ``ID`` read is the D input of the read-data register of bit 27, since no other register has a bit above 23.
- The incomplete-record error is X = (A1 | A2) & B, with B the accepted strobe, and the new error is X | R with R = strobe & pending. Since X | R = (A1 | A2 | R) & (B | R), the two error gates keep their outputs, whose wires cross the SRAM column to the counter, and only their A2 and B inputs move to two new nets built beside them, with an AO22 (A2 | R) and an AOI21 with an inverter (B | R). A first patch at the gates' outputs put new wires over the SRAM, in windows that none of 17 draws of the sign-off DRC took (run r13's record).
- ``ID`` bit 0 is forced low on a read of ``ID`` by an inverter and a NOR2, and bit 1 high by a NOR2 and an inverter, at the D inputs of the two read-data registers.
- Each part takes the spare group with the cells it needs that lies nearest to the cells it joins. No cell is added, removed, moved, resized or swapped.
- ``eco/route_patch.py`` routes the changed nets in a scratch copy of the block, read from DEF, in which every other net's wires are special wires that the router must avoid but cannot move, and copies only the changed nets' wires back into the block. The stock incremental router can move neighbouring wires, clock nets among them, whatever their wire type or dont_touch mark (the sign-off command's notes on closing), and in a trial it worked through every region of the die. A scratch copy read from the database crashed the router as it wrote its access points.
- The sign-off configuration ``signoff/mpr_1_2.toml`` has the same limits, a ``[frozen]`` table against release 1.1's database, and goals of no cell added, removed, resized or moved and at most 16 nets routed again.

Metal-only changes after release 1.2
------------------------------------

A late change to a released block is made as release 1.2 was, on the
current build's routed database and in the metal layers alone. The
release-specific files stay in commit abb72c4, and the tooling that any
such change needs is kept in ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``eco/spares.tcl``
     - queries (a register by its RTL name, the net on a pin, drivers, loads, the registers that a net reaches), the spare group with the free cells that lies nearest to the cells it joins, and the connections, which lift and restore the ``dont_touch`` mark
   * - ``eco/patch_connect.tcl``
     - reads the start's final database, runs the change and writes it with the changed nets unrouted, listed in ``patch_nets.txt``
   * - ``eco/route_patch.py``
     - routes the listed nets with every other wire held
   * - ``eco/compare_cones.py``, ``eco/patch_windows.py``, ``eco/patch_timing.tcl``
     - the patch report

``make patch`` and ``make patch-report`` take these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``ECO_CHANGE``
     - Tcl file that makes the change with ``eco/spares.tcl``
     - none
   * - ``ECO_FINGERPRINT``
     - fingerprint of the released layout that the change was written against
     - none
   * - ``ECO_START``
     - folder of the start's ``6_final`` database, DEF, GDS and SDC
     - the build's ``eco`` variant
   * - ``ECO_SOURCES``
     - patch of the RTL, bench and model, applied to a copy under ``build/eco``
     - none
   * - ``ECO_SYNTH``
     - synthesis of the changed sources
     - the flow's synthesis of that copy
   * - ``ECO_PARASITICS``, ``ECO_SDC``
     - sign-off parasitics and the ``func`` constraints for the timing of the patch
     - the sign-off run's, the current constraints

- The start is held to ``ECO_FINGERPRINT`` (GDS layer by layer, DEF section by section) before the change is made, and a difference stops the patch.
- A new net must be named ``eco_*``, because the timing report finds the paths through the patch by that prefix. The library refuses any other name.
- The patched block takes the start's SDC, since a metal-only change keeps every constraint. Release 1.2's patch stage wrote its SDC without constraints, so its final report timed nothing (run r13's record).

Replay of release 1.2
~~~~~~~~~~~~~~~~~~~~~

We replayed release 1.2's change on the library to show that the tooling
still builds that patch. ``tests/cases/eco_replay_1_2.tcl`` is release
1.2's change script with its procedures taken out. The start was release
1.1's final database (``eco/6_final``) from run r13's build, copied into
our own build folder, and the run used 4 threads::

  make patch CORES=4 ECO_START=build/release_1_1/eco \
    ECO_FINGERPRINT=runs/release_1_1.fingerprint ECO_CHANGE=tests/cases/eco_replay_1_2.tcl

``make patch-report`` followed with the same variables, with run r13's two
syntheses, its sign-off parasitics of release 1.2 and the 1.0 ns
constraints of commit abb72c4.

The replay gave release 1.2's patch exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13 (release 1.2)
     - Replay
   * - Start against ``runs/release_1_1.fingerprint``
     - 64 lines equal
     - 64 lines equal
   * - Spare groups, nets changed
     - 5 and 1, 16 nets
     - 5 and 1, the same 16 nets (``patch_nets.txt`` equal)
   * - Held nets and shapes, nets routed
     - 58,655 and 996,787, 16
     - 58,655 and 996,787, 16
   * - Router iterations, wire, vias
     - 11 then 0 violations, 89 um, 222
     - 11 then 0 violations, 89 um, 222
   * - Final DEF, GDS
     - -
     - DEF byte for byte r13's, GDS equal to r13's in all 64 fingerprint lines
   * - ``patch_windows.py``: nets rerouted, layers, windows
     - 16, M1 to M5 and V1 to V4, 3,16 6,18 6,19
     - the same (its JSON byte for byte r13's)
   * - ``compare_cones.py``
     - 10,286 of 10,296 points equal
     - the same 10 registers differ
   * - ``patch_timing.tcl``, least setup at SS, least hold at FF
     - +81.1 ps, +47.7 ps
     - both tables byte for byte r13's

``make patch`` took 11 min 49 s: the start check 21 s, the change 2 min,
the routing of the patch 4 min 26 s (1 min 5 s of it detailed routing),
the final report 4 min 50 s and the GDS 12 s. ``make patch-report`` took
8 min 33 s, most of it in the cone comparison. The final report of the
patch now times the block with the start's constraints (worst setup
+22.28 ps, worst hold +3.00 ps, the flow's own figures at 1.0 ns), where
run r13's reported no path.

Not covered by the replay: the copy of the changed sources and its
synthesis (``ECO_SOURCES``), for which run r13's synthesis of the patched
copy stood in, and the DRC draws over the patch windows, which stay a
sign-off step of the release that uses the patch.
