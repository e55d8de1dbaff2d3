r14: a restart check for the rotation pipeline
==============================================

``signoff run signoff/nsss.toml --only lock,bench,mutants -j 4`` with the
RTL of 58199e6 and the bench of the commit that adds this record. Up to
r13 the draw left four survivors of 30 in the ``all`` draw and four of 20
in the ``control`` draw. We worked each of the eight through the RTL and
then ran it side by side with the unmutated RTL, on hand-made copies with
the one change, comparing every output port at every core edge over all
twelve bench runs.

One of them was visible at the ports. When the rotation pipeline's valid
bits are not cleared by reset or flush, the last useful sample of symbol 3
(sample 548, point 127) of a cut run can still be in the pipeline when the
next run starts. This takes a one-cycle core pulse three cycles before that
sample is taken, with START taken at the same edge as the sample. The FFT
then transforms the old symbol and drops the new run's symbol 3. The
interface says that a core reset drops every sample buffered inside, so
r06's reasoning for this survivor missed this case. The ``restart`` run now
ends with that trial: the cut run streams subframe 1, the next run
subframe 0, and the next run must give the case's candidates, PROGRESS 1,
DROPPED 0 and the one-occurrence timers. The trial fails itself when the
pulse or START misses its cycle. On the mutated copy it failed with::

   BENCH FAIL: one-cycle core pulse on the last sample of symbol 3, START waiting,
   next run CANDIDATE0: register 0x40 reads 8cb20289, expected 90f78289

and the unmutated RTL passes it. The sign-off run then read::

   PASS  bench        16 of 16 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 496 s
         all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The other seven survivors get no new check:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no check at the ports sees it
   * - bit 60 of bank 1's held read data inverted
     - The adder reads the held data only in the cycle after a reload, and
       readback and the peak search read it two cycles after the request.
       No difference in the twelve runs.
   * - clock of the ``DOPPLER_STEP0`` gate inverted
     - The register loads half an axi cycle early. No read can be taken in
       the cycle after a write, and the core reads it only during a run,
       when writes are refused. No difference in the twelve runs or in 62
       core pulses with the register written and read around each.
   * - RE buffer memory 1's read-done flag stuck at 1
     - Every lane read meets a full buffer with the memory enabled, and the
       lanes ignore data without valid. No difference.
   * - bank 3's forwarding copy loaded in every cycle
     - At three lanes the four energies of a group reach a bank in four
       consecutive cycles, and consecutive groups never share a row, so the
       copy is never used after an idle cycle. No difference.
   * - accepted-subframe count ignoring an abort
     - It differs only when an abort meets a subframe's completion, and the
       count is cleared by the next START before it is read. An axi reset
       swept over 21 cycles around a subframe end hit that case twice, with
       no difference at the ports.
   * - bit 0 of the FFT's butterfly counter inverted while samples load
     - The counter is set when loading ends and is used only while
       computing. No difference.
   * - the peak search starting one read phase late
     - DONE, ``irq`` and the packet come 3 core cycles later, with the same
       results. The interface fixes no latency for the end of a run, so a
       check would test the RTL rather than the interface.

``restart`` took 2.3 to 3.2 s with the new trial against 3.1 s before, under
different machine loads. The release run r13 was made at the commit before
this bench change, so its sign-off reads 26 of 30.
