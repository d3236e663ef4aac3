Metal-only trial on the routed partition (release 1.4)
=======================================================

Release 1.3's ECO path adds, removes and legalizes cells and places fill
again, so it could not make a metal-only change. Release 1.4 is the base for
one, and this trial shows that it is ready: on a copy of the routed
partition, all eight revision straps move to the other cell of their pairs
and only their nets are routed again (``make metal-trial``). The trial's
netlist must then read ``ID`` as ``0x7BFB``, which is ``0x7B04`` with every
bit of ``ID[7:0]`` inverted.

Steps
-----

``eco/metal_trial.tcl`` reads the partition's ``6_final.odb`` and finds the
eight pairs (``u_port_regs/u_revision_strap/gen_bit[N].gen_pair``). Each
bit's net ``u_port_regs/revision[N]`` moves from its loaded cell to the other
cell of its pair, and the open cell's own net (``revision_open[N]``) goes the
other way, so every other connection stays as it was. Bits 7 to 3, 1 and 0
move from the tie-low to the tie-high cell, and bit 2 from the tie-high to the
tie-low cell. The eight wires are destroyed inside one incremental global
route (M2 to M6, clocks on M5 and M6), and one ``detailed_route`` routes them,
with the DRT-1231 handling of the functional ECO. Nothing is removed, placed
or legalized, fill included, and the script fails if any cell was added,
removed or moved, or if the router leaves a violation.

The router can move neighbours and clock trunks whatever their wire type, so
``tests/metal_trial/wire_compare.py`` then compares the wiring of every net
of the trial with the base's. Each wire is taken as the set of its segments
(layer and box) and vias (name and place), and special wiring is compared the
same way. The script reports the layers of the eight strap nets, lists every
other net whose wiring changed, and fails when a FIXED net (a clock trunk) or
a supply net changed.

``signoff/pcs_port_metal_trial.toml`` judges the copy against the routed
partition with ``--only frozen``, keeping ``base_layers``, ``placement``,
``ports``, ``pins``, ``outline`` and ``clock_tree``. It leaves out
``netlist``, since the bits' nets move, and ``logic``, since ``ID`` changes. A
gate-level simulation of the trial's netlist reads ``ID`` over the register
bus (``tests/metal_trial``), and so does one of the base's.

``make metal-trial-bad`` judges two broken copies, the open strap cell of
bit 0 moved one site and one fill cell removed, and both must fail
``base_layers``. Two more have the last path of one clock trunk taken off
and one VDD segment removed, and the wiring comparison must fail on both. The
base's netlist must fail against the trial's ``ID``.

Results
-------

On run clean-15's routed partition, the trial gave these lines (cell paths
and the list of nets shortened to ``...``):

.. code-block:: text

   Strap bit 0: net u_port_regs/revision\[0\] moves from ...gen_bit\[0\].gen_pair.tie_low
     (TIELOx1_ASAP7_75t_R) to ...gen_bit\[0\].gen_pair.tie_high (TIEHIx1_ASAP7_75t_R), 0.162 um apart
   Strap bit 2: net u_port_regs/revision\[2\] moves from ...gen_bit\[2\].gen_pair.tie_high
     (TIEHIx1_ASAP7_75t_R) to ...gen_bit\[2\].gen_pair.tie_low (TIELOx1_ASAP7_75t_R), 0.162 um apart
   Trial route: 0 violations, 8 nets routed again: {u_port_regs/revision\[0\]} ... {u_port_regs/revision\[7\]}
   Wiring: 36110 nets in the base, 8 strap nets routed again, 0 taken out, 0 other nets changed
   WIRING PASS
   PASS  frozen       6 of 6 items passed, 55 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
   seed 1: PASS ID READ PASS: 7b04 in 3 reads      (base netlist)
   seed 1: PASS ID READ PASS: 7bfb in 3 reads      (trial netlist)

Bits 1 and 3 to 7 print the same move as bit 0, each pair 0.162 µm apart.
The router needed no DRT-1231 pass and laid no trunk again. No net outside
the eight changed its wiring, the 115 FIXED trunk nets included, and the
frozen check's ``nets_rerouted`` is 8 as well. The eight nets stay on
the lowest layers:

======  ========  ============  ===========
Bit     Layers    Vias          Length (µm)
======  ========  ============  ===========
0       M2, M3    VIA12, VIA23  0.630
1       M2, M3    VIA12, VIA23  0.203
2       M3        VIA12, VIA23  0.172
3       M2, M3    VIA12, VIA23  0.617
4       M2        VIA12         0.342
5       M2, M3    VIA12, VIA23  0.972
6       M2, M3    VIA12, VIA23  0.635
7       M2        VIA12         0.234
======  ========  ============  ===========

The trial's netlist reads ``0x7BFB`` from both random starts, and the base's
``0x7B04``. Compared with the single-strap trial of bit 0 that ran first, on
run clean-13's routed partition:

==============================  =================  ==================
Figure                          Bit 0 (clean-13)   Eight (clean-15)
==============================  =================  ==================
Nets routed again               1                  8
Router violations               0                  0
Other nets with changed wiring  not compared       0
``frozen`` items passed         6 of 6             6 of 6
``ID`` of the trial's netlist   ``0x7B05``         ``0x7BFB``
``make metal-trial``            642 s              666 s
==============================  =================  ==================

Of the 666 s, the trial script took about 6 minutes (4 min 37 s of it in
``detailed_route`` on 4 threads) and the two netlist simulations' builds
about 2 minutes each. ``make metal-trial-bad`` took 168 s. The copy with the
open strap cell moved one site failed ``base_layers`` and ``placement``
(``cells_moved`` = 1), and the copy without one fill cell
(``FILLER_232_2162``) failed ``base_layers``. The copies with one trunk cut
and without one VDD segment (on M3, beside bit 0's pair) failed the wiring
comparison:

.. code-block:: text

   Wiring changed: clknet_0_g_lane\[0\].u_rx_lane\/u_decoder\/gated_clk (FIXED, not taken out): 1 shapes gone, 0 new
   FAIL wiring FIXED net clknet_0_g_lane\[0\].u_rx_lane\/u_decoder\/gated_clk changed its wiring
   Wiring changed: VDD (special, not taken out): 1 shapes gone, 0 new
   FAIL wiring special net VDD changed its wiring
   seed 1: FAIL ERROR [cycle 27] read 0: ID 7b04, expected 7bfb

The last line is the base's netlist read against the trial's ``ID``.

The single-strap trial was developed on a placed copy first, where it showed
that a strap whose open cell had no net was counted as one cell added and
one removed by ``[frozen]``. The open cell now drives a net of its own, which
the change swaps, and the figures are all zero.

What the trial does not show: the mapping of a logic change onto a spare
group (the gates and flops are there, placed and tied, but no change has
been wired from them), and a metal-only change of the top. The wiring
comparison checks geometry only, so a change of a via's mask colour alone
would pass it. Timing, parasitics and DRC of the trial were not run.
