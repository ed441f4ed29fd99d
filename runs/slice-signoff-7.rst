slice-signoff-7: full sign-off of the slice with its clock root net routed again, pending rows current
=======================================================================================================

Command, in the worktree and build folder of slice-eco-6 at commit 6581b6d, with the clocks row of slice-signoff-6
taken out of signoff/pending as well: ``signoff run signoff/sort_slice.toml -j 3 --record`` (about 43 minutes, its
last check ending at 2,543 s), beside the top's detailed route.

Verdict::

    SIGNOFF OPEN sort_slice (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

    OPEN  size         1 of 2 items passed, 30 s
            fail cells: 66175 cells (at most 66000), buffers and ties aside; 44000 planned [open: ...]

Items of the run's report, the sign-off command's own words:

.. list-table::
   :header-rows: 1

   * - check
     - items
   * - slack
     - output_setup/func/SS 0.004397 ns, out_entry[65]$_DFF_P_/QN to out_entry[65]; setup/func/SS 0.009675 ns,
       u_scatter_queues.release_slot[7] to out_entry[131]; hold/func/SS 0.035406 ns; hold at FF 0.007295 ns
       (runs/signoff.csv); output_hold/func/SS 0.15461 ns
   * - routing
     - opens: 0 of 85310 signal nets open; rules: 0 violations; shorts: 0
   * - lvs
     - gds/wires and gds/cells 0; ports: 0 of 694 ports lack their label; shorts: 0
   * - electrical
     - slew/func/SS 0 pins over, worst 0.2877 ns (at most 0.32); capacitance/func/SS worst 17.56 fF (at most 23.04)
   * - clocks
     - 10 of 10: port skew 45.7 ps at SS (in_entry_q[191] at 450.3 ps, mean 404.6 ps), 40.5 ps at TT, 36.2 ps at
       FF, 0 of 699 over 46.9 ps; clock pin slew 49.373 ps at TT, 0 of 16,023 over 60 ps
   * - ir
     - drop/VDD 0.529% (3.7 mV at g_bank[7].u_bank.u_id_ram.u_ram), drop/VSS 0.52243%
   * - power
     - 105.3 mW on the workload at TT (macros 88.1 mW), 100% of 302,818 pins annotated
   * - drc
     - 258 rules, 0 violations (91 of 455 windows); 38,220 markers in 12 rules that stock blocks break too, not
       judged by the command
   * - mutants
     - 29 of 30 (96.7%), control 19 of 20 (95%); survivors 14 and control 105, as in slice-signoff-2
   * - coverage
     - lines 281 of 281, branches 84 of 84

Figures (runs/signoff.csv, written by ``--record``): setup slack +4.4 ps, hold +7.3 ps, wire 805,806 um, 979,594
vias, utilisation 49.4%, 85,277 placed cells, 66,175 logic cells, 16,023 registers.

The project's own checks on the same final database, ``make -k scan-shift-sort_slice clock-groups-sort_slice
targets-sort_slice`` (exit status 0)::

    chain  traced measured inverts pattern  path
        0    4005     4005     yes    4030  own flops
        1    4006     4006      no    4026  own flops
        2    4006     4006      no    4023  own flops
        3    4006     4006      no    4020  own flops
    SCAN SHIFT PASS: sort_slice: 4 chains, 16023 flops in all

    clock groups at SS (ps)     pins       min    median       max      skew
    port_registers               691     431.4     443.4     481.2      49.8
    sram_clock_pins               16     450.6     465.6     476.9      26.3
    gated_flops                10880     373.4     429.9     477.8     104.4
    other_flops                 4452     419.8     437.7     483.0      63.1
    clock groups at FF: port_registers 230.1 / 239.1 / 273.2 ps, skew 43.1 ps

    utilization 49.4% (cells, taps and macros over the core)
    SLVT 9.7% of 85277 cells
    TARGETS CHECK PASS: sort_slice passes 6 groups (size, macros, keep-out, pins, layers, chains, targets)

The own script's port register latencies (431.4 to 481.2 ps, median 443.4 ps) are within 0.1 ps of those of the
slice's detailed route (slice-route-3: 431.5 to 481.3 ps, median 443.5 ps), so the tree's insertion is back where it
was before the round; the command's mean (404.6 ps) is its own measure over its own set of 699 port registers.

What stays open on the slice: size (175 cells over its bound of 66,000; the pending row gives the cause). The slice is
therefore not signed off, and the top's levels check, which needs every hardened block signed off, stays open too.
