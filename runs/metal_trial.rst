Metal-only trial on the routed partition (release 1.4)
=======================================================

Release 1.3's ECO path adds, removes and legalizes cells and places fill
again, so it could not make a metal-only change. Release 1.4 is the base for
one, and this trial shows that it is ready: on a copy of the routed
partition, bit 0's revision strap moves to the other cell of its pair and
only its net is routed again (``make metal-trial``).

Steps
-----

``eco/metal_trial.tcl`` reads the partition's ``6_final.odb`` and finds the
pair of bit 0 (``u_port_regs/u_revision_strap/gen_bit[0].gen_pair``). The
bit's net ``u_port_regs/revision[0]`` moves from the tie-low cell to the
tie-high cell beside it, and the open cell's own net
(``revision_open[0]``) goes the other way, so every other connection stays
as it was. The net's wire is destroyed inside an incremental global route
(M2 to M6, clocks on M5 and M6), and ``detailed_route`` routes it, with the
DRT-1231 handling of the functional ECO. Nothing is removed, placed or
legalized, fill included, and the script fails if any cell was added,
removed or moved, or if the router leaves a violation.

``signoff/pcs_port_metal_trial.toml`` then judges the copy against the
routed partition with ``--only frozen``, keeping ``base_layers``,
``placement``, ``ports``, ``pins``, ``outline`` and ``clock_tree``. It leaves
out ``netlist``, since the bit's net moves, and ``logic``, since ``ID``
changes. A gate-level simulation of the trial's netlist reads ``ID`` over the
register bus (``tests/metal_trial``), and so does one of the base's.

``make metal-trial-bad`` judges two broken copies, the open strap cell moved
one site and one fill cell removed, and both must fail ``base_layers``. The
base's netlist must fail against the trial's ``ID``.

Results
-------

In run clean-13 (commit 41d0bdf), on the routed partition of that run:

.. code-block:: text

   Strap bit 0: net u_port_regs/revision\[0\] moves from ...gen_bit\[0\].gen_pair.tie_low
     (TIELOx1_ASAP7_75t_R) to ...gen_bit\[0\].gen_pair.tie_high (TIEHIx1_ASAP7_75t_R), 0.162 um apart
   Trial route: 0 violations, 1 nets routed again: {u_port_regs/revision\[0\]}
   PASS  frozen       6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1
   seed 1: PASS ID READ PASS: 7b04 in 3 reads      (base netlist)
   seed 1: PASS ID READ PASS: 7b05 in 3 reads      (trial netlist)

The router needed no DRT-1231 pass and laid no trunk again. The trial's
netlist reads ``0x7B05`` from both random starts, and the base's ``0x7B04``.
``make metal-trial`` took 642 s, most of it the two netlist simulations'
builds. In ``make metal-trial-bad`` the copy with the open strap cell moved
one site failed ``base_layers`` and ``placement`` (``cells_moved`` = 1), the
copy without one fill cell failed ``base_layers``, and the base's netlist
failed against ``0x7B05``.

The trial was developed on a placed copy first, where it showed that a
strap whose open cell had no net was counted as one cell added and one
removed by ``[frozen]``. The open cell now drives a net of its own, which the
change swaps, and the figures are all zero.

What the trial does not show: the mapping of a logic change onto a spare
group (the gates and flops are there, placed and tied, but no change has
been wired from them), and a metal-only change of the top.
