slice-signoff-1: the slice's first full sign-off run
====================================================

Command: ``signoff run signoff/sort_slice.toml -j 8`` on the final database of slice-route-2 (the layout of commit
03f3575) with the configuration of commit 29b222e, which lists ``test_mode`` under ``[[allow]]`` as an unread input
(the slice has no test mux, and the port keeps its interface equal to the top's test controls). It took 2,479 s. A
second run with ``--record`` wrote runs/signoff.csv.

Verdict: SIGNOFF FAIL, 23 checks passed. Failed: slack, clocks, electrical, and record (no row yet in the first run).
Open: size. Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals, faults. The second
run (``-j 6 --record``, 3,365 s) gave the same verdict and figures, with record not applicable since it wrote the row.
Both runs started before the rows for slack, clocks and electrical went into signoff/pending, so neither shows them as
open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -27.1 ps at SS on 4 output ports (``out_entry[74]``), -23.0 ps on 18 internal endpoints; hold -4.8 ps at
       SS (2), -11.3 ps at TT (10), -17.8 ps at FF (735 endpoints, ``u_scatter_queues.write_word[11]`` to
       ``g_slot[17].word[11]``); the same hold misses in shift mode
   * - electrical
     - 33 pins over the 320 ps slew limit at SS, worst 366.5 ps (``_105677_/A2``)
   * - clocks
     - port registers up to 97.0 ps from their mean of 464.3 ps at SS (467 of 699 over 46.9 ps), 73.4 ps at TT,
       61.4 ps at FF; clock pin slew 178.6 ps at TT on 41 registers (at most 60), all on leaf nets that also carry SRAM
       clock pins (``g_bank[4].u_bank.read_data[27]``)
   * - size (open)
     - 66,175 cells, buffers and ties aside, against 66,000
   * - mutants
     - 29 of 30 (96.7%), control 95%; survivors 14 (``scatter_queues`` busy term) and control 105 (``offset_table``
       drain mode)
   * - coverage
     - 100% of lines and branches
   * - power, ir
     - 105.3 mW at SS on the workload, 88.1 mW of it in the macros; static drop 0.59% (4.1 mV)
   * - drc
     - 0 violations on 93 of the die's 462 windows (the command's sample); 36,339 markers in 12 rules that stock blocks
       break too, not judged
   * - lvs
     - pass, metal traced to the cells' pins (the kit has no LVS deck)

The figures: 787,423 um of wire, 1,006,004 vias, 49.2% utilization, clock latency 464.3 ps at SS and skew 205.7 ps.

Slack and slew are the repairs that the ECO stage makes (run slice-eco-1). The clock misses need the slice's tree
again: the gated port registers are clocked 80 ps after the free ones (two groups near 400 and 480 ps at SS), and the
SRAM clock pins on leaf nets slow the registers beside them. The next tree gives each SRAM clock pin a buffer of its
own and balances the gated branches against the free ones, which costs another detailed route of the slice (3 h 22 min
in slice-route-2). The slice's power, 105.3 mW, is now the top's ``sort_slice`` load in its configuration.

Own checks
----------

Run on the same final database and netlist at commit 29b222e:

* ``make clock-groups-sort_slice`` (124 s a corner). Port registers 392.3 to 511.5 ps at SS (median 429.4), SRAM
  clock pins 458.1 to 606.4, gated flops 443.1 to 622.3 (median 532.9), other flops 391.3 to 531.1 (median 408.5).
  At FF the port registers span 212.2 to 289.5 ps.
* ``make targets-sort_slice``: TARGETS CHECK PASS, utilization 49.2%, SLVT 10.1% of 82,510 cells.
* ``make scan-shift-sort_slice``: SCAN SHIFT PASS, four chains of 4,005, 4,006, 4,006 and 4,006 flops (16,023 in all),
  each traced and measured at the same length, with the flush pattern through every chain (Verilator build 150 s, shift
  4 s).
* ``make xsim`` on the RTL: XSIM PASS, 3,000 clk cycles with no unknown control output.
* ``signoff run signoff/bvh_sort.toml --only coverage``: 100% of lines and 99.8% of branches on the top's bench, with
  the one listed exclusion (190 s).
