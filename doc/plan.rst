NSSS detector: specification and plan
=====================================

The NSSS detector finds the physical cell identity and the 80 ms frame
position of an NB-IoT cell from its narrowband secondary synchronization
signal (TS 36.211, section 10.2.7.2). It sits in the satellite NB-IoT
receiver of a handset modem, where the signal arrives at very low SNR with
residual Doppler. The capture buffer replays the NSSS subframe once per
occurrence. We take the FFT of its last 11 OFDM symbols, keep the 12 NSSS
subcarriers (132 resource elements, REs), correlate them against every
hypothesis and add the energies over up to 64 occurrences. At the end the
best four hypotheses go to the layer-1 controller.

A hypothesis is a cell identity ``N`` (504), a frame position ``h`` (4) and a
Doppler bin ``b`` (4), so 8,064 energies are kept. The cell identity splits
into a Zadoff-Chu root ``u = N mod 126 + 3`` and a Hadamard row
``q = floor(N / 126)``. The cyclic shift term of the standard is a ramp of
``k`` quarter turns per RE, with ``k = (n_f / 2) mod 4``, and ``k`` advances
by one at every occurrence.

What is seen at the ports and registers is in the interface description.
This page gives the arithmetic, the units, the memories, the floorplan, the
clocks and the budgets.

Arithmetic
----------

The reference model (``model/nsss_model.py``) and the RTL agree on every bit
of the rules below. ``a >> s`` is an arithmetic shift, which rounds towards
minus infinity. ``satN(x)`` clamps ``x`` to the range of an N-bit signed
number. ``round(x)`` is ``floor(x + 0.5)``. Constant tables are written by
``model/tables.py`` into the model and into ``rtl/nsss_tables_pkg.sv``.

Input rotation
~~~~~~~~~~~~~~

NB-IoT downlink subcarriers sit half a subcarrier off the FFT grid
(TS 36.211, section 10.2.8). Useful sample ``i`` (0 to 127) of each symbol,
``x = xr + j xi`` with 16-bit parts, is rotated by ``exp(-j pi i / 128)``
with ``c = round(2047 cos(pi i / 128))`` and ``s = round(2047 sin(pi i / 128))``::

    vr = sat14((xr * c + xi * s) >> 13)
    vi = sat14((xi * c - xr * s) >> 13)

Without the rotation the right hypothesis loses 3.9 to 5.4 dB in the model
(ten noise-free cells), of which 3.9 dB is the offset itself and the rest
leakage from the neighbouring subcarriers. ``model/check_model.py`` measures
it.

FFT
~~~

A 128-point radix-2 FFT, decimation in frequency, in place, on the 14-bit
``v[0..127]`` of one symbol. For stage ``s`` from 0 to 6, with ``g = 64 >> s``,
every ``p`` from 0 to 127 with bit ``g`` clear is a butterfly on ``a = v[p]``
and ``b = v[p + g]`` with twiddle index ``t = (p mod g) << s``::

    v[p]     = ((ar + br) >> 1, (ai + bi) >> 1)
    d        = ((ar - br) >> 1, (ai - bi) >> 1)
    v[p + g] = (sat14((dr * wr - di * wi) >> 13), sat14((dr * wi + di * wr) >> 13))

where ``wr = round(8191 cos(2 pi t / 128))`` and
``wi = -round(8191 sin(2 pi t / 128))``. After stage 6 the spectrum is in
bit-reversed order, ``X[k] = v[bitrev7(k)]``, and it is scaled by 1/128.

The 12 NSSS subcarriers ``c = 0..11`` of symbol ``l`` (3 to 13) are bins
``(c + 122) mod 128``, and they become the REs::

    r(n) = X_l[(c + 122) mod 128],   n = 12 (l - 3) + c

Each RE is stored sign-extended to 16 bits per part.

Correlation
~~~~~~~~~~~

A pass gives each lane one (root, bin) pair ``p`` from 0 to 503, with
``u' = p mod 126``, ``u = u' + 3`` and ``b = floor(p / 126)``. For
``n = 0..131``, with ``n' = n mod 131`` and ``m = n mod 128``::

    rho(n) = (u * n' (n' + 1) / 2) mod 131
    P(n)   = (ANG[rho(n)] + floor(n / 12) * DOPPLER_STEP[b]) mod 65536
    ANG[j] = round(65536 j / 131) mod 65536
    i      = P(n) >> 6
    yr     = sat10((rr * cs - ri * sn) >> 12)
    yi     = sat10((rr * sn + ri * cs) >> 12)

with ``cs = round(2047 cos(2 pi i / 1024))`` and
``sn = round(2047 sin(2 pi i / 1024))``, so ``y`` is the RE times
``exp(+j 2 pi P / 65536)``. The lane computes ``rho`` by recursion: it adds
``u (n' + 1) mod 131`` to the previous value, and that increment grows by
``u`` each step, both modulo 131.

The lane keeps 16 complex sums ``S[q][k]`` for the Hadamard rows
``R = (0, 31, 63, 127)`` and the ramps ``k = 0..3``::

    S[q][k] = sum over n of (-1)^popcount(R[q] & m) * j^((k n) mod 4) * y(n)

Multiplying by ``j`` maps ``(yr, yi)`` to ``(-yi, yr)``. The sums are 18-bit
two's complement. They cannot overflow, because ``|y|`` is at most 512 in each
part and 132 x 512 is 67,584. REs 128 to 131 fold onto ``m = 0..3`` with the
same ramp, since 128 is a multiple of 4.

The ramp depends only on ``n mod 4``, so the lane does not form ``S`` itself.
It keeps the 16 complex partial sums

::

    T[q][r] = sum over n with n mod 4 = r of (-1)^popcount(R[q] & m) * y(n)

so that each RE changes one entry per row, through one complex adder per row.
The energy unit then forms ``S[q][k] = sum over r of j^((k r) mod 4) T[q][r]``,
a 4-point transform shared by all lanes. Integer sums are exact, so ``S`` is
bit-identical to the direct form. ``|T|`` is at most 33 x 512 = 16,896.

The standard's sequences ``b_q`` are rows 0, 31, 63 and 127 of the 128-point
Hadamard matrix in Sylvester order, which is the ``(-1)^popcount`` form above.

Energy and combining
~~~~~~~~~~~~~~~~~~~~

Each sum gives ``E = min((Sr^2 + Si^2) >> ENERGY_SHIFT, 65535)``. It belongs
to cell identity ``N = u' + 126 q`` and Doppler bin ``b``, so to energy word
``w = 504 b + N``, and at occurrence ``o`` of the run (counting from 0) to the
frame position ``h = (k - o) mod 4``. Field ``h`` of word ``w`` (bits
``16 h + 15`` to ``16 h``) is ``E`` at occurrence 0 and
``min(field + E, 65535)`` at every later one.

Peak search
~~~~~~~~~~~

The search is described with the candidate stream in the interface
description. It reads each energy of words 0 to 2,015 once, in order.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
     - memories
   * - input
     - ``nsss_input``
     - pin registers, two-entry skid buffer, framing, CP removal, rotation
     -
   * - FFT
     - ``nsss_fft``
     - one butterfly, twiddle ROM, bin selection
     - 2 x 64x28
   * - RE buffer
     - ``nsss_re_buffer``
     - ping-pong of two 132-RE buffers
     - 2 x 256x32
   * - broadcast
     - ``nsss_broadcast``
     - pipelined register tree from the RE buffer to every lane
     -
   * - lane (x ``NUM_LANES``)
     - ``nsss_lane``
     - phase generator, quarter-wave sine and cosine table, complex
       multiply, 16 partial sums, shadow copy
     -
   * - energy
     - ``nsss_energy``
     - 4-point ramp transform, one magnitude-square unit, shift and
       saturation
     -
   * - bank (x 8)
     - ``nsss_bank``
     - read-add-write slice beside each energy memory
     - 8 x 256x64
   * - peak
     - ``nsss_peak``
     - scan of all energies, list of four
     -
   * - registers
     - ``nsss_regs``
     - AXI4-Lite slave, registers, candidate stream, interrupt
     -
   * - control
     - ``nsss_control``
     - runs, occurrences, passes, ping-pong, readback, counters
     -

The RE buffer streams one RE per cycle, and the broadcast tree copies it to
every lane through two register stages. A pass takes the 132 REs of one
occurrence. Each pass gives lane ``i`` the pair ``p = s NUM_LANES + i`` in
pass ``s``, so an occurrence needs ``ceil(504 / NUM_LANES)`` passes. Slots
with ``p >= 504`` (one in the last pass with five lanes) write nothing,
because pair 504 would be root 0 again and overwrite identities 126, 252 and
378 in the first occurrence.

Passes start every 136 cycles. At the end of a pass each lane copies its 16
sums to shadow registers and starts the next pass at once. The occurrence
index and the write-or-add flag are latched with the shadow copy and travel
with the sums, because the last pass of an occurrence drains while the next
occurrence runs. The shadows shift along a chain through the lanes into the
energy unit, one partial sum per cycle, which takes ``16 NUM_LANES`` cycles
(80 at most) and fits into a pass. The energy unit collects the four ``T`` of
one row and sends on the four ``S`` in consecutive cycles.

The energy unit sends each energy, with its word, field and flags, through a
register stage in the middle of the route to the banks. The four energies
of one word come in four consecutive cycles (``k = 0..3`` for one ``q``). The
bank slice reads the word once, adds each energy into its registered copy,
forwarding each update to the next, and writes the word back once within four
cycles of the last energy. The add goes from registered read data to the
macro's write pins in one cycle. A word costs one read and one write per four
energies, so the single-port macros are never short of a port.

Throughput
~~~~~~~~~~

An occurrence must be folded in within ``ceil(504 / NUM_LANES) x 140``
cycles. With four lanes the passes take 126 x 136 = 17,136 cycles, the drain
about 100 more, against a budget of 17,640. The FFT of the next occurrence
(about 12,500 cycles: 412 samples before symbol 3, then about 1,100 cycles a
symbol, since the single butterfly needs two cycles and the input waits
while the FFT runs) hides behind the passes of the current one. The
register ``OCCURRENCE_INTERVAL`` shows a ping-pong fault that would let the
FFT wait for the lanes, which ``OCCURRENCE_CYCLES`` alone would not.

.. list-table::
   :header-rows: 1

   * - lanes
     - passes
     - pass cycles
     - budget
   * - 3
     - 168
     - 22,848
     - 23,520
   * - 4
     - 126
     - 17,136
     - 17,640
   * - 5
     - 101
     - 13,736
     - 14,140

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - wrapper
   * - FFT working store
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 2
     - ``nsss_sram_64x28``
   * - RE ping-pong
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 2
     - ``nsss_sram_256x32``
   * - energy banks
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 8
     - ``nsss_sram_256x64``

All are single-port, one access per cycle, with read data one cycle after the
address and registered once more before any logic. The FFT keeps point ``a``
in memory ``parity(a)`` at row ``a >> 1``, so the two points of every
butterfly lie in different memories, and one butterfly takes two cycles (two
reads, then two writes). The kit ships no model for ``fakeram7_64x28``, so
``sim/fakeram7_64x28.v`` is ours, and the two other models in ``sim/`` write
plainly where the kit's OR the new data into the old. The macros' timing views
are typical only, so every figure that rests on them is an estimate.

Sizing
------

``NUM_LANES`` is 3 to 5, planned at 4. The first estimate was 7,000 cells a
lane and 16,000 for the rest, with 10% for the tree and repair. The count at
the first synthesis, and the choice made from it, are recorded in runs/.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 904.22 ps (1105.92 MHz, 36 x 30.72 MHz)
     - everything but the register file
   * - ``axi_clk``
     - 1,808.44 ps (``core_clk`` / 2)
     - register file, candidate stream, interrupt

The two clocks come from the modem's divider with rising edges aligned, so
every path between them is timed as a synchronous path, and the SDC creates
both on their ports with a common origin. Their trees are balanced against
each other, by delay buffers at the root of the earlier tree, to within 30 ps
of mean arrival at the registers on the extracted layout. The placement
estimate overstates the larger ``core_clk`` tree, so the balance allows for
the difference measured on a routed run (``flow/cts.tcl``).

The top must deliver the rising edges of the two clock pins within 15 ps
of each other. Both SDCs add that skew to the uncertainty of every path
between the clocks (23 ps for hold, and 15 ps more than the capturing
clock's own figure for setup), so the block closes with the top's skew
already allowed for. Without it, run r07 left hold at FF only 5.4 ps on the
paths from ``core_clk`` to ``axi_clk``, which no top tree could hold.

Clock slew is limited to 60 ps at every pin of both trees (buffers, clock
gates, SRAM and register clock pins), in both modes and at every corner. The
figure is the slew that sign-off allows at ASAP7 register clock pins at the
typical corner. We apply it at the slow corner and on every tree pin, since a
buffer input that switches slowly adds delay that OCV then scales. It is
6.9% of the revision-2 period, inside the usual 10% for a clock. Both SDCs
set it with ``set_max_transition -clock_path``, and ``scripts/clock_report.tcl``
reads every tree pin of the final layout against it. The tree builder
clusters at most 25 um of sinks under one leaf buffer, and sizes up a tree
buffer whose loads switch slower than 50 ps on the placement estimate; the
closure stage sizes up any whose loads read over 55 ps on the extracted
layout. In run r10 a leaf of 12 registers ran 45 um along the channel west
of bank 4's SRAM and read 63.8 ps at SS once routed.

An event from ``core_clk`` to ``axi_clk`` is a level held until the
other side acknowledges it, because ``axi_clk`` sees only every second edge
of ``core_clk``. The configuration registers are read by the core directly,
and are not written while a run is busy.

Each reset passes a two-stage synchronizer and two reset register stages
(``nsss_reset_sync``) in its own domain and is applied synchronously, because
no ASAP7 scan flip-flop has an asynchronous reset. The flip-flops behind the
ready outputs are reset from the third stage, one cycle before the rest of the
domain, so no transfer is accepted in the cycle in which the domain enters
reset. The register file learns of a core reset only from the OR of the core
domain's second and third stages. It holds the AXI4-Lite readies low on it,
ends a busy run as aborted, and withdraws every request that it holds toward
the core (start, readback). ``axi_clk`` samples that signal only every
second ``core_clk`` edge: the second stage alone would let a one-edge pulse
reach the core and not the register file, and the third stage alone would
leave a ready high at an ``axi_clk`` edge at which the core domain is already
in reset. No flip-flop that drives a ready output sits behind a clock gate,
since the gate's enable carries only the domain's last reset stage. The clock-gate wrapper
(``nsss_clock_gate``) ORs its domain's reset into the enable, so that a gated
flip-flop still sees the reset. The minimum reset length of 8 cycles covers
the four stages, the wait for an ``axi_clk`` edge, and the level that the
other domain must see to end the run.

The back end (broadcast, lanes, energy unit, bank slices and peak search) is
reset from a register in the control, the datapath reset (``datapath_rst``),
which follows the core reset one cycle late and is also raised by an AXI
reset. The back end therefore leaves a reset one ``core_clk`` cycle after the
control, and the control ignores the back end's flags and the peak unit's
read request until then.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - clocks
     - case analysis
   * - func
     - ``constraints/func.sdc``
     - 904.22 and 1,808.44 ps
     - ``scan_mode = 0``, ``scan_en = 0``
   * - shift
     - ``constraints/shift.sdc``
     - both 10 ns
     - ``scan_mode = 1``, ``scan_en = 1``

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, which have a typical view only.
Uncertainty is 3% of the period for setup and 8 ps for hold.

Timing budget
~~~~~~~~~~~~~

At SS a period of 904 ps less 27 ps of uncertainty leaves about 877 ps, and
the derates take about 40 ps more. An SRAM read costs about 240 ps with its
derate and its setup about 55 ps, so every SRAM output is registered before
any logic. Multipliers (16 x 12 in the input and the lanes, 14 x 14 in the
FFT, 18 x 18 squares in the energy unit) take two pipeline stages. The RE
broadcast, the sums into the energy unit and the energies out to the banks
each get a register stage in the middle of their route.

The port budgets count from the mean clock arrival at the registers, so the
tree's insertion delay cancels. The sample stream's 65% leaves 316 ps inside
the block, so its registers sit at the west pins. What remains is each port
register's skew against the mean arrival (30 ps on ASAP7) and the wire from
the pin.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget
     - external delay (ps)
     - left inside (ps)
   * - ``s_axis_*``
     - ``core_clk``
     - 65%
     - 587.7
     - 316.5
   * - ``s_axil_*``
     - ``axi_clk``
     - 40%
     - 723.4
     - 1,085.1
   * - ``m_axis_*``, ``irq``
     - ``axi_clk``
     - 45%
     - 813.8
     - 994.6
   * - scan (shift)
     - both
     - 40%
     - 4,000
     - 6,000

``s_axil_awvalid`` and ``s_axil_wvalid`` pass one gate into the write ready
flip-flop, which drives both write readies (interface description,
"Handshakes of the register file"). That input path gets the 60% of the
period left after its budget, as every input registered at its pin does,
and no path runs from one port to another.

The ECO may touch 4% of the standard-cell instances, about 3,570 of the
89,306 cells after synthesis, against 1,728 accumulator endpoints in the
three lanes. A revision that closes just at 904 ps would still start the
rounds with a long list of failing paths across the macro field, and a
later change by metal only needs slack of its own. We therefore
synthesize, place and repair against 868.05 ps and sign off at 904.22 ps,
so that the rounds start from a layout that already meets 868.05 ps and
the reserve for a change by metal only is kept (section "Reserve for a
change by metal only"). Every trial run records the endpoints that fail
at 868.05 ps.

Clock gating
------------

In the handset the NSSS comes once every 20 ms, about 22 million
``core_clk`` cycles, and an occurrence is folded in within 23,520 cycles. The
block therefore waits for its next subframe for more than 99.8% of a run, and
is idle between runs. Each clock is gated in two levels, so that in the wait
only a small ungated branch near the register file, the control and the
input sees an edge:

* A trunk gate on each clock (``u_core_trunk_gate`` at the top for
  ``core_clk``, ``u_regs.u_trunk_gate`` for ``axi_clk``) is the first cell
  of the gated tree. It is open whenever one of the gates below it may
  open. The register file's trunk takes the OR of their enables, and the
  core's trunk a registered form of it that is described below.
* Below it, every datapath unit has a gate of its own (``nsss_clock_gate``,
  an ICGx1 with its test enable on ``scan_en``), placed at the middle of its
  sinks, and each SRAM is clocked from the gated branch of the unit that owns
  it. The control and the register file have a hold gate for the registers
  that hold through the wait, and the register file keeps its eight field
  gates.
* The ungated groups (the input's pin registers, framing and skid buffer,
  the control's interval timer and registered inputs, the register file's
  port side, the reset synchronizers and the ungated spare flip-flops) hang
  from the clock port on a branch of their own.

Keeping the unit gates below one trunk keeps the common clock path that
neighbouring units share. A gate per unit at the root would leave about 220
ps of each branch uncommon, which costs about 22 ps of setup at SS with 5%
OCV on the paths between lanes, into the energy unit and into the banks.

A unit gate is open for an edge when any of a few registered flags is set in
the cycle before it: the valid, state and pulse flags of its own unit, and the
valid flag of the unit upstream, which is the first to see the work. The
enable is the OR of those flags, with no register of its own, so the gate
opens at the first edge that the unit needs and no central schedule stands
in between. Because the unit's own valid, last and pulse flags are part of
the enable, the gate stays open through the edge that clears the last of
them, and it closes only with every such flag at 0. Each gated unit checks
this with an immediate assertion in its RTL (outside synthesis), which stops
the simulation, so every run of the testbench covers it. The wrapper ORs into
the enable every reset and flush that the unit's flip-flops obey, so a gated
flip-flop sees each of them, and ``scan_en`` opens every gate for shift. Each
unit passes the same enable, with its resets, up to the trunk gate as its
``clock_request``.

The hold gates follow a stricter rule, since their registers hold state that
the other clock domain reads and changes. Their enable is derived from every
input that the group's next-state logic reads, and each group computes its
next state in one ``always_comb`` block and asserts that no register would
take a new value at an edge where its gate is closed. Two inputs are easy to
miss. A handshake level from the other domain changes the group's state when
it falls as well as when it rises, so the gate is open while that level
differs from the group's own answer (``handshake_open``). For example, after
an energy readback the register file drops ``rb_req`` and the control must
see the fall to drop ``rb_ack`` and return to IDLE. The other domain's reset,
as the group sees it, is in the enable too. A core reset alone sets
``ABORTED`` and clears ``BUSY`` in the register file with the bus quiet, so
the register file's hold gate is open while ``core_resetting`` is set, and
the control's is open during an AXI reset.

.. list-table::
   :header-rows: 1

   * - gate
     - opens for
     - resets and flushes
     - gated flip-flops
   * - ``u_core_trunk_gate``
     - a request of any gate below it in the cycle before, the input's
       framing or a held sample, the control's handshake levels and
       ungated inputs, the back-end reset
     - core reset
     - all those below
   * - ``u_input.u_rotate_gate``
     - a subframe in the framing (``in_frame``), a sample in the skid buffer,
       a valid bit in the rotation
     - core reset, run start, abort
     - 349
   * - ``u_fft.u_fft_gate``
     - a sample from the rotation, a state other than LOAD, a butterfly or bin
       in flight, an RE write, the store release
     - core reset, run start, abort
     - 590 and both 64x28 SRAMs
   * - ``u_re_buffer.u_buffer_gate``
     - an RE write, an RE read and the cycle after it, an occurrence release
     - core reset, run start, abort
     - 74 and both 256x32 SRAMs
   * - ``u_broadcast.u_broadcast_gate``
     - an RE from the buffer, an RE in the shared or a lane stage
     - datapath reset
     - 164
   * - ``g_lane[i].u_lane.u_lane_gate``
     - an RE from the broadcast, a valid stage, the last term, the shadow
       load and its pulse
     - datapath reset
     - 1,219 a lane
   * - ``g_lane[i].u_lane.u_shadow_gate``
     - the shadow load and the drain's shift
     - datapath reset
     - 576 a lane
   * - ``u_energy.u_energy_gate``
     - a sum from the drain, a valid stage
     - datapath reset
     - 784
   * - ``g_bank[b].u_bank.u_bank_gate``
     - an energy for this bank, a read request and the two cycles of its
       data, a valid stage, a pending write, the occurrence-written pulse
     - datapath reset
     - 376 a bank and its 256x64 SRAM
   * - ``u_peak.u_peak_gate``
     - the start, the scan, a read and its arrival, a field, the done pulse
     - datapath reset
     - 229
   * - ``u_control.u_hold_gate``
     - a handshake level of the register file that differs from the
       control's answer, a state other than IDLE and WAIT_READY, the release
       wait or a ready occurrence in WAIT_READY, a pulse, a read or broadcast
       in flight, a pass tag or drain, the edge after the drain, a written
       occurrence, a running occurrence timer
     - core reset, AXI reset
     - 429
   * - ``u_regs.u_trunk_gate``
     - a request of the hold gate or of a field gate
     - AXI reset
     - all those below
   * - ``u_regs.u_hold_gate``
     - a write of ``CONTROL``, ``STATUS`` or ``ENERGY_ADDR``, a handshake
       level of the core that the register file has yet to answer, the core
       reset, a wanted readback, a core counter that differs from its copy
     - AXI reset
     - 269
   * - eight field gates in ``u_regs``
     - a write of the field
     - AXI reset
     - 104

Counts are from the synthesized netlist of release 1.3 in run r30 (11,713
flip-flops). The flip-flops that stay on the clock ports are these:

.. list-table::
   :header-rows: 1

   * - flip-flops
     - count
     - reason
   * - reset synchronizers
     - 8
     - they make the resets that open the gates
   * - ``core_trunk_pending``
     - 1
     - it holds the trunk open for the cycle after a request
   * - ``u_input``: pin registers, framing, run state, skid buffer, store
       credit, drop counter, ``s_axis_tready``
     - 165
     - a subframe starts at the pin registers, and the framing must take its
       first sample at the next edge, before any enable could open; the
       ready flip-flop never sits behind a gate (reset rule above)
   * - ``u_control``: interval timer, back-end reset, registered
       ``occ_ready``, ``shadow_loaded`` and ``occ_written``
     - 20
     - the timer counts through the wait (``OCCURRENCE_INTERVAL``); the
       back-end reset opens the datapath gates; the registered inputs are
       terms of the hold gate's enable
   * - ``u_regs``: pin registers, the write and read ready pulses and
       their copies of the last cycle, response and read data, flags of a
       ``DONE`` or ``ABORTED`` set on the last edge, the candidate stream,
       ``irq``
     - 134
     - the first transfer after a quiet stretch is taken as before, and
       every response and port register answers in the cycle that the
       interface gives
   * - ungated spare flip-flops
     - 20 (run r27)
     - spares near the three ungated groups, so that a change by metal can
       add a register there that runs in the wait (section "Spare cells")

A unit gate's enable is timed as the ICG's clock-gating check. Its clock pin
is reached earlier than the registers below it by the depth of the gated
subtree, while the flags that form the enable sit behind the same gate or
upstream, so the path loses that depth and one OR tree from the period.

The trunk gate loses more. Its clock pin sees the edge after the root's
first stage, while the flags are launched from leaves at the full
insertion, and their OR comes back across the die. On the tree stage of
run r27 at 868.05 ps the trunk's clock pin was at 89 ps and a peak-unit
flag at 462 ps (SS), which leaves

.. math::

   868.05 - 27.2 - (462 - 89) - 39.7 + 11.7 = 440 \text{ ps}

for the flag's clock-to-output, its unit's enable logic, the OR of 21
requests and the wire, where 27.2 ps is the setup uncertainty, 39.7 ps the
gate's setup and 11.7 ps the common path's credit. A plain OR of the
requests took 538 ps and missed by 99 ps after repair. The OR of every
request therefore goes into an ungated register (``core_trunk_pending``), an
ordinary register-to-register path, and the trunk gate's enable is that
register ORed with the few terms that read a register outside the trunk:
the input's framing and skid buffer (``in_frame``, a sample held), the
control's handshake levels, its ungated registered inputs and the AXI
reset, and the back-end reset. This is correct because a request can only
rise in two ways. If a gate below the trunk was open on the last edge, some
request was set in the cycle before, and the register holds it now. If none
was, no register behind the trunk has changed, and only a register outside
it can raise a request. The trunk then stays open one cycle after the last
request. An assertion at the top checks at every edge that no request is
set while the trunk is closed, and with the input's framing left out of the
enable the ``single`` run stops on it. Every gate, at either level, is open
at or before the first edge that brings work to the registers below it.

The tree builder places each gate's subtree below it, treating the gate as
one sink of the tree above. It balances those branches against the ungated
registers only roughly, so ``flow/cts.tcl`` measures the mean arrival of each
branch (the registers below one gate, or a clock's ungated registers) and
gives every branch more than 8 ps ahead of the latest ones delay buffers at
its entry. A register that the builder hung on an upper level of the tree,
more than 15 ps ahead of its branch, moves to the nearest leaf of that
branch. On the final layout ``scripts/clock_report.tcl`` takes the spread of
each clock's register arrivals, gated and ungated together, at SS and FF, and
holds it to release 1.1's (run r19: 61.9 ps for ``core_clk`` and 69.6 ps for
``axi_clk`` at SS, 36.1 and 43.2 ps at FF).

A short path from an ungated register to a gated one, or back, crosses from
one branch to the other near the root. Examples are the register file's pin
registers into its held fields, the control's interval timer into its
counters and, in revision 3, ``STATUS`` to the ``irq`` register. Sign-off
checks their hold with every other path, and ``make branch_hold`` reports the
worst of each class at FF in both modes and fails below the reserve of 5 ps.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized so that standard cells
and macros fill 54% of the core after synthesis, with the flip-flops already
counted as scan flip-flops (SDFHx1 is 0.36 um2 against 0.29 um2 for
DFFHQNx1). At RTL freeze (commit 58199e6) the netlist held 11,743.7 um2 of
cells so counted and 6,495.7 um2 of SRAMs. At 54% and 3:2 that asks for
33,777 um2, which rounds up to 4,169 sites of 0.054 um by 556 rows of
0.27 um, a core of 225.126 x 150.12 um. With a margin of 2.7 um on every
side the die is 230.526 x 155.52 um, or 35,851.4 um2. The outline has been
frozen at these figures since then, so ``flow/floorplan.tcl`` takes them as
given and only reports the utilization that the current netlist gives.

::

  north: clocks, resets, scan
 +----------------------------------------------------------------+
 |          |       |  lane 0  |  lane 1  |    | B0 | B1 | B2 | B3 |
 | input    |  RE   |          |          |    |    |    |    |    |
 | FFT      |  buf  |---- RE broadcast ---| energy                 |
 | 64x28 x2 | x2    |  lane 2  |  lane 3  | unit, peak             |
 |          |       |          |          |    | B4 | B5 | B6 | B7 |
 +----------------------------------------------------------------+
  west: s_axis_*        south: s_axil_*, m_axis_*, irq (west half)

The data flows from west to east. The eight banks stand in two rows of four,
flush with the north and south core edges in the east half, each with a
channel of about 6 um on its pin side (west) for its slice. The energy unit
sits between the two rows, so no bank is more than about 80 um from it. The
RE buffers face their pins east, toward the lanes. The FFT and its two small
SRAMs are next to the west pins. Each lane gets a placement region. Soft
blockages keep logic out of the channel mouths between macros.

Power and layers
----------------

Signals use M1 to M7. M8 and M9 belong to the top's grid. The block's grid
is M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7 straps that carry the
block's supply pins. The top's M8 straps are assumed at 20.48 um for each
net, and the drop analysis feeds the grid where they cross an M7 strap of the
same net. The M7 straps of each net run at half that pitch, 10.24 um, since
the deck allows M7 no wider than 640 nm; over the two FFT SRAMs the M5 and M6
straps run at 1.08 um. The static drop stays under 3% of the supply on VDD
and on VSS in both revisions. The SRAM views give each FFT SRAM 3.7 mW on the
workload at 1152 MHz, on 88 um2: with M7 at 20.48 um and the core's straps
over them, revision 2 of run r10 read 3.05% there, and the same layout with
the present grid read 2.14% (a trial that rebuilt the grid on that layout
alone and repeated sign-off's drop analysis). Vias from M6 to M7 use a cut
pitch that meets the deck's V6 spacing.

LVT is the main flavour, for flip-flops and clock buffers. SLVT is allowed
on at most 25% of the standard cells, and the first revision uses up to
about 20%, so that the ECO still has some to spend.

Test
----

Full scan with eight chains, each in one clock domain, the ``core_clk`` chains
balanced within 10%. Flip-flops are swapped to SDFHx1 and stitched by
location by our own script after global placement, since the flow's
scan_replace fails on ASAP7. Clock gates are ICGx1 cells behind
``nsss_clock_gate``, with their test enable on ``scan_en``. A chain never ends
on a synchronizer's first stage. ``scan_out`` is gated by ``scan_mode``.

The trunk and hold gates have a directed test of their own. It runs case
``single`` twice in a row with ``IRQ_ENABLE`` set and checks ``STATUS``,
``irq``, the packet and ``CANDIDATE0`` to ``3`` each time. After ``DONE`` it
reads back two energy words, each within 16 ``axi_clk`` cycles of its
``ENERGY_ADDR`` write. Then a run of two occurrences waits for a subframe
and ``core_rst_n`` is pulled low for 8 cycles, once before the first
subframe and once after it. ``STATUS`` must show ``ABORTED`` without
``BUSY``, and ``irq`` must rise on revision 3 only. After each step the bus
stays quiet for 300 core cycles, and the four new gates must make no edge
in the next 256. We count the edges of every ``ICGx1`` output by its
instance path, which reads the same in the RTL and in the final netlist, so
the ports judge in both. CI runs the test on the RTL of revisions 1 and 3,
and sign-off on each revision's final netlist. Two fault patches drop the
handshake and core reset terms of the hold gates, and the test must fail on
each.

Spare cells
-----------

The base layout carries spare cells, so that a late change of function can
be made in the metal layers alone. The flow places 910 of them, about 1% of
the placed cells, in 65 clusters of 14. A cluster has what a small function
needs, all in LVT, so that the spares take none of the SLVT share:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx2``
     - 2
     - inversion, and with the gates below their inverting forms
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any function of two inputs, with the inverters
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - the same without an inverter
   * - ``AO22x1``, ``OA22x2``
     - 1 each
     - a multiplexer or a sum of two products in one cell
   * - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``BUFx4f``
     - 1
     - a long wire
   * - ``SDFHx1``
     - 1
     - a new register
   * - ``TIELOx1``
     - 1
     - holds every free input of the cluster low

The clusters stand on a grid of 20 um centred on the core, 11 columns by 7
rows, so that a change anywhere in the standard-cell area finds one within
about 10 um in x and in y. A grid point on an SRAM, its halo or a blockage at
a channel mouth gets no cluster, which leaves 60. Late changes land most
often in the register file and control (revision 3's abort enable of
``CONTROL`` is one), which sit in the south middle of the core. Each of the
two therefore also gets a cluster at the centre of every grid square inside
the box that holds the middle 80% of its cells in x and in y, one for
``u_regs`` and four for ``u_control``. A cluster is a run of abutting cells in
two rows, placed FIXED on the nearest free sites within 6 um in x and 4 um in
y of its point. The spares take 105 um2, which raises the utilization by 0.3
points (54.7% to 55.0% at detailed placement).

The spares go in after global placement (``flow/spares.tcl``), since
``remove_buffers`` there would delete the spare buffers and the tie repair
would give every tied pin a tie cell of its own. Gates, tie cells and tie
nets are dont_touch. The flip-flops are held by their FIXED status only,
because the tree builder stops on a dont_touch sink (ODB-0370).

A spare flip-flop takes the clock branch of the registers around it, so that
a new register in a gated unit is clocked only while that unit works. Its
clock pin goes on the gated net of the main gate (a lane's ``u_lane_gate``)
of the unit that owns most of the eight flip-flops nearest to its cluster.
Trunk gates, hold gates and the register file's field gates are never taken.
Three ungated groups keep spare flip-flops on the clock port's own net: the
input's framing on ``core_clk`` (its ungated flip-flops in ``u_input``), the
control on ``core_clk`` (``u_control``) and the register file on
``axi_clk`` (``u_regs``). A flip-flop within 9 um of the box of the middle
80% of a group's cells serves that group, a group with fewer than four in
reach takes its nearest four, and one in reach of two groups goes to the
group with fewer so far. The reach comes from revision 3. Its new register
lies inside the register file's box with nets of up to 42.5 um (half the
perimeter of their pins' box), and 9 um out in x and in y adds at most
18 um, which stays under the 60.8 um of the longest new net that its metal
route made. A metal-only change that needs a register which must hold or
change while a unit's gate is closed takes an ungated spare. On the
placement of development run r27 45 flip-flops take 15 unit gates and 20
stay ungated. A spare
flip-flop's SE is on ``scan_en``, its D is tied low, and the stitching puts
it in a chain of its clock like any other flip-flop.

``build/nsss/spares.txt`` lists every spare with its master, place,
orientation, cluster, clock and branch (``ungated`` or the gate's name).
``scripts/check_spares.tcl`` compares each stage's database with it. It
traces each flip-flop's clock pin back through buffers and inverters to the
first gate or a port, and the stage fails if a spare has moved, changed or
gone, a tied pin has left its tie net, an output drives a net, a flip-flop is
off its branch or has lost its chain or ``scan_en``, or a group has fewer
than four ungated spares of its clock within reach. Revision 3's new
register takes an ungated ``axi_clk`` spare.

Closure of the first revision
-----------------------------

The flow repairs on estimated parasitics, and sign-off reads extracted ones,
so a few hold and slew misses can first show on the routed layout. A closure
stage (``make closure``, ``flow/eco.tcl`` with ``ECO_KIND=closure``) takes
the routed database, extracts it as sign-off does (the platform's rules, with
the cuts given the platform's resistance), and repairs slew and capacitance
with a 10% margin and hold at both corners, at the first revision's period.
It swaps SLVT cells on hold paths back to LVT first and buffers only where
that falls short, legalizes only new and resized cells, and routes again
only the nets whose pins changed. Fill and GDS follow from its database. It
is part of the first revision, so it does not count against the ECO's
allowance.

The closure stage also sizes up clock-tree buffers against 55 ps of slew on
the extracted layout, and gives useful skew to the registers that miss the
revision-2 period at their D pin: each gets a buffer of its own (BUFx2, 21
to 27 ps at SS) on its clock pin, where every path that it launches keeps
7 ps of setup at 868.05 ps after the delay (the closure's target below) and
its D and SI pins keep 5 ps of hold at each corner. Registers on ports or on paths from ``axi_clk`` are
left alone, so that port budgets and the balance of the clocks hold. The
worst paths at 868.05 ps are FFT multiplier stages of about 24 cells, all
SLVT, which sizing cannot shorten; in run r10 the last of them was captured
49 ps ahead of its launch, and the ECO's swaps and sizing left it 3.0 ps
short. The clock tree is frozen in the ECO, so this is revision 1's work.

ECO to 1152 MHz
---------------

The second revision moves ``core_clk`` to 868.05 ps and ``axi_clk`` to
1,736.10 ps. The period of 1152 MHz is 868.0556 ps, and we round it down so
that the clock is never slower than 1152 MHz. Every port budget keeps its share of the period (sample
stream 564 ps). Function, outline, pins, macros, grid and tree structure are
frozen. At most three rounds, each a script on the routed database, may
resize, swap Vt, buffer and move cells, touching at most 4% of the
standard-cell instances in all. Each round is proved equivalent to the frozen
netlist, signed off at 1152 MHz, and records its changed-instance count.

Reserve for a change by metal only
----------------------------------

From release 1.1 on, revision 2's layout is the base of later changes by
metal only (revision 3 is the first). Such a change cannot resize, swap or
buffer anything, and its new wires load existing nets and move a few
neighbours on the router's tracks. The base therefore keeps 5 ps of setup
at SS and 5 ps of hold at FF at 868.05 ps, on sign-off's extraction, and
revision 2's sign-off holds it as goals on ``setup_slack_ns`` and
``hold_slack_ns``. Release 1.0 met 868.05 ps by 0.33 ps, and its repeat on
a second host missed it by 3.7 ps before the ECO and kept 4.37 ps of hold
after it (run r16), so 5 ps covers the spread that we have seen between two
builds, plus the few picoseconds of a small patch.

The closure stage aims 2 ps over the reserve: after its repairs at the
revision-1 period it reads the SDC again at 868.05 ps and repairs setup to
7 ps and hold to 7 ps. Its setup repairs use Vt swaps and sizing only. The
parasitics come from a SPEF, and a pin swap or a new buffer puts a pin on a
net where the SPEF has no node for it, so that pin's wire counts as zero.
In run r17 the repair swapped two inputs of an AOI221 on the FFT path
``u_fft.di_wi_low[6]`` to ``u_fft.product_re[27]``: the estimate read 24 ps
better, the rerouted net 9 ps worse, and the path went from +6.4 to
-3.6 ps at 868.05 ps. With swaps and sizing alone the closure read
+7.3 ps at 868.05 ps once rerouted and extracted in run r18, and +6.8 ps
in run r19, the release. The ECO rounds aim
1 ps over the reserve, with swaps first. Their repairs count against the
ECO's 4% as before, and the closure's do not, since they are part of
revision 1.

Revision 3: interrupt on an aborted run
---------------------------------------

Revision 3 adds ``CONTROL.ABORT_IRQ_ENABLE`` and the abort term of ``irq``
(see the interface description). It is made by metal only on revision 2 of
release 1.1 and runs at 868.05 ps.

The base's RTL stays as it is, so that ``make`` still rebuilds revisions 1
and 2 from it and both are signed off against the RTL that they implement.
Revision 3's change is a patch, ``eco/r3/nsss_regs.patch``, that ``make``
applies to a copy of ``rtl/nsss_regs.sv`` in ``build/nsss_r3/src/``, and its
bench is a patch of the bench in the same way. ``designs/nsss_r3.json``
names the copies, and ``signoff/nsss_r3.toml`` signs revision 3 off against
them. We keep a patch rather than a second copy of the file, so that the
difference between the revisions is what is reviewed, and a later change to
the base's file that the patch does not fit stops the build.

The change is built on revision 2's routed database in five steps:

1. The new RTL is synthesized as the base was (``build/nsss_r3/1_synth.v``),
   and this netlist is revision 3's reference for equivalence.
2. For every register whose next state changes (``eco/r3/registers.txt``),
   ``flow/metal_patch.py`` reads its D cone in the new netlist and in the
   base's back to registers, SRAMs and ports. A register that the base
   already has keeps its D net, and gets D = old XOR (new XOR old), so that
   only the difference must be built. A new register gets its whole cone.
3. ``flow/metal_map.tcl`` collapses the cones and maps what is left onto the
   spare cells' masters. For revision 3 this gives 34 gates (trial on the
   spare placement): the write decode of the new bit, the abort term and
   the read-back of bit 2, each of the last two behind an XOR with the old
   D net.
4. ``flow/metal_edit.tcl`` puts each gate on the nearest free spare of its
   master to the changed registers, and the new register on the nearest
   spare flip-flop of ``axi_clk``, which it renames. That flip-flop keeps
   its clock, ``scan_en`` and chain, and only its D changes. No cell moves
   or changes its master.
5. Only the nets whose pins changed are routed, on M1 to M4, and every
   other net keeps its wires.
