slice-signoff-2: sign-off of the raised-spine slice
===================================================

Commands: ``signoff run signoff/sort_slice.toml -j 4 --record`` on the final database of slice-route-3 (the detailed
route without its ECO) at commit 44301dd with the pending rows of slice-signoff-1 (2,440 s), after a check-only run
``--only size,slack,clocks,electrical -j 2``; then ``make scan-shift-sort_slice``, ``make clock-groups-sort_slice``
and ``make targets-sort_slice`` (own checks). The ECO run beside it (slice-eco-2) was killed for memory.

Verdict::

    SIGNOFF OPEN sort_slice (not signed off): 23 passed; open: size, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-1 (old outline and tree)
     - slice-signoff-2
   * - slack
     - setup -27.1 ps on 4 output ports, -23.0 ps on 18 endpoints; hold -17.8 ps at FF on 735 endpoints
     - setup -90.0 ps at SS on 27 endpoints (``release_slot[9]`` to ``out_entry[139]``), output setup -22.2 ps on 3
       ports; hold met (+7.2 ps)
   * - clocks
     - port registers up to 97.0 ps from their mean; clock pin slew 178.6 ps at TT on 41 registers
     - port registers within 5% of their mean; clock pin slew 62.8 ps at TT on 8 of 16,023 registers (limit 60)
   * - electrical
     - 33 pins over 320 ps, worst 366.5 ps
     - 22 pins over 320 ps, worst 370.2 ps (``out_entry[139]/D``)
   * - size
     - 66,175 cells, buffers and ties aside (66,000 allowed)
     - 66,175
   * - drc
     - 0
     - 0 (258 rules), GDS and database agree
   * - lvs, equiv, crossings, gatesim, sdc, constrained, exceptions
     - pass
     - pass
   * - power, static drop
     - 105.3 mW, 0.59%
     - 105.3 mW, 0.53% (VDD) and 0.52% (VSS), worst at bank 7's ID macro
   * - mutants
     - 29 of 30
     - 29 of 30 (96.7%), control 19 of 20; survivor 14 in ``scatter_queues`` (``busy``)
   * - coverage
     - 100% lines, 100% branches
     - 100% lines (281), 100% branches (84)

The new clock stage (slice-cts-3) took the clock check from two failures to one small one: the eight registers over
60 ps sit on a queue slot's gated leaf (``u_scatter_queues.g_slot[28]``). Hold is met after the global route's 20 ps
margin. Setup is worse, on the single path group that routing detoured (slice-route-3), and the ECO that repairs it
does not finish yet.

Own checks::

    SCAN SHIFT PASS: sort_slice: 4 chains, 16023 flops in all    (4,005 and 4,006 flops, flush patterns 4,020 to 4,030)
    CLOCK GROUPS PASS: sort_slice at SS and FF                  (port registers 431.5 to 481.3 ps at SS, 230.0 to 273.0 at FF)
    TARGETS CHECK PASS: sort_slice                              (utilization 49.3%, SLVT 9.7% of 85,235 cells)

The sign-off figures are in runs/signoff.csv, written by this run. The pending rows for slack, clocks and electrical
now carry this run's figures. Not run here: the top's sign-off, flat timing and the top's scan shift, since the top is
not routed.

With the new rows in signoff/pending, ``signoff run signoff/sort_slice.toml --only size,slack,clocks,electrical -j 8``
on the same database shows all four as OPEN (614 s).
