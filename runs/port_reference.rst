Port budget reference (release 1.4)
===================================

Release 1.3's ECO missed one target: a boundary arc of the partition's views
moved by 2.93 ps against a 2 ps bound, with its data path and capture clock
unchanged. The partition's SDC counted every port budget from the register
nearest the mean of the registers' midpoint arrivals (``at_mean_arrival``).
On release 1.2's layout the five nearest lay within 5 fs of that mean, but
their late arrivals differed by 4.85 ps, and the ECO's 0.09 ps shift of the
mean moved the pick from one to another. The same cause moved the
partition's worst sign-off figure, the reset pin's budget, from +50.6 to
+45.7 ps.

A single number would not serve either. ``mean_clock_arrival`` gives one
corner's figure, and the flow reads the SDC again after the tree with the
slow and the fast corner loaded (``flow/scripts/post_cts.tcl``), where a
figure taken at SS is about 154 ps off the FF mean. The inputs' hold would
then be repaired against a budget 154 ps too easy.

Reference
---------

``constraints/port_reference.tcl`` counts each delay from the mean of the
arrivals that its check uses: the mean late arrival for a maximum input delay
and a minimum output delay, the mean early arrival for a minimum input delay
and a maximum output delay (the specification, Port budgets). OpenSTA takes
one delay for all corners, counted from a pin, so the SDC names a register and
adds its distance from the mean. The register is the one nearest both means
at every loaded corner, among those whose late arrival is no later and early
arrival no earlier than the mean, so that no maximum delay falls below its
budget. The maximum delays take the distance at the slowest corner, the
minimum delays at the fastest.

- With one corner loaded (sign-off, the views) every delay counts exactly
  from the mean, whatever register is named.
- With both loaded (the flow) each check is exact at the corner where it
  binds. The other corner is off by the named register's change of distance
  between corners.
- A change to one leaf net moves the means by its share of the registers,
  and the reference with them. Which register is named no longer matters.

``make port-reference`` reads the reference off the timer (the arrival at
``phy_rx_data[0]`` less its 430 ps budget for the inputs) in a session of each
corner and in one with both, and fails if a reference misses the mean by
more than 0.5 ps where its check binds. ``make port-reference-bad`` points the
PHY inputs at the latest register and must fail (+44.2 ps at SS).

Release 1.2's layout
--------------------

On release 1.2's routed partition (run clean-12), with the same parasitics
for both corners, the new SDC gives:

.. list-table::
   :header-rows: 1

   * - Session
     - Delay
     - Reference
     - Mean
     - Off by
   * - slow
     - input max (late)
     - 436.749 ps
     - 436.749 ps
     - 0.000 ps
   * - slow
     - input min (early)
     - 372.803 ps
     - 372.803 ps
     - 0.000 ps
   * - fast
     - input max (late)
     - 254.928 ps
     - 254.928 ps
     - 0.000 ps
   * - fast
     - input min (early)
     - 220.048 ps
     - 220.048 ps
     - 0.000 ps
   * - slow and fast, at SS
     - input max / min
     - 436.749 / 372.747 ps
     - 436.749 / 372.803 ps
     - 0.000 / -0.056 ps
   * - slow and fast, at FF
     - input max / min
     - 254.691 / 220.048 ps
     - 254.928 / 220.048 ps
     - -0.237 / 0.000 ps

With one register more on a leaf net near the die's centre (``ONE_SINK``),
the slow session's means move to 436.753 / 372.805 ps and the reference
with them, exactly. The two-corner session names the same register and its
references move by the same 0.004 and 0.002 ps.

Sign-off's timing on release 1.2's layout with the new SDC (``signoff
--only sdc,clocks,slack``) passes, with setup +46.0 ps at SS on the reset
pin's budget, which now counts from the mean late arrival.

Release 1.4's layout
--------------------

On run clean-13's routed partition, with the flow's parasitics for both
corners (``make port-reference`` and the same sessions with ``ONE_SINK``,
one more register on the leaf ``clknet_leaf_23_lane_clk[0]_regs``):

.. list-table::
   :header-rows: 1

   * - Session
     - Delay (binds at)
     - Reference
     - Mean
     - Off by
   * - slow
     - input max, output min (late)
     - 339.477 ps
     - 339.477 ps
     - 0.000 ps
   * - slow
     - input min, output max (early)
     - 292.410 ps
     - 292.410 ps
     - 0.000 ps
   * - fast
     - late
     - 206.649 ps
     - 206.649 ps
     - 0.000 ps
   * - fast
     - early
     - 179.164 ps
     - 179.164 ps
     - 0.000 ps
   * - slow and fast
     - input max, output max (SS)
     - 339.477 / 292.410 ps
     - 339.477 / 292.410 ps
     - 0.000 / 0.000 ps
   * - slow and fast
     - input min, output min (FF)
     - 179.164 / 206.649 ps
     - 179.164 / 206.649 ps
     - 0.000 / 0.000 ps
   * - slow and fast, at the other corner
     - input min and output min at SS, input max and output max at FF
     - 
     - 
     - +0.153, +0.192, -0.192, -0.153 ps

The flow's two-corner session and sign-off's one-corner sessions thus count
the budgets from the same means where the checks bind. The sessions name
different registers (``window[21]`` at SS, ``buffer[29]`` at FF,
``window[37]`` with both loaded), which no longer matters. With one sink
more, every session names the same register as before, the means move by
less than 0.0005 ps, and every reference stays on its mean; the distances
that the SDC adds change by 0.0005 ps or less.
