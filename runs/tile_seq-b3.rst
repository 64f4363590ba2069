..
   ------------------------------------------------------------------
   tile_seq-b3.rst   stepping B with a kept refusal module
   ------------------------------------------------------------------

==========================================================
Run tile-b3: stepping B on the database of run tile-e10
==========================================================

1 Changes since run tile-b2
===========================

Run tile-b2 failed equivalence on one register and repaired no timing.

.. code-block:: text

   undecided registers u_read_check.read_crc_fault

The read check is a kept module, and ABC maps each kept module as one
network. The patch added two flops and a few gates to it, and that alone
changed the mapping of 47 of its unchanged cones, the CRC check among
them, whose two XOR trees the equivalence check could not decide. Four
forms of the patch were synthesized on a copy and their cones compared
gate for gate with the base netlist:

=======================================================  ===================  ==========
Form of the patch                                        CRC cone as base     Flops
=======================================================  ===================  ==========
refusal inside the read check (run tile-b2)              no (457 of 506)      4
refusal module in the read check, bank from the check    no (459 of 506)      4
refusal module in the partition top, bank exported       no (461 of 506)      4
refusal module with its own bank pipeline, in the check  yes (504 of 506)     6
=======================================================  ===================  ==========

The last form is the patch now. Its two differing endpoints are the
intended ones (``deliver_valid`` and the buffer that tied it to
``read_valid``). The module ``tile_read_refusal`` is 13 gates and six
flops, two of them a copy of the read check's own bank stages, and the
stepping B synthesis keeps it as hierarchy. Both benches pass on it (15
and 16 runs), and the mutation check passes at both levels. A new
survivor, ``access_bank`` inverted in the refusal module, cannot be told
apart at any port: inverting one stage of the bank pipeline swaps the
roles of ``refused_a`` and ``refused_b`` consistently, and both clear
together.

The patch is now followed by one of the base flow's ECO rounds (slew and
hold on the patch's extraction) and a final stage with threshold swaps
for setup, without the base's port-leaf swaps, since the clock tree is
frozen.

2 Results
=========

The figures of the three steps are listed below.

=====================  ========  ==============  =============  =============
Step                   Cells     Setup WNS (SS)  Hold WNS (SS)  Hold WNS (FF)
=====================  ========  ==============  =============  =============
patch                  n/a       -12.8 ps        -57.4 ps       -42.1 ps
final, swapped         17,607    +39.3 ps        +28.5 ps       +9.0 ps
=====================  ========  ==============  =============  =============

The patch's hold miss ran from ``rst_n`` to ``u_east.tile_rd_valid``,
which now also depends on the refusal. The ECO round added three delay
cells (HB4xp67) for hold and one buffer for slew, and its detailed route stopped once on a pin
without access point (``u_east.tile_rd_data[106]``, scan enable) and
routed again, 71 minutes in all. Against the base database, 23 logic
cells were added, one removed, none moved and ten resized by threshold
swaps (``reports/eco_count.txt``). The abstract's bloated obstructions
ended up to 0.1 um further in than the base's, with pins and outline
equal, so the base abstract is kept for both revisions (own check
``eco/lef_within.py``, seen to fail on a widened obstruction and on a
renamed pin).

The whole ``signoff run`` gave SIGNOFF FAIL with 26 checks passing,
among them frozen, goals (23 cells added or moved), slack in both modes
at every corner, equivalence against the resynthesized netlist and
against the patched RTL, the bench, gate-level simulation, DRC and LVS.
Slack, equiv and record failed only on pending rows that nothing failed
under any more, and those rows were removed. Electrical stays open with
the base partition's slew pins (34 at SS, worst 476 ps). The scan shift
simulation of the stepping B netlist was not run in this build.
