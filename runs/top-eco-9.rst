top-eco-9: Vt swap on the second round's route of the top, then the final stage, GDS and views
==============================================================================================

The top of top-eco-8 (RTL at commit 27feaa5), whose sign-off (run top-signoff-11) left setup -12.3 ps at SS on 7
register-to-register endpoints inside the lane allocator with hold met at every corner. flow/eco_vt_swap.tcl swaps R
cells on the worst paths of the second round's routed database (5_3_eco) to their SL twins, which share outline, pins
and obstructions (the kit's LEFs of the two differ only in the Vt implant layers of each cell's obstructions), so
that every wire and the extraction stay as they are; mk/top_vt_swap.mk makes the top's final stage read the result
(5_3_vt).

Commands, in a worktree of commit fced831 with build/ the folder of top-eco-8: ``make
build/bvh_sort/5_3_eco.spef FLOW_THREADS=8`` (the extraction of the second round's route, 48.8 s), then, with
flow/eco_vt_swap.tcl and mk/top_vt_swap.mk as at commit 815ca1a, ``make bvh_sort-vt-swap FLOW_THREADS=8`` (216.7 s,
3.1 GB), ``make FLOW_THREADS=14 bvh_sort-final`` and ``make FLOW_THREADS=7 -j 2 bvh_sort-gds
build/bvh_sort/bvh_sort.lef``, with nothing else on the machine.

The swap session (reports/vt_swap.rpt)
--------------------------------------
It reads the extraction, then the SDC, as sign-off does, and its first figure equals sign-off's to the tenth of a
picosecond (-12.3 ps on ``fit_two[38]``)::

    before: setup WNS -12.3 ps, TNS -42.3 ps, 14 endpoints under 10.0 ps; hold WNS 6.7 ps with the scan enable free
    before: SS setup -12.3 ps, hold 30.7 ps; FF setup 185.5 ps, hold 6.7 ps
    swap  1: place10414    BUFx2 R to SL, 76.6 ps stage on the path to fit_two[38] at -12.3 ps; WNS now -9.1 ps, hold through it 81.2 ps
    swap  2: place10417    BUFx2 R to SL, 78.0 ps stage on the path to fit_two[76] at  -9.1 ps; WNS now -5.8 ps, hold through it 109.6 ps
    swap  3: rebuffer22003 BUFx2 R to SL, 72.1 ps stage on the path to fit_two[36] at  -5.8 ps; WNS now -2.2 ps, hold through it 108.3 ps
    swap  4: rebuffer16887 BUFx2 R to SL, 75.0 ps stage on the path to fit_two[55] at  -2.2 ps; WNS now +0.2 ps, hold through it 118.7 ps
    swap  5: place9967     BUFx2 R to SL, 79.5 ps stage on the path to variant[28] at  +0.2 ps; WNS now +2.4 ps, hold through it 129.8 ps
    swap  6: place10188    BUFx3 R to SL, 66.0 ps stage on the path to fit_two[42] at  +2.4 ps; WNS now +6.3 ps, hold through it 92.4 ps
    swap  7: place13958    BUFx2 R to SL, 54.1 ps stage on the path to fit_two[42] at  +6.3 ps; WNS now +10.4 ps, hold through it 129.4 ps
    after 7 swaps (0 undone): setup WNS 10.4 ps, TNS 0.0 ps; hold WNS 6.7 ps with the scan enable free
    after: SS setup 10.4 ps, hold 30.7 ps; FF setup 185.5 ps, hold 6.7 ps

(Lines shortened: the cells' full names are ``BUFx2_ASAP7_75t_R`` and so on, and each endpoint is a register of
``u_lane_allocator``; build/bvh_sort/5_3_vt_swaps.txt lists the seven.) The session printed STA-1652 warnings while
reading the SPEF (pins of ``register_tree_delay_2`` to ``_6`` not found), as the flow's other sessions on this
database do; its timing equalled sign-off's all the same.

Final stage, GDS and views
--------------------------
Final stage (6_final, 168.7 s, 3.7 GB), reading 5_3_vt: setup -14.2 ps (TNS -14.2 ps), hold +6.7 ps in the flow's own
timing. Its one setup miss is ``scan_in[5]`` into ``u_slice1/scan_in[1]``, an input whose budget counts from the pin
that at_mean_arrival picks in a session that reads the SDC before the extraction (flow/finish.tcl); the same path read
-14.2 ps in top-eco-8's final stage. Sign-off, which reads its SDC on the extraction, reads it at +10.0 ps, its worst
setup path once the lane allocator's paths are mended (top-signoff-12). GDS (the slice's GDS not streamed again: mk/backend.mk unchanged), views at SS,
TT and FF (74.3, 52.5 and 53.4 s), final picture (7.2 s). The picture is doc/images/bvh_sort_final.png; the swap report and the final summary are in runs/reports
(top-eco-9_vt_swap.rpt, top-eco-9_final_summary.rpt).
