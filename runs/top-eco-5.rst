top-eco-5: the top's third ECO round, timed; its route stopped in its second pass
=================================================================================

Command, in a worktree of commit 3bb710a with build/ a link to a copy of the folder of top-eco-4:
``make bvh_sort-eco-third FLOW_THREADS=12`` (the target is ``make bvh_sort-eco-incremental`` since commit 1afb2d8,
which also replaced scripts/spef_without.py by scripts/spef_merge.py in the timing session; see below). The run was
stopped in its route's second pass when the machine was restarted, and the build folder did not survive the
restart. No final database, GDS or sign-off run was made from it, and the top's final stage reads the second
round's database (5_3_eco), as in top-signoff-7.

What the round does
-------------------

top-signoff-7 left setup -18.8 ps on 18 endpoints (``fit_one[58]``, ``beat[194]``), hold -19.5 ps at SS on
``emit_ready`` into ``u_emit_stage.skid_valid``, and one port register,
``u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]``, whose clock arrived 614.0 ps at SS against a mean of
703.3 ps for the slice-facing registers (the port-skew limit needs 42.4 ps more). flow/eco_third.tcl reads the
extraction of the second round's route (5_3_eco.spef) and:

- puts a chain of delay buffers on the early register's clock pin, one at a time, until its arrival is within 15 ps
  of the group's mean at SS (the mean from the same measurement as the project's clock-group script);
- runs repair_design, the setup repair (margin 10 ps) and the hold repair (margin 8 ps, scan enable free), with the
  hold repair of ``emit_ready`` made against an input delay 25 ps under the constraint's, measured from the SDC's
  reference pin, since the second round's estimate of that port wire was 42.3 ps more than its route (top-eco-4);
- legalises the new and resized cells with the old ones locked, and writes the lists of changed cells and nets.

Figures
-------

Extraction of 5_3_eco: 67.6 s. First session (310.7 s, 4.2 GB, 12 threads)::

    before: setup WNS -18.8 ps; hold WNS -10.8 ps (func, worst of SS and FF; SS hold -9.1 ps)
    clock arrival, slice-facing registers: mean 700.9 ps at SS, 396.6 ps at FF
    entry[78] clock arrival at SS: 611.6, 643.6, 666.6, 689.4 ps with 0 to 3 BUFx2 (FF 344.6 to 384.8 ps)
    repair_design: 2 buffers
    setup repair: 3 buffers removed, 1 inserted, 18 cells resized, 3 pin swaps -> setup WNS +10.1 ps (estimate)
    hold repair: 11 buffers on 15 endpoints
    estimate before legalisation: setup +0.3 ps, hold +8.1 ps
    legalised 32 cells, largest move 65.86 um (hold buffer hold21088 on l2_rdata[172]); 87 nets changed

The timing session (flow/eco_retime.tcl, 348.9 s) read the extraction for every unchanged net (69 of the 87 changed
nets were left out of the SPEF by scripts/spef_without.py). Its first figure, hold -37.0 ps, was wrong: read_spef
gives a net that its file lacks no wire parasitics, and the L2 input net ``l2_rdata[172]``, about 150 um long after
the hold buffer moved, read 0.4 fF. A probe with that net given its placement estimate read hold +63.8 ps on it.
After repair_design (which estimates the nets it visits) the session read setup -7.4 ps; one resize brought the
estimate to setup +10.1 ps and hold +8.1 ps. The early register's clock then read 672.2 ps at SS in that session,
where its new clock nets had no parasitics. Commit 1afb2d8 gives every changed net its placement estimate in the
SPEF that the timing session reads (scripts/spef_merge.py); this run did not use it.

Route (flow/eco_route_incremental.tcl): 480 nets unwired (the 87 changed and 393 signal nets of cells within 0.5 um
or an adjacent row of a changed cell), 462 wires removed and 109,438 kept, 442 nets guided by their old route and 38
by a box. The router's incremental mode still ran each pass over the whole die:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
   * - 0
     - 2,218
     - 28 min, 22.9 GB peak
   * - 1
     - stopped (machine restart)
     - 

Not run, and what it means
--------------------------

No route, final database, GDS, views, sign-off run or flat timing of the third round exist. The top's open items
stay those of top-signoff-7. The passes of about 28 minutes each suggest some 1.5 to 2 hours for the round's route,
a little faster than a whole route of the top (1 h 43 min in top-eco-4) and in some 8 GB less memory; that is an
estimate from one pass, not a measurement.

Next: rebuild the top on the slice's new views (the slice's incremental round, run slice-eco-4, changes the slice's
clock pins and so its views), then run the incremental round with spef_merge.py and its route to the end.
