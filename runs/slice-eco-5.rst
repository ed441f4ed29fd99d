slice-eco-5: the incremental ECO round on the rebuilt slice, and its route
========================================================================

Command, in the worktree and build folder of slice-route-4 (commit 0ec3644):
``make FLOW_THREADS=3 sort_slice-eco-incremental-timed``, then ``make FLOW_THREADS=10 sort_slice-eco-incremental``.

Timed database
--------------

Extraction 67.5 s, the round 277.4 s and the timing session 232.6 s (3.2 GB at most). Every figure of slice-eco-4 came
out the same on the rebuilt route: setup -90.0 ps and hold +7.2 ps extracted before the round; 6 clock pin buffers, 9
slew buffers, 19 buffers from repair_design, 5 setup buffers, 19 resized cells and 3 hold buffers; legalised 60 cells,
largest move 2.64 um; 121 nets changed; in the timing session 121 estimated nets (79 of them in place of their
extraction), +2.7 ps and +9.7 ps, and after 2 resizes setup +12.4 ps and hold +9.7 ps (func, worst of SS and FF)::

    the round on legalised cells, changed nets estimated: setup WNS 2.7 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps (func, worst of SS and FF)
    after the repairs again, before legalisation: setup WNS 12.4 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps (func, worst of SS and FF)

Route
-----

The route stage took the wires off 996 nets (126 changed by the round, 870 signal nets of neighbouring cells) and
kept them on 84,249; 925 of the unwired nets kept their detailed route's guides and 71 got a box over their pins.

.. list-table::
   :header-rows: 1

   * - try, pass
     - violations
     - elapsed, peak memory
   * - 1, pass 0
     - 6,055
     - 26.1 min, 33.1 GB
   * - 1, pass 1
     - 1,200
     - 26.0 min, 33.7 GB
   * - 1, pass 2
     - stopped at about a third::

           detailed route stopped on DRT-1231 at g_bank\[1\].u_bank.g_slot\[5\].word\[31\]$_DFF_P_/SI; net _013868_ listed for the next try
     - 
   * - 2, pass 0
     - running when this record was written (3,561 at 70%)
     - 

The router stopped on the same pin as the first round's route in slice-eco-2, whose changes were other cells; the
pin is not one of this round's changed cells' pins. So the stop does not follow from what a round changes near that
flop. The make file's retry reran the whole stage with that net unwired, from its first pass.

What this shows
---------------

- The route of the changed nets alone does not save memory or time at the slice: each pass in the router's
  incremental mode runs over the whole slice, 26 minutes and 33 to 34 GB here, against 26 to 39 minutes and 35.3 GB
  for the passes of the whole route (slice-route-4). It keeps the unchanged nets' wires, which is what the round is
  for (top-eco-4 lost 26.3 ps on nets that a whole route moved).
- A stop on DRT-1231 costs a whole try. Reading every pin's access points after pin access and before the first pass,
  and unwiring the nets of pins without one, would take one try; that has not been written or run.

Not run: the end of the route, the final stage on 5_4_eco, the views and a sign-off run of the slice on it. The
slice's final stage still reads its route (5_route), and its open items stand as in slice-signoff-3.
