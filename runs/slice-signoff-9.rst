slice-signoff-9: full sign-off of the rebuilt slice, with own checks
=====================================================================

Command, in a worktree of commit 3477f71 (the slice's RTL, flow and constraints as at commit 6581b6d) and the build
folder of slice-route-5: ``signoff run signoff/sort_slice.toml -j 3 --record`` (3,817.6 s, 10.2 GB peak), beside the
top's global and detailed route on the same machine.

Verdict::

    SIGNOFF OPEN sort_slice (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

    OPEN  size         1 of 2 items passed, 35 s
            fail cells: 66175 cells (at most 66000), buffers and ties aside; 44000 planned [open: ...]

Items of the run's report, in the sign-off command's own words:

.. list-table::
   :header-rows: 1

   * - check
     - items
   * - slack
     - output_setup/func/SS 0.004397 ns, out_entry[65]$_DFF_P_/QN to out_entry[65]; setup/func/SS 0.009675 ns,
       u_scatter_queues.release_slot[7] to out_entry[131]; hold/func/SS 0.035406 ns; hold/func/FF 0.007295 ns,
       u_scatter_queues.g_slot[0].word[8] to word[7]/SI; output_hold/func/SS 0.15461 ns
   * - routing
     - 0 of 85310 signal nets open; 0 violations; 0 shorts; 0 nets above M6
   * - lvs
     - gds/wires and gds/cells 0; 0 of 694 ports lack their label; 0 shorts; 0 of 85312 nets open
   * - electrical
     - slew/func/SS 0 pins over, worst _105003_/A 0.2877 ns (at most 0.32); capacitance/func/SS worst 17.56 fF (at
       most 23.04)
   * - clocks
     - 10 of 10: port skew 45.7 ps at SS (in_entry_q[191] at 450.3 ps, mean 404.6 ps), 40.5 ps at TT, 36.2 ps at FF,
       0 of 699 over 46.9 ps; clock pin slew 49.373 ps at TT, 0 of 16023 over 60 ps
   * - ir
     - drop/VDD 0.529% (3.7 mV at g_bank[7].u_bank.u_id_ram.u_ram), drop/VSS 0.52243%
   * - power
     - 105.3 mW on the workload at TT, 100% of 302818 pins annotated
   * - drc
     - 258 rules, passes on 91 of the die's 455 windows; 38,220 markers in 12 rules that stock blocks break too, not
       judged by the command
   * - mutants
     - 29 of 30 (96.7%), control 19 of 20 (95%); survivors 14 and control 105, as in slice-signoff-7
   * - coverage
     - lines 281 of 281, branches 84 of 84

Every figure above equals that of slice-signoff-7, which ran on the same slice layout built on the machine before
(slice-route-5 repeated it). Figures written to runs/signoff.csv by ``--record`` are the same too, except
``bench_bounds_cycles_interleaved``: 559, against 512 in slice-signoff-7. That figure is the bounds read of the
bench's n1000 case with interleaved L2 returns, drawn by the bench's random L2 timing. Both the RTL (commit 27feaa5) and the bench (commits 2b22840 and f981f86) have changed
since slice-signoff-7; which change moved the figure was not traced. The interface sets
no limit on it, and the in-order figure (524) is unchanged.

Own checks on the same final database, ``make -k FLOW_THREADS=2 scan-shift-sort_slice clock-groups-sort_slice
targets-sort_slice`` (3 min 8 s, exit status 0)::

    SCAN SHIFT PASS: sort_slice: 4 chains, 16023 flops in all
    clock groups at SS (ps)     pins       min    median       max      skew
    port_registers               691     431.4     443.4     481.2      49.8
    sram_clock_pins               16     450.6     465.6     476.9      26.3
    gated_flops                10880     373.4     429.9     477.8     104.4
    other_flops                 4452     419.8     437.7     483.0      63.1
    CLOCK GROUPS PASS: sort_slice at SS and FF
    utilization 49.4% (cells, taps and macros over the core)
    SLVT 9.7% of 85277 cells
    TARGETS CHECK PASS: sort_slice passes 6 groups (size, macros, keep-out, pins, layers, chains, targets)

What stays open on the slice: size (175 cells over its bound of 66,000; the pending row gives the cause). The top's
levels check reads this run's report.
