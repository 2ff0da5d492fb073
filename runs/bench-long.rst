Long bench runs of the window count, commit ef934e4
===================================================

Sign-off's mutants left bit 13 of the sequencer's window count surviving, because no bench run reached
8,192 windows. Two long runs now test the count as a limit case. They stay out of design.json, so
sign-off's bench, coverage and mutants (and CI) keep their short runs, and ``make signoff`` runs them
beside the sign-off runs (``make bench-long``).

- ``window_limit`` sets ``CAL_WINDOWS`` to 0x20A5 (8,357, bit 13 set) and checks the status, hold flags,
  capture window numbers and sample-buffer window numbers at counts 2, 254, 256, 8,190 to 8,192, 8,354
  and 8,356. The run must still wait after 8,356 windows and end after exactly 8,357.
- ``window_wrap`` leaves ``CAL_WINDOWS`` at 0 and runs 65,537 windows. The windows-done field reads
  0xFE, 0xFF, 0x00, 0x01 across the wrap, the run stays active through it, and STOP written while the
  sequencer waits ends the run with no further window.

Windows carry photodiode samples only in the two windows before each checked count, since a window
with samples takes about 2,060 cycles against 269 without. The specification offers no way to preset
the count, so the wrap needs all 65,536 windows.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Wall time
   * - window_limit
     - frozen RTL
     - BENCH PASS
     - 125.9 s
   * - window_wrap
     - frozen RTL
     - BENCH PASS, 17,590,540 drive words compared at the PHY
     - 1,123.6 s
   * - window_limit
     - bit 13 of the count stuck at 0 (the surviving mutant)
     - BENCH FAIL: limited run: run ended: 0014 reads 0000a503 after 400 reads
     - part of 23.5 min
   * - window_wrap
     - the count saturates at 0xFFFF
     - BENCH FAIL: open run at 65536 windows: CAL_STATUS 0000ff03 counts 255 windows, expected 0
     - part of 23.5 min

``make bench-long`` took 21 min 51 s with its build, on 4 threads, on a machine that carried other
runs. The bad runs are ``make bench-long-bad`` (tests/bench_long_bad.sh), which is not part of
``make signoff``. Sign-off's own mutation run still reports the bit-13 mutant as surviving, since it
runs only the bench's short runs.

The specification leaves open whether a run ends when the count reaches ``CAL_WINDOWS`` or passes it,
and how wide the count is in that comparison. Both matter only when ``CAL_WINDOWS`` is written during a
run below the current count, which no run tests.
