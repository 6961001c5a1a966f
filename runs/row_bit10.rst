Row bit 10 in the testbench
===========================

A 4K frame has 1,080 block rows (2,160 lines), so the row count in the sequencer and the row field of the decision beat (bits 60:50) both need bit 10. The tallest frame in the testbench was the 16 x 520 frame of ``long_line``, which reaches bit 9 only. A row count or row field with bit 10 stuck at 0 therefore passed every run. We showed this with two planted faults in ``tests/faults``:

- ``row_bit10.patch`` holds bit 10 of the row count in ``seq_ctrl`` at 0. Row 1,024 then counts as row 0 again, so it is searched against the constant pixel and its beats carry row 0. The count can then never equal the last row (1,039), so the frame would not end either.
- ``beat_row_bit10.patch`` leaves the count alone and drops bit 10 of the row field where ``dec_out`` packs the block information into the beat.

With the committed testbench both faults passed all twelve runs, in Verilator and in the simulator.

Fix
---

The tall frame of ``long_line`` now has 1,040 rows instead of 520 (``TALL_ROWS`` in ``tb/bp_search_tb.sv``), and the case storage ``MAX_BLOCKS = 16 * TALL_ROWS`` grows with it to 16,640 blocks. The frame is built from the tall case as before, with the row field set for each row. Rows 1,024 to 1,039 carry bit 10, so 15 row changes and the frame end happen with the bit set, and BLOCKS goes past 16,384. The new frame also covers what the 520-row frame was there for (bit 9, BLOCKS past 2,048), so it replaces that frame. We did not add a run, because the bench already has twelve runs, which is as many as the sign-off takes.

The model's unit test of the stretched frame (``model/test_model.py``) follows ``TALL_ROWS`` in ``model/gen_cases.py``, which is now 1,040 too. It runs the model on the whole 16 x 1,040 frame and compares its 33,280 beats with the beats stretched from the tall case as the testbench builds them. All 52 model tests pass in 15 s.

A frame needs at least 1,025 rows to reach bit 10, and a row needs at least 16 blocks, so no frame that reaches the bit takes fewer than 262,400 core cycles. The 1,040-row frame takes 266,240, which is 1.5% more. For that we get 16 rows with bit 10 set instead of the frame's last row alone.

Faults
------

Each fault was applied with ``patch -p1`` to a copy of the repository in the build folder. Each copy then ran the whole bench in Verilator (``make bench-verilator``) and in the simulator (``make bench``). An unpatched copy passed all twelve runs in both.

.. list-table::
   :header-rows: 1

   * - fault
     - committed testbench
     - new testbench, Verilator
     - new testbench, simulator
   * - none
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``row_bit10``
     - 12 of 12 pass
     - ``long_line`` fails, 11 pass
     - ``long_line`` fails, 11 pass
   * - ``beat_row_bit10``
     - 12 of 12 pass
     - ``long_line`` fails, 11 pass
     - ``long_line`` fails, 11 pass

Both faults fail at the first beat of row 1,024, at core cycle 274,763, in both simulators. The row count fault changes the whole decision::

    ERROR at 203599.754 ns, core cycle 274763: decision beat 32768 (block 16384, frame 0) is 0000020c080239d5, expected 1000020c890a0314
      got      cost 14805 bits 2 vec_left 64 vec_right 64 shared 1 pair 0 parity_err 0 qp 8 col 0 row 0 frame_odd 0 row_end 0 frame_end 0
      expected cost 788 bits 10 vec_left 72 vec_right 72 shared 1 pair 0 parity_err 0 qp 8 col 0 row 1024 frame_odd 0 row_end 0 frame_end 0

The row field fault changes only bit 60::

    ERROR at 203599.754 ns, core cycle 274763: decision beat 32768 (block 16384, frame 0) is 0000020c890a0314, expected 1000020c890a0314
      got      cost 788 bits 10 vec_left 72 vec_right 72 shared 1 pair 0 parity_err 0 qp 8 col 0 row 0 frame_odd 0 row_end 0 frame_end 0
      expected cost 788 bits 10 vec_left 72 vec_right 72 shared 1 pair 0 parity_err 0 qp 8 col 0 row 1024 frame_odd 0 row_end 0 frame_end 0

Each patch can be listed for the sign-off's faults check as a ``[[fault]]`` entry with ``fails = "bench"``. ``signoff validate`` accepts such entries. The faults check itself was not run.

Times
-----

The bench must stay under 40 seconds for all runs together in Verilator. The Verilator times are CPU seconds that the bench binary reports, median of three rounds that alternated the old and the new build. The simulator times are the wall-clock times that ``make bench`` prints, also median of three.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator before (s)
     - Verilator after (s)
     - simulator before (s)
     - simulator after (s)
   * - ``workload``
     - 0.03
     - 0.03
     - 0.24
     - 0.20
   * - ``long_line``
     - 1.53
     - 2.81
     - 0.53
     - 0.80
   * - ``frame_change``
     - 0.09
     - 0.08
     - 0.21
     - 0.22
   * - ``stalls``
     - 0.37
     - 0.35
     - 0.32
     - 0.32
   * - ``qp_change``
     - 0.10
     - 0.10
     - 0.19
     - 0.20
   * - ``parity``
     - 0.02
     - 0.03
     - 0.12
     - 0.13
   * - ``restart``
     - 0.10
     - 0.09
     - 0.29
     - 0.27
   * - ``regs``
     - 0.09
     - 0.07
     - 0.23
     - 0.20
   * - ``reset_core``
     - 0.09
     - 0.15
     - 0.30
     - 0.28
   * - ``reset_fabric``
     - 0.12
     - 0.13
     - 0.23
     - 0.19
   * - ``reset_both``
     - 0.04
     - 0.04
     - 0.11
     - 0.12
   * - ``deadline``
     - 0.16
     - 0.16
     - 0.30
     - 0.29
   * - total
     - 2.76
     - 4.04
     - 3.07
     - 3.22

``long_line`` now simulates 207 us instead of 108 us. The other runs are unchanged, and their differences are noise. ``signoff run signoff/bp_search.toml --only bench`` passed 16 of 16 items with ``rtl_simulation_s`` at 6.6 s, against 5.1 s in the route-4 sign-off. Its own build gave ``long_line`` 4.32 s against 2.57 s.

Gate-level runs grow in the same ratio. We built the bench once on the routed netlist of the route-4 sign-off, as its gatesim check builds it, and ran ``long_line`` from one random start::

    - Verilator: $finish at 207us; walltime 127.722 s; speed 1.619 us/s

That is 127.7 s against 72.1 s in the route-4 sign-off, so each of the four starts on the final netlist takes about 56 s more. We did not run the synthesized netlist. At the same ratio (1.77) its four ``long_line`` runs grow from about 12 s to about 21 s each (an estimate).

Not checked
-----------

- The gatesim, coverage, mutants and faults checks of the sign-off were not run. The gate-level figure above is one run from one start, on the final netlist only.
- ``signoff validate`` does not check that a fault's patch exists or that its check is named correctly. It also accepted an entry with a missing patch.
- The model's unit test still stretches the tall case to 520 rows (``TALL_ROWS`` in ``model/gen_cases.py``). The 1,040-row comparison above was made by hand.
- Rows of 1,024 and above are tested only at 16 blocks a row.
- ``make bench-lanes4`` was not run, because it writes a build folder of its own. The same steps were repeated by hand in a separate build folder, and all twelve runs passed at LANES = 4 in the simulator. ``workload`` gave 32 cycles a block and 43 cycles of latency.
