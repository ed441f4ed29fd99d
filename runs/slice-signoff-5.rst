slice-signoff-5: full sign-off of the slice's incremental ECO round
===================================================================

Command, in the worktree and build folder of slice-eco-5 at commit 067c342 (pending rows of slice-signoff-4):
``signoff run signoff/sort_slice.toml -j 6 --record`` (27 min 44 s), beside the CI run of commit e054dcf.

Verdict::

    SIGNOFF FAIL sort_slice (not signed off): 22 passed; failed: routing, lvs, parasitics; open: size, clocks;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three failures are one fault, the clock root net::

    FAIL  routing      5 of 6 items passed, 1263 s
            fail opens: 1 of 85310 signal nets open: clk (port clk on M5 at 170.424 0.100 um does not reach clkbuf_0_clk/A)
    FAIL  lvs          6 of 7 items passed, 219 s
            fail opens: 1 of 85312 nets open: clk (port clk on M5 at 170.424 0.100 um does not reach clkbuf_0_clk/A)
    FAIL  parasitics   0 of 3 items passed, 456 s
            fail SS: 1 of 85245 loaded nets have no or partial parasitics (unrouted or open?): clk

The round did not change ``clk`` or its two loads (``delaybuf_8_clk``, ``clkbuf_0_clk``), and the route stage did not
take its wire off: it is a clock net, and the stage unwires only signal nets beside changed cells. A probe read the
net's wire in the three databases: its length is the same in the route (5_route) and the timed database
(5_4_eco_timed), and shorter after the round's route (5_4_eco), so the router changed a wire that the stage had kept
and left it open. The router reported no violation at its end. The route of the same slice without the round passed
routing and lvs (slice-signoff-3).

The other checks, against slice-signoff-3:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-3 (the route)
     - slice-signoff-5 (the incremental round)
   * - slack
     - FAIL: setup -90.0 ps, output -22.2 ps
     - PASS, 36 of 36: output setup +3.2 ps at SS, hold +7.3 ps at FF
   * - electrical
     - FAIL: 22 pins over 320 ps
     - PASS, 13 of 13
   * - clocks
     - OPEN: clock pin slew 62.8 ps at TT on 8 pins
     - OPEN: port skew 50.2 ps at SS on 26 of 699 port registers (limit 46.9 ps); clock pin slew 49.4 ps, none over
   * - size
     - OPEN: 66,175 cells against 66,000
     - OPEN: the same
   * - power, ir
     - 105.3 mW; drop 0.53%
     - 105.3 mW; drop 0.529% (VDD), 0.522% (VSS)
   * - drc, gatesim, mutants, coverage
     - pass
     - pass: 258 rules; 29 of 30 and 19 of 20 mutants; 100% lines and branches

runs/signoff.csv holds this run's figures (``--record``): setup slack +3.2 ps, hold +7.3 ps, wire 805,781 um.

The routing, lvs and parasitics rows are listed in signoff/pending with this run. A probe that takes ``clk``'s wire
off the round's route and routes it again was started after this run; its result is not in this record.

Next: a check in the route stage that every net that kept its wire still joins all its pins after the route, and
the nets that do not routed again; then the clocks row (port skew at SS), and the top on the slice's new views.

Probe: ``clk`` routed again
---------------------------

A probe script outside the flow (not committed) opened the round's route (5_4_eco.odb), took ``clk``'s wire off
(16 guides kept), and ran the detailed router with every other wire kept, on 12 threads: 467 violations after the
first pass, 0 after the last, 40 min 44 s of routing and 35.0 GB peak (2,594.7 s in all); the net's wire came back
longer than the broken one. In a scratch worktree of commit 9996d88 with a copy of the build folder, that database
in place of 5_4_eco.odb, ``make FLOW_THREADS=12 sort_slice-final sort_slice-gds`` and then ``signoff run
signoff/sort_slice.toml --only routing,lvs,parasitics,slack,drc -j 12`` with its own ``--out`` (9 min 20 s)::

    setup WNS 0.8 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps (func, extracted, worst of SS and FF)   (final stage)
    FAIL  lvs          7 of 8 items passed, 149 s
            fail pending/*: nothing fails under the pending row sort_slice:lvs: remove the row
    FAIL  parasitics   3 of 4 items passed, 205 s
            fail pending/*: nothing fails under the pending row sort_slice:parasitics: remove the row
    PASS  slack        36 of 36 items passed, 206 s
    PASS  drc          3 of 3 items passed, 466 s
    FAIL  routing      6 of 7 items passed, 558 s
            fail pending/*: nothing fails under the pending row sort_slice:routing: remove the row

So with ``clk`` routed again the open is gone, and routing, lvs, parasitics, slack and drc have nothing left to fail
but the rows listed for it. The probe is not a stage of the flow: a make build does not reproduce it. Next: a
scripted stage after the round's route that routes such nets again (or a route stage that does not leave them
open), then a full sign-off run; with it the slice's open items would be size and clocks (port skew at SS), as far
as the checks run here show.
