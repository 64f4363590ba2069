..
   ------------------------------------------------------------------
   tile_seq-e16.rst   long-net buffers around the macro row
   ------------------------------------------------------------------

=====================================================
Runs tile-e16 and tile-e17: buffers around the macros
=====================================================

1 Cause
=======

Run tile-e14 left three pins over the slew limit, the worst at 419.4 ps
on ``eco_long_04314/A``. Its net (``net1321``) comes from the west port
buffer ``place1321`` (BUFx12f at 7.1, 50.5 um) and has one load, which
each ECO round took as the centre of the group's loads. Every round
therefore put one more buffer at the same point, and the whole distance
stayed on one wire:

.. code-block:: text

   place1321 BUFx12f @7.1,50.5
     net1321 -> eco_long_04314/A @55.8,119.1              (round 4)
       eco_long_net_04310 -> eco_long_04306/A @55.8,119.3  (round 3)
         eco_long_net_04302 -> eco_long_14287/A @55.8,119.6  (round 2)
           eco_long_net_14283 -> eco_long_14163/A @55.8,119.9  (round 1)
             eco_long_net_14159 -> _2172_/A INVx2 @55.6,119.9

The two ends are 117 um apart, but the straight line runs through the
data macros (x 17.4 to 50.9 um, y 52.9 to 136.9 um), which block M1 to
M4. The router took 234 um (M2 48.8, M3 105.7, M4 35.0, M5 44.7 um),
south to y = 0 to 18 um and back through the copies' strips. The slew
was the same at SS and FF (419.4 and 418.5 ps), so the wire and not the
driver sets it. Repeaters on the straight line (runs tile-e13 and
tile-e15) were legalized at x = 15.3 and 52.0 um, on both sides of the
macros, which left a 60 um segment across them.

2 Fix
=====

With ``ECO_LONG_NET_MIDWAY`` set (60 um for the partition, unset at the
top), an ECO round takes a load group further than that from its driver,
whose straight line crosses a macro, along the first of the two L-shaped
paths that keeps clear of every macro. Its buffer goes half way along
that path, moved out of the fences, and a single load no longer gets a
buffer of its own. For the west port nets the path runs east below the
macro row and north up the channel at x = 55 um, and the buffer stands at
the channel's mouth. With the variable unset, the stops are computed by
the same formula as before, so the top's rounds are unchanged.

3 Results
=========

Run tile-e16 took the committed flow with the change from run tile-e14's
routed database (``5_route``) through the four ECO rounds, the reroute,
the final stage and the views, in an analysis build on four threads.

=================================  ================  ================
Figure                             tile-e14          tile-e16
=================================  ================  ================
Pins over 320 ps at SS             3                 0
Worst slew at SS                   419.4 ps          311.5 ps
West port nets at SS               419, 362, 340 ps  186, 107, 172 ps
Nets over the limit, rounds 1-4    25, 13, 6, 4      25, 6, 0, 1
Router markers                     0                 0
Setup WNS at SS after the swaps    +39.3 ps          +39.4 ps
Hold WNS at FF                     +9.3 ps           +11.1 ps
Cells added over the routed run    157               147
Sign-off                           OPEN, 27 pass     PASS, 28 pass
=================================  ================  ================

.. code-block:: text

   slew/func/SS pass 0 pins over; worst mouth_buffer_4072_212/A 0.3115 ns (at most 0.32)
   slew/func/FF pass 0 pins over; worst load_slew1916/A 0.31 ns (at most 0.32)
   SIGNOFF PASS tile_seq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The margin is small: the worst pin, 311.5 ps at SS, is on a wire buffer
that the global route stage placed (``wire4223``, from 13.9, 84.2 um to
52.9, 51.0 um), which no ECO round touches because it is under the limit.

Run tile-e17 repeated the chain with the committed flow on eight
threads, the thread count of the flow, in an analysis build. Its rounds
found 25, 6, 0 and 1 nets over the limit, as in run tile-e16, and it
reached the views, but its sign-off was not run, so the partition of
record is still run tile-e10 and the top was not rebuilt on the new
partition. The top's two ECO rounds were taken over unchanged by their
stage hashes after this edit of ``eco.tcl``, because with the variable
unset the rounds compute the same stops.
