slice-eco-2: the ECO stage on the routed slice of slice-route-3
===============================================================

Command: ``make FLOW_THREADS=9 sort_slice-eco`` on slice-route-3 at commit 005e778 (extraction, then
``flow/eco.tcl``), beside the top's stages on 5 threads and, at the end, a sign-off run.

On the extracted parasitics the slice started at setup -90.0 ps (TNS -584.9 ps) and hold +7.2 ps, with 20 slew
violations. The repairs were small::

    [INFO RSZ-0038] Inserted 31 buffers in 20 nets.
    final |       0 |      38 |        0 |      0 |     0 |    +0.0% |    5.913 |        0.0 |        0.0 |      0 | u_offset_table.table_pos\[309\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 32 new, 40 resized, 0 moved and 0 removed instances; 886 nets unwired for routing

so the estimate after repair is setup +5.9 ps with no slew violation. The 886 nets are those of the new and resized
cells and 769 of their neighbours' nets.

The incremental detailed route again stopped on a pin without access point after its first two passes (6,105 and
1,270 violations, 40 minutes)::

    [ERROR DRT-1231] Pin g_bank\\[1\\].u_bank.g_slot\\[5\\].word\\[31\\]$_DFF_P_/SI does not have access point

The stage's retry took the wires off the 158 nets whose pins span that cell and started again. The second attempt got
past the pin and left 7,686 and then 2,370 violations after its first two passes (19 minutes each). In its third pass
it was killed by the kernel for memory (35.5 GB, with a sign-off run of the slice started beside it), so no ECO
database was written and the final database is still the detailed route's.

What this shows: the retry scheme gets past DRT-1231, but every attempt reruns the router's full passes over the
slice, about 20 minutes each at 9 threads, and needs the machine's memory to itself. The next step is to give the
new cells room before the route (each new or resized cell with free sites on both sides, as now, and the neighbours'
pin access checked before the route), or to keep the repair on the global-route database with more margin, so that
the routed slice needs no ECO. Not run: the final stage and sign-off on an ECO database.
