=====================================================
P21: the top on partition views taken at their pins
=====================================================

Run P21 rebuilt the top from its floorplan in a build folder of its own,
on partition views written by a changed ``flow/views.tcl``, to clear the
``flat-compare`` miss of P20. The change is not in the main line, because
the run did not end in SIGNOFF PASS.

Cause of the miss
-----------------

The 41 pins where the views of P20 are optimistic at SS come from two
wires inside the partitions that a view treats as a lumped load at the
pin. ``free_slot[2]``, ``free_slot[5]`` and ``free_valid`` are the only
bank outputs whose driver sits behind a long wire (642 to 870 ohm), and
``write_timing_model`` builds their arcs from the driver's own table, so
the top's buffer switches about 10 ps earlier on the view than flat::

   flat  u_bank3/_16203_/Y      slew 104.73  delay  44.99  time 844.89
   view  u_bank3/free_slot[5]   slew 102.19  delay 388.28  time 855.33
   flat  place2883/Y            slew  93.80  delay  69.22  time 969.37
   view  place2883/Y            slew  92.54  delay  64.56  time 959.34

The ``front_end`` clock pin carries its whole clock wire (17 fF, up to
1.9 kohm) as one capacitance of 19.47 fF, so the top's tap buffer was
5.5 ps slower on the view, which moved every ``cmd_data`` check.

Change tried
------------

The views took each output arc and transition at the pin, with the load
of each table entry set on the pin and the SPEF read again, and the clock
pin was driven by the ``BUFx12`` tap with every clocked arc moved back by
that buffer's delay into the lumped pin (11.2 ps for ``front_end``, 5.0 ps
for ``bank_slice`` at SS). On the top of P19 the comparison then found no
pin optimistic by more than 5 ps (lowest difference -3.8 ps at SS and
-3.9 ps at FF, against -13.6 and -3.3 ps), and ``make flat-compare-bad``
still failed on the faster views.

Results
-------

The top built on those views from its floorplan (6 threads): tree stage
setup +16.4 ps and hold +3.6 ps, route with no violation, second ECO round
-10.7 ps before the swap, 23 cells swapped to SLVT and +10.6 ps in the
flow's final report. ``signoff run signoff/lab_top.toml -j 12``::

   SIGNOFF FAIL: failed: electrical, levels
   fail slew/func/SS: 1 pins over; worst mem_req_wdata[40] 0.3806 ns (at most 0.32)

Setup is met with +4.1 ps and hold with +3.3 ps. The output port
``mem_req_wdata[40]`` misses the slew limit at SS and TT, and ``levels``
fails because the partitions' own runs were not repeated in that folder.
``make flat-compare`` was not run on this top. The slew miss needs the
ECO's slew repair to reach that port, and the run was stopped there.
