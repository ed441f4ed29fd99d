slice-eco-4: the incremental ECO round on the slice, up to its timed database (not routed)
==========================================================================================

Command, in a worktree of commit 1afb2d8 with build/ a link to a copy of the slice's build folder (the route of
slice-route-3, the layout of slice-signoff-2 and slice-signoff-3): ``make sort_slice-eco-incremental-timed
FLOW_THREADS=3``. The copy's extraction stage ran again first (57 s), since flow/extract.tcl has taken its source
from the environment since top-eco-4. The round's route (``make sort_slice-eco-incremental``) was not run: see
the end.

What the round does at the slice
--------------------------------

The round is the top's third (top-eco-5), given the slice's route (5_route) and its extraction as its source
(flow/eco_third.tcl, flow/eco_retime.tcl). At the slice it first makes the two repairs that the top's second round
made there: a buffer for each leaf's group of register clock pins over 60 ps at SS, and a strong buffer beside the
driver of each net with a pin over the slew limit in the extraction. Then repair_design, the setup repair (margin
10 ps) and the hold repair (margin 8 ps, scan enable free), and legalisation of the new and resized cells with the
old ones locked. A second session times the result on the legalised cells: every net that the round changed has its
placement estimate and every other its extraction, in one SPEF (scripts/spef_merge.py), and what misses there is
repaired once more.

First session (325.7 s, 3.1 GB)::

    5_route routed, extracted: setup WNS -90.0 ps, TNS -584.9 ps; hold WNS 7.2 ps, TNS 0.0 ps (func, worst of SS and FF)
    after repair_design: setup WNS -29.5 ps, TNS -240.0 ps; hold WNS 3.4 ps, TNS 0.0 ps (func, worst of SS and FF)
    repairs, estimated before legalisation: setup WNS 11.1 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps (func, worst of SS and FF)
    legalised 60 new and resized cells; largest move 2.64 um (wire23386)
    the round: 60 new, resized or moved instances, 121 nets changed

- Clock pins: 38 register clock pins over 60 ps at SS on six gated leaves of the scatter queues (slots 0, 1, 10, 12,
  26 and 28; 3 to 11 pins each), one BUFx6f for each leaf's group.
- Slew: 9 nets, worst ``deq_entry[139]`` at 370.2 ps, then five queue slots' gate enables (348.9 to 324.7 ps) and
  three register outputs; one BUFx6f each.
- repair_design: 19 buffers on 11 nets. Setup repair: 5 buffers, 19 cells resized (8 up, 11 to another Vt). Hold
  repair: 3 buffers.

Second session (289.7 s, 3.2 GB): 121 changed nets estimated, 79 of them in place of their extraction (the other 42
are new)::

    the round on legalised cells, changed nets estimated: setup WNS 2.7 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps (func, worst of SS and FF)
    after the repairs again, before legalisation: setup WNS 12.4 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps (func, worst of SS and FF)

The setup repair resized 2 cells there; legalisation moved nothing.

So the slice's round estimates setup +12.4 ps and hold +9.7 ps (FF; +42.0 ps at SS) on its legalised cells, against
-90.0 ps and +7.2 ps extracted before it. That is an estimate; the extraction after a route decides. An earlier
version of the second session read the extraction alone for every unchanged net and no parasitics at all for the
changed ones (read_spef gives none to a net that its file lacks); that version's figures were +2.7 ps and +6.3 ps
before its repairs and are not used.

Not run
-------

The round's route (flow/eco_route_incremental.tcl) was not run on the slice. The top's route of the same kind
(top-eco-5) took three passes of about 28 minutes each over the whole die in the router's incremental mode and about
22 GB, and the machine's 47 GB did not hold it beside the top's sign-off run (21.3 GB at its peak in top-signoff-7).
Until the slice's round has been routed and signed off, the slice's final stage reads its route, and its open items
stand as in slice-signoff-3.

Next: ``make sort_slice-eco-incremental`` with the machine to itself, then the slice's final stage on 5_4_eco, its
views and a sign-off run; the top then runs again from its global route on the new views.
