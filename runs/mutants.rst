Mutants of both levels
======================

``signoff run --only lock,design,bench,mutants`` passes at both levels on the
last commit. The partition's benches catch 26 of 30 mutants of the general
draw and 18 of 20 of the control draw; the top's catch 27 of 30 and 19 of 20.
The top bench gained the ``timeout`` and ``lane_faults`` runs for the
survivors of its first draw (training timeout bit 7, lane skew at the top,
single invalid sync headers, fabric words outside a packet, a one-bit lane
slip after lock).

The survivors left, with what we know of each:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Change
     - Why no short test shows it
   * - pcs_port 1
     - descrambler reset value, one bit
     - the block it descrambles is always sent as errored with zero data;
       not proved (see below)
   * - pcs_port 98
     - training timeout allowed while active
     - proved equivalent by ``tests/formal/prove_mutants.py``; the sign-off
       command's own proof stops at its time limit
   * - pcs_port 26
     - no reset on lane 0's block index in ``block_decoder``
     - proved by the command before, but its proof now reaches the time limit
   * - pcs_top 2
     - ``rx_bond`` lane 0 verdict seen stuck at 1
     - both lanes give their verdicts in the same cycle of a shared pass;
       proved equivalent under that condition (below)
   * - pcs_top 15
     - Chien root count, bit 1 of the per-group sum
     - each group adds 2 to a 2-bit count, and 66 groups give 132, a multiple
       of 4; proved (below)
   * - pcs_top 22
     - receive buffer length reload, bit 5
     - only a length of 32 sets it, and the packet still ends on the same word;
       proved (below)
   * - pcs_top 109
     - ``rx_ring`` read step limit stuck at 0
     - the SRAM read enable is already off after 25 words and the next read
       start clears the rest; proved (below)

Two more were settled later. pcs_port 15 is not a reset value: it keeps lane
1's ``passing`` set after step 72 of a pass (``rx_lane``). While codewords
arrive the next read start hides it, but once read starts stop, lane 1's step
counter wraps every 128 cycles and runs phantom passes. The ``lane_outage`` run
breaks lane 1's line with the port enabled and requires ``tp_rx`` to stay quiet
and six error counters to stay still until relock, then checks correction on
both lanes again. It catches 15 (the partition's general draw is now 28 of 30).
pcs_port 26 (no reset on lane 0's block index in ``block_decoder``) is now
proved equivalent by the command and replaced in the draw: the index is read
only in cycles where lane 0 has just loaded it. That proof finished in 11.9 s
against a limit of about 13 s, so on a loaded machine 26 can come back as a
survivor.

pcs_port survivors 1, 24, 98 and 99
-----------------------------------

Mutant 24 is caught by the ``resets`` run. The interface document puts the
release of the internal reset three to four cycles after ``pcs_rst_n`` rises.
The bench drives the pin at a falling edge, so the release can only follow the
fourth rising edge after the rise. The run's new ``reset_release`` step reads
``ID`` at the pins in the third cycle after the rise, which must get no
response, and in the fourth, which must be answered. With 24 the release comes
a cycle early and the first read is answered. Note that the step takes a
request sampled in reset to be lost, which the interface document implies but
does not state.

Mutant 99 (lane 0's code 3 match stuck at 0 in ``link_training``) is caught by
the new ``fec_training`` run. The run turns FEC off, delays both lanes by 85
cycles and inverts both sync header bits of every FEC training block that one
lane sends, so the receiver takes them as data blocks. The delay is longer than
a codeword, so the bench has decoded each transmitted pair before its first bit
comes back. By the training table, the FEC state ends at the first block that
is not a training block after a code 3 block, so the link must become active
with either lane's blocks turned. With 99 and lane 1's blocks turned the port
sees no code 3 block at all and stays in the FEC state (``STATUS`` reads
0x007F after 6000 cycles). The run takes about 2800 cycles without a mutant.

Mutant 98 is proved equivalent by ``tests/formal/prove_mutants.py``. It builds
``link_training`` and a copy with the change, joins them in a miter from a
start of zeros with every input free, and runs ABC's PDR on the miter output.
A module whose outputs match for every input sequence leaves the partition's
outputs unchanged, so the module proof covers ``pcs_port``. A control case,
the zero guard of the same timeout stuck at 1, must end in a counterexample.
The sign-off command's proof of 98 runs on the whole partition and stops at its
time limit, so 98 still counts as a survivor there.

::

    PASS 98: proved, expected proved: PDR proved the miter output constant 0 in 10.0 s
    PASS 98-control: disproved, expected disproved: outputs differ in frame 0 (0.1 s)

Mutant 1 stays a survivor. The interface document gives the start of the
transmit scrambler but not of the receive descrambler, and the first block of a
lane after every lock is sent as errored with zero data. The reset value only
ever descrambles that block, so we expect no test at the pins to show it. It is
not proved, though. The change shows at ``rx_lane`` (its ``blk_data`` on the
errored block differs), so no module proof covers it, and a miter of the whole
partition (built in the build folder, with the clock gates as plain buffers)
ended undecided after 1000 s of PDR at frame 33. A proof would have to assume
the lane's two pass assertions, which the benches check but nothing proves.

The run ``signoff run signoff/pcs_port.toml --only bench,coverage,mutants``
after these changes:

::

    PASS  bench        14 of 14 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 410 s
    lines pass 99.708 % (at least 90), 1024 of 1027 covered
    branches pass 99.318 % (at least 90), 437 of 440 covered
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - pcs_port draw
     - Caught before
     - Caught now
     - Survivors now
   * - general
     - 28 of 30
     - 28 of 30
     - 1, 26
   * - control
     - 18 of 20
     - 19 of 20
     - 98

Mutant 26 is a survivor again in this run and in the one before it, both on
three cores. Its proof reached the command's limit of 13 s of CPU, as the
paragraph above warned, so the general draw did not gain from 24.

pcs_top after the link partner
------------------------------

The top bench now has a link partner in place of the loopback, written from
the interface document (Line format, Lanes and bonding, Link training): its
own scrambler, RS parity and FEC blocks, its own training state machine, and
the bench's line decoder as its receiver. Two runs use it on every port, with
32 cycles of skew on either lane on two of them. ``partner`` trains with the
design and then restarts it four times against a faulty partner: seven good
training blocks and idles after them (the design must stay in lock),
swapped lane numbers (it must stay in lane), training blocks of an invalid
type (lock, and ``ERROR_BLOCKS`` counts them), a partner restart while
active, a lost lane under a 512-cycle timeout, and a partner stuck in lock
under a 1024-cycle timeout (three restarts 1023 to 1026 cycles apart, then
none with the timer off). ``response_bound`` times 480 reads against the
partner's worst pattern (a 35-block packet from position 12 of a pair to
position 0 of the next, with the fabric always ready). The worst took
183.8 ns from the fabric's acceptance of the read, against 273.9 ns
(200 ``pcs_clk`` plus 64 ``fab_clk`` cycles) and a 7.1 ns allowance for the
transmit buffer. The workload run now has 32 cycles of skew on
either lane.

pcs_top 95 is caught by ``partner``: with the inversion, the seven training
blocks are counted again in the cycles between positions, and port 2 goes on
to lane state. No input of the top shows the other four, and ``tests/formal/prove_top_mutants.py`` proves each equivalent on
its own module, with a mutated copy beside the original, PDR, a start of
zeros and the macros' read data free. Each proof rests on a stated property
of the neighbouring logic, and each has a control case that drops it or
widens the comparison and must fail:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the proof assumes or compares
     - Proof
     - Control
   * - 2
     - both lanes' ``verdict_valid`` equal in every cycle, since both lanes
       start a pass on one ``read_start`` with one reset (``rx_lane`` asserts
       that a codeword waits on each); every output compared
     - proved, 4.7 s
     - fails at step 5 without the assumption
   * - 15
     - ``root_count`` compared after an even number of updates since
       ``group_first`` (``rs_decoder`` reads it after 66); inversion in each
       of the three adders
     - proved, 1.0 s each
     - fails at step 1 compared always, and at step 3 for bit 0
   * - 22
     - no header read with a length above 32 (the receive framing drops
       them); every output and the read pins compared
     - proved, 1.5 s
     - fails at step 6 without the assumption; fails at step 40 with the bit
       stuck on the header branch alone, which ``max_packets`` would catch
   * - 109
     - no read start inside a pass (``rx_lane``); SRAM pins always compared,
       ``corr_in`` in the cycles the decoder takes it (steps 4 to 69)
     - proved, 96.7 s
     - fails at step 73 with ``corr_in`` compared always

``signoff run signoff/pcs_top.toml --only bench,coverage,mutants`` on this
bench: 12 runs pass (11.3 s of simulation in all), coverage is 97.9% of
lines and 97.7% of branches, and the draws give 27 of 30 and 19 of 20 with
2, 15, 22 and 109 as survivors, since the command's own proof on the whole
design does not decide them within its limit. The
neighbours' properties themselves are not proved formally; they rest on the
RTL text and on the assertions that every bench run checks.

Release 1.2, gated lanes
------------------------

The clock gates of release 1.2 changed the RTL and so the draw. CI on commit
6e49e76 (``signoff run --only lock,design,bench,coverage,mutants`` at both
levels) gives the same counts as before. The partition catches 29 of 30 of the
general draw and 19 of 20 of the control draw, with two and one proved
equivalent by the command. Its survivors are 1, the descrambler's reset value
as above, and control mutant 100, the same change as 98 above. The top catches
27 of 30 and 19 of 20. Its survivors are 2, 14, 23 and control mutant 110,
which are the changes listed above as 2, 15, 22 and 109. Each is still proved by
``tests/formal/prove_top_mutants.py``, whose ring cases (109 and its control)
now read the clock gate as a wire (``tests/formal/clock_gate_transparent.sv``),
since every ring bank behind a gate keeps its own load condition.

::

    PASS 109: proved, expected proved: PDR proved every compared output equal in 77.6 s
    PASS 109-control: disproved, expected disproved: counterexample at step 73 (57.2 s)

The restart unit tests (``tests/unit/port_restart_tb.sv``) were checked on
faulted copies of the gated RTL. Ten gate and reset faults left the pins
unchanged, and we take them as harmless: dropping the reset term of the
``block_encoder``, ``rx_block_regroup``, ``tx_fec_insert``, ``rx_ring`` and
decoder gates (nothing behind them has a reset), of the ``block_decoder`` and
``rx_gearbox`` gates (their reset values are read only with a valid bit that is
reset outside the gate), of the ``rx_descrambler`` gate (a stale state reaches
only the first block after lock, which is always sent as errored), of the lane
gate (``port_enable`` resets to 1 on the first reset edge), and a verdict bank
gated without reset (the unknown value is ORed away in ``rx_bond``). None of
these was proved.

Revision 0x7B04
---------------

The ECO configurations draw their own mutants from the patched RTL. In run
clean-12 (bench of commit b0d918a) ``pcs_port_eco`` caught 29 of 30 in the
general draw and 19 of 20 in the control draw, and ``pcs_top_eco`` 26 of 30
and 19 of 20. The top's 26 was one short of release 1.2's 27, because that
bench held two ports through the whole ``bad_pairs`` test, which hid
mutant 24. The bench of the next commit holds them in a phase of its own
after the release 1.2 test, and with it ``signoff run --only
design,bench,coverage,mutants`` gives 27 of 30 and 19 of 20 at the top, with
release 1.2's survivors. At the partition the survivors are the
descrambler's reset bit and the ``link_training`` timeout, which
``tests/formal/prove_mutants.py`` proves equivalent on unchanged source.

Of the mutants that fell on the changed lines, the command drew three that
were caught (port 104 and 110, top 97) and one that it proved equivalent
(top 29, on the ``ID`` decode). Nineteen more were made by hand on
``port_regs`` in a scratch copy (reset value and reset lost, wrong write
bit, hold stuck at 0 and at 1, each of the seven gates ignored, single bits
of the gates, read-back bits 2 and 3, ``ID`` bits, a write outside
``write_control``). All nineteen are caught by the bench of the later commit;
the first bench missed two (bit 2 of the symbols-corrected step and bit 1 of
the codewords-corrected step) until a pair with two corrected symbols on
both lanes was added.

Revision 0x7B05 (run clean-17)
------------------------------

The ECO configurations draw their mutants from the patched RTL, so the draw
differs from release 1.4's. No mutant of the draw fell on the changed lines
of ``port_regs``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - General
     - Control
     - Survivors
   * - ``pcs_port_eco``
     - 28 of 30
     - 19 of 20
     - ``rx_descrambler.sv`` line 49 (bit 43 of the state's reset constant),
       ``link_training.sv`` line 133 (``counted[1]`` stuck at 0), line 86
       (the timeout case that ``tests/formal/prove_mutants.py`` lists)
   * - ``pcs_top_eco``
     - 27 of 30
     - 19 of 20
     - ``rx_bond.sv`` line 244 (``verdict_seen``), ``rs_chien_forney.sv``
       line 75, ``rx_packet_buffer.sv`` line 84 (``remaining``),
       ``rx_ring.sv`` line 137 (``reading``)

The survivors lie in release 1.4's logic and are open: no better test has
been written for them yet. Thirteen mutants of the changed lines (each term
of the read decode stuck, the set term stuck at 0 and at 1, the set taken
from bit 0 of the step only, a set gated by the hold, a clear that wins over
a loss in the same cycle, the hold term stuck, a lost reset, the read bit
stuck at 0 and 1) were built by hand in a scratch copy, and
``+test=lock_lost`` and the unit bench caught each one. That check is not a
make target, so it can't be repeated from the repository.

Release 1.6
-----------

In run clean-22 (commit 547e3cc) the benches catch 28 of 30 and 19 of 20 at
both levels. The survivors are the same changes as before under new numbers.
In the partition, ``rx_descrambler.sv`` line 49 (survivor 1) and
``link_training.sv`` line 133 (survivor 2) survive the sign-off benches, and line
86 of ``link_training.sv`` (survivor 100 of the control draw) is the timeout
case that ``tests/formal/prove_mutants.py`` proves equivalent; with the
timeout's ``>=`` the count is held at zero while active, so the change still
shows nowhere. At the top, ``rx_bond.sv`` line 244 (2), ``rs_chien_forney.sv``
line 75 (14) and ``rx_ring.sv`` line 137 (109) are the changes that
``tests/formal/prove_top_mutants.py`` proves equivalent. ``make
prove-mutants`` passed on this RTL.

Tests for the partition's two survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_training.sv`` line 133 (``counted[1]`` stuck at 0, so only lane 0's
training blocks count) now has a unit test, ``tests/unit/train_count_tb.sv``.
It checks the counts of the Link training table of the interface document
in each state: lock is kept after 7 training blocks and left after the 8th,
lane-identification blocks with a wrong lane number or code are not counted,
blocks on lane 1 count like lane 0's, and FEC needs 8 of code 3 received and
16 sent. ``make survivor-tests`` runs it on the RTL (11 of 11 cases pass), and
``make survivor-tests-mutants`` applies the mutant to a copy of the RTL and
requires the bench to fail (10 of 11 cases fail; the case of a non-training
block after one of code 3 does not use the count). Both run in CI. The
project's ``tests/unit/port_units_tb.sv`` also fails on this mutant. Neither
bench is one of the sign-off command's benches, so the mutant still survives
the command's mutation check.

``rx_descrambler.sv`` line 49 (bit 43 of the state's reset value) has no test.
The state is loaded from every payload block's received bits, so the reset
value reaches only payload bit 14 of the first payload block that a lane
descrambles after its reset. That block is the first after codeword lock is
gained (every lane reset clears lock), and the decoder marks it errored
whatever it holds (Specification, Descrambler and decoder), so its payload
reaches no pin and its count in ``ERROR_BLOCKS`` is the same. The
specification gives no start state for the receive descrambler, so a unit
test would rest on the RTL alone. In a development run of the loopback bench
at lane delays 3/10 and 3/35, the mutant's first block on each lane differed
in bit 14 only, was errored in both, and every port output matched the RTL's
in every cycle. This argument is not a proof, and the mutant stays listed.
