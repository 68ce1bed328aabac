First mutant run
================

``signoff run --only mutants`` on commit 3cc6122 with the eleven bench runs
passed both bars. Four mutants survived:

- ``u_leg_tx.u_vertical.g_iteration[0].stage_side[35]`` stuck at 1. The bit
  is azimuth bit 1, and the pattern lookup reads only the azimuth bits from
  bit 10 up, so no output can show it. No test can catch it.
- ``fill_b`` stuck at 1 in the read enable of ``u_tap_even_b``. It adds reads
  of an idle bank whose data nobody takes, so no output shows it.
- ``u_output.beat_taken`` stuck at 0 in the read enable of the output. The
  set still drains correctly, but with gaps. The bench now checks that a set
  drains on consecutive cycles once ``m_axis_tready`` has been high for three
  cycles, and that check fails on this mutant (``backpressure``: gap before
  beat 5 of a set with m_axis_tready high).
- ``kind == PKT_CLUSTER`` stuck at 0 in the decoder's stall. The stall holds a
  second cluster packet while the holding register is full. The holding
  register empties within 5 cycles and a cluster packet takes 3 fabric cycles
  (8 core cycles), so two packets can meet it only after a stall of the input
  that no reachable sequence gives. It is listed as a weakness.

The kit's own fakeram_256x128 model was also run through
``tests/sram_models_tb.sv`` to see the model test fail::

    FAIL table overwrite: read ...0003, expected ...0001
    5 passed, 1 failed

Second run
----------

On commit 629b28a, with the drain-rate check in the bench and the byte-stage
range and gain units, both bars passed again in 231 s. The ``beat_taken``
mutant is now caught. The survivors are the ``fill_b`` and cluster-stall
mutants above, the same azimuth bit 1, and ``u_range.row_side[23]`` stuck at 1,
which is elevation bit 5 of the RX leg. The row index is
``(elevation + 16384 + 512) >> 10``, so elevation bits 8 to 0 never reach an
output either.
