Clean make signoff on a slower machine, run clean-18
====================================================

``make signoff RUN=clean-18 NUM_CORES=12`` ran on a clean clone of commit
d8a268b (release 1.5) on a machine about twice as slow as clean-17's, and took
about 350 minutes. It reproduced clean-17's figures, worst paths and
final-netlist digests, and passed 51 of 55 project steps. The four that failed
did so on time, not on the design:

.. code-block:: text

   FAIL reset_x_gates       partition netlist, loopback runs stopped by the script's 150 s limit
   FAIL reset_x_gates_eco   the same on the ECO partition
   FAIL signoff_pcs_top     rtl: 48 of 3712 registers' next states differ, 21 macro inputs
   FAIL signoff_pcs_top_eco      differ, 36 points undecided (load about 12 on 15 cores)

Both sign-off runs of the top ran side by side with six threads each, beside
the other steps. The top's netlist was byte for byte the one that passed in
clean-17.

Reruns
------

On the same build, run alone, the netlist loopback runs passed in 142 to 163 s,
and ``signoff run signoff/pcs_top.toml --only rtl`` passed 7 of 7 in 241 s.

Diagnosis and fix
-----------------

The four-state runs were bounded by the wall clock. ``scripts/reset_x.sh`` now
stops each run at the number of cycles that a passing run can take (2 x 20000
+ 2 x reset + 4 x run + 5000 cycles), which fails the run as an error. The wall
clock only guards against a hang, with 600 to 9000 s per run depending on the
level and on RTL or netlist, about ten times the slowest run measured.

``make signoff`` gave every step its threads without looking at the machine,
and with the ECO configurations it ran two top sign-offs at once. It now builds
and judges ``pcs_port`` and ``pcs_top`` alone, and every step takes its threads
from a pool of ``nproc`` tokens, so the steps running at once never ask for
more threads than the machine has. The top's sign-off holds six of them. The
run writes ``nproc``, the load at start, at each sign-off's start and at the
end, and the sign-off command's version to ``build/signoff_logs/machine``.

For the ``rtl`` check we rebuilt release 1.5 (commit d8a268b) to the top's
final netlist on this machine and tried to make the failure happen on purpose:

.. list-table:: ``signoff run --only rtl`` on release 1.5's top, this machine
   :header-rows: 1

   * - Netlist
     - Conditions
     - Result
   * - synthesized
     - ``patience = 1``, machine at a load of about 7
     - PASS, 92 s
   * - synthesized
     - ``patience = 1``, pinned to 2 cores shared with 4 busy loops
     - PASS, 211 s
   * - final
     - ``patience = 1``, pinned to 2 cores shared with 4 busy loops
     - PASS, 220 s
   * - final
     - ``patience = 1``, ``-j 6``, pinned to 2 cores shared with 6 busy loops
     - PASS, 365 s
   * - final
     - ``patience = 0.1``
     - PASS, 98 s
   * - final
     - two runs at once, ``-j 6`` each
     - PASS, 100 and 101 s

None of them failed, so the failure of clean-18 was not reproduced here, and
its cause was not found. Every run above proved all but 44 (synthesized) or 49
(final) of about 13,300 compare points and left those to the check's 64
random runs. The undecided points are the header checks, XOR trees of 28 or
so bits each: ``tp_tx_data[7:0]`` of each transmit framing (the recomputed
HEC), ``s1_hec_ok`` of each receive framing, and three bits of the response
header written into each receive buffer. Release 1.6 takes the response out
of the receive buffer and removes ``s1_length``, which synthesis had merged
with bits of ``s1_data``. The top's sign-off in release 1.6 runs alone
with its six threads. Whether its verdict still depends on the load of a
slower machine can only be seen on such a machine, so it stays an open item.
