quad_05_regions16
=================

``REGIONS`` went from 32 to 16, the value of the sweep nearest the 24,000-cell estimate (run record "REGIONS sweep
of the quadrant"). The region table, its read mux and the region map shrink with it. The flow's synthesis gave::

   Number of cells: 30033   (8 of them banks)
   Chip area for top module '\aff_quad': 15170.934480
   DFFHQNx1_ASAP7_75t_L: 6477

against 35,160 cells and 7,645 flops at 32 (run ``quad_04_outline``). With the old outline the floorplan would
have read about 51%, so the outline was sized again by the formula of the Quadrant floorplan chapter: the bank
row fixes the width, so the core keeps its 213.57 um and drops from 548 to 524 rows. The die is now
215.73 x 143.64 um::

   Design area 16019 um^2 53% utilization.
   PASS utilization at floorplan 53 +- 2%: 53.0% of 30216 um2

Timing
------

The sign-off view after placement (``make quad-timing``: functional SDC, slow corner, placement parasitics, ideal
clocks, 5% OCV) has no failing endpoint. The worst path is still the static ``quad_id`` into the address
arithmetic of stage D.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - quad_04_outline (ps)
     - quad_05_regions16 (ps)
   * - ``d_address``
     - 25.5
     - 53.6
   * - ``d_region``
     - 52.5
     - 112.7
   * - bank slices (``port_enable``)
     - 66
     - 61.9
   * - X loop into ``x_entry``
     - 114.6
     - 137.5
   * - X loop into ``previous_word``
     - 105.3
     - 164.5

Hold before the tree is -8.0 ps at the fast corner, on paths that the tree and hold repair will change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - quad_04_outline
     - quad_05_regions16
   * - standard cells after synthesis
     - 35,152
     - 30,025
   * - outline (um)
     - 215.73 x 150.12
     - 215.73 x 143.64
   * - utilization at floorplan
     - 53.0%
     - 53.0%
   * - instances after placement (taps and spares included)
     - 35,818
     - 35,975
   * - worst setup slack (ps)
     - 25.5
     - 53.6
   * - SLVT share of cells
     - 15.7%
     - 15.6%
   * - spares
     - 126 clusters, 2.9%
     - 108 clusters, 2.8%

The check of the flow (unconstrained endpoints, unmatched constraints, macros, supplies) and all 32 floorplan
checks pass. The instance count after placement hardly moved although synthesis lost 5,000 cells, because the
flow's repair now buffers the longer reset and configuration nets of the smaller core differently; the cell
area fell from 5,515 to 4,956 um².
