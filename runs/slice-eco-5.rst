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
   * - 2, passes 0 to 6
     - 6,055, 1,197, 1,045, 27, 1, 1, 0
     - 26.2, 25.6, 9.4, 7.3, 3.1, 0.1, 0.4 min; 1 h 12 min of routing (4,619 s with set-up), 33.8 GB peak

The second try routed the round to no violation, with 979,540 vias, and ``check_antennas`` found no net or pin
violation. The whole stage took 2 h 22 min over both tries.

The router stopped on the same pin as the first round's route in slice-eco-2, whose changes were other cells; the
pin is not one of this round's changed cells' pins. So the stop does not follow from what a round changes near that
flop. The make file's retry reran the whole stage with that net unwired, from its first pass, and got past it.

What this shows
---------------

- The route of the changed nets saves little at the slice: its first two passes in the router's incremental mode
  run over the whole slice, 26 minutes each and 33 to 34 GB, against 26 to 39 minutes and 35.3 GB for the passes of
  the whole route (slice-route-4); a try took 1 h 12 min of routing against 1 h 58 min. It keeps the unchanged nets' wires, which is what the round is
  for (top-eco-4 lost 26.3 ps on nets that a whole route moved).
- A stop on DRT-1231 costs a whole try. Reading every pin's access points after pin access and before the first pass,
  and unwiring the nets of pins without one, would take one try; that has not been written or run.

Final database
--------------

The slice's final stage now reads the round's route (5_4_eco). ``make FLOW_THREADS=12 sort_slice-final`` (fill,
extraction, final timing; 2 min), with the extracted parasitics, worst of SS and FF in func mode::

    setup WNS -6.4 ps, TNS -6.4 ps; hold WNS 7.3 ps, TNS 0.0 ps (func, extracted, worst of SS and FF)

against -90.0 ps (TNS -584.9 ps) and +7.2 ps on the route (slice-route-4). The one miss left is the output port
``out_entry[65]`` at SS: its register's QN, two BUFx6f wire buffers and an INVx2 that drives 16.3 fF with a 132.2 ps
edge into the output buffer (817.8 ps arrival against 811.4 ps required). The round's estimate was +12.4 ps; the
next round's resize of that inverter is not made yet.

Not run when this record was written: the slice's GDS and views on the round, a sign-off run of the slice on it, its
own checks (clock groups, scan shift, targets), and the top on the slice's new views. The open items of
slice-signoff-3 stand until a sign-off run reads this layout. The layout picture (doc/images/sort_slice_final.png) is
of this final database.
