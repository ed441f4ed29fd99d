Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
the specification's uncertainty; at placement the clocks are ideal. Records of the runs are in this folder under the
run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - model-1
     - e509eb2
     - model
     - cycle model and Murphi models
     - 
     - 
     - 
     - 
     - 
     - sphere worst pass 601 cycles
   * - bench-1
     - af83a7e
     - bvh_sort RTL
     - 11 bench runs, all pass
     - 
     - 
     - 
     - 
     - 
     - pass_cycles 642
   * - slice-place-1
     - af83a7e
     - sort_slice
     - global and detailed placement
     - -39.6
     - -826.9
     - not run
     - not run
     - not run
     - 74,020 cells, 46.7% utilization
   * - top-synth-1
     - af83a7e
     - bvh_sort
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 82,864 cells of its own
   * - bench-2
     - d99ddf5
     - bvh_sort RTL
     - 11 bench runs, all pass
     - 
     - 
     - 
     - 
     - 
     - pass_cycles 640
   * - slice-place-2
     - 9e11948
     - sort_slice
     - global and detailed placement, floorplan check
     - -10.0
     - -29.6
     - not run
     - not run
     - not run
     - 73,341 cells, 46.6% utilization
   * - top-place-1
     - 6bebaf9
     - bvh_sort
     - failed in detailed placement (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-place-2
     - 6bebaf9 with the flow change of the next commit
     - bvh_sort
     - global and detailed placement
     - -220.9
     - -53,011
     - not run
     - not run
     - not run
     - 86,150 cells, 88.1% with the slices
   * - slice-place-3
     - 687baa3
     - sort_slice
     - global and detailed placement, floorplan check
     - -21.6
     - -7,543
     - not run
     - not run
     - not run
     - 73,175 cells, 46.5% utilization
