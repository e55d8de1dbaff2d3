r06: mutants
============

``signoff run signoff/nsss.toml --only mutants,coverage`` at commit 58199e6
with the bench of commit 3e214f3. Coverage passed (3 of 3 items).
The first draw caught 22 of 30 mutants over all modules; the control draw
passed. The bench then got four directed checks (exact occurrence counters,
a saturating interval, the peak search redone from the read-back energies
under ties, one-cycle core resets during a drain), and the second run read::

   OPEN  mutants      1 of 2 items passed, 351 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The five survivors, and why no test at the ports sees them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - energy pipeline's valid not cleared by the datapath reset
     - After an 8-cycle reset the items left in flight reach their banks
       before any readback can be taken, and they only change words of the
       aborted occurrence, whose contents the interface does not define. A
       one-cycle core reset in a drain catches the change in the first five
       stages when each is mutated alone; the command's mutant is not caught.
   * - bit 60 of a bank wrapper's held read data inverted
     - Every reader takes the data in the cycle after it is loaded, so the
       held copy is never used.
   * - clock of the ``DOPPLER_STEP0`` gate inverted
     - The register takes the same value half a cycle early. No read can be
       taken at the next edge after a write, and the core reads the register
       only during a run, when writes are refused.
   * - RE buffer wrapper's read-done flag stuck at 1
     - The wrapper also reloads in idle cycles, but the lanes take its data
       only in the cycle after a real read.
   * - rotation pipeline's valids not cleared on reset or flush
     - The stages drain while the FFT is itself in reset or flushed, and the
       next start clears the FFT and the RE buffer before any new sample.

The item stays in ``signoff/pending``. A different draw was not tried, since
a draw is not chosen to pass.

Later, the bench got a twelfth run, ``restart``: one-cycle core reset pulses
at the end of the last drain of a one-occurrence run, with START already
waiting, so that the next run starts while the cut drain's last energies
are still in the energy unit. The next run must end with PROGRESS 1, no
interval and the case's candidates. Under the first survivor, stage 7 of the
energy unit's valid keeps running through the pulse, its end-of-occurrence
signal counts for the new run, and PROGRESS reads 2. The same command then
read as below, and failed only on the pending row for mutants, which was
then removed::

   PASS  bench        16 of 16 items passed, 81 s
         all      pass  86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control  pass  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The other four survivors stay as reasoned above. For the rotation
pipeline's valids, pulses from 2 cycles before to 8 cycles after a symbol's
last sample left the input buffer, on a copy of the RTL with the mutant,
left every output port equal to the unmutated RTL over 547,284 cycles in
11 runs: the earliest new start clears the FFT and the RE buffer before any
new sample arrives.

