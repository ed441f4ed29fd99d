top-ir-1: the top's static drop at the slices, old and new grid
===============================================================

Command: ``FLOW_LEVEL=bvh_sort GRID_DB=<database> openroad -exit -no_init -threads 1 scripts/grid_probe.tcl`` on two
grid databases (``2_pdn.odb``) of the top with the same floorplan otherwise:

- old grid: the grid of commit 0300f7c, one M7 strap pair every 10.8 um (the grid of top-signoff-1);
- new grid: commit 67e404b, the same straps and a pair centred on each slice column (x = 172.584 um and
  525.408 um), the pair's 0.128 um gap on the centre.

The probe gives each slice the 105.3 mW of the top's sign-off configuration and lets OpenSTA estimate the other cells
at TT with its default activity. It feeds the grid over all its M7 straps, which are the grid's pins. It is not the
sign-off drop check, which reads the routed layout and its own power figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - slice
     - old grid, VDD / VSS
     - new grid, VDD / VSS
   * - u_slice0 and u_slice2 (west column)
     - 3.45% / 3.21%
     - 0.62% / 0.58%
   * - u_slice1 and u_slice3 (east column)
     - 2.32% / 2.63%
     - 0.55% / 0.60%

On the old grid the probe reads what sign-off read in top-signoff-1 at the same point: 0.675875 V at u_slice2
(172.584, 67.683) um, against sign-off's 0.675850 V, and 3.21% for VSS at (172.584, 65.367) um. The solver draws each
slice's power on its M6 supply stripes at the slice's centre column, which in the west column lay 5.0 um from the
nearest VDD strap (top-signoff-1); a pair over the centre shortens that path to the pair's own V6 cuts.

In the probe on the new grid the highest drops are at the two reorder buffer SRAMs of the top (0.638 V), which draw
OpenSTA's default-activity estimate here; in top-signoff-1, with sign-off's activity, they read 0.6968 V. The probe
does not judge them.

A bad input was tried: the slice's own grid database stops the probe with ``found 0 slices, expected 4``.

Next
----

The new grid changes the pin placement (the L2 and emitter pins keep out of the new columns), so the top is placed
again from its floorplan. That layout is built on commit 67e404b; its routing and sign-off are the next runs.
