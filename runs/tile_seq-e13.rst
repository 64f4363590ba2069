..
   ------------------------------------------------------------------
   tile_seq-e13.rst   repeater chains in the ECO rounds
   ------------------------------------------------------------------

======================================================
Runs tile-e12 and tile-e13: repeater chains in the ECO
======================================================

1 Cause carried over from run tile-e11
======================================

The long-net step of the ECO rounds (a buffer at the centre of the
loads of each net over the slew limit) left 2 pins at 407 ps in run
tile-e11. Both sit at the end of 128 and 132 um of wire from a west port
buffer (``place1322``, ``place1314``, BUFx12f) to a buffer before the
command buffer's write pins, so one strong driver does not carry that
length. The step now puts repeaters on every way longer than one
segment, evenly spaced from the driver to the loads' centre, and a gate
gets its buffer a quarter of a segment out. Both runs started from the
routed database of run tile-r7, on the flow of commit 03b0994.

2 Segments of 60 um (run tile-e12)
==================================

The first round added 43 buffers on 25 nets, and its extraction still
showed 20 nets over the limit, many of them the round's own repeaters
at 400 to 460 ps. The run was stopped after that round. The repeaters
had been legalized to two columns, x = 15.3 and 52.0 um, the two sides
of the data macros, so that each segment crossed the macro row.

3 Segments of 30 um (run tile-e13)
==================================

=================================  ========  ========  ========
Figure                             round 1   round 2   round 3
=================================  ========  ========  ========
Nets over the limit at the start   25        19        12
Long-net buffers added             86        39        15
Nets changed                       310       88        31
Router markers after the round     0         0         16
=================================  ========  ========  ========

After the final stage the extraction read 6 pins over 320 ps, the worst
``eco_long_34387/A`` at 416.7 ps, against 34 pins at 503 ps in run
tile-e10. The third round's detailed route ended with 16 shorts:

.. code-block:: text

   srcs: inst:u_bank_b.u_tag.u_macro net:issue_command_a\[13\]
   bbox = (65.9890, 102.7680) - (66.5630, 102.7920) on Layer M4
   srcs: net:issue_command_a\[14\] net:VSS
   bbox = (62.9280, 89.3760) - (66.0350, 89.4000) on Layer M4

Two command nets of copy A were given guides across the tag macro of
bank B by the round's incremental global route and shorted on M4 to the
macro and its supply bars. A stage that takes the nets of the last
round's markers, removes their wires and routes them again from new
guides (``flow/scripts/reroute.tcl``, stage ``5_clean``) was tried on
that database: the global route put ``issue_command_a[14]`` across the
same macro again, and 14 shorts remained. The stage stays in the flow,
since it changes nothing where a round leaves no markers, but it does
not cure this case. A third round without ``-allow_congestion`` on the
end of the incremental route (run tile-e13x, from the second round's
database) gave the same markers through its fourth iteration (95, 23,
21, 21) and was stopped. Each of the two nets runs from its driver in
copy A's strip (x = 80 to 82 um, y = 117 to 125 um) to a BUFx2 wire
buffer of the ECO's ``repair_design`` that was legalized against the
west edge of the tag macro (x = 61.45 um), so that the short way crosses
the macro, and the channel west of it is full.

The repeaters' own nets explain why the slew figures fall slowly. One
net of the first round, 55 um between its ends, was routed over 231 um:
82 um on M2, 82 um on M3, 30 um on M4 and 37 um on M5. The channels
beside the data macros are full, and the incremental route of a round
detours new nets through them on the resistive lower layers. The
round's ``repair_design`` also still places BUFx2 wire buffers, timed
without wire (``wire4375`` at 868 ps after round 2).

4 Outcome
=========

==========================  =============  =============
Figure                      tile-e10       tile-e13
==========================  =============  =============
Slew pins over 320 ps       34             6
Worst slew                  503 ps         416.7 ps
Router markers              0              16 shorts
Sign-off                    OPEN, 27 pass  not run
==========================  =============  =============

Run tile-e13 is not taken, because its layout has shorts. The partition
of record stays tile-e10, whose databases were made by the flow of
commit 2c5972a; its views were written again by the views stage of this
flow (the tile pin field slots). The causes left are routing ones: the
tag macros need a routing blockage on M4 that the global route honours,
and the ECO's ``repair_design`` should be kept from the weak buffers.
Neither was run.
