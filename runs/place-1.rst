place-1: first placement of every level
=======================================

Commit c89ab73, 56 users, the layout flow's first floorplans. Slow corner,
ideal clocks, after placement and setup repair.

.. code-block:: text

   afc_slice  core 349.974 x 46.170 um  placed cells 29862 (27491 logic, 2371 taps)
              utilization 49.4%  worst slack 45.3 ps  total negative slack 0.0 ps

The slice and the loop met with about 50 ps. The top missed by 18.3 ps. Its worst
path was the loop's scan_out[1], which leaves the loop's abstract 205 ps after the
clock and ran along the whole south channel to scan_out[9] on the west edge,
against the 300 ps functional-mode budget of the scan outputs. It had been
-133 ps before the west-edge scan pins were moved to the south end.

The top also carried 4,097 buffers on its channel nets. Timing-driven global
placement had to be off at the top, because its repair rebuffered every channel
net and took the top to 113,648 instances.

Fix in place-2: the loop's chains end at its south edge, and the chip output
registers are held in regions at the south pins.
