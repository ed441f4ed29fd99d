slice-place-1: first synthesis and placement of sort_slice
==========================================================

Commands: ``make sort_slice-place`` at the RTL of commit af83a7e, 8 threads.

Synthesis (ORFS, CORNER WC, ``ABC_AREA`` = 1, ``-noabc``, RVT and SLVT) gave 71,528 cells and 15,674 flops, against
the requirements' estimate of 22,000 cells and the plan's 44,000. Every flop maps to DFFHQNx1, so most flops carry an
inverter. The die was derived from this synthesis at 46% utilization (320.544 x 133.920 um), and placement reached
46.7% with 74,020 cells and 20.4% SLVT.

Worst path at placement, SS, ideal clock::

    Startpoint: u_read_sequencer.return_pair[0]$_SDFF_PN0_
    Endpoint: u_offset_table.stage_second[26]$_DFF_P_
    ...  5 buffer levels of fanout 10 on the select ...
                             -39.6   slack (VIOLATED)
    worst slack -39.6 ps, total negative slack -826.9 ps (SS, func)

The slack is inside the -47 ps target. The worst paths start at the read sequencer's lane select, which fans out to
every bit of the returned entries through five buffer levels. The next fix is to register a copy of the select per
group of bits in the RTL, which removes the buffer tree. Hold, routing and overflow were not run at this stage.
