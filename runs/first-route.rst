First routes and the P block spacing
====================================

The first layout of the netlist with one lane went from placement to GDS in about four minutes: clock
tree, global route, detailed route, filler cells, extraction and the GDS merge. Global routing
converged with no overflow, and timing met after the tree and after global routing. Detailed routing
stopped with two faults that it could not remove:

.. code-block:: text

   [WARNING DRT-9910] 2 violations are left after 12 rounds; this layout does not close.
   violation type: Metal Spacing
       srcs: net:_016206_ inst:u_rls_update_engine.u_p_store.u_p_bank2.u_macro
       bbox = (196.5700, 126.4800) - (196.5940, 126.5280) on Layer M4
   violation type: Metal Spacing
       srcs: net:_016270_ inst:u_rls_update_engine.u_p_store.u_p_bank3.u_macro
       bbox = (216.5400, 126.4800) - (216.5640, 126.5280) on Layer M4

Both sit at the line where the two rows of the P block met. ``macro_place.tcl`` stacked banks 0 and 1
directly on banks 2 and 3, and the lowest pin of a fakeram (``rd_out[0]``) lies 48 nm above its bottom
edge. The wire to that pin of banks 0 and 1 had no room beside the top edge of the bank below.

We moved the south row of the P block down by one halo (1.08 um, rounded to the M4 track pitch), and
``pins.tcl`` starts the observation pins that much lower. The gap is narrower than two halos, so it
holds no rows. The flow then routed with no fault, and timing stayed met.

======================  ================  ================
Figure                  Rows abutting     One halo apart
======================  ================  ================
Overflow after GRT      0                 0
Router faults           2                 0
Setup WNS, flow (ps)    +12.9             +15.6
Hold WS, flow (ps)      +8.2              +6.0
Setup WS, SS (ps)       not run           +18.4
Hold WS, FF (ps)        not run           +6.4
Area with macros (um2)  21,852            21,829
Utilization             56.8 %            56.8 %
======================  ================  ================

The flow figures are the final report's, with the flow's SDC (``scan_en`` free) at both corners. The
SS and FF figures are those of the sign-off timing checks in functional mode (``--only slack``).
