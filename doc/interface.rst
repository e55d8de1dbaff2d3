Interface of the NSSS detector
==============================

The detector takes the NSSS subframe of an NB-IoT cell from the modem's
capture buffer once per occurrence, correlates it against all 8,064
hypotheses (504 cell identities, 4 frame positions, 4 Doppler bins), adds
the energies over a programmed number of occurrences, and reports the best
four hypotheses. This page gives everything that is seen at the ports and
in the registers. The arithmetic behind the energies is in the plan
(section "Arithmetic").

Clocks and resets
-----------------

``core_clk`` runs at 1105.92 MHz and ``axi_clk`` at half that. Both come from
one divider with their rising edges aligned, so every rising edge of
``axi_clk`` is also a rising edge of ``core_clk``. The sample stream belongs
to ``core_clk``. The AXI4-Lite port, the candidate stream and the interrupt
belong to ``axi_clk``.

Each clock has its own active-low reset. Either reset may be asserted and
released at any time, independently of the other and of any transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - input framing, FFT, lanes, energy unit, bank slices, peak search,
       sequencing
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - register file, candidate stream, interrupt

Each reset pin is sampled on the rising edges of its own clock. Counting the
first edge that samples the pin low as edge 1, the domain is "in reset" from
edge 4 on, and it leaves reset at the fourth edge that samples the pin high.
A reset that is low for at least its minimum time always takes effect. A
shorter pulse may or may not be seen.

A transfer is taken on a rising edge where its valid and ready are both high
at the pins. No port takes a transfer on an edge that ends a cycle in which
the logic behind it is in reset:

* ``s_axis_`` while the core domain is in reset, so ``s_axis_tready`` is low
  from the cycle after edge 4.
* The AW, W and AR channels of ``s_axil_`` while either domain is in reset,
  because a write or read can start a run or read core state.

While the axi domain is in reset, ``s_axil_bvalid``, ``s_axil_rvalid``,
``m_axis_tvalid`` and ``irq`` are low. A response that is already pending when
only the core domain enters reset is still given. A write or read whose valid
falls before it is taken, as a master's does when it is reset, is not taken
and leaves nothing behind.

Either reset ends a run that is in progress, in both domains:

* ``core_rst_n`` alone (a pulse that the core domain sees is always seen by
  the register file too): the run stops, every sample buffered inside is
  dropped, and ``s_axis_tready`` stays low until the next start. The register
  file keeps its contents. ``STATUS.BUSY`` falls and ``STATUS.ABORTED`` is set
  if a run was in progress, also one whose ``START`` was taken just before the
  core domain entered reset. A run whose ``DONE`` is already set is not
  aborted, and a candidate packet that is already on the candidate stream is
  completed. A run never sets both ``DONE`` and ``ABORTED``: where the core
  domain enters reset while the end of a run is being handed to the register
  file, the run ends as aborted, with no packet.
* ``axi_rst_n`` alone: the register file returns to its reset values, the
  candidate stream and the interrupt are cleared, and the core domain ends the
  run as if it had been reset itself (its memories keep their contents).
  ``STATUS`` reads 0 after it, so the run is not reported as aborted. The
  core domain accepts a new start as soon as the register file leaves reset.

The energy memories are not cleared by any reset. The first occurrence of a
run overwrites every energy word that the run uses, so a run never sees the
contents left by an earlier run or a reset.

Ports
-----

Every input but ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` is
registered at its pin, and ``s_axil_awvalid`` and ``s_axil_wvalid`` also feed
the write ready flip-flop through one gate. Every output comes straight from a
flip-flop, except ``scan_out``, which is the last flip-flop of its chain gated
by the static ``scan_mode``. No other input reaches an output through logic.
All ports are timed to the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - detector clock, 1105.92 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` / 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the ``core_clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - reset of the ``axi_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - core
     - sample, I in bits 15:0, Q in bits 31:16, two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - sample accepted
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - first sample of a subframe
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last sample of a subframe
   * - ``s_axil_awaddr``
     - in
     - 8
     - axi
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axi
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axi
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axi
     - byte enables of the write data
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axi
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axi
     - write response: 0 OKAY, 2 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axi
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - axi
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axi
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axi
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axi
     - read response: 0 OKAY, 2 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axi
     - read data handshake
   * - ``m_axis_tdata``
     - out
     - 32
     - axi
     - candidate, format below
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - axi
     - candidate handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - axi
     - fourth candidate of a run
   * - ``irq``
     - out
     - 1
     - axi
     - run done (revision 3: or run aborted), level
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 while ``scan_mode`` is 0

Sample stream
-------------

The sample stream follows AXI4-Stream. A sample is transferred on a rising
edge of ``core_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. ``s_axis_tready`` may fall while ``s_axis_tvalid`` is high, and the
source must hold the sample until it is taken.

A subframe is 1,920 samples at 1.92 Msps: two slots of seven OFDM symbols,
with a cyclic prefix of 10 samples on the first symbol of each slot and 9 on
the others, and 128 useful samples per symbol. ``s_axis_tuser`` is high on
sample 0 and ``s_axis_tlast`` on sample 1919. The detector uses the useful
samples of symbols 3 to 13 and ignores the rest.

The input follows these rules while a run is accepting subframes:

* A sample with ``tuser`` high starts a subframe at sample 0. Samples before
  the first ``tuser``, and between the last sample of a subframe and the next
  ``tuser``, are taken and discarded.
* A sample with ``tuser`` high inside a subframe drops the subframe and
  starts a new one at that sample.
* A subframe whose ``tlast`` comes before sample 1919, or whose sample 1919
  has no ``tlast``, is dropped. The input then discards samples until the next
  ``tuser``.
* A dropped subframe is not an occurrence. It adds one to ``DROPPED``
  (saturating at 65,535), and the run waits for further subframes.

Occurrence 0 of a run is the first subframe that is accepted in full after the
start. Once the run has accepted ``OCCURRENCES`` subframes, ``s_axis_tready``
stays low from the cycle after the last sample of the last subframe until the
next start. ``s_axis_tready`` is also low between runs, so no sample is taken
while the detector is idle. Inside a run it falls whenever the FFT or the RE
buffers are full, which happens in every subframe because the FFT takes
longer than the sample stream.

Register file
-------------

The register file is an AXI4-Lite slave on ``axi_clk`` with 8-bit byte
addresses. Only whole 32-bit words are decoded, and ``wstrb`` selects the
bytes that a write changes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``START`` (write 1 to start a run, reads 0); bit 1 ``IRQ_ENABLE``;
       bit 2 ``ABORT_IRQ_ENABLE`` (revision 3, reads 0 before)
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY`` (RO); bit 1 ``DONE`` (W1C); bit 2 ``ABORTED`` (W1C);
       bit 3 ``ENERGY_READY`` (RO)
   * - 0x08
     - ``OCCURRENCES``
     - RW
     - 1
     - bits 6:0, number of occurrences per run, 1 to 64
   * - 0x0C
     - ``THRESHOLD``
     - RW
     - 0
     - bits 15:0, an energy must exceed this to be a candidate
   * - 0x10
     - ``ENERGY_SHIFT``
     - RW
     - 0
     - bits 5:0, right shift of each magnitude square
   * - 0x14, 0x18, 0x1C, 0x20
     - ``DOPPLER_STEP0`` to ``3``
     - RW
     - 0
     - bits 15:0, phase added per OFDM symbol in Doppler bin 0 to 3, in
       units of 1/65,536 of a turn (example below)
   * - 0x24
     - ``ENERGY_ADDR``
     - RW
     - 0
     - bits 10:0, energy word to read back (0 to 2,015)
   * - 0x28
     - ``ENERGY_LO``
     - RO
     - 0
     - frame positions 0 (bits 15:0) and 1 (bits 31:16) of the word read back
   * - 0x2C
     - ``ENERGY_HI``
     - RO
     - 0
     - frame positions 2 (bits 15:0) and 3 (bits 31:16)
   * - 0x30
     - ``DROPPED``
     - RO
     - 0
     - bits 15:0, subframes dropped in the current or last run, cleared at
       the start, saturating
   * - 0x34
     - ``PROGRESS``
     - RO
     - 0
     - bits 6:0, occurrences completed in the current or last run, cleared
       at the start
   * - 0x38
     - ``OCCURRENCE_CYCLES``
     - RO
     - 0
     - bits 15:0, longest time of one occurrence in the last run (below)
   * - 0x3C
     - ``OCCURRENCE_INTERVAL``
     - RO
     - 0
     - bits 15:0, longest interval between occurrences in the last run
   * - 0x40 to 0x4C
     - ``CANDIDATE0`` to ``3``
     - RO
     - 0
     - the candidates of the last run, best first, format below

Every other address reads 0 with SLVERR, and a write to it changes nothing and
is answered with SLVERR. A write to a read-only register (``ENERGY_LO`` to
``CANDIDATE3``) is answered with SLVERR and changes nothing.

While ``STATUS.BUSY`` is 1, writes to ``OCCURRENCES``, ``THRESHOLD``,
``ENERGY_SHIFT``, ``DOPPLER_STEP0`` to ``3`` and ``ENERGY_ADDR`` are answered
with SLVERR and change nothing, because the core reads them during the run. A
write of 0 or of more than 64 to ``OCCURRENCES``, or of more than 2,015 to
``ENERGY_ADDR``, is answered with SLVERR and changes nothing. These rules
look at the whole 32-bit value after ``wstrb`` is applied (0x105 is more than
64).

A run starts when ``START`` is written as 1 while ``BUSY`` is 0. ``BUSY`` is
read as 1 from the next read until the run ends, and ``DONE`` and
``ABORTED`` are cleared. A write of ``START`` while ``BUSY`` is 1 is answered
with OKAY and has no effect. A read or a write that is taken on the edge that
ends a run already finds ``BUSY`` at 0. A ``START`` taken there begins the
next run at once and clears the ``DONE`` just set. At the end of the run the
candidates are written to ``CANDIDATE0`` to ``3``, ``BUSY`` falls and
``DONE`` rises in the same cycle, and the packet is offered on the candidate
stream.

Writing 1 to ``DONE`` or ``ABORTED`` clears it. Where the hardware sets the
bit on the edge that takes such a write, or on the next edge, the bit stays
set (and ``irq``, if enabled, stays high).

Writing ``ENERGY_ADDR`` while idle clears ``ENERGY_READY``, reads the energy
word back from the banks, and sets ``ENERGY_READY`` once ``ENERGY_LO`` and
``ENERGY_HI`` hold it, within 16 ``axi_clk`` cycles. Until then the two
registers keep their old contents. A core reset cancels a readback that has
not finished: ``ENERGY_READY`` then stays 0, and ``ENERGY_LO`` and
``ENERGY_HI`` keep their contents, until ``ENERGY_ADDR`` is written again. The word for cell identity ``N`` in
Doppler bin ``b`` is ``b * 504 + N``.

``OCCURRENCE_CYCLES`` is the longest time, in ``core_clk`` cycles, from the
first read of an occurrence's resource elements to the last bank write of that
occurrence. ``OCCURRENCE_INTERVAL`` is the longest time between the last bank
writes of two consecutive occurrences of a run. Both are cleared at the start
and saturate at 65,535. The second shows a stall between occurrences that the
first cannot see.

Handshakes of the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once both ``s_axil_awvalid`` and ``s_axil_wvalid`` have been seen, the block
raises ``s_axil_awready`` and ``s_axil_wready`` together for one cycle,
provided both valids are still high at the edge that raises them. The
address and the data of a write therefore always transfer on the same edge,
the one that ends the ready cycle. The block takes one write at a time. The
next write is not taken until the response of the previous one has been
accepted on the B channel. Reads work the same way on the AR and R channels,
independently of writes, with ``s_axil_arready`` raised once
``s_axil_arvalid`` has been seen. A response can be taken at the earliest on
the third ``axi_clk`` edge after the edge that takes its request.

A master that is reset holds its valids low at the next edge. The write
readies raised for its write then meet no valid, so nothing transfers and
the write leaves nothing behind. A read ready cycle raised for a withdrawn
read serves whatever the pins show at its edge, and a read taken there is
answered for the address that transfers with it.

A write takes effect on the edge after the edge that takes it. A read returns
the register at the address that transferred with it, as the registers stand
after the edge that takes the read. A hardware update on that edge is
therefore seen (a read of ``STATUS`` that is taken on the edge at which the
hardware sets a bit returns the bit set). A read and a write may be taken in
the same cycle. The read then returns the register's contents from before the
write. A read that is taken on any later edge than the write returns the
written contents.

Candidate stream and interrupt
------------------------------

At the end of every run, also one with no candidate above threshold, the
detector sends one packet of exactly four beats on ``m_axis_``. The beats are
the four best candidates in descending energy, and ``tlast`` is high on the
fourth. The packet is sent as soon as ``m_axis_tready`` allows, with one beat
per cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. A
new run can start before the previous packet has been taken. If that packet
is still not taken when the new run ends, the end of the new run (its
candidates, ``DONE`` and its packet) waits until it is.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid: 1 if the beat holds a candidate above threshold
   * - 30:29
     - 0
   * - 28:13
     - energy, 16 bits
   * - 12:11
     - Doppler bin, 0 to 3
   * - 10:9
     - frame position, 0 to 3
   * - 8:0
     - cell identity, 0 to 503

A beat without a candidate is all zeros. The same four words are held in
``CANDIDATE0`` to ``3``.

The search visits energy words 0 to 2,015 in order and, in each, frame
positions 0 to 3 in order. An energy is a candidate when it is greater than
``THRESHOLD``. A candidate takes a place in the list of four only if its
energy is greater than the energy in that place, so of two equal energies
the one that is visited first ranks higher.

The frame position is the value of ``(n_f / 2) mod 4`` of occurrence 0, where
``n_f`` is the radio frame number (TS 36.211, section 10.2.7.2). Each later
occurrence is taken to be two frames after the one before it.

``irq`` is high while ``STATUS.DONE`` and ``CONTROL.IRQ_ENABLE`` are both 1.
It follows a hardware set of ``DONE`` one ``axi_clk`` cycle later, and a write
to ``CONTROL`` or ``STATUS`` two cycles after the write is taken, before its
response.

Interrupt on an aborted run (revision 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revisions 1 and 2 raise ``irq`` for ``DONE`` only, so a controller that waits
for the interrupt of a run that a core reset ended waits forever. Revision 3
adds ``CONTROL.ABORT_IRQ_ENABLE`` (bit 2). It is written together with
``IRQ_ENABLE`` by every write to ``CONTROL`` that is answered with OKAY and
has ``wstrb[0]`` set, reads back as written, and is cleared by the axi
domain's reset. ``irq`` is then registered from

    (``DONE`` and ``IRQ_ENABLE``) or (``ABORTED`` and ``ABORT_IRQ_ENABLE`` and
    the core domain out of reset)

where the core domain counts as out of reset in every cycle in which a core
reset does not hold the AW, W and AR channels. The abort term therefore stays
low for as long as a core reset keeps the register file from taking
transfers, however long that is. ``irq`` then rises on the first edge at
which ``s_axil_arready`` can rise again, so a read that is already waiting is
taken on the next edge. A read of ``STATUS`` that the handler issues when
``irq`` rises is taken and answered like any other. Writing 1 to
``STATUS.ABORTED`` clears the bit, and ``irq`` falls two cycles after the
write is taken unless the ``DONE`` term holds it. A start that is taken just
before the core domain enters reset ends as aborted (see "Clocks and
resets"), so it raises the abort term too.

With ``ABORT_IRQ_ENABLE`` at 0 every port behaves exactly as in revision 2.

Using the detector
------------------

NPSS timing finds subframe 5 and thus subframe 9, but not the parity of the
frame. NSSS is sent only in subframe 9 of even frames, so the layer-1
controller either replays only even-frame subframes, or runs the detection
once for each parity. A run over subframes without NSSS ends with its
candidates below threshold, in practice with no valid beat.

The correlation multiplies each resource element by ``exp(+j 2 pi P / 65536)``,
where ``P`` grows by the bin's step every OFDM symbol. A residual carrier
offset of ``f`` Hz is therefore removed by a step of
``round(-f x 137 / 1.92e6 x 65536) mod 65536``, taking 137 samples per symbol.
For 0, +700, -700 and +1,400 Hz the steps are 0, 62,263, 3,273 and 58,989.

The energy of one occurrence scales with the square of the signal level.
The one-occurrence value of ``ENERGY_SHIFT`` is the smallest shift that keeps
the strongest expected energy of a single occurrence within 65,535.

A typical run:

1. Write ``OCCURRENCES``, ``THRESHOLD``, ``ENERGY_SHIFT`` and the four Doppler
   steps. For ``N`` occurrences, an ``ENERGY_SHIFT`` of the one-occurrence
   value plus ``ceil(log2(N))`` keeps a full-scale cell below 65,535 after
   the run.
2. Write ``CONTROL`` with ``START`` and ``IRQ_ENABLE``.
3. Replay the NSSS subframe into ``s_axis_`` once per occurrence.
4. Wait for ``irq``, take the packet from ``m_axis_`` or read the
   candidates, and write 1 to ``STATUS.DONE``.
