Badenite-MPR interface specification
====================================

This document specifies what is seen at the ports and in the registers of
``mpr``, fully enough to verify the block from. Numbers are given for
``LANES`` = 8. The arithmetic of a sample is in the specification
(``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - 
     - core clock, 909 ps (1.1 GHz); 1.0 ns in the wide outline
   * - ``rst_n``
     - in
     - 1
     - north
     - ``clk``
     - core reset, synchronous, active low
   * - ``pclk``
     - in
     - 1
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - ``pclk``
     - APB reset, synchronous, active low
   * - ``prm_valid``
     - in
     - 1
     - west
     - ``clk``
     - parameter beat valid
   * - ``prm_data``
     - in
     - 128
     - west
     - ``clk``
     - parameter beat
   * - ``prm_last``
     - in
     - 1
     - west
     - ``clk``
     - last beat of a record
   * - ``prm_ready``
     - out
     - 1
     - west
     - ``clk``
     - beat accepted when high with ``prm_valid``
   * - ``prm_epoch``
     - in
     - 1
     - west
     - ``clk``
     - epoch strobe
   * - ``smp_valid``
     - out
     - 1
     - east
     - ``clk``
     - one-cycle pulse per frame, new sample word
   * - ``smp_data``
     - out
     - 256
     - east
     - ``clk``
     - lane e: I in ``[32 e + 15 : 32 e]``, Q in ``[32 e + 31 : 32 e + 16]``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - ``pclk``
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - transfer error
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable, low in functional use
   * - ``scan_in``
     - in
     - 10
     - north
     -
     - scan chain inputs (chain 0 is the ``pclk`` chain)
   * - ``scan_out``
     - out
     - 10
     - north
     -
     - scan chain outputs, low in the RTL before stitching

Every input and output is sampled or launched by a flip-flop in its clock
domain, except ``prm_ready``, which is the AND of two flip-flops. The
stream and epoch inputs have 450 ps, the sample outputs 400 ps and the APB
ports 4.5 ns of their cycle outside the block.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled by one
root flip-flop and distributed by a register tree of three levels (root,
middle and leaf), so the logic sees a change of ``rst_n`` three edges after
the root samples it. ``presetn`` is distributed the same way in the
``pclk`` domain. A reset must be held for at least 4 edges of its clock.
At power-on ``rst_n`` must stay low until ``presetn`` has been low for 4
``pclk`` edges, so that the configuration sender is defined before the
core leaves reset. Otherwise the core may take an undefined configuration
until the first transfer after the APB reset.

Let edge R be the first ``clk`` edge at which the root samples ``rst_n``
high after a reset. Frame 0 begins at edge R + 3, and frame f cycle c begins
at edge ``R + 3 + 100 f + c``. Four instances released by one shared
``rst_n`` therefore stay sample-aligned. A reset of one instance alone loses
that alignment until the next shared reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - ``prm_ready``
     - low from the cycle after the root samples ``rst_n`` low until frame 0 cycle 0
     - unaffected
   * - ray pages
     - every written flag cleared, active page 0, record buffer emptied
     - unaffected
   * - code table
     - regenerated, rays render from frame 6
     - unaffected
   * - ``smp_valid``
     - low from the third edge after the root samples low until frame 1 cycle 9, whose pulse carries frame 0's word, then one pulse per frame
     - unaffected
   * - ``smp_data``
     - may change at the third edge after the root samples low, and reads zero from the fourth edge until the first ``smp_valid`` after the reset
     - unaffected
   * - core configuration
     - defaults until the next transfer from the APB side, which the core requests as it leaves reset. The core raises the request in frame 0 cycle 0 and, with the APB side out of reset, holds the APB settings before frame 6, when rays first render
     - set to defaults by the transfer that the APB side sends after its reset, from the next frame start
   * - APB registers
     - keep their values; status reads show the reset core after the next status transfer
     - defaults; status reads zero until the first status transfer arrives
   * - APB port
     - unaffected
     - ``apb_pready`` falls at the second ``pclk`` edge after the root samples ``presetn`` low and rises at the second edge after it samples ``presetn`` high

A core reset clears every lane's I and Q sums. The lanes' output stages
take the sums in frame 0 cycles 5 to 7, before slot 0 of frame 0 reaches
them, and ``smp_data`` loads from these stages at the third edge of the
next core reset. So at the third edge of a second core reset before the
first ``smp_valid``, ``smp_data`` still reads zero, as long as no active ray
had its slot in the 16 cycles before edge R of the first. The products of
such slots can still reach the cleared sums. From the fourth edge it reads
zero in every case.

Frames and the sample port
--------------------------

Frame f cycle 95 carries the last ray slot. ``smp_valid`` is high in frame
f + 1 cycle 9, that is 14 edges after the edge that begins frame f cycle 95,
and ``smp_data`` changes at that same edge and holds until the next word.
So ``smp_valid`` pulses once every 100 cycles, and the word with
``smp_valid`` is the sum over frame f's slots. From frame 0 on, a word is
emitted every frame (zero while no ray is active).

Parameter stream
----------------

A beat is accepted at a rising edge of ``clk`` with ``prm_valid`` and
``prm_ready`` both high. ``prm_data``, ``prm_last`` and ``prm_valid`` may
change freely while ``prm_ready`` is low.

Records
~~~~~~~

Three accepted beats make a record, beat 0 first. ``prm_last`` marks the
third beat.

- A beat with ``prm_last`` that is the first or second beat of a record drops the partial record, with that beat, and counts a framing error.
- A third beat without ``prm_last`` drops the record and counts a framing error.
- In both cases the next accepted beat starts a new record.
- A complete record with a ray index above 95 is dropped and counts an index error.
- A dropped record is not written and leaves ``prm_ready`` high.

A complete record waits in the record buffer and is written to the shadow
page in the first write-window cycle (frame cycles 96 to 99) after its last
beat was accepted. Writing sets the ray's written flag in the shadow page. A
record for a ray that already has one in the shadow page replaces it.
``prm_ready`` is low from the cycle after a record's last beat until the
cycle after its write, so the stream carries at most one record per frame.
While the root reset register holds ``rst_n`` low, beats and strobes are
ignored.

Epochs
~~~~~~

``prm_epoch`` is sampled at every ``clk`` edge outside reset, and a strobe
belongs to the frame of the cycle in which it is high, whose ending edge
samples it. Every cycle with ``prm_epoch`` high is one strobe, so a strobe
held high for several cycles is several strobes. A strobe in the cycle
before frame 0 is ignored. A strobe sampled during frame N makes the pages
swap at the start of frame N + 2, whatever the stream is doing. Four
instances that sample one strobe in the same frame therefore swap in the
same frame.

- ``prm_ready`` is low from the cycle after the strobe is sampled until frame N + 2 cycle 0.
- A beat accepted at the same edge as the strobe is still accepted. If it is the last beat of a record, the record belongs to the old epoch: it is written in the write window of frame N or N + 1, before the swap.
- A record that is incomplete once the strobe is sampled (one or two beats taken) is dropped and counts an epoch error.
- A strobe sampled while a swap is pending is refused and counts an epoch error (see Refused strobes).
- At the swap the shadow page becomes the active page. The old active page becomes the shadow page and all its written flags are cleared.
- A ray renders only from a record written while its page was the shadow page, that is, during the epoch before. The geometry engine therefore sends every active ray in each epoch.
- A core reset cancels a pending swap.
- After a core reset the first swap should come in frame 6 or later. An earlier swap still renders from frame 6, from zero phase, but restart bits act only in the swap frame and are then not applied.
- In frame N + 2, the first frame of the new epoch, a ray whose record has the restart bit starts from zero phase.

The shortest epoch with R active rays is max(R, 2) frames. ``prm_ready``
is high from the epoch's first frame cycle 0. A record whose beats are
accepted in cycles 0 to 2 is written in cycle 96 of that frame, a second
record can take cycles 97 to 99 and is written in cycle 96 of the next
frame, and the strobe can come with the last record's last beat. All 96
rays need 96 frames, 8.7 us at 909 ps (9.6 us at 1.0 ns in the wide
outline). Keeping epochs this long is the geometry engine's task. A strobe
accepted before all of an epoch's records are written is not an error: the
records that come after it go to the new shadow page, their rays are
inactive for the new epoch, and no count shows it.

Refused strobes
~~~~~~~~~~~~~~~

A swap is pending from the cycle after an accepted strobe to frame N + 1
cycle 99, the last cycle before the swap, which we call the swap cycle. A
strobe sampled while a swap is pending is refused. It changes nothing but
the epoch count in ``ERRORS`` [23:16], which it raises by one. The swap
keeps its frame, and ``prm_ready``, the pages and the other counts are as
they would be without the strobe.

- A strobe held high for k cycles from the cycle of an accepted strobe counts k - 1 epoch errors, as long as it ends by the swap cycle.
- A strobe in the swap cycle is refused and counted, and the pages still swap at the start of frame N + 2. A strobe in frame N + 2 cycle 0 is accepted and starts the next epoch, so a strobe held high without a break is accepted once every two frames and counted in all the cycles between.
- Strobes sampled while the root reset register holds ``rst_n`` low, and from then to the end of the cycle before frame 0, are ignored and not counted. A core reset cancels a pending swap and clears every error count, so a strobe in frame 0 cycle 0, the first cycle after the core reset, is accepted.
- An APB reset alone changes neither the swap nor the counts, and refused strobes during it are counted.
- No beat is accepted while a swap is pending, so no record is incomplete then. A refused strobe and the epoch error of an incomplete record therefore never fall in one cycle, and the epoch count rises by at most one per cycle.
- The count saturates at 255. Further refused strobes leave it at 255 until a clear or a core reset.
- A refused strobe in the cycle in which the core applies an ``ERRORS`` clear counts after the clear, as every error does (see Configuration transfer), so the epoch count is 1 after that cycle.

Release 1.1 ignored refused strobes without counting them.

Stream conflicts
~~~~~~~~~~~~~~~~

- A stream write and a render read never meet on a parameter macro: reads use frame cycles 0 to 95 and writes cycles 96 to 99.
- A record written to the shadow page is never seen by the render until the swap.
- A record and a swap: the record belongs to the epoch of the strobe that follows its last beat, as above.

APB registers
-------------

The APB port has no wait states: ``apb_pready`` is high in every access
phase outside APB reset. An access to an address that is not in the table,
and a write to a read-only register, sets ``apb_pslverr`` in its access
phase, reads as zero, and changes nothing. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4D505282
     - identification: 0x4D5052 (ASCII "MPR"), lane count in [7:4], version 2 in [3:0] (release 1.1 reads 0x4D505281)
   * - 0x004
     - ``LANE_EN``
     - RW
     - 0xFF
     - [7:0] lane enables
   * - 0x008
     - ``SCALE``
     - RW
     - 0xC
     - [3:0] output shift ``h``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] code table ready, [1] configuration transfer in flight or waiting to be sent
   * - 0x010
     - ``SAT``
     - RW1C
     - 0
     - [7:0] sticky saturation of lane I or Q; a write of 1 clears a bit
   * - 0x014
     - ``ERRORS``
     - RW
     - 0
     - [7:0] framing errors, [15:8] index errors, [23:16] epoch errors, each saturating at 255; any write clears all three

An epoch error is a record dropped because a strobe was accepted while it
was incomplete, or a strobe refused while a swap is pending (see Epochs).

``STATUS`` bit 0, ``SAT`` and ``ERRORS`` read the last status transfer from
the core, so a cleared bit or count reads as cleared once a transfer taken
after the core applied the clear has arrived. A status transfer starts as soon as the previous one completes, so
these registers trail the core by at most 1 us.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to ``LANE_EN`` or ``SCALE``, a write to ``SAT`` or ``ERRORS``, the
end of an APB reset, and a request from the core after a core reset each
start a configuration transfer of ``LANE_EN``, ``SCALE`` and the pending
clear requests. ``LANE_EN`` and ``SCALE`` change at the write and read back
at once.

- A write during a transfer in flight is sent by a second transfer, which starts when the first completes. The core always ends with the last value written.
- Clear requests (``SAT`` bits written 1, any write to ``ERRORS``) accumulate until the next transfer carries them.
- The core applies clears on receipt. Events after that set the bits again. An error in the cycle in which the core applies an ``ERRORS`` clear is counted after the clear, so its count is 1 after that cycle. A saturation in the cycle in which the core applies a ``SAT`` clear sets the bit again.
- The core applies ``LANE_EN`` and ``SCALE`` from the first frame that starts after receipt. Every stage of a lane switches at that frame's boundary, so each output word belongs wholly to one setting.
- A transfer completes within 1 us of its start at the specified clock periods.

Lane enables
~~~~~~~~~~~~

A lane whose enable is low for frame f sends zero I and Q in frame f's word
and sets no saturation bit. Its clock gate opens at the first frame start
that enables it and closes after its last enabled word has left the port
register.
